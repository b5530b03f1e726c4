Register crossing and the core reset
====================================

Cause
-----

Up to 1738183 the APB half of the register crossing followed ``rst_n`` with a
reset synchronizer of its own on ``pclk``, whose output fell at once with the
pin. That asynchronous edge fed, as plain data, the next state of ``state_q``,
``req``, ``access_done``, ``access_error`` and ``access_rdata``, and went
through gates alone onto ``apb_pslverr``. The flops of one ``pclk`` edge could
therefore take different sides of the fall. With ``req`` holding 1 while
``state_q`` aborted the access, the write ended with ``apb_pslverr``, the core
carried it out once it left reset, and then held ``ack`` high while the APB half
waited for it to fall, so every later access waited for ``apb_pready`` until
``presetn``.

Fix
---

0e25eb2 feeds the ``rst_n`` pin into the APB half's two-stage synchronizer
``u_cross_apb.u_sync`` beside ``ack``, so the state machine and
``apb_pslverr`` see the fall on one edge (the second or third ``pclk`` edge
after it) and the release two or three edges after the rise, as before. ``req``
is low in every state but ``WAIT``.

A probe of the top bench on 0e25eb2 then showed what the old abort had hidden.
It swept the fall of ``rst_n`` over a ``DRIFT_LIMIT`` read in 0.25 ns steps (480
reads). An acknowledge that the APB half had synchronized before the reset
could still end the read after the core reset had cleared ``ack_tag``,
``ack_rdata`` and ``ack_error``. A read with tag 0 then matched the cleared tag
and ended without ``apb_pslverr``, reading 0 (34 of the 480 reads). The cleared
tag also changed under the APB half's comparison, the same split of one edge.
743635b passes ``ack_tag`` through ``u_sync`` beside ``ack`` (the core sets it
two ``clk`` cycles before it raises ``ack``), and leaves ``ack_rdata`` and
``ack_error`` without a reset, so they change only when the core's next access
ends. On 743635b the same probe gave 280 reads without ``apb_pslverr``, each
with the register's value, and 200 with it.

Tests
-----

``make cross-test`` (in ``make ci``) runs the crossing bench
(``tests/cross``: the four crossing modules and a stand-in core register file
in Icarus, ten seeds, writes and reads, the fall of ``rst_n`` swept over every
``pclk`` cycle, the split of one edge injected by force) on the RTL and on four
cases that must fail.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Result of the bench
   * - 1738183 (APB half kept as ``tests/cases/cross_apb_unsynchronized.sv``)
     - FAIL on all ten seeds: with ``req`` held across the edge, the core carries
       the aborted write out after its reset (``core-write``, ``reset-value``)
       and the next read gets no ``apb_pready`` in 64 ``pclk`` cycles
       (``next-access``); also ``req-wait``, ``tag-stable``
   * - 0e25eb2 (both halves, ``cross_apb_unsynchronized_tag.sv`` and
       ``cross_core_result_reset.sv``)
     - FAIL on all ten seeds: tag-0 reads end without ``apb_pslverr`` and return
       0 (``read-kept``, 89 times), the tag match changes between edges
       (``tag-stable``)
   * - 0e25eb2's core half alone
     - FAIL: ``read-kept`` with both tags (175 times)
   * - 0e25eb2's APB half alone
     - FAIL: ``tag-stable``
   * - 743635b
     - PASS, 25 s: 1,752 reads with each tag; the latest write to end without
       ``apb_pslverr`` ended on the second ``pclk`` edge after the fall, the
       third with the synchronizer's first stage held

The bench cannot make flops disagree on an asynchronous compare, so
``tag-stable`` checks the structure (the APB half's tag match is stable between
edges while it waits with ``ack_s`` high) rather than a split decision. Reads
that end with ``apb_pslverr`` are not checked for their data.

Checks on 743635b
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (top, -j 4,
       at 527235c)
     - PASS: eight bench runs (solve cycles 621 to 723), lines 99.80% and
       branches 99.38%, mutants 30 of 30 and 19 of 20 (survivor 93, as before)
   * - ``signoff run --only crossings`` on the top's floorplan netlist (a copy
       of the configuration naming ``build/fiord_slv/floorplan.odb``, with the
       placed partition's views)
     - PASS, 7 of 7: ``rst_n`` into ``u_cross_apb.u_sync.stage_1[2]`` under its
       reset entry, ``ack_tag`` into ``stage_1[1]`` as a synchronizer,
       ``ack_rdata`` and ``ack_error`` qualified
   * - Four-state simulation of the RTL (``tests/xsim/run.sh rtl``)
     - PASS
   * - Top unit bench (``tests/top/run.sh``)
     - PASS

Run C2
------

``make signoff SUBNET_THREADS=8 TOP_THREADS=11 SIGNOFF_JOBS=10
SUBNET_SIGNOFF_JOBS=4 SIGNOFF_MAKE_JOBS=3 FLAT_JOBS=1 SCAN_PARTS=2`` from an
empty build folder at f253684, the partition's stages started first by
``make placed-views-subnet views-subnet`` at 1738183 (no partition input has
changed since). The machine was slower than C1's, by about 1.65 times on
every stage (partition synthesis 239 s against 145, placement 662 s against
404, clock tree to GDS 5,646 s against 3,416, ECO round 2,514 s against 1,527,
views 325 s against 182).

The partition came out as P10 again: 84,232 placed cells, 10,434.3 µm² of
cells, and the whole ``signoff run`` (4,901 s on 4 cores) **SIGNOFF PASS**, 29
checks passed and 5 not applicable, with setup +35.2 ps at SS, hold +7.2 ps at
FF, 26.02 mW, drop 0.26% and drc 0. Its hand-off views (914 s), the RTL's
four-state simulation and the scan flush passed beside the top's flow.

The top at 743635b: synthesis 83,343 cells (C1: 83,437). Placement 2,488 s,
82,978 cells (taps and partitions apart), placed estimate WNS −90.1 ps with
139 violations, the worst in the Schur unit's reciprocal. The tree's repair found 473 hold endpoints and
inserted 874 hold buffers (C1: 890), and left setup +39.5 ps and hold
+13.7 ps on the flow's estimate; global route ended without overflow, and its
repair inserted 74 hold buffers.
Detailed route took 67.4 minutes and was clean after eight passes (22,195 /
2,931 / 2,211 / 63 / 16 / 7 / 7 / 0, peak 27.1 GB; C1: clean after seven);
``route-top`` 7,068 s. ``eco-top`` then read the flow's extraction of that
result and repaired it on the placement's estimate::

    timing_eco: before: hold 1.96 ps, setup 17.29 ps, 368 slew and 2 capacitance misses, 0 late port registers
    timing_eco: after the repair: hold 10.55 ps, setup 17.29 ps, 0 slew and 0 capacitance misses

(T32 before its round: hold −14.82 ps, setup −38.41 ps, 298 slew misses.) C2a
was stopped there, in ``eco-top``'s detailed route, with the partition's and
the top's stages up to ``route-top`` stamped in the build folder.

C2b, resumed at e096f43 with the same command (04:49 UTC; no flow input had
changed since f253684): every stage up to ``route-top`` kept by its inputs'
hashes. ``eco-top`` 3,878 s: the router's report had no violation; the timing
round sized six drivers and added five buffers, its slew rounds one more
buffer, and its detailed route of the 43 touched nets was clean after four
passes (1,179 / 79 / 61 / 0, 40.9 minutes, peak 29.4 GB); the clock-slew
round found no register clock pin over 55 ps at TT (worst 44.12 ps).
``eco2-top`` 3,368 s, on the flow's extraction of that result::

    timing_eco: before: hold 9.29 ps, setup 19.64 ps, 2 slew and 0 capacitance misses, 0 late port registers
    timing_eco: after the repair: hold 10.65 ps, setup 19.64 ps, 0 slew and 0 capacitance misses

with two cells changed and their two nets routed again (clean after six
passes: 61 / 28 / 20 / 1 / 1 / 0, 35.4 minutes). The partition's whole ``signoff run`` passed again beside these
(4,297 s on 4 cores, **SIGNOFF PASS**, 29 checks, the same figures as C2a),
with its hand-off views (923 s), the RTL's four-state simulation (313 s), the
scan flush (98 s), the audit and the floorplan check.

The top's whole ``signoff run`` on ``eco2-top``'s layout (``-j 10``) then
failed its electrical check on one pin at FF, in both modes::

    fail capacitance/func/FF: 1 pins over; worst u_schur/u_store/_14206_/Y 23.73 fF (at most 23.04)

Every other check that ended before the run was stopped passed: lock, size,
placement, design, structure, crossings (7 of 7), grid, equiv, bench,
coverage, macros, parasitics, slack (36 of 36: setup +19.07 ps at SS, hold
+11.18 ps at FF), corners, gatesim, power, ir, lvs, mutants, exceptions,
constrained, clocks, sdc, rtl and routing; drc had not ended. Flat timing on
that layout in mode func: setup +19.1 ps at slow; hold inside the partitions
+35.8 / +9.5 ps, across the boundary +29.3 / +15.5 ps, in the top +32.4 /
+11.2 ps (slow / fast); mode shift was not reached.

The pin is the output of a NAND2x1p5 (SLVT) with ten loads: 14.92 fF of wire
and 6.45 to 8.81 fF of pins at FF, 21.38 to 23.73 fF in all (``report_net`` on
the final database with the sign-off command's extraction). The timing ECO had
counted it as no miss: in OpenROAD ``sta::max_capacitance_violation_count``
gave 0, and ``report_check_types -max_capacitance -violators`` listed nothing,
while the same command's worst pin (``-verbose``) was this pin, VIOLATED at
23.729 fF against 23.040. c16e969 adds ``eco3-top``, a third round of the
timing ECO on the sign-off command's own extraction of the second round's
result; 7e61f7d and da54bd5 make ``timing_eco.tcl`` count and mend the
capacitance check's worst pin when it is violated. The first two tries of
``eco3-top`` (c16e969 and 7e61f7d, each 12 minutes) found no miss and kept the
layout, which is how the count was found wrong. At da54bd5 (``make -o
signoff-subnet -o eco2-top`` with ``TOP_THREADS=15``, the copy of the second
round's routed database made by hand, since ``eco2-top`` had run before it kept
it)::

    timing_eco: before: hold 11.10 ps, setup 19.07 ps, 0 slew and 1 capacitance misses, 0 late port registers
    timing_eco: u_schur/u_store/_14206_ NAND2x1p5_ASAP7_75t_SL -> NAND2x2_ASAP7_75t_SL for capacitance
    timing_eco: after the repair: hold 11.10 ps, setup 19.07 ps, 0 slew and 0 capacitance misses

The round's log reads ``1 cells added, resized or moved; wires taken off 0
nets``: the resized cell's three nets had no wire left by then. Its detailed
route was clean after six passes (62 / 27 / 27 / 1 / 1 / 0, 27.5 minutes, peak
30.8 GB), and the script's test found every net routed; with fill, final report
and GDS ``eco3-top`` took 3,403 s.

The invocation then ran the top's sign-off and own checks side by side
(``make -k -j 3``, the sign-off run on 12 cores):

- ``layout-top``, then the top's whole ``signoff run`` (4,491 s, its drc
  ending at 4,471 s): **SIGNOFF FAIL fiord_slv: 29 passed; failed: record**
  (frozen, antenna, rebuilt and faults not applicable). Electrical passed (13
  of 13), crossings 7 of 7, equiv, drc 0 (on 480 of the die's 2,397 windows,
  by its note), lvs. Setup +19.11 ps (SS, func), hold +11.18 ps (FF; +26.71 ps
  at SS), drop 1.28%, power 225.35 mW (208.13 mW of it the partitions),
  clock-pin slew 44.11 ps, port skew 44.0 ps, 85,993 placed cells, cell area
  11,025.1 µm², 83,335 cells after synthesis, router markers 0. The record
  check failed on one figure::

      fail excepted_endpoints: 356, recorded as 372 (within 0.02)

  runs/signoff.csv holds T32b's figures, of the RTL before the register
  crossing changed. Which endpoints left the exceptions was not read. The
  other 17 figures were within 2%.
- flat timing (one job, 3,646 s): **PASS** in both modes at both corners,
  setup +19.1 ps (slow, func), hold inside the partitions +35.8 / +9.5 ps,
  across the boundary +29.5 / +15.2 ps, in the top +32.6 / +11.2 ps (slow /
  fast; the same in shift);
- four-state gate simulation (428 s), audit (0 banned, SLVT 899 of 85,993
  instances, 1.05%), floorplan check, bump feed points, clock-pin slew (at most
  46.98 / 32.01 / 24.41 ps against 60 / 50 / 40 ps, and the low-budget case
  failed as it must), the scan flush (791 s, 360 chains, 0 failing) and the
  top's hand-off views (1,048 s): PASS.

runs/c2-signoff-excerpt.txt has both levels' check tables and the verdicts.

``eco-top`` and ``eco2-top`` ran with ``timing_eco.tcl`` as it stood at
e096f43; their stamps no longer match the script, so the next ``make
signoff`` runs both rounds again before ``eco3-top``.

Record and release runs
-----------------------

On the same layouts, with no flow or design input changed since da54bd5:

- The partition's ``signoff run --release`` (0bea8d0, 4 cores, 3,929
  s): **SIGNOFF PASS fiord_subnet: 29 passed** (frozen, antenna, rebuilt,
  levels and faults not applicable), its record check 17 of 17 within 2%.
- The top's whole ``signoff run --record`` (0bea8d0, 11 cores, 4,931 s) ran
  beside it. It wrote the top's 16 figures into runs/signoff.csv, but ended
  **SIGNOFF FAIL** on levels (``fiord_subnet: no run of its own has judged
  this GDS``) and read the power as 17.22 mW, the top's cells alone: the
  partition's run empties its report folder when it starts, and the top's run
  reads the partition's report for both. Every other check passed, with the
  figures of C2b's run (setup +19.11 ps at SS, hold +11.18 ps at FF, drc 0).
  ``make signoff`` starts the top's run only after the partition's has ended.
- ``signoff run --only power --record`` of the top (533 s, the partition's
  report in place) renewed the power figure alone: 225.35 mW, each partition
  counted at its own run's 26.02 mW. 5a4ceff commits the renewed record:
  excepted endpoints 356 (372 before), cell area 11,025.1 µm² (11,071.1),
  setup +19.11 ps (+18.66), hold +11.18 ps (+5.37), 83,335 cells after
  synthesis (83,437), timed endpoints 39,514 (39,512), wire 758,384 µm
  (762,860), power 225.35 mW (225.61). Which endpoints left the exceptions
  was not compared one by one.
- The top's ``signoff run --release`` (5a4ceff, 15 cores, 3,780 s):
  **SIGNOFF PASS fiord_slv: 30 passed** (frozen, antenna,
  rebuilt and faults not applicable), its record check 18 of 18 within 2%,
  drc 0 on 480 of the die's 2,397 windows by its note, the slack, electrical,
  crossings, equiv and levels checks passed, with the figures above.
- The cell-list audit of both levels' synthesized and final netlists and
  routed databases again (``scripts/audit_cells.tcl``, 0bea8d0): 0 banned
  masters in each; SLVT 2,244 of 84,232 instances in the partition (2.66%)
  and 899 of 85,993 in the top (1.05%).

runs/release-1.0.txt has the check tables of both release runs and the audit
lines.

.. image:: fiord_slv-c2-placed.png

The top's placement in C2 (``flow/scripts/layout_image.tcl``): the eight
partitions dark grey, the top's cells light grey in the centre tile and the
channels, the step sequencer (``u_sequencer``) green, scan ports red and the
other ports black.
