===========
Release 1.0
===========

Release 1.0 is commit bb855c8 of the repository. A tag (``v1.0``) is made
on that commit at hand-off; the landed repository itself holds no tag, so
the release is named by its commit here and in the README. Its views and figures come from the build
of the closing run B10 (``b10-closing-run.rst``): flow stages built at
commit d7f3448 in a clean clone beside the checkout at 8 threads, and
signed off at commit e28a244. No input of the flow stages changed between
commit d7f3448 and the release commit. Two builds of the same inputs at the
same thread count write identical databases (run B9), so ``make signoff``
and ``make handoff`` in a clean clone of the release commit rebuild the
same database and give the recorded figures.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``make signoff`` at commit e28a244
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` at commit e28a244, on
       the same build
     - SIGNOFF PASS, 30 passed, nothing held open; not applicable:
       frozen, rebuilt, levels, faults
   * - ``srch_sky130``, reference
     - ``make signoff`` at commit e28a244 (lock, function and logic)
     - SIGNOFF PARTIAL, 11 passed, frozen not applicable, layout and timing
       not run on a synthesized-only netlist

The release run printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 928 s
   PASS  drc          3 of 3 items passed, 968 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars held nothing open, and ``signoff/pending`` is empty.

Own checks
==========

Every project check passed on the B10 build, each with its failing case:
the floorplan and scan check, the kit separation of both netlists, the kit
map, the scan shift through all nine chains, the four-state reset check,
the SRAMs' early clock, the per-unit cell table and the two checks of the
hand-off views. The figures are in the B10 record.

Hand-off views
==============

``make handoff`` wrote every view from the ECO database of B10, at commit
790073e, whose hand-off scripts the release commit keeps unchanged:
``srch.gds``, ``srch.lef``, ``srch.v``, ``srch_slow.spef``,
``srch_fast.spef``, ``srch_typ.spef``, ``srch_func_slow.lib``,
``srch_func_fast.lib``, ``srch_func_typ.lib``, ``srch_shift_slow.lib``,
``srch_shift_fast.lib``, ``srch_shift_typ.lib``, ``srch_func.sdc`` and
``srch_shift.sdc``. The abstract check found every signal pin open to the
die edge, and the netlist and the three SPEF files equal those that
sign-off timed.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as the README states. The reference level was
not routed, as the requirements set, so its layout and timing checks were
not run.

Rebuild
=======

A clean clone of the release commit bb855c8 rebuilt the block with ``make signoff
handoff`` (run R1, ``r1-release-rebuild.rst``). Sign-off gave SIGNOFF PASS
with every figure equal to B10's, the final DEF equals B10's, and the
hand-off views equal B10's but for the date lines of the SPEF files and
the time stamp of the GDS.
