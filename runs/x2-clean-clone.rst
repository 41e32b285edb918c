==========================================================
X2: clean make signoff of release 3.0
==========================================================

Run X2 made a clean clone of commit cb908aa beside the checkout, so that
the lock check judged it against the locked limits, with an empty build
folder linked under ``/var/cache``, and ran ``make signoff`` in it from
10:16 to 12:24 at the flow's pinned 8 threads. Commit cb908aa holds the
RTL, bench, vectors, constraints, flow and ``signoff.csv`` of release 3.0;
the release commit 72c17a2 differs from it only in the README, the
integration notes, the run records and the test cases' README. X2 rebuilt
the block from the committed files, synthesis to GDS with the spare-cell
islands and the repair stage, synthesized the sky130hd reference, signed
off both levels and ran every own check, ``make handoff`` among them. The
shell captured its exit status::

   MAKE SIGNOFF EXIT STATUS 0

Sign-off
========

``make signoff`` printed, among the checks of ``srch``::

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=53551 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1008e+06 wire_length_um=3.1672e+06 power_mw=58.955 period_ns=8.477 setup_slack_ns=0.52923 hold_slack_ns=0.020099 timed_endpoints=38027 exceptions=23 excepted_endpoints=5569 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

Every figure equals run X1's, and the record check held them against the
rows that X1's ``--record`` run wrote. The final netlist equals X1's byte
for byte (the GDS files were not compared). The repair stage printed the
same lines as in X1. ``srch_sky130`` passed every function and logic
check it runs (lock, design, size, structure, bench, crossings, equiv,
coverage, rtl, gatesim, mutants).

Own checks
==========

Every own check passed, and each failing case failed as it must: the
floorplan, scan and island checks on the placed and final databases
(farthest logic cell 91.2 um placed, 91.4 um final), the scan shift
simulation (0 of 256 bits wrong on every chain, 248 with two scan inputs
swapped), ``XCHECK PASS``, ``CHECK CLOCKS PASS``, the kit separation and
map, the per-unit cell table, and ``make handoff`` with ``check-lef``,
``check-handoff`` and the model comparison.

Release run
===========

``signoff run signoff/srch.toml --release --out
build/signoff/srch-release`` ran on X1's build in the checkout, with its
empty pending list and the record rows of X1, from 11:56 to 12:24, and
exited with status 0::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those above, and the same three mutants survived at the
bar (27 of 30, 20 of 20).

What was not run
================

The kit's extra DRC rules and metal density, as in every release. The
layout picture and the worst paths committed with run X1 were not drawn
again, since every sign-off figure equals X1's.
