B0 ECO stage (run eco-b0-1)
===========================

The B0 ECO stage repairs the routed A0 design (run eco-a0-2) for hold with
10 ps of uncertainty and for a 100 ps transition limit on data nets. It is
``flow/eco.tcl`` at commit 30e1520 with ``STEPPING=B0``, the script of run
eco-a0-2. Its five sessions were started in two parts with the environment
that ``make b0`` gives them (before, design and extract while run
signoff-a0-2 held the machine's memory, then route and after), and
``make b0`` then took the routed database as up to date and wrote the
finish and GDS of variant ``b0``.

Against the B0 limits, A0 had 3,395 pins over 100 ps at SS and 173 at FF,
most of them the outputs of weak hold buffers (HB cells up to 123 ps). Its
hold was +13.7 ps at SS and +0.1 ps at FF in the stage's timing.

Repair
------

At the slow corner, ``repair_design`` added 1,142 cells and resized 112, and
the stage put a buffer at each of the 20 output ports whose own pin missed
the limit (``l1_req_valid``, ``rf_wr_valid``, ``rf_rd_req_valid``, bits of
``l1_req_addr``, ``rf_wr_reg``, ``rf_wr_beat``, ``rf_rd_req_beat`` and
``rf_rd_req_reg``). Legalization kept every other cell in place, and the
clock tree's cells, flops and clock gates kept their masters and places. At
the fast corner, ``repair_timing -hold`` added 92 hold buffers. The full
detailed route then converged in 75 minutes::

    [INFO DRT-0199]   Number of violations = 19146.
    [INFO DRT-0199]   Number of violations = 2798.
    [INFO DRT-0199]   Number of violations = 2377.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

Figures
-------

The stage's own extracted timing, in ps, with failing endpoints or pins in
parentheses:

========= ======== ============ ============ ==================== ========
Stage     Corner   Setup        Hold         Transition misses    Cells
========= ======== ============ ============ ==================== ========
before    fast     292.4 (0)    0.1 (0)      173                  54,090
before    slow     37.5 (0)     13.7 (0)     3,395                54,090
design    fast     288.1 (0)    -3.0 (4)     0                    55,232
after     fast     285.1 (0)    4.0 (0)      0                    55,324
after     slow     10.8 (0)     21.7 (0)     33                   55,324
========= ======== ============ ============ ==================== ========

Setup at SS fell from +37.5 to +10.8 ps. 33 pins are again over 100 ps at
SS after the route, up to 107.3 ps::

    _61574_/C                             100.00  107.32   -7.32 (VIOLATED)
    _61569_/Y                             100.00  106.48   -6.48 (VIOLATED)
    l1_req_addr[56]                       100.00  105.49   -5.49 (VIOLATED)

The stage repairs transitions on A0's extracted wires and on global-route
estimates of the nets that it changes, with a 5% margin, and the full reroute
that follows makes some wires longer than either. A second repair after the
route, or a larger margin, is the next step; neither has been run.

Sign-off of variant b0 (run signoff-b0-1)
-----------------------------------------

The project's own scripts on variant ``b0`` first: scan shift (16 chains,
7,942 flops, pass), check-layout (10 items, pass), the hand-off views and
their check (pass), and ``make route-image IMAGE_VARIANT=b0``. Then
``signoff run signoff/bianca_vlsu_b0.toml -j 8 --record`` at commit b8733a6,
in 41 minutes. The verdict is SIGNOFF OPEN: every check passed except three
that stand in ``signoff/pending``.

- electrical: the 33 slew misses at SS that the stage's own timing showed,
  worst ``_61574_/C`` at 107.3 ps. TT and FF have none (worst 90.3 and
  89.6 ps).
- rtl: killed for memory beside the mutants check's proofs, as in run
  signoff-a0-2.
- goals: the throughput at depth 4.

``frozen`` passed on all six items against A0's final database: ports,
logic, clock tree, pins, pin order and outline are unchanged.

=============================== ========================== ==========================
Figure                          Run signoff-a0-2 (A0)      Run signoff-b0-1 (B0)
=============================== ========================== ==========================
Hold uncertainty, slew limit    5 ps, 150 ps               10 ps, 100 ps
Setup slack, func, SS / TT / FF +37.5 / +201.2 / +292.4 ps +10.8 / +187.1 / +285.7 ps
Hold slack, func, SS / TT / FF  +18.7 / +10.1 / +5.1 ps    +21.7 / +10.9 / +4.0 ps
Slew misses at SS               0 (worst 143.7 ps)         33 (worst 107.3 ps)
Placed cells, cell area         54,074, 7,656 um²          55,308, 7,756 um²
Wire length                     397,733 um                 398,165 um
Power (workload), IR drop       69.0 mW, 2.96%             69.1 mW, 2.99%
DRC, router violations          0, 0                       0, 0
=============================== ========================== ==========================

Worst paths of the ``func`` mode at each corner (the ``shift`` mode's hold
paths are the same):

====== ====== ========== ==============================================================================
Check  Corner Slack (ps) Path
====== ====== ========== ==============================================================================
setup  SS     +10.8       ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
hold   SS     +21.7       ``u_return_buffer.seg_data[440]`` to ``u_transposer.buffer_q[1][423]`` (SI)
setup  TT     +187.1      ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
hold   TT     +10.9       ``u_issue_queue.entry[0][125]`` to ``u_issue_queue.entry[1][125]`` (SI)
setup  FF     +285.7      ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
hold   FF     +4.0        ``u_issue_queue.entry[0][125]`` to ``u_issue_queue.entry[1][125]`` (SI)
====== ====== ========== ==============================================================================

The ECO added 100 um² of cells (1.3% of A0's cell area), within the plan's
budget of 3%. IR drop on VSS rose to 2.99% against the 3% limit, so a
second B0 repair has almost no room for more current near
``clkload323``. Shift-mode hold equals the functional figures at every
corner.
