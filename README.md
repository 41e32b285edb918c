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

![routed layout](runs/b8_routed.png)

**The block is not signed off.** The last full run, B8, built the block
with `make signoff` from a clean clone (flow at commit 5f7b72b) and signed
it off again at commit 92f94c7 with its own figures recorded in
`runs/signoff.csv`: SIGNOFF OPEN at the SG13G2 level, with 28 checks
passed, DRC and LVS among them, and `sdc` open on one item of the locked
limits (below). The project's own checks all passed. The figures below come
from that run unless another run is named.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.401 ns (func, slow); every mode and corner passes | B8 |
| Hold at fast | >= 0 | +0.037 ns (func, fast) | B8 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | B8 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port; `sdc` open only on the locked limits' missing `hresetn` entry | B8 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.216 ns | B8 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.275 to 1.405 ns at all nine SRAMs (`make check-clocks`) | B8 |
| Clock-pin slew | at most 150 ps at typical | 110 ps | B8 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | B8 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, B8 |
| Cells | about 31,000 | 51,629 synthesized at 24 lanes (55,279 at 32) | B8, P1 |
| Outline | 1.6:1 at 52% starting utilization | core 2,277.60 x 1,425.06 um, aspect 1.598, 51.93% | B8 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass, nothing on TopMetal2 | B8 |
| Static IR drop | within 3% per rail | 0.515% (6.2 mV), each TopMetal1 strap fed only at its two ends | B8 |
| Same bench on RTL and both netlists | identical peak reports and register reads | bench 15/15; gate-level 22/22 on SG13G2 and 11/11 on the sky130 synthesized netlist, same trace signatures | B8 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% and 99.2%; 27 of 30 and 20 of 20 | B8 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass (8,202 registers, 2,210 macro inputs) | B8 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | B8 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | 1,003 to 1,005 flops and 88; shift simulation 0 of 256 bits wrong on every chain | B8 |

## Status

The RTL was frozen at commit 1e139e2 with `LANES` = 24: its synthesis gave
51,391 cells, 793,037 um2 of standard cells (752,927 um2 without the
buffers that synthesis leaves) and 932,868 um2 of macros. The outline is
fixed at a core of 2,277.60 x 1,425.06 um (3.246 mm2, 1.6:1 at 51.9%
starting utilization) and a die of 2,297.76 x 1,447.74 um (3.327 mm2).
Two RTL changes followed, each for a reason named in its commit: the
crossing's toggle synchronizers went behind a kit wrapper, and registers
that synthesis merged were removed so that sign-off can pair every register
with the RTL (design review F2). They keep the same 8,155 flip-flops, and
run B8 synthesized 51,629 cells.

What is closed: the specification, the model, the RTL, the testbench and its
signatures, coverage and mutants, the floorplan at the frozen outline,
placement, routing, the ECO stage, setup and hold at every mode and corner,
port budgets and skew, slew and capacitance, equivalence and the
comparison with the RTL, structure, crossings, gate-level simulation of
both netlists, power, static IR drop, DRC and LVS, the scan shift
simulation, the four-state reset check and the SRAMs' early clock.

What is open, each row in `signoff/pending`:

- The locked limits give `hresetn` no input budget, while the requirements
  put every AHB-Lite signal at 11 ns in. The constraints keep 11 ns, and
  `sdc` stays open on this one item.
- The locked planned size is 62,000 cells against the requirements' about
  31,000, so the size check is held to 93,000 cells.
- The sky130 reference is synthesized with `-noabc`, which leaves one
  flip-flop for the low bits of the dispatcher's segment offsets, bits that
  never leave 0. The comparison with the RTL (`rtl`) starts from register
  values that reset never reaches, and reports the pass descriptor's
  registers in the dispatcher and the delay line as different. A synthesis
  without `-noabc` removes the bits and passes every check of the function
  and logic groups.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. The hand-off abstract's obstructions cover the signal
pins, and pin access from a chip-level router was not tried.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated vectors, expected results and trace signatures in `tests/cases`, and the benches of the own checks |
| `flow/` | ORFS configurations, constraints by mode, our Tcl hooks and the ECO and hand-off scripts |
| `scripts/` | the project's own checks and the layout picture |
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
separation of the two netlists (`make check-netlists`) and the map of the
reference's macros and clock cells to SG13G2 (`make check-map`), each with
a case that must fail.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed SG13G2 database and on the synthesized
sky130hd netlist, the floorplan check and the netlist check, each with its
failing case. `.ci/run` installs what it uses and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
ECO stage on the routed database, runs the sign-off command on each level
and then the project's own checks on the final database. The sky130
reference is synthesized only, so it is held to the function and logic
checks, and the database that its synthesis step writes serves as its
final database. `make handoff` writes the hand-off views (GDS, LEF,
netlist, SPEF, Liberty and SDC) into `build/handoff`. `make place`, `make
cts`, `make route`, `make final` and `make eco` run the flow stage by stage
into `build/`. A stage is redone when the content of its inputs changes.
`make picture` draws the ECO stage's final database, with each unit in its
own colour and a legend below the outline, into
`build/picture/srch_routed.png`. Another database can be drawn with `make
picture picture_db=PATH`, which leaves the flow alone.
