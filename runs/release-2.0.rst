===========
Release 2.0
===========

Release 2.0 carries release 1.1's function in its sources (commit
ddc7573, where its RTL was frozen) and is laid out anew with a smaller
clock tree (commit 7e3ee97), to draw at most 62.0 mW at the sustained
workload, typical corner, ``func`` mode (specification, sections Clocking,
reset and test, and Releases and RTL freeze). Its ports, pins, outline,
constraints and cycle-by-cycle function are those of release 1.1. Its
figures come from run V6 (``v6-release-2.0-closing-run.rst``): a clean
clone beside the checkout, ``make eco`` at the flow's pinned 8 threads at
commit 7e3ee97 and ``make signoff`` at commit f6e4f03, whose flow inputs
are the same. Release 2.0 is commit ca5bc1b, which landed this record's
first version with the renewed ``signoff.csv``; later commits add only
the record of its clean rebuild, run V7 (``v7-clean-clone.rst``). A tag (``v2.0``) is made on the release
commit at hand-off; the repository itself holds no tag.

Power
=====

The analysis of run V1, the same sources laid out with release 1.1's
flow, found the clock network at 33.14 of 74.01 mW, most of it in the
internal power of 1,831 ``sg13g2_buf_16`` tree buffers and 656 dummy
loads (``v1-v5-power-analysis.rst``). Trials V2 to V5 at the clock-tree
stage chose V4's tree, which predicted 55.5 mW at that stage. V6 took it
to GDS:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - V1
     - V6
   * - Clock network
     - 33.14
     - 14.55
   * - Sequential
     - 27.19
     - 26.99
   * - Combinational
     - 9.03
     - 9.05
   * - Macros
     - 4.66
     - 4.66
   * - Total
     - 74.01
     - 55.26

Energy per hypothesis-chip of the workload (power over 2,302.2
hypotheses at 1.2288 Mchip/s): release 1.1 (U10) 25.89 pJ, V1 26.16 pJ,
V6 19.53 pJ. The other levers of the plan were estimated in V1's analysis
(repair margins at most 1 mW, gating the ungated banks 3 to 5 mW with an
RTL change, operand isolation none found) and not tried: the tree alone
met the goal with 6.7 mW to spare, and no RTL change was needed.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``make signoff`` in V6's clean clone
     - SIGNOFF FAIL on the record check alone, whose rows were still
       release 1.0's (cell area, excepted endpoints, power, setup,
       synthesized cells); 29 passed; exit status 2
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on V6's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch_sky130``, reference
     - ``make signoff`` in V6's clean clone (lock, function and logic)
     - SIGNOFF PARTIAL, 11 passed, frozen not applicable, layout and
       timing not run on a synthesized-only netlist

   * - ``srch`` and ``srch_sky130``
     - run V7: ``make signoff`` in a clean clone of commit ca5bc1b
     - exit status 0; ``srch`` SIGNOFF PASS, 30 passed, record 18 of 18;
       ``srch_sky130`` PARTIAL, 11 passed; own checks passed; every figure
       equal to V6's
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on V7's build
     - SIGNOFF PASS, 30 passed, record 18 of 18, nothing held open;
       not applicable: frozen, rebuilt, levels, faults

The ``--release`` run on V6's build was started, but the machine stopped
before its verdict was kept, and it was run again on V7's build.

Figures
=======

The README's table gives every target against V6's figure. In short:
power 55.26 mW (goal at most 62.0), setup +0.298 ns at slow, hold +0.046
ns at fast (shift +0.073 ns), port register skew 0.219 ns, clock-pin slew
124 ps at typical, SRAM clocks 1.225 to 1.456 ns ahead of the registers'
mean of 2.291 ns, static IR drop 0.402%, cell area 1,039,809 um2, 53,511
synthesized cells, sustained search rate 0.9992, coverage 99.75% lines and
99.22% branches, mutants 27 of 30 and 20 of 20, DRC clean, LVS clean.

Own checks
==========

``make signoff`` ran every own check on V6's final database and netlist,
and each passed with its failing case failing as it must: the floorplan
and scan targets, the kit separation and the kit map, the scan shift
through all nine chains (eight of 1,009 flip-flops and one of 88, 0 of
256 bits wrong, 248 wrong with two scan inputs swapped), the four-state
reset check, the SRAMs' early clock, the per-unit cell table, and ``make
handoff`` with ``check-lef`` (427 signal pins clear), ``check-handoff``
(netlist equal to sign-off's, SPEF within 5.0e-06) and the 138 model
figures against flat timing (at most 0.05 ps optimistic, up to 0.076 ns
pessimistic).

Design review
=============

The design review's part on release 2.0 (P1 to P3) is in its table, each
with the run or test that covers it.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as in every release. The reference level was
not routed. Levers 2 to 4 of the plan were not tried.
