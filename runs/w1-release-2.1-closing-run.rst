=============================================
W0 and W1: spare-cell islands, closing run 2.1
=============================================

Run W1 lays release 2.0's sources out again with the spare-cell islands
of release 2.1 (specification, section Spare-cell islands) and is its
closing run. Run W0 is the reference: a clone of commit b883c60 (release
2.0's flow) rebuilt from empty with ``make eco`` at the flow's pinned 8
threads, and measured with ``signoff run signoff/srch.toml --only power``,
which gave 55.257 mW, V6's figure exactly. W0's workload activity also
served for the power of both clock-tree databases below.

W1 ran the flow in the checkout at the pinned 8 threads. Its databases
up to placement repair equal W0's, by the digests in their logs, since
the islands go in after that step. Its placement
ran with ``flow/scripts/spares.tcl`` as committed in d49937f but for the
last lines, which also printed the farthest logic cell; the committed
script leaves that figure to the floorplan check. The script changes no
database object there, so the stamps of the placement, clock-tree and
routing stages were renamed to the committed digests and ``make eco``
ran the rest. ``signoff run signoff/srch.toml --record`` on its final
database gave SIGNOFF PASS and renewed ``signoff.csv``. A clean ``make
signoff`` of the release commit repeats W1 as run W2
(``release-2.1.rst``).

Islands at placement
====================

The placement script reported::

   srch spares: pin channel u_array/u_buffer_1x/u_sram_high/u_macro / u_array/u_buffer_1x/u_sram_low/u_macro, 685.5 um long, 6 islands
   srch spares: pin channel u_array/u_buffer_do/u_sram_low/u_macro / u_array/u_buffer_do/u_sram_high/u_macro, 685.5 um long, 6 islands
   srch spares: grid of 18 x 11 at 126.5 x 129.6 um, 77 centres moved off macros and halos
   srch spares: 210 islands, 61345 um2, farthest cell u_sched/u_dispatch/place22688 at 90.2 um from an island

Detailed placement legalized the islands with the logic: every cell
placed, average displacement 3.3 um, at most 82.9 um, with the spares
moved 7.7 um on average. The floorplan check on the placed database
found 210 islands of 18 cells each, no spare in use, 420 unused spare
flops left out of the chains, and the farthest logic cell
(``u_array/u_sorter/place24767``) 91.7 um from the centre of its nearest
island, as legalized. A first trial that merged grid centres moved to
within 65 um of another island gave 155 islands but 120.5 um, and one
within 32.5 um gave 185 islands and 102.8 um, so the islands are kept
where the rule puts them.

.. list-table::
   :header-rows: 1

   * - Placement (slow, placement parasitics, ideal clocks)
     - W0
     - W1
   * - Worst setup slack
     - +0.562 ns
     - +0.558 ns
   * - Cell and macro area, utilization
     - 1,922,752 um2, 59%
     - 1,984,097 um2, 61%
   * - Farthest logic cell from an island
     - no island
     - 91.7 um

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - W0
     - W1
   * - Setup / hold after the stage's repair
     - +0.24 / +0.15 ns
     - +0.31 / +0.15 ns
   * - ``make stage-power`` on W0's activity
     - 55.5 mW
     - 56.6 mW
   * - Of which spare cells, OpenSTA's propagation / inputs at rest
     -
     - 1.04 / 0.0008 mW

The stage's power estimate leaves 12,208 pins of W1 to OpenSTA's
propagation, the spares' among them, since W0's simulation never saw
them. OpenSTA gave the spares 1.04 mW there. With every spare pin set to
no toggling, as the tie cells hold them, they draw 0.8 uW, and the rest
of the block differs from W0 by about 0.06 mW. The full run was started
on that reading.

Routing and repair
==================

Global routing had no overflow (Metal2 52%, Metal3 50%), and detailed
routing ended with no violation after 17 minutes. The repair stage
found setup +0.456 ns at slow and hold +0.051 ns at fast before its
work, upsized one tree buffer for a clock pin's slew, and routed two nets
again::

   srch eco after: slow setup 0.460 ns, hold 0.237 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.191 ns, hold 0.051 ns, 0 slew, 0 capacitance, 0 fanout

Sign-off
========

``signoff run signoff/srch.toml --record --out build/signoff/srch``::

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 315 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  lvs          14 of 14 items passed, 746 s
   PASS  drc          3 of 3 items passed, 760 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spares needed no entry in the configuration. ``equiv``, ``rtl``,
``structure``, ``crossings``, ``electrical`` and ``gatesim`` passed with
the 420 unclocked spare flops and the tie nets of 33 loads.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - V6, release 2.0
     - W1, release 2.1
   * - Power at the workload, typical, ``func``
     - 55.26 mW
     - 55.30 mW
   * - Clock network, sequential, combinational, macros
     - 14.55, 26.99, 9.05, 4.66 mW
     - 14.54, 26.99, 9.10, 4.66 mW
   * - Spare cells (``power/instances.tsv``)
     -
     - 0.74 uW, leakage only
   * - Setup, func, slow
     - +0.298 ns
     - +0.460 ns
   * - Hold, func, fast (shift, fast)
     - +0.046 ns (+0.073 ns)
     - +0.048 ns (+0.079 ns)
   * - Port register skew, slow
     - 0.219 ns
     - 0.175 ns
   * - Clock-pin slew at typical
     - 124 ps
     - 130 ps
   * - SRAM clocks ahead of the registers' mean (``make check-clocks``)
     - 1.225 to 1.456 ns, mean 2.291 ns
     - 1.167 to 1.445 ns, mean 2.252 ns
   * - Static IR drop
     - 0.402%
     - 0.408%
   * - Cell area
     - 1,039,809 um2
     - 1,100,580 um2
   * - Wire length
     - 3,145,360 um
     - 3,186,710 um
   * - Coverage, mutants
     - 99.75%, 99.22%; 27 of 30, 20 of 20
     - the same

Worst paths
===========

``w1_worst_paths.txt`` holds the worst setup path at slow (+0.460 ns,
from ``u_array/u_energy/drain_active`` to the energy unit's group
register), the worst hold path at fast (+0.048 ns, the input
``st_1x_time[11]`` into the 1x system-time register), and the path that
was release 2.0's worst, from ``u_array/u_energy/sort_system`` to
``u_array/u_sorter/out_peak[75]``, now at +0.506 ns through the same
placement buffers.

That path runs through five placement buffers, four of them
``sg13g2_buf_1``, each driving 6 to 8 loads, with slews up to 0.66 ns.
The buffers come from timing-driven global placement, which runs
``repair_design`` and then a rebuffering step at each of its timing
iterations and keeps their changes (the log shows ``keep resizer changes
at: 1``). The rebuffering step first builds the fastest tree and then
gives back part of the slack for area, keeping the smallest cells that
still meet its target, and Liberty's only binding limit on these nets
is the fanout of 8. W0's placement holds 6,330 buffers of that step,
5,935 of them ``sg13g2_buf_1``. No setting of the flow chooses the
buffer, so no setting was changed. Two trials at the clock-tree stage on
W0's placement showed what the settings would do:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``sort_system`` fan-out
     - Setup at placement / after the tree
   * - none (W0)
     - 76 buffers, 75 ``sg13g2_buf_1``, 8 levels
     - +0.562 / +0.245 ns
   * - ``GPL_KEEP_OVERFLOW = 0`` (placement's repairs undone)
     - 77 buffers, 71 ``sg13g2_buf_1``, 5 levels, built by the later
       ``repair_design`` without timing
     - +0.062 / +0.057 ns, 308 endpoints under 0.3 ns
   * - ``SETUP_SLACK_MARGIN = 0.3`` after the tree
     - the same buffers, the flop upsized to ``sg13g2_sdfrbpq_2``
     - +0.562 / +0.562 ns

The first trial made timing worse, since ``repair_design``'s fanout
repair builds the same small trees without timing. The second mends the
driver but leaves the chains, and it would also act at the repair after
global routing, which was not tried. The path meets timing with +0.506
ns in W1, so neither trial was taken into release 2.1.

Own checks
==========

Every own check ran on W1's databases and passed with its failing cases
failing as they must, after one fix: the scan shift simulation
(``make scan-shift``) at first failed with ``420 scan flops are on no
chain``, the unused spare flops. It now leaves out, by name, only spare
flops whose inputs are all on tie cells and whose output is open, as the
floorplan check does, and fails on a used spare flop on no chain (the
case ``spare_flop_unchained`` applied to the placed database). Then:
eight chains of 1,009 flip-flops and one of 88, 0 of 256 bits wrong on
each, and 248 wrong with two scan inputs swapped. The floorplan check on
the final database gave 210 islands, 91.7 um, 427 signal pins and
``check_floorplan: pass``. ``make handoff`` compared its 138 model
figures with flat timing: at most 0.05 ps optimistic and up to 0.079 ns
pessimistic.

What was not run
================

The kit's extra DRC rules and metal density, as in every release. No
change was made with the spares, so their use is tested only by the
floorplan and scan checks' cases, not by routing a change.
