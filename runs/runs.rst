Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Up to placement they come
from the flow's placed report (``flow/scripts/report_placed.tcl``) on the
functional constraints, with scan flops and clock gates in the netlist, and rest
on the SRAM's typical-only timing view with a 10% derate, so they are estimates.
For routed runs, WNS, TNS and hold (FF, 0.77 V, 0 C) come from the whole
``signoff run`` on the final layout, with its own extraction; overflow is the
flow's global route and DRC is the sign-off DRC count, with the router's own
markers after the plus sign. Hold, overflow and DRC are not measured before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (µm²)
   * - P1
     - after 0301df4 [#wt]_
     - ``fiord_subnet``
     - 2
     - placement
     - −35.3
     - −5.40
     - not run
     - not run
     - not run
     - 93,721
     - 11,408
   * - P2
     - after f0cbee2 [#wt]_
     - ``fiord_subnet``
     - 2
     - placement
     - −48.7
     - −7.90
     - not run
     - not run
     - not run
     - 93,486
     - 11,395
   * - P3
     - 348b219
     - ``fiord_subnet``
     - 1
     - placement
     - −64.4
     - −28.22
     - not run
     - not run
     - not run
     - 77,787
     - 9,740
   * - P4
     - 8dea0f2
     - ``fiord_subnet``
     - 1
     - placement
     - −33.8
     - −0.86
     - not run
     - not run
     - not run
     - 78,096
     - 9,787
   * - T1
     - after f0cbee2 [#wt]_
     - ``fiord_slv``
     - 2
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 71,385
     - not read
   * - T2
     - ff4f6cf
     - ``fiord_slv``
     - 1
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 78,959
     - 9,460
   * - P5
     - 61fd388
     - ``fiord_subnet``
     - 1
     - placement
     - −49.2
     - −23.81
     - not run
     - not run
     - not run
     - 79,402
     - 9,916
   * - T3
     - 61fd388
     - ``fiord_slv``
     - 1
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 83,546
     - not read
   * - P6
     - c1d2726
     - ``fiord_subnet``
     - 1
     - GDS
     - +12.1
     - 0
     - +6.2
     - 0
     - 0 + 1
     - 83,896
     - 10,402
   * - P7
     - a09ef03
     - ``fiord_subnet``
     - 1
     - ECO on P6, GDS
     - not run [#lost]_
     - not run
     - not run
     - 0
     - not run + 1
     - not read
     - not read
   * - P8
     - 5c40f5b
     - ``fiord_subnet``
     - 1
     - GDS, SIGNOFF PASS
     - +3.3
     - 0
     - +4.6
     - 0
     - 0 + 0
     - 83,935
     - 10,402
   * - T6
     - 5c40f5b
     - ``fiord_slv``
     - 1
     - global route (stopped)
     - −80.4 [#est]_
     - −8.19
     - +14.9 [#est]_
     - 3,607
     - not run
     - 83,915
     - 10,873
   * - T7
     - f00ad25
     - ``fiord_slv``
     - 1
     - placement (failed)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - not read
   * - T8
     - adfa92a
     - ``fiord_slv``
     - 1
     - CTS repair (failed)
     - −99.4 [#est]_
     - −6.94
     - −77.4 [#est]_
     - not run
     - not run
     - 83,291
     - 10,842
   * - T9
     - 0529599
     - ``fiord_slv``
     - 1
     - CTS legalization (failed)
     - −173.3 [#est]_
     - −10.01
     - +15.0 [#est]_
     - not run
     - not run
     - 83,178
     - 10,834
   * - T10
     - 15c4801
     - ``fiord_slv``
     - 1
     - global route (repair failed)
     - −151.4 [#est]_
     - not read
     - +14.9 [#est]_
     - 0
     - not run
     - 83,178
     - 10,834
   * - P9
     - 5d81104
     - ``fiord_subnet``
     - 1
     - GDS, SIGNOFF PASS
     - +35.2
     - 0
     - +7.2
     - 0
     - 0 + 0
     - 84,232
     - 10,434
   * - T11
     - c2fb75b [#wt]_
     - ``fiord_slv``
     - 1
     - clock tree (legalization failed)
     - −70.8 [#est]_
     - −4.89 [#est]_
     - not reached
     - not run
     - not run
     - 82,931
     - 10,935
   * - T12
     - 5d81104
     - ``fiord_slv``
     - 1
     - detailed route (stopped)
     - −91.9 [#grt]_
     - not read
     - −138.1 [#grt]_
     - 0
     - not run
     - 82,931
     - 10,935
   * - T13
     - 10007a3 [#hand]_
     - ``fiord_slv``
     - 1
     - detailed route
     - +1.0 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - not run
     - 82,931
     - 10,935
   * - P10
     - 3ed53fa
     - ``fiord_subnet``
     - 1
     - GDS; SIGNOFF FAIL on ``rtl`` alone (see its record)
     - +35.2
     - 0
     - +7.2
     - 0
     - 0 + 0
     - 84,232
     - 10,434
   * - P10c
     - 603c2ed
     - ``fiord_subnet``
     - 1
     - GDS, SIGNOFF PASS (P10's layout)
     - +35.2
     - 0
     - +7.2
     - 0
     - 0 + 0
     - 84,232
     - 10,434
   * - P10d
     - 67c5881
     - ``fiord_subnet``
     - 1
     - GDS, SIGNOFF PASS (P10's layout, the bench that drives inputs 0.1 ns after the edge; ``--record``)
     - +35.2
     - 0
     - +7.2
     - 0
     - 0 + 0
     - 84,232
     - 10,434
   * - T14
     - 28c8a0c
     - ``fiord_slv``
     - 1
     - global route (failed, congestion)
     - −69.5 [#est]_
     - −4.78 [#est]_
     - +15.0 [#est]_
     - 149
     - not run
     - 83,162
     - 10,974
   * - T15
     - d4dcdd8 [#hand]_
     - ``fiord_slv``
     - 1
     - global route (failed, congestion)
     - −7.8 after the tree's repair (one port, ``scan_out[357]``)
     - not read
     - +14.8 [#est]_
     - 150; 0 with the upper layers at 0.15
     - not run
     - not read
     - not read
   * - T16
     - 2391aaf
     - ``fiord_slv``
     - 1
     - global route (its repair's incremental route failed, GRT-0232)
     - −165.0 [#est]_
     - −10.24 [#est]_
     - +14.5 [#est]_
     - 0, then GRT-0232 after the repair
     - not run
     - 83,268
     - not read
   * - T17
     - 2391aaf [#hand]_
     - ``fiord_slv``
     - 1
     - clock tree (stopped)
     - −222.9 after the tree's repair
     - not read
     - +14.9 [#est]_
     - not run
     - not run
     - not read
     - not read
   * - T18
     - 2391aaf [#hand]_
     - ``fiord_slv``
     - 1
     - global route, then detailed route (see its record)
     - +0.7 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - not run
     - not read
     - not read
   * - T18b
     - ac42cea [#hand]_
     - ``fiord_slv``
     - 1
     - global route on T18's tree with the M2 and M3 reserves
     - +0.03 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - not run
     - not read
     - not read
   * - T19
     - ac42cea
     - ``fiord_slv``
     - 1
     - detailed route (64 passes, 9 violations left), fill; final report stopped on the VSS rail of the south row (PSM-0069), no GDS
     - +0.03 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - 9 router markers, no sign-off run
     - not read
     - not read
   * - T21
     - a4b681b
     - ``fiord_slv``
     - 1
     - global route (make); detailed route killed for memory in its second pass, run again by hand from T21's global route and stopped after eight passes, no GDS
     - +0.36 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - 33 router violations after the eighth pass, no sign-off run
     - not read
     - not read
   * - T23 [#hand]_
     - 40f6247 (working tree)
     - ``fiord_slv``
     - 1
     - the store's 49 gated clocks left out of the tree builder and driven straight by ICGx4, on T21's placement; detailed route 28 passes, 4 violations left (stopped with the session)
     - +0.25 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - 4 router violations; store clock slew 137 ps at TT (estimate), over the kit's 60
     - not read
     - not read
   * - T24 [#hand]_
     - e31deec
     - ``fiord_slv``
     - 1
     - the flow's tree settings of e31deec (store gates with four BUFx6f each) on T21's placement; detailed route in progress, 5 violations after its seventh pass
     - +0.82 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - not finished
     - not read
     - not read
   * - T25
     - 872c522 (make); sign-off run at 9a7ad25
     - ``fiord_slv``
     - 1
     - to GDS under ``make``: detailed route clean after its seventh pass; first whole sign-off run: SIGNOFF FAIL (equiv, rtl, gatesim, power, ir: the scan re-stitch fault; clocks: store clock slew; electrical; slack: hold; structure, crossings, record)
     - +12.6 (sign-off, SS)
     - not read
     - −31.6 ps (sign-off, SS)
     - 0
     - 0 router violations; sign-off drc and lvs passed
     - 85,754 placed (sign-off)
     - 11,003.2 (sign-off)
   * - T26
     - 8e520a2 (route-top), ddf9bf2 (eco-top and sign-off run)
     - ``fiord_slv``
     - 1
     - to GDS under ``make`` with the timing ECO; whole sign-off run: SIGNOFF FAIL, 23 passed (equiv, slack, drc, lvs among them); gatesim, clocks, electrical and rtl failed (rtl passed alone with the retimed list), power and ir not run
     - +21.3 (sign-off, SS)
     - 0
     - +10.3 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs passed
     - 85,695 placed (sign-off)
     - 10,992.4 (sign-off)
   * - T27
     - 894bd2b (route-top), 67c5881 (eco-top and sign-off run)
     - ``fiord_slv``
     - 1
     - to GDS under ``make`` (channels 11.9 µm, scan port buffers kept, far clock sinks buffered; the timing ECO with the port-skew mend); whole sign-off run: SIGNOFF OPEN, 28 passed (gatesim, power, clocks, electrical, equiv, rtl, mutants, slack, drc, lvs among them); ir open (5.10% VDD, 3.41% VSS against 1.5%)
     - +13.2 (sign-off, SS)
     - 0
     - +10.2 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs passed
     - 85,649 placed (sign-off)
     - 10,994.7 (sign-off)
   * - T28
     - 1c33627 (place-top), e47d630 (route-top, eco-top and the sign-off run)
     - ``fiord_slv``
     - 1
     - to GDS under ``make`` (M7 pairs every 5.4 µm, two 2.0 µm M8 straps and one 8 µm M9 strap a net, every partition clock pin buffered); whole sign-off run: SIGNOFF FAIL, 26 passed (ir at 0.86% VDD and 1.07% VSS, gatesim, power, electrical, slack, lvs among them); drc failed (M9.W.5: M9 over 2.0 µm), clocks failed (two pins 60.99 ps at TT), ir's pending row to remove
     - +22.0 (sign-off, SS)
     - 0
     - +12.2 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc: 40 markers of M9.W.5; lvs passed
     - 85,581 placed (final database)
     - 10,987.1 (sign-off)
   * - T28b
     - 6b25b05
     - ``fiord_slv``
     - 1
     - T28 with ``eco-top`` again, its new clock-pin slew pass swapping one group buffer from L to SL; ``signoff run --only clocks``: passed (58.58 ps at most)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 85,581
     - not read
   * - T29
     - 6b25b05, 0f797cc
     - ``fiord_slv``
     - 1
     - ``make eco-top`` from placement with the DRC-clean M9 grid; stopped at global route (GRT-0116: 20 overflows on M4 and M6 in the pocket between the keep-out and ``u_subnet_7``, where placement stacked scan port buffers)
     - not read
     - not read
     - not read
     - 20
     - not routed
     - not read
     - not read
   * - T30
     - d38b2ad
     - ``fiord_slv``
     - 1
     - to the timing ECO under ``make`` (those scan ports on the west edge above the keep-out, no rows in the pocket, two partitions' clocks one buffer later); routed setup missed (−44.3 ps on the flow's extraction, a Schur path), two delay nets' parasitics lost to a name clash; stopped in ``eco-top``
     - −44.3 (flow's extraction)
     - not read
     - +11.7 ps (flow's extraction)
     - 0
     - 0 router violations
     - not read
     - not read
   * - T31
     - 3915d60
     - ``fiord_slv``
     - 1
     - to GDS under ``make`` on T30's placement, the timing ECO with its setup repair; whole sign-off run: **SIGNOFF PASS**, 29 checks; flat timing func at slow: one crossing hold miss (−11.6 ps)
     - +14.0 (sign-off, SS)
     - 0
     - +0.3 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 86,200 placed
     - 11,039.3 (sign-off)
   * - T32
     - 9f6bc92
     - ``fiord_slv``
     - 1
     - to GDS under ``make`` on the corrected partition views (placement, route, ECO); whole sign-off run: failed electrical only (4 pins over the slew limit, 490.1 ps at SS on a 168 µm wire behind a BUFx2 that the ECO added)
     - +18.6 (sign-off, SS)
     - 0
     - +5.9 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - not read
     - 11,070.6 (sign-off)
   * - T32b
     - f72fbd3
     - ``fiord_slv``
     - 1
     - a second round of ``eco-top`` on T32's ECO'd database, slew mended again on the legalized placement; whole sign-off run: **SIGNOFF PASS**, 29 checks; flat timing passed in both modes at both corners
     - +18.7 (sign-off, SS)
     - 0
     - +5.4 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 86,637 placed
     - 11,071.1 (sign-off)
   * - C1
     - 8628eee to 080049a
     - ``fiord_subnet``
     - 1
     - ``make signoff`` from an empty build folder: the partition rebuilt to GDS (P10's layout again, its views byte-identical); whole sign-off run **SIGNOFF PASS**, and ``signoff run --release`` **SIGNOFF PASS**, 29 checks
     - +35.2 (sign-off, SS)
     - 0
     - +7.2 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 84,232 placed
     - 10,434.3 (sign-off)
   * - C1
     - 8628eee to 080049a
     - ``fiord_slv``
     - 1
     - the same run, in four invocations with the flow mended between them (synthesis waiting for the partition's views, the ECO's router report test, the slew pass, ``eco2-top``); whole sign-off run **SIGNOFF PASS**, 30 checks; own checks passed, the scan flush after a second start (the first stopped by the kernel for memory)
     - +18.7 (sign-off, SS)
     - 0
     - +4.6 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 86,638 placed
     - 11,071.3 (sign-off)
   * - C2
     - f253684 (stages at 1738183)
     - ``fiord_subnet``
     - 1
     - ``make signoff`` from an empty build folder: the partition rebuilt to P10's layout again; whole sign-off run **SIGNOFF PASS**, 29 checks; ``signoff run --release`` at 0bea8d0 **SIGNOFF PASS**, 29 checks
     - +35.2 (sign-off, SS)
     - 0
     - +7.2 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 84,232 placed
     - 10,434.3 (sign-off)
   * - C2
     - f253684 to da54bd5 (RTL of 743635b)
     - ``fiord_slv``
     - 1
     - the same run in three invocations, the top at the new register crossing: to GDS (detailed route clean after eight passes), three timing ECO rounds (the third, ``eco3-top``, added after the sign-off run on the second round's layout failed electrical on one pin at FF); whole sign-off run **SIGNOFF FAIL**, 29 checks passed, record failed (excepted endpoints 356 against 372 recorded); flat timing and own checks passed; record renewed from this layout and ``signoff run --release`` at 5a4ceff **SIGNOFF PASS**, 30 checks
     - +19.1 (sign-off, SS)
     - 0
     - +11.2 ps (sign-off, FF)
     - 0
     - 0 and 0; lvs passed
     - 85,993 placed
     - 11,025.1 (sign-off)
   * - T22 [#hand]_
     - a4b681b (working tree)
     - ``fiord_slv``
     - 1
     - tree with its drivers padded by four sites, global route, on T21's placement
     - +1.69 [#grt]_
     - not read
     - +15.0 [#grt]_
     - 0
     - not routed
     - not read
     - not read

.. [#wt] Run on the working tree while the RTL was still being written, so the
   commit named is the last one before the run.
.. [#est] Top runs before routing: WNS and TNS from the placed report (placement
   estimate); hold from the flow's CTS repair on the placement estimate, with the
   partitions' final views.
.. [#grt] The flow's repair after global routing, on global routing's parasitics:
   where it ended, before detailed routing. Cells and cell area are those placed.
.. [#hand] Run by hand in a separate work area, not as a ``make`` stage: T13 on
   T12's placement with the setting that the commit named then added; T15 from
   the floorplan on with the settings of the commit named, up to its clock-tree
   step and blockage, before the upper layers' adjustment; T17 from the
   floorplan on with every channel blocked; T18 from the floorplan on with a
   placement density of 0.70, which the next commit took; T18b on T18's tree
   with the global-route hook of the commit named; T22 on T21's placement with the
   tree hook's padding (``FIORD_CLOCK_PAD=4``), which is off by default; T23 and
   T24 on T21's placement with the tree settings that e31deec took, T23 without
   the store's buffers.
.. [#lost] The machine was replaced during the whole run on P7, and its results
   were lost; the flow's own figures of the round are in ``partition-route.rst``.

Records: ``first-synthesis.rst`` (P1, P2, T1 and the lane count),
``partition-placement.rst`` (P3 and P4), ``shorter-step.rst`` (P5 and T3),
``top-floorplan.rst`` (the top's floorplan on T3, through tap cells) and
``partition-route.rst`` (P6 to P10), ``top-route.rst`` (T6 to T32b, and C1) and
``register-crossing.rst`` (the register crossing's mend and C2).
