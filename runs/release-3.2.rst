===========
Release 3.2
===========

Release 3.2 mends the sweep time of release 3.1 (design review, findings
G4 to G7) and is laid out anew with the flow, hooks, constraints and
spare-cell islands of release 3.1. Release 3.1's two sweep positions read
the pilot-set table through its one port and took turns while both read,
so each position's sweep took about 134 cycles, also with a table of one
system only, and with 100-cycle tasks the array idled a quarter of the
time. In release 3.2 the sweeper keeps a copy of every entry's enable,
system and set bits, written with the table and not cleared by a core
reset, and each position decides one entry a cycle from it with no table
read, so a sweep takes 67 cycles. Both positions stand still while a
register push or a pop has the queue port, so they stay in step and never
push together until one of them waits on its full queue (specification,
section Sweeper). The rates, the round robin, the push order of each
system, the wait on a full queue and ``SWEEPS`` are those of release 3.1.
Its ports, pins, outline and constraints are those of release 3.1, and it
is the base for later metal-only changes. Its figures come from run Z3
(``z1-z3-release-3.2-closing-run.rst``) and ``signoff run
signoff/srch.toml --record`` on its final database. Release 3.2 is
commit 915bec0, which landed this record's first version; the next commit
only names it. A tag (``v3.2``) is made on the release commit at hand-off;
the repository itself holds no tag.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 5e74332, c4bb733, 46ff13b
     - the sweeper in ``srch_sched_sweeper``, ``srch_sched_sweep_position``
       and ``srch_sched``: the copy of the table bits, positions that
       stand still while the queue port is taken, and each position's
       entry bits loaded a cycle ahead, with the copy written from the
       register bank's held command
   * - 47622f6, 217366c
     - the specification's Sweeper section, reset and clock-gate text, the
       interface specification's table and request-meeting rules, the
       design review's findings G4 to G7, and the per-unit cell table from
       Z3's synthesis
   * - cefbc14
     - the bench: phases F (sweep rate) and G (positions in step) of
       ``sweep_full``, ``collide``'s sweep period, and the signatures
       renewed
   * - b174e63
     - ``signoff.csv`` from Z3

No flow script, constraint or setting changed. The signatures of
``workload``, ``collide`` and ``sweep_full`` changed. The workload's
stimulus is unchanged and its throughput stays 0.9992, and its power is
measured again.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on Z3's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch_sky130``
     - ``make signoff-srch_sky130`` on Z3's build
     - PARTIAL, 11 passed, layout and timing not run on a
       synthesized-only netlist
   * - own checks
     - ``make own-checks`` targets and ``make handoff`` with its checks
       on Z3's build
     - every check passed, and every failing case failed
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on Z3's build
     - SIGNOFF PASS, 30 passed, nothing held open
   * - ``srch`` and ``srch_sky130``
     - run Z4: ``make signoff`` in a clean clone of commit b174e63 beside
       the lock
     - ``srch`` SIGNOFF PASS, 30 passed, record 18 of 18; ``srch_sky130``
       PARTIAL, 11 passed; every own check passed; every figure and the
       final netlist equal to Z3's. The shell did not keep the exit status;
       the log holds no ``make`` error other than the one of the clock
       check's failing case, inside a recipe that requires it

Figures
=======

The README's table gives every target against Z3's figure. In short:
power 55.77 mW (goal at most 62.0; release 3.1 56.23), setup +0.225 ns
at slow, hold +0.071 ns at fast (shift +0.086 ns), port register skew
0.391 ns, clock-pin slew 94.2 ps at typical, SRAM clocks 1.256 to 1.479 ns
ahead of the registers' mean of 2.231 ns, static IR drop 0.427%, cell
area 1,146,040 um2, 56,521 synthesized cells, 53.56% starting utilization
in the frozen outline, sustained search rate 0.9992, coverage 99.75% lines
and 99.06% branches, mutants 27 of 30 and 20 of 20, DRC clean, LVS clean.

The bench's phase F, one active 1x entry of 100-cycle tasks, gives 67.5
cycles a sweep and the array busy all the time, where release 3.1 gave
133.7 cycles and 75%, and a full 1x queue stays at 128 where release 3.1's
fell to 80.

Mutants
=======

The three mutants that survive the bench are those of releases 2.0 to
3.1, and none of them can change an output in functional mode (README,
section Status).

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros were not checked, as in every release. The reference level was
not routed. No change was made with the spares, and ``make
mutant-proofs`` was not run again. The bound of 66 cycles of waiting for
an EV-DO position out of step is derived and not tested, and no test
writes the table in test mode or shifts the chains with the sweeper
running.
