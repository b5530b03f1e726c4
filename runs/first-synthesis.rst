First synthesis and the lane count
==================================

Runs P1, P2 and T1 took the first complete RTL through the restricted cell view
and the flow's synthesis (empty adder map, ``-noabc``, LVT first and SLVT kept out
of mapping), and the partition on through scan replacement and placement.

Sizes
-----

The partition came out at 3.6 times its planned size and the top at 3.8 times::

    97353 1.17E+04 cells          (fiord_subnet, synth_stat.txt, two lanes)
    71385 1.05E+05 cells          (fiord_slv, synth_stat.txt, partitions as black boxes)

The flow's per-module statistics put the bulk of the partition in its arithmetic:
two fused multiply-add lanes of about 9,000 cells each, the reciprocal at about
13,500 (four multipliers), the lanes' operand logic at 16,700, four register
files of about 3,000 and the sequencer's two word queues of about 5,900 each. In
the top, the Schur unit's flop store with its three 44-way read multiplexers is
about 13,600 cells and its intake adder, a whole fused multiply-add, about 9,000.

The same synthesis with one lane (``LANES`` = 1, run in a scratch copy of the
same commit) gave::

    79448 9.88E+03 cells          (fiord_subnet, one lane)

One lane is the nearer of the two to the planned 26,000, so ``LANES`` is 1. The
bench then measured 632 cycles on the ring map and 732 on the star map, against
397 and 415 with two lanes, all seven runs passing bit-exactly in both.

Placement of the first RTL
--------------------------

P1 and P2 placed the two-lane partition at 53.0% utilization on a 153.4 µm die
(the planned 90 µm tile cannot hold it) with 0.0% SLVT. Placed WNS was −35.3 ps
and then −48.7 ps after the RTL gained its final sequencer, within the −62 ps aim.
The worst paths of P2::

    -43.0  30  u_links/member[7] -> u_sequencer/u_interior_queue/entries[216]/D
    -47.4  33  u_lanes/u_recip/sum_3[0] -> u_lanes/u_recip/sum_4[40]/D
    -48.7  30  event_active[40] -> u_conditioning/flags[2]/D

P2 also showed 24 scan chains of 368 flops against the 250-flop limit, which set
the chain count to 40 at each level.

What was not checked
--------------------

No hold, routing or sign-off timing was run. The top was not placed.
