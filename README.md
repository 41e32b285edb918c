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
Release 2.0 carries that function in its sources, is laid out anew
with a smaller clock tree and draws 55.3 mW at the sustained workload,
against a goal of at most 62.0 mW. Release 2.1, the tapeout base, lays
release 2.0 out again with 210 islands of spare cells, so that later
changes of the function can be made in the metal layers alone
(specification, sections Spare-cell islands and Releases and RTL freeze).

<img src="runs/w1_routed.png" alt="routed layout of release 2.1 (run W1), each unit in its own colour and the spare-cell islands in blue" width="480">

## Targets and results

### Release 2.1

Every figure comes from run W1 (`runs/w1-release-2.1-closing-run.rst`):
the flow in the checkout at its pinned 8 threads from the sources of
commit d49937f, whose flow inputs are those of the release commit, and
`signoff run signoff/srch.toml --record` on its final database, unless
another run is named. Release 2.0's figures are in its release record
(`runs/release-2.0.rst`, run V6), and those of releases 1.0 and 1.1 in
theirs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power at the sustained workload, typical, `func` | at most 62.0 mW | 55.30 mW (release 2.0, V6: 55.26) | W1 |
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.460 ns (func, slow); every mode and corner passes | W1 |
| Hold at fast | >= 0 | +0.048 ns (func, fast), +0.079 ns (shift, fast) | W1 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | W1 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | W1 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.175 ns | W1 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.167 to 1.445 ns at all nine SRAMs, mean arrival 2.252 ns | W1, `make check-clocks` |
| Clock-pin slew | at most 150 ps at typical | 130 ps | W1 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | W1 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, W1 |
| Function of release 1.1, cycle by cycle | same reports and register reads as release 1.1's bench and vectors | bench and gate-level checks pass on the SG13G2 netlist; `srch_sky130` passes its function and logic checks on the same RTL | W1, W2 |
| Outline, ports and pins | unchanged from release 1.1 | 2,297.76 x 1,447.74 um, 427 signal pins, floorplan check passes | W1 |
| Spare-cell islands | grid of about 130 um, pin channels at most 130 um apart, 18 cells an island | 210 islands, 3,780 cells, 61,345 um2 (5.9% of release 2.0's cell area), 0.74 uW; farthest logic cell 91.7 um from an island; all spares unused | W1, `make check-floorplan-final` |
| Static IR drop | within 3% per rail | 0.408% (4.9 mV) | W1 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.75% and 99.22%; 27 of 30 and 20 of 20 | W1 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass | W1 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | W1 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | eight of 1,009 flops and one of 88, the 420 unused spare flops left out by name; shift simulation 0 of 256 bits wrong on every chain | W1 |
| Cells | no limit (plan: about 52,000) | 53,511 synthesized; cell area 1,100,580 um2, 62.7% of the core with the macros | W1 |

Power at the sustained workload, typical corner, `func` mode, from
sign-off's power report (`make power-split`):

| Group | V1, release 1.1's tree (mW) | V6, release 2.0 (mW) | W1, release 2.1 (mW) |
|---|---|---|---|
| Clock network | 33.14 | 14.55 | 14.54 |
| Sequential | 27.19 | 26.99 | 26.99 |
| Combinational | 9.03 | 9.05 | 9.10 |
| Macros | 4.66 | 4.66 | 4.66 |
| Total | 74.01 | 55.26 | 55.30 |
| Internal, switching, leakage | 56.06, 17.94, 0.02 | 40.42, 14.82, 0.01 | 40.45, 14.83, 0.02 |

The spares draw 0.74 uW, all of it leakage, since the tie cells hold
every input. The rest of the 0.04 mW between V6 and W1 lies in the
logic that placement moved to make room for them. Energy per
hypothesis-chip of the workload, the power over 2,302.2 hypotheses at
1.2288 Mchip/s: release 1.1 (U10, 73.23 mW) 25.89 pJ, release 2.0 (V6)
19.53 pJ, release 2.1 (W1) 19.55 pJ.

## Status

Release 2.1 is commit 1b97031, with run W1 as its closing run
(`runs/release-2.1.rst`). Run W2 (`runs/w2-clean-clone.rst`), `make
signoff` in a clean clone of 1b97031 beside the lock, exited with status
0: SIGNOFF PASS on `srch` (30 passed, record 18 of 18), every function
and logic check of `srch_sky130` passed (PARTIAL, 11 passed, layout not
run), and every own check passed, with every figure equal to W1's.
`signoff run signoff/srch.toml --release` on W1's build gave SIGNOFF PASS
with nothing held open. The islands are placed by the placement stage
after repair and before legalization (`flow/scripts/spares.tcl`), and the
floorplan and scan checks hold their count, their cells, the farthest
logic cell from an island, and the rule that a used spare is fully
connected and a used spare flop is on a chain of its clock. The RTL
stays frozen at commit ddc7573, and release 2.1 changes no RTL, no
constraint and no setting of the flow but the placement hook.

Release 2.0 is commit ca5bc1b, with run V6 as its closing run
(`runs/release-2.0.rst`), rebuilt as run V7. Its power came down in the
clock tree alone: `sg13g2_buf_4` leaves and `sg13g2_buf_8` above, no
dummy loads, in place of `sg13g2_buf_16` at every level (commit 7e3ee97).
Releases 1.0, 1.1, 2.0 and 2.1 are signed off and are rebuilt from
their commits, and the figures of the earlier ones stay in their release
records (`runs/release-1.0.rst`, `runs/release-1.1.rst`,
`runs/release-2.0.rst`):

| Release | Commit | Closing run | Rebuild in a clone of that commit |
|---|---|---|---|
| 1.0 | bb855c8 (b9b1b3d adds only the record of its rebuild R1) | B10, rebuilt as R1 and R3 | `make eco`, then `make handoff` |
| 1.1 | aee8977 | U10, rebuilt as U11 | `make eco1`, then `make handoff` |
| 2.0 | ca5bc1b | V6, rebuilt as V7 (and as W0, its power only) | `make eco`, then `make handoff` |
| 2.1 | 1b97031 | W1, rebuilt as W2 | `make eco`, then `make handoff` |

`make signoff` at the commit of release 1.0 or 1.1 rebuilds and signs off
that release. Its lock check then fails if the clone stands beside the
lock of release 2.0 or later, whose bench, vectors and power goal are
newer; the release records hold the verdicts that the lock of their own
time gave. At release 2.0's commit the record check also fails against
the rows of a later `runs/signoff.csv`, for the same reason. A tag
(`v1.0`, `v1.1`, `v2.0`, `v2.1`) is made on each release commit at
hand-off; the repository itself holds no tag.

The RTL was frozen for release 1.0 at commit 1e139e2 with `LANES` = 24.
Two RTL changes followed in release 1.0, each for a reason named in its
commit: the crossing's toggle synchronizers went behind a kit wrapper,
and registers that synthesis merged were removed so that sign-off can
pair every register with the RTL (design review F2). Release 1.1 added 34
flip-flops: the dispatcher's round flag and registered event, and the
32-bit count. Releases 2.0 and 2.1 changed no RTL.

Three of sign-off's 30 mutants survive the bench, the same three as in
release 2.0, and none of them can change an output in functional mode,
so no test written from the specification can catch them. The bench is
therefore unchanged. Each was run with every bench test on
sign-off's own mutated build, and every run passed with its trace
signature unchanged.

| Mutant | Why no output changes |
|---|---|
| `rtl/srch_sram_capture.sv`, line 19: the hold value of bit 13 of the EV-DO context capture inverted | The energy unit takes the context read data only in the cycle that follows the capture of a read, so the hold path reaches no written energy and no sorted peak. An inverted hold bit changes only the energies of masked lanes, which the sorter never takes while `scan_en` is low. `make mutant-proofs` proves the timing of the capture at 24, 32 and 40 lanes. |
| `rtl/ihp/srch_sram_1p512x32.sv`, line 17: `A_REN` of the 1x context macro stuck at 1 | With both enables high, the kit's macro model writes the word and also copies it to its output. The wrapper's capture loads that output only in the cycle after a read, and the read itself sets it, so a written word is never captured while `test_mode` is low. The read enable takes no part in the write. This rests on the kit's model and a random comparison of the two wrappers (400,000 cycles, no difference at `rdata` with `test_mode` low), not on a proof. |
| `rtl/srch_sched_dispatch.sv`, line 489: bit 5 of the next value of the 1x round count `x_round` stuck at 0 | The count advances only when a pass other than the task's last is accepted, and the table holds Nn - 1 in five bits, so `x_round` never exceeds 31. `make mutant-proofs` proves that bit 5 is always 0 at 24, 32 and 40 lanes, with every input free. |

The first two depend on `scan_en` and `test_mode` staying low, as the
interface specification requires in `func`. Sign-off's own analysis of
these mutants did not finish on the whole design, so it counts them as
survivors.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried. No change has yet been
made with the spares, so their use is tested only by the floorplan and
scan checks' failing cases.

Known weaknesses of release 2.1: the worst hold slack is 48 ps, at the
input `st_1x_time[11]` into the 1x system-time register, and the worst
setup path (+0.460 ns) runs from the energy unit's drain flag through
two chains of placement buffers (`runs/w1_worst_paths.txt`). Release
2.0's worst path, from the energy unit's system flag through five
placement buffers into the sorter, is now +0.506 ns. Those chains of
`sg13g2_buf_1` are built by the rebuffering step of timing-driven global
placement, which trades slack for area, and no setting of the flow
chooses them (W1's record gives the trials). The Liberty models of
release 2.1 carry its own clock latency, and those of earlier releases
must not be used with this netlist. The models are no more optimistic
than flat timing at any compared arc (within 0.1 ps; at most 0.05 ps in
W1), and pessimistic by up to 0.079 ns (integration notes, section
Hand-off views).

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the repair stage's final database (`make eco`), those of release 2.1
at its commit. The views of releases 1.0, 1.1 and 2.0 are written by
`make handoff` in a clone of their commits. The spare cells are in the
GDS and the netlist, and no spare reaches a port, so the timing models
do not see them. The set holds `srch.gds`, the abstract `srch.lef` with every signal pin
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
| `tests/` | generated vectors, expected results and trace signatures in `tests/cases`, the benches of the own checks, and the proofs behind the surviving mutants in `tests/formal` |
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
xcheck`), the floorplan, scan and spare-cell targets on the placed and
final databases (`make check-floorplan`, `make check-floorplan-final`), the
SRAMs' early clock on the final database (`make check-clocks`), the kit
separation of the two netlists (`make check-netlists`), the map of the
reference's macros and clock cells to SG13G2 (`make check-map`), the
per-unit cell table of the specification (`make check-unit-table`) and the
hand-off views (`make check-lef`, `make check-handoff`, and the comparison
of the models with flat timing in `make handoff`, with `make
check-models-case`), each with a case that must fail. `make
mutant-proofs` (SymbiYosys with Yices, outside CI) proves two of the
surviving mutants unable to change an output, and requires a false
variant of each claim to fail.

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
