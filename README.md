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
the same RTL is synthesized as the reference. Release 1.1 added the
read-only `PREEMPTS` register, which counts the EV-DO rounds that interrupt
a 1x search, as a functional ECO on the routed database of release 1.0.
Release 2.0, the next tapeout, carries that function in its sources and
is laid out anew to draw at most 62.0 mW at the sustained workload
(specification, section Release 2.0).

<img src="runs/u10_routed.png" alt="routed layout of release 1.1 (run U10), each unit in its own colour" width="480">

## Targets and results

Release 2.0 is in work and has no figures of its own yet. The sources
now hold release 1.1's function, and the table gives release 1.1, the
last release signed off, with the power goal of release 2.0 added.
Release 1.0's figures are in its release record (`runs/release-1.0.rst`).

### Release 1.1

Every figure comes from run U10 (`runs/u7-u10-eco1.rst`): the ECO's stages
built in the checkout's build folder at 8 threads at commits b9cacab
(patch, resize, antenna and repair steps) and e95d247 (slew, report and
stream steps), on the release 1.0 database of run R3, and signed off with
`signoff run signoff/srch_eco1.toml --record` at commit e95d247, unless
another run is named. The own checks are those of `make -k own-checks
own_release=1.1` on the same build, at commit aee8977. Run U11 (`runs/u11-clean-clone.rst`),
`make signoff` in a clean clone of the release commit aee8977, gave every
sign-off figure of this table again, equal to U10's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.252 ns (func, slow); every mode and corner passes | U10 |
| Hold at fast | >= 0 | +0.043 ns (func and shift, fast) | U10 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | U10 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | U10 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.143 ns | U10 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.292 to 1.401 ns at all nine SRAMs | U10, `make check-clocks` at aee8977 |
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
| Power at the sustained workload, typical, `func` | at most 62.0 mW from release 2.0 (none before) | 73.2 mW, not met | U10 |

## Status

Release 2.0 is in work. Release 1.1's RTL, model, testbench and test
vectors were taken into `rtl/`, `model/`, `tb/` and `tests/cases/` at
commit ddc7573, each file equal to the patched copy of release 1.1 but
for the bench's vector paths, and the ECO's patches, levels and scripts
left the main line. `make` now builds release 1.1's function from the
sources with release 1.0's flow: synthesis to GDS, then the repair stage
(`make eco`). The power goal of 62.0 mW is not met yet, and nothing of
release 2.0 is signed off.

Releases 1.0 and 1.1 are signed off and are rebuilt from their commits,
and their figures stay in their release records (`runs/release-1.0.rst`,
`runs/release-1.1.rst`):

| Release | Commit | Closing run | Rebuild in a clone of that commit |
|---|---|---|---|
| 1.0 | bb855c8 (b9b1b3d adds only the record of its rebuild R1) | B10, rebuilt as R1 and R3 | `make eco`, then `make handoff` |
| 1.1 | aee8977 | U10, rebuilt as U11 | `make eco1`, then `make handoff` |

`make signoff` at either commit rebuilds and signs off that release. Its
lock check then fails if the clone stands beside the lock of release 2.0,
whose bench, vectors and power goal are newer; the release records hold
the verdicts that the lock of their own time gave. A tag (`v1.0`, `v1.1`)
is made on each release commit at hand-off; the repository itself holds
no tag.

The RTL was frozen for release 1.0 at commit 1e139e2 with `LANES` = 24.
Two RTL changes followed in release 1.0, each for a reason named in its
commit: the crossing's toggle synchronizers went behind a kit wrapper,
and registers that synthesis merged were removed so that sign-off can
pair every register with the RTL (design review F2). Release 1.1 added 34
flip-flops: the dispatcher's round flag and registered event, and the
32-bit count.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried.

Known weaknesses of release 1.1: the worst hold slack is 43 ps, at the
scan link into a new flop. The ECO placed each new cell at the mean place
of its neighbours, so the read multiplexer's cells lie scattered over the
scheduler's area, 19 nets needed antenna diodes and one long net a slew
buffer, and setup at slow fell from +0.521 to +0.252 ns. Release 2.0 lays
the same function out from the sources instead.
The Liberty models now carry the block's derates in their setup
and hold values and are no more optimistic than flat timing at any compared
arc (within 0.1 ps), and pessimistic by up to 0.086 ns at the inputs
(integration notes, section Hand-off views); the views of release 1.0 as
handed over were written before this change.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the repair stage's final database (`make eco`). The views of
releases 1.0 and 1.1 are written by `make handoff` in a clone of their
commits. The set holds `srch.gds`, the abstract `srch.lef` with every signal pin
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
| `tests/` | generated vectors, expected results and trace signatures in `tests/cases`, and the benches of the own checks |
| `flow/` | ORFS configurations, constraints by mode, our Tcl hooks, the repair stage and the hand-off scripts |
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
check-models-case`), each with a case that must fail.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed SG13G2 database and on the synthesized
sky130hd netlist, the floorplan check, the netlist check and the map
check, each with its failing case. `.ci/run` installs what it uses and
calls it.

`make signoff` rebuilds the SG13G2 block from a clean checkout to GDS,
runs its repair stage, synthesizes the sky130hd reference, runs the
sign-off command on both levels (`srch`, and `srch_sky130` with its
function and logic checks), and then the project's own checks on the
final database, the hand-off views among them. Its two levels are targets
of their own (`signoff-srch` and `signoff-srch_sky130`). The flow's own
make runs with `-j1` under any `-j`, and serial `make signoff` is the
form that has been run. The sky130 reference is synthesized only, so it
is held to the function and logic checks, and the database that its
synthesis step writes serves as its final database. `make place`, `make
cts`, `make route`, `make final` and `make eco` run the flow stage by
stage into `build/`. A stage is redone when the content of its inputs
changes. `make picture` draws the repair stage's final database, with
each unit in its own colour and a legend below the outline, into
`build/picture/srch_routed.png`. Another database can be drawn with `make
picture picture_db=PATH`, which leaves the flow alone.
