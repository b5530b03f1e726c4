Fiord-SLV interface
===================

Fiord-SLV solves one model step of a 128-node switched network for every rising
``step_strobe``. You feed it one input frame per step on the input stream, and it
returns the 128 node voltages on the output stream. The host sets it up over APB:
it loads the sixteen-node inverse of every subnetwork, writes the link map and
then starts the solver. This document gives everything that can be seen at the
ports and in the registers. The arithmetic is in the specification.

All values are IEEE-754 binary32. Subnormal inputs are read as zero and subnormal
results are returned as zero. The bit patterns given below are those on the
wires.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``step_strobe``
     - in
     - 1
     - ``clk``
     - Starts a step when sampled high
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Input stream handshake
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - Input frame word
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - Marks the last word of a frame
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Output stream handshake
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - Two node voltages
   * - ``out_index``
     - out
     - 6
     - ``clk``
     - Word index within the step (0 to 63)
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - Marks the 64th word of a step
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - Transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 360, 360
     - ``clk``
     - Scan chains: 40 for each partition copy (partition ``s`` owns bits
       ``40*s`` to ``40*s+39``) and 40 for the top (bits 320 to 359). Bit 359
       is the APB slave's chain and is clocked by ``pclk``. Every other chain
       is clocked by ``clk``

Streams
-------

Both streams transfer a word in a cycle in which valid and ready are both high.
The sender must keep valid high and the word stable until it is taken. The
receiver may change ready in any cycle.

Input frame
~~~~~~~~~~~

A frame is exactly 72 words, with ``in_last`` high on the 72nd word and low on
all others. Words 0 to 7 are the event words of subnetworks 0 to 7. Words 8 to 71
are the injection words. Injection word ``m`` (frame word ``8+m``) carries the
current injections of global nodes ``2m`` and ``2m+1``. Global node ``n`` is local
node ``n mod 16`` of subnetwork ``n / 16``.

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - ``delta_g``
     - Conductance change, binary32
   * - [35:32]
     - ``p``
     - Local node p
   * - [39:36]
     - ``q``
     - Local node q
   * - [40]
     - ``ground``
     - 1: the switch lies between p and ground, and q is ignored
   * - [62:41]
     -
     - Ignored
   * - [63]
     - ``valid``
     - 1: apply the event in this step; 0: no switch event in this subnetwork

An event with ``ground`` = 0 and ``p`` = ``q`` has no effect on the network
(α is zero). It is applied as written.

.. list-table:: Injection word
   :header-rows: 1

   * - Bits
     - Description
   * - [31:0]
     - Injection of node ``2m``
   * - [63:32]
     - Injection of node ``2m+1``

Output word
~~~~~~~~~~~

Every step returns 64 words, one for each ``out_index`` from 0 to 63, each index
exactly once. ``out_data[31:0]`` is the voltage of node ``2*out_index`` and
``out_data[63:32]`` that of node ``2*out_index+1``. The words of a subnetwork
leave together, in index order, and the subnetworks leave in the order in which
they finish, so the order of words within a step is free. ``out_last`` is high on
the 64th word of the step, whichever index it has. The words of step n+1 never
leave before the last word of step n.

Step timing
-----------

A step starts at a rising edge of ``clk`` that samples ``step_strobe`` high while
all of these hold: ``CTRL.run`` is 1, no step is running and a complete frame is
staged. The step ends when its last output word is taken, and a strobe sampled
at the edge that takes the last output word finds the step still running.
``CYCLES`` then holds the number of clock cycles from the starting edge to the
edge that takes the last word. With ``out_ready`` held high, that is at most 799
cycles for every link map, so a strobe every 800 cycles (1 µs at 800 MHz) always
finds the solver idle.

The frame staged for step n+1 may be sent while step n runs. A frame is staged
when its 72nd word has been taken. ``in_ready`` is low while a complete frame is
staged and not yet used by a step, so at most one frame waits. It is high at
every other time once the core is out of reset.

.. list-table:: Outcomes at the step strobe
   :header-rows: 1

   * - Case at the sampling edge
     - Outcome
   * - ``CTRL.run`` is 0
     - No step starts. Nothing else changes.
   * - A step is running
     - No step starts. ``STATUS.overrun`` is set. A staged frame stays staged.
   * - Run, idle, no complete frame staged (none, or part of one)
     - No step starts, no inverse changes and no output is produced.
       ``STATUS.missing_frame`` is set. The words of a partial frame stay
       and the frame completes as usual for a later strobe.
   * - Run, idle, frame staged
     - The step starts on that frame. The stage is free again from the fourth
       edge after the sampling edge, which can take the next frame's first word.

``step_strobe`` is sampled as a level in every cycle, so a strobe held high for
two cycles starts a step and then sets ``STATUS.overrun``. A strobe sampled at
the edge that takes the 72nd word finds no complete frame yet.

A frame with the wrong length is discarded and sets ``STATUS.frame_length``. That
is a frame whose ``in_last`` comes on a word other than the 72nd (the frame ends
there), or a 72nd word without ``in_last`` (the words that follow, up to and
including the next word with ``in_last``, are taken and discarded). The next word
after the discarded frame starts a new frame.

Link map and inverse access
---------------------------

The solver must be stopped (``CTRL.run`` = 0 and no step running) for a write to
the inverse window, a read of the inverse window, a write to a link register or a
write to ``INV_VALID``. Otherwise the access ends at once with ``apb_pslverr`` and
has no effect. Clearing ``CTRL.run`` while a step runs lets that step finish. The
solver is stopped from the second edge after the one that takes the step's last
output word.

When a write to ``CTRL`` sets ``run`` to 1 while any bit of ``INV_VALID`` is 0,
the whole write is refused with ``apb_pslverr``, and ``CTRL`` keeps its value.

APB registers
-------------

``apb_prdata`` changes only in the cycle in which ``apb_pready`` is high, and is
0 after an APB reset.

Every register is 32 bits wide, and ``apb_paddr[1:0]`` is ignored. Every access
takes several ``pclk`` cycles, because every register lives in the core clock
domain. With ``clk`` at 800 MHz, ``apb_pready`` is high at the latest in the
tenth ``pclk`` cycle after the setup phase. An access that ``rst_n`` interrupts,
or one that starts while the APB half is still leaving its own reset, can take
up to 18 cycles. A write that ends without ``apb_pslverr`` has taken effect in
the core when its access ends. An access to an address that is not listed below
ends with ``apb_pslverr``, reads 0 and has no effect. Writes to read-only
registers and bits are ignored and end without error. Bits that a register does
not list read 0, and writes to them are ignored. A flag that is raised in the
cycle of its clearing write stays set.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4653_4C56
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``: 1 lets step strobes start steps. [15:8] ``loss_limit``:
       bits of the update denominator that may cancel before
       ``STATUS.cancellation`` is set
   * - 0x0008
     - ``STATUS``
     - RW1C / RO
     - 0
     - Sticky flags, each cleared by writing 1: [0] ``overrun``,
       [1] ``missing_frame``, [2] ``frame_length``, [3] ``singular``,
       [4] ``cancellation``, [5] ``pivot``, [6] ``non_finite``, [7] ``drift``.
       Read only: [8] ``busy`` (a step is running), [9] ``staged`` (a complete
       frame waits), [23:16] ``reload`` (one bit per subnetwork whose inverse
       must be reloaded)
   * - 0x000C
     - ``CYCLES``
     - RO
     - 0
     - Cycle count of the last finished step
   * - 0x0010
     - ``INV_VALID``
     - RW
     - 0
     - One bit per subnetwork. Writing 1 to bit ``s`` declares the inverse of
       subnetwork ``s`` loaded, clears its drift estimate and its ``reload`` bit.
       Writing 0 clears the bit
   * - 0x0014
     - ``DRIFT_LIMIT``
     - RW
     - 0x0002_8F5C
     - Limit of the drift estimate, in units of 2⁻²⁴ (the reset value is
       about 1%)
   * - 0x0100 + 8k
     - ``LINK_NODES[k]``
     - RW
     - 0
     - Link ``k`` (0 to 7): [6:0] ``from`` node, [14:8] ``to`` node (global
       numbers), [31] ``enable``
   * - 0x0104 + 8k
     - ``LINK_R[k]``
     - RW
     - 0
     - Resistance of link ``k``, binary32
   * - 0x8000 to 0x9FFF
     - inverse window
     - RW
     - undefined
     - See below

A write to ``LINK_NODES[k]`` with ``enable`` = 1 and both nodes in the same
subnetwork ends with ``apb_pslverr`` and has no effect. Two links may share a
node.

Inverse window
~~~~~~~~~~~~~~

Address ``0x8000 + 0x400*s + 8*w + 4*h`` reaches half ``h`` of word ``w`` (0 to
127) of subnetwork ``s``. Word ``8*i + j/2`` holds ``H[i,j]`` in its low half for
even ``j`` and ``H[i,j+1]`` in its high half. A write to the low half (``h`` = 0)
is held in one register for the whole window, which ``rst_n`` clears to 0. A
write to the high half writes the whole word into the current copy of the
subnetwork's inverse, with the held low half. A read of either half reads the
word from the current copy and returns that half. You must load a symmetric
inverse.

Status conditions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``overrun``
     - A strobe is sampled with run set while a step runs
   * - ``missing_frame``
     - A strobe is sampled with run set, no step running and no complete frame
   * - ``frame_length``
     - A frame is discarded for its length
   * - ``singular``
     - An update denominator is zero, infinite or NaN. That update is skipped
       and the subnetwork's ``reload`` bit is set
   * - ``cancellation``
     - An update denominator loses more than ``loss_limit`` bits. The update is
       applied and the ``reload`` bit is set
   * - ``pivot``
     - A link-system pivot is zero, negative or NaN
   * - ``non_finite``
     - The current of an enabled link, or an output voltage, is infinite or NaN
   * - ``drift``
     - An applied update leaves a subnetwork's drift estimate above
       ``DRIFT_LIMIT``. Its ``reload`` bit is set. A stiff close and open pair
       sets it at the reset limit too

A step's flags and ``reload`` bits are set by the time its last output word is
taken.

Clocks, resets and requests that meet
-------------------------------------

``rst_n`` resets the whole core domain. Its assertion is asynchronous and its
release is synchronized to ``clk``. It clears the registers, discards a staged or
partial frame and the running step, and marks every inverse invalid. Hold it low
for at least 40 ns, while ``clk`` runs. ``in_ready`` and ``out_valid`` fall as
soon as ``rst_n`` falls, so no stream word is taken or offered while the core is
in reset. ``in_ready`` can rise from the eighth ``clk`` cycle after ``rst_n`` rises,
once the reset has reached every partition.

``presetn`` resets only the APB slave and its half of the clock crossing. A
running step, the registers and the streams are not disturbed. Hold it low for at
least 20 ns, while ``pclk`` runs. ``apb_pready`` is low while the APB slave is in
reset. An access can start in the first ``pclk`` cycle after ``presetn`` rises.
``pclk`` may stop while no APB access is in progress.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access while ``rst_n`` is low, or ``rst_n`` falls during an access
     - The access ends with ``apb_pslverr``, has no effect and, when it starts
       while ``rst_n`` is low, reads 0. A write that was
       already carried out in the core before the reset keeps no effect, since
       the reset clears it. The APB half sees the fall of ``rst_n`` through a
       two-stage synchronizer on ``pclk``, so only an access that ends less than
       four ``pclk`` cycles after the fall may still end without
       ``apb_pslverr``, and its effect is then cleared by the reset. An access
       that starts while the APB half is still leaving its own reset (about
       eight ``pclk`` cycles after ``presetn`` rises) waits for it. If ``rst_n``
       has risen by then, the access is either carried out as usual or ends
       with ``apb_pslverr`` and no effect, and ``apb_pslverr`` tells which
   * - ``presetn`` falls during an access
     - The access is abandoned. A register write that had reached the core
       may or may not take effect, so you must repeat it. Its late completion
       never ends a later access
   * - Inverse, link or ``INV_VALID`` access while a step runs or run is set
     - Ends with ``apb_pslverr``, no effect
   * - Strobe during a step, strobe without a frame
     - See the step strobe table
   * - A frame arrives during a step
     - It is staged for the next step
   * - ``out_ready`` low
     - The output stream waits. The step ends later and ``CYCLES`` counts
       the wait. Input staging goes on
   * - ``CTRL`` or ``DRIFT_LIMIT`` write during a step
     - ``loss_limit`` and the drift limit apply from the next step. Clearing
       ``run`` lets the running step finish
   * - APB access that starts at the first ``pclk`` edge after ``rst_n``
       rises
     - Carried out as usual. The release reaches the APB half through a
       two-stage synchronizer on ``pclk`` before the access needs it

Partition ports
---------------

The partition ``fiord_subnet`` is placed eight times. Every input and output
is registered next to its pin. Its reset is synchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - Scan chains
   * - ``dn_valid``
     - in
     - 1
     - Command valid (the partition accepts one every cycle)
   * - ``dn_kind``
     - in
     - 3
     - Command kind (below)
   * - ``dn_addr``
     - in
     - 7
     - Command address
   * - ``dn_data``
     - in
     - 64
     - Command data
   * - ``step_start``
     - in
     - 1
     - One-cycle pulse: make the staged event and injections active and run a
       step
   * - ``link_valid``
     - in
     - 1
     - Link current valid
   * - ``link_index``
     - in
     - 3
     - Link ``k``
   * - ``link_data``
     - in
     - 32
     - Link current ``i_k``
   * - ``up_valid``, ``up_ready``
     - out, in
     - 1, 1
     - Result word valid, and the top's grant for one word (below)
   * - ``up_kind``
     - out
     - 2
     - Result kind (below)
   * - ``up_index``
     - out
     - 6
     - Result index
   * - ``up_data``
     - out
     - 64
     - Result data
   * - ``step_done``
     - out
     - 1
     - One-cycle pulse after the last voltage word is sent
   * - ``step_flags``
     - out
     - 4
     - Valid with ``step_done``: [0] singular, [1] cancellation, [2] drift,
       [3] non-finite

.. list-table:: Commands into a partition
   :header-rows: 1

   * - ``dn_kind``
     - Name
     - ``dn_addr``
     - ``dn_data``
   * - 0
     - event
     -
     - Event word (staged)
   * - 1
     - injection
     - [2:0] word ``m`` of the subnetwork
     - Injections of local nodes ``2m`` and ``2m+1`` (staged)
   * - 2
     - inverse write
     - word ``w``
     - Word of the current copy
   * - 3
     - inverse read
     - word ``w``
     - The word of the current copy returns as a read result
   * - 4
     - link
     - [2:0] link ``k``
     - [0] the link has an end in this subnetwork, [4:1] local node ``n_k``,
       [5] the end is the link's to-node (``s_k`` = −1)
   * - 5
     - commit
     -
     - Clear the drift estimate
   * - 6
     - limits
     -
     - [7:0] ``loss_limit``, [63:32] drift limit

Inverse write, inverse read, link, commit and limits commands are sent only while
no step runs. A read result may take up to 8 cycles to appear.

.. list-table:: Results from a partition
   :header-rows: 1

   * - ``up_kind``
     - Name
     - ``up_index``
     - ``up_data``
   * - 0
     - Z
     - {k, l}, k ≤ l
     - [31:0] ``Z[k,l]`` of this subnetwork
   * - 1
     - e
     - [2:0] k
     - [31:0] ``e[k]`` of this subnetwork
   * - 2
     - voltage
     - [2:0] word ``m``
     - Voltages of local nodes ``2m`` and ``2m+1``
   * - 3
     - read
     -
     - The word read

In a step, a partition with a link set ``L`` (the links with an end in it) sends
one Z word for each pair k ≤ l of ``L`` and one e word for each k of ``L``, then
waits for the link currents of ``L``, and then sends its eight voltage words and
pulses ``step_done``. The order of its Z and e words is free. The top broadcasts
the link currents in the order k = 7 down to 0, each once, on ``link_valid``.

Result handshake
~~~~~~~~~~~~~~~~

``up_ready`` grants the partition one word. It is not a handshake on the word
itself, because the partition registers ``up_ready`` at its pin like every other
input. The partition may raise ``up_valid`` in a cycle only if ``up_ready`` was
high two cycles before, and every cycle with ``up_valid`` high carries one word
that the top must take. A grant that the partition does not use is lost.

.. list-table:: One granted word
   :header-rows: 1

   * - Cycle
     - At the pins and in the registers
   * - t
     - ``up_ready`` high, driven from the top's register
   * - t+1
     - The grant is in the partition's pin register, which takes a word from
       its queue
   * - t+2
     - ``up_valid`` high with the word
   * - t+3
     - The word is in the top's input register

Words therefore follow a low ``up_ready``. If ``up_ready`` is low from cycle t
on, a word may still appear in cycles t and t+1, and none from t+2 until
``up_ready`` is high again. The top decides ``up_ready`` one cycle ahead, so when
it lowers it up to three granted words are still on their way to its input
register. It grants a word only if its receive buffer has room for that word
and for every word granted before it. Four entries let one word a cycle flow.
