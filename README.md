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

![placed layout](runs/p1_placed.png)

STATUS_TABLE

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated vectors, expected results and trace signatures |
| `flow/` | ORFS configurations, constraints by mode and our Tcl hooks |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 and sky130A kits in `$PDK_ROOT`, and
Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This runs the model's self-test, `signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed SG13G2 database and on the synthesized sky130hd
netlist, and the floorplan check together with its failing case.
`.ci/run` installs what it uses and calls it.

`make place`, `make cts`, `make route` and `make final` run the flow stage
by stage into `build/`. A stage is redone when the content of its inputs
changes.
