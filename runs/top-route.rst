Top to GDS
==========

The top runs on the routed partition's views of P8 (``make route-top`` on 10
threads, which places the top first). An earlier attempt, on the views of P7 at
commit 2c3baeb, reached global routing after a clock tree whose repair met setup
with 40 ps of margin and hold with 15 ps (3,747 hold buffers), once
legalization after that repair had been retried in a wider window; the machine
was replaced during its global route and its results were lost.

T6: global-route overflow in the south-west
-------------------------------------------

Commit 5c40f5b. Placement gave WNS −80.4 ps on the estimate (83,915 cells,
die 498.64 × 461.70 µm). CTS repair reached +38.9 ps setup and +14.9 ps hold with
3,293 hold buffers. Global routing then ended with congestion::

    Total          9188195       1480651           16.11%             5 /  4 / 3607
    [WARNING GRT-0115] Global routing finished with congestion.

Every overflowed global-route cell lay within 200 µm of the south-west corner,
3,343 of the 3,459 with no capacity at all, on scan nets. The nets showed why::

    net1267: output1268/A(BUFx2) @(40.986,149.04) u_subnet_7/scan_out[17](fiord_subnet)
    scan_in[306]: input810/A(BUFx2) @(186.624,4.32) PIN scan_in[306] @(91.776,0.0)

The south-west partition (R180) has 36 chain ends on its west edge below
y = 40 µm, against the keep-out, which blocks M1 to M7: no track reached them.
And the flow buffers every port; with no rows under a partition, the buffers of
all 640 partition chain ends landed in the nearest channel or strip, up to
150 µm from both their port and their pin, which drew those nets along the 2.7 µm
south margin. Fix (f00ad25): the strip is the keep-out plus a 2.7 µm routing
margin, so that the partition stands clear of the keep-out, and a hook after
global placement (``flow/fiord_slv/unbuffer_scan.tcl``) joins each partition
chain end straight to its port::

    floorplan: die 501.3 x 461.7 um, aspect 1.09, core from 2.70 um above the south edge
    unbuffer: removed 640 port buffers between top ports and partition pins

The run was stopped in global routing.

T7: a port buffer without a site
--------------------------------

Commit f00ad25. Detailed placement failed on one cell::

    [INFO DPL-0035]  input580
    [ERROR DPL-0036] Detailed placement failed.

``input580`` buffers ``scan_en``, whose pin the pin placer had put on the south
edge under the south-west partition (x = 43.5 µm), out of the legalizer's reach
of any free site. Fix: the scan enable and test mode pins go to the north channel
mouths with the other pins that fan out across the die.

T8: APB clock at the wrong mouth
--------------------------------

Commit adfa92a. Placement gave WNS −99.4 ps (83,291 cells, die 501.34 ×
461.70 µm, core 498.64 × 456.30 µm). CTS repair then stopped::

    0 |       0 |       0 |            0 |    +0.0% | -113.382 | -17978.590 | u_cross_apb/req_address[4]$_SDFFE_PN0P_/SI
    final |       0 |      20 |            0 |    +0.2% | -77.380 | -537.443 | u_cross_apb/req_address[4]$_SDFFE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR DPL-0036] Detailed placement failed.  (36 hold buffers, in the wider window too)

Before the tree the same path met hold by 15 ps (``report_checks -path_delay
min`` on the placed database: a flop's QN straight into the next flop's SI, both
on ``pclk``), so the miss was clock skew. The tree report showed it::

    [INFO CTS-0098] Clock net "pclk"
    [INFO CTS-0099]  Sinks 104
    [INFO CTS-0101]  Average sink wire length 216.93 um

The pin script had split the north pins by count between the two channel
mouths, and with the scan enable added the APB clock fell into the east mouth
(x = 342.6 to 354.6 µm), while 96 of the 98 APB flops sat in the west channel
(x = 175 to 200 µm, y = 400 to 450 µm) by the APB data pins. Fix (this commit's
successor of adfa92a): the APB pins with ``pclk`` and ``presetn`` go to the west
mouth, the top's own scan ports with the scan enable and test mode to the east.

T9: channels full of hold buffers
---------------------------------

Commit 0529599. The APB clock's tree now had an average sink wire of 74 µm
(217 before). Placement gave WNS −173.3 ps on the estimate, on the Schur unit's
reciprocal as before. CTS repair met hold::

    final |       0 |    4676 |            0 |    +0.2% |  15.000 |   0.000 | u_regfile/link_from[8]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 4676 hold buffers.

but legalization then failed on 481 cells, and on 61 of them in the window of
100 × 50 µm. The hold misses before repair (2,853 endpoints, worst −84 ps at
``g_port[2].u_port/dn_data[40]/SI``) were mostly scan hops, a flop's output
straight into its neighbour's scan input, where any clock skew between two
leaves counts in full; their buffers crowd the 12 µm channels where the port
registers sit. Fix (15c4801): a last legalization try that searches up to
300 µm away, which moves only the cells that found no site nearer.

T10: no overflow, and a legalization failure after global route
---------------------------------------------------------------

Commit 15c4801, on the placement of T9 (its inputs unchanged). The
partition's route stage was started again by the change to the clock-tree
script, which both levels share; it was stopped in detailed routing and its
stamp rewritten by hand, since the change adds a fallback that the partition's
legalization never reaches, and the views written again from P8's final
database were byte-identical to P8's.

CTS repair again inserted 4,676 hold buffers. Legalization needed the last
try, and then read::

    [WARNING FLW-0945] cts: detailed placement after repair failed again (DPL-0036); searching up to 300 um away
    worst slack max -151.44
    worst slack min 14.93

Global routing, with the margin beside the keep-out and the chain ends joined
straight to their ports, ended without overflow::

    Total          9363363       1359082           14.51%             0 /  0 /  0   (M7 at 0.92%)

The flow's repair after global routing found 62 slew and 2 capacitance misses,
inserted 100 buffers on 64 nets, and 9 of them found no site::

    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [INFO DPL-0035]  wire27131
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 121 DPL-0036

Diagnosis: the whole-die search of 15c4801 placed the cells that found no
nearer site far from their nets; their long wires are the setup miss of
−151 ps and the slew misses, and the new wire buffers meet the same full
channels. The search over the whole die treats the symptom. The cause is the
number of hold buffers on the scan hops (4,676, most of them between
neighbouring flops on different clock leaves) in channels 12 µm wide. Not yet
tried: ordering each chain along the clock tree's leaves, so that a hop joins
flops of one leaf, and a smaller hold margin on the scan hops alone; either
should be judged at the tree's repair, before routing. The run ended there;
the top has no routed database yet.

Clock skew on the scan hops
---------------------------

Read on T10's database after the tree (``sta`` arrivals at every scan flop's
clock pin, fast corner, placement estimate): 8,942 scan flops on 915 leaves, at
most 5.1 ps apart inside one leaf, and 59 clock-gate groups (5,936 flops on no
gate). Of the 8,902 scan hops, 4,222 joined two flops of one leaf. The others
joined leaves whose clock paths part near the root: the tree for the free
registers and the one through the clock gates split after about 190 ps, and
each continues for about 400 ps (fast corner) before the flops. A hold check
across such a hop sees that whole uncommon part derated by 0.95 and 1.05, less
23.5 ps of reconvergence credit, on top of the groups' own offset (gated flops
20 to 60 ps after the free ones)::

    launch  g_port[3].u_port/entry_data_q[252]/CLK       484.7 (clk_regs tree, early)
    capture u_schur/u_store/g_word[10].stored[12]/CLK    577.5 (gated tree, late)
    clock reconvergence pessimism                        -23.5

Fix (5d81104): ``flow/scripts/scan_order.tcl`` re-stitches each chain group
after the tree, in the tree's depth-first order (a leaf's flops first, by nearest
neighbour, then the branches below), cut into equal segments, each given to the
chain whose ports lie nearest its ends. On T10's database it put 7,995 of the
8,902 hops inside one leaf and left 239 scan inputs under 15 ps of hold slack
(against 2,853 hold endpoints before T10's repair).

T11: trial of the new order, and the partitions' scan inputs
------------------------------------------------------------

Commit c2fb75b with the new order and M7 change in the working tree, on the
partition views of P8 (run by hand in a separate work area, not by ``make``).
Placement, with the split reciprocal, read WNS −70.8 ps rather than −173.3
(T9)::

    -70.8  33  u_schur/u_sequencer/u_gate/u_icg/CLK -> u_schur/u_sequencer/u_recip/carry_4[35]/D

Now the reciprocal's fourth stage binds, as in the partition. A second split
would make the pivot recurrence 13 cycles, over its 12-cycle budget, and the
tree's repair meets it (below), so the RTL stays as it is. The tree and its repair::

    scan order: 8046 of 8973 hops inside one leaf, 65 scan buffers removed
    Found 2359 endpoints with setup violations ... final WNS +40.3 (with 40 ps margin)
    Found 516 endpoints with hold violations.  Inserted 1268 hold buffers.
    Detailed placement failed on the following 407 instances ... (wider window) 48 instances

Of the 1,268 hold buffers, about 975 sat on the partitions' scan inputs, which
the top's scan ports drive straight (for example 199 on ``u_subnet_1``). Those
need about 78 ps (fast corner): the port's data counts from the registers' mean
arrival (492 ps), while the partition's own first flops are clocked about 84 ps
later than that (clock pin at 461 ps and a 101 ps hold time in its fast view).
The buffers went next to the pins, on the die edge, where the 2.7 µm margin had
no rows, and the 48 that failed all belonged to ``u_subnet_3``'s north-edge
scan inputs. Fix (5d81104): the core takes the whole die, so that the margins
hold rows beside both the ports and the pins.

T12: routed, with the west strip's registers clocked late
----------------------------------------------------------

Commit 5d81104, ``make place-top route-top`` on 9 threads, on the views of P9.
Placement: 82,931 cells, WNS −70.8 ps, 144 violations, die 501.28 × 461.70 µm
(the core is the die). The tree and its repair, legalized in the normal window::

    scan order: 8056 of 8973 hops inside one leaf, 60 scan buffers removed
    Found 737 endpoints with hold violations.  Inserted 770 hold buffers.
    max displacement 67.9 u
    worst slack max 6.66
    worst slack min 14.98

Global routing without ``-allow_congestion`` ended without overflow, with M7
now used over the partitions::

    M7             2303410         29093            1.26%             0 /  0 /  0
    Total         10573230       1306474           12.36%             0 /  0 /  0

The flow's repair after global routing then read setup −154.4 ps (37
endpoints, worst ``scan_out[358]``) and hold −201.8 ps, every worst hold
endpoint in ``u_stream_out`` in the west strip, and ended at setup −91.9 ps and
hold −138.1 ps (RSZ-0064, 195 hold buffers). The clock path to the strip shows
the cause::

    clkbuf_6_18_0_clk_regs  (188.8, 240.0)   563.7
    wire21728  BUFx16f      (104.0, 156.3)   683.3   (+119.6)
    clkbuf_leaf_27_clk_regs ( 29.9, 175.5)   778.1   (+94.8)
    u_stream_out/entry_data_q[195]/CLK                778.4   fast corner, placement estimate

The tree's levels stand in a column at x = 188.8 µm, in the channel east of the
west partitions, and the strip's leaves hang from them by wires of 80 to
160 µm, which the tree's own repair buffers after balancing (three long wires,
seven buffers): the strip's registers are clocked about 240 ps after the
others at the fast corner on the estimate, more on global routing's
parasitics. The late clock is also most of ``scan_out[358]``'s setup miss
(launch at 1,104 ps, slow corner). The run went on to detailed routing.

T13: long clock wires buffered while the tree is built
------------------------------------------------------

Trial on T12's placement, by hand in a separate work area with
``CTS_BUF_DISTANCE=60`` (committed in 10007a3), on the views of P9. The tree
builder now puts buffers along its long wires as it builds and balances them;
its repair afterwards still found seven long wires (ten buffers). The tree's
repair and global routing::

    Found 676 endpoints with hold violations.  Inserted 562 hold buffers.
    max displacement 68.9 u
    worst slack max -42.75
    worst slack min 14.96
    M7             2303410         33496            1.45%             0 /  0 /  0
    Total         10573231       1306350           12.36%             0 /  0 /  0
    Found 77 slew violations.  Inserted 136 buffers in 77 nets.
    Found 45 endpoints with setup violations ... -195.839 (u_collector/send_data[18]) ... final 0.987
    Found 358 endpoints with hold violations ... -116.059 (u_subnet_3/scan_in[38]) ... final 15.016
    Inserted 1203 hold buffers.  Total Placement Failures: 0

Setup and hold both met on global routing's parasitics, with every cell
legalized in the normal window. The worst hold endpoints are now the partitions'
inputs (scan inputs from the top's ports, then ``dn_`` and ``link_`` inputs of
``u_subnet_3``), not the strip. The run went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers after the tree
     - Legalization after the tree
     - Setup and hold after global routing's repair (estimate)
   * - T10
     - 4,676
     - needed the 300 µm search
     - not reached
   * - T11
     - 1,268
     - 48 cells without a site
     - not reached
   * - T12
     - 770
     - normal window
     - −91.9 ps and −138.1 ps
   * - T13
     - 562, and 1,203 at global routing
     - normal window
     - +1.0 ps and +15.0 ps

The detailed route of T13 (11 threads) read 32,093 violations after its first
pass, then 6,085, 5,055, 810, 451 and about 376 during the sixth; the session ended while it went on, so T13 has
no routed database yet.

Bench, coverage and mutant checks of the top on the committed testbench of
8bee5d6 (``signoff run signoff/fiord_slv.toml --only bench,coverage,mutants -j 3``,
in a folder of its own)::

    PASS  bench        12 of 12 items passed
    PASS  coverage     lines 99.802 % (2518 of 2523), branches 99.382 % (1125 of 1132)
    PASS  mutants      29 of 30 caught (1 others proved equivalent); control 19 of 20

T14: the collector's send registers, the partitions' clock, and overflow at the west channel
---------------------------------------------------------------------------------------------

Commit 28c8a0c (flow files as in 624fa80), ``make route-top`` on 10 threads,
on the views of P10. Every stage ran under ``make`` from an empty build folder,
except that the placement stamp was rewritten by hand: the placement had run
while the working tree still held two settings of a clock-tree step that was
then taken out again, and placement reads neither.

Placement (10.5 minutes) read WNS −69.5 ps on the estimate, 83,162 cells. Before
this run, a hand trial of the placement had read the collector's worst path::

    g_port[2].u_port/read_q[0] -> ... u_up_router/_85_ -> u_collector select and 8:1 mux (1,050 ps)
      -> u_collector/place16825 (BUFx5, 33.7 fF of wire, 145 ps) -> u_collector/send_data[23]/D   -1.6 ps

The placer had drawn about half of the 72 send registers (x = 17 to 86 µm) toward
their five loads each in the west strip, so the long wire fell inside the select
path ahead of the register. ``flow/fiord_slv/collector_place.tcl`` (after global
placement) moves the send registers and their reset gates back to the median of
the collector's other cells::

    collector: 72 send registers and 61 reset gates moved to (238.16, 169.50), up to 231.7 um
    u_collector/send_data[23]/D                   +133.7 ps (was -1.6)
    u_collector/send_valid -> u_stream_out/...    +421.8 ps (the registers' own paths to the strip)

The worst placed paths are now the Schur unit's reciprocal alone, as in T12.

The tree (9.4 minutes) and its repair::

    scan order: 8060 of 8973 hops inside one leaf, 140 scan buffers removed
    Found 750 endpoints with hold violations.  Inserted 692 hold buffers.
    max displacement 68.0 u
    worst slack max 31.30     worst slack min 14.99      (ps, placement estimate)

Global routing then failed on congestion after its 30 extra iterations
(15.3 minutes)::

    M4             1683122        271505           16.13%             3 /  0 /  7
    M5             1619868        184606           11.40%             0 /  6 / 51
    M7             2303410         28594            1.24%             0 /  5 / 77
    Total         10573226       1338685           12.66%             5 / 11 / 149
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed cell of the last congestion report lay at (172.7, 151.6) µm,
the east end of the channel between the two west partitions, on nets of
``u_stream_in``, ``g_port[0]``, ``g_port[7]`` and ``head_data``. That channel
carries the streams between the west strip and the centre tile, and the layout
picture shows it filled with the stream units' cells along its length and at its
crossing with the channel east of the west partitions; the two partitions' ports
cross it there. Fix: a soft placement blockage over that channel and its
crossing (``flow/fiord_slv/floorplan.tcl``), so that the stream registers stay in
the strip as the floorplan intends and the channel carries wires.

Clock arrival at the partitions
-------------------------------

``flow/scripts/report_clock_arrival.tcl`` reads one corner a session, takes
every register clock pin's arrival on ``clk`` (midway between early and late),
and adds to each partition's clock pin the latency inside the partition, the mean
of the clock tree path arcs of its view (254.9 ps slow, 157.1 ps fast; the
view's own arcs run from 222.3 to 287.5 ps slow and 138.6 to 175.6 ps fast). On
T14's tree (placement estimate)::

                      slow                          fast
    top registers     mean 783.7 (749.0 to 856.8)   mean 490.4 (462.8 to 552.3)
    partition   pin   first flops  from mean        pin   first flops  from mean
    u_subnet_0  492.6  747.5        -36.2           323.4  480.5        -9.9
    u_subnet_1  416.6  671.5       -112.2           294.9  452.1       -38.3
    u_subnet_2  449.7  704.6        -79.2           311.5  468.6       -21.8
    u_subnet_3  484.5  739.4        -44.4           369.9  527.0       +36.6
    u_subnet_4  440.3  695.2        -88.5           294.9  452.0       -38.4
    u_subnet_5  429.6  684.5        -99.2           311.9  469.0       -21.4
    u_subnet_6  467.2  722.1        -61.6           332.6  489.7        -0.6
    u_subnet_7  471.1  726.0        -57.8           336.5  493.6        +3.2

The tree builder splits ``clk`` into a register tree (``clk_regs``) and a tree
for the eight partitions, and balances the two with the partitions' latency from
their views ("Balancing latency for clock clk"), at one corner. The partitions'
branches end in unbuffered wires of up to 140 µm (``u_subnet_5``: from
``clkbuf_leaf_13_clk`` at (312, 181) to its pin at (354, 84)), whose delay does
not scale with the corner as the cells' does. So the partitions come out 36 to
112 ps early at the slow corner and between 38 ps early and 37 ps late at the
fast one, and the spread between the corners is largest where the branch wire is
longest (``u_subnet_3``: −44 ps slow, +37 ps fast). Global routing lengthens
those wires further, which is why T11 and T13 saw the partitions' first flops
late at the fast corner on global routing's parasitics.

Fix (``flow/fiord_slv/partition_clock.tcl``, after the tree): each partition's
clock pin gets a buffer beside it, fed from the free-running tree net whose
driver's arrival, plus the buffer's delay, the wire to it (counted by its length
squared) and the partition's latency, comes nearest the registers' mean at the
fast corner, where hold is checked, with the slow corner counting a tenth; a
partition stays on its own net where no net beats it. On a copy of the tree
(placement estimate) it moved four partitions::

    u_subnet_0  -35.8 / -9.4   ->  +2.2 / +1.0     (slow / fast, ps from the mean)
    u_subnet_1  -111.1 / -37.4 ->  -60.0 / -14.1
    u_subnet_2  -78.0 / -20.8  ->  -60.2 / -14.3
    u_subnet_4  -87.7 / -37.6  ->  -0.7 / +8.2
    u_subnet_3, 5, 6, 7 kept   (u_subnet_3 +37.5 ps at the fast corner remains)

Earlier forms of the step, which hung the pin itself on the best net or tried
three nets each with the parasitics estimated again, either hung partitions on
long wires (+93 to +335 ps) or took 16 to 22 minutes; they were not kept.

T15 and T16: the fixes at global routing, and overflow after the repair
-----------------------------------------------------------------------

T15 was a hand trial from the floorplan through global routing (10 threads, on
the settings of d4dcdd8 before the upper layers' adjustment). With the soft
blockage, the west channel stayed free of cells and clear, but global routing
overflowed again, by 150, at two other places: the crossing where the pin
corners of ``u_subnet_1`` and ``u_subnet_2`` meet the channels (about (190 to
199, 314 to 324) µm), and the north edge at the east channel mouth (341, 456),
where the top's own scan ports stand::

    M5             1619868        165081           10.19%             0 /  7 / 83
    M6             1026285         51037            4.97%             1 /  0 /  9
    M7             2303410         46013            2.00%             0 /  4 / 58
    Total         10573202       1359459           12.86%             1 / 11 / 150

Every overflow of T14 and T15 lay on M5 to M7. Global routing alone of T14's and
of T15's trees with the adjustment of M5 to M7 at 0.15 instead of 0.25 ended
without overflow in both (``Total ... 0 / 0 / 0``, 12.1% and 11.9% used), and
``flow/fiord_slv/fastroute.tcl`` now sets it.

T16 is ``make route-top`` on 11 threads at 2391aaf (synthesis 169 s, placement
653 s, tree 13.1 minutes). Placement read WNS −165.0 ps on the estimate, on the
reciprocal's third stage (logic depth 31; T14 read −69.5 ps on its fourth), and
the tree's repair met it. The partition clock step (partition first flops
against the registers' mean, placement estimate)::

                  slow before -> after      fast before -> after
    u_subnet_0      -49.8  ->   -4.7          -20.7  ->   -5.1     buffered
    u_subnet_1      -83.7  ->   -9.6          -24.2  ->   +9.9     buffered
    u_subnet_2      -37.1  ->  -70.7           +1.0  ->  -24.6     kept (its net changed with u_subnet_1's)
    u_subnet_3     -123.2  -> -123.7          -41.5  ->  -42.0     kept
    u_subnet_4      -97.2  ->   +3.5          -47.2  ->  +11.6     buffered
    u_subnet_5      -91.8  ->  -92.6           -9.9  ->  -10.5     kept
    u_subnet_6      -85.5  ->  -85.5          -17.4  ->  -17.4     kept
    u_subnet_7      -81.6  ->  -81.6          -13.5  ->  -13.5     kept

The fast-corner spread narrowed from −47.2..+1.0 to −42.0..+11.6 ps. The step
judges each partition alone, so moving ``u_subnet_1`` off a net that
``u_subnet_2`` shares moved ``u_subnet_2`` by 26 ps; it should judge the
partitions again after each move.

The tree's repair::

    Found 488 endpoints with hold violations.  Inserted 665 hold buffers.
    worst slack max -49.42     worst slack min 14.48      (ps, placement estimate)

The one setup miss is an idle scan port in ``func``::

    u_stream_out/entry_data_q[13]/CLK     925.7  (west strip, 91 ps after the reference register)
    ... ten buffers over about 500 um ...
    scan_out[352] (north edge, east channel mouth)   -49.42

``flow/scripts/scan_order.tcl`` gives each segment of the tree-ordered chain to
the chain whose ports lie nearest its ends, but every port of chains 320 to 358
stands at the east channel mouth, so a segment that ends in the west strip still
ends 500 µm from its port, against the 560 ps that the functional constraints
give an idle scan output. Not yet fixed: ports for the strip's chains on the
west edge, or a segment order that ends each chain near its port.

Global routing ended without overflow in its first pass (5.9 minutes)::

    Total         11058744       1334798           12.07%             0 /  0 /  0

Its repair then buffered 86 nets for slew (166 buffers), and the incremental
global route of those nets failed::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The run ended there. The hot spots of T14 to T16 are all where two partitions'
pin corners meet a channel crossing or where the north channel mouths hold the
APB and scan ports, and the die outline, which is at its goal, leaves no room to
widen the channels. What is left to try, at global routing and with the
congestion map in hand: the partitions' functional pins spread along more of
their edges (a partition change), the APB and top scan ports away from the
north mouths, and the incremental route's own congestion iterations.

T17: every channel blocked (not kept)
-------------------------------------

Hand trial from the floorplan on (8 threads, 2391aaf with the west channel's
soft blockage widened to every channel between the tiles), to keep cells out of
the crossing where T15 and T16 overflowed. The layout picture of T16 shows that
crossing's channel filled with cells from the north edge down. With every
channel blocked, the partitions' port registers and the APB slave moved into the
centre tile, and the tree's repair ended far from T16::

    Inserted 1844 hold buffers.
    worst slack max -222.93     worst slack min 14.90      (ps, placement estimate)

The boundary paths grew by the width of a channel and more at each end, so the
trial was stopped before global routing and the change was not kept. The next
step is to read T16's congestion by net and place at global routing, with the
cells that fill the north-west channel named, before choosing between a blockage
of that channel alone, moving the APB and scan ports off the north mouths, and
spreading the partitions' functional pins.

Cells in T16's channels
-----------------------

Counted on T16's database after the tree (cells by unit, tap cells aside)::

    channel between the north-west and north partitions, from y = 302.5 um up:
        g_port[1] 1,152   u_cross_apb 489   u_schur 361   u_distributor 283   g_port[2] 222   others 410
    channel between the north and north-east partitions, from y = 302.5 um up:
        g_port[3] 274   others 186
    channel south of the north row (y = 302.5 to 314.6 um):
        u_schur 3,199   g_port[2] 1,063   g_port[1] 854   g_port[3] 232   others 433

The centre tile (144 µm square, 20,736 µm²) holds the Schur unit (6,115 µm² of
cells) and most of the rest of the top's 10,974 µm², and at the placement
density of 0.60 the placer spreads part of it into the channels around the tile,
most of all into the north channel and into the north-west channel, where the
pin corners of ``u_subnet_1`` and ``u_subnet_2`` meet and where the APB crossing
sits below the APB pins. The west strip above the keep-out (about 40 × 420 µm)
holds little besides the stream registers. Candidates for the next run, to be
judged at global routing: a higher placement density, so that the centre tile
holds its units, and the APB slave and crossing moved toward the strip, away
from the north-west crossing.

A diagnostic global route of T16's tree (its own session on 8 threads, with
``-allow_congestion`` so that it reports rather than stops) ended its first pass
with one overflow, at a cell of no capacity beside the west edge of
``u_subnet_2``, among its functional pins::

    violation type: Horizontal congestion   srcs: net:net18373
    comment: capacity:0 usage:1 overflow:1
    bbox = (198.3600, 327.7500) - (198.9300, 328.3200)

and its repair (147 buffers on 77 nets) again left congestion in the
incremental route (GRT-0115). Global-route cells that straddle a partition's
edge at its pins get no capacity from the partition's abstract, so each new net
to such a pin can overflow there; whether the abstract's obstruction reaches
past the partition's edge has not been checked yet.

T18: placement density 0.70
---------------------------

Hand trial from the floorplan through global routing (6 threads), with the
settings of 2391aaf and ``PLACE_DENSITY`` 0.70 instead of 0.60, so that the
centre tile holds its own units. Cells in the channels after placement, against
T16's::

    channel                                       T16      T18
    between the north-west and north partitions   2,804    236
    south of the north row                        5,496    304
    between the north and north-east partitions     417     60

The partition clock step moved two partitions; the tree's repair::

    Found 410 endpoints with hold violations.  Inserted 740 hold buffers.
    worst slack max -7.56     worst slack min 14.79      (ps, placement estimate)

Global routing ended without overflow, and so did the incremental route after
its repair (10.4 minutes for the stage)::

    M5             1809147        173591            9.60%             0 /  0 /  0
    M7             2454173         37250            1.52%             0 /  0 /  0
    Total         11058607       1262456           11.42%             0 /  0 /  0
    Inserted 102 buffers in 70 nets.
    Found 171 endpoints with setup violations ... final WNS +0.706
    Found 157 endpoints with hold violations ... worst -10.677 (g_port[1].u_port/in_data_q[34]/D), final +15.008
    Inserted 157 hold buffers.

Against T13 (1,203 hold buffers after global routing, worst −116.1 ps on the
partitions' inputs), the repair after global routing now needs 157, with the
worst at −10.7 ps. The clock arrival report on T18's global routing estimate::

                      slow                          fast
    top registers     mean 755.2 (729.1 to 785.2)   mean 484.5 (467.7 to 507.0)
    partition   first flops from mean (slow)    (fast)
    u_subnet_0        +4.3                      +12.1
    u_subnet_1      -102.1                      -28.3
    u_subnet_2       -87.1                      -14.5
    u_subnet_3       -54.6                      +16.3
    u_subnet_4       -41.4                      -10.0
    u_subnet_5       -44.4                      +26.2
    u_subnet_6       -46.4                       -8.7
    u_subnet_7       -45.9                       -8.2

At the fast corner, where hold is checked, the partitions' first flops stand
within −28 and +26 ps of the registers' mean on global routing's parasitics; at
the slow corner they stay 41 to 102 ps early, which costs setup only on the
short boundary paths into the partitions. The setting is now committed. T18's
detailed route was started in the same work area to read its passes.

T18's detailed route (14 threads, same work area): pin access took about
3 minutes, and the first pass 23 minutes::

    [INFO DRT-0199]   Number of violations = 33520.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    424      0    398      0     41      0     28      0
    EOL                  0   1605      0    542      0    293      0     61      0      8      0      6
    Metal Spacing      254    794      0   2084      0    535      0    287      0     97      0     17
    Recheck             26   5213      0   3223      0    666      0    118      0     25      0      2
    Short                0   2918    130   1027     22    475     32    295     13     93      1     13
    eolKeepOut           0   8166      0   1785      0   1425      0    323      0     36      0     18

56% of the first pass's violations are on M2 and 26% on M3, as in the
partition's route (P10: two thirds on M2). M2 is the lowest routing layer and
the one that reaches the cells' pins on M1, and global routing held only a
quarter of its tracks in reserve (0.25, as on every layer up to M4). The
candidate for the next run, to be judged by the detailed route's first pass: a
larger reserve on M2, and somewhat on M3, so that global routing takes their
through traffic up to M4 to M7, which are less than a fifth used. The second pass
left 8,238 violations after about 40 minutes, and the third was still running at
this commit, so T18 has no routed database.

A global route alone of T18's tree with that reserve (M2 at 0.5, M3 at 0.35,
the rest as committed) also ended without overflow, with M2's demand down from
335,393 to 258,194 and M3's from 404,191 to 371,698 (T18's own global route)::

    M2             1152070        258194           22.41%             0 /  0 /  0
    M3             1838513        371698           20.22%             0 /  0 /  0
    M4             1683122        298555           17.74%             0 /  0 /  0
    Total         10108737       1279682           12.66%             0 /  0 /  0

Its effect on the detailed route's first pass is not measured yet.

T18b: the reserves in the flow's global-route step
--------------------------------------------------

Commit ac42cea sets the reserves of 0.5 on M2 and 0.35 on M3 in a hook at the
start of the flow's global-route step (``global_route_pre.tcl``), so that
placement keeps the floorplan's reserves. Run by hand on T18's tree (same work
area, 3 threads): global routing, the repair of 70 slew and 1 capacitance
violations with 103 buffers, the setup and hold repair and each incremental
route ended without overflow, where T16's incremental route had failed::

    Total         10108737       1282295           12.69%             0 /  0 /  0
    final |       0 |      14 |        2 |      0 |     1 |    +0.0% |    0.026 |    -9227.1 |        0.0 |      0 | scan_out[325]
    final |       0 |     135 |            0 |    +0.0% |  15.006 |   0.000 | g_port[2].u_port/in_data_q[43]$_SDFF_PN0_/D
    Elapsed time: 14:48.70[h:]min:sec. CPU time: user 1919.65 sys 67.71 (223%). Peak memory: 4625400KB.

Setup +0.03 ps and hold +15.0 ps (135 hold buffers) after the repair, as T18
(+0.7, +15.0, 157). Its detailed route was not run: the next ``make`` run (T19)
takes the setting, and its first pass is read there against T18's 33,520.

T19: the top under ``make route-top`` with the M2 and M3 reserves
-----------------------------------------------------------------

Commit ac42cea, ``make route-top THREADS=12`` on the partition's stages of P10
(kept by their hashes), from the top's synthesis on. Placement, the tree and
global routing gave exactly T18's and T18b's figures (740 hold buffers after the
tree with setup +38.9 ps against the 40 ps margin; after global routing's
repair +0.03 ps and +15.0 ps with 135 hold buffers, no overflow): the flow
repeats itself at a pinned thread count. The synthesis took 145 s, the
floorplan and placement with their report 1,025 s, the tree about 19 minutes
and global routing with its repair 8.

The detailed route's first pass, against T18's (0.25 on M2 and M3)::

    [INFO DRT-0199]   Number of violations = 25645.
    [INFO DRT-0267] cpu time = 03:06:40, elapsed time = 00:22:29, memory = 21885.40 (MB), peak = 25616.38 (MB)
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    339      0    395      0     50      0     23      0
    EOL                  0      0    947      0    235      0    219      0     50      0     13      0      1
    Metal Spacing      267      0    480      0   1466      0    546      0    345      0     57      0     10
    Recheck             27      0   5221      0   3055      0    754      0    173      0     32      0      6
    Short                0      1   1461     56    519     13    380     33    303     11    100      0     11
    eolKeepOut           0      0   5859      0    804      0   1090      0    239      0     51      0      3

25,645 violations against 33,520 (−23%) in 22.5 minutes on 12 threads against
29.7 on 14: M2's fell from 18,696 to 13,968 and M3's from 8,661 to 6,079, the
shorts on M2 by half. The end-of-line keep-out by the cells' pins on M2 is still
the largest class.

The detailed route then ran all 64 of its iterations (5 h 50 min, peak 27.3 GB)::

    25645 4410 3795 539 240 196 189 142 41 38 30 30 15 15 15 15 15 17 17 15 15 14 14 14 14 24
    15 15 9 9 9 9 9 13 12 12 9 9 9 9 9 18 13 13 13 13 9 9 9 17 11 10 10 9 9 9 17 13 12 12 9 9 9
    [INFO DRT-0199]   Number of violations = 9.
    Viol/Layer          M4     M5     M6
    Metal Spacing        0      5      0
    Short                0      0      2
    eolKeepOut           1      1      0

From the fourth pass on, a pass took about 20 minutes at two to three cores'
load however few violations were left, so the top's detailed route costs about
20 minutes a pass beyond the first five. The report written after the fifth pass
(``5_route_drc.rpt-5.rpt``) placed 172 of its 196 violations in one spot of
about 8 × 21 µm (x 279 to 287 µm, y 251 to 273 µm), 81 of them on a clock net.
Read from the global-routed database, the 10 × 24 µm box around it holds 79% of
cells by area, with 40 of the Schur flop store's 49 clock gates (``ICGx1``),
84 ``BUFx12`` tree buffers and 10 ``CKINVDCx20``: every clock gate roots a tree of
its own, whose root nets the tree builder gives its non-default rule (double
spacing), 140 nets in all, 89 of them spanning under 30 µm.

Fill and the finish ran, and the final report then stopped on the grid::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_149/VSS at location (501.228um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

582 instances of the south row have their VSS rail unjoined to the grid (among
them one hold buffer and the row's fillers and end caps). No GDS was written, so
T19 has a routed database with 9 router violations and an open VSS rail, and no
sign-off run.

The cause, read afterwards from T19's floorplan database: the core was the die,
so the first row's ground rail (M1 and M2, 18 nm wide) lay on the die's south
edge, half outside it. The grid generator drew the rail and ran the ground
straps on M5 down to y = −0.022 µm, but dropped every via between them there,
since each would reach below the die; the grid run again on T19's tap-cell
database says so::

    [WARNING PDN-0195] Removing 12813 via(s) between M1 and M2 at (270.6500 um, 0.0010 um) for VSS
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (43.5000 um, 0.0010 um) for VSS

(85 such stacks, one a strap). On the north edge, where the last row's ground
rail lies at y = 461.70 µm, the same stacks stand and reach 23 nm above the die.
Five of T19's nine last violations are on those edges too: M5 spacing and
end-of-line keep-out between ports on the north and south edges and the ground
straps' ends at the die edge. Fix (a4b681b, ``pre_floorplan.tcl``): the core
starts two rows above the south edge and ends two rows below the north edge
(0.54 µm), so that the rails lie inside the die and the rows keep their
orientation.

T20 (hand trial, started at this record's commit on T18's placement): the tree
with the rule taken off clock nets spanning under 30 µm
(``flow/fiord_slv/clock_ndr.tcl``, in the tree hook before the chains are
re-stitched): ``clock ndr: rule removed from 88 clock nets spanning less than
30.0 um, kept on 52``. Its global route and detailed route were not reached in
this session.

T21: the top under ``make route-top`` with the core off the die edges and the clock rule fix
-------------------------------------------------------------------------------------------

Commit a4b681b, ``make route-top THREADS=14`` on the partition's stages of P10
and the top's synthesis of T19 (kept by their hashes), from the floorplan on.
The rows now start two rows above the south edge (``floorplan: ... ROW_0_1 R0``
at y = 0.54 µm) and the grid generator leaves no via out (no PDN-0195 in the
grid step); the grid step's connectivity check, run on the new grid database,
finds every placed instance joined on VDD and VSS (the unplaced cells of that
stage aside). Placement differs from T19's with the smaller core: the placed
report gives WNS −54.0 ps; floorplan and placement took 823 s.

The tree with the rule taken off short clock nets (``clock ndr: rule removed
from 91 clock nets spanning less than 30.0 um, kept on 52``), its repair
inserting 945 hold buffers (setup +39.89 ps against the 40 ps margin, hold
+14.70 ps), 11 min 50 s. Global routing and its repair, 11 min 36 s, no
overflow on any layer; setup +0.362 ps, hold +15.011 ps, 288 hold buffers.

The detailed route (14 threads) was then killed by the kernel for memory after
its first pass and a third of its second (peak 28.0 GB): a test of the ECO
script on T19's database, started beside it on one thread, had grown to 20 GB.
No routing result of the make run survives. The detailed route was run again by
hand on the same work area from T21's own global-routed database (the flow's
``do-5_2_route`` and on, same settings), and stopped by hand after eight passes,
since from the fourth on each pass took 10 to 24 minutes and the whole route
could not end within the session::

    pass        0      1      2     3     4     5     6     7
    T19     25645   4410   3795   539   240   196   189   142
    T21     26249   5531   4929   842   245    92    34    33
    minutes  19.5   28.7   22.0  24.1  16.2  10.6  22.5  13.3   (T21)

After the fifth pass 92 violations were left against T19's 196; 80 of them lie
in the box x 270 to 290 µm, y 240 to 290 µm, the Schur flop store's clock gates
again (the report ``5_route_drc.rpt-5.rpt``: the most named nets are the store's
and the gates' ``clock_test_enable``). The sixth pass used 29.6 CPU minutes in
22.5 minutes, so one routing window held the pass. Read from T21's global-routed
database, the 20 × 40 µm box there holds 592.7 µm² of cells (74%): 40 of the
store's 49 clock gates, 217 ``BUFx12``, 308 tree cells in all, 4,055 of the
store's cells. Each gate drives 32 flops through five to eight tree buffers;
the words' flops are interleaved bit by bit, so every gate's fanout has nearly
the same centre and the gates and the tops of their trees meet there.

The tree builder's log (``4_1_cts.log``) shows why: each of the store's gated
clocks has 32 sinks spread over the whole store (sink region about 36 × 36 µm),
and the tree builder gives each an H-tree of two levels ("Sinks per sub-region:
16", then 8) of ``BUFx12`` with three dummy loads (``Sinks 35``, ``Dummy loads
inserted 3``). The 49 H-trees share one sink region, so their roots and first
levels fall on the same few points.

Trials on T21's placement (by hand, working area ``pad``, after T21's detailed
route was stopped):

- T22: the tree step with every cell that drives a clock net padded by four
  sites on each side and legalized again (``flow/fiord_slv/clock_spread.tcl``,
  ``FIORD_CLOCK_PAD=4``; 1,223 cells). The 10 µm bin at the store's centre
  went from 79.3% to 76.5% of cells by area, and the 20 × 40 µm box kept its
  cells (591.8 µm², 217 ``BUFx12``, 40 clock gates): legalization only shifts
  the padded cells within the crowd. Tree step: setup +40.22 ps, hold
  +14.94 ps, 966 hold buffers; global route without overflow, then setup
  +1.69 ps and 183 hold buffers. Its detailed route was not run; the padding is
  left off (``FIORD_CLOCK_PAD`` unset).
- The tree builder alone on T21's placement (``clock_tree_synthesis`` with the
  flow's arguments and one change each, its cells counted in the same box and
  overall):

  ======================================================  ==========  ==========  ========
  change                                                  box (µm²)   tree cells  in box
  ======================================================  ==========  ==========  ========
  none (the flow's)                                       589.5       1,823       308
  ``-dont_use_dummy_load``                                572.4       1,055       199
  and ``-tree_buf BUFx4_ASAP7_75t_L``                     572.3       1,055       199
  and ``-sink_buffer_max_cap_derate 1.0``                 543.6       1,673       195
  and ``-sink_clustering_size 40``                        572.0         529       197
  and ``-sink_clustering_levels 1``                       572.0       1,113       197
  ======================================================  ==========  ==========  ========

  Dummy loads are 768 of the flow's 1,823 tree cells, and a cluster size of 40
  with no dummy loads leaves 529; but in the store every setting keeps about
  215 tree buffers in the box (``BUFx12``, or ``BUFx4`` with the cap derate),
  since each gated clock's H-tree stops at 15 sinks a leaf ("Stop criterion
  found. Max number of sinks is 15") whatever the settings, and the 49 trees
  overlap. None of these has been timed or routed.

- Test of the scripted ECO (``flow/fiord_slv/route_eco.tcl``) on T19's routed
  database (working area ``ecotest``, 8 threads): it took the wires off the 7
  signal nets that T19's 9 violations name (five of them ports' nets running
  hundreds of µm), and its detailed route's first pass then worked over every
  window of those nets: 25.6 minutes, 2 h 59 min of CPU, 616 violations. It was
  stopped in its second pass (615 left at half of it) to free the machine for
  T23. So the ECO stage, as written, costs about one full pass of the router
  on the top and is not yet shown to close anything there.
- T23: the store's 49 gated clocks left out of the tree builder
  (``cts::set_skip_clock_nets`` in ``flow/scripts/cts_pre.tcl``, with
  ``FIORD_CTS_SKIP_GATES`` naming the store's word gates), each gate sized up to
  ``ICGx4_ASAP7_75t_R`` and driving its 32 flops straight. The tree builder
  alone then leaves 24 tree cells in the box instead of 308, and 545.0 µm² of
  cells instead of 589.5. Tree step (14 threads): setup +39.76 ps, hold
  +14.76 ps, 1,121 hold buffers (T21 945). Global route without overflow
  (usage 1,267,531 against T21's 1,285,824), then setup +0.25 ps, hold
  +15.04 ps, 322 hold buffers (T21 288).

  T23's detailed route (14 threads) against T21's::

      pass        0      1      2     3     4     5     6     7    8 ... 28
      T21     26249   5531   4929   842   245    92    34    33   (stopped)
      T23     22265   3301   2545    48    15    12    12     4    4 ... 4
      minutes  11.3   13.7    6.0   2.7   1.1   0.7   0.8   2.0   0.2 to 0.3 a pass after   (T23)

  The first pass took 11.3 minutes (T21 19.5) and 2 h 20 min of CPU (3 h 11),
  and from the fourth pass on a pass takes seconds: the store's overlapping
  trees were what held T21's passes. Four violations stay from the eighth
  pass on (report ``5_route_drc.rpt-20.rpt``): M5 spacing between the ground
  strap and ``up_data[169]`` and ``up_data[229]`` at y = 314.40 µm, where the
  straps end at the north partitions' south edge, and M6 shorts of one net
  (``net19661``) with ``u_subnet_3`` and ``u_subnet_4`` at x = 354.576 µm, the
  west edge of the east column of partitions; T19 ended with the same kind of
  short at the same x (``net19920``). But the store's gates driving their
  flops straight leave those flops' clock pins at up to 137 ps of slew at the
  typical corner (placement estimate, TT libraries; ICGx5 118 ps, ICGx8DC
  86 ps), over the kit's 60 ps: T23 is no candidate for sign-off as it stands.
  With each gate's flops split by place into four groups and one buffer at
  the centre of each (``flow/fiord_slv/gated_clock.tcl``, same estimate on
  T23's global-routed database), the worst is 57.5 ps with ``BUFx4`` and
  52.3 ps with ``BUFx6f`` (52.3 ps also with eight groups of ``BUFx4``), so the
  flow now takes four ``BUFx6f`` a gate (``flow/fiord_slv/config.mk``).
- T24: the flow's settings of e31deec (the store's 49 gates left out of the
  tree builder, sized up to ``ICGx4_ASAP7_75t_R``, each driving four
  ``BUFx6f`` at the centres of quarters of its flops) on T21's placement, by
  hand in the working area ``gated`` with the flow's steps (14 threads):
  ``gated clock: 195 BUFx6f_ASAP7_75t_L under 49 gates, 4 groups a gate``
  (one gate's quarters gave three groups). Tree step: setup +39.76 ps, hold
  +14.96 ps, 1,157 hold buffers (T21 945). Global route without overflow,
  then setup +0.82 ps, hold +15.00 ps, 295 hold buffers. Detailed route::

      pass        0      1      2     3     4     5     6
      T24     23746   3797   2797   111     8     6     5
      minutes  11.9   15.0    6.3   3.1   0.8   0.9   0.9

  so the store's buffers by quarter keep the route as quick as T23's. From
  the eighth pass on 4 violations stay, and after the 35th they are T23's
  four, at the same places (``5_route_drc.rpt-35.rpt``: ``up_data[169]`` and
  ``up_data[229]`` against the ground straps' ends on M5 at y = 314.40 µm;
  ``net19661`` on M6 against ``u_subnet_3`` and ``u_subnet_4`` at
  x = 354.576 µm): they follow the partitions' edges and the grid, not the
  tree. The route was still running when this record was written; its end,
  the clock slew after routing and the timing after extraction are not read.
