Fiord-SLV integration
=====================

Fiord-SLV is delivered as one hard block, the top ``fiord_slv``, which holds
eight copies of one hardened partition, ``fiord_subnet``. You place the top in
the chip as a macro. The partition's views come with it, because the top's
netlist and parasitics leave the partition as a cell of its own, and a flat
timing run of the chip needs both levels. Both levels are built on ASAP7 under
the restricted cell list. The ports and registers are described in the
interface document, and the floorplan and power grid are derived in the
specification (sections Floorplan and Power).

Figures below name the run that measured them (run table in the repository's
run records). A figure that is not measured yet is marked as such.

Levels
------

The top instantiates the partition eight times without parameter overrides, as
``u_subnet_0`` to ``u_subnet_7``. The partitions stand in a 3 × 3 grid of tiles
with 11.9 µm channels between them (at most 11.93 µm as placed, against the
12 µm limit), and the centre tile holds the top's own logic
(stream interface, distributor, collector, Schur unit, step sequencer and APB
register file). Each partition is turned so that its pin corner faces the centre
tile and its scan edges face the die edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Tile (column, row)
     - Position
     - Orientation
   * - ``u_subnet_0``
     - 0, 1
     - west
     - MY
   * - ``u_subnet_1``
     - 0, 2
     - north-west
     - MY
   * - ``u_subnet_2``
     - 1, 2
     - north
     - R0
   * - ``u_subnet_3``
     - 2, 2
     - north-east
     - R0
   * - ``u_subnet_4``
     - 2, 1
     - east
     - R0
   * - ``u_subnet_5``
     - 2, 0
     - south-east
     - MX
   * - ``u_subnet_6``
     - 1, 0
     - south
     - MX
   * - ``u_subnet_7``
     - 0, 0
     - south-west
     - R180

Every partition port is registered next to its pin, and the top registers the
other end in the centre tile. Partition ``s`` owns the top's scan chains
``40*s`` to ``40*s+39``, and its chain ends meet those top ports through one
port buffer each, placed in the routing margin between the partition and the die
edge. Its reset is a synchronous copy of ``rst_n`` that the
top pipelines to it, so you never drive a partition's reset yourself.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Aspect
     - Utilization
     - Cells placed
     - Run
   * - ``fiord_subnet``
     - 143.938 × 143.938 µm (20,718 µm²)
     - 141.75 × 141.75 µm
     - 1.00
     - 55.9% after routing
     - 84,232
     - P9
   * - ``fiord_slv``
     - 501.12 × 461.43 µm (231,232 µm²)
     - the die but for two rows (0.54 µm) on the south and north edges
     - 1.09
     - 76.8% after routing
     - 86,200, partitions apart
     - T31

The outlines are goals on the die area, at most 20,730 µm² for the partition and
231,500 µm² for the top. The top's die is the partition tile three times in each
direction with two channels, a 42.7 µm strip along the west edge (the 40 µm
keep-out and a 2.7 µm routing margin) and a 2.7 µm margin along the north, south
and east edges.

Pins
----

Both levels place their signal pins on M4 along the west and east edges and on
M5 along the north and south edges.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West, within 70 µm of the south-west corner
     - M4
     - ``clk``, ``rst_n``, ``dn_valid``, ``dn_kind``, ``dn_addr``, ``dn_data``,
       ``step_start``
   * - South, within 70 µm of the south-west corner
     - M5
     - ``up_valid``, ``up_ready``, ``up_kind``, ``up_index``, ``up_data``,
       ``link_valid``, ``link_index``, ``link_data``, ``step_done``,
       ``step_flags``
   * - North
     - M5
     - ``scan_in``, ``scan_en``, ``test_mode``
   * - East
     - M4
     - ``scan_out``

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West, from 40 µm above the south-west corner up
     - M4
     - ``clk``, ``rst_n``, ``step_strobe``, ``in_valid``, ``in_ready``,
       ``in_data``, ``in_last``, ``out_valid``, ``out_ready``, ``out_data``,
       ``out_index``, ``out_last``
   * - North, in the mouth of the channel west of the north partition
     - M5
     - ``pclk``, ``presetn`` and every ``apb_`` port
   * - North, in the mouth of the channel east of the north partition
     - M5
     - ``scan_in[359:320]``, ``scan_out[359:320]``, ``scan_en``,
       ``test_mode``
   * - The die edge nearest each partition's scan pins
     - M4 (west, east), M5 (north, south)
     - ``scan_in[319:0]``, ``scan_out[319:0]``

No top pin lies within 40 µm of the south-west corner on the west or south
edge. With the partition positions of runs T8 and T9, the two channel mouths
span x = 186.7 to 198.7 µm and x = 342.6 to 354.6 µm on the north edge. The
pin positions of the routed top are not measured yet.

Keep-out and upper layers
-------------------------

The top keeps a 40 × 40 µm corner free at the south-west for the chip's process
monitor and thermal sensor. It holds no cell of the top and no metal of the top
on M1 to M7. The top's abstract leaves the corner open on those layers and on
the cell layers, so you can place the monitor and route to it there. The M8
and M9 power straps of the top cross the corner, and the abstract obstructs M8
and M9 over the whole die.

The partition uses M1 to M6, supplies included. The top routes signals up to
M7 and keeps M8 and M9 for its power mesh, so no signal of either level runs
above M7. No layer above M7 is free inside the top's outline, because the mesh
covers the whole die.

Power
-----

The partition brings VDD and VSS out as M6 straps (0.288 µm wide, one pair every
5.4 µm), which are its supply pins in the abstract. Its grid has M1 and M2
rails, M5 straps and a denser M5 grid over the two SRAMs. The top crosses the
partitions' M6 straps with M7 straps (0.544 µm, the layer's widest, one pair every
5.4 µm) and runs an M8 and M9 mesh over the whole die: each supply has two 2.0 µm
straps (the widest that the technology and the DRC deck allow on either layer)
2.5 µm apart on M8 and on M9 every 25 µm. The top's supply pins are its M9 straps.

The top is meant to be fed at the bumps of the chip's flip-chip array, VDD and
VSS each on a 50 µm grid, on every other M9 strap pair of their supply, with a pad
16 µm across over the pair's 6.5 µm. The sign-off configuration of the top holds
the feed points: each bump feeds both straps under its pad at three points 6 µm
apart along the pad, 540 points for each supply. The VDD bumps stand at
x = 19.75 + 50i µm and y = 25 + 50j µm, the VSS bumps at x = 32.25 + 50i µm and
y = 50 + 50j µm (i = 0 to 9, j = 0 to 8), from the die's lower left corner.
``scripts/power_sources.tcl`` writes them from the routed database.

The static drop allowed on each rail is 2.5% of the supply. The drops of the two
levels add, so it is shared out as below. The plan counts each SRAM at 2 mW; the
sign-off runs count it at its Liberty view's power (4.28 mW each in P9), which is
more.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Measured
     - Run
   * - ``fiord_subnet``, fed at its M6 pins
     - 1.0%
     - 0.26%
     - P9 and P10d sign-off
   * - ``fiord_slv``, fed at the bumps
     - 1.5%
     - 1.28% with the committed grid (two 2.0 µm M8 and M9 straps a net, M7 pairs
       every 5.4 µm); T28's grid with 8 µm M9 straps, which the DRC deck refuses, read
       0.86% VDD and 1.07% VSS
     - T31 sign-off; T28 sign-off

The partition draws 26.02 mW at the typical corner over the workload's steps
(P10d sign-off; P9 gave 20.81 mW over its whole run, 8.56 mW of it in the SRAMs),
and the whole top 225.61 mW, 208.1 mW of it the eight partitions (T31 sign-off). These figures rest on the SRAMs' typical-only
view, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 800 MHz
     - 100 MHz
     - everything but the APB slave, the partitions included
   * - ``pclk``
     - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB slave and its half of the register crossing

The clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes, with a 5% derate on cells and nets.

The partition's clock insertion delay is 0.276 ns, the largest mean arrival
at its registers over the modes and corners (P9 sign-off). Its timing models
carry that delay inside their arcs, and the top's clock tree takes it from them
for each partition's clock pin. The top's insertion delay, the mean arrival at its
own registers, is 0.685 ns on ``clk`` and 0.104 ns on ``pclk`` at the slow corner
(0.432 ns and 0.061 ns at the fast one), with 103 ps of skew (T31 sign-off).

Port timing
-----------

Input and output delays count from the mean clock arrival at the level's own
registers, not from its clock pin, so the level's insertion delay lies outside
the budgets. The minimum delays are 0 in every case. The constraints drive every
input, the clocks included, with a ``BUFx4_ASAP7_75t_R`` and load every output
with 10 fF.

.. list-table:: Top, ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``step_strobe``, ``in_valid``, ``in_data``, ``in_last``, ``out_ready``
     - ``clk``
     - 500 ps
     -
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_index``, ``out_last``
     - ``clk``
     -
     - 560 ps
   * - ``apb_`` ports
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[358:0]``, ``scan_out[358:0]``, ``scan_en``, ``test_mode``
       (idle)
     - ``clk``
     - 500 ps
     - 560 ps
   * - ``scan_in[359]``, ``scan_out[359]`` (idle)
     - ``pclk``
     - 4.5 ns
     - 4.5 ns

.. list-table:: Top, ``shift``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - Streams, ``step_strobe``, ``scan_en``, ``test_mode``, ``scan_in[358:0]``,
       ``scan_out[358:0]``
     - ``clk``
     - 3 ns
   * - ``apb_`` ports, ``scan_in[359]``, ``scan_out[359]``
     - ``pclk``
     - 3 ns

The 3 ns in ``shift`` is the tester's share of the 10 ns shift period at the die
edge. The partition's own budgets, which the top meets inside its outline, are
750 ps each way in ``func`` (the top's register and a route of up to 150 µm take
the rest of the period) and 3.5 ns in ``shift`` (the tester's 3 ns and 500 ps of
top route). The specification derives them (Partition budgets).

The resets have no input delay. In both modes a ``set_max_delay`` of 1.25 ns,
counted without clock latency, bounds ``rst_n`` and ``presetn`` from the port,
and their hold checks are cut. Paths between ``clk`` and ``pclk`` are bounded
the same way, because each ends in a synchronizer or in a register that the
four-phase handshake holds stable.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - the core domain and the partitions; in the APB half of the crossing
       it ends an access in flight
     - asynchronous
     - through a two-stage synchronizer on ``clk``, then a two-register
       pipeline to each partition
     - 40 ns, with ``clk`` running
   * - ``presetn``
     - the APB slave and its half of the crossing
     - asynchronous
     - through a synchronizer on ``pclk``
     - 20 ns, with ``pclk`` running

The two resets are independent, and either can be asserted alone while the
other domain runs. At power-up you assert both and hold each for its minimum
length while its clock runs. The specification sets no order for their
releases. Every partition leaves reset in the same cycle, five ``clk`` cycles
after ``rst_n`` rises, and ``in_ready`` can rise from the eighth. An APB access
can start at the first ``pclk`` edge after either reset rises. The interface
document gives what each reset does to traffic in flight.

Scan
----

Every flop is a scan flop except the reset and data synchronizers. Chains hold
at most 250 flops, stay inside one partition or inside the top and never mix
clocks. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The scan flops
have only an inverted output, so the data inverts at each flop along a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Length
     - Run
   * - ``40*s`` to ``40*s+39``
     - partition ``u_subnet_s``
     - ``clk``
     - 206 or 207 flops, flush passed on the final netlist
     - P9
   * - 320 to 358
     - top
     - ``clk``
     - 9,013 scan flops in chains 320 to 359 together, flush not run yet
     - T12
   * - 359
     - top (APB slave)
     - ``pclk``
     - included above
     - T12

.. list-table:: Mode settings
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 800 MHz, ``pclk`` 100 MHz, clock gates under their own enables
   * - ``shift``
     - 1
     - 1
     - both 100 MHz, every clock gate open

Both controls are static in each mode's constraints. Change them at least one
shift period (10 ns) before the next clock edge, which is the time that the
top's implementation gives their paths.

SRAM timing view
----------------

The partition's two ``fakeram7_128x64`` macros have a typical timing view only.
The constraints of both levels derate it by 10% early and late at every corner.
Every figure that rests on it is an estimate: the partition's slacks (P9 sign-off,
setup +35.2 ps at the slow corner and hold +7.2 ps at the fast corner), its
power, and the top's timing, which reads the partition through its timing
models.

Views
-----

Each level's views are written into ``build/handoff/fiord_subnet`` and
``build/handoff/fiord_slv`` from that level's final routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The layout. The top's holds the partition's layout, merged by the flow.
   * - ``LEVEL.lef``
     - Abstract with the outline, the pins and an obstruction over every layer
       that the level uses, the top's keep-out left open.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, 0.63 V, 100 C and at FF, 0.77 V, 0 C.
   * - ``LEVEL.v``
     - Netlist without fill, decap, tap and endcap cells and without supplies,
       for simulation and timing.
   * - ``LEVEL_physical.v``
     - Netlist with every cell and its VDD and VSS, for LVS and power.
   * - ``LEVEL.spef``
     - Parasitics of the final database, for both corners.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode.

The kit's extraction rules for OpenRCX describe one process corner, so the flow
extracts each level once and that extraction serves both timing corners. The
corners differ in the cells' Liberty only. The sign-off command extracts each
level afresh with its own settings, so its slacks can differ from those of this
SPEF by a few picoseconds. The top's SPEF holds the top's nets
only, so for flat timing you read it, then the partition's SPEF once for each
copy with ``read_spef -path u_subnet_N``, on the two ``LEVEL.v`` netlists.

Each timing model is written in an OpenROAD session that loads one corner only,
because with several corners loaded the fast model took the slow clock-to-output
delays. The models are written from the functional constraints without the
driving cell on the clock port, which would otherwise be counted into every arc,
and without the case analysis on ``scan_en`` and ``test_mode``, so that they
hold the shift paths as well. ``make views-subnet`` also writes a typical model
of the partition, which the top's power analysis reads.

OpenROAD's model writer leaves out the constraints' derates and the slew at the
clock port, and gives each output's clock-to-output arc from its latest path.
The top derates the model's delay arcs itself, but not its setup and hold
constraints. Read so, the views of T31 were kinder to hold than flat timing on
both sides of the boundary: a scan input's hold requirement at the fast corner
stood about 24 ps over the model's constraint, and one output's earliest
arrival at the slow corner 31.7 ps under the top's reading of its arc. Each
model is therefore corrected in the session that writes it, by the differences
that the session measures port by port and transition by transition:

- hold constraints: with the constraints' derates, and the clock port at the
  slew budget of the level's clock pins (60 ps at slow, 50 ps at typical,
  40 ps at fast; T31's tree delivered at most 50 ps and 26 ps at the partition
  pins), since hold sees the late capture clock;
- setup constraints: with the derates, the clock port at ideal slew;
- clock-to-output arcs: shifted so that each table's value at 10 fF (the
  functional constraints' output load) is the earliest path's arrival there
  without derate. The load is set before the session's first timing update,
  because OpenSTA kept an output's earlier arrival when its load was lowered
  after one.

An input constrained against more than one clock (the top's ``rst_n`` and
``scan_en``, on ``clk`` and ``pclk``) is left as written, and the session names
it, because a port's slack does not tell its clocks apart.

The inputs' delays are set to count from the clock's edge at the port while the
differences are measured, as the model's constraints do; the working
constraints count them from a register's clock pin, whose arrival moves with
the derates and the slew.

Hold through a block's outputs is then read as flat timing reads it; setup
through them is read kinder by the difference between the latest and the
earliest path, which the session prints (up to 22.4 ps at fast and 46.4 ps
at slow on the partition's final database), and flat timing checks those paths in full. A
top that delivers more than the slew budget at a block's clock pin reads that
block's hold constraints too kind. The own check ``make clock-pin-slew``
(``scripts/clock_pin_slew.sh``) reads the routed top's slew at the eight
partitions' clock pins at each corner against the budget; on T32b's layout it
read at most 48.36 ps at slow, 33.21 ps at typical and 25.46 ps at fast. A chip
that places the partition under its own tree must keep the budget too, or write
the views again with a budget that its tree meets.

The hand-off constraints differ from the working ones in the repository in
these ways:

- They stand alone. The working constraints find the register nearest the mean
  clock arrival when they are read, through the sign-off command's own Tcl
  procedure. The hand-off constraints name that register's clock pin in each
  port delay (``-reference_pin``), as chosen on the routed database with both
  corners loaded.
- They apply to the delivered netlist only, since they name one of its pins.
- Clocks are propagated.
- Lists are written out port by port, the cell and net derates are one derate
  for both, and the comments are gone. The reasons for the exceptions are in
  the port timing section above.
- Times are in ps and loads in fF.
- The derate of the SRAM names its Liberty cell, so you read the
  ``fakeram7_128x64`` Liberty with the constraints of either level.

Rebuilding the views
--------------------

``make handoff`` builds the views of both levels, after the stages that they
need (``make eco-subnet`` for the partition, ``make route-top`` for the top),
and ``make handoff-subnet`` builds the partition's alone. ``make signoff``
builds them too. ``THREADS`` sets the thread count of every session. You can
also run the script by hand::

    THREADS=4 scripts/handoff.sh fiord_subnet fiord_slv

It stops at the first missing input or failed session, and each run empties the
level's folder first. Every session's log is in ``build/handoff/logs/LEVEL``.
Each mode's constraints are read back alone in a fresh session, which must give
the same worst setup and hold slack as the working constraints.

State of the views
------------------

The partition's views were built from its final database at commit ecc0a23
and checked as described above. Both modes' constraints gave the same worst
slacks when read back alone, and the timing models, the abstract and the
logical netlist are identical to those that the flow writes itself. The top's
views are not built yet, because the top has no routed database. The script
was run on the top's floorplan only, which showed that its abstract keeps the
keep-out open on M1 to M7 and on the cell layers.
