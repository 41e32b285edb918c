======================================================
R3 and U1 to U6: the functional ECO eco1 (release 1.1)
======================================================

Release 1.1 adds the ``PREEMPTS`` register as the functional ECO ``eco1``
on the routed database of release 1.0 (specification, section Preemption
count). These runs built the start database again and then took the ECO
script through six trials. None of them reached a final database: the last
one, U6, stopped in the repair stage's antenna repair with a crash of the
router, so release 1.1 is not signed off. Every run used 8
threads in the checkout's build folder, which began empty.

R3: the start database
======================

``make eco`` rebuilt release 1.0 at commit 5c8ef20, whose flow inputs are
release 1.0's. The repair stage printed the figures of B10 and R1::

   srch eco after: slow setup 0.521 ns, hold 0.220 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.077 ns, hold 0.028 ns, 0 slew, 0 capacitance, 0 fanout

``signoff run signoff/srch.toml`` on it gave SIGNOFF PASS with 30 checks
passed and ``record`` 18 of 18, so this database is release 1.0's. ``make
-k own-checks`` on its final database, as ``make signoff`` runs them, passed
with every case failing as it must: scan shift 0 of 256 bits wrong on all
nine chains, the four-state reset check, the SRAMs' early clock (leads
1.291 to 1.397 ns, port registers within 0.157 ns of their mean), the
floorplan, netlist, map and unit-table checks, and ``make handoff-1.0``
with the derated models, ``check-lef``, ``check-handoff`` against this
run's sign-off and ``check-models-case``.

U1: the cones copied as synthesized
===================================

The patch step found 80 registers to copy: the 33 new ones (``d_loaded``
and ``preempts[31:0]``), the 32 bits of the core's read data hold and the
AHB slave's registers behind the decode. Their cones held 1,134 gates, and
557 cells were swept. The repair stage then read the extracted wires::

   srch eco before: slow setup -2.755 ns, hold 0.219 ns, 2 slew, 1 capacitance, 52 fanout

and stopped in setup repair (``RSZ-0089 Could not find a resistance value
for any corner``), since the repair stage's script sets no wire resistance.
The worst path ran from the dispatcher's first-pass decode straight into
the carry chain of the count: synthesis had folded the count's enable into
the chain's carry input.

U2: setup repair with buffering
===============================

The patch step then ran ``repair_timing -setup`` on placement estimates,
with every cell of release 1.0 held. A first attempt with
``repair_design`` stopped at once (``RSZ-3006``): a scan-enable net that
the new flops had joined also loads held flops. Without it, the repair
reported::

   srch eco1: setup -2.477 ns before repair
   [INFO RSZ-0040] Inserted 74 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   srch eco1: setup -0.411 ns after repair

On the extracted wires the repair stage read -1.695 ns, and stopped again
with ``RSZ-0089``. The worst path, from ``u_sched/u_dispatch/d_task[1]``
to ``u_regs/preempts[5]``, ran through 30 ``rebuffer`` buffers of size 1
in series, each about 0.12 ns, the trap that the sign-off command's notes
on closing describe.

U3: the event registered
========================

The count's event is now a register in the dispatcher, so the count is
incremented one edge later and the carry chain starts at a register; both
specifications say so, and the bench passed unchanged (15 of 15, the same
trace signatures). The repair only sizes cells and swaps pins::

   srch eco1: setup -2.520 ns before repair
   [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT
   srch eco1: setup 0.314 ns after repair

On the extracted wires the repair stage read -0.362 ns. The worst path now
ran from ``u_regs/cmd_addr[7]`` through the word decode to
``u_regs/cross_rdata[12]``: the decode nets of ten loads span the read
multiplexer, with 0.243 pF on one of them, which placement estimates had
read far lower.

U4 and U5: decode nets buffered, sizing on extracted wires
==========================================================

``repair_design`` now buffers the new nets, with every start net and every
new net that loads a start cell held, and ``repair_timing`` only sizes
cells, since a pin swap stopped on a held net (``ODB-0373``). U4 repaired
on placement estimates from -2.520 to +0.316 ns, and a second repair in the
same session, after routing, read +0.214 ns. That second repair had in
fact read the placement estimates again, since the session had estimated
them first: the repair stage found -0.146 ns at ``u_regs/cross_rdata[12]``,
on the same kind of path.

The sizing on extracted wires therefore became a step of its own,
``eco1_resize.tcl``, which extracts the patched database in its own
session and sizes only the cells that the patch added. On U4's database it
read::

   srch eco1 resize: setup -0.146 ns before
   [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   srch eco1 resize: setup 0.171 ns after

U6: the closing run
===================

U6 ran the committed scripts of commit 998ba5f from the start database of
R3 (``make eco1``). The patch step and the resize step printed::

   srch eco1 cones: 81 registers, 1121 gates, 560 boundary nets
   srch eco1: 1155 cells added, 557 removed
   srch eco1: setup -2.520 ns before the repair on placement estimates
   srch eco1: setup 0.316 ns after the repair on placement estimates
   srch eco1: 1916 nets to route again
   srch eco1 resize: setup -0.487 ns before
   [WARNING RSZ-0062] Unable to repair all setup violations.
   srch eco1 resize: setup 0.037 ns after
   srch eco1 resize: 37 cells resized, 88 nets to route again

The new flops hung on ungated ``clk_core`` leaves of the register tree
(``clknet_leaf_*_clk_core_regs``), 15 to 104 um from their leaf buffers,
and joined chains 1, 2 and 4, which now hold 1,013, 1,014 and 1,022 flops
against 1,003 to 1,005 for the others (within 2%). The repair stage then
read, on its own extraction::

   srch eco before: slow setup 0.120 ns, hold 0.193 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.078 ns, hold 0.022 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: typ setup 2.241 ns, hold 0.096 ns, 0 slew, 0 capacitance, 0 fanout

so setup was met at every corner for the first time. It inserted one hold buffer,
routed again the 7 nets that its changes touched, and found 18 nets with
antenna faults. ``repair_antennas`` then stopped the session::

   [INFO GRT-0012] Found 18 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...)
    4# grt::RepairAntennas::insertDiode(...)

``check_antennas`` on the resize step's database names the nets: ten start
nets that the new read multiplexer now also loads (``free_slots[0]``,
``res_rdata[4]``, ``res_rdata[25]``, ``res_rdata[31]``, five bits of
``tbl_rdata``, ``time_do[9]``), ``u_regs/tasks_do[15]`` and seven of the
new nets in ``u_regs``. The read multiplexer's new cells sit by the mean
place of their neighbours, which for a 15-way multiplexer lies far from
most of its sources, so these nets run long on Metal3.

Not run: the sign-off of ``srch_eco1`` beyond its function checks (below),
the own checks on an ECO database, the hand-off views of release 1.1 and
the release run.

What stands
===========

On the sources of U6 (commit 998ba5f), without a layout:

- ``signoff run signoff/srch_eco1.toml --only
  lock,design,bench,coverage,mutants``: every check passed, bench 15 of 15
  and the trace signatures of the patched bench.
- ``signoff run signoff/srch_sky130_eco1.toml --only lock,function,logic``
  on the sky130 reference synthesized from the patched RTL: SIGNOFF
  PARTIAL with 11 passed (lock, design, size, structure, bench, crossings,
  equiv, coverage, rtl, gatesim 22 of 22, mutants), as for release 1.0's
  reference; 44,379 cells.

Next steps
==========

- Place the read multiplexer's new cells near the data that they select
  rather than at the mean of all their neighbours, or cluster the cone by
  read-data bit, which shortens the nets that broke the antenna rule.
- Repair antennas in the resize step, on its own session, so that the
  repair stage finds none, and trace the crash of ``repair_antennas``. It
  reproduces in three minutes without the repair stage: a session that
  reads the resize step's database, sources the flow's global-route
  settings, runs ``global_route -start_incremental`` and
  ``-end_incremental``, finds the same 18 nets with ``check_antennas`` and
  then crashes in ``repair_antennas`` with the same signal 11.
- Then write the ``[frozen]`` exceptions and the goals on ``cells_added``
  (about 1,200), ``cells_removed`` (557 swept by the patch step) and
  ``nets_rerouted`` from the first complete run, sign off ``srch_eco1``,
  run the own checks with ``own_release=1.1`` and ``make handoff``, and
  record the release run.
