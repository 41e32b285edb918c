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

Release 1.1: the ECO eco1
=========================

Release 1.1 adds the read-only ``PREEMPTS`` register at 0x0038, a 32-bit
count of the EV-DO rounds whose first pass reaches the array while a 1x
task is in flight, cleared by ``rst_core_n``, and ``CAPABILITY`` reads
version 2 (specification, section Preemption count; interface
specification, Registers). Ports, pins, outline, supplies and constraints
are those of release 1.0, so the chip's view of the block changes only in
its timing inside. The figures here come from run U10 and its sign-off
(``runs/u7-u10-eco1.rst``) against run R3, release 1.0 rebuilt.

What changed
------------

The change is made as an ECO on release 1.0's routed database. The
patched RTL adds 34 flip-flops: the dispatcher's round flag and its
registered event, and the count in ``srch_regs``, whose read multiplexer
takes word 14, with the decode of word 14 in ``srch_ahb``. The patched RTL
is synthesized alone, and the fan-in cones of every new and changed
register are copied from that netlist into the routed database: the new
registers, the core's read-data hold ``cross_rdata``, and the AHB slave's
registers behind the decode. The start cells that the copied cones no
longer need are swept. The new flops are clocked from ungated ``clk_core``
leaves with room under the fanout limit of eight, never from a gated
branch or an SRAM's leaf, are scan flops, and are stitched into the
nearest ``clk_core`` chains, which now hold 1,003 to 1,022 flops
(release 1.0: 1,003 to 1,005). The new cells are sized on extracted wires,
the nets that broke the antenna rule get 26 diodes, release 1.0's repair
script repairs and routes the result, and one long net of the read
multiplexer gets a buffer for its slew.

As the frozen check of sign-off counts them against release 1.0's
database: 1,214 cells added, 552 removed, none resized or moved, and 2,932
nets rerouted, since the router also moved neighbouring wires. No start
cell moved. Sign-off's netlist has 53,511 cells (release 1.0: 51,629) and
a cell area of 1,090,396 um2 (1,081,880), at 62.3% of the core.

Timing before and after
-----------------------

Worst slack of each check in each mode and corner, release 1.0 (run R3)
against release 1.1 (run U10), both from sign-off with 5% derates,
printed by ``scripts/slack_table.py`` from the two runs' reports. The
corners are the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
fast (1.32 V, -40 C) libraries.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Before (ns)
     - After (ns)
     - Change (ns)
   * - setup
     - func
     - slow_1p08V_125C
     - +0.521
     - +0.252
     - -0.269
   * - hold
     - func
     - slow_1p08V_125C
     - +0.219
     - +0.234
     - +0.015
   * - recovery
     - func
     - slow_1p08V_125C
     - +3.641
     - +2.002
     - -1.639
   * - removal
     - func
     - slow_1p08V_125C
     - +0.857
     - +0.857
     - +0.000
   * - output_setup
     - func
     - slow_1p08V_125C
     - +1.922
     - +1.929
     - +0.006
   * - output_hold
     - func
     - slow_1p08V_125C
     - +0.434
     - +0.433
     - -0.001
   * - setup
     - func
     - typ_1p20V_25C
     - +2.241
     - +2.244
     - +0.003
   * - hold
     - func
     - typ_1p20V_25C
     - +0.107
     - +0.124
     - +0.017
   * - recovery
     - func
     - typ_1p20V_25C
     - +5.427
     - +4.473
     - -0.954
   * - removal
     - func
     - typ_1p20V_25C
     - +0.502
     - +0.502
     - -0.000
   * - output_setup
     - func
     - typ_1p20V_25C
     - +3.118
     - +3.123
     - +0.004
   * - output_hold
     - func
     - typ_1p20V_25C
     - +0.251
     - +0.251
     - +0.000
   * - setup
     - func
     - fast_1p32V_m40C
     - +3.073
     - +3.075
     - +0.002
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.031
     - +0.043
     - +0.012
   * - recovery
     - func
     - fast_1p32V_m40C
     - +6.438
     - +5.901
     - -0.537
   * - removal
     - func
     - fast_1p32V_m40C
     - +0.316
     - +0.316
     - -0.000
   * - output_setup
     - func
     - fast_1p32V_m40C
     - +3.795
     - +3.798
     - +0.003
   * - output_hold
     - func
     - fast_1p32V_m40C
     - +0.148
     - +0.148
     - +0.000
   * - setup
     - shift
     - slow_1p08V_125C
     - +6.053
     - +6.055
     - +0.002
   * - hold
     - shift
     - slow_1p08V_125C
     - +0.343
     - +0.234
     - -0.109
   * - recovery
     - shift
     - slow_1p08V_125C
     - +3.995
     - +2.236
     - -1.759
   * - output_setup
     - shift
     - slow_1p08V_125C
     - +27.350
     - +27.355
     - +0.005
   * - output_hold
     - shift
     - slow_1p08V_125C
     - +0.555
     - +0.550
     - -0.004
   * - setup
     - shift
     - typ_1p20V_25C
     - +6.980
     - +6.981
     - +0.001
   * - hold
     - shift
     - typ_1p20V_25C
     - +0.190
     - +0.124
     - -0.065
   * - recovery
     - shift
     - typ_1p20V_25C
     - +5.746
     - +4.716
     - -1.030
   * - output_setup
     - shift
     - typ_1p20V_25C
     - +28.197
     - +28.214
     - +0.017
   * - output_hold
     - shift
     - typ_1p20V_25C
     - +0.310
     - +0.307
     - -0.002
   * - setup
     - shift
     - fast_1p32V_m40C
     - +7.492
     - +7.492
     - +0.000
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.098
     - +0.043
     - -0.055
   * - recovery
     - shift
     - fast_1p32V_m40C
     - +6.758
     - +6.153
     - -0.605
   * - output_setup
     - shift
     - fast_1p32V_m40C
     - +28.669
     - +28.678
     - +0.009
   * - output_hold
     - shift
     - fast_1p32V_m40C
     - +0.169
     - +0.168
     - -0.001

Setup at slow lost 0.269 ns: the worst path now runs from
``u_regs/cmd_addr[7]`` through the new read multiplexer to
``u_regs/cross_rdata[19]``. The worst hold, +0.043 ns at fast in both
modes, is now the scan link into the new flop ``u_regs/preempts[0]``.
The port registers' skew is 0.143 ns at slow (release 1.0: 0.157 ns), the
clock-pin slew 78 ps at typical, and the SRAMs' early clock is given in
the release record (``make check-clocks`` at commit aee8977). Static IR drop
is 0.514% and the workload's power 73.2 mW.

Release 2.0: power recovery
===========================

Release 2.0 carries release 1.1's function and ports, pins, outline,
supplies and constraints, and is laid out anew from the sources with a
smaller clock tree (specification, section Clocking, reset and test). The
figures here come from run V6 (``runs/v6-release-2.0-closing-run.rst``)
against run V1, the same sources laid out with release 1.1's tree, both
from sign-off.

.. list-table::
   :header-rows: 1

   * - What the chip sees
     - Release 1.1 (U10)
     - Release 2.0 (V6)
   * - Power at the workload, typical, ``func``
     - 73.2 mW
     - 55.3 mW
   * - Clock network's share of it
     - 32.9 mW
     - 14.6 mW
   * - Mean clock arrival at the registers, slow, fast
     - 2.16, 0.96 ns (V1)
     - 2.29, 0.96 ns
   * - Port register skew, slow
     - 0.143 ns
     - 0.219 ns
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.292 to 1.401 ns
     - 1.225 to 1.456 ns
   * - Static IR drop
     - 0.514%
     - 0.402%

The tree is deeper and its buffers weaker, so the clock reaches the
registers about 0.13 ns later at slow. The port budgets count from the
registers' mean arrival, so the constraints do not change, but every
clock-to-output and setup figure of the Liberty models moves with that
latency: the chip must take the release 2.0 models and its parasitics,
never those of release 1.x, for this netlist. Setup at slow is +0.298 ns
and hold at fast +0.046 ns inside the block.

Release 2.1: spare-cell islands
===============================

Release 2.1 carries release 2.0's function, RTL, ports, pins, outline,
supplies and constraints, and is laid out again with 210 islands of spare
cells, so that later changes of the function can be made on the release
2.1 base in the metal layers alone (specification, section Spare-cell
islands). The figures here come from its closing run W1 and that run's
sign-off and own checks.

Every island holds the 18 cells below, each named ``spare_INDEX_ROLE``
with an index from 0 to 209, and two tie nets, ``spare_INDEX_low`` and
``spare_INDEX_high``, which its tie cells drive. Every other output is
left open.

.. list-table::
   :header-rows: 1

   * - Roles
     - Cell
     - Inputs
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - low
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_2``
     - low
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_2``
     - low
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - low
   * - ``mux``, ``xor``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - low
   * - ``buf``, ``delay``
     - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - low
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - low
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - none, they drive ``spare_INDEX_low`` and ``spare_INDEX_high``

The gates, the tie cells, the diodes and the tie nets are ``dont_touch``
in the block's database. The flops are not, because the clock-tree
builder stops on a ``dont_touch`` flop, and their clock, tied low, keeps
them off the tree. The scan chains are stitched before the islands are
placed, so the 420 unused spare flops are on no chain, and the floorplan
and scan-shift checks leave each of them out of the chain count by name.
In run Z3, chain 0 holds 1,047 flops and chains 1 to 7 hold 1,052 each on
``clk_core``, and chain 8 holds 88 on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run W1
   * - Cells in the islands
     - 3,780, with 61,345 um2 of cell area, 5.9% of release 2.0's cell
       area of 1,039,809 um2
   * - Cell area of the block (sign-off)
     - 1,100,580 um2
   * - Power of the spares at the workload (sign-off's
       ``power/instances.tsv``)
     - 0.74 uW, leakage only
   * - Farthest logic cell from the centre of its nearest island
     - 91.7 um in a straight line, in the placed and in the final database

The spares are in ``srch.gds`` and ``srch.v``, and their tie nets in the
SPEF. In the netlist each spare but the tie cells is an instance of its
master with every input on its island's tie net and no output connected,
for example::

  sg13g2_nand2_2 spare_7_nand0 (.A(spare_7_low),
     .B(spare_7_low));

The ``dont_touch`` marks stay in the block's database, and neither the
netlist nor the constraints carry them. No spare has a path to or from a
port, so the Liberty models, whose arcs run between ports, are not
affected by them, and no spare name occurs in the models, constraints or
abstract of W1, X1, Y2 or Z3.

The figures that the chip sees compare with release 2.0's as below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and ``make check-clocks``)
     - Release 2.0 (V6)
     - Release 2.1 (W1)
   * - Power at the workload, typical, ``func``
     - 55.26 mW
     - 55.30 mW
   * - Setup, ``func``, slow
     - +0.298 ns
     - +0.460 ns
   * - Hold, ``func``, fast
     - +0.046 ns
     - +0.048 ns
   * - Mean clock arrival at the registers, slow
     - 2.291 ns
     - 2.252 ns
   * - Port register skew, slow
     - 0.219 ns
     - 0.175 ns
   * - Clock-pin slew at typical
     - 124 ps
     - 129.9 ps
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.225 to 1.456 ns
     - 1.167 to 1.445 ns
   * - Static IR drop
     - 0.402%
     - 0.408%

The clock-to-output and setup figures of the Liberty models move with the
registers' clock arrival, so the chip must take release 2.1's models and
parasitics with its netlist, never those of an earlier release.

Release 3.0: two RTL mends
==========================

Release 3.0 mends two faults of release 2.1's RTL and is laid out anew with
release 2.1's flow, hooks and spare-cell islands. Its ports, pins, outline,
supplies and constraints are those of release 2.1, and it replaces release
2.1 as the base for later changes in the metal layers alone. A register
read whose acknowledge has reached the AHB slave before a core reset now
returns the value read, because the core's read-data hold is no longer
cleared by a reset. The sweeper passes over a push to a full queue and
reads one table entry a cycle, and a full queue of one system no longer
holds back the pushes of the other (specification, sections Sweeper and
Clocking, reset and test). The figures here come from its closing run X1
(``runs/x1-release-3.0-closing-run.rst``), that run's sign-off and ``make
check-clocks``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and ``make check-clocks``)
     - Release 2.1 (W1)
     - Release 3.0 (X1)
   * - Power at the workload, typical, ``func``
     - 55.30 mW
     - 58.96 mW
   * - Setup, ``func``, slow
     - +0.460 ns
     - +0.529 ns
   * - Hold, ``func``, fast
     - +0.048 ns
     - +0.020 ns
   * - Mean clock arrival at the registers, slow
     - 2.252 ns
     - 2.259 ns
   * - Port register skew, slow
     - 0.175 ns
     - 0.211 ns
   * - Clock-pin slew at typical
     - 129.9 ps
     - 132.4 ps
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.167 to 1.445 ns
     - 1.220 to 1.446 ns
   * - Static IR drop
     - 0.408%
     - 0.402%

The power rises by 3.66 mW, because the sweeper now reads the pilot-set
table in every cycle that it runs, and the table's macro draws 3.83 mW at
the workload (sign-off's ``power/instances.tsv``). The worst hold path at
fast runs from the input ``st_1x_time[11]`` into the 1x system-time
register. The clock-to-output and setup figures of the Liberty models move
with the registers' clock arrival, so the chip must take release 3.0's
models and parasitics with its netlist, never those of an earlier release.

Release 3.1: the sweeper mended again
=====================================

Release 3.1 mends the sweeper of release 3.0 and is laid out anew with the
same flow, hooks and spare-cell islands. Its ports, pins, outline,
supplies and constraints are those of release 3.0, and it replaces release
3.0 as the base for later changes in the metal layers alone. Each system
has a sweep position of its own, a sweeper push to a full queue waits for
room instead of being passed over, and ``SWEEPS`` counts a sweep once both
positions have completed it (specification, section Sweeper). Software
sees each pilot searched at the rate of its set with the queues full, and
the interrupts and registers are otherwise unchanged. The figures here
come from its closing run Y2 (``runs/y1-y2-release-3.1-closing-run.rst``),
that run's sign-off and ``make check-clocks``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and ``make check-clocks``)
     - Release 3.0 (X1)
     - Release 3.1 (Y2)
   * - Power at the workload, typical, ``func``
     - 58.96 mW
     - 56.23 mW
   * - Setup, ``func``, slow
     - +0.529 ns
     - +0.228 ns
   * - Hold, ``func``, fast
     - +0.020 ns
     - +0.037 ns
   * - Mean clock arrival at the registers, slow
     - 2.259 ns
     - 2.259 ns
   * - Port register skew, slow
     - 0.211 ns
     - 0.224 ns
   * - Clock-pin slew at typical
     - 132.4 ps
     - 141.6 ps
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.220 to 1.446 ns
     - 1.221 to 1.451 ns
   * - Static IR drop
     - 0.402%
     - 0.381%

The power falls by 2.72 mW, because the pilot-set table is no longer read
while both queues are full. The worst hold path at fast runs from the
input ``st_1x_time[10]`` into the 1x system-time register. The
clock-to-output and setup figures of the Liberty models move with the
registers' clock arrival, so the chip must take release 3.1's models and
parasitics with its netlist, never those of an earlier release.

Release 3.2: the sweep time mended
==================================

Release 3.2 mends the sweep time of release 3.1 and is laid out anew with
the same flow, hooks and spare-cell islands. Its ports, pins, outline,
supplies and constraints are those of release 3.1, and it replaces release
3.1 as the base for later changes in the metal layers alone. The sweeper
decides each entry from its own copy of the table's enable, system and
set bits, so a sweep takes 67 cycles while the two positions are in step,
and an EV-DO sweep at most 66 cycles more once a wait on a full queue has
put them out of step. Both positions stand still while a register push or
a pop has the queue port (specification, section Sweeper). Software sees the queues
fed twice as fast as in release 3.1 with short tasks, and must write every
table entry before it first sets ``SWEEP`` after power-up or a scan test.
The figures here come from its closing run Z3
(``runs/z1-z3-release-3.2-closing-run.rst``), that run's sign-off and
``make check-clocks``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and ``make check-clocks``)
     - Release 3.1 (Y2)
     - Release 3.2 (Z3)
   * - Power at the workload, typical, ``func``
     - 56.23 mW
     - 55.77 mW
   * - Setup, ``func``, slow
     - +0.228 ns
     - +0.225 ns
   * - Hold, ``func``, fast
     - +0.037 ns
     - +0.071 ns
   * - Mean clock arrival at the registers, slow
     - 2.259 ns
     - 2.231 ns
   * - Port register skew, slow
     - 0.224 ns
     - 0.391 ns
   * - Clock-pin slew at typical
     - 141.6 ps
     - 94.2 ps
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.221 to 1.451 ns
     - 1.256 to 1.479 ns
   * - Static IR drop
     - 0.381%
     - 0.427%

The worst hold path at fast runs from the input ``st_1x_time[5]`` into the
1x system-time register, and the largest port register deviation is at
``u_array/u_systime_1x/write_data[7]``. The clock-to-output and setup
figures of the Liberty models move with the registers' clock arrival, so
the chip must take release 3.2's models and parasitics with its netlist,
never those of an earlier release.

Release 3.3: antenna diodes at the SRAMs
========================================

Release 3.3 lays release 3.2's RTL out anew with an ``sg13g2_antennanp``
beside every SRAM input and beside every gate that an SRAM drives
(specification, section Antenna diodes at the SRAMs). Its ports, pins,
outline, supplies, constraints and function are those of release 3.2, and
it replaces release 3.2 as the base for later changes in the metal layers
alone. Release 3.2's GDS, rebuilt as run A1, broke the kit's antenna rule
on six inputs when measured with the SRAMs' own layout, up to 224.9 on
Metal2 against 200, although its sign-off passed. In release 3.3's GDS
every SRAM net is under the limit by that measure, and one input port net
is over it: ``dec_in_data[88]``, at 204.6 on Metal3 at the input of the
hold buffer ``hold29376``. The chip's own antenna check of the
block's GDS should therefore read the SRAMs' layout, not their abstracts.
The block's input ports have no diode of their own, and the abstract
``srch.lef`` gives no antenna data for its pins (section Hand-off views),
so the chip's router must protect the nets it brings to the block's
inputs, ``dec_in_data[88]`` first: its driver's diffusion must join it
no higher than Metal3. The figures here come from the closing run A5
(``runs/a1-a6-release-3.3-closing-run.rst``), that run's sign-off and
``make check-clocks``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and ``make check-clocks``)
     - Release 3.2 (Z3)
     - Release 3.3 (A5)
   * - Power at the workload, typical, ``func``
     - 55.77 mW
     - 55.94 mW
   * - Setup, ``func``, slow
     - +0.225 ns
     - +0.212 ns
   * - Hold, ``func``, fast
     - +0.071 ns
     - +0.063 ns
   * - Mean clock arrival at the registers, slow
     - 2.231 ns
     - 2.270 ns
   * - Port register skew, slow
     - 0.391 ns
     - 0.258 ns
   * - Clock-pin slew at typical
     - 94.2 ps
     - 75.0 ps
   * - SRAM clocks ahead of the registers' mean, slow
     - 1.256 to 1.479 ns
     - 1.260 to 1.523 ns
   * - Static IR drop
     - 0.427%
     - 0.420%

The worst hold path at fast runs from the capture register
``u_array/u_buffer_do/u_sram_high/u_capture/data[3]`` into a scan input
of the facing capture register, and
the largest port register deviation is at
``u_array/u_systime_1x/write_data[7]``. The netlist holds the 861 diodes
as ``srch_diode_INDEX`` instances, each on the net of the pin beside it.
The clock-to-output and setup figures of the Liberty models move with the
registers' clock arrival, so the chip must take release 3.3's models and
parasitics with its netlist, never those of an earlier release.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
final database of the repair stage (``make eco``). The views are written
into a folder that ends in ``.partial``, which takes the final name only
once every view is complete and has passed the script's own checks. The
views of releases 1.0 to 3.2 are written by ``make handoff`` in a checkout
of their commits (README, section Status), where release 1.1 writes them
from the database of its ECO. Every later release keeps release 1.0's
ports, pins, outline and constraints, so the sets of views differ only
inside the block. The sections on releases 1.1 to 3.3 above give what each
changed, and the views of releases 2.1 to 3.3 also hold the spare cells.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Written by
     - Leaves out
   * - ``srch.gds``
     - all
     - all
     - KLayout, in the flow's stream step (the ECO stage's ``6_final.gds``)
     - metal fill, which is left to the chip
   * - ``srch.lef``
     - all
     - all
     - OpenROAD ``write_abstract_lef``, obstructions rewritten by
       ``handoff_views.tcl``
     - antenna data of the pins, and any pin access other than along the
       pin's own track from the block's edge
   * - ``srch.v``
     - all
     - all
     - OpenROAD ``write_verilog``
     - fill cells and supply connections, so it is no LVS netlist
   * - ``srch_slow.spef``, ``srch_fast.spef``, ``srch_typ.spef``
     - one each
     - all
     - OpenRCX ``extract_parasitics`` and ``write_spef``, scaled by
       ``handoff_views.tcl``
     - the supply nets, and the pins' own capacitance, which Liberty gives
   * - ``srch_func.sdc``, ``srch_shift.sdc``
     - all three
     - one each
     - OpenSTA ``write_sdc``, in OpenROAD
     - the comments and reasons of the source constraints
   * - ``srch_func_slow.lib``, ``srch_func_fast.lib``, ``srch_func_typ.lib``
     - one each
     - func
     - OpenSTA ``write_timing_model``, in OpenROAD, setup, hold and
       clock-to-output values rewritten by ``handoff_derate.tcl``
     - the ports' driving cells, the derates of the clock-to-output arcs,
       which the chip applies, register-to-register paths inside the
       block, power, and constraints at ``scan_in``
   * - ``srch_shift_slow.lib``, ``srch_shift_fast.lib``,
       ``srch_shift_typ.lib``
     - one each
     - shift
     - as the func models
     - as the func models, and constraints at the functional inputs

The figures in this section come from ``make handoff`` on the final
database of release 3.3's closing run A5, from that run's sign-off
(``signoff run signoff/srch.toml --record``, SIGNOFF PASS) and from the
own checks on the same database. Where a subsection gives a figure or a
study taken on an older database (release 3.0's run X1, or earlier), it
names that run, and the figure was not taken again on A5. On A5 the
abstract check found the 427 signal pins clear, the netlist and
parasitics equalled sign-off's (largest relative difference 5.0e-06), and
the 138 model figures were at most 0.03 ps optimistic and up to 0.072 ns
pessimistic against flat timing.

Abstract
--------

In run A5's abstract the signal pins are 0.20 um wide and 0.72 um deep at
the die edge, on Metal3 on the west and east sides and on Metal4 on the
south and north sides, at a pitch of at least 1.26 um (Metal3) and 1.44 um
(Metal4). Metal1 to Metal5 are obstructed over the whole block except for
one cut-out for each signal pin, which runs from the die edge to 0.21 um
past the pin's inner end and clears the pin by 0.21 um on either side, so
it is 0.62 um wide and 0.93 um deep. 0.21 um is the minimum spacing of
both layers. Their spacing tables ask 0.24 um beside wide metal only for
parallel runs of 1 um or more, which a cut-out 0.93 um deep does not give.
Between the cut-outs of pins at the minimum pitch, 0.64 um of Metal3 and
0.82 um of Metal4 stay obstructed. A chip router therefore reaches each
pin along its own track from outside the block, and sees nothing else of
the block below TopMetal2. TopMetal1 carries no obstruction, because its
straps are the ``VDD`` and ``VSS`` pins.

``make check-lef`` reads the written abstract and fails when an
obstruction comes closer than the layer's minimum spacing to a signal pin
or to the strip between the pin and the nearest die edge, or when any
metal of the layout on an obstructed or pin layer is left open without
belonging to a pin. On run A5 it reported::

  check_lef: 278 signal pins on Metal3 clear by 0.21 um, 149 signal pins on
  Metal4 clear by 0.21 um, no other metal of Metal1, Metal2, Metal3, Metal4,
  Metal5, TopMetal1 exposed

``make check-lef-case`` puts the pins back under whole-layer obstructions,
as ``write_abstract_lef -bloat_occupied_layers`` writes them. On run A5
the check failed on all 427 signal pins, for example::

  FAIL: dec_in_data[0]: the Metal3 obstruction comes within 0.21 um of the pin
  or its access from the west edge, at (0,650.27;0.93,650.89)

Pin access was tried once, during release 1.0 with that release's
abstract, and not on A5. In a trial chip of six nets, OpenROAD's detailed
router connected pins on all four sides without a violation through either
abstract, because it reaches a pin under an obstruction as well, so it
cannot tell the two apart. Pin access by the chip's own router was not
tried.

Netlist and parasitics
----------------------

Sign-off times its own export of the final database, with parasitics that
it extracts afresh in one OpenRCX run with the kit's rules
(``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules`` that the flow uses). Before extracting, it sets the
cut layers' resistance to the kit's values (22 ohm for Cont, 20 ohm for
Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2), which the flow's
database holds at the platform's ``set_layer_rc`` values (2, 0.4 and
0.22 ohm). The extracted resistances are the same either way, and on run
X1 every resistance of the hand-off SPEF equalled sign-off's. Sign-off then
writes the one extraction for every corner, scaled only in the capacitance
unit line, and leaves resistance unscaled. The figures below are those of
run X1:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off ``*C_UNIT``
     - Hand-off scale
     - Total capacitance, hand-off (pF)
     - Total capacitance, sign-off (pF)
     - ``clk_core`` net (pF)
   * - slow
     - 1.12 PF
     - 1.12
     - 539.7174
     - 539.7174
     - 0.169923
   * - fast
     - 0.88 PF
     - 0.88
     - 424.0637
     - 424.0637
     - 0.133511
   * - typ
     - 1 PF
     - 1
     - 481.8905
     - 481.8905
     - 0.151717

The hand-off SPEF comes from the same extraction, with the scale written
into every ground and coupling capacitance and a unit of 1 PF, because an
integrator's tools may not expect a scaled unit. ``make check-handoff``
compares every line of each hand-off SPEF with sign-off's of the same
corner, capacitances as value times unit. Names differ only in the
hierarchy divider: sign-off writes ``|`` and plain slashes, the hand-off
``/`` and escaped slashes, as in the netlist. On run X1 each hand-off SPEF
held 67,366 nets in 2,626,429 lines, every capacitance agreed to within
5.0e-6 of its value, the rounding to six digits, and every other line was
equal. ``make check-handoff-case`` offers the typical SPEF as the slow one,
which on X1 failed at the first capacitance.

The netlist leaves out only the cells without a signal pin (fill). It
keeps the antenna diodes, whose pins sign-off times on the nets and the
SPEF holds. In run X1 these are 515 ``sg13g2_antennanp``: 95 of the
antenna repair and the 420 of the spare-cell islands. ``make
check-handoff`` found X1's netlist equal, byte for byte, to the netlist
that sign-off wrote from its export.

Timing models
-------------

Each model is written in an OpenROAD session with only its own corner
loaded, because a model written with several corners takes the slow
clock-to-output time at the fast corner too. The session reads the mode's
hand-off SDC without its ``set_driving_cell`` lines, so the clock
insertion and clock-to-output times start at the block's pins, and gives
each input the slews that the SDC's driving cell gives it in flat timing
at that corner. The func models hold setup and hold at every functional
input against its clock, the bounds of ``rst_core_n`` and ``hresetn``
into ``clk_core`` as setup, and clock-to-output arcs at every output.
These include ``scan_out``, whose last flops run in func as well, and need
no check there. The shift models hold setup and hold at ``scan_in[0]`` to
``scan_in[7]`` against ``clk_core`` and at ``scan_in[8]`` against
``hclk``, the same bounds of the two resets, and clock-to-output arcs at
``scan_out`` on the same clocks. They keep the arcs to the functional
outputs too, which the chip's shift constraints must cut as
``srch_shift.sdc`` does.

The models carry the block's derates in their setup and hold values and
expect the chip to apply its own 5% derates, early and late, to their
clock-to-output arcs, as sign-off requires at every level.
``write_timing_model`` sets the SDC's derates aside while it writes, so
that a chip's derates on the model do not count twice. A chip's
``set_timing_derate -cell_delay`` reaches the model's delay arcs, but not
its setup and hold values, which are timing checks, so the block's share
has to be in those values. ``handoff_derate.tcl`` writes it in three
steps:

* Setup and hold. A value v that the model holds for an input is
  d - c + m (setup) or c - d + m (hold), with d the data's arrival at the
  register, c the clock's latency there and m the register's setup or hold
  time. Flat timing derates the data late and the clock early for setup,
  which gives 1.05 d - 0.95 c + m = 1.05 v + 0.10 c - 0.05 m, and the
  reverse for hold, 0.95 v + 0.10 c + 0.05 m. The model does not name the
  register that sets v, so each value takes the largest 0.10 c - 0.05 m
  (or 0.10 c + 0.05 m) over all registers of its clock, each with its own
  latest latency and its own check values. That bound is never below the
  term of the register that sets v, so the value is never below flat
  timing's. The SRAMs enter with setup times of about -0.9 ns and hold
  times of about +1.0 ns against their clock pins.
* Clock-to-output. Each table is moved so that at the SDC's 20 fF, plus
  the pin capacitance that the model gives the output, it holds the
  block's own latest arrival in flat timing, without derates. The chip's
  derates then give flat timing's latest arrival, and its earliest one to
  within the difference between flat timing's early and late slews along
  the path. ``write_timing_model``'s own tables lay up to 0.072 ns below
  flat timing's latest arrival at 20 fF (run X1, slow, func, at
  ``dec_out_valid``).
* Pins. A chip times the SDC's driving cells into the model's pins as
  lumped capacitances, where flat timing times them into the block's
  wires and counts part of the wire's delay with the driver.
  ``handoff_clock.tcl`` reads each model under a one-cell top, takes the
  clock's delay into the model's pin out of the clock-to-output values,
  and moves each setup and hold value by the difference at its input and
  its clock, derated as above. In run X1, flat timing saw every input,
  the clock ports included, between 0.06255 ns earlier and 0.00012 ns later
  at its loads than the model and the chip together (slow, func), and the
  chip's delay into the model's ``clk_core`` pin was 0.220 ns (rise, slow).
  On the release 1.0 database rebuilt at commit 5c8ef20, ``clk_core`` was
  0.042 ns later at its root in flat timing (0.280 ns against 0.238 ns at
  slow). The figure of ``clk_core`` alone was not taken on X1.

Every ``make handoff`` compares the models with flat timing. Each model is
read into OpenSTA under a one-cell top with its mode's hand-off SDC, less
the reference register of the port budgets, which the model does not
contain. The flat side reads the final database with the Liberty and the
hand-off SPEF of one corner and the same SDC, as sign-off does. In both,
each compared port loses its budget and is timed from its clock's edge at
the block's clock pin. An input gives its setup and hold slack at 0 ns, and
an output its latest and earliest arrival into 20 fF. A model fails when
any of these figures is better than flat timing's by more than 0.1 ps: a
larger slack, an earlier latest or a later earliest arrival. 0.1 ps is
allowed because one clock-to-output table serves both the earliest and the
latest arrival, while flat timing carries a path's own early and late
slews, which in run X1 left the earliest arrivals up to 0.03 ps optimistic
(``hrdata[0]`` and ``pk_valid`` at slow, func). A failed comparison fails
``make handoff`` once every model is compared, and the views stay in
``build/handoff.partial``. The full table of 23 ports, three corners and
both modes goes to
``build/srch/reports/ihp-sg13g2/srch/eco/handoff_models.rpt``, with the
figures in ns and how much slower each model is.

``make check-models-case`` writes the slow func model as
``write_timing_model`` leaves it, with
``tests/cases/model_without_derate.tcl``, and expects the comparison to
fail on it at the setup slack of ``pk_ready``. On run X1 it failed on 27
of the model's 34 figures: every setup and hold figure of the ten inputs,
by up to 0.210 ns (hold of ``smp_1x_data[0]``) and by 0.191 ns at the
setup of ``pk_ready``, and the latest arrival at each of the seven
outputs, by up to 0.072 ns (``dec_out_valid``).

The models of run X1 compare with flat timing as below. Each cell gives
the range over the compared inputs of how much smaller the model's slack
is than flat timing's, in ns, with the port at either end. At the outputs,
every latest arrival equalled flat timing's to within 0.005 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Input setup slack
     - Input hold slack
   * - slow
     - func
     - 0.01452 (``smp_1x_data[0]``) to 0.04226 (``dec_in_data[0]``)
     - 0.01497 (``hwdata[0]``) to 0.06358 (``st_1x_load``)
   * - slow
     - shift
     - 0.00604 (``scan_in[7]``) to 0.04145 (``scan_in[8]``)
     - 0.00682 (``scan_in[8]``) to 0.07300 (``scan_in[0]``)
   * - fast
     - func
     - 0.00565 (``hsel``) to 0.02494 (``dec_in_data[0]``)
     - 0.00694 (``hsel``) to 0.03001 (``pk_ready``)
   * - fast
     - shift
     - 0.00168 (``scan_in[7]``) to 0.02035 (``scan_in[0]``)
     - 0.00376 (``scan_in[8]``) to 0.03207 (``scan_in[0]``)
   * - typ
     - func
     - 0.00704 (``smp_1x_data[0]``) to 0.03012 (``dec_in_data[0]``)
     - 0.01036 (``hwdata[0]``) to 0.04534 (``pk_ready``)
   * - typ
     - shift
     - 0.00180 (``scan_in[7]``) to 0.02504 (``scan_in[0]``)
     - 0.00464 (``scan_in[8]``) to 0.05111 (``scan_in[0]``)

The remaining pessimism lies at the inputs, where the models of run X1
give up to 0.073 ns less setup or hold slack than flat timing (hold of
``scan_in[0]`` at slow, shift), 0.064 ns in func (hold of ``st_1x_load``
at slow). It comes from the bound: 0.10 times the latency by which the
register that sets a value is clocked before the clock's latest register,
and the SRAMs' check values, which the bound takes for every register of
the clock.

The comparison of the models without and with the derates was made once,
on the release 1.0 database rebuilt at commit 5c8ef20 (the flow stages of
tag ``v1.0``), with the hand-off stage run with the recipe of ``make
handoff`` and the scripts of this section. It was not repeated on X1,
where only the slow func model without derates is compared, by ``make
check-models-case`` above. "Before" is the models as release 1.0 wrote
them (``make check-models-case``'s model, for every mode and corner),
timed against the same flat figures, and "after" the derated models. Each
cell gives the worst figure of its kind in ns, as how much slower the
model is than flat timing. A negative value is optimistic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Figure
     - Before, worst
     - After, worst
     - After, most pessimistic
   * - slow
     - func
     - input setup slack
     - -0.224 (``pk_ready``)
     - 0.0116 (``smp_1x_data[0]``)
     - 0.032 (``dec_in_valid``)
   * - slow
     - func
     - input hold slack
     - -0.171 (``smp_1x_data[0]``)
     - 0.0162 (``hsel``)
     - 0.073 (``st_1x_load``)
   * - slow
     - func
     - output latest arrival
     - -0.050 (``hreadyout``)
     - 0.0000 (``dec_out_data[0]``)
     - 0.000 (``pk_valid``)
   * - slow
     - func
     - output earliest arrival
     - 0.042 (``pk_valid``)
     - -0.0001 (``pk_data[0]``)
     - 0.000 (``hreadyout``)
   * - slow
     - shift
     - input setup slack
     - -0.133 (``scan_in[7]``)
     - 0.0202 (``scan_in[7]``)
     - 0.042 (``scan_in[8]``)
   * - slow
     - shift
     - input hold slack
     - -0.180 (``scan_in[7]``)
     - 0.0109 (``scan_in[8]``)
     - 0.086 (``scan_in[0]``)
   * - slow
     - shift
     - output latest arrival
     - -0.050 (``scan_out[8]``)
     - 0.0000 (``scan_out[0]``)
     - 0.000 (``scan_out[8]``)
   * - slow
     - shift
     - output earliest arrival
     - 0.041 (``scan_out[7]``)
     - 0.0000 (``scan_out[8]``)
     - 0.000 (``scan_out[7]``)
   * - fast
     - func
     - input setup slack
     - -0.114 (``pk_ready``)
     - 0.0057 (``haddr[0]``)
     - 0.025 (``dec_in_valid``)
   * - fast
     - func
     - input hold slack
     - -0.048 (``smp_do_valid``)
     - 0.0078 (``hsel``)
     - 0.028 (``st_1x_load``)
   * - fast
     - func
     - output latest arrival
     - -0.012 (``hreadyout``)
     - 0.0000 (``dec_out_data[0]``)
     - 0.000 (``pk_valid``)
   * - fast
     - func
     - output earliest arrival
     - -0.010 (``pk_valid``)
     - 0.0000 (``dec_out_valid``)
     - 0.000 (``pk_valid``)
   * - fast
     - shift
     - input setup slack
     - -0.086 (``scan_in[7]``)
     - 0.0117 (``scan_in[7]``)
     - 0.027 (``scan_in[0]``)
   * - fast
     - shift
     - input hold slack
     - -0.052 (``scan_in[7]``)
     - 0.0055 (``scan_in[8]``)
     - 0.035 (``scan_in[0]``)
   * - fast
     - shift
     - output latest arrival
     - -0.013 (``scan_out[8]``)
     - 0.0000 (``scan_out[0]``)
     - 0.000 (``scan_out[8]``)
   * - fast
     - shift
     - output earliest arrival
     - -0.009 (``scan_out[7]``)
     - 0.0000 (``scan_out[0]``)
     - 0.000 (``scan_out[8]``)
   * - typ
     - func
     - input setup slack
     - -0.159 (``pk_ready``)
     - 0.0087 (``smp_1x_data[0]``)
     - 0.027 (``dec_in_valid``)
   * - typ
     - func
     - input hold slack
     - -0.084 (``smp_1x_data[0]``)
     - 0.0116 (``haddr[0]``)
     - 0.051 (``st_1x_load``)
   * - typ
     - func
     - output latest arrival
     - -0.026 (``hreadyout``)
     - 0.0000 (``dec_out_data[0]``)
     - 0.000 (``pk_valid``)
   * - typ
     - func
     - output earliest arrival
     - 0.002 (``pk_valid``)
     - 0.0000 (``dec_out_data[0]``)
     - 0.000 (``pk_valid``)
   * - typ
     - shift
     - input setup slack
     - -0.110 (``scan_in[7]``)
     - 0.0124 (``scan_in[7]``)
     - 0.030 (``scan_in[0]``)
   * - typ
     - shift
     - input hold slack
     - -0.089 (``scan_in[7]``)
     - 0.0064 (``scan_in[8]``)
     - 0.058 (``scan_in[0]``)
   * - typ
     - shift
     - output latest arrival
     - -0.027 (``scan_out[8]``)
     - 0.0000 (``scan_out[0]``)
     - 0.000 (``scan_out[8]``)
   * - typ
     - shift
     - output earliest arrival
     - 0.003 (``scan_out[7]``)
     - 0.0000 (``scan_out[0]``)
     - 0.000 (``scan_out[8]``)

On that database the derated models gave up to 0.086 ns less setup or
hold slack than flat timing (hold of ``scan_in[0]`` at slow, shift),
0.073 ns in func, and held flat timing's output arrivals to within the
0.1 ps allowed.

Hold at several corners
-----------------------

A session with all three corners loaded, such as the hand-off's own
checks of ``srch_func.sdc`` or an integrator's multi-corner timing, gives
slacks a few picoseconds from sign-off's, which times one corner a
session, because the reference register of the port budgets is picked
nearest the mean clock arrival of the corners loaded. In run X1 the
hand-off's three-corner session with the project's ``srch_func.sdc``, and
the written ``srch_func.sdc`` read with one corner at a time, both gave
the worst slacks below (func).

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Sign-off (ns)
     - Hand-off ``srch_func.sdc`` (ns)
   * - slow
     - setup
     - 0.5292
     - 0.5292
   * - slow
     - hold
     - 0.1637
     - 0.1611
   * - fast
     - setup
     - 3.1175
     - 3.1147
   * - fast
     - hold
     - 0.0201
     - 0.0227
   * - typ
     - setup
     - 2.3351
     - 2.3388
   * - typ
     - hold
     - 0.0800
     - 0.0767

In X1, sign-off's constraints at fast take
``u_sched/u_dispatch/x_wn[7]$_DFFE_PN0P_`` as the reference register of the
``clk_core`` budgets, and the written ``srch_func.sdc`` takes
``u_sched/u_dispatch/x_wn[2]$_DFFE_PN0P_`` at every corner. The paths
behind X1's differences were not traced.

The trace below was made once, on the release 1.0 database rebuilt at
commit 5c8ef20, where the three-corner session gave less fast-corner hold
slack than sign-off, and it was not repeated on X1. There, sign-off's way,
one corner a session with ``srch_func.sdc`` sourced, gave 0.0311 ns at the
fast corner, as sign-off of runs B10 and R1 did (0.031059 ns), and the
three-corner session gave 0.0283 ns. ``srch_func.sdc`` read with the fast
corner alone gave 0.0283 ns as well, and the mean clock arrival of the
registers was the same in the one-corner and the three-corner session
(2126.87, 945.21 and 1365.76 ps at slow, fast and typ), so no latency
mixes across corners. The difference comes from the reference register of
the port budgets, which ``at_mean_arrival`` picks nearest the mean of the
corners loaded. The worst path runs from ``st_1x_time[4]``, whose budget
is ``-min 0.0``, to ``u_array/u_systime_1x/load_time[4]``. Alone at fast,
the register is ``u_array/gen_group[0].gen_lane[4].u_lane/sum_q[2]``, 0.06
ps off the fast mean. With three corners, and so in the written
``srch_func.sdc``, it is ``u_array/u_sorter/out_peak[12]``, 1.7 ps after
the mean at slow, 3.1 ps after it at typ and 2.9 ps before it at fast. Its
early clock arrives 2.80 ps sooner at fast (0.89520 against 0.89800 ns),
and so does the input's earliest arrival, which takes 2.80 ps off the hold
slack. The hand-off SDC thus keeps the budgets of every port a few
picoseconds from sign-off's at each corner, in either direction. An
integrator who needs sign-off's figures exactly times one corner a session
with the project's SDC.

