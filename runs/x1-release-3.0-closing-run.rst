===================================
X1: closing run of release 3.0
===================================

Run X1 lays release 3.0 out from the sources of commit 3c0bdda, which
mends two faults of release 2.1's RTL (design review, findings G1 and G2),
with the flow, hooks, constraints and islands of release 2.1 unchanged. It
ran ``make eco`` in the checkout from an empty build folder at the pinned 8
threads (95 minutes, with sign-off's function checks running beside it),
then ``signoff run signoff/srch.toml --record`` on the final database, which
gave SIGNOFF PASS and renewed ``signoff.csv``, the own checks and ``make
handoff``. A clean ``make signoff`` repeats it as run X2
(``release-3.0.rst``).

The mends and their trials
==========================

Before the flow, the sweeper's mend was judged in a scratch bench (not
committed) with six short 1x pilots (``Wn`` up to ``LANES``, ``Nc`` = 2
``LANES``, ``Nn`` = 1) ahead of four EV-DO pilots (``Wn`` 32), samples at one
in eight cycles, ``CTRL`` 0x7, and ``QUEUE_LEVEL`` read every 3,000 cycles
for 60 reads.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads with the 1x queue at 0 and the EV-DO queue at 128, 24 lanes
     - The same, 40 lanes
   * - release 2.1
     - 52 of 60
     - 47 of 60
   * - push to a full queue passed over, one entry in five cycles
     - 4 of 60 (reads 4 to 7), 1x queue 22 to 127 later
     - 0 of 60
   * - passed over, one entry a cycle (commit 3c0bdda)
     - 0 of 60, 1x queue at 126 to 128, EV-DO queue at 121 to 128
     - 0 of 60

Passing over alone still left the 1x queue empty at 24 lanes while the
EV-DO queue was full, because a sweep of 64 entries took about 330 cycles
against six tasks of 48 cycles. The committed sweeper reads one entry a
cycle, and a sweep takes 70 cycles without contention (70 to 72 in the
``sweep_full`` run). A second scratch table, with six EV-DO pilots ahead of
four slow 1x pilots (``Wn`` 32, ``Nc`` 96, ``Nn`` 4), showed the same fault
on release 2.1, the 1x queue emptying behind a full EV-DO queue, and kept
both queues at 126 to 128 with the committed RTL. The read-data mend changed no trace
signature of the released bench, whose core-reset runs never cut a read.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimates)
     - W1, release 2.1
     - X1, release 3.0
   * - Synthesized cells
     - 53,511
     - 53,551
   * - Setup after placement repair
     - +0.558 ns
     - +0.58 ns
   * - Utilization, placed / final
     - 61% / 62.7%
     - 61.15% / 62.66%
   * - Setup / hold after the clock-tree stage's repair
     - +0.31 / +0.15 ns
     - +0.37 / +0.13 ns
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations, antenna violations found, after repair
     - 0
     - 0, 6, 0

The repair stage found one clock pin over 150 ps at typical and upsized
its leaf buffer, as in W1::

   srch eco before: slow setup 0.531 ns, hold 0.167 ns, 0 slew, 1 capacitance, 0 fanout
   srch eco before: fast setup 3.120 ns, hold 0.018 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco: u_array/u_buffer_1x/u_sram_low/u_capture/data[14]$_DFFE_PP_/CLK at 159.7 ps, clkbuf_7_14_0_clk_core_regs upsized from sg13g2_buf_8
   srch eco: u_array/place22032 upsized from sg13g2_buf_1 to sg13g2_buf_2
   srch eco after: slow setup 0.529 ns, hold 0.167 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.121 ns, hold 0.017 ns, 0 slew, 0 capacitance, 0 fanout

Sign-off
========

``signoff run signoff/srch.toml --record`` printed::

   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=53551 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1008e+06 wire_length_um=3.1672e+06 power_mw=58.955 period_ns=8.477 setup_slack_ns=0.52923 hold_slack_ns=0.020099 timed_endpoints=38027 exceptions=23 excepted_endpoints=5569 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-srch_sky130`` gave SIGNOFF PARTIAL with its 11 function and
logic checks passed (44,380 synthesized cells). The same three mutants as
in release 2.1 survived (27 of 30, 20 of 20).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - W1, release 2.1
     - X1, release 3.0
   * - Power at the workload, typical, ``func``
     - 55.30 mW
     - 58.96 mW
   * - of which macros
     - 4.66 mW
     - 8.45 mW
   * - Setup, ``func``, slow
     - +0.460 ns
     - +0.529 ns
   * - Hold, ``func``, fast
     - +0.048 ns
     - +0.020 ns
   * - Clock-pin slew at typical
     - 130 ps
     - 132 ps
   * - Static IR drop
     - 0.408%
     - 0.402%
   * - Cell area
     - 1,100,580 um2
     - 1,100,835 um2
   * - Wire length
     - 3,186,710 um
     - 3,167,227 um

The power rises by 3.66 mW. ``power/instances.tsv`` gives 3.83 mW to the
pilot-set table macro (``u_sched/u_table/u_macro``), which the sweeper now
reads in every cycle that it runs: the workload keeps both queues near full,
where release 2.1's sweeper stood still waiting on a full queue. The macros rise by 3.79 mW and the other groups together fall by
0.13 mW. The figure meets the goal of 62.0 mW. A probe in a scratch copy of the
bench counted the sweeper's table reads over the workload's measured
interval: 149,636 in 174,532 cycles, 147,425 of them while both queues held
128 tasks, when every push is passed over. Release 2.1's sweeper made 1,218
reads over the same interval. A sweeper that makes no read
while both queues are full would therefore save most of the 3.8 mW without
changing what it pushes. It was not tried, since it needs a new layout.

The worst setup path runs from the energy unit's ``sort_system`` flag
through placement buffers into the sorter's peak registers, as in W1, and
the worst hold path is the input ``st_1x_time[11]`` into the 1x system-time
register (``x1_worst_paths.txt``, an excerpt of sign-off's reports). That
path has 20 ps of hold slack at fast, against 48 ps in W1, and the repair
stage left it as the routed database had it (0.018 ns before and 0.017 ns
after, by the stage's own estimate).

Own checks
==========

Every own check passed, and each failing case failed as it must:

- floorplan, scan and islands on the placed and final databases (427
  signal pins, 210 islands, no spare in use, 420 unused spare flops left out
  by name, farthest logic cell ``u_array/u_energy/hold_q[3]`` at 91.2 um
  placed and 91.4 um final, utilization 61.15% placed and 62.66% final);
- scan shift: chains of 1,008 and seven of 1,009 flops on ``clk_core`` and
  one of 88 on ``hclk``, 0 of 256 bits wrong on each, 248 wrong with two
  scan inputs swapped, and a fault with a used spare flop on no chain;
- ``XCHECK PASS``; ``CHECK CLOCKS PASS`` (mean arrival 2.259 ns, SRAM
  leads 1.220 to 1.446 ns, port registers within 0.211 ns of the mean);
- the kit separation and the kit map; the per-unit cell table, renewed
  from X1's synthesis (53,560 cells with the macros, 8,188 flip-flops).

What was not run
================

The kit's extra DRC rules and metal density, as in every release, and
``make mutant-proofs``, whose three modules did not change. The sweeper
without reads while both queues are full was not laid out.
