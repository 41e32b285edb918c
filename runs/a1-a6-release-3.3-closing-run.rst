======================================
A1 to A6: closing runs of release 3.3
======================================

Release 3.3 lays release 3.2's RTL out anew with an antenna diode beside
every SRAM input and beside every gate that an SRAM drives (design review,
finding H1; specification, section Antenna diodes at the SRAMs). The RTL,
constraints, floorplan, islands and every other setting are those of
release 3.2. Each run ran ``make eco`` at the pinned 8 threads from an
empty build folder, and each final GDS that is named below was measured
with ``scripts/check_antenna.py``, the kit's antenna deck with a diode
counted on a layer only where the metal up to that layer joins it to the
gate, on the whole GDS with the SRAMs' own layout. A5 was signed off with
``signoff run signoff/srch.toml --record`` and then ``--release`` (SIGNOFF
PASS, 30 passed, record 18 of 18), and A6 rebuilt it in a second clean
clone.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Outcome
   * - A1
     - release 3.2 (commit af3d457) rebuilt; its repair stage was run
       again with release 3.2's own scripts after a first pass had read a
       script edited during the run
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
     - a clone of commit 783ecee
     - the antenna check passes with no marker; SIGNOFF PASS (setup
       +0.440 ns, hold +0.034 ns, 55.84 mW), own checks passed; not
       repeatable (A4)
   * - A4
     - ``make signoff`` in a clean clone of commit 245dc4f, whose flow
       inputs are those of A3
     - placed differently from A3 from the diodes on, and reached the
       repair stage with setup +0.492 ns and hold +0.066 ns against A3's
       +0.440 and +0.031; stopped during its sign-off
   * - A5
     - a clone of commit 2323c86, the diodes' pins in a fixed order
     - the antenna check fails on the two gates of one input, the
       port net ``dec_in_data[88]`` at 204.6 on Metal3 (a miss); SIGNOFF
       PASS; own checks otherwise passed; closing run of release 3.3
   * - A6
     - ``make eco`` in a second clean clone of commit 2323c86, side by
       side with A5
     - the same final netlist and DEF as A5, byte for byte, and the same figures in its flow log

A3 took the SRAM pins in the order of their database handles, which are
memory addresses and change from one session to the next, so the order,
names and sites of the diodes did too. Two sessions of the old script on
A3's resized placement added 842 diodes each, on different sites; with
commit 2323c86 two sessions added the same 844 diodes at the same sites
on the same nets.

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
Metal3, 202.3. In A3 the check printed no gate::

   antenna: 0 gates over the rules in .../eco/6_final.gds, 0 markers

In A5 it printed the same input again::

   FAIL: gate at (104.780, 631.850) um in srch: Ant.b_Metal3, ratio 204.6
   FAIL: gate at (104.780, 633.815) um in srch: Ant.b_Metal3, ratio 204.6
   antenna: 2 gates over the rules in .../eco/6_final.gds, 10 markers

These are the two gates of ``hold29376/A``, the hold buffer on the input
port net ``dec_in_data[88]``. The port nets have no diode of their own in
any run, since the block's ports are not SRAM pins, so this net's ratio
follows its route: 204.0 in A1, 202.3 in A2, under the limit in A3 and
204.6 in A5. Every SRAM net is under the limit in A3 and A5.

Diodes
======

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - A2
     - A3
     - A5 and A6
   * - Placement, before detailed placement: diodes added
     - 842 (883 pins)
     - 840 (883 pins)
     - 844 (883 pins)
   * - Tree step: moved to new nets after hold repair, added
     - 115, 13
     - 131, 12
     - 117, 14
   * - Tree step: nets over the fanout limit only by their diodes, kept
       from the repairs of global routing
     - none (not yet in the flow)
     - 29
     - 30
   * - Global routing's ``repair_design``: fanout violations, buffers
     - 30, 55 in 77 nets
     - 0, 17 in 48 nets
     - 0, 15 in 44 nets
   * - Repair stage: moved, added
     - 35, 9
     - 0, 6
     - 1, 3
   * - Repair stage: farthest diode from its pin's place, beyond 40 um
     - 396.4 um, 6 pins
     - 52.4 um, 3 pins
     - 44.8 um, 2 pins

A pin's place is the point on the macro's edge at the pin, or the load
cell's origin, so an SRAM pin's own diode stands at least the 20 um halo
away. In A5's final database there are 861 ``srch_diode`` cells, 64
diodes of the flow's antenna repair (release 3.2, A1: 56) and the 420 of
the spare-cell islands. A trial on release 3.2's placed database that put
the diodes in after detailed placement, where legalization could only
move the diodes, left 226 of 835 more than 30 um and 68 more than 50 um
from their pins, which is why the flow fixes them before it.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimates)
     - A3
     - A5 and A6
   * - Synthesized cells
     - 56,521, as release 3.2
     - 56,521
   * - Setup after global routing, before and after its repair
     - -0.364 / +0.086 ns
     - -0.036 / +0.052 ns
   * - Global-route overflow
     - 0
     - 0
   * - Detailed routing violations at the end
     - 0
     - 0
   * - Repair stage, setup and hold before (slow, fast)
     - +0.439 / +0.033 ns
     - +0.210 / -0.049 ns
   * - Repair stage, setup and hold after (slow, fast)
     - +0.440 / +0.031 ns
     - +0.212 / +0.063 ns

In A5 the repair stage found the tie net ``spare_181_low`` open in
extraction and let island 181's tie cells trade places (A3: island 38),
repaired hold at fast with one buffer, and routed 10 nets again. A5 and
A6 wrote the same final netlist and DEF, byte for byte, and the same
figures in every step of the flow log.

Sign-off
========

``signoff run signoff/srch.toml --record`` on A5 printed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=56512 die_area_um2=3.3266e+06 core_area_um2=3.2457e+06 cell_area_um2=1.1498e+06 wire_length_um=3.3062e+06 power_mw=55.944 period_ns=8.477 setup_slack_ns=0.21205 hold_slack_ns=0.063274 timed_endpoints=39544 exceptions=23 excepted_endpoints=5727 max_delays_ns=27.954 realtime_hypothesis_ratio=0.99922
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Z3, release 3.2
     - A3
     - A5, release 3.3
   * - Power at the workload, typical, ``func``
     - 55.77 mW
     - 55.84 mW
     - 55.94 mW
   * - of which clock network, sequential, combinational, macros
     - 14.77, 27.74, 8.64, 4.63 mW
     - 14.77, 27.72, 8.72, 4.63 mW
     - 14.88, 27.75, 8.69, 4.63 mW
   * - Setup, ``func``, slow
     - +0.225 ns
     - +0.440 ns
     - +0.212 ns
   * - Hold, ``func``, fast
     - +0.071 ns
     - +0.034 ns
     - +0.063 ns
   * - Hold, ``shift``, fast
     - +0.086 ns
     - +0.090 ns
     - +0.063 ns
   * - Port register skew, ``func``, slow
     - 0.391 ns
     - 0.220 ns
     - 0.258 ns
   * - Clock-pin slew
     - 94.2 ps
     - 101.6 ps
     - 75.0 ps
   * - Static IR drop
     - 0.427%
     - 0.400%
     - 0.420%
   * - Cell area
     - 1,146,040 um2
     - 1,150,060 um2
     - 1,149,760 um2
   * - Wire length
     - 3,297,490 um
     - 3,308,390 um
     - 3,306,190 um

The worst setup path runs in the energy unit, from ``drain_active`` into
``group_i[0][18]`` (+0.212 ns), and
the worst hold path at fast from the EV-DO sample buffer's capture
register ``u_sram_high/u_capture/data[3]`` into the scan input of
``u_sram_low/u_capture/data[4]`` (+0.063 ns in both modes), as excerpted
in ``a5_worst_paths.txt``. The largest port register deviation is 0.258
ns, at ``u_array/u_systime_1x/write_data[7]``. The cell area grows by
3,720 um2 over Z3: the 861 diodes take 4,687 um2 (5.44 um2 each), and the
other cells 967 um2 less. A3 and A5 differ only in the diodes' order,
which moved the placement, so their figures show how much a new placement
alone moves them. Sign-off's antenna check passed on every release, since it
reads the SRAMs only through their abstracts.

Own checks
==========

On A5's build every own check passed but the antenna check, and each
failing case failed as it must: floorplan, scan and islands on the
placed and final databases (210 islands, no spare in use, farthest logic
cell 91.1 um placed and final from an island, utilization 62.69% placed
and 64.17% final), the scan shift (chain 0 of 1,047 flops and chains 1 to
7 of 1,052 on ``clk_core``, 88 on ``hclk``, 0 of 256 bits wrong on
each), ``XCHECK PASS``, the SRAMs' early clock (1.260 to 1.523 ns ahead of
the registers' mean of 2.270 ns), the kit separation and map, the
per-unit cell table, the antenna check's case, and ``make handoff`` with
its checks: the 427 signal pins clear in the abstract, the netlist and
parasitics equal to sign-off's (largest relative difference 5.0e-06), and
the 138 model figures at most 0.03 ps optimistic against flat timing. The antenna check on A5's GDS (the script, as
``make check-antenna`` runs it) failed on the two gates of
``hold29376/A``, on the input port net ``dec_in_data[88]``, at (104.780,
631.850) um, Ant.b on Metal3, 204.6 against 200; it is listed as a miss
(README, section Status).

What was not run
================

The kit's extra DRC rules and metal density, as in every release, and
``make mutant-proofs``, whose modules did not change. The antenna check
reads the SRAMs' GDS as the kit ships it, and its figures inside a macro
are only as good as that layout. Runs A2 and A4 were not signed off, and
A6 was compared with A5 in its flow log, netlist and DEF, not signed off
on its own.
