=====================================================
V1 to V5: baseline of release 2.0 and its power split
=====================================================

Run V1 is the baseline of release 2.0: release 1.1's function built from
the sources (commit ddc7573, with the flow of release 1.0 unchanged) by
``make eco`` in the checkout's build folder at 8 threads, from 04:40 to
06:05, and signed off with ``signoff run signoff/srch.toml`` from 06:06 to
06:40. Runs V2 to V5 rebuilt only its clock-tree stage with other
clock-tree settings, at 4 threads each, from V1's placed database.

V1: the baseline
================

Sign-off passed every check but two::

   FAIL  goals        11 of 12 items passed, 0 s
           fail power_mw: 74.014 (at most 62)
   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 5637, recorded as 5567 (within 0.02)
           fail setup_slack_ns: 0.34939, recorded as 0.52101 (within 0.17)
           fail synth_cells: 53511, recorded as 51629 (within 1.03e+03)
   SIGNOFF FAIL srch (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

The record rows are those of release 1.0 (run B10), whose netlist lacks
the 34 flip-flops of release 1.1 and its read multiplexer, so the record
check is expected to fail until the rows are renewed. Setup at slow is
+0.349 ns, hold at fast +0.049 ns, and the workload draws 74.01 mW
(release 1.1 as an ECO: 73.23 mW, run U10).

The split below was written by ``make power-split power_name=V1`` from
sign-off's ``power/instances.tsv`` and ``power/clocks.log``, with the clock
network traced on the final database by ``scripts/clock_network.tcl``. All
figures are at typical (1.2 V, 25 C), in the ``func`` mode, on the
workload's activity, with sign-off's extracted parasitics. The group sums
equal sign-off's figures to 0.01 mW.

.. list-table:: Power by group and kind, run V1 (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network
     - 22.58
     - 10.55
     - 0.00
     - 33.14
   * - Sequential
     - 26.03
     - 1.15
     - 0.01
     - 27.19
   * - Combinational
     - 2.80
     - 6.22
     - 0.01
     - 9.03
   * - Macro
     - 4.65
     - 0.01
     - 0.00
     - 4.66
   * - Total
     - 56.06
     - 17.94
     - 0.02
     - 74.01

The sequential group is mostly the internal power of the flip-flops' clock
pins, which is fixed for every flip-flop that its clock reaches.

.. list-table:: Power by unit without the clock network, run V1 (mW)
   :header-rows: 1

   * - Unit
     - Sequential
     - Combinational
     - Macro
     - Total
   * - Lanes (``u_array/gen_group``)
     - 7.98
     - 4.56
     - 0.00
     - 12.54
   * - Delay line
     - 4.28
     - 0.73
     - 0.00
     - 5.00
   * - Energy unit
     - 2.32
     - 0.70
     - 1.16
     - 4.18
   * - Sample buffer 1x
     - 0.55
     - 0.24
     - 2.72
     - 3.52
   * - Scheduler
     - 3.14
     - 0.01
     - 0.10
     - 3.26
   * - Report
     - 2.78
     - 0.00
     - 0.04
     - 2.83
   * - Port, repair and hold buffers at the top level
     - 0.00
     - 2.27
     - 0.00
     - 2.27
   * - Registers
     - 2.04
     - 0.00
     - 0.00
     - 2.05
   * - Pass-through
     - 1.60
     - 0.04
     - 0.00
     - 1.64
   * - Sample buffer EV-DO
     - 0.51
     - 0.12
     - 0.64
     - 1.26
   * - PN generators
     - 0.81
     - 0.09
     - 0.00
     - 0.90
   * - Sorter
     - 0.42
     - 0.05
     - 0.00
     - 0.47
   * - System time, both
     - 0.54
     - 0.00
     - 0.00
     - 0.54
   * - Array's own cells and repair buffers, AHB slave, core reset
     - 0.21
     - 0.22
     - 0.00
     - 0.42

.. list-table:: Clock network, run V1
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching of the driven nets (mW)
     - Pin load (pF)
     - Wire load (pF)
   * - Tree buffers driving flip-flops (leaves)
     - 1,298
     - 14.23
     - 5.59
     - 31.8
     - 19.0
   * - Tree buffers above the leaves
     - 533
     - 5.99
     - 4.71
     - 30.1
     - 12.6
   * - Dummy loads
     - 656
     - 2.08
     - 0.00
     - 0.0
     - 0.0
   * - Delay buffers of the tree builder
     - 6
     - 0.10
     - 0.04
     - 0.1
     - 0.2
   * - SRAM clock buffers
     - 9
     - 0.16
     - 0.20
     - 0.1
     - 1.2
   * - Clock gates
     - 9
     - 0.02
     - 0.01
     - 0.2
     - 0.0

Every tree buffer is ``sg13g2_buf_16``: 1,831 of them, up to 15 levels
below the port, with 656 dummy loads (99 ``sg13g2_buf_16``, 91
``sg13g2_buf_8`` and 466 inverters) hung on the branches to balance them.
The tree builder chose the cell itself, because the flow gave it no
buffer list (``Root buffer is sg13g2_buf_16``, ``Sink buffer is
sg13g2_buf_16``, ``Characterization used 1 buffer(s) types``). The
leaves' nets carry 31.8 pF of pins, of which the 8,160 flip-flops' clock
pins are 24.0 pF (2.94 fF each) and the rest the inputs of the tree
buffers (17 fF each), and 19.0 pF of wire. The buffers' own internal
power, 20.2 mW, is the largest single part of the block's power: a
``sg13g2_buf_16`` takes about eight times the internal energy of a
``sg13g2_buf_2`` per transition in the typical Liberty.

4,568 of the 8,160 flip-flops sit behind the nine clock gates. The banks
on the free ``clk_core`` tree with the most power are the delay line's
taps (200 flip-flops, 0.48 output changes per cycle, 1.70 mW) and stream
FIFO (256, 0.03, 1.07 mW), the report unit's peak bank (192, below 0.001,
0.83 mW), the two pass-through stages (96 each, 0.50, 0.80 and 0.78 mW)
and the energy unit's stage registers (165, 0.04, 0.77 mW). The output
change rate is a lower bound of the load rate, since a load of an equal
value does not change the output.

Outside the clock network, the repair steps left 6,262 ``sg13g2_buf_1``
(1.04 mW), 343 ``sg13g2_buf_2`` (1.73 mW), 142 ``sg13g2_buf_4``, 134
``sg13g2_buf_8`` (0.46 mW) and 985 hold delay cells (0.33 mW), 3.6 mW in
all.

Expected saving of each lever
=============================

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected saving
     - Basis
     - Taken
   * - 1. Clock network: small buffers, no dummy loads
     - 18.8 mW
     - trials V2 to V4 at the clock-tree stage, below
     - yes, run V6
   * - 2. Data-path repair margins
     - at most 1 mW
     - the repair buffers and hold cells draw 3.6 mW in all, and a smaller
       margin removes only part of them
     - no: lever 1 alone passes the goal with margin, and the 35% slew and
       capacitance margin stands for the result SRAM's pins and the peak
       link's ports, whose extracted wires load them beyond the routing
       estimates
   * - 3. New clock gates on ungated banks
     - about 3 to 5 mW
     - the ungated banks that change in under 5% of cycles draw about
       6.6 mW, mostly their clock pins, which a gate would stop for most
       cycles
     - no: it changes the RTL and brings the mutants of design review P3,
       for a saving that the goal does not need
   * - 4. Operand isolation
     - none
     - no block shows combinational power whose results are discarded; the
       combinational group is 9.0 mW in all, 4.6 mW of it in the lanes,
       whose every result is used
     - no

The savings add up to about 23 mW against the 12.0 mW between V1's 74.0
mW and the goal of 62.0 mW (11.2 mW from release 1.1's 73.2 mW), and
lever 1 alone covers the goal with about 6.8 mW of margin at the
clock-tree stage.

V2 to V5: clock-tree trials
===========================

Each trial ran the flow's clock-tree stage (``do-cts``, with this
project's ``cts_macros.tcl`` and ``post_cts.tcl``) on V1's placed
database with ``CTS_ARGS`` set on the command line, and was measured with
``make stage-power`` on V1's workload activity, with placement parasitics.
The clock cells that V1's simulation did not see take the activity of the
gate or port at the head of their branch. V1's own clock-tree database,
measured the same way, gives the reference. All keep the flow's clusters
of 8 sinks and 100 um between buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers (list, root, leaves)
     - Dummy loads
     - Power (mW)
     - Clock network (mW)
     - Setup / hold after the stage (ns)
     - Clock-pin slew, worst at slow
   * - V1
     - tool's choice: ``sg13g2_buf_16`` everywhere
     - yes
     - 74.3
     - 33.5
     - +0.15 / +0.15
     - 146 ps
   * - V2
     - ``buf_2``, ``buf_4``, ``buf_8``; ``buf_8``; ``buf_2``
     - yes
     - 54.9
     - 14.6
     - +0.22 / +0.15
     - 236 ps
   * - V3
     - ``buf_2``, ``buf_4``, ``buf_8``; ``buf_8``; ``buf_4``
     - yes
     - 57.1
     - 16.4
     - +0.24 / +0.15
     - not measured
   * - V4
     - ``buf_2``, ``buf_4``, ``buf_8``; ``buf_8``; ``buf_4``
     - no (``-dont_use_dummy_load``)
     - 55.5
     - 14.9
     - +0.24 / +0.15
     - 143 ps
   * - V5
     - ``buf_2``, ``buf_4``, ``buf_8``; ``buf_8``; ``buf_2``
     - no
     - stopped
     - stopped
     - hold repair stuck at -0.174 ns
     - not measured

Run V6 built the same clock-tree database as V4 from the committed
configuration: V6's placement is byte for byte V1's, and the two
``4_cts.odb`` files are equal byte for byte, though V4 ran at 4 threads
and V6 at 8.
The power of V1, V3 and V4 at this stage was also measured with run U10's
activity, whose names match only 75% of V1's pins, and gave 74.8, 57.5
and 55.9 mW, the same ranking.

Leaves of ``sg13g2_buf_2`` (V2) saved another 2.2 mW over ``sg13g2_buf_4``
leaves (V3), but their clock-pin slew reached 236 ps at slow with
placement parasitics, against the specification's 150 ps at typical, where
V4 has 143 ps at slow. Without dummy loads (V4) the clock network drew 1.5
mW less than V3, with the same slack after the stage's repair. V5, leaves
of ``sg13g2_buf_2`` without dummy loads, stopped in the stage's hold
repair, which stayed at -0.174 ns on the task queue's address pin
``u_sched/u_queue/u_macro/A_ADDR[2]`` for over 800 iterations, and was
ended; it was not pursued, since its leaves were already ruled out by
their slew.

Fix that followed
=================

Commit 7e3ee97 sets ``CTS_ARGS`` in ``flow/srch/config.mk`` to V4's
settings: the flow's own flags (clusters of 8, 100 um between buffers,
sink clustering, repair of clock nets) with ``-buf_list {sg13g2_buf_2
sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer
sg13g2_buf_4 -dont_use_dummy_load``. Run V6 builds it to GDS.

What was not done
=================

Levers 2 to 4 were estimated from V1 but not tried. The trials were
measured with placement parasitics, not extracted ones, and V2 and V3's
slew and V5's power were not measured further.
