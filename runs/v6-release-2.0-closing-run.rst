=======================================================
V6: the small clock tree to GDS, closing run of 2.0
=======================================================

Run V6 builds release 2.0 from the sources with the clock-tree settings
of trial V4 (``v1-v5-power-analysis.rst``). A clean clone of commit
7e3ee97 was made beside the checkout, so that the lock check judged it
against the locked limits, with an empty build folder linked under
``/var/cache``. ``make eco`` ran in it at the flow's pinned 8 threads from
05:48 to 07:19. The clone was then brought to commit f6e4f03, whose flow
inputs are those of 7e3ee97 (no stage was redone), and ``make signoff``
ran in it from 07:19 to 08:27. The shell captured its exit status::

   MAKE SIGNOFF EXIT STATUS 2

The one failing step was the record check of ``srch``, whose rows were
still those of release 1.0 (run B10). Every other sign-off check and every
own check passed, and the failing cases of the own checks failed as they
must. ``signoff run signoff/srch.toml --record`` on the same build then
renewed ``runs/signoff.csv`` and gave SIGNOFF PASS. ``signoff run
signoff/srch.toml --release`` was started on the same build with the
renewed rows, but the machine stopped before its verdict was kept, and
the build went with it. The clean ``make signoff`` and the release run
of release 2.0 were therefore made again at the release commit (run V7,
its own record).

Sign-off
========

``make signoff`` printed for ``srch``::

   PASS  goals        12 of 12 items passed, 0 s
   FAIL  record       13 of 18 items passed, 0 s
           fail cell_area_um2: 1.0398e+06, recorded as 1.0819e+06 (within 2.16e+04)
           fail excepted_endpoints: 5635, recorded as 5567 (within 0.02)
           fail power_mw: 55.257, recorded as 73.439 (within 1.47)
           fail setup_slack_ns: 0.29846, recorded as 0.52101 (within 0.17)
           fail synth_cells: 53511, recorded as 51629 (within 1.03e+03)
   SIGNOFF FAIL srch (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

and the record run on the same build::

   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record rows of ``srch_eco1``, a level that left the main line with
the fold, were taken out of ``runs/signoff.csv`` in the checkout.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - V1, baseline
     - V6
   * - Power at the workload, typical, ``func``
     - 74.01 mW
     - 55.26 mW
   * - Clock network
     - 33.14 mW
     - 14.55 mW
   * - Sequential
     - 27.19 mW
     - 26.99 mW
   * - Combinational
     - 9.03 mW
     - 9.05 mW
   * - Macros
     - 4.66 mW
     - 4.66 mW
   * - Internal, switching, leakage
     - 56.06, 17.94, 0.02 mW
     - 40.42, 14.82, 0.01 mW
   * - Setup, func, slow
     - +0.349 ns
     - +0.298 ns
   * - Hold, func, fast (shift, fast)
     - +0.049 ns
     - +0.046 ns (+0.073 ns)
   * - Mean clock arrival at the registers, slow
     - 2.164 ns
     - 2.291 ns
   * - Port register skew
     - 0.194 ns
     - 0.219 ns
   * - Clock-pin slew at typical
     - 96 ps
     - 124 ps
   * - Static IR drop
     - 0.510%
     - 0.402% (4.8 mV)
   * - Cell area
     - 1,101,165 um2
     - 1,039,809 um2
   * - Sustained search rate
     - 0.9992
     - 0.9992

The power is 18.76 mW (25.3%) below V1's and 17.97 mW (24.5%) below
release 1.1's 73.23 mW (run U10). The trial at the clock-tree stage had
predicted 18.8 mW.

Clock network
=============

``make power-split power_run=... power_name=V6`` on V6's sign-off gave:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching of the driven nets (mW)
     - Pin load (pF)
     - Wire load (pF)
   * - Tree buffers driving flip-flops (leaves)
     - 1,298
     - 3.84
     - 4.73
     - 24.9
     - 19.1
   * - Tree buffers above the leaves
     - 532
     - 3.01
     - 2.46
     - 9.4
     - 12.4
   * - Delay buffers of the tree builder
     - 8
     - 0.07
     - 0.04
     - 0.1
     - 0.1
   * - SRAM clock buffers
     - 9
     - 0.16
     - 0.22
     - 0.1
     - 1.2
   * - Clock gates
     - 9
     - 0.02
     - 0.01
     - 0.1
     - 0.0

The tree has 14 levels of ``sg13g2_buf_8`` above ``sg13g2_buf_4`` leaves
(1,227 ``sg13g2_buf_4``, 610 ``sg13g2_buf_8``, and 10 ``sg13g2_buf_16``
counting the SRAM clock buffers and one tree buffer that the repair
stage upsized), and no dummy load. The tree builder used no ``sg13g2_buf_2``.
The leaves' pin load fell from 31.8 to 24.9 pF, almost all of it now the
flip-flops' clock pins, and the tree buffers' internal power from 20.2 to
6.9 mW. The wire load stayed about the same (31.6 and 31.5 pF). The repair stage found one register
clock pin at 161 ps at typical, ``u_array/u_buffer_1x/read_address[4]``,
and upsized the tree buffer that drives it to ``sg13g2_buf_16``::

   srch eco: u_array/u_buffer_1x/read_address[4]$_DFF_P_/CLK at 161.4 ps, clkbuf_7_30_0_clk_core_regs upsized from sg13g2_buf_8
   srch eco after: slow setup 0.298 ns, hold 0.260 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco after: fast setup 3.158 ns, hold 0.041 ns, 0 slew, 0 capacitance, 0 fanout

Own checks
==========

All passed in ``make signoff``, each failing case with it:

- floorplan and scan targets, and the rotated macro and TopMetal1 cases;
- kit separation of both netlists, and the map of the reference's cells;
- scan shift, 0 of 256 bits wrong on all nine chains (eight of 1,009
  flip-flops, one of 88); the swapped inputs gave 248 bits wrong;
- the four-state reset check on the final netlist (``XCHECK PASS``);
- SRAMs' early clock, 1.225 to 1.456 ns ahead of the registers' mean of
  2.291 ns at slow;
- the per-unit cell table, equal to the committed table of run V1;
- the abstract (427 signal pins clear), the netlist and the three SPEF
  files against sign-off's (largest relative difference 5.0e-06), and
  the 138 model figures of ``make handoff`` against flat timing: at most
  0.05 ps optimistic and up to 0.076 ns pessimistic.

Worst paths
===========

``v6_worst_paths.txt`` holds the worst setup path at slow (+0.298 ns,
``u_array/u_energy/sort_system`` to the sorter's ``out_peak[75]``, through
a chain of placement buffers on the system flag's fan-out) and the worst
hold path at fast (+0.046 ns, the input ``st_1x_time[3]`` to
``u_array/u_systime_1x/load_time[3]``). Both are the same paths as in
V1 (+0.349 and +0.049 ns there).

What was not checked
====================

The kit's extra DRC rules and metal density were left out as in every
release. Gating of the ungated banks and the repair margins (levers 2 to
4) were not tried.
