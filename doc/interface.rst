==============================
Bolzano-SRCH interface
==============================

This document gives what is seen at the ports of ``srch``: the signals, the
register map, the table, queue and result formats, the peak reports, and
the behaviour at resets and where requests meet. The function behind them is
in the Bolzano-SRCH specification.

Ports
=====

Input delays count from the mean clock arrival at the registers. Every
port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. Minimum delays
are 0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget (ns)
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
     - core clock, 8.477 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low
   * - ``smp_1x_data``
     - in
     - 8
     - clk_core
     - west
     - 3.8 in
     - 1x sample, I in 7:4, Q in 3:0
   * - ``smp_1x_valid``
     - in
     - 1
     - clk_core
     - west
     - 3.8 in
     - accepts ``smp_1x_data``
   * - ``smp_do_data``
     - in
     - 8
     - clk_core
     - west
     - 3.8 in
     - EV-DO sample
   * - ``smp_do_valid``
     - in
     - 1
     - clk_core
     - west
     - 3.8 in
     - accepts ``smp_do_data``
   * - ``dec_in_data``
     - in
     - 96
     - clk_core
     - west
     - 3.4 in
     - soft symbols into the pass-through
   * - ``dec_in_valid``
     - in
     - 1
     - clk_core
     - west
     - 3.4 in
     - qualifies ``dec_in_data``
   * - ``dec_out_data``
     - out
     - 96
     - clk_core
     - east
     - 3.4 out
     - ``dec_in_data`` two cycles later
   * - ``dec_out_valid``
     - out
     - 1
     - clk_core
     - east
     - 3.4 out
     - ``dec_in_valid`` two cycles later
   * - ``pk_data``
     - out
     - 64
     - clk_core
     - east
     - 3.8 out
     - report beat
   * - ``pk_valid``
     - out
     - 1
     - clk_core
     - east
     - 3.8 out
     - a beat is offered
   * - ``pk_ready``
     - in
     - 1
     - clk_core
     - east
     - 3.8 in
     - the beat is taken at this edge when ``pk_valid`` is high
   * - ``st_1x_load``
     - in
     - 1
     - clk_core
     - south
     - 4.2 in
     - loads the 1x write time
   * - ``st_1x_time``
     - in
     - 16
     - clk_core
     - south
     - 4.2 in
     - 1x time in half chips
   * - ``st_do_load``
     - in
     - 1
     - clk_core
     - south
     - 4.2 in
     - loads the EV-DO write time
   * - ``st_do_time``
     - in
     - 16
     - clk_core
     - south
     - 4.2 in
     - EV-DO time in half chips
   * - ``hclk``
     - in
     - 1
     -
     - north
     -
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - 11 in
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``
     - in
     - 1
     - hclk
     - north
     - 11 in
     - slave select
   * - ``haddr``
     - in
     - 16
     - hclk
     - north
     - 11 in
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - north
     - 11 in
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - hclk
     - north
     - 11 in
     - write
   * - ``hsize``
     - in
     - 3
     - hclk
     - north
     - 11 in
     - only 3'b010 (32 bits) is legal
   * - ``hwdata``
     - in
     - 32
     - hclk
     - north
     - 11 in
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - hclk
     - north
     - 11 in
     - the previous transfer ends at this edge
   * - ``hrdata``
     - out
     - 32
     - hclk
     - north
     - 10 out
     - read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - north
     - 10 out
     - this slave's data phase ends
   * - ``hresp``
     - out
     - 1
     - hclk
     - north
     - 10 out
     - ERROR when 1
   * - ``irq``
     - out
     - 1
     - hclk
     - north
     - 10 out
     - interrupt, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - 10 in at 40
     - chains 0 to 7 on ``clk_core``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - 10 out at 40
     - chain outputs

Samples and system time
=======================

A sample is accepted at every rising edge of ``clk_core`` at which
``smp_1x_valid`` (``smp_do_valid``) is high, at any rate up to one a cycle.
It is written at the system's write time ``W``, which then increments. A
high ``st_1x_load`` (``st_do_load``) at an edge sets ``W`` to ``st_1x_time``
(``st_do_time``), and a sample accepted at the same edge is written at that
time. A load clears the system's primed state. A load while a task of that
system is in flight leaves that task running on the buffer as it stands, and
its peaks are then undefined.

Soft-symbol pass-through
========================

``dec_out_data`` and ``dec_out_valid`` are ``dec_in_data`` and
``dec_in_valid`` delayed by exactly two ``clk_core`` cycles, through two
registers. The data registers have no reset. ``dec_out_data`` is defined
only while ``dec_out_valid`` is high.

AHB-Lite slave
==============

The slave decodes ``haddr[15:0]``. It accepts single and burst transfers of
32 bits with ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ. BUSY and IDLE
transfers get a zero-wait OKAY. Every accepted transfer crosses to the core
domain, so its data phase has wait states (``hreadyout`` low): 5 to 7 ``hclk``
cycles for a register, and up to 12 for a table or result entry while the
dispatcher or a report uses the same memory. ERROR is the two-cycle AHB-Lite response: ``hresp`` high
with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. A
transfer is answered with ERROR, and has no effect, when:

- ``hsize`` is not 3'b010 or ``haddr[1:0]`` is not 0,
- the address is not in the register map,
- it writes a read-only register or a result entry,
- the crossing is not ready (see the reset rules below).

A transfer rejected at its address phase gets ERROR without wait states, and
one cut by a core reset after the wait states already given.

``hrdata`` is 0 except in the last cycle of a read's OKAY data phase.

Addresses 0x0038 to 0x03FC are unmapped in release 1.0. From release 1.1
word 14 (0x0038) is the read-only ``PREEMPTS`` register, and 0x003C to
0x03FC stay unmapped.

Registers
---------

All registers are 32 bits wide and reset by ``rst_core_n``. Reserved bits
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``CAPABILITY``
     - RO
     - [7:0] ``LANES``, [15:8] table entries (64), [23:16] queue depth per system (128), [31:24] version (2 from release 1.1, 1 in release 1.0)
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``RUN_1X``, [1] ``RUN_DO``: admit tasks of that system; [2] ``SWEEP``: sweeper enabled
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] ``PRIMED_1X``, [1] ``PRIMED_DO``, [2] ``BUSY_1X`` (a 1x task in flight, up to the array's acceptance of its last pass), [3] ``BUSY_DO`` (an EV-DO batch in flight, up to the array's acceptance of its last pass), [4] ``REPORTING`` (a finished task not yet reported), [14:8] free result slots (0 to 64). A task between the acceptance of its last pass and the writing of its peaks shows only in the free-slot count
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - [3:0] enables for the bits of ``IRQ_STATUS``
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``DONE_1X``: a 1x report was sent; [1] ``DONE_DO``: an EV-DO report was sent; [2] ``PUSH_DROPPED``; [3] ``TASK_INVALID``
   * - 0x0014
     - ``SWEEP_CFG``
     - RW
     - [3:0] ``CAND_EVERY``, [7:4] ``NBR_EVERY`` (0: never)
   * - 0x0018
     - ``TASK_PUSH``
     - WO
     - [5:0] table entry, [8] system (0: 1x, 1: EV-DO); reads 0
   * - 0x001C
     - ``QUEUE_LEVEL``
     - RO
     - [7:0] entries in the 1x queue, [23:16] in the EV-DO queue
   * - 0x0020
     - ``TIME_1X``
     - RO
     - [15:0] 1x write time ``W``
   * - 0x0024
     - ``TIME_DO``
     - RO
     - [15:0] EV-DO write time ``W``
   * - 0x0028
     - ``TASKS_1X``
     - RO
     - 1x reports sent, wraps
   * - 0x002C
     - ``TASKS_DO``
     - RO
     - EV-DO reports sent, wraps
   * - 0x0030
     - ``TASKS_INVALID``
     - RO
     - tasks not run for invalid parameters, wraps
   * - 0x0034
     - ``SWEEPS``
     - RO
     - sweeps completed, wraps
   * - 0x0038
     - ``PREEMPTS``
     - RO
     - from release 1.1: EV-DO rounds whose first pass was handed to the array while a 1x task was in flight, wraps
   * - 0x0400 + 8 i
     - ``TABLE_LO`` (i = 0 to 63)
     - RW
     - low word of table entry i
   * - 0x0404 + 8 i
     - ``TABLE_HI``
     - RW
     - high word of table entry i
   * - 0x0800 + 8 e
     - ``RESULT_ENERGY`` (e = 0 to 255)
     - RO
     - energy of result entry e
   * - 0x0804 + 8 e
     - ``RESULT_DELAY``
     - RO
     - [15:0] delay of the entry whose energy was read last

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, from
the third or fourth ``hclk`` edge after the core sets it (a two-flop
synchronizer and an output register). An ``IRQ_STATUS`` bit that is
set in the cycle in which software clears it stays set.

A write of ``TABLE_LO`` stores the word in a staging register, which a core
reset clears. A write of
``TABLE_HI`` of entry i writes the staged low word and the new high word to
entry i in one macro write, so the low word must be written first. A read of
``TABLE_LO`` of entry i returns its low word and latches its high word, which
the next read of any ``TABLE_HI`` returns. Result entries are read the same
way: ``RESULT_ENERGY`` latches the delay that ``RESULT_DELAY`` returns.
Both latches read 0 after a core reset until the first such read. The
table is not cleared by reset, and its entries are unknown from power-up
until written, so every entry must be written before ``SWEEP`` is first
set after power-up or after a scan test. Result entries that no task has
written read as unknown.

Pilot-set table entry
---------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - [8:0]
     - ``P``, PN offset in units of 64 chips
   * - low
     - [25:16]
     - ``ws``, window start in half chips, two's complement
   * - high
     - [8:0]
     - ``Wn - 1``
   * - high
     - [17:9]
     - ``Nc - 1``
   * - high
     - [22:18]
     - ``Nn - 1``
   * - high
     - [25:24]
     - set: 0 active, 1 candidate, 2 neighbor, 3 none
   * - high
     - [28]
     - system of the sweeper's pushes: 0 1x, 1 EV-DO
   * - high
     - [31]
     - enable for the sweeper

Other bits are stored and ignored. A task is invalid when ``Wn`` is below 4,
``Nc`` is below 2 ``LANES``, or an EV-DO task's ``Nc`` is not 96.
``TASK_PUSH`` runs an entry whether or not it is enabled.

Task queue word
---------------

A queue entry is the table entry index in bits [5:0]. The system is given by
the queue. The 1x queue uses task-queue entries 0 to 127 and the EV-DO queue
entries 128 to 255.

Result entry
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - energy
   * - [47:32]
     - delay ``d`` in half chips, two's complement

Slot s holds the peaks of one task in entries 4 s to 4 s + 3, rank 0 first.

Peak reports
============

A report is five beats on ``pk_data``: the header, then the peaks of rank 0
to 3. A beat is sent at each rising edge of ``clk_core`` at which
``pk_valid`` and ``pk_ready`` are both high. While ``pk_valid`` is high and
``pk_ready`` low, ``pk_data`` holds. ``pk_valid`` never falls before the beat
is taken. ``pk_data`` is 0 while ``pk_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - [63]
     - 1
   * - header
     - [62]
     - system, 0 1x, 1 EV-DO
   * - header
     - [61:56]
     - table entry
   * - header
     - [55:50]
     - result slot
   * - header
     - [49:41]
     - start: 1x ``t0 / 64`` (0 to 511); EV-DO half slot ``k`` of burst ``b0`` (0 to 31)
   * - header
     - [40:0]
     - 0
   * - peak
     - [63]
     - 0
   * - peak
     - [62]
     - system
   * - peak
     - [61:56]
     - table entry
   * - peak
     - [55:50]
     - 0
   * - peak
     - [49:48]
     - rank
   * - peak
     - [47:32]
     - delay ``d`` in half chips, two's complement
   * - peak
     - [31:0]
     - energy

Interrupt sources
=================

``DONE_1X`` and ``DONE_DO`` are set when the last beat of a report of that
system is taken. ``PUSH_DROPPED`` is set when a ``TASK_PUSH`` finds its queue
full. ``TASK_INVALID`` is set when an invalid task is taken from a queue.
An invalid task is taken from its queue when a task of that system could be
admitted, and its window is not counted against a batch.

Where requests meet
===================

Every memory port serves one request per cycle. Where requests meet, the
fixed order below decides, and the others wait for a later cycle. Nothing is
lost and no request waits for ever, since each higher-priority source leaves
idle cycles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests, highest priority first
   * - Sample buffer, port A
     - sample writes only
   * - Sample buffer, port B
     - current-pass stream, then next-pass prefill
   * - Context SRAM
     - writes on odd cycles, reads on even cycles (never together)
   * - Result SRAM
     - sorter write, report read, register read
   * - Pilot-set table
     - register write, dispatcher read, register read
   * - Task queue
     - register push, dispatcher pop, sweeper push

A sample write and a read of the same word of a sample buffer never meet,
since passes read complete words only. A register push and a sweeper push to
the same queue in one cycle are both carried out, the register push first
and the sweeper push in a later cycle, since the sweeper holds it. In a
cycle with a register push to either queue, made or dropped, or a pop,
the sweeper makes no push and both its positions stand still. A
register push to a full queue is dropped and raises ``PUSH_DROPPED``. A
sweeper push to a full queue waits, without an interrupt, until the queue
has room, while the sweeper's pushes to the other queue go on. A 1x and an
EV-DO sweeper push in one cycle: the 1x push first, unless the 1x queue is
full and the EV-DO queue is not. A pop and a push on one queue that meet
are both carried out in priority order, and an empty queue is not popped. Each push is judged against the queue level at the
start of its cycle. A table write and a dispatcher read of the
same entry in one cycle: the write goes first and the dispatcher reads the
new entry. A result slot is never read by a report while the sorter writes
it, since a slot is reported only after its four writes. Software can read a
result entry at any time, and gets the last value written.

``PREEMPTS`` (from release 1.1) is incremented at the second ``clk_core``
edge after the cycle in which the dispatcher loads the first pass of an EV-DO
round into its pass descriptor, if a 1x task is in flight in that cycle
(admitted, and its last pass not yet accepted by the array). The outcome
where this event meets another one is fixed:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The round's first pass loads while no 1x task is in flight
     - not counted; a 1x task admitted later in the round does not count it
   * - A 1x task is admitted at the edge that ends the load cycle
     - not counted, since the task is in flight only from that edge
   * - The round becomes ready in the cycle in which the array accepts the 1x task's last pass
     - not counted: the descriptor is full in that cycle, so the round's first pass loads one cycle later at the earliest, when the 1x task is no longer in flight
   * - The round's first pass displaces a 1x pass that waits for its samples
     - counted once, the waiting pass being the task's last one included
   * - Several tasks of the batch take part in the round
     - counted once, at the first pass of the round
   * - A read of ``PREEMPTS`` is taken in the cycle of an increment
     - the read returns the count before the increment, and the next read returns it
   * - The count is at 2\ :sup:`32` - 1
     - it wraps to 0

Resets
======

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer. ``hresetn`` is asserted asynchronously and released
synchronously to ``hclk``. Each reset must stay low for at least one full
``hclk`` cycle, so that the other domain's synchronizer sees it. Edges are
counted from the first rising edge of the clock after the reset input
rises.

.. list-table::
   :header-rows: 1

   * - Port
     - During reset
     - First transfer taken after release
   * - ``smp_``, ``st_``, ``dec_in_``
     - ignored
     - at the third ``clk_core`` edge after ``rst_core_n`` rises
   * - ``pk_``
     - ``pk_valid`` and ``pk_data`` 0
     - no report is pending after a core reset
   * - ``dec_out_``
     - ``dec_out_valid`` 0
     - follows ``dec_in_``
   * - AHB, ``hresetn`` low
     - ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` 0, ``irq`` 0
     - an address phase at the first ``hclk`` edge after ``hresetn`` rises is taken, and answered with ERROR while the crossing is not ready. Accesses are carried out from the third ``hclk`` edge
   * - AHB, ``rst_core_n`` low
     - the access in flight is answered with ERROR unless its acknowledge has reached the slave, and all new ones with ERROR
     - the core holds its ready state low for 16 ``clk_core`` cycles after its own release, so accesses are answered with ERROR up to at least the 8th ``hclk`` edge after ``rst_core_n`` rises and carried out from the 14th. Between them the outcome depends on the phase of the clocks

``PREEMPTS`` (from release 1.1) is cleared by ``rst_core_n`` alone, and
reads 0 at the first access carried out after a core reset unless a round
has been counted since. ``hresetn`` alone does not touch it: the tasks run
on and the count keeps counting, and the first read carried out after the
fabric reset returns the running count.

An access is carried out exactly once or not at all. Under ``hresetn``
alone, an access whose request toggle the core has taken before the
synchronous clear is carried out, and any other is dropped. Under
``rst_core_n`` alone, an access that the core had finished before the reset
asserted keeps its effect, and the AHB slave answers it with ERROR only if
the acknowledge had not yet reached it. A read answered OKAY returns the
value that the core read.
