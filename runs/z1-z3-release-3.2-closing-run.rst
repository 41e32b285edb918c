======================================
Z1 to Z3: closing runs of release 3.2
======================================

Release 3.2 mends the sweep time of release 3.1 (design review, findings
G4 to G7). Release 3.1's two sweep positions read the pilot-set table
through its one port and took turns while both read, so each position's
sweep took about 134 cycles, also with a table of one system only. The
sweeper now keeps a copy of every entry's enable, system and set bits and
decides one entry a cycle from it, with no table read. The flow, hooks,
constraints and islands are those of release 3.1. Each run ran ``make
eco`` in the checkout from an empty build folder at the pinned 8 threads.
Z1 and Z2 were stopped in detailed routing once the RTL they carried had
been changed, and Z3 ran to the end and was signed off with ``signoff run
signoff/srch.toml --record``. A clean ``make signoff`` repeats it as run
Z4 (``release-3.2.rst``).

Runs and RTL
============

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Outcome
   * - Z1
     - 5e74332: the copy of the table bits, one entry a cycle
     - global route without overflow and setup +0.053 ns after its
       repair; stopped in detailed routing, since a review found that the
       positions could fall out of step (G5)
   * - Z2
     - c4bb733: both positions stand still while a register push or a pop
       has the queue port
     - global routing found the worst setup path at -0.456 ns, from the
       copy's 64-to-1 selection into the EV-DO position's ``nbr_last``;
       stopped in detailed routing
   * - Z3
     - 46ff13b: each position loads its entry's bits a cycle ahead, and the
       copy is written from the register bank's held command
     - SIGNOFF PASS, closing run of release 3.2

Z2's global routing repaired the path to +0.078 ns with its 0.05 ns margin,
which left no room for the parasitics of detailed routing::

   0* | ... | -0.456 | -12.8 | -12.7 | 214 | u_sched/u_sweeper/u_position_do/nbr_last\[0\]$_DFFE_PN0P_/D

In commit 46ff13b each position holds the bits of the entry it decides in
a register, loaded a cycle ahead, so the selection no longer feeds the
push, the queue's write pointer or the round robin in the same cycle. Z3's
global routing started at -0.302 ns in the sorter, with no sweeper path
among the worst, and its sign-off's worst setup path runs in the energy
unit as in release 3.1.

The same commit also moves the copy's write data. The copy was written on
its gated clock from the table port's registers, which change at the edge
that writes it, and the bench's results moved with an unrelated print
statement (``sweep_full`` phase A read an EV-DO queue of 108 in one build
and 104 in another). The register bank's held command stays stable
through that edge, and with it the signatures are the same with and
without ``--trace``.

The mend and its tests
======================

The bench's ``sweep_full`` run gains phase F, one active 1x entry of 100
cycles a task with the buffer primed once, and phase G, one register push
a run at 22 points across a sweep with EV-DO blocks around a 1x block, and
``collide`` now expects 67 cycles a sweep. Both new phases fail on the RTL
that they check against and pass on release 3.2 at 24, 32 and 40 lanes:

.. list-table::
   :header-rows: 1

   * - RTL
     - F: cycles a sweep, 1x queue
     - F: full queue afterwards
     - G: sweeps 2 to 4 (202 expected)
   * - release 3.1 (08a1400)
     - 133.7, 0 to 1 (array busy 75%)
     - falls from 128 to 80
     - not run against it
   * - commit 5e74332
     - 67.1, rising
     - 128
     - 189 to 276 cycles, 6 or 7 of 22 runs off
   * - release 3.2
     - 67.5, 22 to 109 (array busy 100%)
     - 128 throughout
     - 196 to 212 cycles

A random simulation of the sweeper alone against release 3.1's sweeper
(240 tables, random rates, port and queue timing and ``SWEEP`` changes)
gave each system the same push sequence and ``SWEEPS`` equal to the lower
of the two positions' counts, and a random simulation of ``srch_sched``
with table writes, reads and 300 core resets a run (12 runs) kept the copy
and each position's bits equal to the table in every cycle. Neither
simulation is part of the repository. ``signoff run --only
lock,design,bench,coverage,mutants`` on commit cefbc14 caught 27 of 30 and
20 of 20 mutants, with the same three survivors as releases 2.0 to 3.1.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimates)
     - Y1 and Y2, release 3.1
     - Z3, release 3.2
   * - Synthesized cells
     - 54,587 (8,285 flip-flops)
     - 56,521 (8,528 flip-flops)
   * - Starting utilization in the frozen outline
     - 52.81%
     - 53.56%
   * - Setup after global routing, before and after its repair
     - not recorded
     - -0.302 / +0.052 ns
   * - Global-route overflow
     - 0
     - 0
   * - Repair stage, setup and hold after (slow, fast)
     - +0.228 / +0.032 ns
     - +0.225 / +0.065 ns

The repair stage found no net open in extraction (``srch eco: 0 nets open
in extraction``) and routed six nets again for hold and slew.

Sign-off
========

``signoff run signoff/srch.toml --record`` on Z3 printed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=56512 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.146e+06 wire_length_um=3.2975e+06 power_mw=55.771 period_ns=8.477 setup_slack_ns=0.22532 hold_slack_ns=0.071015 timed_endpoints=39541 exceptions=23 excepted_endpoints=5721 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Y2, release 3.1
     - Z3, release 3.2
   * - Power at the workload, typical, ``func``
     - 56.23 mW
     - 55.77 mW
   * - of which clock network, sequential, combinational, macros
     - 14.85, 27.72, 8.94, 4.71 mW
     - 14.77, 27.74, 8.64, 4.63 mW
   * - Pilot-set table macro (``power/instances.tsv``)
     - 0.11 mW
     - 0.03 mW
   * - Sweeper's own cells (``power/instances.tsv``)
     - 0.69 mW
     - 0.67 mW
   * - Setup, ``func``, slow
     - +0.228 ns
     - +0.225 ns
   * - Hold, ``func``, fast
     - +0.037 ns
     - +0.071 ns
   * - Port register skew
     - 0.224 ns
     - 0.391 ns
   * - Clock-pin slew
     - 141.6 ps
     - 94.2 ps
   * - Static IR drop
     - 0.381%
     - 0.427%
   * - Cell area
     - 1,117,760 um2
     - 1,146,040 um2
   * - Wire length
     - 3,252,760 um
     - 3,297,490 um

The table macro is now read only by the dispatcher and by software, and
the copy's flip-flops are clocked only at table writes. The worst setup
path runs in the energy unit, from ``drain_lane[1]`` through the funnel's
lane select into a group register (+0.225 ns), and the worst hold path is
the input ``st_1x_time[5]`` into the 1x system-time register (+0.071 ns),
as excerpted in ``z3_worst_paths.txt``. The largest port register
deviation from the register mean is 0.391 ns, at
``u_array/u_systime_1x/write_data[7]``, inside the 0.5 ns of the
specification.

Own checks
==========

On Z3's build every own check passed, and each failing case failed as it
must: floorplan, scan and islands on the placed and final databases (210
islands, no spare in use, farthest logic cell 91.4 um placed and 91.3 um
final from an island, utilization 62.54% placed and 64.05% final), the
scan shift (chain 0 of 1,047 flops and chains 1 to 7 of 1,052 on
``clk_core``, 88 on ``hclk``, 0 of 256 bits wrong on each), ``XCHECK
PASS``, the SRAMs' early clock (1.256 to 1.479 ns ahead of the registers'
mean of 2.231 ns), the kit separation and map, the per-unit cell table
renewed from Z3's synthesis, and ``make handoff`` with its checks. ``make
signoff-srch_sky130`` gave SIGNOFF PARTIAL with its 11 function and logic
checks passed.

What was not run
================

The kit's extra DRC rules and metal density, as in every release, and
``make mutant-proofs``, whose three modules did not change. The stricter
antenna deck of the sign-off manual was not run. The bound of 66 cycles of
waiting for an EV-DO position out of step (specification, section
Sweeper) is derived from the design and not tested. No case in the bench
writes the table in test mode or shifts the scan chains with the sweeper
running (design review, G7).
