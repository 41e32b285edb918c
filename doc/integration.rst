==========================
Bolzano-SRCH integration
==========================

Bolzano-SRCH is delivered as a flat SG13G2 hard block with its GDS, LEF
abstract, netlist, extracted parasitics, Liberty views and constraints. The
sky130hd netlist of the same RTL is a synthesized reference only. The block
is flat, so its timing at sign-off is already flat and no timing across
levels is needed at the block's level.

Outline and pins
================

The outline is a rectangle of aspect 1.6:1 derived from the synthesized
area at 52% starting utilization (see the specification's floorplan and the
README for the figures of the current run). Signal pins are on Metal3 and
Metal4 and sit on the sides below.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - west
     - ``smp_1x_*`` and ``smp_do_*`` at the mouths of the two sample-buffer
       pin channels, ``dec_in_*`` along the spine between them
   * - east
     - ``dec_out_*`` opposite the spine, ``pk_*`` between the result SRAM and
       the spine
   * - south
     - ``clk_core``, ``rst_core_n``, ``st_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - north
     - AHB-Lite (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``),
       ``irq``, ``hclk``, ``hresetn``, between the pilot-set table and the
       task queue

The soft-symbol bus enters on the west and leaves on the east after exactly
two ``clk_core`` registers, the first at the west edge and the second at the
east edge, so the chip's own stages on either side see a full cycle each.

Supplies
========

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``, which the chip joins from TopMetal2. The block uses no TopMetal2.
Metal5 straps run over every SRAM to its ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins. The static IR-drop limit of 3% of the supply is shared
between the block and the chip's grid, since their drops add, and the
block's part is measured with the TopMetal1 pins as the only sources.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 8.477 ns (117.96 MHz), setup uncertainty 250 ps, hold 50 ps
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk_core``, setup uncertainty
       600 ps, hold 50 ps
   * - ``rst_core_n``
     - asynchronous, active low, at least one ``hclk`` cycle low; released
       inside the block through a two-flop synchronizer
   * - ``hresetn``
     - active low, asserted asynchronously, released synchronously to
       ``hclk`` within the AHB input budget, at least one ``hclk`` cycle low
   * - ``test_mode``, ``scan_en``
     - static 0 in functional mode, 1 in scan shift (both clocks at 40 ns)

The SRAMs' clock pins are fed from early in the block's clock tree, 0.75 to
1.6 ns ahead of the registers' mean arrival at the slow corner, to cover
their input hold.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, so the
chip's clocks to the block and to its neighbours must be balanced to that
arrival. Minimum delays are 0 ns. Every port is modelled with an
``sg13g2_buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``smp_*``
     - ``clk_core``
     - 3.8
     -
   * - ``dec_in_*``
     - ``clk_core``
     - 3.4
     -
   * - ``dec_out_*``
     - ``clk_core``
     -
     - 3.4
   * - ``pk_*``
     - ``clk_core``
     - 3.8
     - 3.8
   * - ``st_*``
     - ``clk_core``
     - 4.2
     -
   * - AHB-Lite, ``irq``, ``hresetn``
     - ``hclk``
     - 11.0
     - 10.0
   * - ``scan_in``, ``scan_out`` (shift only)
     - both, at 40 ns
     - 10.0
     - 10.0

Memories and clock cells of the two kits
========================================

.. list-table::
   :header-rows: 1

   * - Use
     - sky130 reference
     - SG13G2 replacement
   * - sample buffers (4)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
   * - context memories (2)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - results
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - pilot-set table
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0, 64 of 256 words
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
   * - task queue
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - synchronizer and reset-synchronizer stages
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sg13g2_dfrbpq_1``
   * - reset bypass in test mode
     - ``sky130_fd_sc_hd__mux2_1``
     - ``sg13g2_mux2_1``
   * - buffers and inverters on data nets
     - ``sky130_fd_sc_hd__clkbuf_*``, ``sky130_fd_sc_hd__clkinv_*``
     - ``sg13g2_buf_*``, ``sg13g2_inv_*``

Every wrapper keeps the read latency of two cycles in both kits, so both
netlists show the same cycles at the ports. The sky130 memories give their
data after the falling edge, and the SG13G2 ones 5.1 to 6.9 ns after the
rising edge at the slow corner, and in both the data are taken by flops at
the pins one cycle after the memory's clock. The reference is synthesized
only, so it has no clock tree. The SG13G2 tree is built by the flow from
the platform's clock buffers.

The synthesized reference also holds buffers and inverters of the sky130
clock family, which synthesis picks for data nets as it picks any other
cell. The SG13G2 library has no such family, and its plain buffers and
inverters serve there.
``make check-map`` lists the macros (every cell outside
``sky130_fd_sc_hd``), the clock cells (every ``sky130_fd_sc_hd`` cell with
``clk`` in its name) and, by their instance names in the kit wrappers, the
synchronizer stages and the reset bypass of the synthesized reference
netlist. It fails when one of these types is missing from the table, and
also when a row names a type that the netlist does not contain, because the
table describes this netlist and such a row is out of date. On the SG13G2
side, ``make check-netlists`` shows that no sky130 cell is left in the
netlist.

Constraints
===========

The constraints are in ``flow/constraints``: ``srch_func.sdc`` for the
functional mode and ``srch_shift.sdc`` for scan shift, both built on
``srch_common.sdc``. Every exception carries its reason in a comment. The
crossings between ``clk_core`` and ``hclk`` are bounded by
``set_max_delay -ignore_clock_latency`` with the hold check removed, and
never cut by clock groups.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database of the ECO stage. ``srch.gds`` is the streamed layout and
``srch.lef`` its abstract, with the signal pins on Metal3 and Metal4,
whole-layer obstructions on Metal1 to Metal5, and the TopMetal1 straps as
the ``VDD`` and ``VSS`` pins with no obstruction on that layer. ``srch.v``
is the routed netlist without fill cells and antenna diodes, so it serves
timing and simulation but not LVS. The parasitics are extracted with
OpenRCX and the kit's nominal rules. ``srch_slow.spef`` and
``srch_fast.spef`` carry 12% more and 12% less capacitance than
``srch_typ.spef``, and the scale is held in each file's capacitance unit.
``srch_func.sdc`` and ``srch_shift.sdc`` are the two modes' constraints as
written by the timer with all three corners annotated, so each file stands
alone and names the register against which the port budgets are set.
``srch_slow.lib``, ``srch_fast.lib`` and ``srch_typ.lib`` are timing models
of the functional mode, each written with only its own corner loaded,
because a model written with several corners takes the slow clock-to-output
time at the fast corner too. The models leave out the ports' driving cells,
so their clock insertion and clock-to-output times start at the block's
pins, and they carry no derates, which the chip's constraints must supply.
They contain no scan shift timing and no arcs from ``scan_in`` or to
``scan_out``. The abstract's obstructions also cover the signal pins on
Metal3 and Metal4, because the installed OpenROAD writes no cut-outs
around them, and pin access from the chip's router was not tried.
