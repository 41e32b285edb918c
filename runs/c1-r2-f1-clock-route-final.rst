==================================================
C1, R2 and F1: clock tree, routing and final
==================================================

These runs continued P4 to a routed and filled database.

C1: clock tree
==============

A pre-CTS hook takes the 13 SRAM clock pins off ``clk_core`` before the tree
is built (cluster size 8, buffer distance 100 um, ``sg13g2_buf_16``). After
the tree, the post-CTS hook gives every SRAM an ``sg13g2_buf_16`` of its own
on an upstream tree net that no clock gate drives, checks the lead at the
slow corner, sources the SDC again with ``clock_tree_built`` set, and repairs
setup and hold. The tool reported ``Inserted 531 hold buffers``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Register arrival spread (ns)
     - SRAM clock lead (ns)
   * - slow
     - -1.915 (``pk_ready``)
     - +0.285
     - 2.254 to 2.709
     - 1.236 to 1.332
   * - fast
     - +1.765
     - +0.068
     - 1.242 to 1.527
     - 0.49 to 0.65

The lead lies inside the specification's 0.75 to 1.6 ns at the slow corner.

R2: routing
===========

Global routing reported no overflow on any layer (Metal2 50.3%, Metal3
50.3%, Metal4 10.1%, Metal5 14.2%, 4,263,328 um of wire). The stock
incremental repair after global routing found 84 hold misses at the fast
corner (worst -0.077 ns, input-port paths) and had reached only its tenth
iteration after five minutes, so R2 skipped it. Those misses stay in this
database. Antenna repair went from 118 violations to 0. Detailed routing on
Metal2 to Metal5 went from 11,864 violations in the first iteration to 0 in
the fourth, and 110,438 fill cells without decap were placed.

.. image:: r2_routed.png
   :width: 700

F1: final stage
===============

The final report stopped with ``[ERROR PSM-0069] Check connectivity failed
on VDD`` after ``Unconnected instance u_sched/u_table/u_macro/VDDARRAY!``.
The pilot-set table SRAM is 64.36 um tall and its ``VDDARRAY!`` pins are
about 19 um tall, while the macro grid's Metal5 straps were 24 um apart, so
they missed the pins. The grid needs a pitch below the shortest supply pin,
which reruns the flow from the floorplan. The GDS streamed from this
database holds Metal5 and TopMetal1 shapes and nothing on TopMetal2. DRC,
LVS and the sign-off run were not run on it.
