====
Runs
====

Each run that decided something has a record in this folder.
``signoff.csv`` holds the sign-off figures of run A5 (rows ``srch``,
release 3.3), written by ``signoff run --record``; those of runs B10
(release 1.0), U10 (release 1.1), V6 (release 2.0), W1 (release 2.1), X1
(release 3.0), Y2 (release 3.1) and Z3 (release 3.2) are in their release records and in the
file at their release commits. Later runs are compared with it. Timing is the
func mode at the slow corner for setup and the fast corner for hold, with
5% derates and the uncertainties. Placement figures use placement
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1 (32 lanes)
     - detailed placement
     - -8.17
     - -4,102
     - -0.70
     - 22.7% of placer tiles
     - not run
     - 855,595 synthesized
     - p1-first-synthesis.rst
   * - P2
     - detailed placement
     - -10.930
     - -4,281.6
     - -0.695
     - 623 (trial global route)
     - not run
     - 744,648 synthesized
     - p2-p4-placement-closure.rst
   * - P4
     - detailed placement
     - -1.674
     - -4.2
     - -0.687
     - 21.5% of placer tiles
     - not run
     - 744,648 synthesized
     - p2-p4-placement-closure.rst
   * - C1
     - clock tree
     - -1.915
     - -2.86
     - +0.068
     -
     - not run
     -
     - c1-r2-f1-clock-route-final.rst
   * - R2
     - detailed route, fill
     -
     -
     - -0.077 (global-route parasitics)
     - 0
     - 0 (router)
     -
     - c1-r2-f1-clock-route-final.rst
   * - F1
     - final report, failed (PSM-0069)
     -
     -
     -
     - 0
     - not run
     -
     - c1-r2-f1-clock-route-final.rst
   * - B1
     - final, sign-off without the decks
     - +0.07 (global route, own session)
     -
     - -0.08 (global route, own session)
     - 0
     - 0 (router)
     - 1,725,036 synthesized with macros
     - b1-b3-rebuilds.rst
   * - B3
     - final, sign-off
     - -0.412 (sign-off, extracted)
     - -8.647
     - +0.022 (sign-off, fast)
     - 0
     - 0 (router), LVS clean
     - 1,082,553 placed, utilization 62.1%
     - b1-b3-rebuilds.rst
   * - B4
     - ``make signoff``, stopped before the decks
     - not negative (slack passed at every mode and corner)
     - 0
     - passed
     - 0
     - 0 (router)
     - 1,725,905 synthesized with macros
     - b4-release-run.rst
   * - B5
     - final, sign-off without the decks
     - +0.447 (every mode and corner)
     - 0
     - -0.030 (fast, 2 endpoints)
     - 0
     - 0 (router), decks not finished
     - 1,083,170 placed
     - b5-release-run.rst
   * - B6
     - final, sign-off of timing and layout
     - +0.249 (slow)
     - 0
     - +0.044 (fast)
     - 0
     - 0 (router)
     - 1,084,216 placed, utilization 62.1%
     - b6-peak-link-floorplan.rst
   * - B7
     - ``make signoff``, every check
     - +0.267 (slow)
     - 0
     - +0.034 (fast)
     - 0
     - 0 (router, DRC and LVS clean)
     - 1,078,224 placed, utilization 62.0%
     - b7-release-run.rst
   * - B8
     - ``make signoff``, every check, SIGNOFF OPEN
     - +0.401 (slow)
     - 0
     - +0.037 (fast)
     - 0
     - 0 (router, DRC and LVS clean)
     - 1,082,740 placed, utilization 62.1%
     - b8-release-run.rst
   * - B9
     - ECO stage (B8's inputs again); sign-off of lock, sdc, exceptions and record only
     - +0.396 (slow, ECO stage's estimate)
     - 0
     - +0.031 (fast, ECO stage's estimate)
     - 0
     - not run
     - as B8
     - b9-reproduction.rst
   * - B10
     - ``make signoff``, every check, SIGNOFF PASS
     - +0.521 (slow)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (router, DRC and LVS clean)
     - 1,081,883 placed, utilization 62.1%
     - b10-closing-run.rst
   * - R1
     - ``make signoff handoff`` from the release commit bb855c8, SIGNOFF PASS
     - +0.521 (slow)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (router, DRC and LVS clean)
     - 1,081,883 placed, equal to B10
     - r1-release-rebuild.rst
   * - R3
     - ``make eco`` at commit 5c8ef20 and ``signoff run signoff/srch.toml``, SIGNOFF PASS, record 18 of 18
     - +0.521 (slow)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (router, DRC and LVS clean)
     - 1,081,883 placed, equal to B10
     - u1-u6-eco1.rst
   * - U1
     - eco1 patch and routing; repair stage stopped (RSZ-0089)
     - -2.755 (slow, repair stage's extraction)
     - not read
     - +0.027 (fast)
     - not read
     - not read
     - 1,167 cells added, 557 removed
     - u1-u6-eco1.rst
   * - U2
     - as U1, with setup repair and buffering; repair stage stopped (RSZ-0089)
     - -1.695 (slow, repair stage's extraction)
     - not read
     - +0.028 (fast)
     - not read
     - not read
     - 1,167 added and 74 buffers
     - u1-u6-eco1.rst
   * - U3
     - event registered, sizing only; repair stage stopped (RSZ-0089)
     - -0.362 (slow, repair stage's extraction)
     - not read
     - +0.022 (fast)
     - not read
     - not read
     - 1,155 cells added, 557 removed
     - u1-u6-eco1.rst
   * - U4, U5
     - decode nets buffered; repair stage stopped (RSZ-0089); U5 sized U4's database on extracted wires
     - -0.146, then +0.171 (slow)
     - not read
     - +0.024 (fast)
     - not read
     - not read
     - 1,155 added, 52 buffers
     - u1-u6-eco1.rst
   * - U6
     - ``make eco1`` at commit 998ba5f; repair stage stopped in ``repair_antennas`` (signal 11)
     - +0.120 (slow, repair stage's extraction)
     - 0
     - +0.022 (fast, before hold repair)
     - not read
     - 18 antenna nets, not repaired
     - 1,155 cells added, 557 removed
     - u1-u6-eco1.rst
   * - U7
     - ``make eco1`` at commit 6546bed from U6's resized database; repair stage stopped with DRT-1231 after its antenna repair
     - +0.120 (slow, repair stage's extraction, before routing)
     - not read
     - +0.022 (fast, before hold repair)
     - not read
     - 25 diodes inserted, then no access point on 13 diode pins
     - 1,155 cells added, 557 removed
     - u7-u10-eco1.rst
   * - U8
     - ``make eco1`` at commit 490bac2, antenna step of its own; final database; sign-off stopped after loops were found
     - +0.111 (slow, repair stage's extraction)
     - not read
     - +0.032 (fast)
     - not read
     - 0 routing faults, 0 antenna nets
     - 1,208 added, 556 removed, 2,915 nets rerouted (frozen check)
     - u7-u10-eco1.rst
   * - U9
     - ``make eco1`` at commit b9cacab, loops fixed; repair stage left 2 slew pins at slow
     - +0.203 (slow, repair stage's extraction)
     - not read
     - +0.042 (fast)
     - not read
     - 0 routing faults, 0 antenna nets
     - 1,155 cells added, 553 removed
     - u7-u10-eco1.rst
   * - U10
     - ``make eco1`` at commit e95d247, slew step; final database of release 1.1; SIGNOFF PASS
     - +0.252 (func, slow, sign-off)
     - 0
     - +0.043 (fast, sign-off)
     - 0 (detailed route)
     - 0 (sign-off)
     - 1,214 added, 552 removed, 2,932 nets rerouted; 1,090,396 placed
     - u7-u10-eco1.rst
   * - U11
     - ``make signoff`` in a clean clone of commit aee8977; both releases rebuilt and signed off; closing run of release 1.1
     - +0.252 (func, slow, sign-off; release 1.0 +0.521)
     - 0
     - +0.043 (fast, sign-off; release 1.0 +0.031)
     - 0 (detailed route)
     - 0 (sign-off)
     - figures equal to U10 and R3
     - u11-clean-clone.rst
   * - V1
     - ``make eco`` at commit ddc7573, release 1.1's function from the sources with release 1.0's flow; baseline of release 2.0; sign-off failed only on power (74.01 mW) and the record rows of release 1.0
     - +0.349 (func, slow, sign-off)
     - 0
     - +0.049 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,101,200 (sign-off)
     - v1-v5-power-analysis.rst
   * - V2 to V5
     - clock-tree stage only, on V1's placement, with small tree buffers; 54.9 to 57.1 mW at that stage against V1's 74.3
     - +0.22 to +0.24 (slow, after the stage's repair)
     - not read
     - +0.15 (the stage's margin); V5 stopped at -0.174
     -
     - not run
     -
     - v1-v5-power-analysis.rst
   * - V6
     - ``make eco`` in a clean clone of commit 7e3ee97, ``make signoff`` there at commit f6e4f03; clock tree of ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` above, no dummy loads; 55.26 mW; failed only the record rows of release 1.0, then SIGNOFF PASS with ``--record``; closing run of release 2.0
     - +0.298 (func, slow, sign-off)
     - 0
     - +0.046 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,039,809 (sign-off)
     - v6-release-2.0-closing-run.rst
   * - V7
     - ``make signoff`` in a clean clone of release commit ca5bc1b, exit status 0; SIGNOFF PASS on ``srch`` (record 18 of 18), ``srch_sky130`` PARTIAL 11 passed, own checks passed; then ``--release`` on its build
     - +0.298 (func, slow, sign-off)
     - 0
     - +0.046 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - figures equal to V6
     - v7-clean-clone.rst
   * - W0
     - ``make eco`` in a clone of commit b883c60 (release 2.0's flow) from empty, and sign-off's power check alone: 55.257 mW, V6's figure; the reference of W1's stage figures
     - +0.562 (placement), +0.24 (after the tree)
     - 0
     - +0.15 (the tree stage's margin)
     -
     - not run
     - 1,922,752 with macros (placement)
     - w1-release-2.1-closing-run.rst
   * - W1
     - the flow in the checkout with the 210 spare-cell islands, sign-off with ``--record``: SIGNOFF PASS, 55.30 mW; own checks passed after the scan shift simulation learned to leave out unused spare flops; closing run of release 2.1
     - +0.460 (func, slow, sign-off)
     - 0
     - +0.048 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,100,580 (sign-off)
     - w1-release-2.1-closing-run.rst
   * - W2
     - ``make signoff`` in a clean clone of release commit 1b97031, exit status 0; SIGNOFF PASS on ``srch`` (record 18 of 18), ``srch_sky130`` PARTIAL 11 passed, own checks passed; ``--release`` on W1's build passed
     - +0.460 (func, slow, sign-off)
     - 0
     - +0.048 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - figures equal to W1
     - w2-clean-clone.rst
   * - X1
     - the flow in the checkout from the sources of commit 3c0bdda (the two mends of release 3.0), sign-off with ``--record``: SIGNOFF PASS, 58.96 mW; own checks passed; closing run of release 3.0
     - +0.529 (func, slow, sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,100,835 (sign-off)
     - x1-release-3.0-closing-run.rst
   * - X2
     - ``make signoff`` in a clean clone of commit cb908aa (release 3.0's flow inputs), exit status 0; SIGNOFF PASS on ``srch`` (record 18 of 18), ``srch_sky130`` PARTIAL 11 passed, own checks passed; ``--release`` on X1's build passed
     - +0.529 (func, slow, sign-off)
     - 0
     - +0.020 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - figures equal to X1
     - x2-clean-clone.rst
   * - Y1
     - the flow in the checkout from the RTL of commit 4bc8f2d (release 3.1's sweeper); sign-off FAIL on parasitics (tie net ``spare_115_low`` open in extraction) and record; floorplan check failed on the old starting-utilization rule
     - +0.228 (func, slow, sign-off)
     - 0
     - +0.037 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,117,760 (sign-off)
     - y1-y2-release-3.1-closing-run.rst
   * - Y2
     - the repair stage of commit 9803b99 again on Y1's routed database (the island's tie cells trade places), sign-off with ``--record``: SIGNOFF PASS, 56.23 mW; own checks passed; closing run of release 3.1
     - +0.228 (func, slow, sign-off)
     - 0
     - +0.037 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,117,760 (sign-off)
     - y1-y2-release-3.1-closing-run.rst
   * - Y3
     - ``make signoff`` in a clean clone of commit b64713b (release 3.1's flow inputs), exit status 0; SIGNOFF PASS on ``srch`` (record 18 of 18), ``srch_sky130`` PARTIAL 11 passed, own checks passed; ``--release`` on Y2's build passed
     - +0.228 (func, slow, sign-off)
     - 0
     - +0.037 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - figures equal to Y2
     - release-3.1.rst
   * - Z1
     - the flow in the checkout from the RTL of commit 5e74332 (the copy of the table bits); stopped in detailed routing once a review found the positions could fall out of step
     - +0.053 (global route, after its repair)
     - 0
     - not reached
     - 0 (global route)
     - not reached
     - not reached
     - z1-z3-release-3.2-closing-run.rst
   * - Z2
     - the flow in the checkout from the RTL of commit c4bb733 (positions stand still while the queue port is taken); global routing found -0.456 ns in the copy's selection, stopped in detailed routing
     - +0.078 (global route, after its repair)
     - 0
     - not reached
     - 0 (global route)
     - not reached
     - not reached
     - z1-z3-release-3.2-closing-run.rst
   * - Z3
     - the flow in the checkout from the RTL of commit 46ff13b (entry bits loaded a cycle ahead, copy written from the held command), sign-off with ``--record``: SIGNOFF PASS, 55.77 mW; own checks passed; closing run of release 3.2
     - +0.225 (func, slow, sign-off)
     - 0
     - +0.071 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,146,040 (sign-off)
     - z1-z3-release-3.2-closing-run.rst
   * - Z4
     - ``make signoff`` in a clean clone of commit b174e63 (release 3.2's flow inputs); SIGNOFF PASS on ``srch`` (record 18 of 18), ``srch_sky130`` PARTIAL 11 passed, own checks passed, final netlist equal to Z3's; exit status not kept; ``--release`` on Z3's build passed
     - +0.225 (func, slow, sign-off)
     - 0
     - +0.071 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - figures equal to Z3
     - release-3.2.rst
   * - A1
     - release 3.2 (commit af3d457) rebuilt with ``make eco``; own antenna check on its GDS: 12 gates of 6 inputs over the rule, up to 224.9 on Metal2 (``u_array/u_buffer_do/u_sram_low/hold29264/A``)
     - not taken (not signed off)
     - not taken
     - not taken
     - 0 (global route)
     - 0 (flow)
     - not taken
     - a1-a6-release-3.3-closing-run.rst
   * - A2
     - diodes at the SRAMs without the fanout guard of global routing; 30 nets split by fanout repair; antenna check: 1 input at 202.3 on Metal3 (port net ``dec_in_data[88]``); 15 slew violations at slow left by the repair stage
     - +0.396 (repair stage, slow)
     - not taken
     - +0.038 (repair stage, fast)
     - 0 (global route)
     - 0 (flow)
     - not taken
     - a1-a6-release-3.3-closing-run.rst
   * - A3
     - the flow of commit 783ecee (858 diodes at the SRAMs), sign-off with ``--record``: SIGNOFF PASS, 55.84 mW; antenna check: no gate over the rule; own checks passed; not repeatable, since the diodes' order followed memory addresses (A4)
     - +0.440 (func, slow, sign-off)
     - 0
     - +0.034 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,150,060 (sign-off)
     - a1-a6-release-3.3-closing-run.rst
   * - A4
     - ``make signoff`` in a clean clone of commit 245dc4f (A3's flow inputs): placed differently from A3 from the diodes on; stopped during its sign-off
     - +0.492 (repair stage, slow)
     - not taken
     - +0.066 (repair stage, fast)
     - 0 (global route)
     - 0 (flow)
     - not taken
     - a1-a6-release-3.3-closing-run.rst
   * - A5
     - the flow of commit 2323c86 (861 diodes at the SRAMs, in a fixed order), sign-off with ``--record``: SIGNOFF PASS, 55.94 mW, ``--release`` 30 passed; antenna check: one miss, the port net ``dec_in_data[88]`` at 204.6 on Metal3; other own checks passed; closing run of release 3.3
     - +0.212 (func, slow, sign-off)
     - 0
     - +0.063 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 1,149,760 (sign-off)
     - a1-a6-release-3.3-closing-run.rst
   * - A6
     - ``make eco`` in a second clean clone of commit 2323c86: final netlist and DEF equal to A5's, byte for byte
     - +0.212 (repair stage, slow)
     - not taken
     - +0.063 (repair stage, fast)
     - 0 (global route)
     - 0 (flow)
     - not taken
     - a1-a6-release-3.3-closing-run.rst
