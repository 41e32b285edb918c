=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, for faults in ordinary operation, at limits, at errors and at
mode changes, and against its budgets. A second reading of the plan followed
(findings C1 to C6), and the specification added one finding of its own
(R9). Sign-off runs after RTL freeze found two faults of the plan itself
(F1 and F2). Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the runs
of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After an odd number of accesses the request toggle is 1. A reset of
       one domain alone clears that side's copy of the toggle, and after
       release the other side sees a request and repeats the held access
       (a second task push), or performs one at the reset address.
     - serious
     - Both ends of the toggle pair are cleared when either domain is
       reset. The slave answers ERROR to the access in flight and until both
       sides are released.
     - ``reset_core``, ``reset_fabric``
   * - R2
     - A 1x task with ``Nn = 1`` sends every energy to the sorter. A burst
       preempts it, and the EV-DO energies enter the same four entries, so
       one report carries the other system's peaks.
     - serious
     - One set of four peaks for each system, selected by the system tag
       that travels with the dumps.
     - ``preempt``, ``workload``
   * - R3
     - One in-order queue holds two multi-burst EV-DO tasks ahead of 1x
       tasks. The second cannot be admitted or passed, so the array idles
       for most of each half slot (rate near 0.36).
     - serious
     - One circular queue for each system, and EV-DO tasks admitted as a
       batch that runs back to back on each burst.
     - ``workload`` (throughput figure)
   * - R4
     - An EV-DO round triggered by the end of the burst waits for its late
       segments, whose samples arrive up to 256 chips later, and holds the
       1x task suspended (rate capped near 0.77).
     - serious
     - A round becomes ready only when every word that it needs is
       complete, and preempts the 1x task only then.
     - ``edges`` (centred 512-hypothesis EV-DO window), assertion on the
       stream's word range
   * - R5
     - At ``Nc = 2 LANES + 1`` the next round's first context read falls on
       the cycle of the previous round's last write.
     - serious
     - Reads on even and writes on odd cycles of a free-running phase. A
       drain starts on the next read slot.
     - ``edges``, assertion that the context port never reads and
       writes in one cycle
   * - R6
     - A 512-hypothesis window at ``Nc = 512``, ``Nn = 8`` spans 4,352
       chips of a 2,048-chip buffer, so the task stalls for most of its
       time.
     - serious
     - The specification gives the full-rate region and the paced rate.
       The throughput workload lies inside the region.
     - ``paced`` (rate against the model), ``workload``
   * - R7
     - The delay line had 32 taps while ``LANES`` can be 40.
     - minor
     - The tap count is ``LANES``.
     - ``smoke`` at 32 and 40 lanes
   * - R8
     - The macro read and hold budgets were overstated (1.0 ns left after a
       2P read at the slow corner, and 0.7 to 1.0 ns of macro input hold).
     - minor
     - The macros' clock pins are fed 0.75 to 1.6 ns ahead of the registers'
       mean arrival.
     - placed and routed timing at both corners
   * - R9
     - The plan saturates the 14-bit lane sums at 8,191, but over any 512
       chips of the short code neither sum can exceed 7,730 in magnitude.
       The saturation could never act and would leave dead logic and an
       unreachable branch.
     - minor
     - The lanes keep plain 14-bit sums without saturation, as the 32-bit
       energy already has none.
     - model self-test (largest sum over every 512-chip window)
   * - C1
     - At ``Nc = 2 LANES`` with a dump visible on an odd cycle, the last
       lane's Q sum is read two cycles after its I sum, in the cycle in
       which the next dump replaces it.
     - serious
     - The funnel copies a lane's I and Q sums together into a holding
       register in the lane's first drain cycle.
     - ``edges``
   * - C2
     - ``hresetn`` alone clears both core flops of the toggle pair
       asynchronously through different delays, so the running core can
       sample a difference as a new request and repeat the last write.
     - serious
     - Each domain takes the other's reset through a two-flop
       synchronizer as a synchronous clear, and a toggle needs three
       synchronizer flops and a detection cycle, so the clear always wins.
     - ``reset_fabric``, ``reset_core``
   * - C3
     - With the slave held in reset by its synchronizer after ``hresetn``
       rises, the first NONSEQ transfer is either lost with OKAY or hangs
       the bus.
     - serious
     - The address-phase and response logic is reset by ``hresetn``
       directly, with a timed synchronous release, and answers ERROR until
       the crossing is ready.
     - ``reset_fabric`` (access in the first cycle after release)
   * - C4
     - With ``pk_ready`` held low, the 256-entry result memory fills after
       64 tasks and the next task overwrites peaks not yet sent.
     - serious
     - A result slot is reserved at admission and freed when the report's
       last beat is taken. Tasks wait while no slot is free.
     - ``backpressure``
   * - C5
     - At 24 or 40 lanes a 512-hypothesis window needs 528 or 520 context
       entries, so an EV-DO task never fits, and a 1x task's surplus lanes
       wrap onto entries 0 to 7.
     - serious
     - Lanes beyond the window's end are masked from the context and the
       sorter, and EV-DO context is allocated by hypotheses.
     - ``edges`` (window lengths that are not a multiple of ``LANES``, a 512 window), ``smoke`` at 32 and 40 lanes
   * - C6
     - A 64-bit table entry written as two 32-bit words can be read by the
       sweeper between them, and a result's energy and delay can come from
       two searches.
     - serious
     - The low word is staged and the high word writes all 64 bits. A
       low-word or energy read latches the other half for the next read.
     - ``collide``
   * - F1
     - With the result SRAM on the east edge below the spine, its pins
       facing south and the ``pk_`` pins below it, the report logic is
       placed north of the SRAM, so the link and the read data run round
       it: 31 slew and 23 capacitance misses and 0.506 ns of port skew
       (run B5).
     - serious
     - The result SRAM stands MX in the south-east corner and the ``pk_``
       pins enter between it and the spine.
     - sign-off of run B6 (electrical, clocks, slack)
   * - F2
     - The plan registers the delay line's lane controls once per group of
       eight lanes, but synthesis merges equal registers, so the netlist
       has one flop per control and the copies in the RTL have no
       partner in the comparison of netlist and RTL (1,143 registers
       differ in run B5).
     - minor
     - Each control is one register and the flow buffers its fan-out to
       at most eight loads. Equal registers elsewhere (the sample
       buffers' write word, sign bits of the energy unit, the dispatcher's
       invalid-task flag) are removed as well.
     - sign-off ``rtl`` and ``slack``

Release 1.1
===========

The plan's section on the first functional ECO was reviewed in the same way
before the change was specified, against the released design. The findings
and their fixes are below. The ECO's sign-off configuration is
``srch_eco1``, and its run records name the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The AHB slave decodes register words 0 to 13 only, on ``hclk``, so a
       read of ``PREEMPTS`` (0x0038, word 14) is answered with ERROR and
       never reaches the core. The released testbench also uses 0x0038 as
       its unmapped address and checks version 1.
     - serious
     - Word 14 is mapped read-only in ``u_ahb``, so the ECO changes both
       clock domains. The patched testbench checks version 2, a read and a
       refused write of 0x0038, and moves its unmapped case to 0x003C.
     - ``ahb`` on the patched RTL and, through ``gatesim``, on both patched
       netlists
   * - E2
     - Listing every added and resized cell under the ``[frozen]``
       exceptions names cells that the check never reports as changes, and
       a name that matches no change fails.
     - serious
     - ``except`` lists only the start cells that the check reports as
       removed or moved, with one reason. Added cells are counted by the
       goal on ``cells_added``.
     - ``frozen`` and ``goals`` of ``srch_eco1``
   * - E3
     - Goals set from the patch's own size fail: copying the read
       multiplexer's cone rebuilds all 32 read-data bits, and the router
       also moves neighbouring nets and clock wires, which can change the
       SRAMs' early clock and the port-register skew.
     - serious
     - The goals on ``cells_added``, ``cells_removed`` and
       ``nets_rerouted`` are set from a trial run of the ECO script on the
       release 1.0 database, and the SRAM clock and port skew are measured
       again on the ECO database.
     - the trial run's record, ``goals`` and ``clocks`` of ``srch_eco1``,
       ``make check-clocks`` at commit aee8977
   * - E4
     - Most of the dispatcher's flops are the EV-DO task bank behind a clock
       gate that opens only at admission. A counter flag hung on that
       branch is clocked only then, so rounds go uncounted. A leaf that
       already drives eight sinks breaks the fanout limit.
     - serious
     - The new flops hang on ungated ``clk_core`` leaves with room under
       the limit, found by tracing the tree from the clock port through
       buffers only, and never on a leaf that feeds an SRAM.
     - ``equiv``, ``clocks`` and ``electrical`` of ``srch_eco1``, and the
       ``PREEMPTS`` reads of ``gatesim`` on the ECO'd netlist
   * - E5
     - Counting "a round taking the array while a 1x task is in flight"
       is loose at the boundary where the 1x task's last pass is accepted.
       Without a design file of its own, ``srch_eco1`` would run release
       1.0's sources and bench, and its ``record`` has no row before its
       first full run.
     - minor
     - The count is taken at the round's first pass load if a 1x task is in
       flight in that cycle, which needs a flag in the dispatcher. The ECO
       has its own design file, which names the patched copy, and its first
       full run is recorded.
     - ``preempt`` (rounds ready one cycle before, in and one cycle after
       the cycle of the last pass), ``design``, ``rtl`` and ``record`` of
       ``srch_eco1``

Release 2.0
===========

The plan's section on the power recovery of release 2.0 was reviewed in
the same way before the power analysis, against the RTL, the locked
testbench and the kit's Liberty. The runs named below are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sorter's peak sets and the report unit's header bank are
       already gated, and every SRAM wrapper already enables its macro only
       for an access, so levers that count them again promise savings that
       the block already has. Gating the pass-through, which loads in about
       160 of 256 workload cycles, saves about 1 mW, so about 10 of the
       11.2 mW must come from the clock tree and the repair margins.
     - serious
     - The power analysis gives each lever an expected saving in mW from
       the baseline, which must add up to 11.2 mW with margin. Banks that
       are already gated are no candidates, and new candidates come from
       the workload's activity.
     - the baseline's analysis (run V1) and the clock-tree trials V2 to V5
   * - P2
     - A register that holds an operand delays each energy by a cycle, so
       the sorter's last write, ``task_done`` and every later report beat
       move and the trace signatures fail. An extra stage at the squarer
       moves each context write onto a read slot of the single-port SRAM.
     - serious
     - No power change adds a pipeline stage or moves an event by a cycle.
       Operand isolation is allowed only inside the existing cycle, and the
       squarer is no candidate.
     - the locked bench's trace signatures, on the RTL (``bench``) and on
       both netlists (``gatesim``)
   * - P3
     - Logic added only for power makes mutants that the port-level bench
       may not kill. A mutant that ties a new gate enable of the
       pass-through to 1 changes ``dec_out_data`` while ``dec_out_valid`` is
       low, which the bench does not read, and sign-off counts an output in
       every cycle, so it survives. Two such draws leave 25 of 30 against the
       bar of 26.
     - minor
     - Gates whose extra loads nothing uses are preferred, the mutant check
       runs on every RTL change before it lands, and a survivor is listed in
       the pending file with its cause. Release 2.0 reaches its power goal
       without an RTL change, so no such mutant exists.
     - ``mutants`` at every landing and at the release run

Release 2.1
===========

The plan's section on the spare cells of release 2.1, with the sketch of
the metal-only change that follows it, was reviewed in the same way
against the macro placement script, the bench's vector generator, the
kit's SRAM model and the antenna rules.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The free rows cover about 2.13 mm2, so a grid of 130 um that drops
       the points on macros gives 127 to 141 islands, and the 40 um of rows
       in each sample-buffer pin channel fall between the grid's rows. The
       capture flops at the ``smp_`` mouth are then about 330 um from a
       spare, past a macro.
     - serious
     - A grid point on a macro or halo moves to the nearest free row, and
       each pin channel gets islands at most 130 um apart along it. The
       count, area and distance come from the script's own result
       (specification, section Spare-cell islands).
     - the island items of the floorplan check (count, cells, farthest
       logic cell) on the placed database in CI and on the closing run's
       final database, with the case ``island_removed``
   * - S2
     - On the database of a metal-only change the spares that it uses have
       inputs off the tie nets and loaded outputs, so a rule of "every
       spare input tied, every output open" fails there by construction.
       Leaving every ``spare_`` flop out of the chain count also passes a
       used spare flop that was never stitched, and full scan is lost with
       no check failing.
     - serious
     - A spare is unused only while all inputs are tied and all outputs
       open. A used spare must have every input driven and its output
       loaded, and a used spare flop must be on a chain of its clock. Only
       unused spare flops are left out of the chain count, by name.
     - the floorplan check with the cases ``spare_input_floating`` and
       ``spare_flop_unchained``
   * - S3
     - Two of the three mutants that survive the bench cannot change an
       output: the dispatcher's 1x round count never exceeds 31, and a read
       enable raised during a write gives the kit model's write-through,
       whose data the capture ignores.
     - minor
     - Each survivor is examined. One that can change an output gets a test
       from the specification, and one that cannot is listed in the README
       with the case that shows it. The design is not changed to remove a
       mutant. All three survivors of release 2.0 were found unable to
       change an output in functional mode.
     - ``mutants`` of the release run, and ``make mutant-proofs``
   * - S4
     - A metal-only change of about fifteen gates runs nets of 130 to
       260 um, past what a flop's or a delay cell's input allows at the
       cumulative antenna ratio, and it cannot insert a diode.
     - minor
     - Every island holds two ``sg13g2_antennanp``, and the change repairs
       antennas with jumpers first and then with those cells.
     - the floorplan check's cell list of every island; the antenna check
       of the metal-only change itself

Release 3.0
===========

Two faults of release 2.1's RTL were found after its release, one by a
sweep of a core reset over a register read and one by reading the queue
levels under a sweeper with one queue full. Both were mended in the RTL,
and the changed sweeper was read again against the sets, rates, round robin
and request-meeting rules of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A read of ``CAPABILITY`` whose acknowledge is already in the fabric's
       synchronizer when ``rst_core_n`` falls, within the last two ``hclk``
       cycles before the slave takes the data, is answered OKAY with 0. The
       core's read-data hold was cleared by the core reset and by the
       synchronous clear that the core reset also raises, while the slave
       learns of the reset two ``hclk`` edges later.
     - serious
     - The read-data hold is loaded only when the core finishes an access,
       and neither reset nor the clear touches it. The acknowledge toggle,
       the ready state and the interrupt level keep their resets, since the
       slave must see them change.
     - ``reset_core``, its sweep of the reset over the data phase of reads
   * - G2
     - With six short 1x pilots and four EV-DO pilots at one sample in eight
       cycles, the EV-DO queue fills and the sweeper waits on its next
       EV-DO entry, so no 1x task is pushed until a batch leaves. The 1x
       queue then reads 0 with the EV-DO queue at 128 in most reads, and
       the array runs 1x passes in about a tenth of its cycles.
     - serious
     - A push whose queue is full is passed over as if it had been made.
       A sweep also read one entry in five cycles, which could not keep up
       with six 48-cycle tasks at 24 lanes, so the sweeper now reads one
       entry a cycle and reads an entry again when its push meets a
       register push or a pop.
     - ``sweep_full`` at 24 and 40 lanes, ``collide``

Release 3.1
===========

Release 3.0's mend of G2 kept both queues full but broke the rates and
the round robin, which showed when the reports of each entry were counted
with the 1x queue full. The sweeper was mended again in the RTL, and the
new sweeper was read against the sets, rates, round robin and
request-meeting rules of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G3
     - Six active 1x entries, the 1x queue full and samples at one in four
       cycles: of the 120 1x reports after the queued tasks, entry 0 gets
       111 and the others 1 or 2 each at 24 lanes (110, 0, 0, 0, 10, 0 at
       40 lanes), where each sweep pushes each entry once. Every push to a
       full queue was passed over, so a freed slot went to the entry whose
       read returned first after the pop, and candidate visits and
       neighbor turns that met a full queue were lost.
     - serious
     - Each system has a sweep position of its own, both walking one
       sweep sequence with the same rates and round robin. A push whose
       queue is full, or whose queue port is taken, is held and made
       later, and only the position of that system waits. ``SWEEPS``
       counts a sweep once both positions have completed it.
     - ``sweep_full`` (its equal-shares and neighbor-turn phases) at 24,
       32 and 40 lanes, ``collide``

Release 3.2
===========

Release 3.1's two sweep positions shared the pilot-set table's port, which
halved the rate at which a sweep fed the queues, also with a table of one
system only. The sweeper was mended in the RTL, and the mend was read
against the sets, rates, round robin, request-meeting rules, resets and
scan of the specification. It was also simulated at the sweeper's ports
against release 3.1's sweeper on 240 random tables, with random port and
queue timing, and at the scheduler's ports with random table writes and
core resets, comparing the copy with the table in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G4
     - One enabled 1x entry with ``Nc`` = 100 and ``Nn`` = 1, no EV-DO
       entry, the 1x buffer primed with 4,096 samples: with ``RUN_1X``
       and ``SWEEP`` set a sweep takes 133.8 cycles and the array is
       busy 74 to 75% of the time, and once the 1x queue has been full it
       falls from 128 to 80 in 20,000 cycles. Each position read every
       entry, and the two took turns at the table port.
     - serious
     - The sweeper keeps a copy of every entry's enable, system and set
       bits, written with the table, and each position decides one entry
       a cycle from it with no table read, so a sweep takes 67 cycles.
     - ``sweep_full`` (its phase F) at 24, 32 and 40 lanes, ``collide``
   * - G5
     - Entries 0 and 63 EV-DO and 1 to 62 1x, all active, neither queue
       full. A register push meets the EV-DO position's push of entry 63,
       so that position alone waits and falls a cycle behind. In the next
       sweep its push of entry 0 meets the 1x pushes of entries 1 to 62,
       waits 62 cycles, and its sweep takes 129 cycles.
     - serious
     - Neither position moves while a register push or a pop has the
       queue port, so the positions decide the same entry in the same
       cycle and never push together until one waits on its full queue.
     - ``sweep_full`` (its phase G, one register push a run across the
       EV-DO pushes of a sweep) at 24, 32 and 40 lanes
   * - G6
     - The copy was written on its gated clock from the table port's
       registers, which change at that edge, so RTL simulation could
       take the next access's index or data. The bench's results moved
       with an unrelated print statement.
     - minor
     - The copy takes the index and bits from the register bank's held
       command, which stays stable through that edge.
     - the bench's trace signatures on the RTL and both netlists
   * - G7
     - A table write in test mode, or scan shift, changes the copy but
       not the table, so after a scan test the sweeper can push an entry
       that the table holds disabled.
     - minor
     - None in the design. The interface specification requires every
       entry to be written after a scan test before ``SWEEP`` is set.
     - not tested, since the bench runs no scan test with the sweeper

Release 3.3
===========

Release 3.2's GDS was measured with the kit's antenna deck, a diode
counting on a layer only where the metal up to that layer joins it to the
gate, with the SRAMs' own layout in place of their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In release 3.2's GDS the input of the hold buffer
       ``u_array/u_buffer_do/u_sram_low/hold29264``, on the net that also
       reaches ``B_ADDR[2]`` of the facing sample buffer, has a ratio of
       224.9 on Metal2 against 200, and three SRAM input gates inside the
       macros 201.7 to 210.0 on Metal3 and Metal4. The SRAMs' abstracts
       give only part of their own wire, so the router's antenna check
       passed these nets, and the kit's deck counts a diode that only a
       higher metal joins.
     - serious
     - A diode on the free sites beside every SRAM input on a signal net
       and beside every cell input that an SRAM drives, placed before
       detailed placement and kept on the pin's net through the repairs
       (specification, section Antenna diodes at the SRAMs).
     - ``make check-antenna`` on the final GDS, with its failing case
