=================================================
B1 to B3: clean rebuilds to GDS and first sign-off
=================================================

These runs rebuilt the block from an empty build folder through ``make
final`` at 8 threads, with the grid, scan-name and hold-repair fixes of
F1's follow-up. The RTL was that of 19:05, before the fix that keeps invalid
EV-DO tasks out of a batch.

B1
==

Synthesis gave 51,376 cells. The floorplan hook drew the core at 2,277.60 x
1,425.06 um. Placement met timing (``worst slack max 0.52``). The clock-tree
hook now measures the registers' mean arrival itself (``register mean 2.619
ns over 8038 clock pins``) and clocked the SRAMs 1.205 to 1.286 ns early.
With a hold margin of 0.15 ns in the tree step (``Inserted 1025 hold
buffers``), the repair after global routing took 147 s instead of stalling.
Global routing had no overflow, detailed routing went from 12,011 violations
to 0 in six iterations, and the final report found every supply shape
connected (``PSM-0040 All shapes on net VDD are connected``). The whole
build took 48 minutes.

Sign-off on B1 passed slack at every mode and corner, but the checks that
read the written netlist or SPEF failed: ``Cannot add cell
\srch_early_clock_0_0' because a signal with the same name was already
created``. The hook had given each early clock buffer and its net one name,
which the database allows and Verilog does not. The buffers are now named
apart from their nets. Electrical failed on 32 slew and 37 capacitance pins
around the result SRAM and the peak link.

B3
==

B3 added slew and capacitance margins of 35% to ``repair_design``. It built
in 41 minutes with the same congestion and no router violations, and the
scan shift simulation of its final netlist passed every chain (1,003, 1,005
x 7 and 88 flops, 0 of 256 bits wrong).

.. list-table::
   :header-rows: 1

   * - Check
     - B3
     - Figure
   * - lock, design, size, placement, macros, grid, antenna, routing, parasitics, corners, constrained, clocks, exceptions, power, ir, equiv, lvs
     - PASS
     -
   * - slack
     - FAIL
     - setup func slow -0.412 ns, ``pk_ready`` to ``u_report/pk_data[1]``, 42 of 16,824 endpoints
   * - electrical
     - FAIL
     - 26 pins over slew (3.185 ns for 2.507), 27 over capacitance (382.4 fF for 300) at slow
   * - gatesim
     - FAIL
     - run ``invalid``, the RTL fault fixed since
   * - rtl
     - FAIL
     - 52 of 8,294 registers differ, part of them the dispatcher fixed since, the rest in the delay line
   * - structure, crossings
     - FAIL
     - ``htrans[0]`` unread and 82 crossings unlisted, both listed in the configuration since

Other figures: die 3,326,559 um2, core 3,245,717 um2, 65,052 placed cells
of 1,082,553 um2, utilization 62.1%, 3,192,529 um of wire, power 73.9 mW
(32.9 mW of it clock), static IR drop 0.116%. Setup and hold slack (ns):
func slow -0.412 and +0.235, typical +1.608 and +0.109, fast +2.702 and
+0.022; shift slow +5.503 and +0.235, fast +7.317 and +0.022. Clock skew
0.654 ns, port skew 0.449 ns, clock slew 56.1 ps.

The ``pk_`` pins stand on the east edge below the result SRAM, while the
report logic that drives them is placed north of it, so every peak-link net
runs round the SRAM. Placement estimated 71 to 73 fF on these nets and the
extraction gave 236 to 344 fF, too far apart for the margins to reach. The
same detour loads the result SRAM's output pins, which face south, away from
the report logic. The fix is to bring the ``pk_`` pins level with the report
logic and turn the result SRAM to MX, so that its pins face that logic.

.. image:: b3_routed.png
   :width: 700
