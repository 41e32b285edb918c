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
is laid out anew with a smaller clock tree and draws 55.3 mW at the
sustained workload, against a goal of at most 62.0 mW (specification,
sections Clocking, reset and test, and Releases and RTL freeze).

<img src="runs/v6_routed.png" alt="routed layout of release 2.0 (run V6), each unit in its own colour" width="480">

## Targets and results

### Release 2.0

Every figure comes from run V6 (`runs/v6-release-2.0-closing-run.rst`):
a clean clone of commit 7e3ee97 beside the checkout, `make eco` at the
flow's pinned 8 threads, then `make signoff` in the same clone at commit
f6e4f03, whose flow inputs are those of 7e3ee97, and `signoff run
signoff/srch.toml --record` on that build, unless another run is named.
Run V7, `make signoff` in a clean clone of the release commit ca5bc1b,
gave every sign-off figure of this table again.
The baseline V1 (`runs/v1-v5-power-analysis.rst`) is the same sources laid
out with release 1.1's flow at commit ddc7573. Release 1.1's figures are in
its release record (`runs/release-1.1.rst`), and release 1.0's in its own
(`runs/release-1.0.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power at the sustained workload, typical, `func` | at most 62.0 mW | 55.26 mW (V1 74.01, release 1.1 73.23) | V6 |
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.298 ns (func, slow); every mode and corner passes | V6 |
| Hold at fast | >= 0 | +0.046 ns (func, fast), +0.073 ns (shift, fast) | V6 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | V6 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | V6 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.219 ns | V6 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.225 to 1.456 ns at all nine SRAMs, mean arrival 2.291 ns | V6, `make check-clocks` |
| Clock-pin slew | at most 150 ps at typical | 124 ps | V6 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | V6 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, V6 |
| Function of release 1.1, cycle by cycle | same reports and register reads as release 1.1's bench and vectors | bench and gate-level checks pass on the SG13G2 netlist; `srch_sky130` passes its function and logic checks on the same RTL | V6 |
| Outline, ports and pins | unchanged from release 1.1 | 2,297.76 x 1,447.74 um, 427 signal pins, floorplan check passes | V6 |
| Static IR drop | within 3% per rail | 0.402% (4.8 mV) | V6 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.75% and 99.22%; 27 of 30 and 20 of 20 | V6 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass | V6 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | V6 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | eight of 1,009 flops and one of 88; shift simulation 0 of 256 bits wrong on every chain | V6 |
| Cells | no limit (plan: about 52,000) | 53,511 synthesized; cell area 1,039,809 um2, 60.8% of the core | V6 |

Power before and after, at the sustained workload, typical corner, `func`
mode, from sign-off's power report (`make power-split`):

| Group | V1, release 1.1's tree (mW) | V6, release 2.0 (mW) | Change (mW) |
|---|---|---|---|
| Clock network | 33.14 | 14.55 | -18.59 |
| Sequential | 27.19 | 26.99 | -0.20 |
| Combinational | 9.03 | 9.05 | +0.02 |
| Macros | 4.66 | 4.66 | 0.00 |
| Total | 74.01 | 55.26 | -18.76 (25.3%) |
| Internal, switching, leakage | 56.06, 17.94, 0.02 | 40.42, 14.82, 0.01 | |

Energy per hypothesis-chip of the workload, the power over 2,302.2
hypotheses at 1.2288 Mchip/s: release 1.1 (U10, 73.23 mW) 25.89 pJ, V1
26.16 pJ, release 2.0 (V6) 19.53 pJ.

## Status

Release 2.0 is commit ca5bc1b, with run V6 as its closing run
(`runs/release-2.0.rst`). Run V7 (`runs/v7-clean-clone.rst`), `make
signoff` in a clean clone of ca5bc1b beside the lock, exited with status
0: SIGNOFF PASS on `srch` (30 passed, record 18 of 18), every function
and logic check of `srch_sky130` passed (PARTIAL, 11 passed, layout not
run), and every own check passed, with every figure equal to V6's. Release 1.1's RTL, model, testbench
and test vectors were taken into `rtl/`, `model/`, `tb/` and `tests/cases/`
at commit ddc7573, each file equal to the patched copy of release 1.1 but
for the bench's vector paths, and the ECO's patches, levels and scripts
left the main line. The RTL of release 2.0 was frozen at that commit
(specification, section Releases and RTL freeze). The power came down in
the clock tree alone: `sg13g2_buf_4` leaves and `sg13g2_buf_8` above, no
dummy loads, in place of `sg13g2_buf_16` at every level (commit 7e3ee97).
The other levers of the plan (repair margins, gating the ungated banks,
operand isolation) were estimated in run V1's analysis and not tried,
since the tree alone met the goal with 6.7 mW to spare.

Releases 1.0 and 1.1 are signed off and are rebuilt from their commits,
and their figures stay in their release records (`runs/release-1.0.rst`,
`runs/release-1.1.rst`):

| Release | Commit | Closing run | Rebuild in a clone of that commit |
|---|---|---|---|
| 1.0 | bb855c8 (b9b1b3d adds only the record of its rebuild R1) | B10, rebuilt as R1 and R3 | `make eco`, then `make handoff` |
| 1.1 | aee8977 | U10, rebuilt as U11 | `make eco1`, then `make handoff` |
| 2.0 | ca5bc1b | V6, rebuilt as V7 | `make eco`, then `make handoff` |

`make signoff` at the commit of release 1.0 or 1.1 rebuilds and signs off
that release. Its lock check then fails if the clone stands beside the
lock of release 2.0, whose bench, vectors and power goal are newer; the
release records hold the verdicts that the lock of their own time gave.
A tag (`v1.0`, `v1.1`, `v2.0`) is made on each release commit at
hand-off; the repository itself holds no tag.

The RTL was frozen for release 1.0 at commit 1e139e2 with `LANES` = 24.
Two RTL changes followed in release 1.0, each for a reason named in its
commit: the crossing's toggle synchronizers went behind a kit wrapper,
and registers that synthesis merged were removed so that sign-off can
pair every register with the RTL (design review F2). Release 1.1 added 34
flip-flops: the dispatcher's round flag and registered event, and the
32-bit count. Release 2.0 changed no RTL.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried.

Known weaknesses of release 2.0: the worst hold slack is 46 ps, at the
input `st_1x_time[3]` into the 1x system-time register, and the worst setup
path (+0.298 ns) runs through a chain of placement buffers on the energy
unit's system flag (`runs/v6_worst_paths.txt`). The smaller tree reaches
the registers 0.13 ns later at slow (2.291 against 2.164 ns in V1), and
its port register skew rose from 0.194 to 0.219 ns; the Liberty models of
release 2.0 carry that latency, and those of release 1.x must not be used
with this netlist (integration notes, section Release 2.0: power
recovery). The models are no more optimistic than flat timing at any
compared arc (within 0.1 ps; at most 0.05 ps in V6), and pessimistic by up
to 0.076 ns (integration notes, section Hand-off views).
Three of sign-off's 30 mutants survive the bench (run V7's release run,
the same count as release 1.1): an inverted bit of the energy context's
SRAM read capture (`rtl/srch_sram_capture.sv`, line 19), the context
SRAM wrapper's write enable stuck at 1 (`rtl/ihp/srch_sram_1p512x32.sv`,
line 17), and bit 5 of the dispatcher's round register stuck at 0
(`rtl/srch_sched_dispatch.sv`, line 489). The bench that would need a
better test is release 1.1's and is locked, so release 2.0 adds none; they
stay listed here.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the repair stage's final database (`make eco`), those of release 2.0
at its commit. The views of releases 1.0 and 1.1 are written by `make
handoff` in a clone of their commits. The set holds `srch.gds`, the abstract `srch.lef` with every signal pin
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
