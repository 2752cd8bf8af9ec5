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
