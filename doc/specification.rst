=============================
Bolzano-SRCH specification
=============================

Bolzano-SRCH is the pilot searcher of the hybrid cdma2000 1x and EV-DO
handset modem. It correlates received chip-x2 samples against the short PN
code over windows of offset hypotheses, squares and accumulates the coherent
sums into noncoherent energies, and reports the four strongest peaks of each
search task to finger management. This release targets IHP SG13G2 at
117.96 MHz. A sky130hd netlist of the same RTL is synthesized as the
reference, and both netlists must pass the same testbench with identical
cycle-by-cycle peak reports and register reads.

The ports, registers and results are specified in the interface
specification (Bolzano-SRCH interface). This document covers the function,
the cycle rules, the clocking, and the floorplan.

Levels and parameters
=====================

The block is implemented flat as one level.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SG13G2 level (placed and routed)
     - ``srch``, top module ``srch``
   * - sky130hd reference (synthesized only)
     - ``srch_sky130``, top module ``srch``
   * - Core clock
     - ``clk_core``, 8.477 ns (117.96 MHz, 96 times the chip rate of 1.2288 Mcps)
   * - Fabric clock
     - ``hclk``, 20 ns, asynchronous to ``clk_core``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 40 ns
   * - Resets
     - ``rst_core_n`` and ``hresetn``, active low
   * - ``LANES``
     - 24, 32 or 40 correlator lanes, 24 in this release

``LANES`` is set by the macro ``SRCH_LANES`` at elaboration, and the value is
read back in the capability register. The RTL and the testbench also run at
32 and 40 lanes.

The planned size is about 52,000 cells at 24 lanes. The requirements
estimated about 31,000 cells, but the first synthesis of the full design, at
32 lanes (run P1), gave 55,279 SG13G2 cells with 8,773 flip-flops. This
release therefore has 24 lanes, the fewest that the architecture permits.
The first synthesis at 24 lanes (run P2) gave 50,196 cells with 8,148
flip-flops. The frozen RTL gave 51,391 cells and, after its two later
changes, 51,629 (section Floorplan), which the planned size rounds up. Section
Cells per unit shows where the cells go.

Time and samples
================

Each system (1x and EV-DO) has its own sample port, sample buffer and
system time. Time is counted in half chips. A sample is one byte with I in
bits 7:4 and Q in bits 3:0, both two's complement. A valid strobe accepts
one sample. The sample of half-chip time ``2c`` is on time for chip ``c``,
and the sample ``2c + 1`` is half a chip late. In normal operation one
sample arrives every 48 core cycles on average. The port accepts a sample
on any cycle, so a strobe on every cycle is also legal.

Each system keeps a 16-bit write time ``W``, the half-chip time of the next
sample to be written. ``W`` counts modulo 65,536 half chips, which is the
short PN period of 32,768 chips. ``W`` is 0 after a core reset.
``st_1x_load`` (``st_do_load``) loads ``W`` from ``st_1x_time``
(``st_do_time``). A sample accepted in the same cycle as a load is written
at the loaded time. Every accepted sample increments ``W``.

The sample of time ``t`` is stored at byte ``t mod 4`` of word
``(t / 4) mod 1,024`` of the system's sample buffer, so the buffer holds the
last 4,096 samples (2,048 chips). A word is complete when all four of its
samples have been written, that is when its word time is below ``W / 4``.
The array reads complete words only.

A system is primed once 4,096 samples have been written since the last core
reset or time load, the sample accepted with a load included. No task of a
system starts before it is primed, so no pass reads a word that was never
written.

Time differences are taken modulo 65,536 and read as signed 16-bit values.

Short PN code
=============

Both systems use the short PN code pair of period 32,768 chips. Chip ``n``
of the I code, ``aI(n)``, follows the recurrence
``aI(n) = aI(n-2) ^ aI(n-6) ^ aI(n-7) ^ aI(n-8) ^ aI(n-10) ^ aI(n-15)``
(characteristic polynomial x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1), and the
Q code ``aQ(n) = aQ(n-3) ^ aQ(n-4) ^ aQ(n-5) ^ aQ(n-9) ^ aQ(n-10) ^ aQ(n-11)
^ aQ(n-12) ^ aQ(n-15)`` (x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 +
1), for ``n`` from 15 to 32,752. Chips 32,753 to 32,767 are zero. This puts
the extra zero into the longest run of zeros, which becomes 15 chips long,
and chip 0 is the chip that follows it. The first fifteen chips, ``a(0)``
first, are:

.. list-table::
   :header-rows: 1

   * - Code
     - a(0) ... a(14)
   * - I
     - 1 0 1 0 1 0 0 1 0 0 1 1 1 0 1
   * - Q
     - 1 0 0 1 1 1 1 0 1 0 1 1 1 0 1

A chip value of 0 maps to +1 and 1 to -1. A pilot with PN offset ``P``
(0 to 511, in units of 64 chips) uses code chip ``(c - 64 P) mod 32,768`` at
chip time ``c``.

Search tasks
============

A task searches one pilot's window for one system. Its parameters come from
the pilot-set table entry that the task names (see the interface
specification). They are:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Meaning
   * - ``P``
     - 0 to 511
     - PN offset in units of 64 chips
   * - ``ws``
     - -512 to 511
     - window start, a delay in half chips
   * - ``Wn``
     - 4 to 512
     - window length in hypotheses
   * - ``Nc``
     - 2 x ``LANES`` to 512 (EV-DO: exactly 96)
     - coherent interval in chips
   * - ``Nn``
     - 1 to 32
     - number of coherent intervals (rounds) summed noncoherently

Hypothesis ``j`` (0 to ``Wn - 1``) has the delay ``d = ws + j`` half chips.
Round ``r`` (0 to ``Nn - 1``) starts at chip time ``T(r)``. The coherent
sums of hypothesis ``j`` in round ``r`` are, for ``i`` from 0 to ``Nc - 1``,
with ``c = T(r) + i``, ``(I, Q)`` the sample of time ``2c + d`` and
``(pI, pQ)`` the pilot's code chip at ``c``::

   yI = I * pI + Q * pQ
   yQ = Q * pI - I * pQ
   sI = sI + yI      starting from 0 at i = 0
   sQ = sQ + yQ

The sums are 14-bit two's complement values and need no saturation. A chip
adds at most 16 in magnitude, but reaching 16 needs both code chips at -1,
and over any 512 consecutive chips of the short code the largest possible
magnitude of either sum is 7,730, below 8,191. The energy of the round is
``sI * sI + sQ * sQ``, and the hypothesis energy ``E(j)`` is the sum over the
rounds, a 32-bit unsigned value that cannot overflow at ``Nn = 32``
(32 x 2 x 8,191 squared is below 2 to the 32nd).

A task reports the four largest energies of its window, in order of falling
energy. Of two equal energies the hypothesis with the smaller ``j`` ranks
first. Each reported peak carries its energy and its delay ``d``.

A task whose parameters are out of range is not run. It is counted as
invalid, raises the ``TASK_INVALID`` interrupt source and leaves no report.

Round timing of 1x tasks
------------------------

The rounds of a 1x task are consecutive: ``T(r) = t0 + r Nc``. The start
``t0`` is a multiple of 64 chips chosen when the task is admitted, from the
write time ``W`` at that cycle. The task's data run from the half-chip time
``lo = 2 t0 + ws`` to ``hi = 2 (t0 + Nc Nn) + ws + nseg LANES + 2``
(exclusive), where ``nseg = ceil(Wn / LANES)`` is the number of segments.

- Full rate: ``t0`` is the largest multiple of 64 chips for which every word
  that holds a sample below ``hi`` is complete and ``lo >= W - 3,584``. All data are then in the
  buffer, and the task runs without waiting. This is the case when
  ``Nc Nn + (nseg LANES) / 2`` is at most about 1,728 chips.
- Paced: where no such ``t0`` exists, ``t0`` is the smallest multiple of 64
  chips with ``lo >= W - 3,584``, and each pass waits until its own data are
  complete. The task then advances at the rate of the arriving samples, one
  round of ``Nc`` chips for every ``Nc`` chips of samples (96 ``Nc`` cycles
  in real time), so its rate is ``nseg Nc`` busy cycles for every ``96 Nc``
  cycles.

The limit of 3,584 half chips leaves 512 half chips of the buffer as a
margin, so no word that a task reads is overwritten before it is read, at
full rate or paced (a full-rate task reads its oldest word of round ``r``
before the writer has advanced by ``2 r Nc``). The margin holds while
samples arrive at the real-time rate. Samples given faster, such as a strobe
on every cycle to fill a buffer quickly, are safe as long as they overwrite
no word that a task in flight still needs.

Round timing of EV-DO tasks
---------------------------

EV-DO pilots are transmitted in bursts of 96 chips at the centre of every
half slot of 1,024 chips. Half slot ``k`` (0 to 31) starts at chip time
``1,024 k``, and its burst runs from ``1,024 k + 464`` to ``1,024 k + 559``.
EV-DO tasks run in batches. When no EV-DO batch is in flight, the
dispatcher admits EV-DO tasks from the head of the EV-DO queue while their
windows add up to at most 512 hypotheses, a result slot is free for each,
and at most 16 tasks are in the batch. An invalid task met while a batch is
formed is dropped, and the batch goes on with the tasks behind it. Each task
gets a contiguous region of ``Wn`` context entries. The batch's first burst
``b0`` is the first burst that starts at or after chip ``W / 2`` at
admission, and round ``r`` of every task of the batch integrates burst
``b0 + r``, so ``Nc`` is 96 and ``T(r) = 1,024 (b0 + r) + 464``.

Round ``r`` of the batch becomes ready when every word that holds a sample
below ``hi(r) = 2 (T(r) + 96) + ws + nseg LANES + 2`` is complete, for every
task of the batch that takes part in the round. The ready round takes the array at the
next pass boundary of the running 1x task. Its passes run back to back,
task after task in admission order, and the 1x task then resumes with its
next pass. A task with ``Nn`` rounds takes part in rounds 0 to ``Nn - 1``
only. The batch ends when the array has accepted the last pass of its last
round, and the next batch can then be admitted.

Array pipeline
==============

A segment is ``LANES`` consecutive hypotheses of a window. A pass is one
segment integrated over one round. The dispatcher runs the passes of a task
round by round, segment 0 first. Each segment's partial energies wait in
the system's context SRAM between rounds. In the last segment, lanes beyond
the window's end are masked: they neither read nor write the context SRAM
and never reach the sorter.

Delay line and lanes
--------------------

Each cycle the delay line advances one chip. Two new samples enter, every
tap moves by two, and lane ``k`` sees the sample ``k`` half chips after lane
0, while all lanes share the current code chip pair. The delay line has a
current set of ``LANES`` taps and a shadow set. The sample buffer's read
port is needed only on every second cycle during a pass, since a word holds
two chips, so the other cycles fill the shadow taps for the next pass. The
second PN generator is jumped to the next pass's code chip meanwhile. At the
last chip of a pass the shadow taps and generator become current, and a
control tag travelling with the data tells every lane to move its sums into
its dump registers and restart from zero. Back-to-back passes therefore cost
no cycles.

A pass needs ``LANES + 2 Nc`` samples, which are read as at most
``(LANES + 2 Nc) / 4 + 2`` words. The prefill of the next pass needs at most
``LANES / 4 + 2`` read slots and a PN jump of at most 20 cycles, both within
the ``Nc >= 2 LANES`` cycles of the current pass. When the next pass is
given to the array less than 24 cycles before the current pass ends, or
while the array is idle, the array idles until the prefill and jump are done
(at most 24 cycles).

Each lane despreads one sample per cycle and adds the result to its 14-bit
sums ``sI`` and ``sQ`` in a loop that closes in one cycle.

Funnel, squarer and context memory
----------------------------------

All lanes dump on the same cycle. The funnel drains the dump registers in
lane order, one lane every two cycles. In its first cycle it copies the
lane's ``sI`` and ``sQ`` together into a holding register, so a dump that
follows ``2 LANES`` cycles later never overwrites a sum before it is
squared. One 14 x 14 bit squarer, pipelined over two stages, forms ``sI``
squared in the first cycle and ``sQ`` squared in the second.

The single port of each context SRAM reads on the even cycles and writes on
the odd cycles of a free-running phase counter. A drain starts on the next
read slot, so at odd ``Nc`` it starts one cycle late and never puts a read
and a write on the port in one cycle. A round of dumps takes ``2 LANES``
cycles plus the write tail, which is why ``Nc`` must be at least two chips
per lane. The first round writes the energy without reading the entry,
later rounds read, add and write it back, and the last round sends the sum
to the sorter instead of writing it. A read and the write of the same entry
lie at most seven cycles apart, and the same entry is read again only in the
next round of the same task, at least ``Nc`` cycles later. So the context
needs no bypass, between passes, tasks and systems alike.

Sorter and results
------------------

The sorter keeps one set of four peaks for each system, selected by the
system tag that travels with the dumps, so a preempted 1x task keeps its
partial top four while an EV-DO round runs. A new energy enters a set only
if it fills an empty place or is strictly larger than an entry, which gives
the tie rule above.
After the last hypothesis of a task the sorter writes the four peaks to the
task's result slot (four entries of the result SRAM) and clears the set.

Result slots are reserved at admission. The result SRAM holds 64 slots of
four entries. A task is admitted only with a free slot, and its slot is
freed when the last beat of its report has been accepted on the peak link.
With no free slot, tasks wait in their queues, so no peak is overwritten
before it has been sent.

Peak reports
------------

A finished task's report is five beats on the ``pk_`` link: a header and
the four peaks in rank order (formats in the interface specification). Of
several finished tasks, the one in the lowest slot is sent first. The five
beats of a report are sent on consecutive cycles while ``pk_ready`` is high,
and reports may be separated by idle cycles.

Scheduling
==========

Queues
------

The task-queue SRAM holds one circular queue of 128 entries for each system,
so a 1x task never waits behind an EV-DO task. A queue entry names a
pilot-set table entry. The task's parameters are read from the table when
the task is admitted, so a table write after the push but before admission
takes effect.

Sweeper
-------

The sweeper visits the 64 table entries in index order and pushes one task
for each visited entry into the queue of the entry's system. A sweep visits
every enabled entry of the active set. Every ``CAND_EVERY``-th sweep also
visits the enabled entries of the candidate set, and every ``NBR_EVERY``-th
sweep visits the next enabled neighbor, in round-robin order. Each rate
counts the sweeps since the last sweep that was due to visit that set,
whether or not it found an enabled entry there, starting from a core reset,
so with ``CAND_EVERY`` = 3 the third, sixth and later multiples visit the
candidates. A new rate applies from the next sweep, against the sweeps since
the last sweep due to visit that set, counted modulo 16. A rate of 0 visits
that set never, and its count goes on. A neighbor at or below the last one
visited, reached when the round robin wraps, is pushed at the end of the
sweep, after entry 63. After a core reset the round robin starts at entry 0,
so the first neighbor sweep visits the lowest enabled neighbor in its place
in index order.

Each system has a sweep position of its own, and both walk this sequence.
A position pushes only the entries of its own system. Each position keeps
its own round robin and counts its own sweeps for the rates. A neighbor of
the other system takes the position's neighbor turn of the sweep without a
push, so both round robins pass the neighbors of both systems in one order,
and the two positions follow the same sequence as long as the table and
``SWEEP_CFG`` do not change between their visits of an entry. The 1x tasks
in the 1x queue therefore follow the sweep order of the 1x entries, and
likewise for EV-DO, however the two queues fill.

The sweeper keeps a copy of the enable, system and set bits of every table
entry in flip-flops. The copy is written in the cycle in which the table
macro is written, and a core reset leaves it as it leaves the table, so from
the first write of an entry the copy holds that entry's bits as the table
does. Scan shift loads the copy and not the table, so after a scan test
every entry must be written again. The sweeper makes no table read.

Each position decides one entry a cycle from the copy, and a push is made
in that cycle if the position's own queue holds fewer than 128 tasks and
the other position makes no push of higher priority. In a cycle in which a
register push, to either queue and whether made or dropped, or a pop takes
the queue port, neither position moves. Of two
pushes in one cycle, the 1x push goes first, unless the 1x queue is full and
the EV-DO queue is not. A push that is not made is held: the position stays
at its entry until the push has been made in a later cycle. The
end-of-sweep neighbor push is held the same way. A full queue thus stops
only its own system's position, and with the sweeper enabled both queues
stay full while their tasks take longer than a sweep. The queue level that
decides is the one at the start of the cycle, so a push or pop in the same
cycle counts only from the next one.

A sweep of a position takes 67 cycles: one cycle to start, one for each of
the 64 entries, one for the end-of-sweep neighbor turn and one to finish.
Each cycle in which a register push or a pop takes the queue port, and each
cycle in which a push of the position waits, adds one. Table accesses by
software and the dispatcher do not delay a sweep. The two positions decide
the same entry in the same cycle, so they never push together, until one
of them waits on its full queue. While they are out of step, an EV-DO push
that meets a 1x push waits, and each such cycle moves the EV-DO position
one cycle later against the 1x position, so after at most 66 of them, with
no other wait on a full queue, the two decide the same entry in the same
cycle again.

Clearing ``SWEEP`` stops each position before it decides its next entry. A
held push and the end-of-sweep push are still made, each as soon as its
queue has room. A position stopped before entry 63 makes the rest of its
sweep, its end-of-sweep push included, once ``SWEEP`` is set again. A
position has completed a sweep once it has passed entry 63 and made its
end-of-sweep push, if any. ``SWEEPS`` counts a sweep when both positions
have completed it, so while one position waits on a full queue the sweeps
of the other are counted as the waiting one completes them. Sweeps
completed after ``SWEEP`` has been cleared are counted the same way. The
count is exact while neither position is 2^47 sweeps ahead of the other.

Dispatcher
----------

The dispatcher keeps at most one 1x task and one EV-DO batch in flight. It
admits a 1x task when none is in flight, the 1x queue is not empty, the 1x
system is primed and a result slot is free. It hands the array one pass
ahead, so the next pass is known while the current one runs. A ready EV-DO
round has priority over the 1x task's next pass. A preempted 1x task keeps
its partial energies in its context SRAM, its partial top four in the
sorter's 1x set, and its round and segment counters in the dispatcher.

Preemption count (from release 1.1)
-----------------------------------

Release 1.1 counts the EV-DO rounds that interrupt 1x searches, so that
software can budget its 1x search time. The count is read in ``PREEMPTS``
(interface specification, section Registers).

The dispatcher hands passes to the array one ahead, through its pass
descriptor. The count is taken in the cycle in which the dispatcher loads
the first pass of an EV-DO round into that descriptor, when a 1x task is in
flight in that cycle. The dispatcher registers the event at the next
``clk_core`` edge, and the count is incremented at the edge after that,
since the first-pass decode leaves no time for the counter's carry chain in
the same cycle. A
1x task is in flight from the edge that admits it up to the edge at which
the array accepts its last pass. A flag in the dispatcher marks that the
current round has loaded its first pass, and it is cleared when the round
ends, so each round counts once however many tasks of the batch take part
in it. Every round of a batch is judged on its own, since each runs on its
own burst.

Where the event meets another request:

- A round whose first pass loads when no 1x task is in flight is not
  counted, even if a 1x task is admitted while the round runs. A 1x task
  admitted at the edge that ends the load cycle is not yet in flight.
- The array accepts a pass only from a full descriptor, and the descriptor
  loads only when it is empty or holds a 1x pass that still waits for its
  samples. A round that becomes ready at the boundary where the array
  accepts the 1x task's last pass therefore loads its first pass one cycle
  later at the earliest, when the 1x task is no longer in flight, and is not
  counted.
- A round that displaces a 1x pass still waiting in the descriptor is
  counted, the task's last pass included, since that task is still in
  flight.
- A register read of ``PREEMPTS`` returns the count as it stands in the cycle
  in which the core takes the read data. An increment at the edge that ends
  that cycle shows at the next read, so a round whose first pass loads in
  the cycle before the read, or in the cycle of the read, shows at the next
  read too.
- A core reset clears the count, together with the tasks and the batch. A
  fabric reset alone leaves it counting, since the tasks run on.

The count is 32 bits wide and wraps from 2\ :sup:`32` - 1 to 0.

Throughput
----------

At full occupancy ``LANES`` hypotheses advance one chip per cycle, which is
96 ``LANES`` hypotheses in real time (2,304 at 24 lanes). The testbench's
sustained workload measures ``realtime_hypotheses``, the hypothesis-chips of
all tasks reported in the measured interval (``Wn Nc Nn`` each) times 96,
divided by the interval's length in cycles. Its ratio to 96 ``LANES`` must
be at least 0.95. In that workload the table holds seven active 1x entries
(``Wn`` 96 to 480, ``Nc`` 80 to 512, ``Nn`` 2 to 16), five active EV-DO
entries (``Wn`` 96, ``Nn`` 1), one candidate 1x entry (``Wn`` 96, ``Nc`` 96,
``Nn`` 4) and two neighbor 1x entries (``Wn`` 96, ``Nc`` 128 and 192, ``Nn``
2 and 3), with no other entry that the sweeper visits, ``CTRL`` is 0x7 and
``SWEEP_CFG`` 0x84, each system gets a sample on every cycle up to a write
time of 4,160 and then one every 48 cycles, and the interval runs from the
``CTRL`` write to the last beat of the first 1x report sent more than 4,000
cycles after the first report of the second EV-DO batch.

Clocking, reset and test
========================

The core domain holds everything but the AHB slave. The crossing carries
each access by a request toggle and an acknowledge toggle, with the address
and data held in the fabric domain while the request is open. Each toggle
passes a three-flop synchronizer, and the interrupt a two-flop one. Read
data are held in the core domain while the acknowledge is open and are
sampled by the AHB slave only after the acknowledge has been synchronized.

Each reset is asserted asynchronously. ``rst_core_n`` is released through a
two-flop reset synchronizer on ``clk_core``. ``hresetn`` resets the AHB
slave's address-phase and response logic directly. Its release must meet
the recovery and removal times at ``hclk``, as the AHB-Lite protocol
requires, so the slave answers in the first cycle after the reset ends.

Each domain sees the other's reset through a two-flop synchronizer, which
is used as a synchronous clear of that domain's end of the crossing: its
toggle and its synchronizer stages. The core's read-data hold is loaded only
when the core finishes an access, and neither reset nor the clear touches
it, so a read whose acknowledge has reached the fabric side before a core
reset returns the value that the core read. A toggle that a
reset clears reaches the other side through three synchronizer flops and
one detection cycle, so the synchronous clear, at most three cycles after
the reset asserts, always arrives first. A reset of one side therefore never
replays the last access nor invents one, and nothing goes metastable in the
running domain. The core holds its ready state low for 16 cycles after its
own reset ends, so the fabric domain sees even the shortest core reset and
drops its toggle before the core takes a request again. Each reset must
stay low for at least one full ``hclk`` cycle.

``test_mode`` bypasses the reset synchronizers and holds the memory enables
of every macro inactive. Clock gates (``sg13g2_slgcp_1``, sky130
``sdlclkp``) stop the lanes in groups of eight, the shadow taps, the energy
unit, the sorter, the register banks and the sweeper's copy of the table
bits when idle. Their test enable is ``scan_en``.

Full scan has eight chains on ``clk_core``, balanced within 10%, and one on
``hclk``. No chain mixes domains or ends on a synchronizer's first stage. In
``shift`` the constraints hold ``scan_en`` and ``test_mode`` at 1, and in
``func`` at 0.

The clock tree is built by the flow on the placed registers. Its leaves
are ``sg13g2_buf_4``, each driving at most eight sinks, as Liberty's fanout
limit requires. The tree builder may take ``sg13g2_buf_2``,
``sg13g2_buf_4`` or ``sg13g2_buf_8`` for the levels above, and the root
is ``sg13g2_buf_8``; in release 2.0 (run V6) every level above the leaves
is ``sg13g2_buf_8``, and the repair stage upsized one tree buffer to
``sg13g2_buf_16`` for a clock pin's slew. The tree has no dummy loads. Each SRAM's clock pins hang
on an ``sg13g2_buf_16`` of their own at an ungated tree net upstream, so
that they see the clock 0.75 to 1.6 ns ahead of the registers' mean at the
slow corner. Releases 1.0 and 1.1 built every level of ``sg13g2_buf_16``
and balanced the branches with dummy loads, and that clock network drew
45% of the block's power at the workload. Release 2.0 changes only the
tree, so the registers, the gates and the cycle behaviour are those of
release 1.1.

Reset of one domain
-------------------

A core reset alone stops all tasks, clears the queue pointers, the sweep
positions and the sweep count, the lanes, the sorter, the result slots and
the peak link, and clears ``pk_valid`` and ``dec_out_valid``. The pilot-set
table keeps its contents, since it is a memory, and so does the sweeper's
copy of its bits, but ``W`` returns to 0 and both systems must prime
again. The AHB slave answers ERROR to an access in flight when the core
reset asserts, unless the core had finished it and the acknowledge has
reached the slave, and to every access until the core domain has been
released and the fabric domain has seen the release.

A fabric reset alone leaves the tasks running. An access whose request has
been taken by the core before the synchronous clear arrives is carried out
once. Otherwise it is dropped. In both cases it is never repeated.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - SG13G2 macro
     - Count
     - sky130 reference
     - Use
   * - Sample buffers
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - A writes samples, B reads for the array
   * - Context, one per system
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - sky130_sram_2kbyte_1rw1r_32x512_8, port 0
     - read-modify-write
   * - Results
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - two sky130_sram_1kbyte_1rw1r_32x256_8
     - sorter writes, reports and software read
   * - Pilot-set table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - two sky130_sram_1kbyte_1rw1r_32x256_8
     - software writes and reads, the dispatcher reads
   * - Task queue
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - pushes and pops, two circular queues

Every memory wrapper has a read latency of two cycles from the request, and
registers the macro's output in flops at its pins. The request is presented
to the macro straight from the requester's flops. The SG13G2 macros deliver
data 5.1 to 6.9 ns after the clock at the slow corner, and the sky130 ones
after the falling edge, so both wrappers meet the same latency. ``A_DLY``
and ``B_DLY`` are tied high and the BIST inputs inactive.

The SG13G2 macros' inputs need 0.7 to 1.0 ns of hold at the slow corner,
more than a flop's clock-to-output, so their clock pins are fed early, 0.75
to 1.6 ns ahead of the registers' mean clock arrival. The lower bound covers
the macros' hold, and the upper bound keeps hold at the capture flops at the
fast corner.

Unit boundaries
===============

The dispatcher hands passes to the array over a valid and ready interface.
The array takes a pass descriptor while it runs the pass before, and raises
``task_done`` with the slot and system once the sorter has written a task's
peaks.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pass_valid``, ``pass_ready``
     - 1, 1
     - handshake; the array holds at most one pass besides the running one
   * - ``pass_system``
     - 1
     - 0 for 1x, 1 for EV-DO
   * - ``pass_time``
     - 16
     - half-chip time of lane 0's first sample, ``2 T(r) + ws + s LANES``
   * - ``pass_pn``
     - 15
     - code chip of the first chip, ``(T(r) - 64 P) mod 32,768``
   * - ``pass_nc``
     - 10
     - ``Nc``
   * - ``pass_lanes``
     - 6
     - lanes in use, 1 to ``LANES``
   * - ``pass_ctx_base``
     - 9
     - context entry of lane 0
   * - ``pass_delay``
     - 11
     - delay ``d`` of lane 0, signed
   * - ``pass_first``, ``pass_last``, ``pass_end``
     - 1, 1, 1
     - first round, last round, last segment of the task
   * - ``pass_slot``
     - 6
     - result slot
   * - ``task_done``, ``task_done_slot``, ``task_done_system``
     - 1, 6, 1
     - pulse after the peaks are in the result SRAM
   * - ``res_wr_en``, ``res_wr_addr``, ``res_wr_data``
     - 1, 8, 48
     - sorter write to the result SRAM, which always wins the port

The memory wrappers have these ports, all on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``srch_sram_2p512x32``
     - ``clk``, ``test_mode``, ``wr_en``, ``wr_addr[8:0]``, ``wr_mask[3:0]`` (bytes), ``wr_data[31:0]``, ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``
   * - ``srch_sram_1p512x32``, ``srch_sram_1p256x48``, ``srch_sram_1p64x64``, ``srch_sram_1p256x32``
     - ``clk``, ``test_mode``, ``en``, ``we``, ``addr``, ``wdata``, ``rdata``

``rd_data`` (``rdata``) is valid in the second cycle after the read request
and holds until the next read's data arrive. ``srch_clock_gate`` has
``clk``, ``enable``, ``test_enable`` and ``gated_clk``. ``srch_sync`` has
``clk``, ``rst_n``, ``d`` and ``q``, with the stage count as parameter
``STAGES``, and ``srch_sync_clear`` adds ``clear``, which empties every
stage at the next edge. It serves the request and acknowledge toggles of
the register crossing. ``srch_reset_sync`` has ``clk``, ``rst_n_in``, ``test_mode`` and
``rst_n_out``.

Cells per unit
==============

The table counts the instances of the synthesized SG13G2 netlist of run
X1, the closing run of release 3.0, by the unit that holds them. Synthesis keeps the
hierarchy, so every cell is assigned by the instance path of its module (a cell of
``u_array/gen_group[0].gen_lane[3].u_lane`` counts to the lanes). The clock
gates and synchronizers, and every SRAM wrapper with its capture flops, are
counted in rows of their own, apart from the unit that instantiates them.
The last row of standard cells holds the cells that belong to no unit: the
tie cell and buffers that hold ``scan_out`` low until the scan chains are
stitched in placement, and the OR of the units' busy flags in ``u_array``.
Areas are Liberty areas at the slow corner, the one that synthesis maps to.
Buffers are the cells whose Liberty function is a plain buffer. They are
included in the cell counts and areas, although the floorplan step removes
them (``REMOVE_ABC_BUFFERS``, ``Removed 3984 buffers`` in the floorplan log
of run X1).

.. include:: unit_table.rst

The table is written by ``make unit-table``, which writes nothing if a cell
falls in no row or in two, or if the table's total differs from the number
of cell instances in the netlist. ``make check-unit-table`` compares the
table with the one that the current build's netlist gives.

The lanes take over a quarter of the standard cells, 581 cells and 64
flip-flops each: the registered sample, the despreading, and the 14-bit I and
Q accumulators with their adders and dump registers. Nearly all of the
scheduler is the dispatcher (9,244 cells), whose EV-DO task bank holds 16
entries of 60 bits, read at two indices, beside the descriptor arithmetic.
The report unit holds the header bank of 64 x 16 bits with its 64-way read
multiplexer, the free and finished maps and the search over 64 slots. The
sorter keeps two sets of four 48-bit peaks and compares each new energy with
four 32-bit peaks in one cycle, and the delay line holds the stream FIFO,
the shadow words and the taps. Flip-flops are about half of the
standard-cell area.

Floorplan
=========

The outline is a 1.6:1 rectangle at 52% starting utilization of the core,
macros included. It was fixed at RTL freeze from the synthesis of the frozen
RTL at 24 lanes (run B4): 51,391 cells, of which the standard cells without
the buffers that synthesis leaves cover 752,927 um2, and the nine macros
932,868 um2. The core is 2,277.60 x 1,425.06 um (3.246 mm2, aspect 1.598,
51.9% starting utilization) and the die 2,297.76 x 1,447.74 um (3.327 mm2),
with margins of 21 sites and 3 rows. The two RTL changes made after freeze
keep the same 8,155 flip-flops, and run B8 synthesized 51,629 cells, so the
outline stands. Release 1.1's function adds 34 flip-flops, and run V1
synthesized 53,520 cells with 8,189 flip-flops in the same outline.
Release 3.1's sweeper adds a second sweep position and the count of the
positions' lead, and run Y1 synthesized 54,587 cells with 8,285
flip-flops, 52.8% starting utilization in the frozen outline. Release
3.2's copy of the table bits adds 256 flip-flops and the positions' entry
registers eight, and run Z3 synthesized 56,521 cells with 8,528
flip-flops, 53.6% starting utilization in the frozen outline.

.. code-block:: text

                   north: AHB pins, hclk, hresetn, irq
   +---------------------------+-----------------------+------+--------------+
   | SB 1x A (R0)              | pilot-set table (R0)  | AHB  | task q. (R0) |
   |~~~~~~~ 1x pin channel ~~~~|  scheduler, registers, PN generators         |
   | SB 1x B (MX)              |                                              |
   +---------------------------+   delay line -> lanes (rows of 8)           | dec_out
   | spine: dec_in, stage 1 -> |   ------------------------------> stage 2   | (east)
   +---------------------------+                                              |
   | SB EV-DO B (R0)           |   funnel, squarer, RMW                       |
   |~~~~~ EV-DO pin channel ~~~|                      sorter, report          | pk_ (east)
   | SB EV-DO A (MX)           | ctx 1x (MX)   | ctx DO (MX)   | results (MX) |
   +---------------------------+---------------+---------------+--------------+
     smp_ pins at the mouths of the pin channels on the west side
                   south: clk_core, rst_core_n, st_, test and scan

The four sample buffers form the west column as two facing pairs. Their
pins face a shared channel of about 80 um that holds the read capture flops,
the write registers and the tie cells, and the ``smp_`` pins enter at that
channel's west mouth. The spine between the pairs carries the soft-symbol
bus, so the bus never needs Metal5 over a macro. The array sits east of the
column, the context SRAMs face it from the south edge, and the pilot-set
table and task queue face the scheduler from the north edge, with the AHB
pins between them. The result SRAM stands in the south-east corner and faces
north, toward the sorter and the report logic, and the ``pk_`` pins enter on
the east edge between it and the spine, so that the link's registers, the
SRAM's pins and the ports lie together. Every macro is R0 or MX with its
pins toward the logic, never rotated, and has a 20 um halo.

Spare-cell islands
------------------

From release 2.1 the layout holds islands of spare cells, so that a later
change of the function can be made in the metal layers alone. The islands
are placed by the placement stage after repair and before detailed
placement, which legalizes them with the logic. Every spare is named
``spare_INDEX_ROLE``, and its island's tie nets ``spare_INDEX_low`` and
``spare_INDEX_high``.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Inputs tied
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - 2
     - low
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_2``
     - 2
     - low
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_2``
     - 2
     - low
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - low
   * - ``mux``, ``xor``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - low
   * - ``buf``, ``delay``
     - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - low
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - 2
     - low
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - none (they drive the tie nets)

An island covers 292 um2. Its twelve gates and two flops hold a change
of the size planned for release 2.2 (two flops and about fifteen gates at
the register bank) in two islands, and the islands near the register bank
lie at most one grid pitch apart. A metal-only change cannot add a diode,
so the two antenna cells serve the nets that it reroutes where a jumper
does not mend the ratio. Outputs stay open. The gates, the tie cells, the
diodes and the tie nets are ``dont_touch``, so repair neither removes nor
resizes them nor buffers a tie net. The flops are not, because the tree
builder stops on a ``dont_touch`` flop. Their clock is tied low, so they
stay off the clock tree and draw no clock power, and they are left out of
the scan chains, which are stitched before the islands are placed.

The islands stand on a grid that divides the core into 18 x 11 cells of
126.5 x 129.6 um, one island at the centre of each. A centre that falls on
a macro or its halo moves to the nearest point of a free row, which keeps a
spare within reach of the logic along the macros' edges. The rows of the
two sample-buffer pin channels lie between the grid's centres, so each
channel, between an R0 macro and the MX macro below it, gets islands of its
own, at most 130 um apart along it. This gives 198 grid islands, 77 of them
moved off a macro or halo, and 12 channel islands, 210 in all, with 61,345
um2 of cells (5.9% of release 2.0's cell area). In the placed database of
release 3.0 (run X1) the farthest logic cell lies 91.2 um in a straight line
from the centre of its nearest island (91.4 um in the final database), and
the floorplan check holds that distance to 100 um.

A spare is unused while every input is on a tie net and every output is
open. A used spare has every input on a driven net (its island's tie nets
count, so a gate can keep a constant input) and its output loaded, and a
used spare flop must be on a scan chain of its clock. Only unused spare
flops are left out of the chain count, each by name. The floorplan check
holds these rules, so that it serves the database of a metal-only change as
well as the release that the change is made on.

Antenna diodes at the SRAMs
---------------------------

From release 3.3 every SRAM input on a signal net, and every cell input on
a net that an SRAM output drives, has an ``sg13g2_antennanp`` of its own
net beside it. An SRAM's abstract gives only part of the wire inside the
macro, so a net across its edge can break the antenna rule in the GDS
while the router's check, which reads the abstract, passes it, and a
repair after routing moves such a fault to other nets. A diode elsewhere on
the net protects the gate on a layer only where the metal up to that layer
joins the two, so the diode stands on the free sites nearest to the pin:
for an SRAM pin, in the first row beyond the macro's halo, straight out
from the pin, and for a cell input, beside its cell. Inputs on tie nets
have their tie cell beside them instead.

The placement stage places the diodes fixed, after repair and before
detailed placement, which legalizes the logic around them. The SRAMs'
clock pins get theirs after the tree, once each pin is on the net of its
own buffer. After the tree's hold repair and again in the repair stage, a
pin that a repair has put on a new net takes over a diode within 40 um
that no pin of its old net needs, or gets a new one on the nearest free
sites, unless a diode of its net already stands nearer than any free site.
STA counts a diode as a load of its net and sign-off does not, so no
repair buffers a net that is over the fanout limit of 8 only by its
diodes. The diodes are named ``srch_diode_INDEX``. In release 3.3's
closing run A5 the layout holds 861 of them, each at most 44.8 um from its
pin's place, where an SRAM pin's own diode stands at least the 20 um halo
away.

The rule is that of the kit's antenna deck, with the technology LEF's limit
of 200 on the cumulative ratio of metal to gate area, measured on the final
GDS with the SRAMs' own layout, where a diode counts on a layer only once
the metal up to that layer joins it to the gate.

Power grid
==========

Standard-cell rails on Metal1 are joined by vertical TopMetal1 straps.
Metal5 straps run horizontally over every macro and cross its Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and across the logic where the
drop needs them. The block's supply pins are the TopMetal1 straps, which the
chip joins from TopMetal2. No wire of the block uses TopMetal2. Static drop
must stay within 3% of the supply on each rail, with the pins as the only
sources.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Lane loop
     - one cycle: 6-bit despread and 14-bit add
   * - Macro read to capture flop
     - 8.477 - 6.95 (2P at slow with 5% derate) - 0.25 uncertainty - 0.29 setup, about 1.0 ns plus the early macro clock
   * - Macro clock ahead of the registers
     - 0.75 to 1.6 ns
   * - Squarer
     - 14 x 14 bits over two stages
   * - Soft-symbol stage 1 to stage 2
     - about 2.2 mm in one cycle, buffered on Metal3 and Metal5
   * - Delay-line and PN fan-out
     - the taps registered per lane, each lane control and code chip in one register, buffered by the flow so that no net drives more than eight lanes

Port budgets count from the mean clock arrival at the registers.

Releases and RTL freeze
=======================

Release 1.0 froze its RTL at commit 1e139e2. Release 1.1 added the
``PREEMPTS`` register as an ECO on release 1.0's routed database. The RTL
of release 2.0 was frozen at commit ddc7573, which took release 1.1's
function into the sources. Release 2.0 recovers its power in the clock
tree alone and made no RTL change after that commit. Release 2.1 lays the
same RTL out again with the spare-cell islands. Release 3.0 mends two
faults of that RTL, the read data lost under a core reset and the
sweeper's wait on a full queue (design review, findings G1 and G2), and is
laid out anew with the same islands, so it is the base for later
metal-only changes. Release 3.1 mends the sweeper again (design review,
finding G3): each system has a sweep position of its own, and a push to a
full queue waits instead of being passed over. It is laid out anew with
the same flow and islands and replaces release 3.0 as that base. Release
3.2 mends the sweep time of release 3.1 (design review, findings G4 to
G7): the sweeper decides each entry from its own copy of the table's
enable, system and set bits, so neither position waits for the table port,
and both positions stand still while the queue port is taken. It is laid out
anew with the same flow and islands and replaces release 3.1 as that base.
Release 3.3 changes no RTL: it lays release 3.2's RTL out anew with the
antenna diodes at the SRAMs (section Antenna diodes at the SRAMs; design
review, finding H1) and replaces release 3.2 as that base.
A later RTL change needs a reason from a report, a review or a failing
test.
