Placement at depth 4 (run place-depth4)
=======================================

``make -f flow/flow.mk place FLOW_VARIANT=d4 FLOW_DEPTH=4`` on commit 90febcb
took 34 minutes on 8 threads: 7 minutes of synthesis, 3 of floorplan and the
rest in timing-driven global placement, repair and detailed placement.

The outline came from the counted cells at 46% starting utilization: a core
of 125.06 x 175.23 um (height 1.401 times the width) in a die of
127.22 x 177.39 um. After the scan swap, buffering and repair the design has
49,718 cells and 47.9% utilization, with 34 SLVT cells (0.1%). The floorplan
check passed (``scripts/check_floorplan.py``: pin sides, macro orientations,
halos, M7 bands over 33.3% of the core width), and so did the flow's own
checks of both modes at floorplan and placement.

Setup at placement, ideal clocks, from ``3_place_timing.rpt``::

    Setup at placement, slow corner (SS, 0.63 V, 100 C), func mode
    WNS 8.4 ps, TNS 0.0 ps
    worst slack to core_clk: 8.4 ps
    worst slack to csr_clk: 581.2 ps

     slack ps levels  start module           end module             endpoint
         8.4     14  port retire_ready      u_csr                  u_csr.counter_q[2][30]...

The worst paths run from the ``retire_ready`` port through the retire unit's
taken signal into the 32-bit increment of the trim and trap counters, 14 to
17 levels after a 530 ps input delay. They meet timing here, but the port
budget leaves them no margin for the clock tree. Registering the counter
events in the CSR block is the fix planned for the next RTL change.

``signoff run signoff/bianca_vlsu_a0.toml --early`` on the placed database
gave SIGNOFF PARTIAL with every judged check passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  exceptions   3 of 3 items passed, 131 s
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  sdc          22 of 22 items passed, 134 s
    figures: timed_endpoints=43751 exceptions=1 excepted_endpoints=0

The one exception is the case analysis of ``scan_en`` in ``func``. Hold, clock
tree, routing and sign-off were not run on this design yet.

``bash .ci/run`` in a clean clone of commit 12390c0 rebuilt the same
placement and printed the same figures (WNS 8.4 ps, TNS 0), so the run
repeats exactly with the pinned thread count. The whole CI run took 36
minutes, with the flow as its longest group, and ended with
``3 passed, 0 failed``.
