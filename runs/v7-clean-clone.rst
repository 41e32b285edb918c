==========================================================
V7: clean make signoff at release commit ca5bc1b
==========================================================

Run V7 made a clean clone of commit ca5bc1b, the release commit of
release 2.0, beside the checkout, so that the lock check judged it against
the locked limits, with an empty build folder linked under
``/var/cache``, and ran ``make signoff`` in it from 14:19 to 15:45 at the
flow's pinned 8 threads. It rebuilt the block from the committed files,
synthesis to GDS and the repair stage, synthesized the sky130hd
reference, signed off both levels and ran every own check. The shell
captured its exit status::

   MAKE SIGNOFF EXIT STATUS 0

Sign-off
========

``make signoff`` printed, among the checks of ``srch``::

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=53511
     die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.0398e+06
     wire_length_um=3.1454e+06 power_mw=55.257 period_ns=8.477
     setup_slack_ns=0.29846 hold_slack_ns=0.046198 timed_endpoints=38097
     exceptions=23 excepted_endpoints=5635 max_delays_ns=27.954
     realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

Every figure equals run V6's, and the record check held them against the
rows that V6's ``--record`` run wrote. ``srch_sky130`` passed every
function and logic check it runs (lock, design, size, structure, bench,
crossings, equiv, coverage, rtl, gatesim, mutants); layout and timing are
not run on a netlist that is synthesized only.

The repair stage did what it did in V6::

   srch eco: u_array/u_buffer_1x/read_address[4]$_DFF_P_/CLK at 161.4 ps, clkbuf_7_30_0_clk_core_regs upsized from sg13g2_buf_8
   srch eco after: slow setup 0.298 ns, hold 0.260 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.158 ns, hold 0.041 ns, 0 slew, 0 capacitance, 0 fanout

Own checks
==========

Every own check passed, and each failing case failed as it must:

- floorplan (427 signal pins, ``check_floorplan: pass``), with the rotated
  macro and TopMetal1 cases;
- kit separation: 53,520 sg13g2 cells of 52 types, 44,390 sky130 cells of
  111 types; the kit map: 10 types, all in the map;
- scan shift: eight chains of 1,009 flip-flops and one of 88, 0 of 256
  bits wrong on each;
- ``XCHECK PASS``;
- SRAMs' early clock: 8,072 register clock pins with a mean arrival of
  2.291 ns, leads of 1.225 to 1.456 ns at the nine SRAMs, port registers
  within 0.181 ns of the register mean, ``CHECK CLOCKS PASS``;
- the per-unit cell table equal to the committed table of run V1 (53,520
  cells, 8,189 flip-flops);
- ``make handoff``: 138 model figures against flat timing, at most 0.05 ps
  optimistic and up to 0.076 ns pessimistic; ``check-lef`` (278 signal
  pins on Metal3 and 149 on Metal4 clear by 0.21 um); ``check-handoff``
  (netlist equal to sign-off's, the three SPEF files within 5.0e-06 of
  sign-off's).

Release run
===========

``signoff run signoff/srch.toml --release --out
build/signoff/srch-release`` ran in the same clone at commit ca5bc1b, with
its empty pending list and the record rows of V6, on V7's build from
17:07 to 17:23, and exited with status 0::

   PASS  lvs          14 of 14 items passed, 933 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those above. Three of the 30 mutants survived, as in
release 1.1, and the mutant check passed at its bar: an inverted bit of
the energy context's read capture (``rtl/srch_sram_capture.sv``, line 19),
the context SRAM wrapper's write enable stuck at 1
(``rtl/ihp/srch_sram_1p512x32.sv``, line 17), and bit 5 of the
dispatcher's round register stuck at 0 (``rtl/srch_sched_dispatch.sv``,
line 489).

What was not run
================

The kit's extra DRC rules and metal density, as in every release. The
layout picture and the worst paths committed with run V6 were not drawn
again, since every sign-off figure equals V6's.
