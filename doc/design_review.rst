Bianca-VLSU design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Every finding below has its failing case, its
severity and the fix now in the specification. The last column names the
bench run, sign-off check or project script that covers the case, and the
recorded run in which it last passed. The eleven bench runs also run in CI
(``make function``). Where nothing covers a case, the column says so.
Findings R1 to R16 come from the review of the plan, S1 to S5 from a
second review of the port and reset hazards, and T1 to T4 from the review of
the build before release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Operations of vl = 8, nf = 8, EEW = 64 with per-operation state only in
       the four-entry issue queue. At most 32 segments are in flight over a
       round trip of about 60 cycles, about 0.53 segments a cycle.
     - Serious
     - Eight-entry operation table in the tag tracker, freed at retire. At
       the case's round trip of about 60 cycles, operations of vl = 8 still
       reach only about 0.8 segments a cycle (nf up to 4), and full rate
       needs a round trip of at most about 38 cycles.
     - Bench run test=short, operations of vl = 8 back to back with a fixed
       round trip of 24 cycles: 1,000 segments per 1,000 cycles at nf = 4 in
       run signoff-a0-2. No recorded run covers a round trip of 60 cycles.
   * - R2
     - nf = 8, EEW = 64, vstart = 5. A block of elements 5 to 12 spans beats 0
       and 1 of vd. Blocks can also mix two operations, or two registers
       (vstart = 250, LMUL = 2).
     - Serious
     - Blocks aligned to element numbers, and closed at the vector length, the
       trimmed vector length and the end of the operation.
     - Bench run test=layout (vstart 3, 5, 28 and 250, EEW 16 and 64, LMUL 1
       and 2), passed in run signoff-a0-2
   * - R3
     - A 4-byte segment at 0x7FFC with 0x8000 unmapped. An L1 that reads 64
       bytes faults on a mapped segment, the reported address is mapped, and
       the instruction traps forever.
     - Serious
     - ``l1_req_size`` on the request. The L1 returns those bytes from byte 0,
       handles crossings and returns the first faulting byte's offset.
       Required in the integration notes.
     - Bench run test=faults (page-crossing and page-end segments), passed in
       run signoff-a0-2
   * - R4
     - 4,096 segments at nf = 8 with latencies of 1 to 40 cycles in random
       order. Each new maximum latency after the first write loses write
       cycles for good, so a pipeline without bubbles can miss the goal.
     - Serious
     - The measurement starts at the first write of the second operation, and
       a change of operation costs no request cycle, also where the element
       width changes.
     - Bench run test=workload with the goal on ``segs_per_kcycle``: 500
       against 1,000 in run signoff-a0-2, open at depth 4. It runs one seed,
       and no run covers several seeds. Bench run test=width_change: 1,000
       requests per 1,000 cycles in each case with nf up to the depth, and
       2,000 per 4,000 cycles in each case above it at depth 4, run
       signoff-a0-9 (full sign-off).
   * - R5
     - Depth 4, nf = 5. The rate is 0.8, not the one half stated for every nf
       above 4.
     - Minor
     - The rate is stated per nf. The single block buffer, chosen by area,
       gives one half at depth 4 for every nf above 4, so nf = 5 runs at 0.5,
       not 0.8. Two buffers would reach 0.8 at about the flip-flop count of
       depth 8. The depth is 4, set by the cell count.
     - Bench run test=short: 1,000, 502 and 500 segments per 1,000 cycles at
       nf = 4, 5 and 8 (depth 4) in run signoff-a0-2
   * - R6
     - LMUL = 1/2, nf = 4, vd = v4. The rule vd + f x LMUL puts fields 0 and 1
       in v4.
     - Minor
     - Field f goes to register group vd + f x max(LMUL, 1).
     - Bench run test=layout (LMUL 1/2), passed in run signoff-a0-2
   * - R7
     - ``scan_en`` held by case analysis in both modes. Its change from shift
       to capture is timed in neither, and sign-off's constrained check fails.
     - Serious
     - In ``shift``, ``scan_en`` is free and timed with the 4.0 ns scan budget.
     - Sign-off slack and constrained checks in both modes. Run signoff-a0-1
       found 23 shift hold misses from ``scan_en``; run signoff-a0-2 passes
       after the A0 ECO (shift hold +18.7 ps)
   * - R8
     - vl = 256 with a late fault on tag 20 and the ring full. The head passes
       tag 20, the next operation overwrites segment-table entry 20, and the
       retire report carries the wrong address and element.
     - Serious
     - The segment table is read in the cycle the faulting response arrives,
       into the operation's fault record in flops.
     - Bench run test=faults (late fault on a full ring, then another
       operation), passed in run signoff-a0-2. The Murphi pipeline model
       (``make model``, outside CI) has its last pass recorded with the
       model, not among the runs.
   * - R9
     - Tags 0 to 29 sent, and tag 10 faults in the cycle tag 30 is allocated.
       Tag 30 escapes the squash, and element 30 is written beyond the trimmed
       vector length.
     - Serious
     - A tag allocated in the trim cycle is squashed in the next cycle from the
       registered trim record.
     - Bench run test=faults (fault in the cycle a request of the operation
       leaves), passed in run signoff-a0-2. The Murphi pipeline model
       (``make model``) fails without the fix, as its seeded target shows;
       its last pass is recorded with the model, not among the runs.
   * - R10
     - Fault events in core cycles 100 and 101 with the counters on the
       half-rate CSR clock. One event is lost.
     - Serious
     - The counters count on ``clk`` with one enable per event, and are
       cleared by the CSR reset and by a write.
     - Bench run test=csr (events in consecutive core cycles), passed in run
       signoff-a0-2
   * - R11
     - A boundary register on ``csr_clk_en`` moves every CSR edge one core
       cycle late. The AXI port is left 201 ps instead of 1,377 ps, and static
       timing does not show it.
     - Serious
     - ``csr_clk_en`` and ``scan_en`` are not registered at the boundary.
     - Bench run test=csr, whose AXI master steps on ``csr_clk_en`` and whose
       monitor flags an AXI output that moves at any other core edge, passed
       in run signoff-a0-2
   * - R12
     - A leaf clock net at 90 ps at SS meets the 100 ps limit but exceeds
       sign-off's 60 ps clock-pin limit at the typical corner, and B0 freezes
       the tree.
     - Serious
     - Clock-pin slew at most 60 ps at the typical corner (about 85 ps at SS),
       in clock tree synthesis and the SDC from A0 on.
     - Sign-off clocks check: clock-pin slew 16.7 ps at TT in run
       signoff-a0-2
   * - R13
     - Every macro clock free-running. From its Liberty each macro draws
       4.6 mW before sign-off adds 1.5 or 1 mW, so the 16 draw about 95 mW,
       not 20 mW.
     - Serious
     - Each macro port clock is gated by its enable, and the grid is sized for
       Liberty power plus the added figure.
     - Sign-off power and ir checks on the workload: 69.0 mW, of which
       43.8 mW in the macros, and 2.96% on VSS in run signoff-a0-2, 2.99% in
       run signoff-b0-1 (run record Static IR drop of A0)
   * - R14
     - nf = 8 at depth 8 with one transposer buffer. Segment 8 waits until
       field 7 of segment 0 leaves in cycle 15, so 8 segments take 16 cycles.
     - Serious
     - Collection overlaps emission, with two block buffers or alternate row
       and column writes. The outline allows for two buffers.
     - Bench runs test=short (1,000 at nf = 4, depth 4) and test=workload
       (500 at nf = 8, the depth-4 rate) in run signoff-a0-2
   * - R15
     - The ``csr_clk_en`` budget counts from the mean register clock arrival,
       about 300 ps, while the CSR clock gate sits near the root. About 306 ps
       remain, not 611 ps.
     - Minor
     - The gate is placed next to the ``clk`` and ``csr_clk_en`` pins, and the
       window is stated as about 300 to 500 ps.
     - Sign-off timing in func: ``csr_clk_en`` to the CSR gate's enable,
       +224.3 ps of setup at SS in run signoff-a0-2
   * - R16
     - Power via stacks from the M5 straps to the M8 mesh put M7 pads in the
       top level's bands, because the grid generator ignores routing
       blockages.
     - Minor
     - No power via on M7 inside a band. Straps under a band are fed through M6
       from outside it.
     - ``make check-layout`` in run signoff-a0-2 (no supply shape or via pad
       on M7 inside a band), and scripts/check_floorplan.py in CI
   * - S1
     - Second review. A request squashed while ``l1_req_ready`` is low is
       withdrawn. The valid and ready rule is broken, and the tag is never
       freed because no response comes.
     - Serious
     - An allocated request is held on the port until taken, and its response
       is discarded.
     - Bench run test=hazards (squashed request held with ``l1_req_ready``
       low), passed in run signoff-a0-2
   * - S2
     - Second review. A younger operation writes its destination before the
       core takes an older operation's trap. The core restarts at the trapping
       operation and reads registers that were already overwritten.
     - Serious
     - Trap hold. No register write of a younger operation until
       ``issue_flush``.
     - Bench run test=hazards (younger segments returning first after a
       trap), passed in run signoff-a0-2
   * - S3
     - Second review. The index group of operation B is the destination of an
       older queued operation A, and index fetch reads it before A has written
       it.
     - Serious
     - Read-after-write interlock in index fetch. B's reads start once A has
       retired.
     - Bench run test=hazards (three read-after-write cases), passed in run
       signoff-a0-2
   * - S4
     - Second review. An index beat requested before a core reset arrives
       after it and is used as an index of the first operation after the
       reset.
     - Serious
     - The register file drops outstanding reads in the same reset, required
       in the integration notes. The unit discards a beat that arrives with no
       read outstanding.
     - Bench runs test=hazards and test=resets (stray beats when idle and
       after a core reset), passed in run signoff-a0-2
   * - S5
     - Second review. The 10% derate on the typical-only macros is below the
       slow-to-typical ratio of the library cells, about 1.42, so the macro
       paths at the slow corner are optimistic.
     - Serious
     - The SDC scales the macros' delays by the ratios measured on library
       cells (over LVT flop clock-to-output and buffer arcs) with the 5% OCV on
       top, late 1.45 and early 0.72. It scales their setup times by 1.38 and,
       at the slow corner, their hold times too.
     - Sign-off slack check in both modes at SS, TT and FF with these derates,
       run signoff-a0-8 (full sign-off of A0). The ratios are measured by scripts/sram_derate.py
       (``runs/sram_derate.txt``).
   * - T1
     - Release. One ``make signoff`` of both steppings from an empty
       ``build/`` took about 10.5 hours by the recorded runs, more than one
       machine session of 8 hours, so no release run can finish.
     - Serious
     - Hold in both modes, port buffers and transition repair before detailed
       routing, the router on 14 threads, and ECO routes of the changed nets
       and their neighbours only, with a full route as the fallback.
     - A0 in about 2 hours (runs route-a0-2 and eco-a0-9,
       ``runs/build_time.rst``). Not settled for B0: its first window route
       (run eco-b0-20) took as long as a full route and changed two held
       clock nets. Its clean-up route after the router's checker now frees
       only the marked nets and those next to the blockages, 21 minutes
       against 58 for a full route. On the current RTL, A0 took 2 h 11 min
       (runs route-a0-4 and eco-a0-11), the B0 stage about 2 h 40 min in two
       parts (run eco-b0-23, with its first route still a full route), and
       the sign-off runs 2 h 12 min (A0) and 1 h 42 min (B0), together more
       than 8 hours. No whole ``make signoff`` has run.
   * - T2
     - Release. ECO budget item 6 allowed 1.0 ps of change in the port
       registers' insertion delay, with no basis. Coupling alone moved it by
       up to 1.7 ps with the clock tree frozen, so every B0 failed it.
     - Moderate
     - 5 ps on each clock's mean and on the growth of its spread, half of
       B0's 10 ps hold uncertainty (the plan's Steppings section).
     - The second case of ``make eco-budget-bad``, a copy of A0 whose clock
       root buffer is resized to BUFx2, fails item 6 at +22.78 ps (its
       commands run by hand on A0 of run eco-a0-9) and at +23.14 ps on A0
       of run eco-a0-11 (run signoff-b0-8). The B0 of run eco-b0-23 passes
       item 6: core_clk mean -0.20 ps, spread -1.62 ps, csr_clk mean
       -0.49 ps.
   * - T3
     - Release. IR drop of 2.96% (A0) and 2.995% (B0) on VSS against 3%,
       with the last 21 um of the core east of the last band without M7
       power, and the figure moving by 0.2 mV between runs on its own.
     - Serious
     - A second M7 pair in each band period, which also covers the east
       strip, and M8 straps at half the M9 pitch.
     - Sign-off's ir check on A0 of run eco-a0-9 (``runs/build_time.rst``),
       and on A0 of run eco-a0-11 and B0 of run eco-b0-23: 1.13% (A0) and
       1.14% (B0) on VSS and 1.09% on VDD in runs signoff-a0-9 and
       signoff-b0-8.
   * - T4
     - Release. The router's checker reads about 560 markers on a routed
       database that sign-off's routing and drc checks pass, and they were
       never traced.
     - Moderate
     - Classed by rule, layer and source kinds (``make markers``), with
       samples traced to the wire shapes around them.
     - ``make markers`` on A0 of run eco-a0-9 and on the flow's route of run
       route-a0-2 (``runs/build_time.rst``).
