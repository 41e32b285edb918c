======================================
Y1 and Y2: closing runs of release 3.1
======================================

Release 3.1 mends the sweeper of release 3.0 (design review, finding G3).
Each system has a sweep position of its own, a push whose queue is full or
whose port is taken is held instead of passed over, and ``SWEEPS`` counts a
sweep once both positions have completed it. The flow, hooks, constraints
and islands are those of release 3.0. Run Y1 ran ``make eco`` in the
checkout from an empty build folder at the pinned 8 threads (44 minutes)
on the RTL of commit 4bc8f2d. Its sign-off failed on one spare tie net
that the extractor found open, so the repair stage gained a step for such
nets, and run Y2 ran that stage again on Y1's routed database, then
``signoff run signoff/srch.toml --record``, which gave SIGNOFF PASS and
renewed ``signoff.csv``, and the own checks. A clean ``make signoff``
repeats it as run Y3 (``release-3.1.rst``).

The mend and its tests
======================

The bench's ``sweep_full`` run gained four phases: six active 1x entries
behind a full 1x queue with samples at one in four cycles, the neighbor
round robin with the 1x queue full and an EV-DO neighbor in the turns, the
same with a neighbor at entry 0 after a core reset, and EV-DO candidates
at ``CAND_EVERY`` 3 with ``NBR_EVERY`` 0. ``collide`` now checks a stopped
sweep exactly. The counts of the equal-shares phase, over the 120 1x
reports that follow the 130 tasks queued or in flight once the queue
first reads 128:

.. list-table::
   :header-rows: 1

   * - RTL, lanes
     - Reports of entries 0 to 5
     - Reports in sweep order
     - Neighbor phase, reports in the modelled order
   * - release 3.0 (72c17a2), 24
     - 111, 2, 2, 2, 1, 2
     - 147 of 267
     - 218 of 317
   * - release 3.0, 40
     - 110, 0, 0, 0, 10, 0
     - 139 of 259
     - 171 of 271
   * - release 3.1, 24, 32 and 40
     - 20 of each
     - all
     - all

The queue first reads 128 after 3,235 to 3,570 cycles in that phase, where
release 3.0 took about 1,700, because the EV-DO position, which has no
entry of its own there, still reads every entry and takes every second
read of the table. A sweep takes 133 cycles while both positions read (the
bench's ``collide`` measure). The mutant check's draw first left two
sweeper survivors (the EV-DO position's candidate sweep inverted, and a
neighbor sweep due with ``NBR_EVERY`` 0); the EV-DO candidate phase was
written for them, and both then failed the bench by its own checks.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimates)
     - X1, release 3.0
     - Y1, release 3.1
   * - Synthesized cells
     - 53,551
     - 54,587 (8,285 flip-flops)
   * - Starting utilization in the frozen outline
     - about 52.4% (estimated from the cell areas)
     - 52.81%
   * - Setup after placement repair
     - +0.58 ns
     - +0.43 ns
   * - Setup / hold after the clock-tree stage's repair
     - +0.37 / +0.13 ns
     - +0.26 / +0.15 ns
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations, antenna violations found, after repair
     - 0, 6, 0
     - 0, 3, 0

The floorplan check failed on Y1's placed database::

   start utilization 52.81%, now 61.60%
   FAIL: start utilization 52.81% is not 52%

Its rule held the starting utilization of the current synthesis at 52%
within half a point, which release 3.0's RTL met at about 52.4%. The
outline was frozen at RTL freeze (51.9%) and must stay, and the second
sweep position and the 48-bit lead of the sweep count add about 13,000
um2 of synthesized cells. The check now holds the core and die to the
frozen sizes and reports the utilization, and a new case with the die
10 um wider must fail it (commit a2c639f).

Sign-off of Y1 failed two checks::

   FAIL  parasitics   0 of 3 items passed, 120 s
           fail slow_1p08V_125C: 1 of 68553 loaded nets have no or partial parasitics (unrouted or open?): spare_115_low
   FAIL  record       14 of 18 items passed, 0 s

The record failed only on figures that the new RTL moves. The tie net
``spare_115_low`` of island 115 came out of the extractor in two pieces,
24 of its 33 input pins apart from the tie cell, although the router and
LVS found it whole. ``make check-clocks`` failed on the same net. The wire
to the three inputs of the island's spare ``sg13g2_o21ai_1`` branched at
the middle input to both neighbouring rows. Routing the net again, in the
repair stage and in a trial with another router seed, gave the same branch
and the same open. A trial in which the island's ``sg13g2_tielo`` and
``sg13g2_tiehi`` (of one width) trade places and both tie nets are routed
again extracted whole, with no routing fault. The repair stage now
extracts its start database, finds every net whose network leaves a pin
apart from the driver, lets a spare island's tie cells trade places where
it is that island's tie net, and routes those nets again (commits 2401698
and 9803b99, the second setting the orientation ahead of the location,
since the first trial of the stage left the moved cell a row off)::

   srch eco: 1 nets open in extraction: spare_115_low
   srch eco: spare_115_low open in extraction, tie cells of island 115 trade places
   srch eco: 4 nets to route again
   srch eco after: slow setup 0.228 ns, hold 0.204 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.042 ns, hold 0.032 ns, 0 slew, 0 capacitance, 0 fanout

Sign-off
========

``signoff run signoff/srch.toml --record`` on Y2 printed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=54578 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1178e+06 wire_length_um=3.2528e+06 power_mw=56.233 period_ns=8.477 setup_slack_ns=0.22776 hold_slack_ns=0.037334 timed_endpoints=38609 exceptions=23 excepted_endpoints=5763 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 27 of 30 and 20 of 20, with the same three
survivors as release 3.0, and coverage reached 99.8% of lines and 99.1% of
branches.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - X1, release 3.0
     - Y2, release 3.1
   * - Power at the workload, typical, ``func``
     - 58.96 mW
     - 56.23 mW
   * - of which clock network, sequential, combinational, macros
     - 14.38, 27.06, 9.06, 8.45 mW
     - 14.85, 27.72, 8.94, 4.71 mW
   * - Pilot-set table macro (``power/instances.tsv``)
     - 3.83 mW
     - 0.11 mW
   * - Setup, ``func``, slow
     - +0.529 ns
     - +0.228 ns
   * - Hold, ``func``, fast
     - +0.020 ns
     - +0.037 ns
   * - Cell area
     - 1,100,835 um2
     - 1,117,760 um2
   * - Wire length
     - 3,167,227 um
     - 3,252,760 um

The power falls by 2.72 mW against release 3.0, nearly all of it in the
table macro: a position that holds a push makes no read, so with both
queues full the table is read only after a pop. The sweeper's own cells
draw 0.69 mW, 0.23 mW of it in the 48 flip-flops of the sweep count's
lead. The worst setup path now runs inside the energy unit, from
``drain_active`` through the funnel's lane select into a group register
(+0.228 ns), and the worst hold path is the input ``st_1x_time[10]`` into
the 1x system-time register (+0.037 ns), as excerpted in
``y2_worst_paths.txt``.

Own checks
==========

On Y2's build every own check passed, and each failing case failed as it
must: floorplan, scan and islands on the placed and final databases (427
signal pins, 210 islands, no spare in use, farthest logic cell
``u_report/_11050_`` at 92.2 um, utilization 61.60% placed and 63.18%
final), the scan shift (chains of 1,021 flops on ``clk_core`` and 88 on
``hclk``), ``XCHECK PASS``, the SRAMs' early clock, the kit separation and
map, the per-unit cell table renewed from Y1's synthesis, and ``make
handoff`` with its checks. ``make signoff-srch_sky130`` gave SIGNOFF
PARTIAL with its 11 function and logic checks passed.

What was not run
================

The kit's extra DRC rules and metal density, as in every release, and
``make mutant-proofs``, whose three modules did not change. The stricter
antenna deck of the sign-off manual was not run. No scratch count of the
sweeper's table reads over the workload was made for this release; the
power report's figure for the table macro stands for it.
