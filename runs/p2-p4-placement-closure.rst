=============================================
P2 to P4: placement timing at 24 lanes
=============================================

These runs took the 24-lane RTL through synthesis and placement and closed
placement timing in the flow. All ran at 8 threads. Timing is the func mode
at the slow corner with 5% derates, the uncertainties, placement parasitics
and ideal clocks.

P2: first settings
==================

Synthesis gave 50,196 cells (8,148 flip-flops, 9 clock gates, 9 macros).
The floorplan hook printed::

   srch outline: cells 744648 um2, macros 932868 um2, target core 3225992 um2
   core 2272.32 x 1421.28 um, die 2292.48 x 1443.96 um, start utilization 51.9%

Placement ended at ``wns max -10.93`` and ``tns max -4282.37`` (942 failing
endpoints). Twelve of the 18.8 ns of the worst path, from the energy unit's
system select into the sorter, were chains of ``sg13g2_buf_1`` from
``repair_design``, 0.7 to 1.3 ns a stage. The platform sets
``MATCH_CELL_FOOTPRINT = 1``, so no cell could be resized, and no setup
repair ran before the clock tree. A trial global route of this placement
overflowed by 623 (Metal2 95, Metal3 183, Metal4 261, Metal5 84), around the
result SRAM in the south-east, where the ``pk_`` pins beside the SRAM could
only escape on Metal5.

P3 and P4: fixes
================

The configuration now frees sizing (``MATCH_CELL_FOOTPRINT = 0``), repairs
setup after the placement resize, places timing-driven at a density of
0.55, moves the result SRAM up to one halo under the spine and puts the
``pk_`` pins on the east edge below it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - P2
     - first settings
     - -10.930
     - -4,281.6
     - 942
   * - P3a
     - sizing freed, setup repair
     - -2.153
     - -5.1
     - 5
   * - P3b
     - and timing-driven placement
     - -1.698
     - -59.8
     - 70
   * - P4
     - and the result SRAM and ``pk_`` pins moved
     - -1.674
     - -4.2
     - 5

Every failing endpoint of P4 starts at ``pk_ready``, which reached the
report unit's 64-slot search for the next free slot. The RTL now frees a
slot one cycle after its last beat, which removes that path. Hold at
placement was -0.69 ns at the SRAM inputs, as expected before the early
macro clocks. The placer's overflow figure (21.5% of tiles in P4) counts the
macro area, where Metal2 to Metal4 are blocked, and hardly moved with
density, so global routing is the bar for congestion.

.. image:: p4_placed.png
   :width: 700

The lanes and delay line (purple) sit east of the sample-buffer column, the
scheduler (brown) under the table, the report unit (pink) in the east, the
sorter (red) under the result SRAM and the energy unit (green) between the
context SRAMs. The sample buffers' capture logic (orange) fills the two pin
channels.
