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

![Routed top, C2](runs/fiord_slv-c2.png)

The routed top of run C2 at the RTL of 743635b, after its three timing ECO rounds
(`flow/scripts/layout_raster.tcl` on the final database of `eco3-top` at da54bd5): the eight
partitions dark grey, the top's cells coloured by unit (u_schur blue, the stream ports' g_port
green, cells at the top level such as tree and hold buffers orange, u_regfile purple,
u_distributor red, u_stream_out teal, u_collector brown, u_cross_apb pink, u_cross_core light
green, u_stream_in dark blue), ports black and scan ports red; `runs/fiord_slv-c2.legend.txt`
lists the colours.

**State.** Both levels are signed off at the RTL of 743635b (the register crossing changed in the top alone): each level's `signoff run --release` gave SIGNOFF PASS on the layouts of run C2. C2 rebuilt both levels with `make signoff` from an empty build folder at f253684, on a machine about 1.65 times slower than C1's, resumed at e096f43 and, for the top's third timing ECO round (`eco3-top`), its sign-off run and own checks, at da54bd5. The partition came out as P10's layout again (84,232 placed cells, setup +35.2 ps at SS, hold +7.2 ps at FF, 26.02 mW, drop 0.26%); its release run at 0bea8d0 passed 29 checks (frozen, antenna, rebuilt, levels and faults not applicable). The top's record (runs/signoff.csv) was renewed from C2b's layout by runs at 0bea8d0 and committed as 5a4ceff, and the top's release run at 5a4ceff gave SIGNOFF PASS with 30 checks (3,780 s on 15 cores): setup +19.11 ps at SS, hold +11.18 ps at FF, drop 1.28%, 225.35 mW, 85,993 placed cells. Flat timing passed in both modes at both corners on that layout, and so did the top's own checks and hand-off views. Open: one uninterrupted `make signoff` within the five-hour aim, and the first two ECO rounds, which ran `timing_eco.tcl` as it stood at e096f43 (see Release 1.0 and Open items). Records: runs/register-crossing.rst (the crossing and C2), runs/release-1.0.txt, runs/c2-signoff-excerpt.txt, runs/top-route.rst (T28 to T32b, C1).

**RTL freeze.** The RTL is frozen at commit 743635b. Its logic is that of c2fb75b with the
register crossing changed in the top alone: the APB half reads `rst_n` and the
acknowledge's tag only through its two-stage synchronizer, so that every flop of one `pclk`
edge sees the core reset alike, its request is high only in its wait state, and the core
half keeps its result through a core reset (runs/register-crossing.rst). The logic of
c2fb75b is that of 5c40f5b with the Schur unit's reciprocal split into seven cycles, because
the top's worst placed paths were an adder and a multiplier deep in one stage (T9,
−173.3 ps; −70.8 ps in T12). The partition's RTL is that of c2fb75b, with the six-cycle
reciprocal. Any later RTL change needs a new freeze
entry here and in the specification (RTL freeze and measured outlines).

## Targets and measured results

Each figure names its run and commit; runs/runs.rst has the table and the records, and
runs/signoff.csv the figures that `signoff run --record` wrote. The top's layout figures
are of C2 at the RTL of 743635b (C2b, da54bd5, signed off by the release run at 5a4ceff);
T32b's and C1's were of the RTL of c2fb75b.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Solve cycles, every link map | 799 (one lane) | 621 ring, 723 star (620 and 722 on the bench before fabb71a, which wrote inputs at the sampling edge) | signoff bench, P10d (67c5881) and T31 (3915d60) sign-off runs; the same at 743635b (function checks at 527235c) | met |
| Partition sign-off | SIGNOFF PASS | `signoff run --release` SIGNOFF PASS, 29 checks, on C2's layout (P10's again); the whole sign-off run of C2 SIGNOFF PASS, 29 checks; before them C1 (both), P10d, P9 | C2 (the partition's stages at 1738183, the sign-off run at e096f43), the release run at 0bea8d0; no partition input changed between | met |
| Partition size | 160,000 cells | 82,770 after synthesis, 75,035 logic cells (buffers and ties aside), 84,232 placed | P9, 5d81104; the same in P10 | met; about 80,000 planned |
| Partition outline | die at most 20,730 µm² | 143.938 µm square (20,718 µm²), core 141.75 µm square; utilization 55.9% routed | P9, 5d81104 | met |
| Partition setup, SS, 800 MHz | slack ≥ 0 | +35.2 ps (func), +6.19 ns (shift) | P9 sign-off, 5d81104 | met |
| Partition hold, FF | slack ≥ 0 | +7.2 ps (func and shift) | P9 sign-off, 5d81104 | met |
| Partition static IR drop | 1.0% | 0.26% | P9 sign-off, 5d81104 | met |
| Partition DRC, router markers | 0 | 0 and 0 | P9 sign-off, 5d81104 | met |
| Partition power (workload, TT) | reported | 26.02 mW over the workload's steps (P10d; P9 gave 20.81 mW, 8.56 mW of it in the SRAMs, over its whole run) | P10d sign-off, 67c5881 | |
| Top sign-off | SIGNOFF PASS | `signoff run --release` SIGNOFF PASS, 30 checks (frozen, antenna, rebuilt and faults not applicable); before it, C2b's whole run at da54bd5 failed only its record check (excepted endpoints 356 against the 372 of T32b, at the RTL before), and the record was renewed from that layout | C2b's layout (eco3-top at da54bd5), the record runs at 0bea8d0 (committed as 5a4ceff), the release run at 5a4ceff | met |
| Top size | 160,000 cells | 83,335 cells after synthesis, 75,400 logic cells; 85,993 placed, partitions apart | C2b sign-off, da54bd5 | met |
| Top setup and hold | slack ≥ 0 | setup +19.11 ps (SS, func), hold +11.18 ps (FF; +26.71 ps at SS), every mode and corner met, on the corrected partition views | C2b sign-off, da54bd5 | met |
| Top static IR drop | 1.5% | 1.28% (the partitions drawn at their own runs' 26.02 mW each) | C2b sign-off, da54bd5 | met |
| Top power (workload, TT) | reported | 225.35 mW over the workload's steps, 208.13 mW of it the eight partitions at their own run's 26.02 mW | C2b sign-off, da54bd5 | |
| Top outline | die at most 231,500 µm², aspect at most 1.2 | die 501.12 × 461.43 µm (231,232 µm²), aspect 1.09; the core the die but for two rows (0.54 µm) on the south and north edges | T32b sign-off, f72fbd3; the same in C2b (da54bd5) | met |
| Channels between partitions | at most 12 µm | widest 11.93 µm (set at 11.9 µm since 894bd2b; T26's four of 12.01 to 12.02 µm) | floorplan check on T32b | met |
| Banned masters | 0 | 0 in both levels' synthesized and final netlists and routed databases | own checks on P10, T32b, C1 and C2b | met |
| SLVT share | at most 28% | partition 2.66%, top 1.05% (899 of 85,993) of the routed databases' instances | own checks on C2 (partition), C2b (top, da54bd5) | met |
| Scan chains | at most 250 flops, flushed | partition: 40 chains of 206 to 207 flops, flush passed on the final netlist; top: 360 chains of 92 to 229 flops (320 through the partitions), flush passed on both final netlists (0 failing chains) | own checks on C2 (partition, e096f43) and C2b (top, da54bd5); before them C1, T32b and T31 | met |
| Lines and branches covered | 90% | partition 99.93% and 99.64%; top 99.80% and 99.38% (the same at 743635b) | P10d (67c5881) and T31 (3915d60) sign-off runs; top function checks at 527235c | met |
| Mutants caught | 26 of 30, 14 of 20 | partition 30 of 30 and 19 of 20; top 30 of 30 and 19 of 20 (the same at 743635b) | P10d (67c5881) and T31 (3915d60) sign-off runs; top function checks at 527235c | met |
| Flat timing, both levels | slack ≥ 0 | met in func and shift at slow and fast: setup +19.1 ps (slow, func), hold inside the partitions +35.8 / +9.5 ps, across the boundary +29.5 / +15.2 ps, in the top +32.6 / +11.2 ps (slow / fast, both modes); T31 missed crossing hold (−11.6 ps at slow, 81 endpoints to −13.2 ps at fast) on the uncorrected views | C2b, da54bd5 | met |

`LANES` (FMA lanes per partition) is 1. The first synthesis on the restricted view gave
97,353 partition cells with two lanes and 79,448 with one, and one lane is the nearer to
the planned size of about 80,000 cells. The requirements accept an 800-cycle (1 MS/s)
model step with one lane, so a step may take at most 799 cycles (interface document, Step
timing), which the design meets on every link map. Two lanes would be held to
399 cycles, and the same RTL measures 371 (ring) and 367 (star) with two.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It holds the RTL frozen at 743635b and is signed
off on the layouts of run C2:

| Level | Layout | `signoff run --release` |
|---|---|---|
| `fiord_subnet` | C2's partition stages (1738183; P10's layout again) | SIGNOFF PASS, 29 checks (0bea8d0, 3,929 s on 4 cores) |
| `fiord_slv` | C2b: `route-top` at f253684, `eco-top` and `eco2-top` at e096f43, `eco3-top` at da54bd5 | SIGNOFF PASS, 30 checks (5a4ceff, 3,780 s on 15 cores) |

From f253684 to this commit no design, constraint or flow input changed but
`flow/fiord_slv/timing_eco.tcl` (7e61f7d, da54bd5) and the Makefile's `eco3-top` stage, for which
`eco2-top` keeps its routed database (c16e969); the released `eco3-top` ran with both. The project's own checks on these layouts passed
(`build/verdicts` of C2b: flat timing, both four-state simulations, both scan flushes, the
audits, both floorplan checks, the bump feed points and the clock-pin slew), and the cell-list
audit was run again at 0bea8d0 (runs/release-1.0.txt). The hand-off views of both levels
(`make handoff`, into `build/handoff`, not committed; doc/integration.rst) were built from the
same final databases: the partition's at e096f43 (923 s), the top's at da54bd5 (1,048 s). At
this commit `make signoff` from an empty build folder runs the top's first two ECO rounds with
the current `timing_eco.tcl`, so its layout need not equal the released one and has not been
built (Open items).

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
miss across the partition boundary must fail flat timing. A partition view written and corrected as the flow does must time the same case's crossings no kinder than flat timing, and the uncorrected view must be kinder (`tests/views/run.sh`). Last, `make cross-test` runs the register crossing's bench (`tests/cross`, Icarus, about 25 s), which sweeps the fall of `rst_n` over every `pclk` cycle of a write and a read with the split of one edge injected, and four older crossing halves in `tests/cases` that it must fail on (runs/register-crossing.rst). The two function-check runs and
the partition's flow run side by side (`make -j 3`, output grouped by target), with
`CI_JOBS` (default 5) cores for each function run and `CI_THREADS` (default 4) for the
flow, and the early runs write to folders of their own. From a fresh clone of
7d2a2b6, with a HOME folder of its own and only `PATH` passed in, `make ci CI_JOBS=2
CI_THREADS=2 SIGNOFF_JOBS=2` passed in 35.7 minutes while a top trial on 8 threads and a
sign-off run on 3 cores shared the machine; the top's function run took 31 minutes of it
on its 2 cores. From a fresh clone of e917e85, with a HOME of its own and only `PATH` passed in,
`.ci/run` (the default split of 5, 5 and 4 cores) passed in 15 minutes while a
flat-timing run shared the machine (794e11a: 16 minutes); on a quiet machine, from a fresh clone
of 86b89e8 with a HOME of its own and only `PATH` passed in, `.ci/run` passed in 988 s (16 minutes). From a fresh clone of f253684 (with `make cross-test`), a HOME of its own and only `PATH` passed in, `make ci CI_JOBS=2 CI_THREADS=2 SIGNOFF_JOBS=2` passed in 2,782 s on a slower machine, shared with the partition's sign-off run, its hand-off views and the top's placement. From a fresh clone of 941f76c, with a HOME of its own and only `PATH` passed in, `.ci/run` passed in 1,095 s on that machine, alone on it. Before this change the function runs went one after the other, and `make ci`
took 51 minutes (a204a82, `THREADS=3 SIGNOFF_JOBS=3`, machine shared).

`make signoff` rebuilds both levels to GDS (the stages below, each redone only when the
content of its inputs changes; the top's synthesis waits for the placed partition's views,
whose Liberty gives it the partition's ports, since d0d1929: before it, from an empty build
folder, the top's synthesis stopped for want of that view), and runs, with `make -k -j 4` (`SIGNOFF_MAKE_JOBS`), the
partition's `signoff run` (`SUBNET_SIGNOFF_JOBS`, default 4 cores) and own checks and its
hand-off views beside the top's flow, then the top's `signoff run` (`SIGNOFF_JOBS`), the
top's own checks and its hand-off views side by side. The top's own checks read the netlist
and extraction that `signoff run --only parasitics` writes into `build/signoff-layout`
(`make layout-top`, 6 to 7 minutes), so that they need not wait for the whole sign-off
run, whose DRC takes most of its hour; each is a target of its own (`flat-timing`,
`xsim-gate`, `scan-top`, `audit-top`, `check-floorplan-top`, `bump-sources`). Each check
writes its verdict and time to `build/verdicts`, every check runs, and the target fails if
any check failed or did not run. Under it the scan flush of the top waits for flat timing (`SCAN_TOP_AFTER`), since the three side by side ran the machine out of memory in C1. It has not yet run end to end in one invocation. C1 (`make signoff SUBNET_THREADS=8 TOP_THREADS=11 SIGNOFF_JOBS=10 SUBNET_SIGNOFF_JOBS=4 SIGNOFF_MAKE_JOBS=3 FLAT_JOBS=1 SCAN_PARTS=2`, from an empty build folder at 8628eee, resumed three times up to 080049a) gave these stage times on the critical path: partition synthesis 145 s, placement 404 s, clock tree to GDS 3,416 s, ECO round 1,527 s, views 182 s (5,685 s with the kit); top synthesis 158 s beside the partition's route; top placement 1,148 s, `route-top` 4,396 s (detailed route clean after seven passes), `eco-top` 2,426 s, `eco2-top` 2,396 s, `layout-top` about 400 s, the top's whole `signoff run` 3,679 s on 10 cores: about 5.6 hours, over the five-hour aim. Beside them: the partition's `signoff run` 2,556 to 2,677 s on 4 cores, its hand-off views 499 to 598 s, flat timing 2,701 s on one job, the scan flush 519 s, the top's hand-off views 695 s. C2 (the same command from an empty build folder at f253684, on a machine about 1.65 times slower, resumed at e096f43 and da54bd5): partition synthesis 239 s, placement 662 s, clock tree to GDS 5,646 s, ECO round 2,514 s, views 325 s; top placement 2,488 s, `route-top` 7,068 s (detailed route clean after eight passes), `eco-top` 3,878 s, `eco2-top` 3,368 s, `eco3-top` 3,403 s (15 threads), the top's whole `signoff run` 4,491 s on 12 cores; beside them the partition's `signoff run` 4,297 to 4,901 s on 4 cores, flat timing 3,646 s on one job, the scan flush 791 s, the top's hand-off views 1,048 s. Stage times from an empty build folder (P10 on 8 threads; T14 on 10 threads):
partition synthesis 161 s, placement 465 s, clock tree to GDS 3,602 s (detailed route
42 minutes), ECO round 1,389 s, views 128 s; top synthesis 157 s, placement 630 s, clock
tree 9.4 minutes, global route 15.3 minutes (failed on congestion in T14); the
partition's sign-off run 82 minutes on 2 cores (47 on 4 in P9). The top under `make` (T19,
12 threads): synthesis 145 s, floorplan and placement 1,025 s, tree about 19 minutes,
global route and repair 8 minutes, detailed route 5 h 50 min (64 passes). T25 (14
threads, the machine to itself): synthesis 156 s, floorplan and placement 739 s, tree
11.6 minutes, global route and repair 16.9 minutes, detailed route 40.8 minutes (clean
after seven passes, peak 27.6 GB), fill, final report and GDS 6.5 minutes. T26's
`eco-top` with the timing ECO took 1,979 s, and the top's whole `signoff run` 58 minutes
on 13 cores (49 of them to the end of drc). T27 (11 threads, the partition's sign-off run on
3 to 4 cores beside it): synthesis 209 s, floorplan and placement 1,374 s, tree 10.3 minutes,
global route and repair 14.1 minutes, detailed route 43.3 minutes (clean after eight passes,
peak 26.4 GB); `route-top` 4,454 s, `eco-top` 1,997 s; the top's whole `signoff run` 53 minutes
on 10 cores, the partition's 59 minutes on 3 (P10d). T28 (11 threads, the machine shared with flat
timing and drop trials): floorplan and placement 876 s, tree 812 s, global route and repair 617 s,
detailed route 47.0 minutes (clean after seven passes, peak 27.9 GB), final report 6.0 minutes;
`route-top` 4,656 s, `eco-top` 2,343 s; the top's whole `signoff run` 61 minutes on 10 cores, drc
3,641 s of it. T30 and T31 (11 threads, the machine shared with scan and flat-timing trials):
floorplan and placement 1,021 s; `route-top` 3,986 s and 3,743 s (detailed route 36.4 and
34.9 minutes, peak 26.5 GB); T31's `eco-top` with the setup repair 1,953 s, `make layout-top`
362 s, and the top's whole `signoff run` 52 minutes on 10 cores, drc 3,147 s of it. T32 (11 threads): partition views 155 s, floorplan and placement 1,091 s, `route-top` 4,270 s (detailed route 43.2 minutes, peak 27.1 GB), `eco-top` 2,090 s; T32b's `eco-top` 2,833 s; `make layout-top` 397 s; the top's whole `signoff run` 54 minutes on 10 cores (drc 3,209 s), beside flat timing on one job (2,311 s for both modes and corners, 12.5 to 13.1 GB a run).

| Target | Does |
|---|---|
| `make kit` | writes the restricted cell view into `build/kit` |
| `make synth-subnet`, `make place-subnet` | partition synthesis, then floorplan, scan and placement |
| `make route-subnet`, `make eco-subnet` | partition clock tree, repair at both corners, routing, fill and GDS, then the ECO round on the kept routed database and GDS again |
| `make views-subnet` | the partition's LEF and its Liberty at each corner, each corner in a session of its own |
| `make synth-top` | top synthesis with the partition as a black box |
| `make floorplan-top` | top floorplan through tap cells, with its picture (on the placed partition's views) |
| `make place-top`, `make route-top` | top floorplan, grid, scan and placement, then clock tree, routing, fill and GDS with the partitions merged |
| `make eco-top` | the scripted ECOs on the top's routed database: the nets of the violations that the detailed route left are routed again (`route_eco.tcl`), then the hold, slew and capacitance misses on the flow's extraction are repaired and the touched nets rerouted (`timing_eco.tcl`), then fill, final report and GDS again (kept as route-top left it when neither finds anything) |
| `make eco2-top` | a second round of the timing and clock-slew ECOs on the flow's extraction of the first round's routed result (the first round times its new nets without extraction and has left slew misses that only the routed wires show), then fill, final report and GDS again (kept as `eco-top` left it when it finds nothing) |
| `make eco3-top` | a third round of the timing ECO on the sign-off command's own extraction of the second round's result (`signoff run --only parasitics` into `build/signoff-eco3`), so that the last round is judged on the parasitics that sign-off reads, then fill, final report and GDS again (kept as `eco2-top` left it when it finds nothing) |
| `make audit` | cell-list audit of both synthesized netlists and the placed partition |
| `make check` | floorplan and scan targets on the placed partition and the settings, with the failing cases |
| `make own-checks` | the project's own checks on the final layouts, listed below |
| `make handoff` | hand-off views of both levels into `build/handoff` (doc/integration.rst) |
| `make signoff` | all of the above and `signoff run` on both levels |

Set `THREADS` to pin the thread count of the flow (default 6), or `SUBNET_THREADS` and
`TOP_THREADS` for each level; the top's runs recorded here used 11.
`build/` holds every result.

The project's own checks (`make own-checks`), which stand beside the sign-off command
for what it does not judge:

- flat timing across the hierarchy in OpenSTA (`scripts/flat_timing.sh`): both final
  netlists, each partition's extraction read by instance, both modes, slow and fast corners,
  each endpoint counted in the class (partition, crossing, top) of its worst path; a run of
  one mode and corner took 525 to 594 s and 12.5 to 13.1 GB on T31 (1,736 to 1,838 s and
  15 GB before its class searches were merged into one), with the same figures;
- a four-state Icarus simulation (`tests/xsim/run.sh`) of the RTL and of both final
  netlists, in which no control output is unknown after reset;
- the scan flush (`tests/scan/run.sh`), which walks every chain of each level's final
  netlist and shifts a pattern through all of them, in `SCAN_PARTS` simulations side by
  side (default 4, each on a contiguous range of chains, about 4 GB each at the top): on
  T31's netlists it took 350 s in all, where one simulation had taken 2,407 s on T28's;
- the cell-list audit (`scripts/audit_cells.tcl`) of every netlist and routed database:
  no banned master, SLVT at most 28% a level;
- the floorplan check (`scripts/check_floorplan.tcl`) on both routed databases:
  utilization, channel widths, keep-out, pin edges, aspect ratio and scan chains;
- the bump feed points, regenerated from the routed top and compared with
  `signoff/fiord_slv.power.toml`;
- the clock slew at the partitions' clock pins of the routed top
  (`scripts/clock_pin_slew.sh`, `make clock-pin-slew`), at the slow, typical and fast corners
  in OpenSTA with the top's extraction, against the budget that the partition's timing views
  are corrected for (60, 50 and 40 ps, `flow/scripts/view_corrections.tcl`); a budget below the
  delivered slew (`tests/cases/clock_slew_budget_low.tcl`) must fail it. On T32b's layout it
  read at most 48.36, 33.21 and 25.46 ps (8628eee, 102 s with the failing case).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the reference model, the schedule model and the top testbench |
| `tests/` | unit benches of the arithmetic, the partition, the Schur unit, the top and the register crossing, the cell-list and audit tests, the scan flush, the four-state simulation, the model checks, and `cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | ORFS configuration and the flow's own Tcl hooks |
| `scripts/` | cell list, audit, floorplan check, flat timing, bump feed points, and the generators of the reciprocal seed table and the Schur lane program |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, sign-off record and layout pictures |

## Open items

`signoff/pending` is empty: no target is held open as missed after three attempts. Open:
one uninterrupted `make signoff` from an empty build folder within the five-hour aim (C1's stages
added up to about 5.6 hours; C2's critical path on a slower machine, over three sessions, about
9.7 hours: partition stages 9,485 s, top placement 2,488 s, `route-top` 7,068 s, the three ECO
rounds 10,649 s, `layout-top` and the top's sign-off run about 5,200 s); and `eco-top` and
`eco2-top`, which made the released layout with `timing_eco.tcl` as it stood at e096f43: their
stamps no longer match the script after 7e61f7d and da54bd5, so the next `make signoff` runs the
three ECO rounds again, and its layout has not been built or signed off. The top's sign-off run
reads the partition's own sign-off report (levels, and the partitions' power): run beside the
partition's, which empties that report first, it failed levels and counted no partition power
(runs/release-1.0.txt); `make signoff` orders the two. The
timing ECO's first round still judges its new wires by the placement's estimate, which read a
168 µm wire under the slew limit that the routed extraction put at 490 ps; the second round
mends what the first leaves, and the third reads the sign-off command's extraction. OpenROAD's
capacitance violator list (`report_check_types -max_capacitance -violators`, and
`sta::max_capacitance_violation_count`) left out a pin over its limit that the same command's
worst pin and the sign-off run showed; `timing_eco.tcl` now adds that worst pin, but other
hidden pins would be found one at a time, and the slew list has not been compared with
sign-off's in the same way (sign-off's slew checks passed). The sign-off run's drc reads 480
of the die's 2,397 windows, by its own note. The crossing bench's `tag-stable` check reads the structure (the APB half's tag match
is stable between `pclk` edges while it waits), since no simulation makes flops disagree on
an asynchronous compare, and it does not check the data of reads that end with
`apb_pslverr`. The partition's views are corrected
against a clock-slew budget at its clock pin (60 ps at slow, 50 at typical, 40 at fast); since
8628eee the own check `clock-pin-slew` compares the routed top's slew there with it (T32b and C1: at
most 48.36, 33.21 and 25.46 ps). The partition's signed-off
IR figure counts each SRAM at its Liberty view's power (4.28 mW each in P9), more than the 2 mW an
SRAM that the plan counts for the budget; its 0.26% is within the 1.0% share.

The partitions' clock (runs/top-route.rst, "Clock arrival at the partitions"). The tree
builder balances the partitions' clock pins against the top's registers with the latency
that the partitions' views give, but their branches end in unbuffered wires of up to
140 µm, whose delay does not scale with the corner. On T14's tree the partitions' first
flops come 36 to 112 ps before the registers' mean at the slow corner and between 38 ps
before and 37 ps after it at the fast corner, and global routing lengthens those wires.
The step `flow/fiord_slv/partition_clock.tcl` now gives a partition's clock pin a buffer
fed from the tree net that best offsets its latency at the fast corner; in trial T15 it
moved four partitions and left the fast-corner offsets between −43 and +11 ps. The
partition whose branch is longest stays 43 ps early there, and the hold buffers on the
partitions' inputs have not been counted after global routing with the step in place.
The scan inputs are timed in both modes from the top's ports, with a minimum input delay
of 0 at the registers' mean arrival, which the limits require (`input_ns` from 0); in
`func` the partitions' views, which leave out case analysis so that they hold the shift
paths, keep the hold check from each scan input to its first flop although `scan_en` is
held low, so those paths are repaired for hold as in `shift`.

Both mutant runs pass their bars. The bench checks the step counts against the
specification's cycle-count table, moves the star's hub through all eight subnetworks,
strobes steps at every delay after the previous one, and, since 24f1b68, checks the count
and the partitions' order on maps without links (a beat model in the reference model) and
the order in which two idle leaves of a star leave. On that bench the mutant runs caught
30 of 30 and 19 of 20 in the partition and 29 of 30 and 19 of 20 at the top. Three
survivors change nothing at any port: top 14 (a reset value of `loss_limit`, which every
step start overwrites before it is read), top 93 (the lane's reciprocal value loaded
every cycle, which differs only before the first reciprocal, whose only reader comes
later) and partition 91 (the reset value of the block buffer's write bank, set again at
every step start before any block is written, so only the disabled SRAM's address and
data pins differ). The check that catches partition 108 rests on the link currents
arriving after the idle leaves' v0 values are final in the bench's step with two idle
leaves, whose other leaves apply their updates (v0 at cycle 387, the idle leaves'
currents at 454 or later for seeds 1 to 28), which the bench does not assert. The order of
idle leaves is not fixed in general (specification, Output order). The eight bench runs of a level take 27 to 36 s together under load, near the
40 s that the sign-off command asks for.
