===========
Release 1.1
===========

Release 1.1 adds the read-only ``PREEMPTS`` register (0x0038) and reads
version 2 in ``CAPABILITY``, as the functional ECO ``eco1`` on the routed
database of release 1.0 (specification, section Preemption count). Its
views and figures come from run U10 (``u7-u10-eco1.rst``): the ECO's
stages built in the checkout's build folder at 8 threads, the patch,
resize, antenna and repair steps at commit b9cacab (run U9) and the slew,
report and stream steps at commit e95d247, on the start database of run
R3 (release 1.0 rebuilt at commit 5c8ef20). Release 1.1 is commit
aee8977, which landed the sign-off configuration, its record and this
record's first version; later commits add only the closing run's record
to the documents. A tag (``v1.1``) is made on commit aee8977 at hand-off;
the repository itself holds no tag.

Closing run: run U11 (``u11-clean-clone.rst``) made a clean clone of
commit aee8977 beside the checkout and ran ``make signoff`` in it, with
an empty build folder, in 4 h 39 min. It rebuilt release 1.0 and the ECO
from the committed files and gave SIGNOFF PASS on ``srch`` and
``srch_eco1`` (record 18 of 18 on each), PARTIAL with every function and
logic check passed on both sky130 levels, and passed every own check on
both databases. Every sign-off figure but the RTL simulation's run time
equalled those of runs R3 and U10, so the figures below, taken from U10,
are also those of the clean rebuild.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch_eco1``, SG13G2
     - ``signoff run signoff/srch_eco1.toml --record`` on U10's database
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record (written)
   * - ``srch_eco1``, SG13G2
     - ``signoff run signoff/srch_eco1.toml --release`` on the same build
     - SIGNOFF PASS, 31 passed, record 18 of 18, nothing held open; not
       applicable: rebuilt, levels, faults
   * - ``srch_sky130_eco1``, reference
     - ``make signoff-srch_sky130_eco1`` (lock, function and logic)
     - SIGNOFF PARTIAL, 11 passed, frozen not applicable, layout and timing
       not run on a synthesized-only netlist
   * - ``srch``, SG13G2 (release 1.0)
     - run R3 at commit 5c8ef20
     - SIGNOFF PASS, record 18 of 18
   * - all four levels
     - run U11: ``make signoff`` in a clean clone of commit aee8977
     - ``srch`` SIGNOFF PASS, 30 passed; ``srch_eco1`` SIGNOFF PASS, 31
       passed; ``srch_sky130`` and ``srch_sky130_eco1`` PARTIAL, 11 passed
       each; own checks passed on both databases

Release run
===========

``signoff run signoff/srch_eco1.toml --release`` ran on the checkout at
commit 90e64f2, with the record rows of the U10 sign-off and the empty
pending list that the release commit holds, on U10's database (28
minutes at 8 cores). It printed::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 456 s
   PASS  lvs          14 of 14 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srch_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in the recorded run, and the figures equal
it: setup +0.25176 ns, hold +0.042638 ns, 53,511 synthesized cells,
73.231 mW. The release bars held nothing open, and ``signoff/pending`` is
empty.

Own checks
==========

``make -k own-checks own_release=1.1`` on U10's final database and
netlist, as ``make signoff`` runs them, passed with exit 0 at commit
90e64f2, each check with its failing case failing as it must:

- the floorplan and scan check, and its cases (a macro turned R90, and a
  signal net routed on TopMetal1, the case added with the check's wire
  walk, which read 65,657 routed nets on Metal2 to Metal5);
- the kit separation of both patched netlists and the kit map;
- the scan shift through all nine chains with the new lengths (1,003,
  1,013, 1,014, 1,005, 1,022, 1,005, 1,005, 1,005 and 88 flops), 0 of 256
  bits wrong on each, and 248 bits wrong with two scan inputs swapped;
- the four-state reset check;
- the SRAMs' early clock: leads of 1.292 to 1.401 ns at all nine SRAMs
  (release 1.0: 1.291 to 1.397 ns);
- the loop check's case (a ring of two buffers);
- ``make handoff`` with every model compared with flat timing,
  ``check-lef`` (427 signal pins clear), ``check-handoff`` (the netlist
  equal to sign-off's, and every SPEF capacitance within 5e-6 of
  sign-off's) and ``check-models-case``.

An earlier pass of the same target, before commit 90e64f2, stopped in the
floorplan check at the first wire of the routed database, since the check
had only ever read release 1.0's placed database (run U10's record).

Hand-off views
==============

``make handoff`` wrote the views of release 1.1 into ``build/handoff``
from U10's final database. Every model was compared with flat timing: 138
figures, the most optimistic by 0.08 ps (``pk_data[0]`` earliest, func,
slow), within the 0.1 ps allowed, and the most pessimistic by 0.086 ns
(``scan_in[0]`` hold, shift, slow), as in release 1.0. Flat timing in the
hand-off sessions read setup +0.2518 ns at slow and hold +0.0426 ns at
fast in func, sign-off's figures. The views of release 1.0 stay buildable
from the same checkout with ``make handoff-1.0``.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as for release 1.0. The reference level was not
routed. ``--release`` was run on U10's build, not on U11's, whose
figures equal U10's.
