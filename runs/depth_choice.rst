Transposer depth from the first synthesis
=========================================

The first full-size synthesis (Yosys through the project's flow, LVT, slow
corner) was run at both depths on the RTL of commit 265d65e, before the
scan swap and placement buffering.

================ ========= ========= ======================
Depth            Cells     Flops     Area with macros (um²)
================ ========= ========= ======================
8                63,331    10,546    11,734
4                49,583    8,728     9,797
================ ========= ========= ======================

The plan's size is about 48,000 cells, so the depth was set to 4, the nearer
of the two. With the flow's final synthesis settings (commit 90febcb) the
counts are 62,104 at depth 8 and 46,392 at depth 4, which does not change the
choice. After placement buffering and the scan swap the depth-4 design has
49,718 cells (run ``place-depth4``), within 4% of the plan, so the planned
size stands.

The cost of depth 4 is throughput at nf above 4. The transposer's single
block buffer, chosen by area, shares a row between fields f and f + 4, so the
rate for full blocks is one half there. The bench measures it
(``signoff run --only bench``, commit 2ffb192):

==================================== ======
Figure                               Value
==================================== ======
``bench_segs_per_kcycle`` (nf = 8)   500
``bench_short_segs_per_kcycle_nf4``  1000
``bench_short_segs_per_kcycle_nf5``  502
``bench_idx_to_req_cycles``          5
==================================== ======

The specification's goal of 1,000 segments per thousand cycles on the
workload (nf = 8, 64-bit fields) assumes depth 8, while the requirements
accept depth 4 and state that it halves the rate of 64-bit field groups. The
goal is listed in ``signoff/pending`` with the measured 500. The bench with
the same runs passed at depth 8 and printed 1000 there.
