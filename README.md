# Fiord-SLV

Fiord-SLV is the switched-network solver of a power-electronics hardware-in-the-loop
processor. Once per model step it applies one switch event in each of eight 16-node
subnetworks, takes 128 node current injections on a 64-bit stream and returns the 128
node voltages, with the subnetworks joined by up to eight link branches. All arithmetic is
IEEE-754 binary32. It is built on ASAP7 under a restricted cell list at 800 MHz, as eight
hardened partitions (`fiord_subnet`, two `fakeram7_128x64` each) around a top
(`fiord_slv`) that holds the stream interface, the Schur unit for the link system and the
APB register file.

![Routed partition](runs/fiord_subnet-routed.png)

The picture is the routed partition of run P8 (one lane): cells coloured by unit, filler
grey, the two SRAMs at the north-east corner with eight free rows between them and their
pin edges facing the logic. P9's layout has the same floorplan.

**State.** The partition is signed off: run P9 gives SIGNOFF PASS at commit 5d81104 (on the RTL frozen at c2fb75b), and the project's own checks that need only the partition (scan flush, cell-list audit, floorplan check, four-state RTL simulation) pass on it. The top is not signed off. Run T12 (commit 5d81104, `make place-top route-top`) took it through the clock tree with 770 hold buffers, legalized in the normal window, and through global routing without overflow and without `-allow_congestion`; its repair after global routing left setup −91.9 ps and hold −138.1 ps on the flow's estimate, because the stream registers in the west strip are clocked about 240 ps late (runs/top-route.rst). The top's whole `signoff run`, flat timing across both levels, the top's scan flush, four-state gate simulation and audit are not run on a routed top yet, and the `fiord_slv` rows of `signoff/pending` stand for them.

**RTL freeze.** The RTL is frozen at commit c2fb75b. Its logic is that of 5c40f5b with
the Schur unit's reciprocal split into seven cycles, because the top's worst placed
paths were an adder and a multiplier deep in one stage (T9, −173.3 ps; −70.8 ps in T12).
The partition keeps the six-cycle reciprocal. Any later RTL change needs a new freeze
entry here and in the specification (RTL freeze and measured outlines).

## Targets and measured results

Each figure names its run and commit; runs/runs.rst has the table and the records, and
runs/signoff.csv the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Solve cycles, every link map | 800 (one lane) | 620 ring, 722 star | signoff bench on c2fb75b (T12 RTL), and P9 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | P9, 5d81104 | met |
| Partition size | 160,000 cells | 82,770 after synthesis, 75,035 logic cells (buffers and ties aside), 84,232 placed | P9, 5d81104 | met; about 80,000 planned |
| Partition outline | die at most 20,730 µm² | 143.938 µm square (20,718 µm²), core 141.75 µm square; utilization 55.9% routed | P9, 5d81104 | met |
| Partition setup, SS, 800 MHz | slack ≥ 0 | +35.2 ps (func), +6.19 ns (shift) | P9 sign-off, 5d81104 | met |
| Partition hold, FF | slack ≥ 0 | +7.2 ps (func and shift) | P9 sign-off, 5d81104 | met |
| Partition static IR drop | 1.0% | 0.26% | P9 sign-off, 5d81104 | met |
| Partition DRC, router markers | 0 | 0 and 0 | P9 sign-off, 5d81104 | met |
| Partition power (workload, TT) | reported | 20.81 mW, 8.56 mW of it in the SRAMs | P9 sign-off, 5d81104 | |
| Top sign-off | SIGNOFF PASS | not run on a routed top yet; T12 is routing | T12, 5d81104 | open |
| Top size | 160,000 cells | 83,445 cells in the synthesis report (the eight partition instances among them); 82,931 placed, partitions apart | T12, 5d81104 | met on those counts; the sign-off size check not run at this commit |
| Top setup and hold | slack ≥ 0 | placement estimate WNS −70.8 ps; after the tree's repair +6.7 ps and +15.0 ps (estimate); after global routing's repair −91.9 ps and −138.1 ps (estimate, west strip clocked late) | T12, 5d81104 | open |
| Top static IR drop | 1.5% | not run | | open |
| Top outline | die at most 231,500 µm², aspect at most 1.2 | die 501.28 × 461.70 µm (231,442 µm²), aspect 1.09, core equal to the die | T12, 5d81104 | met |
| Banned masters | 0 | 0 in the partition's synthesized and final netlists and routed database, and in the top's synthesized netlist | own checks on P9 | met for the partition; top's final netlist not audited yet |
| SLVT share | at most 28% | partition 2.66% of the routed database's instances; top's final not audited | own checks on P9 | met for the partition |
| Scan chains | at most 250 flops, flushed | partition: 40 chains of 206 to 207 flops, flush passed on the final netlist; top: 9,013 scan flops in chains 320 to 359 (the ten synchronizer stages off the chains), re-stitched along the clock tree, pclk flops alone in chain 359; flush not run | own checks on P9; T12 | met for the partition; top flush open |
| Lines and branches covered | 90% | partition 99.93% and 99.64%; top 99.80% and 99.38% | bench, coverage and mutant runs of each level at 8bee5d6 | met |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | bench, coverage and mutant runs of each level at 8bee5d6 | met |
| Flat timing, both levels | slack ≥ 0 | not run; it needs the routed top |  | open |

`LANES` (FMA lanes per partition) is 1. The first synthesis on the restricted view gave
97,353 partition cells with two lanes and 79,448 with one, and one lane is the nearer to
the planned size of about 80,000 cells. The requirements accept an 800-cycle (1 MS/s)
step with one lane, which the design meets on every link map. Two lanes would be held to
400 cycles, and the same RTL measures 371 (ring) and 367 (star) with two.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
tclsh with tcllib, and the sign-off command `signoff`, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design, bench, coverage and mutant checks of the top, the same
checks of the partition (tested where it stands, through the top's bench), and the
partition's flow from its synthesized netlist through global placement (ORFS steps 2_1
to 3_3) in a flow work area of its own (`FLOW_VARIANT=ci`), so the main work area and
its stage stamps are left alone. The global placement,
`build/fiord_subnet/ci/global_placed.odb`, gets `signoff run --early`, which fails on an
unconstrained endpoint and on a constraint that matches nothing, and the macro and
supply check (`scripts/check_macros_supplies.tcl`), which fails on a macro that is not
fixed, lies outside the die, is off the manufacturing grid, is turned against its LEF or
overlaps another, and on a supply pin, block pin or grid left unconnected. A copy of the
database with such faults must fail that check. The top is synthesized on views of the
global placement and gets `signoff run --early` on them. The cell-list audit and the
floorplan and scan check then read the global placement, and the latter is also shown to
fail on a bad settings file. A broken scan netlist must fail the scan flush, and a hold
miss across the partition boundary must fail flat timing. From a fresh clone of a204a82
with these CI changes and an empty HOME, `make ci` passed in 51 minutes with
`THREADS=3 SIGNOFF_JOBS=3` while other runs shared the machine. The function checks took
23 minutes for the top and 12 for the partition, the partition's synthesis 3, its
floorplan, global placement and views 6, the top's synthesis 3, and the two early runs
and the own checks 4.

`make signoff` rebuilds both levels to GDS (the stages below, each redone only when the
content of its inputs changes), runs `signoff run` on the partition and then on the top,
and then the project's own checks (`make own-checks`); it fails if any of them fails.
It has not yet run end to end. Its stages on this machine, on the current commits: partition synthesis 160 s, placement 481 s, clock tree to GDS about 60 minutes (not timed by the stage, which stopped in the ECO of that run), ECO round 1,273 s and views 138 s on 8 threads (P9); top synthesis 158 s and placement 687 s on 9 threads (T12); the sign-off run of the partition 47 minutes on 4 cores. The top's route to GDS under `make` has not finished yet (T12 was stopped in detailed routing once T13 showed the clock fix).

| Target | Does |
|---|---|
| `make kit` | writes the restricted cell view into `build/kit` |
| `make synth-subnet`, `make place-subnet` | partition synthesis, then floorplan, scan and placement |
| `make route-subnet`, `make eco-subnet` | partition clock tree, repair at both corners, routing, fill and GDS, then the ECO round on the kept routed database and GDS again |
| `make views-subnet` | the partition's LEF and its Liberty at each corner, each corner in a session of its own |
| `make synth-top` | top synthesis with the partition as a black box |
| `make floorplan-top` | top floorplan through tap cells, with its picture (on the placed partition's views) |
| `make place-top`, `make route-top` | top floorplan, grid, scan and placement, then clock tree, routing, fill and GDS with the partitions merged |
| `make audit` | cell-list audit of both synthesized netlists and the placed partition |
| `make check` | floorplan and scan targets on the placed partition and the settings, with the failing cases |
| `make own-checks` | the project's own checks on the final layouts, listed below |
| `make signoff` | all of the above and `signoff run` on both levels |

Set `THREADS` to pin the thread count of the flow (default 6); the runs recorded here used 10.
`build/` holds every result.

The project's own checks (`make own-checks`), which stand beside the sign-off command
for what it does not judge:

- flat timing across the hierarchy in OpenSTA (`scripts/flat_timing.sh`): both final
  netlists, each partition's extraction read by instance, both modes, slow and fast corners;
- a four-state Icarus simulation (`tests/xsim/run.sh`) of the RTL and of both final
  netlists, in which no control output is unknown after reset;
- the scan flush (`tests/scan/run.sh`), which walks every chain of each level's final
  netlist and shifts a pattern through all of them;
- the cell-list audit (`scripts/audit_cells.tcl`) of every netlist and routed database:
  no banned master, SLVT at most 28% a level;
- the floorplan check (`scripts/check_floorplan.tcl`) on both routed databases:
  utilization, channel widths, keep-out, pin edges, aspect ratio and scan chains;
- the bump feed points, regenerated from the routed top and compared with
  `signoff/fiord_slv.power.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the reference model, the schedule model and the top testbench |
| `tests/` | unit benches of the arithmetic, the partition, the Schur unit and the top, the cell-list and audit tests, the scan flush, the four-state simulation, the model checks, and `cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | ORFS configuration and the flow's own Tcl hooks |
| `scripts/` | cell list, audit, floorplan check, flat timing, bump feed points, and the generators of the reciprocal seed table and the Schur lane program |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records, sign-off record and layout pictures |

## Open items

The full list with figures is `signoff/pending`. In short: the top's route to GDS and its whole sign-off run; flat timing across both levels; the top's scan flush, four-state gate simulation and audit. The next fault to mend at the top is the west strip's clock (T12): the tree's levels stand in one column in the channel east of the west partitions, and the strip's leaves hang from them by long wires that the tree's repair buffers after balancing, so the stream registers are clocked about 240 ps late. A trial with buffers placed along long clock wires while the tree is built (`CTS_BUF_DISTANCE` of 60 µm, run T13) met setup after global routing (+1.0 ps) and moved the worst hold from the strip (−201.8 ps) to the partitions' inputs (−116.1 ps). The partitions' scan inputs, driven straight from the top's ports, need about 78 ps of hold delay each, because the partitions' first flops are clocked about 84 ps after the registers' mean arrival at the fast corner.

Both mutant runs pass their bars. The bench now checks the step counts against the
specification's cycle-count table, moves the star's hub through all eight subnetworks,
and strobes steps at every delay after the previous one; the mutant runs on that bench
(commit 8bee5d6) caught 29 of 30 and 19 of 20 at the top and 29 of 30 and 18 of 20 in the
partition. Three survivors change nothing at any port: top 14 (a reset value of
`loss_limit`, which every step start overwrites before it is read), top 93 (the lane's
reciprocal value loaded every cycle, which differs only before the first reciprocal,
whose only reader comes later) and partition 91 (the reset value of the block buffer's
write bank, set again at every step start). Two are still not caught: partition 26 (the
singular flag's branch, which only moves an unused operation and the order of words
within a step) and partition 108 (corrections for links 4 to 7 waiting for a later
broadcast, 2 to 4 cycles on star maps with idle or singular partitions, for which the
specification gives no figure). The eight bench runs take about 39 s together, near the
40 s that the sign-off command asks for.
