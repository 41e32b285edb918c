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

The table below gives every constraint of the two modes with its reason,
and what the sky130 reference holds. The reference reads
``srch_sky130.sdc``, which holds the functional clocks and test controls
and sources the same common file, and its sign-off configuration repeats
the port budgets, the driver and the load. ``make signoff`` runs no timing
on the reference, which is timed only by the early sign-off run of
``make ci``, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Constraint
     - SG13G2
     - Reason
     - sky130 reference
   * - ``clk_core`` period
     - 8.477 ns in func, 40 ns in shift
     - 96 times the chip rate of 1.2288 Mcps, and the specification's
       shift period
     - 8.477 ns
   * - ``hclk`` period
     - 20 ns in func, 40 ns in shift
     - 50 MHz fabric clock, asynchronous to ``clk_core``, and the same
       shift period
     - 20 ns
   * - Clock uncertainty
     - setup 250 ps on ``clk_core`` and 600 ps on ``hclk``, hold 50 ps on
       both
     - the specification's values, which leave skew out because the clocks
       are propagated at sign-off
     - same
   * - Derates
     - 5% early and late on cell and net delays
     - every SRAM has slow, typical and fast views like the cells, so one
       derate covers both
     - same, and 10% each way on the SRAMs, which have a typical view only
   * - Input driver
     - ``sg13g2_buf_4`` on every input, clocks included
     - port model of the interface
     - ``sky130_fd_sc_hd__buf_4``
   * - Output load
     - 20 fF
     - port model of the interface
     - same
   * - Fanout limit
     - 8
     - the SG13G2 Liberty's default limit, which sign-off holds on every
       net, clock nets included
     - same, although the sky130hd Liberty sets none
   * - ``test_mode``, ``scan_en`` in func
     - case analysis 0
     - both are held low in functional operation
     - same, and the reference has no scan chains
   * - ``test_mode``, ``scan_en`` in shift
     - case analysis 1
     - the flops take their scan input, the clock gates are open and the
       reset synchronizers are bypassed
     - no shift mode
   * - ``smp_*``
     - 3.8 ns in at ``clk_core``
     - sample ports, the specification's budget
     - same
   * - ``dec_in_*``, ``dec_out_*``
     - 3.4 ns in and out at ``clk_core``
     - soft-symbol bus, registered at the west edge and again at the east
       edge, the specification's budget
     - same
   * - ``pk_*``
     - 3.8 ns in (``pk_ready``) and out at ``clk_core``
     - peak link, the specification's budget
     - same
   * - ``st_*``
     - 4.2 ns in at ``clk_core``
     - system-time loads, the specification's budget
     - same
   * - AHB-Lite, ``irq``
     - 11.0 ns in and 10.0 ns out at ``hclk``
     - the specification's budgets for the fabric
     - same
   * - ``hresetn``
     - 11.0 ns in at ``hclk``
     - released synchronously to ``hclk`` and clears the AHB slave
       directly, so recovery and removal are timed at ``hclk``
     - same
   * - ``scan_in``, ``scan_out``
     - 10 ns in and out in shift, chains 0 to 7 at ``clk_core`` and chain
       8 at ``hclk``, and false paths in func
     - 10 ns of the 40 ns shift period, and the chains shift only in shift
     - same delays and no false paths, which nothing needs because
       ``scan_in`` drives nothing and ``scan_out`` is tied low
   * - ``rst_core_n``
     - max delay 8.477 ns from the port without clock latency, no hold
       check
     - asserted asynchronously and released through the two-flop reset
       synchronizer, so one core period bounds its wires (in shift the
       bypass takes it to every core flop under the same bound)
     - same
   * - Crossings, both ways
     - max delay 8.477 ns without clock latency, no hold check
     - the toggles pass three-flop synchronizers and the data they qualify
       are held for at least three cycles of the receiving clock, so one
       core period bounds the skew between the bits. Hold has no meaning
       between asynchronous clocks.
     - same
   * - ``hresetn`` to ``clk_core``
     - max delay 19.477 ns without clock latency, no hold check
     - the 11 ns input budget plus one core period, so the wire to the
       core's synchronizer gets the bound of the other crossings
     - same
   * - Functional ports in shift
     - false paths from the sample, soft-symbol, peak-link, system-time
       and AHB-Lite inputs, to every functional output, and from
       ``hresetn`` to ``hclk``
     - ``scan_en`` deselects every functional data pin, nothing samples
       the outputs, and the fabric issues no transfer and holds
       ``hresetn`` high
     - no shift mode

The flow reads ``srch_flow.sdc``, which sources ``srch_func.sdc`` with the
test controls left free, so that repair also sees the shift paths and the
reset bypass. It removes only the setup check of the scan ports, because
the 40 ns shift budget would be a false miss at the functional period.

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
