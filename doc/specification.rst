Fiord-SLV specification
=======================

Fiord-SLV is the switched-network solver of a power-electronics hardware-in-the-loop
processor. Once per model step it applies one switch event in each of eight
16-node subnetworks, takes 128 node current injections and returns 128 node
voltages. The subnetworks are joined by up to eight link branches. The design is
built on ASAP7 under the restricted cell list and runs at 800 MHz. The ports,
word formats and registers are given in the interface document; this document
gives the arithmetic, the schedule, clocks and resets, the floorplan, the power
grid, the cell list and scan.

Network and method
------------------

Subnetwork ``s`` has the symmetric conductance matrix ``G_s`` of its 16 local
nodes and keeps its inverse ``H = G_s⁻¹``. Link ``k`` is a resistance ``R_k``
between its from-node in one subnetwork and its to-node in another, and its
current ``i_k`` flows from the from-node to the to-node. In a subnetwork, the
link has the local node ``n_k`` and the sign ``s_k``, which is +1 at the
from-node and −1 at the to-node. ``L`` is the set of links with an end in the
subnetwork.

A switch event ``(p, q, Δg)`` adds the conductance ``Δg`` between local nodes p
and q, or between p and ground. With ``u = e_p − e_q`` (or ``e_p``), the
Sherman-Morrison formula gives the new inverse::

    H' = H − β c cᵀ,   c = H u,   α = uᵀ H u,   β = Δg / (1 + Δg α)

With ``B`` the incidence of the links (``s_k`` at ``n_k``), the node voltages
``v`` and link currents ``i`` solve ``v = H'(j − B i)`` and ``Bᵀ v = diag(R) i``.
Each subnetwork contributes ``Z = Bᵀ H' B`` and ``e = Bᵀ H' j`` to the 8 × 8 link
system ``(Σ Z + diag R) i = Σ e``. The top solves it, and each subnetwork then
corrects its own voltages by ``v = H' j − H' B i``.

Arithmetic
----------

Every value is IEEE-754 binary32. Every operation of the solver is one of the two
below, and the order of every sum is fixed, so the result does not depend on the
lane count or the schedule.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

``fma(a, b, c)`` returns ``a·b + c`` rounded once, to nearest even, with these
rules:

- A subnormal input is read as zero of the same sign.
- The exact result is rounded to 24 significant bits with an unbounded exponent.
  If the rounded magnitude is below 2⁻¹²⁶, the result is zero with the sign of
  the exact result. If it is 2¹²⁸ or more, the result is infinity of that sign.
- A NaN input, ``∞·0`` and ``∞ − ∞`` give the quiet NaN 0x7FC0_0000. Other
  infinite operands give the usual infinities.
- An exact zero result is −0 when ``a·b`` and ``c`` are both −0, and +0 in every
  other case.

The solver uses three short forms:

- ``mul(a, b) = fma(a, b, −0)``, which is the rounded product with the product's
  zero sign,
- ``add(a, b) = fma(a, 1, b)``, which is commutative,
- a change of sign is exact and is applied to an operand's sign bit.

Reciprocal
~~~~~~~~~~

``recip(x)`` is defined by the integer steps below. Over all 2²³ − 1 fractions
that are not zero, its result is never more than one unit in the last place from
the correctly rounded ``1/x``, its largest error against the exact ``1/x`` is
0.519 units in the last place, and 99.19% of the results are correctly rounded
(exhaustive run of the reciprocal's unit test).

- A subnormal input is read as zero. ``recip(±0) = ±∞``, ``recip(±∞) = ±0``, and
  a NaN gives 0x7FC0_0000.
- Let the biased exponent be ``E`` and the fraction ``F``. If ``F`` is 0 the
  result is the exact power of two, with biased exponent ``254 − E``; when that
  is 0 the result is zero of the input's sign.
- Otherwise ``M = 2²³ + F``, and the seed ``T = round(2²⁴ / (257 + 2i))`` is read
  from a 128-entry table with ``i = F[22:16]`` (half-way cases round up; every
  entry lies between 2¹⁵ and 2¹⁶).
- First iteration: ``D0 = (2³⁹ − M·T) >> 12`` and ``Y1 = T·2¹⁰ + ((T·D0) >> 17)``.
- Second iteration: ``D1 = (2⁴⁹ − M·Y1) >> 12`` and
  ``Y2 = Y1·2⁴ + ((Y1·D1) >> 33)``.
- Every ``>>`` is an arithmetic shift of a two's-complement value (it rounds
  toward minus infinity). ``Y2 / 2³⁰`` approximates ``2²³ / M``.
- If ``Y2 ≥ 2²⁹`` the significand is ``Y2[29:6]``, the round bit ``Y2[5]`` and
  the sticky bits ``Y2[4:0]``, else ``Y2[28:5]``, ``Y2[4]``, ``Y2[3:0]`` and the
  exponent is one lower. It is rounded to nearest even. A carry out of the
  significand raises the exponent by one. Over all fractions ``Y2`` is at least
  2²⁹ and no carry occurs, so the hardware leaves out both branches, and ``D1``
  is always positive.
- The biased result exponent is ``253 − E`` (one less after the shift, one more
  after a carry). If it is 0 or less, the result is zero of the input's sign.

The reciprocal unit takes six cycles in the partition. The Schur unit's copy takes
seven, because it registers the carry-propagate sum of ``M·T``, from which ``D0``
is taken, ahead of the product ``T·D0`` (see the Schur unit below). Both forms
carry out the same steps, and the reciprocal's unit test checks each of them.

Update of a subnetwork
~~~~~~~~~~~~~~~~~~~~~~

For an event with ``valid`` = 1, in the order given:

#. ``t = fma(H[p,q], −2, H[p,p])`` and ``α = fma(H[q,q], 1, t)``. For a
   ground event, ``α = H[p,p]``.
#. ``den = fma(Δg, α, 1)``. If ``den`` is zero, infinite or NaN the update is
   singular: it is skipped and the step goes on as for an event with
   ``valid`` = 0.
#. ``r = recip(den)`` and ``β = mul(Δg, r)``.
#. ``c[i] = fma(H[i,q], −1, H[i,p])`` for every node i, or ``c[i] = H[i,p]`` for
   a ground event.
#. ``d[i] = mul(β, c[i])``.
#. ``cj = mul(c[0], j[0])``, then ``cj = fma(c[i], j[i], cj)`` for i = 1 to 15.
#. ``H'[i,j] = fma(−d[i], c[j], H[i,j])`` for i ≤ j, and ``H'[j,i] = H'[i,j]``.

With ``valid`` = 0, or for a singular update, ``H' = H`` and no step above
beyond the second is carried out.

Solve in a subnetwork
~~~~~~~~~~~~~~~~~~~~~

#. ``w[i] = mul(H[i,0], j[0])``, then ``w[i] = fma(H[i,j], j[j], w[i])`` for
   j = 1 to 15, from the old copy ``H``.
#. ``v0[i] = fma(−d[i], cj, w[i])`` after an applied update, else
   ``v0[i] = w[i]``.
#. For every pair ``k ≤ l`` of ``L``: ``Z[k,l] = s_k·s_l·H'[a,b]`` with
   ``a = min(n_k, n_l)`` and ``b = max(n_k, n_l)``. ``H'[a,b]`` is the value of
   step 7 of the update, formed by the same operation. Without an applied
   update the entry still passes through a lane as ``fma(−0, 1, H[a,b])``, so a
   subnormal entry gives a zero and a NaN gives 0x7FC0_0000.
#. For every ``k`` of ``L``: ``e[k] = s_k·v0[n_k]``.
#. After the link currents arrive, for each ``k`` of ``L`` from the highest
   to the lowest: ``v[i] = fma(−s_k·i_k, H'[i, n_k], v[i])`` for every node i,
   starting from ``v = v0``.

Link system
~~~~~~~~~~~

The top keeps the upper triangle ``A[k,l]`` (k ≤ l) and the right-hand side
``b[k]``. An enabled link's entries are summed from the words that arrive, with
at most two terms each, and never depend on their order:

- ``A[k,k] = add(add(Z_from[k,k], Z_to[k,k]), R_k)``: the two Z terms first, then
  the resistance.
- ``A[k,l]`` for ``k < l``: the single Z term, or ``add`` of the two, or +0 if
  no subnetwork holds both links.
- ``b[k] = add(e_from[k], e_to[k])``.
- A disabled link has ``A[k,k] = 1``, ``A[k,l] = +0`` and ``b[k] = +0``, so the
  factorization always has eight pivots.

The factorization is LDLᵀ without pivoting, right-looking, with the pivot
reciprocal ``r_k``. For k = 0 to 7:

#. ``r_k = recip(A[k,k])``.
#. ``l[i,k] = mul(A[k,i], r_k)`` for ``i > k``.
#. ``A[i,i] = fma(−mul(A[k,i], A[k,i]), r_k, A[i,i])`` for ``i > k``.
#. ``A[i,i+1] = fma(−mul(A[k,i], A[k,i+1]), r_k, A[i,i+1])`` for ``k < i < 7``.
#. ``A[i,j] = fma(−l[i,k], A[k,j], A[i,j])`` for ``k < i`` and ``j ≥ i + 2``.

The diagonal and the first off-diagonal are updated in product form: the product
of two entries of row k is formed before ``r_k`` is known, so the next pivot
follows its reciprocal by a single fused multiply-add, and the product that
the pivot after it needs is ready two operations later. This keeps the pivot
recurrence at 12 cycles (read, reciprocal, fused multiply-add, write).

Forward substitution runs ``y = b``, then ``y[i] = fma(−l[i,k], y[k], y[i])`` for
k = 0 to 7 and ``i > k``. Then ``z[k] = mul(y[k], r_k)``. Backward substitution
runs ``x = z`` and, for k = 7 down to 0, takes ``i_k = x[k]`` as final and
broadcasts it, then sets ``x[i] = fma(−l[k,i], x[k], x[i])`` for ``i < k``.

Conditioning of the update
~~~~~~~~~~~~~~~~~~~~~~~~~~

The update loses accuracy when ``1 + Δg·α`` cancels. For example, with 1 Ω from
p and q to ground and a 1 mΩ switch, closing it (Δg = +1000) and then opening it
(Δg = −1000) leaves ``H[p,p]`` near 0.955 instead of 1. For each applied update
the partition computes the number of cancelled bits::

    loss = max(0, max(0, ex(Δg) + ex(α)) − ex(den))

where ``ex`` is the unbiased exponent of a normal number, and the first inner
term is taken as 0 when ``Δg`` or ``α`` is zero. If ``loss`` exceeds
``CTRL.loss_limit``, the update is flagged as a cancellation and the host must
reload that inverse with the solver stopped. Reloading while the solver runs is
not supported in this release.

Errors that stay under the limit still add up over many events. A pair of
Δg = +30 and −30 on one node loses 5 bits at the opening and leaves the inverse
about 3·10⁻⁵ wrong, and later updates keep such errors. The partition therefore
keeps a drift estimate, in units of 2⁻²⁴ of the inverse's largest entry::

    drift = min(2³² − 1, drift + 2^min(2·loss, 31))

for every applied update. It is cleared by a commit (a write of 1 to the
subnetwork's ``INV_VALID`` bit) and by reset. When it exceeds ``DRIFT_LIMIT``
the partition flags drift and the host must reload the inverse. The estimate
grows linearly and is an upper bound for errors that do not cancel.

Step schedule
-------------

A step starts at the edge that samples ``step_strobe``. The strobe is registered
at the west pin and in the centre tile, and ``step_start`` reaches the partitions'
pins three cycles after the sampling edge. Each partition then runs its update
and solve, sends its Z and e words to the Schur unit, waits for the link
currents, applies its corrections and sends its eight voltage words, which reach
``out_valid`` three cycles after they leave the partition.

Partition
~~~~~~~~~

The partition works in beats. With two lanes a beat is one cycle, and with one
lane it is two cycles, in which the lane takes the beat's two operation slots in
turn. A beat carries at most one read of the current copy and two lane
operations, and it is composed three cycles before its operands are selected
(composition, SRAM address, SRAM data, operand select). A result can be read six
beats after its beat. Every dependent operation waits on a timer or a ready bit,
so there are no fixed phase boundaries. Within a beat the operations are chosen
in this order of priority:

#. the scalar chain (t, α, ``den``, reciprocal, singular check, β),
#. the ``cj`` chain,
#. reads of the pivot entries, of rows p and q and of the Z pairs,
#. the d operations,
#. the w operations of the boundary rows,
#. v0 of each row once its w is final, boundary rows first,
#. the e operations,
#. bulk reads (boundary rows, corrections, then upper and lower words in turn),
#. the w operations of the other rows.

Rows p and q are read with the words that hold boundary nodes first, c and d
are formed for the boundary nodes first, and the Z words wait only for those d
values. A partition with more than two links sends its Z words as the first
link's row, then the diagonal, then the rest, which is the order in which the
Schur unit's first pivots need them. The sweep takes lane slots ahead of the
boundary rows' w operations. The boundary rows have their own w chains, read row
by row, so e leaves early.
The other rows take their lower-triangle words from a column-major read stream,
and each upper-triangle word is read once and feeds both the sweep of its 2 × 2
block and the w chain of its row. The lower-triangle words are read from the
start of the step, and the upper-triangle words only once the partition knows
whether it applies an update (at once with ``valid`` = 0, else after the
singular check), since the sweep needs them too. Four staging banks write each
block and its transpose into the other macro, one word a cycle (128 writes), and
the pointer toggles after the last write. The corrections start after the
toggle, or at once when no update was applied, link by link from k = 7 down to
0, with 8 reads and 16 operations a link. The corrections of link k follow those
of the higher links and wait for ``i_k`` and for the v0 values of the rows they
correct, but for no other link's current. Each voltage word leaves as soon as
its own last correction can be read.

Until the singular check an event is handled as an applied one. The partition
reads the pivot entries and rows p and q and runs the ``cj`` chain, and these
results are not used when the update turns out to be singular. The scalar
chain then ends at the check, so no β is formed, and the partition goes on as
with ``valid`` = 0.

Schur unit
~~~~~~~~~~

The Schur lane runs a fixed program of 235 steps, 225 operations and 10 idle
steps, one issue a cycle. The program is a list schedule of the operations of
the link system: the operations that the earliest pending pivot needs go first,
then those on the longest path to the last link current. It starts as soon as ``A[0,0]`` is final, the resistance included. While the
next operation needs an entry whose Z words have not all been added, or while the
intake uses the store's third read port, a clock gate stops the whole lane
(sequencer, fused multiply-add and reciprocal), so the program and its forwarding
distances stay as scheduled. It holds at its forward-substitution step until
every e word has been added. A
lane result can be used four cycles after its operation issues, through the
issue multiplexer. A pivot's reciprocal starts five cycles after its fused
multiply-add issues, and ``r_k`` can be used seven cycles after its reciprocal
starts. ``r_k`` replaces ``A[k,k]``, ``l[i,k]`` replaces ``A[k,i]``
once every other reader has issued, and y, z and x reuse b.

The Schur unit's reciprocal has one cycle more than the partition's because of
the top's worst paths after placement in run T9 (−173.3 ps before repair, logic
depth 35). They ran from the reciprocal's first-stage registers through the
carry-propagate add of ``M·T`` and the multiplier of ``T·D0`` into one register.
That is logic depth rather than wire, so a register now holds the sum between the
two.

A pivot whose operands are all final follows its predecessor's reciprocal within
12 cycles of the lane's clock. In this program such a pivot takes the full 12
cycles, seven for the reciprocal and five for its fused multiply-add. An assertion
in the Schur unit checks that interval whenever the pivot's fused multiply-add
takes no operand from a result that has just been computed. Most pivots cannot be
that early on one lane, because the factorization has 161 lane operations, of
which about 148 must issue before the last pivot's reciprocal. The later pivots
therefore wait for their own entries' updates. When the lane is never stopped,
the pivots' reciprocals start 2, 14, 26, 38, 53, 80, 116 and 162 cycles after
the program starts, and the link currents leave 205 (k = 7) to 242 (k = 0)
cycles after it starts (unit test of the Schur unit).

Output order
~~~~~~~~~~~~

The collector sends the eight words of one partition at a time, in index order.
When it is free, it takes the lowest-numbered partition whose first word is
waiting. Partitions that finish in the same cycle therefore leave in subnetwork
order, and a partition that finishes while the collector is busy can be overtaken
by a lower-numbered one that finishes later. The interface leaves this order
free, so you must not rely on it when you read the stream, but the testbench
checks it in two kinds of step.

On a map without links, the order and the count follow from the partitions'
beats alone (see Cycle counts below).

A partition with ``valid`` = 0 that holds one link end, and whose v0 values are
all final before that link's current arrives, starts its corrections as the
current arrives and finishes a fixed time later. When two such partitions hold
their ends at the same local node and the lower-numbered one holds the higher
link, its current arrives first, so it leaves first. The idle leaves of a star
need not be such partitions, since the link currents can arrive before their v0
values are final (for example when the hub applies a ground event), so their
order is not fixed. In the testbench's step of this kind the other leaves of the
star apply their updates, and the two idle leaves' v0 values are final long
before the link currents arrive.

Cycle counts
~~~~~~~~~~~~

The step is counted from the sampling edge to the edge that takes the last output
word, with ``out_ready`` held high. The reference model's schedule package counts
it from the scheduled operations, the port cycles and the dependencies on the
planned resources, as an ideal list schedule. The bench measures it on the RTL.

.. list-table::
   :header-rows: 1

   * - Link map
     - Model, two lanes
     - Model, one lane
     - RTL, two lanes
     - RTL, one lane
   * - Ring (one event per subnetwork)
     - 347
     - 568
     - 371
     - 621
   * - Star (eight boundary nodes in subnetwork 0)
     - 367
     - 638
     - 367
     - 723

The RTL figures are from the bench's default seed. The one-lane figures were
measured again on the frozen RTL, where the sign-off bench passes all 12 of its
runs. Up to T26 the bench wrote the design's inputs at the clock edge that was to
sample them after it, and the simulator's order of its processes then decided the
edge: the RTL and the synthesized netlist took the step strobe and the frame words
one edge early, the routed netlist one edge later, and its steps read one and two
cycles longer. The bench now drives every input 0.1 ns after the edge, as a host's
registers would, so that each simulator and each netlist takes it at the next edge;
the one-lane steps then read 621 and 723 cycles (620 and 722 before), on the RTL and
on the synthesized and routed netlists of T26 alike. The two-lane figures are from
the earlier bench and were not measured again (no two-lane netlist is built). The model counts six cycles for the Schur unit's reciprocal as well as for
the partition's. Its pivot recurrence is one cycle longer than the RTL's: with
six cycles it read 12 where the RTL measures 11, and with seven it reads 13 where
the RTL measures 12 (the Schur unit test), so its recurrence check would fail on
a cycle that the RTL does not spend. The cause of that cycle in the model is not
yet found.

The first synthesis of the partition on the restricted view gave 97,353 cells
with two lanes and 79,448 with one, so ``LANES`` is 1, the count nearest the
planned size of about 80,000 cells. The requirements accept one lane with a
1 MS/s model step. A strobe sampled at the edge that takes a step's last word
finds that step still running (interface document, Step timing), so the
throughput goal is at most 799 cycles for a full solve on every link map, taken
as the largest count of any bench run. Both maps meet it. Two lanes would be
held to 399 cycles (2 MS/s), which their figures above also meet. The model
shows where the plan's phase estimates are missed. The Schur lane carries 225
operations rather than about 183, so the link currents leave near cycles 265 to
305 rather than 165 to 240.

On a map without links no partition waits for the Schur unit, and when no
partition applies its update the count follows exactly from the partitions'
beats. The reference model replays the beat rules above for an event with
``valid`` = 0 or a singular one, and adds the fixed path around the partitions:

- With R the first ``clk`` edge that samples ``rst_n`` high, the partitions
  compose their beats in the cycles that end at R+6, R+8, R+10 and so on with
  one lane, or in every cycle from the one that ends at R+6 with two.
- The first beat of a step is the first one that ends six or more cycles after
  the sampling edge (three cycles to the partitions' pins, then the pin register
  and the start of the sequencer).
- Without links, a partition composes its voltage words 0 to 7 on its last
  eight beats.
- A voltage word is taken at the port eight cycles after the end of the cycle
  that composes it. It reaches the operand stage three cycles after its
  composition, passes the result queue and the pin register, and reaches
  ``out_valid`` three cycles after it leaves the partition.
- The collector sends one word a cycle from a partition whose words are waiting.

The reference model gives these counts, with the same event in every partition:

.. list-table::
   :header-rows: 1

   * - Event in each partition
     - Beat of the last voltage word, one lane (first beat 0)
     - RTL and model, one lane
     - RTL and model, two lanes
   * - ``valid`` = 0
     - 197
     - 464
     - 292
   * - Singular, to ground
     - 204
     - 478
     - 294
   * - Singular, between two nodes
     - 199
     - 468
     - 292

With one lane the step is one cycle longer when its sampling edge lies an odd
number of edges after R. The bench checks the count and the order of the
partitions in every such step that runs without output backpressure, including
a step that mixes the three events.

Clocks, resets and modes
------------------------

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
     - everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB slave and its half of the crossing

The two clocks are asynchronous. The only paths between them are the request
and acknowledge of the register crossing, each through a two-stage synchronizer
(the acknowledge with its tag), and the address, data and request tag that the
four-phase handshake holds stable while they are sampled. The core half sets the
acknowledge's tag before it raises the acknowledge, and a core reset clears both
but leaves the read data and error flag as they were, so an acknowledge that the
APB half synchronized before the reset still ends its access with the access's
own result. These paths are bounded by ``set_max_delay`` of 1.25 ns and have no
hold check.

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer on ``clk``. A pipeline of two registers then carries a synchronous
reset to each partition, where it is registered at the pin like every other
input, so every partition leaves reset in the same cycle, five cycles after
``rst_n`` rises. The APB half reads ``rst_n`` only through a two-stage
synchronizer of its own on ``pclk``, so that its state machine and
``apb_pslverr`` see the fall on one edge, the second or third ``pclk`` edge
after it, and the release two or three edges after it. The APB half's request
is high only in its wait state. The minimum length of 40 ns covers the core
synchronizer, the pipeline and the four-phase handshake, whose acknowledge the
reset clears, and it spans at least four ``pclk`` edges, so the APB half ends an
access in flight with an error and lowers its request before the core half
leaves reset. ``presetn`` is released
through its own synchronizer on ``pclk``. Its minimum length of 20 ns covers two
``pclk`` cycles, and the core half of the crossing sees the low request long
before the APB half raises a new one. A reset of one domain alone leaves the
other running, as the interface describes.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate is open
and both clock pins run at 100 MHz. Every flop except the reset and data
synchronizers is a scan flop. A chain holds at most 250 flops, stays inside one
partition or inside the top and never mixes clock domains. The top's chains hold
only ``clk`` flops, except chain 359, which holds the APB slave's ``pclk`` flops.

Partition budgets
-----------------

Every partition port is registered next to its pin, and the top registers the
other end in the centre tile, so each path between the levels is one hop from
register to register over a top route of under 150 µm. At the slow corner with
the 5% derate such a hop takes about 310 ps: about 90 ps from the clock to the
launching register's output, two BUFx4 stages of about 70 ps each over 75 µm,
about 30 ps of wire and 30 ps of setup. The partition's constraints therefore give
the top 750 ps of the 1,250 ps period as input and output delay, counted from the
mean clock arrival at the partition's registers. That leaves the partition 470 ps
after the setup uncertainty, of which a port needs about 100 ps (input buffer and
setup) or 160 ps (clock to output and output buffer), so the port registers stay
at their pins. The top's register and route take about 270 ps on a partition
input and 210 ps on an output, which leaves about 480 ps for the clock skew
between the partition's registers and the centre tile's. The flat timing of both
levels checks the real figure. The minimum delays are 0, so the partition meets
hold at its own pins whatever the top's route. In ``shift`` every partition port
gets 3.5 ns: the 3 ns that the tester takes at the die edge and 500 ps for the
route to the partition's scan pins.

Cell list
---------

The restricted view is written at build time from the installed ASAP7 Liberty
files, by removal only. These cells are removed:

- every logic cell below x1 drive (names with ``xp``), fillers and taps kept,
- every SLVT flop, latch and clock gate,
- every AOI or OAI gate whose stage has three transistors in series, and every AO
  or OA cell built on such a stage, as read from the kit's transistor netlists.

AOI21, AOI22, OAI21, OAI22, AO21, AO22, OA21 and OA22 remain at x1 and above.
SLVT combinational cells may be at most 28% of the instances at each level.
Synthesis, the adder map, the clock tree, repair, tie and filler cells all take
their cells from this view. An audit of every netlist and routed database
reports the banned masters (there must be none) and the SLVT share.

RTL freeze and measured outlines
--------------------------------

The RTL is frozen at commit 743635b. Its logic is that of c2fb75b, the previous
freeze, with the register crossing changed in the top alone: the APB half reads
``rst_n`` and the acknowledge's tag only through its two-stage synchronizer, its
request is high only in its wait state, and the core half keeps its result
through a core reset. The partition's RTL is that of c2fb75b. The logic of
c2fb75b is that of 5c40f5b with the Schur unit's reciprocal split into seven
cycles. The partition keeps the six-cycle reciprocal, so its logic is that of
5c40f5b. The logic of
5c40f5b is in turn that of 63accb0, since 5c40f5b only keeps the top's assertions
from judging state before the reset has acted, with a flag that only they read
and that synthesis removes. A later RTL change needs a new entry here.

The planned sizes are about 80,000 cells for the partition with one lane and
80,000 for the top. The cell count of each level is held to a ceiling of 160,000,
twice its planned size, because synthesis settings alone move the count by half.
The outlines below were frozen at RTL freeze and are goals on the die area, at
most 20,730 µm² for the partition (143.96 µm square) and 231,500 µm² for the top
(501.34 × 461.70 µm).

Each measured figure below names the RTL and the run it comes from (run records
in the repository's run table):

- Partition (measured at c2fb75b, runs P9 and P10, which are identical): 82,770
  cells after synthesis, 75,035 logic cells (buffers and ties aside) and 84,232
  placed cells at the end of routing, in 10,434 µm² of cells; die 143.938 ×
  143.938 µm (20,718 µm²), core 141.75 × 141.75 µm (20,093 µm²); utilization
  (cells, taps and SRAMs over the core) 55.9% after routing.
- Top (measured at c2fb75b, run T14): 83,445 cells after synthesis, the eight
  partition instances among them, and 83,162 placed cells, partitions apart, in
  10,974 µm² of cells; die 501.28 × 461.70 µm (231,442 µm²), aspect 1.09, core
  equal to the die; the partitions' lower left corners stand at x = 42.71,
  198.67 and 354.58 µm and y = 2.73, 158.64 and 314.59 µm (the centre tile empty
  of partitions).
- Top at 743635b (run C2): 83,343 cells after synthesis, against 83,437 in
  run C1 at c2fb75b with the same flow; routed, after three timing ECO rounds,
  85,993 placed cells, partitions apart, in 11,025.1 µm² of cells (the sign-off
  run of C2b).

Cells and area by unit
~~~~~~~~~~~~~~~~~~~~~~

The tables below count the instances of each final database by the first level
of hierarchy in their names (``scripts/unit_area.tcl``, which the hand-off runs
on both levels and writes beside the views). Cells that the flow adds after
synthesis carry no unit name and have rows of their own. Areas are the cells'
outlines.

Partition, from the final database of run P10 (commit 3ed53fa, the RTL of
c2fb75b):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (µm²)
     - Contents
   * - ``u_lanes``
     - 32,403
     - 3,685.8
     - operand multiplexers, the FMA lane, the reciprocal
   * - ``u_sequencer``
     - 18,413
     - 2,263.1
     - update and solve sequencing, operand slots
   * - ``g_bank.u_bank``
     - 11,067
     - 1,642.7
     - register files (c, d, w), clock-gated by bank
   * - ``u_injections``
     - 5,156
     - 711.5
     - injection staging and active copy
   * - ``u_blocks``
     - 3,636
     - 480.9
     - sweep block buffer
   * - ``u_up``
     - 3,591
     - 509.8
     - upward port to the top
   * - ``u_conditioning``
     - 1,415
     - 154.6
     - cancellation and drift estimate
   * - ``u_store``
     - 742
     - 85.5
     - SRAM wrapper (the two SRAMs apart)
   * - ``u_links``
     - 736
     - 90.0
     - link table
   * - partition-level logic
     - 1,775
     - 210.5
     - pin registers and glue, ties
   * - clock tree
     - 1,685
     - 310.9
     - tree buffers and the tree builder's balancing loads
   * - hold, repair and port buffers
     - 3,613
     - 289.2
     - added by the flow (2,253 hold buffers)
   * - logic cells in all
     - 84,232
     - 10,434.3
     - planned about 80,000
   * - taps, fillers
     - 99,816
     - 8,781.0
     - physical cells
   * - SRAMs
     - 2
     - 722.3
     - ``fakeram7_128x64``

The partition is 5% over its planned 80,000 cells, by the flow's 5,298 clock,
hold, repair and port buffers; its logic from synthesis (82,770 cells, 75,035
without buffers and ties) is within the plan. The lane unit is the largest: it holds
the reciprocal as well as the FMA lane, and the first synthesis put the
reciprocal near 13,500 cells and the lane near 9,000. The
plan's first estimate of 26,000 cells for the partition counted two lanes before
either arithmetic unit was synthesized; the corrected plan is 80,000.

Top, from the final database of run T31 (commit 3915d60, after its timing ECO;
``scripts/unit_area.tcl``, written with the hand-off views as ``fiord_slv_units.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (µm²)
     - Contents
   * - ``u_schur``
     - 50,478
     - 6,160.0
     - Schur unit: intake, flop store, sequencer with its lane and reciprocal
   * - ``g_port.u_port``
     - 19,909
     - 2,835.0
     - the eight partition ports with their FIFOs
   * - ``u_regfile``
     - 3,971
     - 498.7
     - APB register file and inverse access
   * - ``u_distributor``
     - 2,099
     - 219.0
     - injection distribution to the partitions
   * - ``u_stream_out``
     - 2,011
     - 283.3
     - voltage stream out
   * - ``u_collector``
     - 949
     - 117.2
     - collection of the partitions' results
   * - ``u_cross_apb``, ``u_cross_core``
     - 1,011
     - 133.5
     - the two halves of the register crossing
   * - ``u_stream_in``
     - 425
     - 76.0
     - injection stream in
   * - ``u_sequencer``, ``u_up_router``, ``u_reset``, ``u_apb_slave``
     - 472
     - 65.6
     - step sequencing, up-port routing, resets, APB slave
   * - top-level logic and ties
     - 96
     - 14.6
     - glue at the top level, tie cells
   * - clock tree
     - 1,468
     - 280.4
     - tree buffers, the store's group buffers, partition clock buffers, far-sink buffers
   * - hold, repair and port buffers
     - 3,311
     - 356.2
     - added by the flow and its ECO (526 hold buffers, 749 port buffers)
   * - logic cells in all
     - 86,200
     - 11,039.3
     - planned about 80,000
   * - taps, fillers
     - 228,581
     - 42,652.3
     - physical cells
   * - partitions
     - 8
     - 165,745.2
     - ``fiord_subnet``

The top is 8% over its planned 80,000 cells. The Schur unit holds more than half
of them: its flop store alone is 49 words of 32 bits with a clock gate each, and
its lane and reciprocal are a copy of the partition's arithmetic. The flow adds
4,779 cells (clock tree, hold, repair and port buffers); the port buffers between
the scan ports and the partitions, taken out up to T26, are among them. The
figures count instances by the first level of their names; the buffers added after
synthesis carry no unit and have rows of their own.

Floorplan
---------

Partition
~~~~~~~~~

The partition's synthesis with one lane on the restricted view gives 82,749
cells (9,916 µm² of cells once placed, run P5) and two SRAMs of 361 µm² each. At
the target of 54% (cells, taps and SRAMs over the core) that needs a square core
of about 141 µm, and the placed partition is 143.9 µm square (core 141.7 ×
141.5 µm) at 53.1%. The planned 90 µm tile would hold only a third of the logic. The two
SRAMs stand unrotated at the north-east corner, one above the other with eight
rows (2.16 µm) between them, so their pin edges (M4, on the macros' left side)
face west into the logic, where the lanes and the sequencer place themselves. The
gap is free of cells (it lies inside both macros' row halos) and gives the router
room at the pins next to the shared edge; with the SRAMs abutted, one M4 spacing
fault there did not clear. The functional pins (``dn_``, ``up_``, ``link_``, ``step_``,
``clk``, ``rst_n``) form an L along the south and west edges near the south-west
corner, and the scan pins lie on the north and east edges. Signals route on M1 to
M6. The grid has M1 and M2 rails, M5 and M6 straps and a denser M5 grid over the
SRAMs, and VDD and VSS leave as M6 straps.

Top
~~~

The top is a 3 × 3 grid of partition tiles with 11.9 µm channels (the limit is
12 µm; rounded to the placement grid, channels set at 12 µm came out 12.01 to
12.02 µm wide in T26, and set at 11.9 µm at most 11.93 µm from T27 to T31), a 42.7 µm strip
along the west edge (the 40 µm keep-out and a 2.7 µm routing margin) and a 2.7 µm
routing margin along the north, south and east edges. With the 143.96 µm tile
the die is 501.12 × 461.43 µm (T27 to T31; the core the die but for two rows, 0.54 µm, on
the south and north edges), an aspect of 1.09, against the planned 340 × 300 µm. The margins are where
the partitions' scan pins meet the top's scan ports: with the partitions flush
with the die edge, or with the keep-out, those pins lie under obstructions with no
track to reach them. The margins hold rows, so each port buffer between a top
scan port and a partition chain end stands in the margin between the two (up to
T26 those buffers were taken out after global placement, from T6, when the
margins held no rows and the buffers landed in the channels; sign-off's electrical
check wants a buffer between each port and the logic). The eight partitions stand
around the centre tile, which holds the Schur unit, the collector, the
distributor, the step sequencer and the APB register file (about 9,500 µm² of
cells after synthesis, 46% of the tile). Their orientations turn each partition's
pin corner toward the centre (R0 at north-east, north and east, MY at north-west
and west, MX at south and south-east, R180 at south-west) and their scan edges
toward the die edge. The strip holds the 40 × 40 µm process-monitor keep-out at
the south-west corner, blocked for placement and for routing on M1 to M7, and
above it the stream pipeline registers next to the west pins. The APB pins and
the ports of the top's own scan chains are on the north edge, in the mouths of
the two channels between the top row's partitions, so that their nets run down
the channels; global routing gives M7 no capacity over a partition. The top
routes signals on M1 to M7 and keeps M8 and M9 for power. The floorplan script
builds this from the partition's abstract.

Power
-----

The static drop allowed on each rail is 2.5% of the supply, shared as 1.0% inside
a partition and 1.5% at the top, because the drops of the two levels add. Each
SRAM is counted at 2 mW. The partition has M1 and M2 rails, M5 and M6 straps and
a grid over the SRAMs, and brings VDD and VSS out as M6 straps. The top adds M7
straps over the partitions' M6 pins and an M8 and M9 mesh over the whole die.
The top is fed at the bump sites of the chip's flip-chip array, VDD and VSS each
on a 50 µm grid, on the M9 straps under each pad. The process-monitor keep-out
has no metal from M1 to M7.

At the top the cell grid of the partition (M1 and M2 rails, M5 and M6 straps at a
5.4 µm pitch) covers the centre tile, the channels and the west strip. M7 straps
of 0.544 µm (the layer's widest) run in pairs every 5.4 µm over the whole core and
meet the partitions' M6 pins through a macro grid. Each supply has two 2.0 µm
straps 2.5 µm apart on M8 and on M9 every 25 µm (2.0 µm is the widest strap on
either layer), so that it has an M9 pair under every bump column. The bumps sit on
every other M9 pair of their supply, VDD at y = 25 + 50k µm and VSS at
y = 50 + 50k µm, 90 of each; a bump's 16 µm pad covers both straps of its pair and
feeds each at three points 6 µm apart, 540 points a supply, and
``scripts/power_sources.tcl`` writes them from
the top's database into ``signoff/fiord_slv.power.toml``.
