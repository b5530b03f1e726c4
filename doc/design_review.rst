Design review
=============

The plan was reviewed against the requirements before design work began, by
reading it and working concrete cases through it. A second reading added the
cases R1 to R3. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. The bench runs and
the mutant runs are part of CI. The schedule model, the drift run and the unit
benches are run by hand (``tests/model``, ``tests/schur``, ``tests/subnet``,
``tests/top``), and their figures are in the specification and in runs/.

The cases O1, O3, L1, B1 and B2 were found against the planned 400-cycle step
with two lanes. Since the RTL freeze the partition has one lane, and the goal
that binds the runs covering these cases is at most 799 cycles. The measured
counts are in the specification, section Cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A ring step booked the lanes and the SRAM port twice and needed about
       393 cycles.
     - serious
     - Symmetric 2 × 2 block sweep (136 FMAs, 72 reads, 128 writes), w as one
       ordered chain per row in the sweep's free slots, output overlapping the
       last corrections.
     - Schedule model (ring), bench run ``workload``
   * - O2
     - Closing and opening a stiff switch left ``H[p,p]`` at 0.955 without any
       flag.
     - serious
     - Cancellation flag on the update denominator with a programmable
       ``loss_limit``, and the host reloads with the solver stopped.
     - Bench run ``stiff``
   * - O3
     - The star map (eight boundary nodes in one subnetwork) ran to about 471
       cycles and no sign-off figure saw it.
     - serious
     - Z formed from the old copy before the sweep, factoring starts as soon as
       the first pivot is final and waits entry by entry, the star map has its
       own run, and the goal (now 799 cycles with one lane) binds the largest
       count over all runs.
     - Schedule model (star), bench run ``star``
   * - L1
     - The hub map exceeded 400 cycles on two lanes and 800 on one.
     - serious
     - As O3.
     - Schedule model (nb from 2 to 8, one lane)
   * - L2
     - A late acknowledge from before an APB reset completed the next access.
     - serious
     - Tagged four-phase crossing with retry on a mismatched tag, and every core
       access bounded because inverse and link accesses are refused while the
       solver runs.
     - Bench run ``resets``
   * - L3
     - AO and OA cells built on a three-high stack stayed on the list.
     - minor
     - Stack heights read from the kit's transistor netlists, and those cells
       removed.
     - Cell-list test, audit of every netlist
   * - L4
     - The stock adder map brings back ``HAxp5``.
     - minor
     - No adder map that names a removed cell.
     - Audit of each synthesized netlist
   * - L5
     - ``in_ready`` took a word at the first edge of a core reset.
     - minor
     - ``in_ready`` and ``out_valid`` gated after their port flops by the
       asynchronously asserted reset.
     - Bench run ``resets``
   * - L6
     - The shift-mode port budget collided with the 1.25 ns reset bound.
     - minor
     - Both resets are asynchronous inputs bounded by ``set_max_delay`` with no
       input delay, in both modes.
     - ``signoff run --early`` on each level
   * - B1
     - The worst legal link map missed 400 cycles by about 45.
     - serious
     - Accumulation moved to an adder at the Schur intake, Z sent before the
       boundary w, factoring not waiting for e or for every Z.
     - Schedule model (nb from 2 to 8), bench run ``star``
   * - B2
     - The ring estimate had no real margin.
     - serious
     - As O1, with the phase table rebuilt from operation counts.
     - Schedule model (ring), bench run ``workload``
   * - B3
     - The 12-cycle pivot recurrence did not close with registered reads and
       writes.
     - serious
     - Product form for the diagonal and the first off-diagonal, FMA result
       forwarded to its own operand multiplexer. On one lane only a pivot whose
       operands are final can follow in 12 cycles, since the other updates of
       the factorization share the lane. With the Schur unit's seven-cycle
       reciprocal such a pivot takes the full 12 cycles.
     - Assertion ``pivot_spacing`` in the Schur unit (the case without
       contention), Schur unit test, schedule model
   * - R1
     - Rounding errors of ordinary switching add up over many events while
       every single update stays under the cancellation limit (a +30/−30 pair
       loses 5 bits and leaves about 3·10⁻⁵).
     - serious
     - Drift estimate per subnetwork (sum of 2^(2·loss) since the last
       commit), with a ``drift`` flag at a programmable ``DRIFT_LIMIT``.
     - Bench run ``stiff``, long drift run of the model against double
       precision
   * - R2
     - The link matrix diagonal depended on the arrival order of the two Z
       words, since FP32 addition is not associative.
     - serious
     - The two Z terms are added first and the resistance last, and every entry
       has at most two terms, so the sum is independent of the order.
     - Schur unit test with shuffled arrival orders, bench runs ``workload``
       and ``star``
   * - R3
     - A strobe with an incomplete frame had no defined outcome.
     - serious
     - Such a strobe starts no step, changes no inverse, sends nothing and keeps
       the partial frame. Overrun and wrong-length frames are defined as fully.
     - Bench run ``status``
