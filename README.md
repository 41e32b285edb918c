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

![routed layout](runs/b5_routed.png)

**The block is not signed off.** The last full run (B5, from a clean clone
of commit cb3693a, frozen RTL of 1e139e2) reached the GDS and ran every
check of `signoff run signoff/srch.toml` but the decks, which did not
finish in time: SIGNOFF FAIL, with 21 checks passed and rtl, slack,
clocks and electrical failed (all listed in `signoff/pending`), sdc open.
The figures below come from that run unless another run is named.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | setup slack +0.447 ns at every mode and corner | B5 |
| Hold at fast | >= 0 | -0.030 ns at 2 of 16,820 endpoints | B5 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | B5 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | sdc passes but for the missing hresetn entry of the lock; port skew 0.506 ns for 0.5 at one register | B5 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, B5 |
| Cells | about 31,000 | 51,391 synthesized at 24 lanes (55,279 at 32) | B4, P1 |
| Outline | 1.6:1 at 52% starting utilization | core 2,277.60 x 1,425.06 um, aspect 1.598, 51.94% | B5 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass, nothing on TopMetal2 | B5 |
| Static IR drop | within 3% per rail | passes (32 TopMetal1 pins per rail as sources) | B5 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 31 slew and 23 capacitance pins over at slow | B5 |
| Same bench on RTL and both netlists | identical peak reports and register reads | bench 15/15; gate-level 22/22 (SG13G2), 11/11 on the sky130 synthesized netlist, same trace signatures | B5 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8% and 99.2%; 27 of 30 and 20 of 20 | B5 |
| Equivalence, structure, crossings | proved, clean, listed | pass | B5 |
| DRC and LVS | clean | not finished in B5; LVS passed on B3 | B3 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | 1,003 to 1,005 flops and 88; shift simulation passes every chain | B5 |

## Status

The RTL is frozen at commit 1e139e2 with `LANES` = 24: its synthesis gave
51,391 cells, 793,037 um2 of standard cells (752,927 um2 without the
buffers that synthesis leaves) and 932,868 um2 of macros. The outline is
fixed at a core of 2,277.60 x 1,425.06 um (3.246 mm2, 1.6:1 at 51.9%
starting utilization) and a die of 2,297.76 x 1,447.74 um (3.327 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

What is closed: the specification, the model, the RTL, the testbench and its
signatures, coverage and mutants, placement and routing at the frozen
outline, setup timing at every mode and corner, equivalence, structure,
crossings, gate-level simulation of both netlists, power, static IR drop,
the scan shift simulation and the four-state reset check.

What is open, each with its figure and cause in `signoff/pending`:
electrical limits and one port register's skew around the result SRAM and
the peak link (the `pk_` pins and the SRAM's pins face away from the report
logic), two hold endpoints of -0.030 ns at the fast corner and two clock
pins at 169 ps of slew, which want an ECO on the routed database, the
`rtl` check's differences from the RTL in its random runs, the decks of B5,
the missing `hresetn` budget of the locked limits, the acknowledge
synchronizer that does not go through the wrapper, and the chip's real
supply feed points.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated vectors, expected results and trace signatures in `tests/cases`, and the benches of the own checks |
| `flow/` | ORFS configurations, constraints by mode and our Tcl hooks |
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
xcheck`), the floorplan and scan targets (`make check-floorplan`) and the
kit separation of the two netlists (`make check-netlists`), each with a
case that must fail.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed SG13G2 database and on the synthesized
sky130hd netlist, the floorplan check and the netlist check, each with its
failing case. `.ci/run` installs what it uses and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off command on each and then the project's own checks. `make
place`, `make cts`, `make route` and `make final` run the flow stage by
stage into `build/`. A stage is redone when the content of its inputs
changes.
