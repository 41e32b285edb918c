==========================================================
W2: clean make signoff at release commit 1b97031
==========================================================

Run W2 made a clean clone of commit 1b97031, the release commit of
release 2.1, beside the checkout, so that the lock check judged it against
the locked limits, with an empty build folder linked under
``/var/cache``, and ran ``make signoff`` in it from 22:22 to 23:40 at the
flow's pinned 8 threads. It rebuilt the block from the committed files,
synthesis to GDS with the spare-cell islands and the repair stage,
synthesized the sky130hd reference, signed off both levels and ran every
own check, ``make handoff`` among them. The shell captured its exit
status::

   MAKE SIGNOFF EXIT STATUS 0

Sign-off
========

``make signoff`` printed, among the checks of ``srch``::

   PASS  lvs          14 of 14 items passed, 739 s
   PASS  drc          3 of 3 items passed, 760 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=53511
     die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1006e+06
     wire_length_um=3.1867e+06 power_mw=55.3 period_ns=8.477
     setup_slack_ns=0.45993 hold_slack_ns=0.048003 timed_endpoints=38097
     exceptions=23 excepted_endpoints=5635 max_delays_ns=27.954
     realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

Every figure equals run W1's, and the record check held them against the
rows that W1's ``--record`` run wrote. The final netlist equals W1's byte
for byte (the GDS files differ in their bytes, and were not compared
shape by shape). ``srch_sky130`` passed every function and logic check
it runs (lock, design, size, structure, bench, crossings, equiv,
coverage, rtl, gatesim, mutants); layout and timing are not run on a
netlist that is synthesized only.

The repair stage did what it did in W1::

   srch eco: u_array/u_buffer_1x/read_address[4]$_DFF_P_/CLK at 158.2 ps, clkbuf_7_15_0_clk_core_regs upsized from sg13g2_buf_8
   srch eco after: slow setup 0.460 ns, hold 0.237 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.191 ns, hold 0.051 ns, 0 slew, 0 capacitance, 0 fanout

Own checks
==========

Every own check passed, and each failing case failed as it must:

- floorplan, scan and islands on the placed and on the final database
  (427 signal pins, 210 islands, no spare in use, 420 unused spare flops
  left out by name, farthest logic cell 91.7 um, ``check_floorplan:
  pass``), with the cases of a rotated macro, a TopMetal1 wire, a removed
  island, a floating spare input and a used spare flop on no chain;
- kit separation: 53,520 sg13g2 cells of 52 types, 44,390 sky130 cells of
  111 types; the kit map: 10 types, all in the map;
- scan shift: eight chains of 1,009 flip-flops and one of 88, 0 of 256
  bits wrong on each, 248 wrong with two scan inputs swapped, and a fault
  with a used spare flop on no chain;
- ``XCHECK PASS``;
- SRAMs' early clock and the port registers, ``CHECK CLOCKS PASS``;
- the per-unit cell table equal to the committed table of run V1 (53,520
  cells, 8,189 flip-flops);
- ``make handoff``: its 138 model figures against flat timing equal W1's
  line for line; ``check-lef`` (278 signal pins on Metal3 and 149 on
  Metal4 clear by 0.21 um); ``check-handoff`` (the three SPEF files
  within 5.0e-06 of sign-off's).

Release run
===========

``signoff run signoff/srch.toml --release --out
build/signoff/srch-release`` ran on W1's build in the checkout at commit
1b97031, with its empty pending list and the record rows of W1, from
22:22 to 22:36, and exited with status 0::

   PASS  lvs          14 of 14 items passed, 802 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those above. The three mutants of release 2.0
survived again, and the mutant check passed at its bar (27 of 30, 20 of
20).

What was not run
================

The kit's extra DRC rules and metal density, as in every release. The
layout picture and the worst paths committed with run W1 were not drawn
again, since every sign-off figure equals W1's.
