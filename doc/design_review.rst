Bianca-VLSU design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Every finding below has its failing case, its
severity and the fix now in the specification. The last column names the
bench run, sign-off check or project script that covers the case. Results are
recorded with the runs, not here. Findings R1 to R16 come from the review of
the plan, and S1 to S5 from a second review of the port and reset hazards.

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
     - Eight-entry operation table in the tag tracker, freed at retire.
     - Bench run test=short
   * - R2
     - nf = 8, EEW = 64, vstart = 5. A block of elements 5 to 12 spans beats 0
       and 1 of vd. Blocks can also mix two operations, or two registers
       (vstart = 250, LMUL = 2).
     - Serious
     - Blocks aligned to element numbers, and closed at the vector length, the
       trimmed vector length and the end of the operation.
     - Bench run test=layout
   * - R3
     - A 4-byte segment at 0x7FFC with 0x8000 unmapped. An L1 that reads 64
       bytes faults on a mapped segment, the reported address is mapped, and
       the instruction traps forever.
     - Serious
     - ``l1_req_size`` on the request. The L1 returns those bytes from byte 0,
       handles crossings and returns the first faulting byte's offset.
       Required in the integration notes.
     - Bench run test=faults
   * - R4
     - 4,096 segments at nf = 8 with latencies of 1 to 40 cycles in random
       order. Each new maximum latency after the first write loses write
       cycles for good, so a pipeline without bubbles can miss the goal.
     - Serious
     - The measurement starts at the first write of the second operation, and
       a change of operation costs no request cycle.
     - Bench run test=workload, with the goal on ``segs_per_kcycle``
   * - R5
     - Depth 4, nf = 5. The rate is 0.8, not the one half stated for every nf
       above 4.
     - Minor
     - The rate is stated per nf. The single block buffer, chosen by area,
       gives one half at depth 4 for every nf above 4, so nf = 5 runs at 0.5,
       not 0.8. Two buffers would reach 0.8 at about the flip-flop count of
       depth 8. The depth is 4, set by the cell count.
     - Bench run test=short measures nf = 4, 5 and 8 at depth 4
   * - R6
     - LMUL = 1/2, nf = 4, vd = v4. The rule vd + f x LMUL puts fields 0 and 1
       in v4.
     - Minor
     - Field f goes to register group vd + f x max(LMUL, 1).
     - Bench run test=layout
   * - R7
     - ``scan_en`` held by case analysis in both modes. Its change from shift
       to capture is timed in neither, and sign-off's constrained check fails.
     - Serious
     - In ``shift``, ``scan_en`` is free and timed with the 4.0 ns scan budget.
     - Signoff timing, func and shift modes
   * - R8
     - vl = 256 with a late fault on tag 20 and the ring full. The head passes
       tag 20, the next operation overwrites segment-table entry 20, and the
       retire report carries the wrong address and element.
     - Serious
     - The segment table is read in the cycle the faulting response arrives,
       into the operation's fault record in flops.
     - Bench run test=faults, and the Murphi pipeline model (make model)
   * - R9
     - Tags 0 to 29 sent, and tag 10 faults in the cycle tag 30 is allocated.
       Tag 30 escapes the squash, and element 30 is written beyond the trimmed
       vector length.
     - Serious
     - A tag allocated in the trim cycle is squashed in the next cycle from the
       registered trim record.
     - Bench run test=faults, and the Murphi pipeline model (make model)
   * - R10
     - Fault events in core cycles 100 and 101 with the counters on the
       half-rate CSR clock. One event is lost.
     - Serious
     - The counters count on ``clk`` with one enable per event, and are
       cleared by the CSR reset and by a write.
     - Bench run test=csr
   * - R11
     - A boundary register on ``csr_clk_en`` moves every CSR edge one core
       cycle late. The AXI port is left 201 ps instead of 1,377 ps, and static
       timing does not show it.
     - Serious
     - ``csr_clk_en`` and ``scan_en`` are not registered at the boundary.
     - Bench run test=csr, with its AXI master on a clock built from
       ``csr_clk_en``
   * - R12
     - A leaf clock net at 90 ps at SS meets the 100 ps limit but exceeds
       sign-off's 60 ps clock-pin limit at the typical corner, and B0 freezes
       the tree.
     - Serious
     - Clock-pin slew at most 60 ps at the typical corner (about 85 ps at SS),
       in clock tree synthesis and the SDC from A0 on.
     - Signoff clocks check on A0
   * - R13
     - Every macro clock free-running. From its Liberty each macro draws
       4.6 mW before sign-off adds 1.5 or 1 mW, so the 16 draw about 95 mW,
       not 20 mW.
     - Serious
     - Each macro port clock is gated by its enable, and the grid is sized for
       Liberty power plus the added figure.
     - Signoff power and ir checks on the workload
   * - R14
     - nf = 8 at depth 8 with one transposer buffer. Segment 8 waits until
       field 7 of segment 0 leaves in cycle 15, so 8 segments take 16 cycles.
     - Serious
     - Collection overlaps emission, with two block buffers or alternate row
       and column writes. The outline allows for two buffers.
     - Bench run test=workload
   * - R15
     - The ``csr_clk_en`` budget counts from the mean register clock arrival,
       about 300 ps, while the CSR clock gate sits near the root. About 306 ps
       remain, not 611 ps.
     - Minor
     - The gate is placed next to the ``clk`` and ``csr_clk_en`` pins, and the
       window is stated as about 300 to 500 ps.
     - Signoff timing, clock-gating setup at the CSR gate in func mode
   * - R16
     - Power via stacks from the M5 straps to the M8 mesh put M7 pads in the
       top level's bands, because the grid generator ignores routing
       blockages.
     - Minor
     - No power via on M7 inside a band. Straps under a band are fed through M6
       from outside it.
     - scripts/check_floorplan.py, M7 shapes inside the bands
   * - S1
     - Second review. A request squashed while ``l1_req_ready`` is low is
       withdrawn. The valid and ready rule is broken, and the tag is never
       freed because no response comes.
     - Serious
     - An allocated request is held on the port until taken, and its response
       is discarded.
     - Bench run test=hazards
   * - S2
     - Second review. A younger operation writes its destination before the
       core takes an older operation's trap. The core restarts at the trapping
       operation and reads registers that were already overwritten.
     - Serious
     - Trap hold. No register write of a younger operation until
       ``issue_flush``.
     - Bench run test=hazards
   * - S3
     - Second review. The index group of operation B is the destination of an
       older queued operation A, and index fetch reads it before A has written
       it.
     - Serious
     - Read-after-write interlock in index fetch. B's reads start once A has
       retired.
     - Bench run test=hazards
   * - S4
     - Second review. An index beat requested before a core reset arrives
       after it and is used as an index of the first operation after the
       reset.
     - Serious
     - The register file drops outstanding reads in the same reset, required
       in the integration notes. The unit discards a beat that arrives with no
       read outstanding.
     - Bench run test=hazards
   * - S5
     - Second review. The 10% derate on the typical-only macros is below the
       slow-to-typical ratio of the library cells, about 1.42, so the macro
       paths at the slow corner are optimistic.
     - Serious
     - The SDC derates the macros late by the slow-to-typical ratio measured on
       library cells.
     - Signoff timing, func and shift modes
