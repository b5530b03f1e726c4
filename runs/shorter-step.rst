Shorter step
============

With two lanes the bench measured 397 cycles on the ring map and 415 on the star
map, against the 400-cycle goal, while the schedule model put the ideal at 347
and 367. A traced step showed where the RTL lost the difference: the Schur lane
waited for every Z word before its first pivot, the star hub's Z words left late
because c and d were formed in node order, the hub's sweep could not start until
about cycle 140 and ended near 300, and the voltage words waited for every
correction of their partition.

Fix
---

- The Schur lane starts as soon as ``A[0,0]`` is final, and a clock gate stops the
  whole lane while it needs an entry that is not final yet, so the generated
  program and its forwarding distances stay as they were.
- Rows p and q are read with the boundary words first, c and d are formed for the
  boundary nodes first, and Z waits only for those values.
- The sweep takes lane slots ahead of the boundary rows of w.
- A partition with more than two links sends its Z words as the first link's row,
  then the diagonal, then the rest.
- Each voltage word leaves once its own last correction is readable.

Every unit bench and every sign-off bench run passed after each change, and the
arithmetic is unchanged (bit-exact against the reference model).

Result
------

Bench, default seed, ``solve_cycles``::

    FIGURE solve_cycles 371      (workload, two lanes)
    FIGURE solve_cycles 367      (star, two lanes)
    FIGURE solve_cycles 620      (workload, one lane)
    FIGURE solve_cycles 722      (star, one lane)

.. list-table::
   :header-rows: 1

   * - Map
     - Two lanes before
     - Two lanes after
     - One lane before
     - One lane after
   * - Ring
     - 397
     - 371
     - 632
     - 620
   * - Star
     - 415
     - 367
     - 732
     - 722

Over seeds 1 to 8 with two lanes the ring took 365 to 380 cycles and the star 367
to 378. Two lanes therefore meet the 400-cycle goal on every seed tried, and one
lane, which the design uses, stays inside the 800-cycle step.

The changes cost area and placed timing. P5 placed the partition at 79,402 cells
(from 78,096) with WNS −49.2 ps and TNS −23.8 ns (from −33.8 ps and −0.86 ns),
within the −62 ps aim. Its worst paths now start at the event word's ground flag
and end in the sequencer's word queues, 28 to 30 levels::

    -49.2  30  event_active[40]$_SDFFE_PN0P_/CLK -> u_sequencer/u_boundary_queue/entries[1]$_SDFFE_PN0P_/D
    -47.8  31  u_lanes/u_recip/carry_1[6]$_SDFF_PN0_/CLK -> u_lanes/u_recip/carry_2[24]$_SDFF_PN0_/D

The top's own cells rose from 78,959 to 83,546 (T3), mostly in the Schur unit's
lane gating and the partition ports. Hold, routing and the clock tree were not
run. The event word is registered when the step starts, so the ground-flag
paths can be cut by decoding the flag one cycle earlier, which is the next fix.
