===================================================
U11: clean clone of release 1.1 with make signoff
===================================================

Run U11 is the closing run of release 1.1. A clean clone of commit
aee8977 was made beside the checkout, so that the lock check judged it
against the locked limits, with an empty build folder linked under
``/var/cache``. In it, the test command ``make signoff`` ran serially,
with the flow's pinned 8 threads, from 23:09 to 03:48 (4 h 39 min) on the
shared machine of 15 cores. It rebuilt release 1.0 from ``rtl/`` to
GDS, applied the ECO's patches, built the ECO's steps on that database,
signed off all four levels, and ran every own check on both databases.

Timeline
========

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - release 1.0: synthesis to ``make eco`` (final database)
     - 00:26
     - 77
   * - ``signoff run signoff/srch.toml``
     - 00:54
     - 27
   * - sky130 synthesis and ``signoff run signoff/srch_sky130.toml --only lock,function,logic``
     - 00:58
     - 5
   * - ECO sources, synthesis of the patched RTL
     - 01:00
     - 2
   * - ECO patch and resize steps
     - 01:30
     - 30
   * - ECO antenna and repair steps
     - 01:54
     - 24
   * - ECO slew step, report and GDS
     - 02:23
     - 29
   * - ``signoff run signoff/srch_eco1.toml``
     - 02:50
     - 27
   * - patched sky130 synthesis and ``signoff run signoff/srch_sky130_eco1.toml --only lock,function,logic``
     - 02:55
     - 5
   * - own checks on release 1.0's database, then on release 1.1's
     - 03:48
     - 53

Verdicts
========

Each line is as ``signoff run`` printed it in the run's log::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...
   SIGNOFF PASS srch_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130_eco1 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

``srch`` passed its record check 18 of 18 against the rows of run B10.
``srch_eco1`` passed its record check 18 of 18 against the rows of run
U10, and its frozen check (6 of 6, the 552 listed removed cells found)
and goals (14 of 14). The PARTIAL verdicts of the two sky130 levels pass
every function and logic check and leave layout and timing unrun, as the
requirements leave the reference synthesized only.

Figures
=======

Every figure of ``report.json`` of both SG13G2 levels was compared with
the checkout's reports: 90 of 91 figures of ``srch`` equal those of run
R3, and 95 of 96 figures of ``srch_eco1`` equal those of run U10. The one
figure that differs in each is the RTL simulation's run time. So the
rebuild repeated both databases exactly at 8 threads. Among the equal
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srch`` (release 1.0)
     - ``srch_eco1`` (release 1.1)
   * - Setup, func, slow
     - +0.521008 ns
     - +0.251757 ns
   * - Hold, worst mode, fast
     - +0.031059 ns
     - +0.042638 ns
   * - Port skew
     - 0.157 ns
     - 0.143 ns
   * - Clock-pin slew
     - 78 ps
     - 78 ps
   * - Static IR drop
     - 0.513%
     - 0.514%
   * - Power
     - 73.44 mW
     - 73.23 mW
   * - Synthesized cells
     - 51,629
     - 53,511
   * - Cells added, removed, nets rerouted
     - not applicable
     - 1,214, 552, 2,932

The patch step's list of removed cells (``eco1_removed.txt``) was the
same file, byte for byte, as that of run U10, from which
``scripts/frozen_except.py`` wrote the frozen exceptions.

Own checks
==========

``make signoff`` ran ``make -k own-checks`` on release 1.0's database,
then ``make -k own-checks own_release=1.1`` on release 1.1's. The log
holds no error of ``make`` except those of the failing cases, inside
recipes that require them to fail; the shell that started the run did not
capture its exit status. On each database:

- the floorplan and scan check passed, and rejected its two cases (a
  macro turned R90, and a signal net on TopMetal1);
- the scan shift passed on all nine chains, 0 of 256 bits wrong on each
  (release 1.0: 1,003, seven chains of 1,005, and 88 flops; release
  1.1: 1,003, 1,013, 1,014, 1,005, 1,022, 1,005, 1,005, 1,005 and 88), and
  reported 248 bits wrong with two scan inputs swapped;
- the four-state reset check printed ``XCHECK PASS``, and ``XCHECK FAIL:
  1 outputs unknown`` on its case;
- the SRAMs' early clock printed ``CHECK CLOCKS PASS``, with leads of
  1.291 to 1.397 ns (release 1.0) and 1.292 to 1.401 ns (release 1.1),
  and rejected the result SRAM hung on a register leaf (lead -0.037 and
  -0.034 ns);
- the kit separation and the kit map passed, and rejected their cases;
- on release 1.0, the unit table equalled ``doc/unit_table.rst`` and
  rejected its two cases (a netlist with an extra cell, and one with a
  cell outside every row);
- ``make handoff-1.0`` and ``make handoff`` wrote the views; each compared
  138 model figures with flat timing, the most optimistic by 0.08 ps
  (``pk_data[0]`` earliest, func, slow) and the most pessimistic by
  0.086 ns (``scan_in[0]`` hold, shift, slow); ``check-lef`` found 427
  signal pins clear; ``check-handoff`` found the netlists equal to
  sign-off's and every SPEF capacitance within a relative 5.0e-6 of
  sign-off's; and
  the cases of ``check-lef``, ``check-handoff`` and the models failed as
  they must (the model without derates: 27 figures better than flat
  timing);
- on release 1.1, the loop check's case (a ring of two buffers) failed as
  it must.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros, as in every sign-off of this block. ``make -j2 signoff`` was not
tried again. The layout picture was not drawn again, since the database
equals run U10's.
