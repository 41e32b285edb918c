==================================
B10: the closing run, SIGNOFF PASS
==================================

B10 ran ``make signoff`` at 8 threads in a clean clone placed beside the
checkout, so that the lock check found the locked limits and judged them.
The flow stages were built at commit d7f3448, which bounds ``rst_core_n``
without clock latency. Synthesis gave the netlist of run B9 line for line
(51,629 cells). The flow took 36 minutes to the final database and the ECO
stage 16 more, and the ECO stage again had nothing to repair::

   srch eco before: slow setup 0.522 ns, hold 0.221 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.074 ns, hold 0.030 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: 0 register clock pins over 150 ps at typ
   srch eco: 0 nets to route again

Make was stopped after the ECO stage, before its first sign-off, and the
clone took commit 790073e, which changes no input of the flow stages (the
stage digests stayed the same, so make kept every database). It holds the
sky130 reference's synthesis without ``-noabc``, the reference's function
and logic checks, the clock check that reads the flow's configuration, and
the hand-off views with their checks. The sign-off of that commit passed
every check of the SG13G2 level but one::

   PASS  drc          3 of 3 items passed, 910 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 5567, recorded as 5569 (within 0.02)
   SIGNOFF FAIL srch (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

B10's routing put two fewer antenna diodes on the core reset tree than
B8's, which run B9 showed to be the only way in which this count moves.
``signoff run --record`` (bench, size, placement, routing, slack,
exceptions, sdc, power and goals) wrote B10's figures to
``runs/signoff.csv`` at commit e28a244, and ``make signoff`` then ran again
in the same clone, on the same build, at that commit

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 580 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  lvs          14 of 14 items passed, 842 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check was judged, not read as not applicable, because the clone
stands beside the locked limits. ``frozen`` and ``rebuilt`` have nothing
to judge in a block without an ECO patch or a rebuilt view, ``levels``
nothing in a flat block, and ``faults`` no listed fault.

The reference level ran lock, function and logic, every check that a
synthesized netlist allows, on the database that its synthesis writes
(final run)::

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          6 of 6 items passed, 74 s
   PASS  gatesim      22 of 22 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 143 s
   figures: bench_realtime_hypotheses=2302.2 bench_lanes=24 synth_cells=42748
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

Its verdict is PARTIAL because the layout and timing checks are left out
of a level that the requirements leave unrouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - B8
     - B10
   * - Synthesized cells
     - 51,629
     - 51,629
   * - Setup slack, slow (ns)
     - +0.401
     - +0.521
   * - Hold slack, fast (ns)
     - +0.037
     - +0.031
   * - Port skew (ns)
     - 0.216
     - 0.157
   * - Clock skew (ns)
     - 0.475
     - 0.479
   * - Clock slew at typical (ps)
     - 110.0
     - 78.0
   * - Placed cell area (um2)
     - 1,082,740
     - 1,081,883
   * - Wire length (um)
     - 3,115,744
     - 3,118,664
   * - Power (mW)
     - 74.0
     - 73.4
   * - Static drop (%)
     - 0.515
     - 0.513
   * - Excepted endpoints
     - 5,569
     - 5,567

Worst paths
===========

The paths were listed with OpenSTA on sign-off's own export of the final
database and its extracted parasitics of each corner, with the mode's SDC
and one corner loaded, and the worst slack of each list equals sign-off's.
Cells counts each cell's delay into its load, wire the delay from a
driver's pin to the next cell's input, and skew the launch clock's arrival
less the capture clock's (for a port, the arrival of the register against
which its budget is set). All figures in ns.

Setup, func, slow:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Cells (buffers)
     - Wire
     - Skew
   * - ``u_array/u_energy/sort_system``
     - ``u_array/u_sorter/peak_energy[37]``
     - 0.521
     - 7.045 (3.841)
     - 0.091
     - +0.242
   * - ``u_array/u_energy/sort_system``
     - ``u_array/u_sorter/out_peak[50]``
     - 0.526
     - 7.039 (3.841)
     - 0.088
     - +0.245
   * - ``u_array/u_energy/sort_system``
     - ``u_array/u_sorter/out_peak[51]``
     - 0.535
     - 7.028 (3.841)
     - 0.090
     - +0.242
   * - ``u_array/u_energy/sort_system``
     - ``u_array/u_sorter/peak_energy[165]``
     - 0.539
     - 7.029 (3.841)
     - 0.091
     - +0.243
   * - ``u_array/u_energy/sort_system``
     - ``u_array/u_sorter/out_peak[53]``
     - 0.551
     - 7.018 (3.841)
     - 0.089
     - +0.243

Cells dominate every one of them. ``sort_system`` selects the system's set
of four peaks in the sorter (design review R2) and fans out to every bit of
both sets, so repair built a chain of five buffers behind it, and buffers
take 3.8 of the 7.0 ns. The sorter's gated clock branch arrives 0.24 ns
before the energy unit's register, which costs the same again.

Hold, func, fast:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Cells (buffers)
     - Wire
     - Skew
   * - ``st_1x_time[4]``
     - ``u_array/u_systime_1x/load_time[4]``
     - 0.031
     - 0.106 (0.055)
     - 0.000
     - -0.120
   * - ``st_1x_time[0]``
     - ``u_array/u_systime_1x/load_time[0]``
     - 0.053
     - 0.125 (0.063)
     - 0.001
     - -0.120
   * - ``st_1x_time[15]``
     - ``u_array/u_systime_1x/load_time[15]``
     - 0.066
     - 0.136 (0.066)
     - 0.000
     - -0.116
   * - ``smp_1x_valid``
     - ``u_array/u_systime_1x/write_valid``
     - 0.070
     - 0.111 (0.107)
     - 0.013
     - -0.120
   * - ``dec_in_data[90]``
     - ``u_passthru/stage_data[90]``
     - 0.083
     - 0.061 (0.056)
     - 0.070
     - -0.120

Every one is an input port at its minimum delay of 0 ns, which reaches its
register through the input buffer alone. Skew dominates. The budgets are
set against a reference register that the constraints pick near the
registers' mean arrival (0.898 ns at the fast corner, against a mean of
0.945 ns), and these port registers are clocked at 1.018 ns, 0.12 ns later.

Shift, worst of each side:

.. list-table::
   :header-rows: 1

   * - Side
     - Startpoint
     - Endpoint
     - Slack
     - Cells (buffers)
     - Wire
     - Skew
   * - setup, slow
     - ``rst_core_n``
     - ``u_array/u_sorter/out_peak[139]/RESET_B``
     - 3.995
     - 4.064 (3.588)
     - 0.087
     - none (bound without clock latency)
   * - hold, fast
     - ``u_array/u_buffer_do/u_sram_low/u_capture/data[11]``
     - ``u_array/u_buffer_do/u_sram_low/u_capture/data[12]/SCD``
     - 0.098
     - 0.147 (0)
     - 0.001
     - -0.157

The shift mode's setup is bound by the 8.477 ns bound on the core reset
through the bypass, whose buffer tree takes 3.6 of the 4.1 ns. Its hold is
a scan hop between two capture flops of an SRAM, whose capturing flop is
clocked 0.16 ns later.

The next setup margin is in the sorter's select. A register of
``sort_system`` for each set, or placement that keeps the selected bits
near their source, would remove most of the 3.8 ns of buffers, and a clock
gate branch balanced with the energy unit's would return 0.24 ns. The
next hold margin is in the port registers' clock, which arrives 0.12 ns
after the reference register at the fast corner. Balancing the west and
south port registers to it, or one hold buffer at each of those inputs,
would give about 0.1 ns. Neither was needed, since every path meets its limits.

Own checks
==========

The project's own checks ran in both ``make signoff`` runs of this clone
on the final database and netlist, and gave the same results in each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``make check-floorplan``)
     - pass: start utilization 51.93%, 58.68% after placement, aspect 1.598
   * - kit separation (``make check-netlists``)
     - pass: 51,638 SG13G2 and 42,759 sky130 cells, no cell of the other kit
   * - kit map (``make check-map``)
     - pass: 10 macro, clock-cell, synchronizer and bypass types, all mapped
   * - scan shift (``make scan-shift``)
     - pass: 0 of 256 bits wrong on each of the nine chains
   * - four-state reset (``make xcheck``)
     - pass: no control output unknown after reset
   * - SRAM early clock (``make check-clocks``)
     - pass: leads of 1.291 to 1.397 ns (window 0.75 to 1.6 ns), port
       registers within 0.157 ns of the mean
   * - cells per unit (``make check-unit-table``)
     - pass: 51,638 cells, equal to the committed table
   * - hand-off abstract (``make check-lef``)
     - pass: 278 Metal3 and 149 Metal4 signal pins clear by 0.21 um
   * - hand-off netlist and parasitics (``make check-handoff``)
     - pass: netlist equal to sign-off's, every SPEF capacitance within
       5e-6 of sign-off's at each corner

Each check's case failed as it must. ``make handoff`` wrote every view in
the first ``make signoff`` of the clone, from the same database.

What was not run: the kit's extra DRC rules (left out, as at a release),
metal density (left to the chip's fill), and the stricter antenna deck
that the kit's notes describe for the edges of hardened blocks, which a
flat block does not have.

.. image:: b10_routed.png
   :width: 640
