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
read-only `PREEMPTS` register as a functional ECO, release 2.0 laid that
function out anew with a smaller clock tree, and release 2.1 added 210
islands of spare cells for later metal-only changes. Release 3.0 mended two
faults of release 2.1's RTL, read data lost when a core reset cuts a
register read and a sweeper that stopped pushing one system's tasks while
the other's queue was full. Release 3.1 mends release 3.0's sweeper, which
passed over every push to a full queue: each system now has a sweep
position of its own, and a push waits for room, so every entry is searched
at the rate that its set gives. Release 3.2 mends release 3.1's sweep
time: the sweeper decides each entry from its own copy of the table's
enable, system and set bits instead of sharing the table's port between
the two positions, so a sweep takes 67 cycles where it took about 134. It
is laid out anew with the same islands. Release 3.3 lays release 3.2's
RTL out anew with an antenna diode beside every SRAM input and beside every
gate that an SRAM drives, since the SRAMs' abstracts had hidden antenna
faults from the router's own check, and is the base for later metal-only
changes (specification, sections Sweeper, Spare-cell islands, Antenna
diodes at the SRAMs, and Releases and RTL freeze).

<img src="runs/a5_routed.png" alt="routed layout of release 3.3 (run A5), each unit in its own colour, the spare-cell islands in blue and the antenna diodes in grey along the SRAMs" width="480">

## Targets and results

### Release 3.3

Every figure comes from run A5 (`runs/a1-a6-release-3.3-closing-run.rst`):
the flow in a clone of commit 2323c86 at its pinned 8 threads, `signoff
run signoff/srch.toml --record` on its final database and the project's
own checks on its build, unless another run is named. Run A6, `make eco`
in a second clean clone of that commit, wrote the same final netlist and
DEF. The figures
of earlier releases are in their release records (`runs/release-3.2.rst`,
run Z3, and earlier).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power at the sustained workload, typical, `func` | at most 62.0 mW | 55.94 mW (release 3.2, Z3: 55.77) | A5 |
| Core clock, setup at slow with OCV | 117.96 MHz (8.477 ns), WNS >= 0 | +0.212 ns (func, slow); every mode and corner passes | A5 |
| Hold at fast | >= 0 | +0.063 ns (func, fast), +0.063 ns (shift, fast) | A5 |
| Fabric clock | 50 MHz, asynchronous | crossings listed and passed, slack met | A5 |
| Port budgets from the mean clock arrival | west 3.8 / 3.4, east 3.4 / 3.8, south 4.2, north 11 / 10 ns | met at every port, `hresetn` included | A5 |
| Port register skew | within 0.5 ns of the mean (with macros) | 0.258 ns (func, slow) | A5 |
| SRAM clocks ahead of the registers' mean | 0.75 to 1.6 ns at slow | 1.260 to 1.523 ns at all nine SRAMs, mean arrival 2.270 ns | A5, `make check-clocks` |
| Clock-pin slew | at most 150 ps at typical | 75.0 ps | A5 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no violation | A5 |
| Antennas | the kit's antenna rules; cumulative metal ratio at most 200 | sign-off's check passes; on the final GDS with the SRAMs' own layout, every SRAM net under the limit; one miss, the input port net `dec_in_data[88]` at 204.6 on Metal3 (release 3.2, A1: 6 inputs, up to 224.9 on Metal2) | A5, `make check-antenna` |
| Antenna diodes at the SRAMs | a diode beside every SRAM input and every gate that an SRAM drives | 861 diodes for 896 pins, the farthest 44.8 um from its pin's place | A5 |
| Sustained search rate | at least 0.95 of 96 x `LANES` | 0.9992 (2,302.2 of 2,304) | bench workload, A5 |
| Function, cycle by cycle | the bench's 12 runs and their trace signatures, on the RTL and both netlists | bench and gate-level checks pass on the SG13G2 netlist; `srch_sky130` passes its function and logic checks on the same RTL | A5 |
| Sweep time | a sweep without contention no longer than release 3.0's 70 cycles | 67 cycles; one 1x entry of 100-cycle tasks: 67.5 cycles a sweep, array busy 100%, a full 1x queue stays at 128 | bench `sweep_full` |
| Sweeper with a queue full | each entry searched at its set's rate; no queue empty while the other is full | six active 1x entries behind a full queue: 20 of 120 reports each at 24, 32 and 40 lanes; neighbor turns and EV-DO candidates in the modelled order | bench `sweep_full` |
| Outline, ports and pins | the outline frozen at RTL freeze; ports and pins unchanged from release 1.1 | 2,297.76 x 1,447.74 um, 427 signal pins, floorplan check passes; 53.56% starting utilization in that outline | A5 |
| Spare-cell islands | grid of about 130 um, pin channels at most 130 um apart, 18 cells an island | 210 islands, 3,780 cells; farthest logic cell 91.1 um (placed) and 91.1 um (final) from an island; all spares unused | A5, `make check-floorplan-final` |
| Static IR drop | within 3% per rail | 0.420% (5.0 mV) | A5 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.75% and 99.06%; 27 of 30 and 20 of 20 | A5 |
| Equivalence and comparison with the RTL | proved | equiv and rtl pass | A5 |
| DRC and LVS | clean, no waiver | DRC clean without the kit's extra rules; LVS clean with the SRAMs as black boxes | A5 |
| Scan | 8 chains on clk_core within 10%, 1 on hclk | chain 0 of 1,047 flops, chains 1 to 7 of 1,052, one of 88, the 420 unused spare flops left out by name; shift simulation 0 of 256 bits wrong on every chain | A5 |
| Cells | no limit (plan: about 52,000) | 56,521 synthesized (56,512 by sign-off); cell area 1,149,760 um2, 64.2% of the core with the macros | A5 |

Power at the sustained workload, typical corner, `func` mode, from
sign-off's power report:

| Group | Y2, release 3.1 (mW) | Z3, release 3.2 (mW) | A5, release 3.3 (mW) |
|---|---|---|---|
| Clock network | 14.85 | 14.77 | 14.88 |
| Sequential | 27.72 | 27.74 | 27.75 |
| Combinational | 8.94 | 8.64 | 8.69 |
| Macros | 4.71 | 4.63 | 4.63 |
| Total | 56.23 | 55.77 | 55.94 |
| Internal, switching, leakage | 40.98, 15.23, 0.02 | 40.75, 15.01, 0.02 | 40.77, 15.15, 0.02 |

The diodes add capacitance to the SRAMs' nets and no logic. Energy per
hypothesis-chip of the workload, the power over 2,302.2 hypotheses at
1.2288 Mchip/s: release 3.1 (Y2) 19.88 pJ, release 3.2 (Z3) 19.71 pJ,
release 3.3 (A5) 19.78 pJ.

## Status

Release 3.3 is commit 7aa2342, with run A5 as its closing run (`runs/release-3.3.rst`). A5 gave SIGNOFF PASS (29
passed), and `signoff run signoff/srch.toml --release` on its build SIGNOFF
PASS with 30 passed and the record 18 of 18; every own check passed but
`make check-antenna`, which fails on one miss, the input port net
`dec_in_data[88]` at 204.6 on Metal3 against 200 (below). Run A6, `make
eco` in a second clean clone of commit 2323c86, wrote the same final
netlist and DEF as A5. `make signoff-srch_sky130` in A5's clone gave
SIGNOFF PARTIAL with its 11 function and logic checks passed. No clean `make signoff` of release 3.3 was run.
Commit 2323c86 holds every flow input of release 3.3; the later commits
change only documents and run records, `signoff.csv` among them. Release 3.3 changes no RTL: it lays release 3.2's RTL out anew
with an antenna diode beside every SRAM input and every gate that an SRAM
drives (design review, finding H1). Release 3.2's GDS, rebuilt as run A1,
had 6 inputs over the antenna rule when measured with the SRAMs' own
layout, among them the hold buffer `u_array/u_buffer_do/u_sram_low/hold29264`
at 224.9 on Metal2, which sign-off's check, reading the SRAMs' abstracts,
passed. The flow change is commit 783ecee, with the fixed order of the
diodes' pins in commit 2323c86, and `make check-antenna` (commit bd3232b)
measures the final GDS. Run A3, of commit 783ecee, was signed off, but a
clean rebuild (A4) placed differently, since the diodes were taken in the
order of their memory addresses. The RTL of releases 3.2 and 3.3
was frozen at commit 46ff13b, after commits 5e74332 and c4bb733, whose
mends are findings G4 to G7 of the design review: the sweeper decides each
entry from its own copy of the table's enable, system and set bits,
written from the register bank's held command with every table write,
both positions stand still while a register push or a pop has the queue
port, and each position loads its entry's bits a cycle ahead.

Releases 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 3.2 and 3.3 are signed off and are
rebuilt from their commits, and the figures of the earlier ones stay in
their release records (`runs/release-1.0.rst`, `runs/release-1.1.rst`,
`runs/release-2.0.rst`, `runs/release-2.1.rst`, `runs/release-3.0.rst`,
`runs/release-3.1.rst`, `runs/release-3.2.rst`):

| Release | Commit | Closing run | Rebuild in a clone of that commit |
|---|---|---|---|
| 1.0 | bb855c8 (b9b1b3d adds only the record of its rebuild R1) | B10, rebuilt as R1 and R3 | `make eco`, then `make handoff` |
| 1.1 | aee8977 | U10, rebuilt as U11 | `make eco1`, then `make handoff` |
| 2.0 | ca5bc1b | V6, rebuilt as V7 (and as W0, its power only) | `make eco`, then `make handoff` |
| 2.1 | 1b97031 | W1, rebuilt as W2 | `make eco`, then `make handoff` |
| 3.0 | 72c17a2 | X1, rebuilt as X2 | `make eco`, then `make handoff` |
| 3.1 | 1601c3b | Y2 (after Y1), rebuilt as Y3 | `make eco`, then `make handoff` |
| 3.2 | 915bec0 | Z3 (after Z1 and Z2), rebuilt as Z4 | `make eco`, then `make handoff` |
| 3.3 | 7aa2342 | A5 (after A2 to A4), rebuilt as A6 | `make eco`, then `make handoff` |

`make signoff` at the commit of an earlier release rebuilds and signs off
that release. Its lock check then fails if the clone stands beside a lock
of a later release, whose bench, vectors, power goal or locked levels are
newer, and its record check fails against the rows of a later
`runs/signoff.csv`; the release records hold the verdicts that the lock of
their own time gave. A tag (`v1.0`, `v1.1`, `v2.0`, `v2.1`, `v3.0`, `v3.1`, `v3.2`, `v3.3`) is
made on each release commit at hand-off; the repository itself holds no tag.
The scripts of release 1.1's ECO `eco1` left the tree with commit 521dbe3
and run at commit aee8977. No metal-only change has been made yet: the
locked limits of `srch_eco2` and `srch_sky130_eco2` stand in `signoff/` for
the planned change, which has no configuration of its own yet.

The RTL was frozen for release 1.0 at commit 1e139e2 with `LANES` = 24.
Two RTL changes followed in release 1.0, each for a reason named in its
commit: the crossing's toggle synchronizers went behind a kit wrapper,
and registers that synthesis merged were removed so that sign-off can
pair every register with the RTL (design review F2). Release 1.1 added 34
flip-flops: the dispatcher's round flag and registered event, and the
32-bit count. Releases 2.0 and 2.1 changed no RTL. Release 3.0 changed
`srch_regs`, `srch_sched` and `srch_sched_sweeper` only, release 3.1
`srch_sched` and `srch_sched_sweeper`, with the new module
`srch_sched_sweep_position`, and release 3.2 those three modules.
Release 3.3 changed no RTL.

Three of sign-off's 30 mutants survive the bench, the same three as in
releases 2.0 to 3.2, and none of them can change an output in functional
mode, so no test written from the specification can catch them, and none
was added for them. In run A5's mutant check each of them passed every
run of the bench.

| Mutant | Why no output changes |
|---|---|
| `rtl/srch_sram_capture.sv`, line 19: the hold value of bit 13 of the EV-DO context capture inverted | The energy unit takes the context read data only in the cycle that follows the capture of a read, so the hold path reaches no written energy and no sorted peak. An inverted hold bit changes only the energies of masked lanes, which the sorter never takes while `scan_en` is low. `make mutant-proofs` proves the timing of the capture at 24, 32 and 40 lanes. |
| `rtl/ihp/srch_sram_1p512x32.sv`, line 17: `A_REN` of the 1x context macro stuck at 1 | With both enables high, the kit's macro model writes the word and also copies it to its output. The wrapper's capture loads that output only in the cycle after a read, and the read itself sets it, so a written word is never captured while `test_mode` is low. The read enable takes no part in the write. This rests on the kit's model and a random comparison of the two wrappers (400,000 cycles, no difference at `rdata` with `test_mode` low), not on a proof. |
| `rtl/srch_sched_dispatch.sv`, line 489: bit 5 of the next value of the 1x round count `x_round` stuck at 0 | The count advances only when a pass other than the task's last is accepted, and the table holds Nn - 1 in five bits, so `x_round` never exceeds 31. `make mutant-proofs` proves that bit 5 is always 0 at 24, 32 and 40 lanes, with every input free. |

The first two depend on `scan_en` and `test_mode` staying low, as the
interface specification requires in `func`. Sign-off's own analysis of
these mutants did not finish on the whole design, so it counts them as
survivors. The proofs of `make mutant-proofs` were not run again on
releases 3.0 to 3.3, whose changes do not touch the three modules.

What was not checked: the kit's extra DRC rules (left out, as at a release
of a design of over 10,000 cells, because they take over an hour on this
core), metal density (left to the chip's fill), the inside of the SRAM
macros (the kit's black boxes in DRC and LVS; the antenna check reads
their layout as the kit ships it), and the chip's real supply
feed points, for which the drop analysis feeds each TopMetal1 strap only
at its two ends. Pin access through the hand-off abstract was tried only
with OpenROAD's detailed router in a small trial chip, which reached the
pins through the old, fully obstructed abstract as well, so the trial
shows little. The chip's own router was not tried. No change has yet been
made with the spares, so their use is tested only by the floorplan and
scan checks' failing cases. The `sweep_full` run checks queue levels and
the form of its own tasks' peaks, not their values, since the reference
model holds no peaks for its tables. The bound of 66 cycles of waiting
for an EV-DO sweep position out of step (specification, section Sweeper)
is derived from the design and not tested, and no test writes the table
in test mode or shifts the scan chains with the sweeper running.

Known weaknesses of release 3.3: the worst setup path (+0.212 ns) runs
inside the energy unit, from `drain_active` into `group_i[0][18]`, and the
worst hold slack is 63 ps, from the EV-DO sample buffer's capture register
`u_sram_high/u_capture/data[3]` into the scan input of
`u_sram_low/u_capture/data[4]` (`runs/a5_worst_paths.txt`). The block's
input ports have no antenna diode of their own, and one of them is a miss
of release 3.3: the hold buffer `hold29376` on the input port net
`dec_in_data[88]` has a ratio of 204.6 on Metal3 against the limit of 200
(A5), and its net was at 204.0 in release 3.2 (A1), 202.3 in A2 and under
the limit in A3, so its ratio follows its route. Diodes at the block's
ports were not added, since the change was asked for at the SRAMs; in the
chip the driver of the net joins the pin from outside. Two SRAM pins'
diodes stand beyond 40 um of the pin's place (the farthest 44.8 um), where
the sites nearer were taken when a repair moved the pin to a new net. The
antenna check names each failing gate by its position only, not by its
net, and takes about 15 minutes. The queue port takes one push a cycle, and a
1x push goes ahead of an EV-DO push, so once the two sweep positions are
out of step after a wait on a full queue, an EV-DO sweep can take up to
66 cycles longer while its pushes wait behind 1x pushes, until the
positions are in step again. Scan shift and a table write in test mode
change the sweeper's copy of the table bits and not the table, so
software must write every entry again after a scan test. `SWEEPS` is
exact while neither position is 2^47 sweeps ahead of the other. The
bench's quiet-wait in `workload` and `reset_fabric` can end before a
report that is still being written (the workload then counts 26 reports
where a stricter wait counts 27), which was left as it is so that the
workload's activity for power and its signature do not change. The repair
stage mends a tie net that the extractor leaves open by letting the
island's tie cells trade places, a remedy for the one case seen in
release 3.1 (island 115) and seen again in runs A3 (island 38) and A5
(island 181). The Liberty
models of release 3.3 carry its own
clock latency, and those of earlier releases must not be used with this
netlist (integration notes, section Hand-off views).

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the repair stage's final database (`make eco`), those of release 3.3
at its commit. The views of earlier releases are written by `make
handoff` in a clone of their commits. The spare cells are in the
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
SRAMs' early clock on the final database (`make check-clocks`), the
antenna rule on the final GDS with the SRAMs' own layout (`make
check-antenna`, the kit's antenna deck with a diode counted on a layer
only where the metal up to that layer joins it to the gate), the kit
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
check, each with its failing case, and the antenna check's failing case. `.ci/run` installs what it uses and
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
