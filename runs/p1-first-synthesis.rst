=======================================================
P1: first synthesis and placement at 32 lanes
=======================================================

The first full run took the complete RTL at ``LANES`` = 32 through ORFS
synthesis, the floorplan hooks, scan stitching and global and detailed
placement, at 8 threads.

Synthesis
=========

Yosys gave 55,279 SG13G2 cells (3,693 of them buffers inserted by ABC) with
8,773 flip-flops. The standard cells cover 855,595 um2 and, with the nine
macros (932,868 um2), 1,788,463 um2. The sky130hd reference netlist of the
same RTL has 51,289 cells and 3.11 mm2 with its macros.

Largest units, in cells: the 32 lanes 18,600 (581 each), the dispatcher
8,750, the report unit 7,162, the sorter 5,035, the delay line 4,927 and the
energy unit 4,077.

The plan counted on about 31,000 cells at 32 lanes. Of the three allowed
lane counts, 24 comes nearest, so ``LANES`` was set to 24 for every later
run.

Outline and placement
=====================

From 816,213 um2 of cells without the ABC buffers, the floorplan hook drew a
core of 2,320.32 x 1,451.52 um (die 2,340.48 x 1,474.20 um), 51.9%
starting utilization and an aspect of 1.599.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WS (ns)
     - Overflow
     - Utilization
   * - global and detailed placement, slow corner, ideal clocks
     - -8.17
     - -4,102
     - -0.70
     - 22.7% of tiles in one routability pass, congestion 1.08
     - 59.0%

The worst path runs from ``u_array/u_energy/sort_system`` to
``u_array/u_sorter/peak_energy[198]`` with 16.07 ns of arrival. About 6 ns of
it is chains of ``sg13g2_buf_1`` on the system-select and compare nets, and
the rest is the compare and insert of the sorter in one cycle. The next group
is the dispatcher's descriptor arithmetic (``d_task`` to ``pass_time``,
``pass_pn`` and ``pass_lanes``, about -1.7 ns without derates). The hold
misses are the SRAMs' input hold, which waits for the early macro clock of
the clock-tree stage.

.. image:: p1_placed.png
   :width: 600

Cells cluster between the macros. The west pin channels and the spine hold
the sample-buffer capture flops and the soft-symbol stages.

Follow-up
=========

The sorter is to be pipelined and the dispatcher's descriptor arithmetic
split over more cycles in the RTL. The clock-tree stage must feed the macro
clocks early. The outline is derived again at 24 lanes.
