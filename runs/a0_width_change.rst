A0 with the width-change mend and the macro check derates (runs cts-explore-1, route-a0-3, eco-a0-10)
=======================================================================================================

Two changes reached the layout together:

- The transposer no longer holds a new block at a change of element width
  (commit ea9d855). Before it, the bench's width-change run measured 802 to
  941 requests per 1,000 cycles at depth 4 and 889 to 970 at depth 8 in its
  width-change cases; after it, 1,000 in every case.
- The SDC derates the macros' setup and hold checks and puts the 5% OCV on
  their delays (commit bf2cd25, figures in ``runs/sram_derate.txt``).

The macro derates on the old RTL (run cts-explore-1)
----------------------------------------------------

``make cts`` at commit bf2cd25, before the RTL change, timed one corner at a
time on the clock-tree database with placement parasitics. At SS, with the
69 ps hold check that the slow corner now takes, the macro inputs kept at
least +43.5 ps of hold, and their setup slack was at least +175.9 ps. At FF,
213 of the 1,170 timed macro inputs had less than 19 ps of hold slack, so a
69 ps hold check there would have cost buffers that the fast corner does not
need. The typical hold time, which bounds the fast corner's, stays at the fast
and typical corners. No input port reaches a macro input without a register
between, so the derates do not change the timing models' port arcs.

The clock tree step inserted 2,459 hold buffers (2,509 in the earlier A0 of
run signoff-a0-4), so the flow's two-corner sessions saw no new hold work.

Flow to the routed design (run route-a0-3)
------------------------------------------

``make route`` with the RTL of commit ea9d855 and the flow inputs of commit
8a2a862, 8 threads and 14 for the router, on a new machine from an empty
``build/``. Short simulations and syntheses ran beside it::

    step                                           time    peak GB
    base/1_2_yosys                              0:06:18        2.0
    base/3_3_place_gp                           0:08:51        1.3
    base/4_1_cts                                0:03:25        1.3
    base/5_1_grt                                0:14:08        2.1
    base/5_2_route                              0:53:50       23.3
    sum (16 steps)                              1:32:58       23.3

Synthesis gave 47,502 cells. Setup at placement was +149.8 ps at SS (worst
paths from ``issue_flush`` into the retire unit; the first transposer path,
into the write packer, at +157.7 ps). The clock tree step added 2,353 hold
buffers. After global routing the hook buffered the ``scan_en``,
``rf_wr_reg[0]`` and ``rf_wr_beat[3]`` ports and added 1 hold buffer
(the flow's own repair had added 82)::

    route: buffer inserted at the scan_en port
    route: buffer inserted at the rf_wr_reg[0] port
    route: buffer inserted at the rf_wr_beat[3] port
    [INFO RSZ-0046] Found 24 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack max 10.71
    worst slack min 10.00

The detailed route converged in seven passes (15,687, 3,293, 2,810, 57, 4, 4
and 0 violations). It took 54 minutes, against 37 in run route-a0-2.

A0's ECO stage (run eco-a0-10)
------------------------------

``make eco`` at commit 8a2a862's flow inputs, 14 threads::

    eco: before  fast           327.0 (0)           -4.1 (1)       -4.1           0           0   54986
    eco: before  slow            46.9 (0)           18.1 (0)        0.0          22           0   54986
    eco: design  fast           326.0 (0)           -4.1 (1)       -4.1           0           0   55006
    eco: window route: 24 cells new or moved, 1542 more nets unrouted, 0 routing violations
    eco: after   fast           325.9 (0)            5.1 (0)        0.0           0           0   55010
    eco: after   slow            48.8 (0)           17.8 (0)        0.0           0           0   55010

The slow-corner repair added 20 cells for 22 transition misses, the
fast-corner one 4 for a hold miss of -4.1 ps. The window route converged in
six passes (9,736, 1,186, 804, 61, 8 and 0 violations). Its route session
took 43 minutes and the stage 50, against 30 and 35 in run eco-a0-9; the
finish and GDS steps took about 4 minutes more.

The stage's log has no time line of the flow's format, so
``scripts/step_times.py`` fails on variant ``a0`` of this run. The flow now
appends one after the stage (commit after 8a2a862); no ``make eco`` has run
with it yet.

Sign-off of this A0 (runs signoff-a0-6 and signoff-a0-6-timing)
---------------------------------------------------------------

``signoff run signoff/bianca_vlsu_a0.toml -j 2 --record`` was started on
eco-a0-10's database at commit 00c342e, with the project's own scripts
beside it instead of before it. It was killed by the kernel's memory limit
after 38 minutes (its own process at 27.6 GB, with two RTL proofs and short
syntheses and simulations beside it), so it gave no verdict. Before that::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  crossings    4 of 4 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  placement    4 of 4 items passed, 2026 s
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/views/a0/bianca_vlsu.lef

``rebuilt`` ran before the views existed, because the views were built beside
the run. After ``make handoff``, ``signoff run --only rebuilt`` passed 3 of 3.
``make signoff-a0`` builds the views first.

The project's own scripts on this A0: ``check-floorplan-legal``,
``scan-shift`` (variant ``a0``), ``check-layout``, ``check-layout-bad``,
``scan-shift-cut`` and ``views`` passed. ``fourstate`` failed to compile the
RTL of commit ea9d855 in Icarus Verilog; commit 45ce090 mends that without
changing the synthesized netlist, and ``fourstate`` then passed 23 items.

``signoff run --only timing -j 4`` on the same database (run
signoff-a0-6-timing, 22 minutes), with the macros' new derates::

    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  corners      11 of 11 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 1311 s
    PASS  clocks       13 of 13 items passed, 1312 s
    PASS  constrained  19 of 19 items passed, 1312 s
    PASS  sdc          22 of 22 items passed, 1314 s
    SIGNOFF PARTIAL bianca_vlsu_a0 (not signed off): 8 passed; ...

================ ========== ========== ==========
Worst slack (ps) SS         TT         FF
================ ========== ========== ==========
setup, func      +48.8      +243.6     +326.5
hold, func       +17.8      +10.5      +5.7
hold, shift      +17.8      +10.5      +5.5
================ ========== ========== ==========

The worst setup path at SS runs from the return buffer's tag register to a
bank's write clock gate; the first path into a macro input is not among the
worst. The worst transition is 147.0 ps (limit 150) at SS, on
``place13710/A``. Against A0 of run eco-a0-9 (earlier RTL, old macro
derates) setup at SS is 10.3 ps better, and FF hold 0.7 ps better.

``signoff run --only lock,design,bench`` at commit 3492c3b (run
signoff-a0-6-bench): 15 of 15 bench items, ``width_change_reqs_per_kcycle``
1,000, the other figures unchanged (workload 500, short nf = 4 1,000).

The full sign-off of this A0 (runs signoff-a0-7 and signoff-a0-8)
-----------------------------------------------------------------

On the next session the machine and ``build/`` were kept. ``make eco`` at
commit eac06a6 ran synthesis again (its stamp had changed with the Icarus
form of the assertion), found the netlist's database equal to the one before
by content, and took every later stage as it stood: the database of run
eco-a0-10 is the one that commit builds.

``make signoff-a0 SIGNOFF_ARGS=--record`` at commit eac06a6 (run
signoff-a0-7), with nothing else on the machine: the project's own scripts
all passed (``fourstate``, ``check-floorplan-legal``, ``scan-shift``,
``check-layout``, ``check-layout-bad``, ``scan-shift-cut``, ``views``).
The sign-off run was then killed by the kernel's memory limit after 32
minutes and eight passing checks. Its own process had grown from 4.7 to
27.0 GB in nine minutes during its placement check, while an RTL proof held
17.5 GB and a timing session 3.1 GB (47.2 GB used, sampled every 30 s).
Run signoff-a0-6 was killed at the same point. So the sign-off run at two
jobs needs more than the machine's 47 GB on this design, whatever runs
beside it; a 40 GB swap file was added to the machine for the next run.

``signoff run signoff/bianca_vlsu_a0.toml -j 2 --record`` at commit 3785b07
(run signoff-a0-8), which differs from eac06a6 only in the B0 stage's
script, started at 01:25 UTC and took 2 h 7 min. The B0 stage (run
eco-b0-21) ran beside it from its 33rd minute, and up to 12 GB went to swap.
Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  crossings    4 of 4 items passed, 670 s
    PASS  placement    4 of 4 items passed, 3102 s
    PASS  parasitics   3 of 3 items passed, 3803 s
    PASS  electrical   13 of 13 items passed, 3804 s
    PASS  corners      11 of 11 items passed, 3810 s
    PASS  slack        36 of 36 items passed, 3811 s
    PASS  routing      6 of 6 items passed, 4265 s
    PASS  macros       15 of 15 items passed, 4481 s
    PASS  power        3 of 3 items passed, 4877 s
    PASS  equiv        6 of 6 items passed, 4988 s
    PASS  bench        15 of 15 items passed, 5102 s
    PASS  coverage     3 of 3 items passed, 5587 s
    PASS  ir           2 of 2 items passed, 5703 s
    PASS  exceptions   3 of 3 items passed, 6409 s
    PASS  clocks       13 of 13 items passed, 6410 s
    PASS  constrained  19 of 19 items passed, 6411 s
    PASS  sdc          22 of 22 items passed, 6413 s
    PASS  gatesim      24 of 24 items passed, 6988 s
    PASS  rtl          6 of 6 items passed, 7098 s
    PASS  drc          3 of 3 items passed, 7345 s
    PASS  mutants      2 of 2 items passed, 7626 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bianca_vlsu_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``): setup slack +48.8 ps and hold slack
+5.5 ps (the worst of both modes and all corners), 47,486 synthesized cells
as sign-off counts them, 7,770.6 um² of cell area, 424,625 um of wire, 69.2
mW, the bench's width-change rate 1,000. The IR check read 1.13% on VSS
(7.94 mV) and 1.09% on VDD. The mutants check's one survivor is the
inverted write clock of an index-queue SRAM, as in earlier runs; the drc
check ran its deck on 47 of the die's 234 windows.

The B0 stage on this A0 (run eco-b0-21)
---------------------------------------

``make b0`` at commit 3785b07, 14 threads, started at 01:58 UTC beside run
signoff-a0-8 (until 03:32) and stopped by hand at 04:45, after 2 h 47 min,
during its second clean-up route, so that the session could end between
runs. It has no result database, no timing after the routes and no ECO
budget check. Excerpts are in ``runs/eco_b0_21_excerpts.txt``.

- Before: A0 at B0's figures has 3,617 pins over the 100 ps transition limit
  at SS and +0.7 ps of hold at FF with the 10 ps uncertainty.
- The slow-corner repair added 2,188 cells and resized 200, the fast-corner
  repair 84 more (55,010 to 57,282 cells). Run eco-b0-19 added 2,117 in all on
  the earlier A0, which was 2.99% of the 3% area budget, so ECO budget item 1
  may not be met by this stage; it was not measured.
- The first route, of every signal net around the held clock wires, closed
  to 0 violations in eight passes (23,983 after the first). With the sign-off
  run beside it, its session took 69 minutes. All 874 clock nets kept their
  wires.
- On its extraction at SS: setup +43.0 ps, hold +18.2 ps, 8 transition
  misses. So, by commit 3785b07, the stage left out the last repair and the
  last route and went on from the first route.
- Check 1: 728 checker markers, 7 between a clock wire and a signal wire.
  The clean-up route (every signal net, 29 blockages) closed to 0 violations
  in 58 minutes alone. Check 2: 690 markers, 1 between a clock wire and a
  signal wire, so a second clean-up route began; it would have ended after the
  session's six hours.

The conditional last route saved the 57 minutes of run eco-b0-19's last
route, but the clean-up routes that the checker's markers call for each cost
a full route, and two were needed here, as in runs eco-b0-18 and eco-b0-19.
By this run the stage takes about 4 hours on its own (first route 55 to 70
minutes, two clean-up routes of 58, the final repair of the 8 or more
transition misses, the checks and the finish).

The B0 stage on this A0 (run eco-b0-22)
---------------------------------------

``make b0`` on the same A0, 14 threads, in three parts on 2026-12-25.
Excerpts are in ``runs/eco_b0_22_excerpts.txt``.

- Part 1, at commit c909e6e (the stage script of run eco-b0-21), from
  05:22 UTC. Its first route is byte for byte that of run eco-b0-21
  (``5_eco_routed.odb`` compared with ``cmp``), so the stage repeats at a
  pinned thread count. A trial route on 8 threads ran beside it (below).
  The stage script was edited while the session ``repair_fast`` ran, for
  the clean-up route below (commit 4e24539). openroad reads its script as it
  goes: the session wrote its database and then stopped on the edited text,
  and the stage stopped with it.
- Part 2, ``ECO_RESUME=repair_fast make b0`` at commit 7c6c346, which adds
  that resume point: the stage went on from the first route's database and
  figures. Check 1 found the same 7 markers between a clock wire and a
  signal wire as in run eco-b0-21. The clean-up route of the marked nets
  (15 signal nets, 29 blockages) closed to 0 violations in 21 minutes, and
  check 2 found no marker against a clock wire (722 in all, none with a
  clock net). On the extraction after it: setup +43.0 ps and hold +18.2 ps
  at SS, hold +1.9 ps at FF, and 8 transition misses at SS on 3 nets. The
  final repair then stopped at the first net whose driver was not a buffer
  or an inverter (an AO32x1), without writing.
- Part 3, ``ECO_RESUME=repair_final make b0`` at commit 6840123, in which
  the final repair sizes a driver within its own function's sizes and the
  stage can resume at that repair: BUFx2 to BUFx3, AO32x1 to AO32x2 and
  AND3x1 to AND3x2, 15 nets routed again with 0 violations in 20 minutes.
  Check 3 found no marker against a clock wire. Stage timing after it:
  setup +43.0 ps and hold +18.1 ps at SS, hold +2.3 ps at FF, no transition
  or capacitance miss. Then the finish and GDS steps.

In all: 2,272 cells added and 203 resized, none moved (55,010 to 57,282
cells), and the wires of all 874 clock nets as in A0 after every route. The
stage's sessions took about 2 h 50 min in all, of which the first route's
session took 75 minutes with the trial beside it; the clean-up route took
21 minutes, against 58 minutes for each full clean-up route of run
eco-b0-21. No single ``make b0`` call built this database: the part 1 and
2 sessions ran code that the later commits leave as it was, apart from the
final repair, which ran only in part 3.

The trial before the change ran the clean-up session by hand, 8 threads,
on a copy of run eco-b0-21's first route and check 1 (with the 14-thread
stage beside it). With the marked nets alone (4 signal nets) it ended at
23 violations after 10 passes, each between a blockage and another signal
net's kept wire. With the signal nets next to the blockages freed as well
(15 nets) it ended at 0 violations in a session of 38 minutes, and the checker then found
no marker against a clock wire. The stage's own route gave the same counts.

The B0 project checks on run eco-b0-22
--------------------------------------

The steps of ``make signoff-b0`` ran one by one on this database, from
08:53 UTC, with the sign-off run (signoff-b0-7, below) beside them:

- ``make eco-budget``: items 2 to 6 pass, item 1 fails. Buffers and delay
  cells added: 2,272 cells, 235.3 um², 3.03% of A0's 7,770.6 um² (limit 3%).
  Moved: 74 instances, 0.12%. Hold buffers: 3.20% of B0's cell area. SLVT:
  272 of 57,266 cells. All 874 clock nets with A0's wires and pins, 1,505
  tree cells unchanged. Insertion delay at the port registers at SS:
  core_clk mean +0.86 ps and spread -0.52 ps, csr_clk mean +0.51 ps and
  spread -0.12 ps (tolerance 5 ps).
- ``make eco-budget-bad``: both damaged copies of A0 fail as they must
  (item 5; items 5 and 6 with core_clk +22.31 ps).
- ``make scan-shift`` on the B0 netlist: 16 chains of 496 or 497 flops,
  every flop chained, 1,013 cycles, every chain's bits as sent.
- ``make check-layout LAYOUT_VARIANT=b0``: every item passes; utilization
  43.2% without the macros (52.1% with them), SLVT 0.5%, 0 ports off their
  edge, the M7 bands empty.
- ``make views VIEWS_VARIANT=b0``: written and checked (1,798 bits with
  clock arcs in each model).
- ``make route-image IMAGE_VARIANT=b0``: ``runs/bianca_vlsu_b0_route.png``.

The B0 sign-off (run signoff-b0-7)
----------------------------------

``signoff run signoff/bianca_vlsu_b0.toml -j 2 --record --out build/signoff/b0``,
started at commit 6840123 at 08:53 UTC on the database of run eco-b0-22,
with the project checks above beside it; 6,969 s, up to 5.3 GB of swap
(sampled every 30 s). The commits made during it change only records,
documents and the project's own pending row. Excerpts are in
``runs/signoff_b0_7_excerpts.txt``. Verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  frozen       6 of 6 items passed, 235 s
    PASS  crossings    4 of 4 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  routing      6 of 6 items passed, 2469 s
    PASS  equiv        6 of 6 items passed, 2625 s
    PASS  power        3 of 3 items passed, 2720 s
    PASS  parasitics   3 of 3 items passed, 3254 s
    PASS  electrical   13 of 13 items passed, 3256 s
    PASS  slack        36 of 36 items passed, 3257 s
    PASS  corners      11 of 11 items passed, 3258 s
    PASS  ir           2 of 2 items passed, 3885 s
    PASS  macros       15 of 15 items passed, 3969 s
    PASS  bench        15 of 15 items passed, 4326 s
    PASS  coverage     3 of 3 items passed, 4488 s
    PASS  exceptions   3 of 3 items passed, 5436 s
    PASS  clocks       13 of 13 items passed, 5438 s
    PASS  constrained  19 of 19 items passed, 5438 s
    PASS  sdc          22 of 22 items passed, 5443 s
    PASS  rtl          6 of 6 items passed, 5656 s
    PASS  gatesim      24 of 24 items passed, 5838 s
    PASS  drc          3 of 3 items passed, 6536 s
    PASS  mutants      2 of 2 items passed, 6822 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bianca_vlsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup slack +43.0 ps at SS (+238.6 at
TT, +324.1 at FF), hold slack +18.1 / +8.5 / +2.3 ps in the ``func`` mode
and +2.2 ps in the ``shift`` mode at FF, against B0's 10 ps of hold
uncertainty; worst data transition 99.1 ps at SS against 100 ps; IR drop
1.13% on VSS and 1.09% on VDD at 69.5 mW; 8,008.9 um² of cell area; the
width-change rate 1,000. ``frozen`` passes 6 of 6 against A0.
