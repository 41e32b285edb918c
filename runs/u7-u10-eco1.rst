======================================================
U7 to U10: the functional ECO eco1 to a final database
======================================================

These runs took the ECO script of runs U1 to U6 (``u1-u6-eco1.rst``) past
the repair stage's antenna repair, to a final database and its sign-off.
Each ran ``make eco1`` with 8 threads in the checkout's build folder, from
the stamps of the steps that the run did not change.

U7: the antenna repair's diode names
====================================

At commit 6546bed, from U6's patch and resize steps (their scripts
unchanged since U6), the repair stage ran under ``eco1_repair.tcl``.

The crash of ``repair_antennas`` in U6 had a plain cause. The routed
database of release 1.0 holds the 97 diodes of its global-route step,
named ``ANTENNA_1`` to ``ANTENNA_97``. In a new session the tool numbers
its diodes from ``ANTENNA_1`` again, so its first insertion asked for a
name that already stood, got no instance, and read that instance's box.
With the diodes of release 1.0 renamed for the call and named back after
it, the same three-minute reproduction as in U6 inserted 25 diodes and
left no antenna fault on the global routes. ``eco1_diodes.tcl`` wraps the
tool's command so: its new diodes are named ``srch_eco1_antenna_N``, and
no cell of release 1.0 keeps another name after the call.

In U7 the repair stage read the same figures as in U6 before its repairs
(slow setup +0.120 ns, fast hold +0.022 ns), routed, found the 18 nets,
and the wrapped command inserted 25 diodes::

   [INFO GRT-0015] Inserted 25 diodes.
   srch eco1: 25 diodes inserted, 97 diodes of release 1.0 kept their names

The detailed route after it, in the same session, then stopped::

   [ERROR DRT-1231] Pin ANTENNA_40/A does not have access point
   ...
   [ERROR DRT-1231] Pin srch_eco1_antenna_11/A does not have access point
   Error: eco1_repair.tcl, 52 DRT-1231

All 13 pins named were on diodes, 12 of release 1.0 on nets that the ECO
did not touch (``time_do[3]``, ``res_addr[0]``, ``dec_in_data[76]`` and
others) and one new. No cell had moved (the legalizer moved none). What
these diodes share is that the wrapper had renamed them in that session,
between two detailed routes, so the router's view of them after the
renaming is the likely cause; it was not traced further.

U8: diodes in a step of their own
=================================

At commit 490bac2 the diodes go in before the repair stage, in a step
that routes nothing in detail (``eco1_antenna.tcl``, ``make
eco1-antenna``). On U6's resized database it found the 18 nets, inserted
25 diodes with a ratio margin of 20%, and took out the wires of the 18
repaired nets::

   srch eco1 antenna: 18 nets with antenna faults on the routed wires
   [INFO GRT-0015] Inserted 25 diodes.
   srch eco1 antenna: 18 nets with new diodes, their wires taken out: free_slots\[0\], res_rdata\[25\], ...

The repair stage (release 1.0's ``eco.tcl``, unchanged) then read, with
those 18 nets still unrouted, and after routing and extracting again::

   srch eco before: slow setup 0.242 ns, hold 0.193 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.078 ns, hold 0.022 ns, 0 slew, 0 capacitance, 0 fanout
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   srch eco after: slow setup 0.111 ns, hold 0.228 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.078 ns, hold 0.032 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: typ setup 2.241 ns, hold 0.116 ns, 0 slew, 0 capacitance, 0 fanout

The detailed route ended with 0 violations. The repair step took 28
minutes, the report and stream steps 6.

Sign-off of U8
--------------

``signoff run signoff/srch_eco1.toml --only frozen`` counted 1,208 cells
added, 556 removed, none resized or moved, and 2,915 nets rerouted, and
failed placement on the 556 removed cells. The patch step had reported
557 removed; the check does not count the diode ``ANTENNA_83``, which sat
on a swept net (listed, it was reported as matching no change). The
exceptions and the ECO's goals were set from these figures (commit
f3f380c).

The full ``signoff run signoff/srch_eco1.toml --record`` was stopped after
22 of its checks, once these had failed:

- structure, equiv and constrained: six combinational loops in the
  dispatcher, for example::

     fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (fanout28362,
       u_sched.u_dispatch.eco1_cell_08070, u_sched.u_dispatch.eco1_cell_09155,
       u_sched.u_dispatch.eco1_cell_09156), (u_sched.u_dispatch.eco1_cell_07862), ...
     fail registers: 2 of 8160 registers' next states differ from the synthesised netlist:
       u_sched.u_dispatch.d_loaded, u_sched.u_dispatch.preempt

- gatesim: ``PREEMPTS`` read one count short in the workload, preempt and
  both reset tests, on the final netlist only.
- electrical: ``port_buffers``, since ``haddr[2]`` and ``haddr[3]`` met the
  new decode with no buffer between.

Lock, design, size, bench, placement, antenna, grid, crossings,
parasitics, slack (39 of 39), corners, mutants, coverage, macros, clocks,
exceptions and sdc had passed. Routing, power, ir, drc, lvs, levels,
goals, faults and record were not run.

The loops came from the patch step's fanout relief. The copied cone of the
dispatcher holds a chain of three buffers from ``d_task[0]``, whose net
already had eight loads. Relief hands new loads of such a net to other
nets of its buffer tree, and the tree it searched followed the new
buffers too, so the chain's first buffer was handed to the output of its
own chain, and four single buffers to their own outputs. The ports:
``haddr[2]`` and ``haddr[3]`` reach a hold delay cell before their input
buffer, the port boundary looked through one buffer only, so the new
decode was joined to the ports and the delay cells and input buffers were
swept.

Commit b9cacab fixes both in the patch step: relief follows start buffers
only, and the port boundary follows buffers and delay cells to the port's
buffered net. It also adds ``check_loops`` (OpenSTA's ``check_setup
-loops``), which stops the patch step on any loop, after the patch and
after its repairs. On U8's patch-step database it reports six loops, on
release 1.0's database none, and ``make check-loops-case`` shows it
stopping on a ring of two buffers (``tests/cases/loop_ring.v``).

U9: the patch step again
========================

``make eco1`` at commit b9cacab ran every step of the ECO again. The patch
step::

   srch eco1: 1155 cells added, 553 removed
   srch eco1: net u_sched/u_dispatch/batch_count\[1\] buffered for 1 new loads, 8 loads left on it
   ... (4 such nets)
   srch eco1: no combinational loop after the patch
   srch eco1: setup -2.520 ns before the repair on placement estimates
   [INFO RSZ-0038] Inserted 52 buffers in 52 nets.
   srch eco1: setup 0.316 ns after the repair on placement estimates
   srch eco1: 1922 nets to route again
   srch eco1: no combinational loop after the repairs

It removed 553 cells, four fewer than U8: the delay cells and input
buffers of ``haddr[2]`` and ``haddr[3]`` stay. The four loads of
``d_task[0]``-like start nets that relief could not hand to a start buffer
went behind new buffers. The resize step read -0.682 ns on the extracted
wires and left +0.230 ns after resizing 53 cells. The antenna step found
19 nets and inserted 26 diodes. The repair stage then read::

   srch eco before: slow setup 0.229 ns, hold 0.182 ns, 2 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.078 ns, hold 0.018 ns, 0 slew, 0 capacitance, 0 fanout
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   srch eco after: slow setup 0.203 ns, hold 0.233 ns, 2 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.078 ns, hold 0.042 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: typ setup 2.241 ns, hold 0.124 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco left: slow slew at u_regs/eco1_cell_2609/A, u_regs/eco1_cell_2603/Y

The slew fault is one net of the read multiplexer: ``eco1_cell_2603``, an
``sg13g2_a221oi_1``, drives ``eco1_cell_2609``, a ``nand4`` 490 um away
and 120 um up, since each new cell was placed at the mean of its
neighbours. The cell has no stronger size, so the repair stage's own
upsizing could not mend it. The whole ECO took 76 minutes: patch 25,
resize 15, antenna 2, repair 28, report and stream 6.

U10: a slew step on the routed database
=======================================

Commit e95d247 adds ``eco1_slew.tcl`` as the last step on the
routed database, as a stage of its own after the repair stage, whose
result it reads under the name ``6_0_eco1_repaired.odb``. The U9 result
was kept as that stage's output, since its inputs had not changed. The
step reads the slow corner on extracted wires, gives each new cell's net
with a slew fault a ``sg13g2_buf_4`` beside its driver that takes all its
loads, legalizes it with every other cell locked, routes the two nets
again and places the fill again. A fault on a net that a cell of release
1.0 drives stops it.

Two first attempts stopped at once: ``insert_buffer`` appends a number to
both names that it is given, so neither ``srch_eco1_slew_0`` nor its net
could be found by name. The step now takes the instance that the command
returns.

At commit e95d247, ``make eco1`` ran the slew step and the flow's report
and stream steps::

   srch eco1 slew: 1 nets with slew faults at slow: u_regs/eco1_net_1147
   srch eco1 slew: u_regs/eco1_net_1147 buffered by srch_eco1_slew_028366 beside u_regs/eco1_cell_2603, 1 loads
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   srch eco1 slew: after, 0 pins with slew faults at slow, setup 0.252 ns

The setup figure is the step's own, at the slow corner alone on its own
extraction. The step took 25 minutes, nearly all of it in the detailed
router's passes over the whole block for two nets, and the report and
stream steps 4. U10's final database is the one signed off below.

Sign-off of U10
---------------

``signoff run signoff/srch_eco1.toml --record`` at commit e95d247, with
the exceptions of U9's patch step, on U10's final database (31 minutes at
8 cores)::

   PASS  frozen       6 of 6 items passed, 810 s
           note: placement: frozen.except allows 552 changes
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  gatesim      22 of 22 items passed, 921 s
   PASS  lvs          14 of 14 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of the run passed: lock, design, size, structure, placement,
crossings, grid, bench (15 of 15), equiv, parasitics, electrical, slack
(39 of 39), corners, antenna, exceptions, constrained, clocks, sdc,
frozen, gatesim (22 of 22), power, macros, coverage, rtl, routing,
mutants, ir, lvs, drc and goals. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R3)
     - U10
   * - Setup, func, slow (ns)
     - +0.521
     - +0.252
   * - Hold, func and shift, fast (ns)
     - +0.031
     - +0.043
   * - Port register skew (ns)
     - 0.157
     - 0.143
   * - Clock-pin slew at typ (ps)
     - 78
     - 78
   * - Cells added, removed, resized, moved
     -
     - 1,214, 552, 0, 0
   * - Nets rerouted
     -
     - 2,932
   * - Synthesized cells
     - 51,629
     - 53,511
   * - Cell area (um2)
     - 1,081,880
     - 1,090,396
   * - Wire length (um)
     - 3,118,660
     - 3,241,811
   * - Static IR drop
     - 0.513%
     - 0.514% (6.2 mV)
   * - Power, sustained workload (mW)
     - 73.4
     - 73.2
   * - Coverage, lines and branches
     - 99.7%, 99.2%
     - 99.8%, 99.2%
   * - Mutants caught
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The ECO's goals passed with U10's figures under the bounds set from U8
(at most 1,329 added, 612 removed and 3,207 nets rerouted). Setup at slow
moved from +0.521 to +0.252 ns: the worst path now runs from
``u_regs/cmd_addr[7]`` through the new read multiplexer to
``u_regs/cross_rdata[19]``. The worst hold, +0.043 ns at fast in both
modes, is the scan link from ``u_sched/u_dispatch/bank_seglen[14][8]`` to
the new flop ``u_regs/preempts[0]``. Release 1.0's worst, +0.031 ns at
the ``st_1x_time`` inputs, now reads at least +0.043 ns; whether the
repair stage's two hold buffers or the router's changes to neighbouring
wires raised it was not traced. The slow setup that the repair stage and the
slew step read on their own extraction (+0.203 and +0.252 ns) bracket
sign-off's.

``signoff run signoff/srch_sky130_eco1.toml --only lock,function,logic``
(``make signoff-srch_sky130_eco1``) at the same commit gave SIGNOFF
PARTIAL with 11 passed, as in U6.

Own checks of U10
-----------------

``make -k own-checks own_release=1.1`` on U10's database first stopped in
the floorplan check::

   Error: check_floorplan.tcl, 294 Invalid method. Must be one of: ... getShape ...

``dbWire`` has no ``getShapes`` in this OpenROAD. Release 1.0's own checks
had run the floorplan check only on the placed database, which has no
wires, so its wire part had never run. Commit 90e64f2 walks the wires with
``dbWirePathItr`` (65,657 routed nets, shapes on Metal2 to Metal5, none on
TopMetal1 or TopMetal2) and adds a case that routes a net on TopMetal1,
which the check rejects. The whole target then passed with exit 0; the
figures are in the release record (``release-1.1.rst``).
