===========
Release 2.1
===========

Release 2.1 is release 2.0's function, with its RTL frozen at commit
ddc7573, laid out again with 210 islands of spare cells, so that later
changes of the function can be made in the metal layers alone
(specification, section Spare-cell islands). It is the tapeout base from
now on. Its ports, pins, outline, constraints, clock tree settings and
cycle-by-cycle function are those of release 2.0. Its figures come from
run W1 (``w1-release-2.1-closing-run.rst``), the flow in the checkout at
the pinned 8 threads and ``signoff run signoff/srch.toml --record`` on its
final database. Release 2.1 is commit 1b97031, which landed this
record's first version with the renewed ``signoff.csv``; later commits
add only the record of its clean rebuild, run W2 (``w2-clean-clone.rst``),
and name it. A tag (``v2.1``) is made on the release commit at hand-off;
the repository itself holds no tag.

Islands
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - W1
   * - Islands
     - 210: 198 on an 18 x 11 grid (77 moved off macros and halos), 12 in
       the two sample-buffer pin channels
   * - Cells
     - 3,780 (18 an island: 2 flops, 12 gates, 2 diodes, 2 tie cells)
   * - Area
     - 61,345 um2, 5.9% of release 2.0's cell area
   * - Farthest logic cell from an island
     - 91.7 um in a straight line, placed and final databases
   * - Power at the workload
     - 0.74 uW, leakage only
   * - Utilization at placement, cells and macros
     - 61% (release 2.0, 59%)

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on W1's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on W1's build, at
       commit 1b97031
     - SIGNOFF PASS, 30 passed, record 18 of 18, nothing held open; exit
       status 0
   * - ``srch`` and ``srch_sky130``
     - run W2: ``make signoff`` in a clean clone of commit 1b97031 beside
       the lock
     - exit status 0; ``srch`` SIGNOFF PASS, 30 passed, record 18 of 18;
       ``srch_sky130`` PARTIAL, 11 passed, layout and timing not run on a
       synthesized-only netlist; every own check passed; every figure
       equal to W1's

Figures
=======

The README's table gives every target against W1's figure. In short:
power 55.30 mW (goal at most 62.0; release 2.0 55.26), setup +0.460 ns
at slow, hold +0.048 ns at fast (shift +0.079 ns), port register skew
0.175 ns, clock-pin slew 130 ps at typical, SRAM clocks 1.167 to 1.445 ns
ahead of the registers' mean of 2.252 ns, static IR drop 0.408%, cell
area 1,100,580 um2, 53,511 synthesized cells, sustained search rate
0.9992, coverage 99.75% lines and 99.22% branches, mutants 27 of 30 and
20 of 20, DRC clean, LVS clean.

Release 2.0's worst setup path, from ``u_array/u_energy/sort_system``
to ``u_array/u_sorter/out_peak[75]`` through a chain of placement
buffers, is +0.506 ns in W1 (``w1_worst_paths.txt``). Its
``sg13g2_buf_1`` chain is built by the rebuffering step of timing-driven
global placement, not by a setting of the flow, and was left as it is
(W1's record gives the two trials).

Mutants
=======

The three mutants that survive the bench are those of release 2.0, and
none of them can change an output in functional mode, so no test can
catch them and none was added (README, section Status). Two are proved
by ``make mutant-proofs``, and the third rests on the kit's SRAM model.

Design review
=============

The design review's part on release 2.1 (S1 to S4) is in its table, each
with the run or test that covers it.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as in every release. The reference level was
not routed. No change was made with the spares.
