Placement and trial global route at depth 8 (run place-depth8)
==============================================================

The flow was first taken through placement on the depth-8 netlist (RTL of
commit 265d65e), while the depth was still open. Core 139.43 x 195.21 um at
46.0% starting utilization, 48.4% after placement, 66,803 cells, 82 SLVT.

Three runs failed on the way, and each fix is in the flow:

============================================= =============================================
What the run showed                           Fix
============================================= =============================================
ABC mapped 33% of the cells to SLVT, over     Synthesis maps to LVT only, and repair adds
the 25% limit                                 SLVT where a path needs it
Timing-driven global placement repair ran     Scan flops stay out of repair (``SDF*``
over 30 minutes with ``SDF*`` cells free      barred), so they stay SDFHx1 LVT
``scan_en``, held at 0 by case analysis, was  The resize step frees the net: 1,046 buffers,
left unbuffered: 10,534 loads, 67 ns slew     +1.7% area
New cells had open supply pins (the stage     ``global_connect`` after detailed placement
check failed)                                 and after the clock tree
The detailed placer took the hold-buffer      The strips apply to global placement only;
strips' partial blockages as hard and failed  placed density in them is 13 to 31%
============================================= =============================================

Setup at placement: WNS +8.2 ps, TNS 0, with the worst paths from the
``retire_ready`` port into the fault counters, as at depth 4. The worst
register-to-register path has +93.6 ps. Hold at the macro inputs is about
-12 ps before the clock tree, and 5 ``rf_wr_*`` output ports miss the slew
limit before repair.

Trial global route (``make congestion``), no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              612906        250793           40.92%             0 /  0 /  0
    M3              844406        403251           47.76%             0 /  0 /  0
    M4              651148        158139           24.29%             0 /  0 /  0
    M5              660545        149573           22.64%             0 /  0 /  0
    M6              454357         84174           18.53%             0 /  0 /  0
    M7              324082         24777            7.65%             0 /  0 /  0
    Total          3547444       1070707           30.18%             0 /  0 /  0

The M7 bands remove 32.5% of M7's resources. The depth-4 design is smaller
and was not routed yet.
