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
the same RTL is synthesized as the reference.

<img src="runs/b10_routed.png" alt="routed layout of run B10, each unit in its own colour" width="480">

## Targets and results

Every figure comes from run B10 (`runs/b10-closing-run.rst`), whose flow
stages were built at commit d7f3448 in a clean clone and signed off with
`make signoff` at commit e28a244, unless another run is named.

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

This is release 1.0 of the block, tagged `v1.0`. The SG13G2 level is
signed off: run B10 gave SIGNOFF PASS with every check of `signoff run
signoff/srch.toml`, the lock check judged against the locked limits, and
every project check passed on the same build. `signoff run
signoff/srch.toml --release` on that build also gave SIGNOFF PASS, with
nothing held open, and `make handoff` wrote the views from its database
(`runs/release-1.0.rst`). Nothing stands in `signoff/pending`. The sky130 reference, which the requirements leave
synthesized only, passed every check of the function and logic groups
(lock, design, size, structure, bench, crossings, equivalence, coverage,
rtl, mutants and gate-level simulation), and its verdict is PARTIAL
because the layout and timing checks are left out for an unrouted
netlist.

The RTL was frozen at commit 1e139e2 with `LANES` = 24. Two RTL changes
followed, each for a reason named in its commit: the crossing's toggle
synchronizers went behind a kit wrapper, and registers that synthesis
merged were removed so that sign-off can pair every register with the RTL
(design review F2). They keep the same 8,155 flip-flops.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried.

Known weaknesses: the Liberty models are optimistic at the inputs by up to
0.23 ns at the slow corner against flat timing, because they carry no
derates (see the integration notes, section Hand-off views), and the
worst hold slack is 31 ps, at the south system-time inputs.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the ECO stage's final database: `srch.gds`, the abstract `srch.lef`
with every signal pin open to the die edge, the netlist `srch.v`, the
parasitics `srch_slow.spef`, `srch_fast.spef` and `srch_typ.spef` with the
corner scale in their values, the Liberty models `srch_func_CORNER.lib`
and `srch_shift_CORNER.lib`, and the constraints `srch_func.sdc` and
`srch_shift.sdc`. The integration notes (`doc/integration.rst`) give each
view's corner, mode, writer and omissions, the map from every sky130 macro
and clock cell to its SG13G2 replacement, and the reason for every
constraint. `make check-lef` and `make check-handoff` hold the abstract and
the netlist and parasitics against the layout and sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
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
hand-off views (`make check-lef`, `make check-handoff`), each with a case
that must fail.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed SG13G2 database and on the synthesized
sky130hd netlist, the floorplan check, the netlist check and the map
check, each with its failing case. `.ci/run` installs what it uses and
calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
ECO stage on the routed database, runs the sign-off command on each level
and then the project's own checks on the final database, the hand-off
views among them. The sky130 reference is synthesized only, so it is held
to the function and logic checks, and the database that its synthesis step
writes serves as its final database. `make place`, `make cts`, `make
route`, `make final` and `make eco` run the flow stage by stage into
`build/`. A stage is redone when the content of its inputs changes. `make
picture` draws the ECO stage's final database, with each unit in its own
colour and a legend below the outline, into
`build/picture/srch_routed.png`. Another database can be drawn with `make
picture picture_db=PATH`, which leaves the flow alone.
