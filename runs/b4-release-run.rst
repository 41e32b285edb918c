=====================================================
B4: make signoff on the frozen RTL, stopped
=====================================================

B4 ran ``make signoff`` at 8 threads from a clean clone of commit 1238d00,
the first with the frozen RTL of 1e139e2. Synthesis gave 51,391 cells
(1,725,905 um2 with the macros), and the flow reached the GDS. The
clock-tree hook clocked eight SRAMs 1.23 to 1.30 ns ahead of the registers'
mean arrival, but it reported::

   srch cts: u_array/u_buffer_do/u_sram_low/u_macro from clknet_4_11__leaf_hclk, 0.980 ns ahead

Its search for an ungated upstream tree net walked up through buffers to
any port, so a leaf net of the ``hclk`` tree qualified. The sign-off run
found the fault three ways:

- equiv: ``2 of 2210 macro inputs differ from the synthesised netlist:
  u_array.u_buffer_do.u_sram_low.u_macro/A_CLK, .../B_CLK``.
- gatesim: seven runs on the final netlist fail with EV-DO reports that do
  not match the model (``report system 1 entry 8 slot 1 start 2 does not
  match the model``), from every start. Every run passes on the synthesized
  netlist.
- power and ir could not run, since their workload fails on the final
  netlist.

The hook now accepts only nets that buffers lead up to the ``clk_core``
port. The run was stopped before the decks, and B5 rebuilds with the fix.

The other results of B4, before it was stopped:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - design, size, bench, coverage, mutants, placement, antenna, grid, parasitics, corners, macros, constrained, exceptions
     - PASS
     -
   * - slack
     - PASS
     - 39 of 39 items at every mode and corner
   * - electrical
     - FAIL
     - slow: 26 pins over slew (``u_report/u_result/u_capture``, 3.095 ns for 2.507), 24 over capacitance (``pk_`` output buffers, 389.4 fF for 300)
   * - clocks
     - FAIL
     - port skew 0.503 ns for 0.5 (``u_report/pk_data[28]``), clock slew 164.9 ps for 150 at typical on 2 of 8,126 pins
   * - structure, crossings
     - FAIL
     - the clone predates the configuration that lists ``htrans[0]`` and the crossings
   * - sdc
     - OPEN
     - ``hresetn`` input budget (pending)

The scan shift simulation passed on the final netlist (chains of 1,003,
1,005 x 7 and 88 flops, 0 of 256 bits wrong on each), and so did the
four-state reset check (no control output unknown at 242 samples).

.. image:: b4_routed.png
   :width: 640
