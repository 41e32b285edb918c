# Bolzano-SRCH

Bolzano-SRCH is the pilot searcher of a hybrid cdma2000 1x and EV-DO handset
modem, implemented flat on IHP SG13G2 at 117.96 MHz. A correlator array of
`LANES` lanes (24 in this release) despreads chip-x2 samples against the
short PN code over windows of offset hypotheses, an energy unit accumulates
the noncoherent energies in per-system context memories, and a top-four
sorter reports the strongest peaks of each search task to finger management
on a 64-bit valid/ready link. Software controls it over a 32-bit AHB-Lite
port on the 50 MHz fabric clock. The block also carries the decoder's 96-bit
soft-symbol bus through exactly two register stages. A sky130hd netlist of
the same RTL is synthesized as the reference. Release 1.1 adds the
read-only `PREEMPTS` register, which counts the EV-DO rounds that interrupt
a 1x search, as a functional ECO on the routed database of release 1.0.

<img src="runs/u10_routed.png" alt="routed layout of release 1.1 (run U10), each unit in its own colour" width="480">

## Targets and results

### Release 1.1 (current)

Every figure comes from run U10 (`runs/u7-u10-eco1.rst`): the ECO's stages
built in the checkout's build folder at 8 threads at commits b9cacab
(patch, resize, antenna and repair steps) and e95d247 (slew, report and
stream steps), on the release 1.0 database of run R3, and signed off with
`signoff run signoff/srch_eco1.toml --record` at commit e95d247, unless
another run is named. The own checks are those of `make -k own-checks
own_release=1.1` on the same build. Run U11 (`runs/u11-clean-clone.rst`),
`make signoff` in a clean clone of the release commit aee8977, gave every
sign-off figure of this table again, equal to U10's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.252 ns (func, slow); every mode and corner passes | U10 |
| Hold at fast | >= 0 | +0.043 ns (func and shift, fast) | U10 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | U10 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | U10 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.143 ns | U10 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.292 to 1.401 ns at all nine SRAMs | U10, `make check-clocks own_release=1.1` |
| Clock-pin slew | at most 150 ps at typical | 78 ps | U10 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | U10 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, U10 |
| `PREEMPTS` and version 2 | specification, section Preemption count | bench 15/15 on the patched RTL, gate-level 22/22 on both patched netlists, same trace signatures | U10 |
| Cells of the ECO | no limit; the plan (section After release 1.0) expects a few hundred | 1,214 added, 552 removed, 0 resized or moved, 2,932 nets rerouted; 53,511 synthesized | U10 (frozen check) |
| Unchanged from release 1.0 | ports, pins, pin order, outline, placement | frozen passes, 552 removed start cells listed with one reason | U10 |
| ECO goals | from the trial run U8 with 10% of room | at most 1,329 added, 612 removed, 3,207 rerouted: passed | U10 |
| Static IR drop | within 3% per rail | 0.514% (6.2 mV) | U10 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8% and 99.2%; 27 of 30 and 20 of 20 | U10 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass on the patched netlists | U10 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | U10 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | 1,003 to 1,022 flops and 88; shift simulation 0 of 256 bits wrong on every chain | U10 |
| Power | no target; reported for the sustained workload | 73.2 mW | U10 |

### Release 1.0

The table is that of release 1.0. Every figure comes
from run B10 (`runs/b10-closing-run.rst`), whose flow stages were built at
commit d7f3448 in a clean clone and signed off with `make signoff` at commit
e28a244, unless another run is named. Run R3 (`runs/u1-u6-eco1.rst`)
rebuilt the same database at commit 5c8ef20 and gave SIGNOFF PASS with the
same figures (record 18 of 18).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.521 ns (func, slow); every mode and corner passes | B10 |
| Hold at fast | >= 0 | +0.031 ns (func, fast) | B10 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | B10 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | B10 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.157 ns | B10 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.291 to 1.397 ns at all nine SRAMs (`make check-clocks`) | B10 |
| Clock-pin slew | at most 150 ps at typical | 78 ps | B10 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | B10 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, B10 |
| Cells | about 52,000 at 24 lanes (the specification's planned size) | 51,629 synthesized at 24 lanes (55,279 at 32) | B10, P1 |
| Outline | 1.6:1 at 52% starting utilization, fixed at RTL freeze | die 2,297.76 x 1,447.74 um (3,326,559 um2), aspect 1.598, 51.93% | B10 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass, nothing on TopMetal2 | B10 |
| Static IR drop | within 3% per rail | 0.513% (6.2 mV), each TopMetal1 strap fed only at its two ends | B10 |
| Same bench on RTL and both netlists | identical peak reports and register reads | bench 15/15; gate-level 22/22 on both netlists, same trace signatures | B10 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% and 99.2%; 27 of 30 and 20 of 20 | B10 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass on both levels | B10 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | B10 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | 1,003 to 1,005 flops and 88; shift simulation 0 of 256 bits wrong on every chain | B10 |
| Power | no target; reported for the sustained workload | 73.4 mW (sign-off's power check) | B10 |

## Status

Release 1.0 is commit bb855c8. Each release is named by its commit, here
and in its release record (`runs/release-1.0.rst`), and a tag (`v1.0`) is
made on that commit at hand-off; the repository itself holds no tag. The
SG13G2 level of release 1.0 is signed off: run B10 gave SIGNOFF PASS with
every check of `signoff run signoff/srch.toml`, the lock check judged
against the locked limits, and every project check passed on the same
build. `signoff run signoff/srch.toml --release` on that build also gave
SIGNOFF PASS, with nothing held open. The sky130 reference, which the
requirements leave synthesized only, passed every check of the function
and logic groups (lock, design, size, structure, bench, crossings,
equivalence, coverage, rtl, mutants and gate-level simulation), and its
verdict is PARTIAL because the layout and timing checks are left out for
an unrouted netlist. Release 1.0 stays buildable from this checkout: `make
eco` rebuilds its database from `rtl/` and `tb/`, which are its released
sources, and `make handoff-1.0` writes its views.

Release 1.1 is commit aee8977, and a tag (`v1.1`) is made on that commit
at hand-off (`runs/release-1.1.rst`). Later commits add only the record
of its closing run to the documents. Release 1.1 is signed off: run U11
(`runs/u11-clean-clone.rst`) ran `make signoff` in a clean clone of
commit aee8977 beside the checkout, with an empty build folder, and it
rebuilt release 1.0 and the ECO from the committed files and gave SIGNOFF
PASS on `srch` and on `srch_eco1` (record 18 of 18 on each, frozen and the
ECO's goals passed). The sky130 reference synthesized from each release's
RTL passed every function and logic check (`srch_sky130` and
`srch_sky130_eco1`, PARTIAL with 11 passed, since the reference is not
laid out). Every own check passed on both databases, the scan shift
through the new chain lengths and the SRAMs' early clock among them, and
`make handoff` and `make handoff-1.0` wrote and compared both releases'
views. Every sign-off figure of U11 but the RTL simulation's run time
equals those of runs U10 and R3, so the tables above, which name U10 and
B10, hold for the clean rebuild too. Run U10's build gave SIGNOFF PASS
with `signoff run signoff/srch_eco1.toml --record`, whose figures are in
`runs/signoff.csv`, and with `--release` (31 passed, record 18 of 18,
nothing held open). `signoff/pending` is empty, and nothing of release 1.1
stays open.

The RTL was frozen at commit 1e139e2 with `LANES` = 24. Two RTL changes
followed in release 1.0, each for a reason named in its commit: the
crossing's toggle synchronizers went behind a kit wrapper, and registers
that synthesis merged were removed so that sign-off can pair every register
with the RTL (design review F2). Release 1.1 adds 34 flip-flops: the
dispatcher's round flag and registered event, and the 32-bit count.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried.

Known weaknesses: the worst hold slack is 31 ps in release 1.0, at the
south system-time inputs, and 43 ps in release 1.1, at the scan link into
a new flop. The ECO places each new cell at the mean place of its
neighbours, so the read multiplexer's cells lie scattered over the
scheduler's area: 19 nets needed antenna diodes and one long net a slew
buffer, and setup at slow fell from +0.521 to +0.252 ns. The ECO's
resize and slew steps repeat the extraction code of each other and of
the repair script; it was left so, since moving it would rebuild the ECO.
The Liberty models now carry the block's derates in their setup
and hold values and are no more optimistic than flat timing at any compared
arc (within 0.1 ps), and pessimistic by up to 0.086 ns at the inputs
(integration notes, section Hand-off views); the views of release 1.0 as
handed over were written before this change.

## Hand-off views

`make handoff` writes the views of release 1.1 for chip integration into
`build/handoff` from the final database of the functional ECO (`make
eco1`), and `make handoff-1.0` writes those of release 1.0 into
`build/handoff-1.0` from the repair stage's final database (`make eco`).
Each set holds `srch.gds`, the abstract `srch.lef` with every signal pin
open to the die edge, the netlist `srch.v`, the parasitics
`srch_slow.spef`, `srch_fast.spef` and `srch_typ.spef` with the corner
scale in their values, the Liberty models `srch_func_CORNER.lib` and
`srch_shift_CORNER.lib`, and the constraints `srch_func.sdc` and
`srch_shift.sdc`. The models carry the block's 5% derates in their setup
and hold values, and every `make handoff` compares each of them with flat
timing and fails where one is optimistic. The integration notes
(`doc/integration.rst`) give each view's corner, mode, writer and
omissions, the method of the derates and the pessimism that remains, the
map from every sky130 macro and clock cell to its SG13G2 replacement, and
the reason for every constraint. `make check-lef` and `make check-handoff`
hold the abstract and the netlist and parasitics against the layout and
sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
| `eco/` | the RTL, testbench, model and test-case patches of each ECO (`eco/eco1`: release 1.1) |
| `tests/` | generated vectors, expected results and trace signatures in `tests/cases`, and the benches of the own checks |
| `flow/` | ORFS configurations, constraints by mode, our Tcl hooks and the ECO and hand-off scripts |
| `scripts/` | the project's own checks, the per-unit cell table and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 and sky130A kits in `$PDK_ROOT`, and
Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed
off. The project's own scripts cover what the command does not: the scan
shift simulation (`make scan-shift`), the four-state reset check (`make
xcheck`), the floorplan and scan targets (`make check-floorplan`), the
SRAMs' early clock on the final database (`make check-clocks`), the kit
separation of the two netlists (`make check-netlists`), the map of the
reference's macros and clock cells to SG13G2 (`make check-map`), the
per-unit cell table of the specification (`make check-unit-table`) and the
hand-off views (`make check-lef`, `make check-handoff`, and the comparison
of the models with flat timing in `make handoff`, with `make
check-models-case`), each with a case that must fail, and the ECO's loop
check, which stops the patch step on a combinational loop (`make
check-loops-case`). They judge release 1.0 by default and release 1.1 with
`own_release=1.1`. `patch` applies the ECO's patches.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the same for release 1.1 on the
patched copy (`signoff run signoff/srch_eco1.toml` after `make
eco1-src`), the loop check's failing case, the flow through global placement, `signoff run --early` on the
placed SG13G2 database and on the synthesized sky130hd netlist, the
floorplan check, the netlist check and the map check, each with its
failing case. `.ci/run` installs what it uses and calls it.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, runs its
repair stage, runs the functional ECO of release 1.1 on that database, runs
the sign-off command on all four levels (`srch`, `srch_sky130`,
`srch_eco1`, `srch_sky130_eco1`), and then the project's own checks on both
final databases, the hand-off views among them. Its four levels are
targets of their own (`signoff-srch` and so on). A clean clone's `make -j2
signoff` failed: the flow's own make ran its steps in parallel and read
files that another step was still writing. The flow's make now runs with
`-j1` under any `-j`, and `make -j2 signoff` was not tried again. Serial
`make signoff` from a clean clone took 4 h 39 min at the pinned 8 threads
(run U11). The sky130 references are synthesized only,
so they are held to the function and logic checks, and the database that
their synthesis step writes serves as their final database. `make place`,
`make cts`, `make route`, `make final`, `make eco` and `make eco1` run the
flow stage by stage into `build/`. The ECO's steps are stages of their own
too: `make eco1-patch` (the cones copied into release 1.0's routed
database), `make eco1-resize` (sizing on extracted wires), `make
eco1-antenna` (diodes), `make eco1-repair` (release 1.0's repair script,
unchanged) and `make eco1` (the slew step, then the flow's report and
stream steps). A stage is redone when the content of
its inputs changes. `make picture` draws the final database of `make eco1`
(release 1.1), with each unit in its own colour and a legend below the outline, into
`build/picture/srch_routed.png`. Another database can be drawn with `make
picture picture_db=PATH`, which leaves the flow alone.
