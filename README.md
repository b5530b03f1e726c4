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
pin edges facing the logic.

**State.** The partition is signed off: run P8 gives SIGNOFF PASS at commit 5c40f5b, and the project's own checks that need only the partition (scan flush, cell-list audit, floorplan check, four-state RTL simulation) pass on it. The top is not signed off. It is placed on the partition's final views, and its route to GDS is open: runs T6 to T9 each stopped on a fault that the next commit fixed, and T10 (commit 15c4801) reached global routing without overflow but failed legalization after the flow's repair there, because the 4,676 hold buffers of the scan hops fill the channels (runs/top-route.rst). The top's whole `signoff run`, flat timing across both levels, the top's scan flush and four-state gate simulation, and its audit are therefore not run yet, and the `fiord_slv` rows of `signoff/pending` stand for them.

**RTL freeze.** The RTL is frozen at commit 5c40f5b. Its logic has not changed since
63accb0; 5c40f5b only disables the top's assertions until the reset has acted, a flag
that synthesis removes. Any later RTL change needs a new freeze entry here and in the
specification (Floorplan).

## Targets and measured results

Each figure names its run and commit; runs/runs.rst has the table and the records, and
runs/signoff.csv the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Solve cycles, every link map | 400 (two lanes), 800 (one lane) | 620 ring, 722 star (one lane); 371 and 367 with two lanes | bench at 6bbb3e4, again in P8 | open: one lane misses 400, see below |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | P8, 5c40f5b | met |
| Partition size | 52,000 cells, 78,000 at the check's 1.5 | 82,799 after synthesis, 75,066 logic cells (buffers and ties aside), 83,935 placed | P8, 5c40f5b | met at the check; 3.2 times the 26,000 planned |
| Partition utilization | 54% at floorplan | 53.3% placed, 55.7% routed, on a 143.96 µm square die (core 141.75 µm square) | P8, 5c40f5b | met |
| Partition setup, SS, 800 MHz | slack ≥ 0 | +3.3 ps (func), +6.16 ns (shift) | P8 sign-off, 5c40f5b | met |
| Partition hold, FF | slack ≥ 0 | +4.6 ps (func and shift) | P8 sign-off, 5c40f5b | met |
| Partition static IR drop | 1.0% | 0.26% | P8 sign-off, 5c40f5b | met |
| Partition DRC, router markers | 0 | 0 and 0 | P8 sign-off, 5c40f5b | met |
| Partition power (workload, TT) | reported | 20.65 mW, 8.56 mW of it in the SRAMs | P8 sign-off, 5c40f5b | |
| Top sign-off | SIGNOFF PASS | not run: the top has no routed database (T10 stopped after global routing) | T10, 15c4801 | open |
| Top size | 38,000 cells | 78,959 own cells after synthesis (T2); 83,291 cells placed, partitions apart (T8) | T3 and T10, 15c4801 | open |
| Top setup and hold | slack ≥ 0 | not measured after the clock tree; placement estimate WNS −173.3 ps (T9), which CTS repair took to +39 ps in T6 and to a met hold margin in T9 | T10, 15c4801 | open |
| Top static IR drop | 1.5% | not run | T10, 15c4801 | open |
| Top outline | aspect at most 1.2 | die 501.3 × 461.7 µm, core 498.6 × 456.3 µm (from 2.7 µm above the south edge), aspect 1.09 | T8, adfa92a | met |
| Banned masters | 0 | 0 in the partition's synthesized and final netlists and routed database, and in the top's synthesized netlist | own checks on P8 and T10, 15c4801 | met for the partition; top's final netlist not audited yet |
| SLVT share | at most 28% | partition 1.01% of the routed database's instances; top's final not audited | own checks on P8 and T10, 15c4801 | met for the partition |
| Scan chains | at most 250 flops, flushed | partition: 40 chains, 8,263 flops, flush passed on the final netlist; top: 8,952 flops placed (8,942 scan flops; the ten synchronizer stages off the chains) in chains 320 to 359, pclk flops alone in chain 359; flush not run | own checks on P8 and T10, 15c4801 | met for the partition; top flush open |
| Lines and branches covered | 90% | partition 99.93% and 99.64%; top 99.80% and 99.38% | P8 sign-off; top coverage run at 5c40f5b | met |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 17 of 20; top 28 of 30 and 17 of 20 | P8 sign-off; top mutant run at 5c40f5b | met |
| Flat timing, both levels | slack ≥ 0 | not run; it needs the routed top |  | open |

`LANES` (FMA lanes per partition) is 1. The first synthesis on the restricted view gave
97,353 partition cells with two lanes and 79,448 with one, against the 26,000 planned,
and one lane is the nearer. The requirement accepts an 800-cycle (1 MS/s) step with one
lane, which the design meets. The locked 400-cycle goal binds two lanes, with which the
same RTL measures 371 (ring) and 367 (star), so the goal stays open while one lane is
chosen.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
tclsh with tcllib, and the sign-off command `signoff`, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design, bench, coverage and mutant checks of the top, the same
checks of the partition (tested where it stands, through the top's bench), the
partition's flow through placement, `signoff run --early` on the placed partition and
on the synthesized top, the cell-list audit, and the floorplan and scan check, which is
also shown to fail on a bad settings file; a broken scan netlist must fail the scan
flush and a hold miss across the partition boundary must fail flat timing. From a fresh clone with an empty HOME, `make ci` passed in 42 minutes at commit 0529599 with `THREADS=4 SIGNOFF_JOBS=4`, while the top's flow shared the machine.

`make signoff` rebuilds both levels to GDS (the stages below, each redone only when the
content of its inputs changes), runs `signoff run` on the partition and then on the top,
and then the project's own checks (`make own-checks`); it fails if any of them fails.
It has not yet run end to end. Its stages, run one by one on this machine from an empty build with `THREADS=10`, took: partition synthesis 168 s, placement 488 s, route with the ECO round 4,614 s, views 133 s; top synthesis 159 s, placement 892 s (run T9); the sign-off run of the partition 34 minutes on 4 cores. The top's route (T10) stopped after global routing.

| Target | Does |
|---|---|
| `make kit` | writes the restricted cell view into `build/kit` |
| `make synth-subnet`, `make place-subnet` | partition synthesis, then floorplan, scan and placement |
| `make route-subnet` | partition clock tree, repair at both corners, routing, ECO round, fill and GDS |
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

The full list with figures is `signoff/pending`. In short: the top's route to GDS (next: fewer scan-hop hold buffers, by chain order along the clock leaves, judged at the tree's repair) and its whole sign-off run; flat timing across both levels (the partition meets hold by only 4.6 ps alone, and flat timing may read a few ps worse); the top's scan flush, four-state gate simulation and audit; the step length of one lane against the two-lane goal; and the top's cell count against its ceiling (78,959 own cells against 38,000). At the top, 4,676 hold buffers were needed after the clock tree (T9), most on scan hops between neighbouring flops on different clock leaves; they crowd the channels, and a chain order that follows the clock tree would need fewer.

Both mutant runs pass their bars. The survivors of the last draws, with no test yet:
partition (P8) 20 and 21, boundary-mask bits of the link table that change only the
schedule; 26, the singular flag's branch of the scalar state machine; 91, the reset
value of the block buffer's write bank; 96 and 108, a timer and a link select of the
sequencer's correction path. Top (mutant run at 5c40f5b): 1, a boundary-mask bit as
above; 14, a reset bit of `loss_limit`, which every step start overwrites; 93, the
reciprocal's valid in the lane's result register; 97 and 98, timers of the word queue
and of the sequencer.
