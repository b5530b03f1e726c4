Partition placement with one lane
=================================

P3 placed the one-lane partition (``LANES`` = 1, 40 scan chains, reset and
``up_ready`` registered at their pins) and missed the −62 ps aim by 2.4 ps::

    Cells (taps and macros apart): 77787
    Die: 142.57 x 142.57 um
    Utilization (cells, taps and macros over the core): 53.1%
    WNS: -64.4 ps
    TNS: -28222.0 ps
    Setup violations: 669
         -64.4  32  u_links/node[9]$_SDFFE_PN0P_/CLK -> u_sequencer/u_interior_queue/entries[150]$_SDFFE_PN0P_/D

Diagnosis
---------

The failing paths all started at the link table's node registers and ran through
the combinational decode of the boundary-node mask and the member list into the
sequencer's interior queue, 32 logic levels. The link table only changes while
no step runs, so the decode needs no same-cycle path.

Fix
---

``subnet_link_table`` now registers the decoded list, its count and the boundary
mask (commit 8dea0f2). The partition's unit bench passed unchanged afterwards
(ring 588, star 726 cycles at the partition).

Result
------

P4::

    Cells (taps and macros apart): 78096
    Die: 143.30 x 143.30 um
    Utilization (cells, taps and macros over the core): 52.8%
    WNS: -33.8 ps
    TNS: -859.3 ps
    Setup violations: 59
         -33.8  32  u_lanes/u_recip/carry_3[0]$_SDFF_PN0_/CLK -> u_lanes/u_recip/sum_4[32]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - WNS (ps)
     - −64.4
     - −33.8
   * - TNS (ns)
     - −28.22
     - −0.86
   * - Failing endpoints
     - 669
     - 59
   * - Cells
     - 77,787
     - 78,096

The worst path is now the reciprocal's fourth stage: the 33-bit sum of the third
stage's carry-save pair feeds the 26 × 21 multiplier tree in the same cycle. The
slack is within the aim, so the stage was left as it is. Splitting it would add a
cycle to the reciprocal, which the Schur unit's 12-cycle pivot recurrence
cannot spare.

What was not checked
--------------------

Hold, the fast corner, the clock tree and routing were not run. Timing uses ideal
clocks.
