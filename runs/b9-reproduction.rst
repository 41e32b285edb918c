=================================================
B9: the B8 build repeated, and the extra endpoint
=================================================

B9 repeated B8's flow inputs (commit 5f7b72b for every stage) in a clean
clone of commit 63c80b1 at 8 threads, to trace the one endpoint by which
B8's exceptions differed from B7's. A second clone of the same commit built
the same stages up to the clock tree at 8 threads, and a third clone built
B7's flow inputs (commit 34e9758) up to placement.

The two builds of the same inputs wrote identical databases: the DEF of the
clock-tree stage of both clones compares equal, byte for byte. B9's ECO
stage then printed exactly B8's figures::

   srch eco before: slow setup 0.396 ns, hold 0.245 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.168 ns, hold 0.031 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco: 0 nets to route again

Nothing in the flow varies between builds at a fixed thread count, so
nothing had to be pinned.

The endpoints of the paths from ``rst_core_n`` in the shift mode were
listed with OpenSTA (``find_timing_paths -from [get_ports rst_core_n]``,
one path per endpoint) on each database:

.. list-table::
   :header-rows: 1

   * - Database
     - Endpoints
   * - B7's inputs, placed
     - 2,354
   * - B8's inputs (B9), placed
     - 2,354
   * - B8's inputs (B9), routed
     - 2,355

The two placed lists are equal. The routed one adds ``ANTENNA_79/A``, the
input of an ``sg13g2_antennanp`` diode that the router's antenna repair put
on ``net27091``, a net of the core reset tree driven by the repair buffer
``wire27091`` (``sg13g2_buf_8``) with three flops beside the diode. The
diode's input has no timing arc, so the timer ends the reset's bound there
as at any other leaf pin. B7's routing needed no diode on the reset tree.
The count of excepted endpoints therefore follows the antenna repair, which
follows placement and routing; B8's floorplan change (the context SRAMs two
halos apart) moved both. The record of a later run must be renewed whenever
the routing changes, because ``record`` compares this count exactly.

B9 also previewed the corrected locked limits before the closing run. Its
full sign-off was stopped, to leave the cores to the closing run B10, and
only these checks ran, in the clone beside the checkout::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          21 of 21 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  record       5 of 5 items passed, 0 s
   figures: timed_endpoints=37894 exceptions=23 excepted_endpoints=5569 max_delays_ns=27.954

``sdc`` passes now that the locked limits give ``hresetn`` its 11 ns, and
the excepted endpoints equal B8's 5,569. ``goals`` could not be judged in
a run this short, because its figures come from the checks left out. B9's
ECO database also served the development of the hand-off views and the
layout picture.
