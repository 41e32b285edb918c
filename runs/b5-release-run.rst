=====================================================
B5: the frozen RTL to GDS and sign-off
=====================================================

B5 rebuilt the block at 8 threads from a clean clone of commit cb3693a,
with the frozen RTL of 1e139e2, the fixed outline and the clock-tree hook
that takes the SRAMs' early clocks from the ``clk_core`` tree only. Every
SRAM now hangs on a ``clk_core`` net::

   srch cts: u_array/u_buffer_do/u_sram_low/u_macro from clk_core_regs, 1.256 ns ahead

The eight others lie between 1.225 and 1.289 ns ahead of the registers'
mean arrival of 2.556 ns at the slow corner. The sign-off command ran
every check but the decks in one run (``--only
function,logic,timing,layout,project --record``), and the decks in a second
run that did not finish in the session. ``runs/signoff.csv`` holds that
run's figures, written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - design, size, bench, coverage, mutants, gatesim, equiv, structure, crossings, placement, macros, grid, antenna, parasitics, corners, constrained, exceptions, power, ir, goals
     - PASS
     - bench 15 of 15, gatesim 22 of 22, coverage 99.8% and 99.2%, mutants 27 of 30 and 20 of 20, power 74.1 mW, ratio 0.9992
   * - slack
     - FAIL
     - setup +0.447 ns at every mode and corner; hold -0.030 ns at the fast corner, 2 endpoints (``u_array/u_sorter/out_peak`` to ``res_wr_data``)
   * - clocks
     - FAIL
     - port skew 0.506 ns for 0.5 at ``u_report/pk_data[28]``; clock slew 169.4 ps for 150 at 2 of 8,126 pins at typical
   * - electrical
     - FAIL
     - at slow, 31 pins over slew (3.19 ns for 2.507) and 23 over capacitance (365.9 fF for 300), all at the result SRAM and the peak link
   * - rtl
     - FAIL
     - 1,143 of 8,251 registers and 96 of 2,210 macro inputs differ in the random runs; not explained yet
   * - sdc
     - OPEN
     - ``hresetn`` input budget missing from the locked limits
   * - drc, lvs
     - not finished
     -

Figures: 51,391 synthesized cells, die 3,326,560 um2 and core 3,245,717 um2
(2,277.60 x 1,425.06 um), 1,083,170 um2 of placed cells, 3,147,770 um of
wire. The project's own checks passed on this build: the floorplan check
(start utilization 51.94%, aspect 1.598, chains of 1,003, 1,005 x 7 and 88
flops), the netlist check of both kits, the scan shift simulation (0 of 256
bits wrong on every chain) and the four-state reset check; each failing
case failed as it must. At this commit ``make signoff`` pointed the scan
shift at the placed database and the four-state check at the synthesized
netlist, not at the final ones. Both checks read the final database and
netlist from run B7 on.

.. image:: b5_routed.png
   :width: 640

The electrical and port-skew misses share one cause. The ``pk_`` pins stand
on the east edge below the result SRAM and the SRAM's pins face south,
while the placer put the report logic north of the SRAM, so the peak-link
nets and the SRAM's read data run round it. The next floorplan puts the
``pk_`` pins level with the report logic and turns the result SRAM to MX.
