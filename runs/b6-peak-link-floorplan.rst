=====================================
B6: the result SRAM and the peak link
=====================================

Run B5 failed three sign-off checks around the result SRAM. At the slow
corner 31 pins were over their slew limit and 23 over their capacitance
limit, one peak-link register was clocked 0.506 ns from the mean arrival
(the limit with macros is 0.5 ns), and two clock pins had 169 ps of slew at
the typical corner against 150 ps. Two hold endpoints into the sorter's
result write data missed by 0.030 ns at the fast corner. B5's sign-off
gave::

   FAIL  electrical   ... u_report/u_result/u_capture ... 3.19 ns for 2.507
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.506 ns at u_report/pk_data[28]

The result SRAM stood R0 on the east edge, one halo below the spine, with
its pins facing south, and the ``pk_`` pins were placed below it. The
placer put the report logic (10,346 cells, most of them the 64 slot
headers) between y = 601 and 1,062 um, north of the SRAM, because the
headers are written by the scheduler. Every peak-link net and every read
data bit therefore ran round the SRAM, and the clock tree's leaves that
served the sorter south of the SRAM and the capture flops north of it were
the latest of the block (2.56 ns against a mean of 2.05 ns at slow).

Commit 090f8a3 puts the result SRAM MX in the south-east corner, its pins
facing north, 2.4 um east of the EV-DO context SRAM, and the ``pk_`` pins
on the east edge between the SRAM's halo and the spine. The sorter now
sits directly above the SRAM and the report logic next to the pins
(median y = 775 um, pins at 448 to 506 um). B6 ran the flow from the same
synthesized netlist at 8 threads in 40 minutes, with no global-route
overflow and no router violation, and sign-off then ran its timing and
layout checks (``--only slack,clocks,electrical,sdc,constrained,
exceptions,corners,parasitics,routing,antenna,placement,macros,grid,
power,ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - B5
     - B6
   * - Setup slack, slow (ns)
     - +0.447
     - +0.249
   * - Hold slack, fast (ns)
     - -0.030
     - +0.044
   * - Slew and capacitance misses at slow
     - 31 and 23
     - 0 and 0
   * - Port skew (ns)
     - 0.506
     - 0.184
   * - Clock skew (ns)
     -
     - 0.380
   * - Clock slew at typical (ps)
     - 169.4
     - 118.1
   * - Placed cell area (um2)
     - 1,083,170
     - 1,084,216
   * - Power (mW)
     - 74.1
     - 74.2
   * - Static drop (%)
     - 0.116 (all pins fed)
     - 0.547 (straps fed at both ends)

The worst setup path now runs from the energy unit's system tag
(``u_array/u_energy/sort_system``) into the sorter's output register at
+0.249 ns, which is where the sorter moved. The electrical, clocks and hold
checks failed only because their pending rows had nothing left under
them, and those rows were removed. The drop analysis changed in the same
run: each TopMetal1 strap is now fed only at its two ends. The function
and logic checks and the decks were not run on B6, since the RTL changed
after it.

.. image:: b6_routed.png
   :width: 640
