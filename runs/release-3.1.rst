===========
Release 3.1
===========

Release 3.1 mends the sweeper of release 3.0 (design review, finding G3)
and is laid out anew with the flow, hooks, constraints and spare-cell
islands of release 3.0. Release 3.0's sweeper passed over every push to a
full queue, so with the queues full a freed slot went to whichever entry's
read returned first, and the rates and the round robin no longer set how
often each pilot was searched. In release 3.1 each system has a sweep
position of its own, both walking one sweep sequence with the same rates
and round robin, a push whose queue is full or whose port is taken is
held until it can be made, and ``SWEEPS`` counts a sweep once both
positions have completed it (specification, section Sweeper). Its ports,
pins, outline and constraints are those of release 3.0, and it is the base
for later metal-only changes. Its figures come from run Y2
(``y1-y2-release-3.1-closing-run.rst``), the repair stage run again on the
routed database of run Y1 and ``signoff run signoff/srch.toml --record``
on its final database. Release 3.1 is commit 1601c3b, which landed
this record's first version; the next commit only names it. A tag (``v3.1``) is made on the release
commit at hand-off; the repository itself holds no tag.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 4bc8f2d
     - the sweeper in ``srch_sched_sweeper``, the new
       ``srch_sched_sweep_position`` and ``srch_sched``; the
       specification's Sweeper section and the interface specification's
       request-meeting rules restated
   * - 959d2d6, 556b02f, 6070f30
     - the bench: ``collide`` and ``sweep_full`` on the held push and the
       new ``SWEEPS``, the equal-shares, neighbor-turn and EV-DO candidate
       phases of ``sweep_full``, the stopped sweep of ``collide``, and the
       signatures renewed
   * - 54a9d5b, e33a582, b64713b
     - the specification's clarifications, the design review's finding
       G3, and release 3.1 in the release history
   * - a2c639f
     - the floorplan check holds the frozen outline and reports the
       starting utilization; the per-unit cell table from Y1
   * - 2401698, 9803b99
     - the repair stage routes nets that the extractor leaves open again,
       a spare island's tie cells trading places first
   * - 3835e8b
     - ``signoff.csv`` from Y2

The signatures of ``workload``, ``collide`` and ``sweep_full`` changed.
The workload's stimulus is unchanged, and its pushes now follow the sweep
order of each system's entries, so its reports and activity change. Its
throughput stays 0.9992, and its power is measured again.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on Y2's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch_sky130``
     - ``make signoff-srch_sky130`` on Y2's build
     - PARTIAL, 11 passed, layout and timing not run on a
       synthesized-only netlist
   * - own checks
     - ``make own-checks`` targets and ``make handoff`` with its checks
       on Y2's build
     - every check passed, and every failing case failed
   * - ``srch`` and ``srch_sky130``
     - run Y3: ``make signoff`` in a clean clone of commit b64713b beside
       the lock
     - exit status 0; ``srch`` SIGNOFF PASS, 30 passed, record 18 of 18;
       ``srch_sky130`` PARTIAL, 11 passed; every own check passed; every
       figure and the final netlist equal to Y2's
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on Y2's build
     - SIGNOFF PASS, 30 passed, nothing held open; exit status 0

Figures
=======

The README's table gives every target against Y2's figure. In short:
power 56.23 mW (goal at most 62.0; release 3.0 58.96), setup +0.228 ns
at slow, hold +0.037 ns at fast (shift +0.056 ns), port register skew
0.224 ns, clock-pin slew 142 ps at typical, SRAM clocks 1.221 to 1.451 ns
ahead of the registers' mean of 2.259 ns, static IR drop 0.381%, cell
area 1,117,760 um2, 54,587 synthesized cells, 52.81% starting utilization
in the frozen outline, sustained search rate 0.9992, coverage 99.75% lines
and 99.06% branches, mutants 27 of 30 and 20 of 20, DRC clean, LVS clean.

The power falls by 2.72 mW, in the pilot-set table, which the sweeper no
longer reads while both queues are full. The worst setup slack falls from
+0.529 ns to +0.228 ns, on a path inside the energy unit that the new
placement lengthened.

Mutants
=======

The three mutants that survive the bench are those of releases 2.0 to
3.0, and none of them can change an output in functional mode (README,
section Status). Two sweeper mutants of the draw survived the bench before
its EV-DO candidate phase was added, and both fail it now.

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as in every release. The reference level was
not routed. No change was made with the spares, and ``make
mutant-proofs`` was not run again.
