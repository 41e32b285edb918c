===========
Release 3.0
===========

Release 3.0 mends two faults of release 2.1's RTL (design review, findings
G1 and G2) and is laid out anew with the flow, hooks, constraints and
spare-cell islands of release 2.1. A core reset no longer clears the read
data that the core holds for the AHB slave, so a read whose acknowledge has
reached the slave returns the value read, and the sweeper passes over a
push whose queue is full and reads one table entry a cycle, so a full queue
of one system no longer stops the other's pushes (specification, sections
Sweeper and Clocking, reset and test). Its ports, pins, outline,
constraints and clock tree settings are those of release 2.1, and it is the
base for later metal-only changes. Its figures come from run X1
(``x1-release-3.0-closing-run.rst``), the flow in the checkout at the
pinned 8 threads from the sources of commit 3c0bdda and ``signoff run
signoff/srch.toml --record`` on its final database. Release 3.0 is commit
72c17a2, which landed this record's first version; later commits add only
the record of its clean rebuild, run X2 (``x2-clean-clone.rst``), and name
it. A tag (``v3.0``) is made on the release commit at
hand-off; the repository itself holds no tag.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - c6b40e2
     - the locked limits of ``srch_eco2`` and ``srch_sky130_eco2`` copied
       into ``signoff/``
   * - fc8dad8
     - the documents' false rule, false word and eleven gaps, with no
       change of the design
   * - 3c0bdda
     - the two mends in ``srch_regs``, ``srch_sched`` and
       ``srch_sched_sweeper``, and the specification's new rules
   * - 103621d
     - the bench: reads cut by a core reset in ``reset_core``, the
       ``sweep_full`` run (also at 40 lanes), ``collide`` on the
       passed-over push, and the signatures renewed
   * - cb908aa
     - ``signoff.csv`` and the per-unit cell table from X1

The signatures of ``workload``, ``reset_core``, ``collide`` and
``sweep_full`` changed. The workload's stimulus is unchanged, and its
reports move by two cycles with the sweeper's new timing, so its
throughput (0.9992) and its activity for power are measured again.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on X1's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch_sky130``
     - ``make signoff-srch_sky130`` on X1's build
     - PARTIAL, 11 passed, layout and timing not run on a
       synthesized-only netlist
   * - own checks
     - ``make own-checks`` targets and ``make handoff`` with its checks
       on X1's build
     - every check passed, and every failing case failed
   * - ``srch`` and ``srch_sky130``
     - run X2: ``make signoff`` in a clean clone of commit cb908aa beside
       the lock
     - exit status 0; ``srch`` SIGNOFF PASS, 30 passed, record 18 of 18;
       ``srch_sky130`` PARTIAL, 11 passed; every own check passed; every
       figure and the final netlist equal to X1's
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on X1's build
     - SIGNOFF PASS, 30 passed, nothing held open; exit status 0

Figures
=======

The README's table gives every target against X1's figure. In short:
power 58.96 mW (goal at most 62.0; release 2.1 55.30), setup +0.529 ns
at slow, hold +0.020 ns at fast (shift +0.115 ns), port register skew
0.211 ns, clock-pin slew 132 ps at typical, SRAM clocks 1.220 to 1.446 ns
ahead of the registers' mean of 2.259 ns, static IR drop 0.402%, cell
area 1,100,835 um2, 53,551 synthesized cells, sustained search rate
0.9992, coverage 99.83% lines and 99.22% branches, mutants 27 of 30 and
20 of 20, DRC clean, LVS clean.

The power rises by 3.66 mW, in the pilot-set table, which the sweeper now
reads while both queues are full (X1's record gives the count). The worst
hold slack, 20 ps at ``st_1x_time[11]``, is 28 ps below release 2.1's.

Mutants
=======

The three mutants that survive the bench are those of releases 2.0 and
2.1, and none of them can change an output in functional mode, so no test
can catch them and none was added (README, section Status).

Design review
=============

The design review's part on release 3.0 (G1 and G2) is in its table, each
with the test that covers it.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as in every release. The reference level was
not routed. No change was made with the spares, and ``make
mutant-proofs`` was not run again.
