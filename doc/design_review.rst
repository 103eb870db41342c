.. ==========================================================================
.. design_review.rst : review findings and their coverage
.. ==========================================================================

==========================
Llanes-PSP Design Review
==========================

1. Scope
========

The architecture was reviewed before design work against the
requirements alone. Each finding below was shown on a concrete failing
case. The table gives the case, its severity, the fix now in the
specification (``doc/plan.rst``) and the test or run that covers it. A
second reading of the specification added the rows C1 to C5. The status
column gives what the covering test or run showed on release 1.1's
build, ``make signoff`` at c7e876f (run signoff-clean-12-eco, in the
build folder of signoff-clean-12), whose runs are listed in
``runs/README.rst``.

2. Findings
===========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 24 20 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - ``in_valid`` held high gives an engine 64 pairs in 32 cycles, but
       its single-port queue takes one pair a cycle, so half the pairs
       are lost and the step read starves.
     - The distributor accepts at most one beat every three cycles, and
       each engine stages a beat in a two-pair register behind a step
       read of higher priority.
     - Bench runs ``burst`` (back-to-back input after reset and after a
       long output stall) and ``workload`` (full input pressure), on
       the RTL and on the synthesized and final netlists.
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - R2
     - high
     - With every port registered, ``out_ready`` reaches the collector a
       cycle late, so a beat is sent twice or lost at the first stall.
     - The output is a register loaded under the ready pin, and the
       input enters a two-entry skid buffer behind a registered ready.
     - Bench run ``backpressure`` (ready toggling every cycle and held
       low for long stretches), on the RTL and the netlists.
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - R3
     - high
     - A registered ``scan_en`` or ``test_mode`` enters a chain or
       reaches the engines two cycles late, so no chain shifts intact.
     - Both are buffered static nets, exempt from the port-register
       rule, with the clocks, resets and chain ends.
     - The scan shift simulation through every chain (``make scan-sim-
       engine``, ``make scan-sim-top``).
     - 26 of 26 engine chains and 218 of 218 top chains on the final
       netlists (signoff-clean-12-eco, c7e876f). Closed.
   * - R4
     - medium
     - MBIST started in mid-traffic overwrites the SRAMs under running
       blocks, and wrong decisions leave with nothing to flag them.
     - The distributor, collector and engine logic outside the collars
       are held in synchronous reset while MBIST runs and leave it
       empty. Data in flight is discarded.
     - Bench run ``mbist_traffic``, on the RTL and the netlists.
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - R5
     - medium
     - A clock gate closed through reset keeps random state behind it,
       so fail flags read about half failed and a stale strobe raises
       ``out_valid``.
     - Every clock gate passes the clock while its domain's reset is
       asserted, each MBIST start clears the collars' fail flags, and
       the controller loads its copy of them with MBIST_DONE.
     - Gate-level bench runs from random starts and the MBIST runs on
       the netlists (sign-off ``gatesim``), and the four-state run
       after reset (``make xcheck``).
     - ``gatesim`` 24 of 24 at both levels, and ``make xcheck`` passed
       (signoff-clean-12-eco, c7e876f). Closed.
   * - R6
     - medium
     - A shift SDC that holds ``scan_en`` at 1 passes no edge through a
       clock gate, so gated registers go untimed in shift.
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free. Only
       the sign-off SDCs hold them.
     - Sign-off timing in ``shift`` at both levels, and the flat
       timing's endpoint count (``make flat-timing``).
     - Sign-off slack passes in all three modes at both levels (shift
       setup +3,609 ps in the engine and +729.8 ps at the top, SS), and
       flat shift timing finds no unclocked endpoint among 138,101
       (signoff-clean-12-eco, c7e876f). Closed.
   * - R7
     - medium
     - Port budgets that leave out the engine's clock insertion miss
       hold at every spine-to-engine bit at the fast corner.
     - The engine's insertion is a term of its port budgets, and the
       top clocks each row's spine stage at the engine's mean
       port-register arrival.
     - Flat timing with extracted parasitics at the fast corner (``make
       flat-timing``) and the clock report (``make clock-report``).
     - Flat timing passes at both corners. Its worst hold, +8.0 ps at
       FF, lies inside ``u_engine0``. The clock report puts each row
       stage's mean within 59 ps of its engines' mean port-register
       arrival at SS. The spread of two rows exceeds the 62.5 ps that
       the report borrows from sign-off's port rule (row 0 81.2 ps, row
       2 76.6 ps at SS; row 0 70.3 ps at FF); row 0's stage holds six of
       the nine spine chain heads, whose clocks the second ECO round
       moved later (signoff-clean-12-eco, c7e876f). Met, with small
       margins.
   * - R8
     - low
     - At ``P = 5`` or 6 a step's 16 words do not fit one single-port
       SRAM, and at ``P = 3`` a slot fills only part of a word.
     - Words are gathered or split over two SRAMs at those values.
     - None needed while ``P = 4``.
     - Closed. ``P = 4`` was kept (specification section 4.6), so the
       case does not arise.
   * - R9
     - low
     - The traceback budget counted 100 um of loop wire, where the
       macro's ``rd_out`` and ``addr_in`` pins lie 40 to 80 um apart.
     - The budget is 695 ps of the 1,250 ps period.
     - Timing of the traceback loop with both test muxes in (``make
       sram-paths``).
     - +257.2 ps of setup at SS and +227.2 ps of hold at FF on the
       final engine's extraction (``runs/sram_paths.txt``).
   * - R10
     - high
     - ``rst_n`` falls while ``in_valid`` and ``in_ready`` are high, and
       a flop with a synchronous reset keeps ``in_ready`` high for one
       more edge, so a beat is counted but lost.
     - ``in_ready``, ``out_valid`` and ``apb_pready`` are gated after
       their flop by the synchronized reset, which asserts
       asynchronously.
     - Bench runs ``reset_clk``, ``reset_apb`` and ``reset_both``
       (reset falling at a random point in a cycle with the handshake
       high, and an access in the first cycle after it), on the RTL and
       the synthesized and final netlists.
     - Passed at both levels in sign-off, on the RTL (``bench``) and on
       the synthesized and final netlists (``gatesim``), with
       ``reset_clk``, ``reset_apb`` and ``reset_both`` (signoff-clean-12-eco,
       c7e876f). Closed.
   * - R11
     - high (estimate)
     - One source point per bump gives about 3.3% of static drop at the
       top alone, over the 3% in all.
     - Each bump is modelled as points under its pad, and the limit is
       shared as 0.5% in the engine and 2.5% at the top.
     - Sign-off ``ir`` at both levels, with the top fed at the bump
       points.
     - Engine 0.306% (VDD) and 0.408% (VSS) against its 0.5% share;
       top 2.104% (VDD) and 2.115% (VSS) against its 2.5% share, fed at
       the 2,160 bump points (signoff-clean-12-eco, c7e876f). Closed.

3. Second Reading
=================

The cases below came from a second reading of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 24 20 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C1
     - high
     - The fine-estimate update applied the phase error of ``s``,
       measured against the estimate of ``s``, to the winner's
       estimate. With estimates of +1 and -1 degrees and a residual of
       +1 degree, the stored estimate was 2 degrees wrong, enough to
       move a corner point of 1024-QAM past its decision boundary.
     - The update adds the difference between the two estimates, so the
       new estimate is the mean of the winner's estimate and the phase
       that ``s`` measured (specification section 2.4).
     - Bench runs ``truth`` and ``workload``, which compare decisions
       with the transmitted symbols as well as with the model.
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - C2
     - high
     - With the BIST select held in an APB register, the engines leave
       reset at the end of MBIST while the collars still select BIST,
       and accepted beats are lost.
     - The collar select and the functional hold come from one
       ``clk``-domain MBIST-active flop, so both change in the same
       cycle, also after ``rst_n`` alone.
     - Bench runs ``mbist`` and ``mbist_traffic`` (a beat in the first
       cycle after done).
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - C3
     - medium
     - Sign-off's shift SDC holds ``scan_en`` at 1, which is also every
       clock gate's test enable, so flops behind gates have no clock in
       shift sign-off and a hold miss between them goes unreported.
     - The project's flat shift timing sets ``scan_en`` by case analysis
       only at the flops' scan-enable pins and fails on any unclocked
       flop.
     - Flat shift timing at both corners (``make flat-timing``).
     - Flat shift timing passes at both corners, with setup +661.2 ps
       at SS, hold +8.0 ps at FF and no unclocked endpoint among
       138,101 (signoff-clean-12-eco, c7e876f). Closed.
   * - C4
     - medium
     - The BIST comparator read the macro's pins, which scan cannot
       control, so a stuck comparator bit passes a bad SRAM.
     - The comparator reads the output of the bypass mux, which the
       bypass flops control in scan.
     - The capture check (``make capture-check``), which loads the
       bypass flops through the chains, captures once and unloads, at
       both SRAM widths.
     - ``make capture-check`` passed at both widths (2,642 cycles each,
       signoff-clean-12-eco, c7e876f), and it catches the collar survivors
       of both levels' mutant runs. Closed.
   * - C5
     - medium
     - No sign-off mode times the capture paths from the bypass flops,
       which exist only with ``test_mode`` 1 and ``scan_en`` 0.
     - The project's flat timing adds a capture run with ``test_mode``
       1, ``scan_en`` 0 and 10 ns clocks at both corners.
     - Flat capture timing at both corners (``make flat-timing``).
     - Flat capture timing passes at both corners, with setup +661.2
       ps at SS, hold +8.0 ps at FF and no unclocked endpoint among
       136,693 (signoff-clean-12-eco, c7e876f). Closed.

4. Findings of the Specification Work
=====================================

The model written from the first version of the specification showed the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 24 20 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - high
     - With 45-degree offsets applied as ``a + b`` to stream A and
       ``a - b`` to stream B, the 64 hypotheses fall into two classes
       modulo a quarter turn, and the 32 states of a class tie exactly.
       Whole blocks of the ``workload`` case came out turned by a
       quarter or half turn (31% to 39% of decisions wrong).
     - Offset ``a`` rotates stream A and ``b`` stream B in steps of
       11.25 degrees, so the eight levels span the constellation's
       quarter-turn symmetry and no two states share a hypothesis.
     - Model test of a rotation by each hypothesis, and the bench's
       ``truth`` run.
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - S2
     - high
     - The phase error normalized by ``|d|^2`` gave the innermost points
       a noise of about 7 degrees at 40 dB, which pushed survivors into
       false lock, and the floor shifts of the update biased each
       estimate by about a third of a degree.
     - The phase error is the cross product weighted by the decided
       point's energy, scaled by a fixed shift, and both it and the
       update are rounded to nearest.
     - The bench's ``truth`` run (decisions against the transmitted
       symbols).
     - Passed at both levels in sign-off: ``bench`` 15 of 15 (engine)
       and 16 of 16 (top) on the RTL, ``gatesim`` 24 of 24 at each level
       on the synthesized and final netlists (signoff-clean-12-eco, c7e876f).
       Closed.
   * - S3
     - medium
     - A block whose stream starts more than about 2 degrees from a
       hypothesis misdecides outer points during warm-up, and the
       decision-directed update then locks falsely. In ``workload`` the
       random walk passes 2.5 degrees at block 9, and 13% (A) and 6% (B)
       of its decisions differ from the transmitted symbols. Release
       1.0's algorithm gives 176 and 138 errors in 768 pairs on
       ``sweep_inner`` and 202 and 116 on ``walk_inner``.
     - A phase search over the warm-up pairs seeds every state's fine
       estimates before the 64 steps (specification, section 2.3.1), at
       265.5 Msym/s per stream. Input clipping of rotated full-scale
       corner points, which no tracker can undo, is stated in section
       2.6.
     - The bench runs ``sweep``, ``sweep_inner``, ``walk``,
       ``walk_inner`` and ``workload`` against the model beat for beat,
       and ``make decision-check`` holds them to one error in 1,000
       pairs (``runs/tracking_study.rst``).
     - Open. ``sweep_inner`` and ``walk_inner`` have no error.
       ``workload`` (5 and 0 in 1,152), ``sweep`` (49 and 19 in 768)
       and ``walk`` (114 and 121 in 768) miss from input clipping and
       are listed in ``signoff/pending`` (bench on RTL and model,
       a726934).

5. Review of the Phase Search
=============================

The phase search (specification, sections 2.3.1, 2.6, 4.2, 4.3 and 4.6)
was reviewed against the requirements and the specification alone, by a
reader who had no part in it. The findings and their disposition are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 24 20 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - high
     - A block takes 8 x 16 + 5 + 1,024 = 1,157 cycles, so ``P = 4``
       gives 265.5 Msym/s per stream against the 300 of requirement 1,
       and ``P = 3`` gives 193.3 against the 218 at which requirement 2
       accepts it. The five idle cycles lie between the search and step
       0.
     - None in the design. A search unit of its own per engine (one
       rotator and slicer per stream fed from the queue, 512 cycles a
       window) would keep 1,024 cycles a block, at an estimated 6,000
       to 9,000 more cells an engine, which would take the die over the
       die-area goal. The change spends cycles instead, which keeps the
       rate above the 218 Msym/s of the limits. ``P = 3`` is no longer
       an option, and the specification says so (section 4.6).
     - The bench's ``workload`` throughput check, exact to the cycle.
     - Open. 265.5 Msym/s per stream on RTL (``workload``, a726934).
   * - P2
     - medium
     - The 4-bit metric term is 0 for errors under 22.6 LSB, so the
       sums of many test phases tie and the first state visited wins,
       which biases the seed toward 0. Section 2.6 claimed a seed within
       0.7 degrees.
     - The search sums a distance twice as fine (section 2.3.1), and
       section 2.6 no longer states a bound on the seed.
     - The bench cases against the model, and the tracking study.
     - Ties remain possible for errors under 16 LSB. The decisions of
       every case are those of a 9-bit distance in the model
       (a726934).
   * - P3
     - medium
     - One symbol beyond the outer level, whose term is large at the
       true phase, can move the pick by a hypothesis step. ``outer``
       gave 112 and 31 errors in 1,536 pairs, against 3 and 2 on
       release 1.0.
     - The finer distance of P2. Zeroing the outward error at the outer
       levels also fixed ``outer`` but cost errors in the unclipped
       start sweep, and was not taken.
     - ``outer`` against the model, beat for beat.
     - Closed. ``outer`` has 3 and 2 errors, as on release 1.0
       (a726934).
   * - P4
     - medium
     - Section 2.6 did not say which column was with the search, spoke
       of an undefined estimation error and gave the walk in two units.
     - Section 2.6 rewritten with labelled columns and the channel
       stated once.
     - Reading.
     - Closed.
   * - P5
     - low
     - Section 4.2 said that search steps de-rotate by ``TA`` and ``TB``
       in place of the fine estimates, which read literally adds the
       hypothesis twice.
     - Section 4.2 states that ``fA`` and ``fB`` are replaced by ``4b``
       and ``4a``.
     - The bench cases against the model.
     - Closed.
   * - P6
     - low
     - The sums are kept in the signed fine fields. Read as signed, a sum
       of 100 is -28 and would win the compare.
     - The sums are specified as unsigned and compared unsigned.
     - The bench cases against the model.
     - Closed.
   * - P7
     - low
     - Section 2.3.1 said that the hypotheses moved by the seed cover the
       picked phase's quarter-turn neighbours, where they lie 11.25
       degrees apart, and that a hypothesis plus its seed is a tested
       phase, which holds only modulo a quarter turn.
     - The wording is corrected, and the quarter-turn symmetry of the
       term is stated.
     - Reading.
     - Closed.
