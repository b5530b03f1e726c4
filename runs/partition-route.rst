Partition to GDS
================

Run P6 took the partition from synthesis (at c1d2726, with the word queue's
registered space flag) through scan insertion, placement, clock tree, timing
repair at both corners, routing and GDS, with ``make route-subnet`` on 8
threads. Run P7 is P6 followed by the ECO round of ``flow/scripts/eco.tcl``.

Clock tree and repair
---------------------

The tree builder put the six clock gates on a macro tree of their own and the
registers on ``clk_regs``; the two SRAM clock pins were taken off the net before
the tree and hung on the register tree's nearest leaf after it::

    [INFO FLW-0943] cts: u_store/g_macro\[0\].u_sram/u_macro/clk on leaf clknet_leaf_253_clk_regs, 12.204 um from its driver
    [INFO FLW-0943] cts: u_store/g_macro\[1\].u_sram/u_macro/clk on leaf clknet_leaf_241_clk_regs, 10.824 um from its driver

Repair after the tree aimed at 40 ps of setup margin, because an earlier
exploratory run (from the P5 placement) lost about 50 ps between the placement
estimate and global routing. It ended at +22.4 ps on the estimate with 2,020
hold buffers (15 ps hold margin, both corners). After global routing (no
overflow, M2 at 48.5%, M6 at 1.8%) the flow's repair sized 173 cells to reach
+0.094 ps and added 120 hold buffers. Detailed routing took 49 minutes: 21,282
markers after the first pass, 2,093 after the second, and one left after 64
passes, an M4 spacing marker between the second SRAM's ``rd_out[0]`` pin and
its wire.

First whole run
---------------

``signoff run signoff/fiord_subnet.toml`` on P6 (the sign-off command's own
extraction, SS, TT and FF)::

    setup_slack_func_SS_ns 0.012147   hold_slack_func_FF_ns 0.006201
    clock_latency_ns 0.2756   clock_skew_ns 0.0328   port_skew_ns 0.0122   clock_slew_ps 37.4
    placed_cells 83896   cell_area_um2 10402   utilisation_pct 55.7   die 143.958 x 143.958 um
    power_mw 20.71 (macros 8.56)   ir_drop_pct 0.307   drc_violations 0   router_violations 1
    lines_percent 99.93   branches_percent 99.64   mutants 90% and 85%
    size: 75066 cells (at most 78000), buffers and ties aside

What it failed, besides the pending rows that no longer cover a failure:

- ``electrical``: 3,616 load pins over the 320 ps Liberty slew limit at SS (723
  at TT, worst 532 ps), all in the four injection banks, on the fanout nets of
  113 weak drivers such as an ``OR4x1`` with 33 loads.
- ``gatesim``: every run fails from the random and all-ones starts, at the first
  clock edge, on an SVA assertion of the top (``top_subnet_port.sv`` line 159,
  and ``schur_intake.sv`` line 372 on one seed). The assertions are disabled by
  the registered core reset, which keeps its random start value until the first
  edge. The all-zero start and every RTL run pass.
- ``routing``: the one marker above.

Diagnosis and fix
-----------------

The slew misses were in the flow's own estimate too (3,552 pins on the placement
estimate of the routed database), but ``repair_design`` found one violation,
with or without an SDC slew limit: it judges the driver pin, and these nets
break the limit only at their far loads. The ECO round therefore reads the
extraction, sizes each driver of such a net up to the next drive strength of its
family that the cell list keeps, legalizes with only those cells free, and
reroutes their nets and the marked one::

    eco: 1 router markers on 1 signal nets
    eco: 3616 pins over their slew limit, on nets of 113 drivers
    eco: resized 113 drivers; 0 pins over their slew limit on the old wires
    eco: rerouting 186 nets

A reroute of the marked net alone (before this round) took 23 minutes and left
the marker in place.

The gatesim miss needs an assertion change and is listed in ``signoff/pending``;
it does not change the netlist. The machine was replaced during the whole run on
P7, so its results were lost and P8 repeats the flow from a clean build.

Run P8: sign-off pass
---------------------

P8 (commit 5c40f5b, ``make views-subnet`` on 10 threads from an empty build)
carries three changes over P6 and P7:

- ``flow/fiord_subnet/macro_place.tcl`` leaves eight rows (2.16 µm) between the
  two SRAMs, inside both row halos, where the marker of P6 stood.
- The RTL assertions of the top, through whose bench the partition is tested,
  are disabled until the reset has acted, by a flag that only they read and that
  synthesis removes. The gate-level runs from random and all-ones starts judged
  random state at the first edge before.
- Legalization after CTS repair retries once in a wider window (needed by the
  top, not by the partition).

Stage times (the Makefile's own lines): synthesis 168 s, floorplan to placement
488 s, clock tree to GDS with the ECO round 4,614 s, views 133 s. The flow's
figures::

    CTS repair:    Inserted 2234 hold buffers; worst slack max 39.05, min 14.38 (ps, estimate)
    Global route:  Total overflow 0 (M2 47.98%, M3 42.64%); repair +0.641 ps, 76 hold buffers
    Detailed route: 21,447 markers after pass 0, 2,094 after pass 1, 0 after pass 6
    ECO round:     eco: 3620 pins over their slew limit, on nets of 114 drivers
                   eco: resized 114 drivers; 0 pins over their slew limit on the old wires
                   eco: rerouting 184 nets; Number of violations = 0
    Views:         slow setup +3.25 ps, hold +14.84 ps; fast hold +5.73 ps; typical hold +10.49 ps

The first whole run on P8 failed only on the four pending rows of P6, each with
nothing left under it (electrical, gatesim, routing, and record, which needs the
others). With those rows removed, ``signoff run signoff/fiord_subnet.toml -j 4
--record`` gave::

    SIGNOFF PASS fiord_subnet: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_func_SS_ns 0.003254   hold_slack_func_FF_ns 0.004648   (shift: +6.16 ns, +4.6 ps)
    clock_latency_ns 0.2788   clock_skew_ns 0.0369   clock_slew_ps 35.6
    placed_cells 83935   cell_area_um2 10402   utilisation_pct 55.7   die 143.958 x 143.958 um
    power_mw 20.65 (macros 8.56)   ir_drop_pct 0.259   drc_violations 0   router_violations 0
    lines_percent 99.93   branches_percent 99.64   mutants 27 of 30 and 17 of 20
    size: 75,066 cells (at most 78,000), buffers and ties aside

The setup and hold slacks are thin (3.3 ps and 4.6 ps). Flat timing across both
levels is the project's own check of the partition's hold once it sits in the
top.

P9: the partition again on the frozen RTL of c2fb75b
----------------------------------------------------

The reciprocal of c2fb75b takes a parameter, and the partition keeps its
six-cycle form, so the partition's logic is that of P8. Its source lines moved,
however, and synthesis came out differently (82,770 cells against 82,799), so
every stage ran again (``make views-subnet`` on 8 threads). The die follows the
synthesized area: 143.938 µm square against P8's 143.958.

Placement read WNS −112.9 ps on the estimate (P8: −76.4), again on the
reciprocal's fourth stage (``sum_3`` to ``sum_4``, logic depth 29 to 32). The tree's
repair met it::

    CTS repair:    Inserted 2173 hold buffers; worst slack max 39.29, min 14.99 (ps, estimate)
    Global route:  Total overflow 0; 80 hold buffers
    Detailed route: 0 violations

The ECO round stopped on its first try::

    eco: 3646 pins over their slew limit, on nets of 116 drivers
    Error: eco.tcl, 91 eco: no stronger cell for BUFx24_ASAP7_75t_L (place13650)

One driver was already the strongest buffer. The ECO now splits the loads of
such a driver, with a BUFx12f taking the farther half, and takes drive strengths
up to 24 for the others. The route and the ECO are now stages of their own
(``route-subnet`` keeps the routed database, its extraction and the router's
report, and ``eco-subnet`` starts from those copies). The route stage had
finished under ``make`` with inputs that the split leaves unchanged, so its
stamp and its kept copies were written by hand with the Makefile's own hash and
copy commands, and ``make views-subnet`` then ran the ECO stage and the views::

    eco: resized 115 drivers and split the loads of 1; 11 pins over their slew limit on the old wires
    eco: rerouting 189 nets; Number of violations = 0
    eco-subnet: done in 1273 s
    Views:         slow setup +11.54 ps; fast hold +8.58 ps; typical hold +14.69 ps

``signoff run signoff/fiord_subnet.toml -j 4 --record``::

    SIGNOFF PASS fiord_subnet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns 0.035234   hold_slack_func_FF_ns 0.007194   (shift: +6.19 ns, +7.2 ps)
    clock_latency_ns 0.2763   clock_skew_ns 0.0522   clock_slew_ps 34.3
    placed_cells 84232   cell_area_um2 10434   utilisation_pct 55.9   die 143.938 x 143.938 um
    power_mw 20.81 (macros 8.56)   ir_drop_pct 0.259   drc_violations 0   router_violations 0
    lines_percent 99.93   branches_percent 99.64   mutants 27 of 30 and 17 of 20
    size: 75,035 cells, buffers and ties aside; 160,000 planned

Note: the bench, coverage and mutant checks of this run read a testbench that
was being extended at the time (its hash in the run's report matches neither
c2fb75b nor the later commit), so those three items were run again on the
committed testbench of 8bee5d6 (``signoff run signoff/fiord_subnet.toml --only
bench,coverage,mutants -j 3``, in a folder of its own)::

    PASS  bench        11 of 11 items passed
    PASS  coverage     lines 99.927 % (1372 of 1373), branches 99.64 % (554 of 556)
    PASS  mutants      29 of 30 caught (1 others proved equivalent); control 18 of 20

The layout checks do not read the testbench.

P10: the partition from an empty build folder
---------------------------------------------

Commit 3ed53fa, whose partition flow is that of P9, built by ``make
views-subnet`` on 8 threads from an empty build folder, every stage under
``make``. Stage times: synthesis 161 s, placement 465 s, clock tree to GDS
3,602 s (tree 8.8 minutes, global route 5.4, detailed route 42.4), ECO round
1,389 s, views 128 s. The detailed route, pass by pass::

    pass        0       1       2      3     4    5    6
    violations  21,354  2,073   1,463  27    2    2    0
    minutes     11.9    13.0    8.9    3.6   0.2  0    0.7

Two thirds of the first pass's violations are on M2 (end-of-line keep-out 5,961,
re-checks 4,510, shorts 2,001, end-of-line 1,071, spacing 501), the layer that
reaches the cells' pins; its peak memory was 24.6 GB. The ECO round's reroute
of 189 nets ran the router's passes over the whole block again (3,045, then
152, 4 and 0 violations).

The layout reproduces P9 exactly: every figure of the sign-off run below equals
P9's. ``signoff run signoff/fiord_subnet.toml -j 2 --record`` (from a clean
checkout of 3ed53fa, 82 minutes)::

    SIGNOFF FAIL fiord_subnet (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  rtl          5 of 6 items passed
          fail registers: 2 of 8417 registers' next states differ from the RTL: u_lanes.g_lane[0].issue_a[31], u_lanes.g_lane[0].u_fma.valid_1
          note: 3 registers of the RTL have no partner: u_lanes.g_lane[0].issue_valid, u_lanes.slots[129], u_sequencer.g_pipe_one.a_slots[129]
          note: every difference comes through those registers
    setup +35.234 ps, hold +7.194 ps, IR drop 0.259%, power 20.81 mW, 84,232 placed cells, DRC 0 and 0

The lock item was not applicable because the clean checkout stood outside the
workspace that holds the lock; the same check passes in the working checkout.
The ``rtl`` check is the sign-off command's comparison of the final netlist with
the RTL, register by register, which P9 passed under an earlier version of the
command. Synthesis merged three registers with others of equal next state (the
lane's issue flag is the valid bit of its tag register, ``issue_valid <=
beat_valid && op.valid`` in both), so the netlist has no register of their
names. They are now listed under ``[[retimed]]`` in the partition's sign-off
configuration, as the command's own note proposes. The mutant item of this run
read the testbench of 3ed53fa, on which mutants 26 and 108 still survived; the
bench of 24f1b68 catches both (30 of 30 and 19 of 20).

With the three registers listed as retimed (2391aaf), ``signoff run
signoff/fiord_subnet.toml --only rtl`` passed (7 of 7; one compare point,
``u_lanes.u_recip.sum_3[32]``, rests on 20,000 random cycles). The whole run
again at 4b80a61 (P10b, 3 cores, 54 minutes, now with the bench of 24f1b68)::

    SIGNOFF FAIL fiord_subnet (not signed off): 27 passed; failed: rtl
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row fiord_subnet:rtl: remove the row
    PASS  mutants      2 of 2 items passed  (survivor 91 only)

Every item of the design passed; the one failure was the project's own pending
row, which still said that ``rtl`` would fail. The row is removed, and the whole
run was made again on that commit (P10c).

P10c, the whole run at 603c2ed (4 cores, 42 minutes)::

    SIGNOFF PASS fiord_subnet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup +35.234 ps   hold +7.194 ps   IR drop 0.259%   power 20.81 mW   84,232 placed cells   DRC 0
    lines 99.93%   branches 99.64%   mutants 30 of 30, control 19 of 20 (survivor 91)   bench 32.5 s
