===========
Release 3.3
===========

Release 3.3 lays release 3.2's RTL out anew with an antenna diode beside
every SRAM input and beside every gate that an SRAM drives (design review,
finding H1; specification, section Antenna diodes at the SRAMs). Release
3.2's GDS, rebuilt as run A1 and measured with the SRAMs' own layout, had
six inputs over the kit's antenna rule, up to 224.9 on Metal2 at
``u_array/u_buffer_do/u_sram_low/hold29264/A``, which sign-off's antenna
check, reading the SRAMs' abstracts, passed. Its RTL, ports, pins,
outline, constraints and islands are those of release 3.2, and it is the
base for later metal-only changes. Its figures come from run A5
(``a1-a6-release-3.3-closing-run.rst``) and ``signoff run
signoff/srch.toml --record`` on its final database. Release 3.3 is
commit 7aa2342, which landed this record's first version; the next commit
only names it. A tag (``v3.3``) is made on the release commit at hand-off; the
repository itself holds no tag.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 3925e7f
     - the integration notes of release 3.2: a sweep takes 67 cycles only
       while the two sweep positions are in step
   * - bd3232b
     - the own antenna check on the final GDS (``make check-antenna``) and
       its failing case (``make check-antenna-case``, also in CI)
   * - 783ecee
     - the diodes at the SRAMs: placed fixed before detailed placement,
       given to the clock pins after the tree, kept on their pins' nets
       through the repairs, and nets over the fanout limit only by their
       diodes kept from the repairs of global routing; the specification's
       section on them
   * - 245dc4f
     - ``signoff.csv`` from A3, replaced by A5's
   * - 2323c86
     - the diodes' pins in the order in which the block's instances are
       read, so that a rebuild places the diodes as the closing run did
   * - 7aa2342
     - ``signoff.csv`` from A5, and the documents and run records

No RTL, constraint, existing test or vector changed. The flow's settings changed
only in the hook of detailed placement (``PRE_DETAIL_PLACE_TCL``), which
places the diodes as well as the islands.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --record`` on A5's build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (written)
   * - ``srch``, SG13G2
     - ``signoff run signoff/srch.toml --release`` on A5's build
     - SIGNOFF PASS, 30 passed, record 18 of 18
   * - antennas with the SRAMs' layout
     - ``scripts/check_antenna.py`` on A5's final GDS (``make
       check-antenna``)
     - FAIL, a miss: the two gates of ``hold29376/A`` on the input port
       net ``dec_in_data[88]``, Ant.b on Metal3, 204.6 against 200; every
       SRAM net under the limit
   * - own checks
     - ``make own-checks`` targets but ``check-antenna``, and ``make
       handoff`` with its checks, on A5's build
     - every check passed, and every failing case failed
   * - ``srch_sky130``
     - ``make signoff-srch_sky130`` in A5's clone
     - PARTIAL, 11 passed, layout and timing not run on a
       synthesized-only netlist
   * - rebuild
     - run A6: ``make eco`` in a second clean clone of commit 2323c86
     - final netlist and DEF equal to A5's, byte for byte; no clean
       ``make signoff`` was run

Figures
=======

The README's table gives every target against A5's figure. In short:
power 55.94 mW (goal at most 62.0; release 3.2 55.77), setup +0.212 ns at
slow, hold +0.063 ns at fast (shift +0.063 ns), port register skew
0.258 ns, clock-pin slew 75.0 ps at typical, SRAM clocks 1.260 to 1.523
ns ahead of the registers' mean of 2.270 ns, static IR drop 0.420%, cell
area 1,149,760 um2 with 861 diodes at the SRAMs, 56,521 synthesized
cells, 53.56% starting utilization in the frozen outline, sustained
search rate 0.9992, coverage 99.75% lines and 99.06% branches, mutants
27 of 30 and 20 of 20, DRC clean, LVS clean, and with the SRAMs' layout
every SRAM net under the antenna limit and one port net over it (204.6).

Mutants
=======

The three mutants that survive the bench are those of releases 2.0 to
3.2, and none of them can change an output in functional mode (README,
section Status).

What was not run
================

The kit's extra DRC rules, metal density and the inside of the SRAM
macros in DRC and LVS were not checked, as in every release; the antenna
check reads the SRAMs' layout as the kit ships it. The reference level
was not routed. No change was made with the spares, and ``make
mutant-proofs`` was not run again. The bound of 66 cycles of waiting for
an EV-DO position out of step is derived and not tested, and no test
writes the table in test mode or shifts the chains with the sweeper
running. The block's input ports have no diode of their own (README,
section Status, known weaknesses).
