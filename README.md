# Fiord-SLV

Fiord-SLV is the switched-network solver of a power-electronics hardware-in-the-loop
processor. Once per model step it applies one switch event in each of eight 16-node
subnetworks, takes 128 node current injections on a 64-bit stream and returns the 128
node voltages, with the subnetworks joined by up to eight link branches. All arithmetic is
IEEE-754 binary32. It is built on ASAP7 under a restricted cell list at 800 MHz, as eight
hardened partitions (`fiord_subnet`, two `fakeram7_128x64` each) around a top
(`fiord_slv`) that holds the stream interface, the Schur unit for the link system and the
APB register file.

![Placed partition](runs/fiord_subnet-placed.png)

The picture is the placed partition of run P5 (one lane): cells coloured by unit, the two SRAMs at
the north-east corner with their pin edges facing the logic.

**State: not signed off.** The RTL, the reference model and the testbench are complete
and every bench run passes bit-exactly. The flow reaches placement of the partition and
synthesis of the top. Clock tree, routing, GDS and the whole sign-off runs are open.

## Targets and measured results

Each figure names its run and commit (runs/runs.rst has the table and the records).
Timing before routing rests on the SRAM's typical-only timing view with a 10% derate,
so it is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Solve cycles, every link map | 400 (two lanes), 800 (one lane) | 620 ring, 722 star (one lane); 371 and 367 with two lanes | bench at 6bbb3e4 | open: one lane misses 400, see below |
| Partition size | 26,000 planned, 52,000 ceiling | 82,749 cells after synthesis, 79,402 placed | P5, 61fd388 | open |
| Top size | 19,000 planned, 38,000 ceiling | 83,546 own cells after synthesis | T3, 61fd388 | open |
| Partition placed timing, SS, 5% OCV, 30 ps | WNS no worse than −62 ps | −49.2 ps, TNS −23.8 ns | P5, 61fd388 | met (placement only) |
| Partition utilization | 54% | 53.1% on a 143.9 µm die | P5, 61fd388 | met |
| Banned masters | 0 | 0 in the synthesized partition and top and the placed partition | `make audit`, P5 and T3 | met |
| SLVT share | at most 28% | 0.3% in the placed partition | P5, 61fd388 | met |
| Scan chains | at most 250 flops | 40 chains, 8,261 flops (at most 207 a chain) | P5, 61fd388 | met |
| Lines and branches covered | 90% | passed at the top; partition branches 88.7% | CI at 61fd388; partition run at 8257dd2 | top met, partition from RTL freeze |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20, partition 26 of 30 and 17 of 20 | CI at 61fd388 | met |
| Core clock | 800 MHz | not routed yet | | open |
| Static IR drop | 1.0% partition, 1.5% top | no grid analysis yet | | open |
| Top outline | aspect at most 1.2 | 495.8 × 456.0 µm, aspect 1.09 | `make floorplan-top` on T3 | met in floorplan, not placed |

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

It runs the lock, design, bench, coverage and mutant checks of the top, the lock,
design, bench and mutant checks of the partition (tested where it stands, through the
top's bench), the partition's flow through placement, `signoff run --early` on the placed partition and on the
synthesized top, the cell-list audit, and the floorplan and scan check, which is also
shown to fail on a bad settings file. The top is not placed yet, so the check judges only
its settings. From a clean checkout `.ci/run` took 29 minutes on this machine (15 cores)
and gave the same placed partition as run P5. Other targets:

| Target | Does |
|---|---|
| `make kit` | writes the restricted cell view into `build/kit` |
| `make synth-subnet`, `make place-subnet` | partition synthesis, then floorplan, scan and placement |
| `make synth-top` | top synthesis with the partition as a black box |
| `make floorplan-top` | top floorplan through tap cells, with its picture |
| `make audit` | cell-list audit of both synthesized netlists and the placed partition |
| `make check` | floorplan and scan targets on the placed partition and the settings |
| `make signoff` | runs what exists and fails, since routing and GDS are not in the flow yet |

`build/` holds every result. Each stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the reference model, the schedule model and the top testbench |
| `tests/` | unit benches of the arithmetic, the partition, the Schur unit and the top, the cell-list and audit tests, the model checks, and `cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the flow's own Tcl hooks |
| `scripts/` | cell list, audit, floorplan check, and the generators of the reciprocal seed table and the Schur lane program |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and the layout picture |

## Open items

The full list with figures is `signoff/pending`. In short: the step length of one lane
against the two-lane goal, the cell counts of both levels against their ceilings, and
everything from the clock tree onwards (routing, GDS, the whole sign-off
runs at both levels, flat timing, power and IR drop). The top is synthesized and its
floorplan places the partitions on the 3 × 3 grid with the keep-out
(runs/fiord_slv-floorplan.png), but it has no grid and is not placed yet.

Both mutant runs pass their bars, and these survivors of the last CI draw have no test
yet: boundary-mask bits of the partition's link table, which change only the schedule;
the reset value of `loss_limit`, which every step start overwrites; bit 27 of the drift
estimate, which only a very long run of stiff switching reaches; one leading-zero bit of
the Schur lane's normalizer; the read data of one error branch of the APB crossing; and
a few timers of the partition's sequencer and word queues.
