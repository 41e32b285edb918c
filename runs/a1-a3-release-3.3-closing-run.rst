======================================
A1 to A3: closing runs of release 3.3
======================================

Release 3.3 lays release 3.2's RTL out anew with an antenna diode beside
every SRAM input and beside every gate that an SRAM drives (design review,
finding H1; specification, section Antenna diodes at the SRAMs). The RTL,
constraints, floorplan, islands and every other setting are those of
release 3.2. Each run ran ``make eco`` at the pinned 8 threads, and each
final GDS was measured with ``scripts/check_antenna.py``, the kit's antenna
deck with a diode counted on a layer only where the metal up to that layer
joins it to the gate, on the whole GDS with the SRAMs' own layout. A3 was
signed off with ``signoff run signoff/srch.toml --record``. A clean ``make
signoff`` repeats it as run A4 (``release-3.3.rst``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Outcome
   * - A1
     - release 3.2 (commit af3d457) rebuilt with ``make eco`` from an
       empty build folder
     - the antenna check fails on 12 gates, the two transistor gates of
       each of 6 inputs (below)
   * - A2
     - a working tree close to commit 783ecee: the diodes, without the
       fanout guard of global routing
     - the antenna check fails on 2 gates, of one input; global routing's
       repair split 30 nets over the fanout limit only by their diodes;
       the repair stage ended with 15 slew violations at slow by its own
       count; not signed off
   * - A3
     - commit 783ecee
     - the antenna check passes with no marker; SIGNOFF PASS; closing run
       of release 3.3

Antennas
========

The check prints each gate over the rules at its lowest failing layer.
In A1, release 3.2's layout:

.. list-table::
   :header-rows: 1

   * - Gates at (um)
     - Rule and ratio (limit 200)
     - Gate and net
   * - (328.460, 280.525), (328.460, 282.490)
     - Ant.b on Metal2, 224.9
     - ``u_array/u_buffer_do/u_sram_low/hold29264/A``, on
       ``u_array/u_buffer_do/net27747``, which also reaches ``B_ADDR[2]``
       of ``u_sram_high``
   * - (354.290, 362.325), (354.290, 364.350)
     - Ant.b on Metal3, 210.0
     - a gate inside ``u_array/u_buffer_do/u_sram_low/u_macro``
   * - (453.910, 1230.010), (453.910, 1231.610)
     - Ant.b on Metal4, 204.5
     - a gate inside ``u_array/u_buffer_1x/u_sram_high/u_macro``
   * - (105.740, 631.850), (105.740, 633.815)
     - Ant.b on Metal3, 204.0
     - ``hold29357/A``, on the input port net ``dec_in_data[88]``
   * - (1994.315, 88.645), (1994.315, 90.670)
     - Ant.b on Metal3, 201.7
     - a gate inside ``u_report/u_result/u_macro``
   * - (1978.140, 941.980), (1978.140, 943.560)
     - Ant.b on Metal3, 200.1
     - ``u_report/place26468/A``, on ``u_report/net26468``

The first is the net named in the report of the fault: its ratio of 224.9
here against 226 there comes from the two measurements. The gates were
matched to instances by their position in A1's final database. The check
took 14 min 46 s on 4 threads. In A2 one input was left:
``hold29390/A`` on ``dec_in_data[88]``, at (104.780, 631.850), Ant.b on
Metal3, 202.3. In A3 the check printed::

   antenna: 0 gates over the rules in .../eco/6_final.gds, 0 markers

The port net ``dec_in_data[88]`` has no diode of its own in either run,
since the block's ports are not SRAM pins; its ratio passes in A3 because
its route changed.

Diodes
======

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - A2
     - A3
   * - Placement, before detailed placement: diodes added
     - 842 (883 pins)
     - 840 (883 pins)
   * - Tree step: moved to new nets after hold repair, added
     - 115, 13
     - 131, 12
   * - Tree step: nets over the fanout limit only by their diodes, kept
       from the repairs of global routing
     - none (not yet in the flow)
     - 29
   * - Global routing's ``repair_design``: fanout violations, buffers
     - 30, 55 in 77 nets
     - 0, 17 in 48 nets
   * - Repair stage: moved, added
     - 35, 9
     - 0, 6
   * - Repair stage: farthest diode from its pin's place, beyond 40 um
     - 396.4 um, 6 pins
     - 52.4 um, 3 pins

A pin's place is the point on the macro's edge at the pin, or the load
cell's origin, so an SRAM pin's own diode stands at least the 20 um halo
away. In A3's final database there are 858 ``srch_diode`` cells, 54
diodes of the flow's antenna repair (release 3.2, A1: 56) and the 420 of
the spare-cell islands. A trial on release 3.2's placed database that put
the diodes in after detailed placement, where legalization could only
move the diodes, left 226 of 835 more than 30 um and 68 more than 50 um
from their pins, which is why A2 and A3 fix them before it.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimates)
     - A3, release 3.3
   * - Synthesized cells
     - 56,521, as release 3.2
   * - Setup after global routing, before and after its repair
     - -0.364 / +0.086 ns
   * - Global-route overflow
     - 0
   * - Detailed routing violations at the end
     - 0
   * - Repair stage, setup and hold after (slow, fast)
     - +0.440 / +0.031 ns

The repair stage found the tie net ``spare_38_low`` open in extraction and
let island 38's tie cells trade places, found no hold violation to repair,
and routed 8 nets again.

Sign-off
========

``signoff run signoff/srch.toml --record`` on A3 printed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=56512 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1501e+06 wire_length_um=3.3084e+06 power_mw=55.84 period_ns=8.477 setup_slack_ns=0.43979 hold_slack_ns=0.034015 timed_endpoints=39541 exceptions=23 excepted_endpoints=5721 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Z3, release 3.2
     - A3, release 3.3
   * - Power at the workload, typical, ``func``
     - 55.77 mW
     - 55.84 mW
   * - of which clock network, sequential, combinational, macros
     - 14.77, 27.74, 8.64, 4.63 mW
     - 14.77, 27.72, 8.72, 4.63 mW
   * - Setup, ``func``, slow
     - +0.225 ns
     - +0.440 ns
   * - Hold, ``func``, fast
     - +0.071 ns
     - +0.034 ns
   * - Hold, ``shift``, fast
     - +0.086 ns
     - +0.090 ns
   * - Port register skew, ``func``, slow
     - 0.391 ns
     - 0.220 ns
   * - Clock-pin slew
     - 94.2 ps
     - 101.6 ps
   * - Static IR drop
     - 0.427%
     - 0.400%
   * - Cell area
     - 1,146,040 um2
     - 1,150,060 um2
   * - Wire length
     - 3,297,490 um
     - 3,308,390 um

The worst setup path runs from the energy unit's ``sort_system`` register
through the sorter's compare into ``u_array/u_sorter/out_peak[77]``
(+0.440 ns), and the worst hold path from the input ``dec_in_valid`` into
``u_passthru/stage_valid`` (+0.034 ns), as excerpted in
``a3_worst_paths.txt``. The largest port register deviation is 0.220 ns,
at ``u_array/u_systime_1x/write_data[5]``. The cell area grows by 4,020
um2: the 858 diodes take 4,670 um2 (5.44 um2 each), and the
other cells 650 um2 less than in Z3. Sign-off's antenna check passed on both
releases, since it reads the SRAMs only through their abstracts.

Own checks
==========

On A3's build every own check passed, and each failing case failed as it
must: floorplan, scan and islands on the placed and final databases (210
islands, no spare in use, farthest logic cell 91.9 um placed and 91.7 um
final from an island, utilization 62.68% placed and 64.17% final), the
scan shift (chain 0 of 1,047 flops and chains 1 to 7 of 1,052 on
``clk_core``, 88 on ``hclk``, 0 of 256 bits wrong on each), ``XCHECK
PASS``, the SRAMs' early clock (1.234 to 1.493 ns ahead of the registers'
mean of 2.226 ns), the kit separation and map, the per-unit cell table,
the antenna check (the script on A3's GDS, as ``make check-antenna``
runs it) and its case, and ``make handoff`` with its checks: the 427
signal pins clear in the abstract, the netlist and parasitics equal to
sign-off's (largest relative difference 5.0e-06), and the 138 model
figures at most 0.03 ps optimistic against flat timing.

What was not run
================

The kit's extra DRC rules and metal density, as in every release, and
``make mutant-proofs``, whose modules did not change. The antenna check
reads the SRAMs' GDS as the kit ships it, and its figures inside a macro
are only as good as that layout. Run A2 was not signed off.
