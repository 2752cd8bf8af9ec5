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

B0 stage with A0's clock wiring held (runs eco-b0-2 to eco-b0-5)
----------------------------------------------------------------

Run eco-b0-1 destroyed the wires of every net before its detailed route, the
871 clock nets included, so B0's clock routing was new although the tree's
cells, places and sinks were kept. ``flow/eco_b0.tcl`` replaces
``flow/eco.tcl`` for B0 (A0 keeps its script, so that its database rebuilds
unchanged). It repairs at the slow corner on A0's extracted wires, repairs
hold at the fast corner, routes what both repairs changed, extracts that
route, repairs transitions once more on those parasitics and routes the nets
of that last repair. Before each route every clock net is copied into
special wires, its own wire is detached, and the net is made special. The
router then keeps those shapes and routes around them. After the route the
special wires are removed and the detached wire is attached again, and the
stage stops if the raw data of any clock wire differs from what it was.

The method was tried first on the flow's small ``gcd`` example (150 of its
nets unrouted, its six clock nets held). From the routed database the router
crashed while it wrote access points (``odb::dbITerm::setAccessPoint``, signal
11), as the tool notes warn. Clearing the stored access points before the
route cured that: the route ended with 0 violations, the six clock wires were
unchanged and no signal shape overlapped a clock shape. Computing the access
points with the clock nets still regular and routing with
``-no_pin_access`` instead left 4 violations and 16 signal shapes on top of
clock wires, so that variant was dropped.

========= ========= ===================================================================================
Run       Commit    Result
========= ========= ===================================================================================
eco-b0-2  60243e7   On the base route (variant ``b0x``). The router stopped with DRT-1231: the ``SE``
                    pin of ``u_tag_tracker.entry[6][101]`` had no access point with the clock wires held
                    beside it. Such a pin is now cut from its net for the held route and joined in a
                    last route with the clock nets free, whose clock wires are compared too. The route
                    then read 580,693 guides and had 19,859 violations after its first pass: the router
                    routes every net that has a global route, so this was a full reroute. Stopped.
eco-b0-3  3695659   On A0 (``make b0``). The same full reroute. Stopped in its first pass.
eco-b0-4  e4dcbd1   Each net that keeps its wire has its global route set aside before the router runs
                    (60,314 guides left). After the first pass 15,618 violations, 11,914 at 40% of the
                    second. The wires that were kept crossed the 1,826 new cells. Stopped.
eco-b0-5  129698a   The nets whose M1 wires or M1 vias cross a new or changed cell are unrouted too:
                    2,618 such nets at the slow-corner repair, 174 of them clock nets, which stay held,
                    and 5,672 nets rerouted in all (113,539 guides). After the first pass 21,573
                    violations. Stopped.
========= ========= ===================================================================================

Every run above was stopped before its route ended, so none wrote the router's
marker report, and the cause of the violations in the incremental routes has
not been read. The same route on the ``gcd`` example ended clean. What
differs here is the number of held clock shapes next to routed pins (871 nets
over 7,942 flops) and the 174 clock nets whose M1 shapes lie on or within
0.1 um of a new or changed cell, which no route can mend while the clock is
held. The stage now writes the markers after every pass
(``-drc_report_iter_step 1``), so the next run can be read at its first pass.
Two changes follow from the counts: keep the ECO's cells off the sites under
the clock nets' M1 shapes when they are legalized, and, if the markers show
the special wires themselves (one box for each segment and via, read as
separate shapes), merge them by layer before the route. Failing both, the
fallback is a full reroute of the signal nets with the clock nets held
(runs eco-b0-2 and eco-b0-3 began it, 19,859 violations after the first pass
against 18,045 for A0's own full route), which takes about 70 minutes a route.

Held route read to its markers (run eco-b0-6)
---------------------------------------------

Run eco-b0-6 is ``make b0`` in the clean clone of run eco-a0-3 at commit
f68aa5a (the stage of eco-b0-5 with the markers written after every pass),
beside the A0 sign-off run signoff-a0-4. Its repairs were those of eco-b0-5:
1,826 cells added and 175 resized at the slow corner, 98 added at the fast
corner, 5,672 and 288 nets unrouted. The first held route (871 clock nets
held, 113,539 guides) gave these router violations after each pass:

====== ======= ====== ======= ====== ======= ====== =======
Pass   Markers Pass   Markers Pass   Markers Pass   Markers
====== ======= ====== ======= ====== ======= ====== =======
0      21,573  5      165     10     149     15     149
1      2,268   6      156     11     149     16     149
2      1,328   7      156     12     149     17     481
3      262     8      152     13     149     18     435
4      178     9      149     14     149     19     423
====== ======= ====== ======= ====== ======= ====== =======

So the held route converges like A0's full route (18,339 after its first
pass, 2,607 after its second), and runs eco-b0-4 and eco-b0-5 were stopped
too early to show it. Each pass took three to four minutes once the first
two were done. The markers after pass 16, sorted by what their two shapes
belong to (a net kept with its wire from A0, a net routed by this route, a
clock net held as special wires, the supply), were:

===== ======================== =================
Count Rule                     Shapes
===== ======================== =================
81    end-of-line keep-out     clock and kept
16    end-of-line spacing      clock and kept
39    short                    kept and routed
6     short                    clock and routed
6     end-of-line keep-out     kept and routed
1     metal spacing            kept and routed
===== ======================== =================

The router does not reroute a net that has no global route, so a marker
between a new route and a kept wire stays until its new route finds another
way; from pass 17 the router began to reroute the kept nets themselves
(markers between two kept nets appear), and the count rose to 481. The
markers between clock and kept shapes are new: in A0 the same two wires
passed both the router and sign-off's DRC. One of them (``net12403`` against
``clknet_leaf_623_clk`` on M3 at x 50.08 um, y 57.15 um) is an end-to-end
gap of 28 nm on one track between a via's M3 enclosure and the end of the
clock wire, the same geometry as in A0. The likely cause, not yet confirmed
by a test, is that the router judges the ends of special wires without the
end-of-line context of a routed wire. Either way, only a reroute of the kept
net next to the clock wire clears such a marker.

The run was stopped after pass 19. The stage now stops the router after ten
passes (``-droute_end_iter``) and runs up to four rounds: after each round
the signal nets of the markers and of the cells within 1 um of one are
unrouted, with their global routes given back, and routed in the next
round, so that a kept net next to a marker is rerouted around the clock
wires.

Rounds of the incremental held route (run eco-b0-7)
---------------------------------------------------

Run eco-b0-7 is ``make b0`` in the same clone at commit 1afa2f3: rounds of
ten router passes, with the signal nets of each round's markers and of the
cells within 1 um of one unrouted for the next. Round 1 ran as the first ten
passes of run eco-b0-6 and ended at 149 violations; 3,741 nets were unrouted
around them. Round 2 began at 15,106 violations after its first pass and
1,512 after its second, and ended at 150. Of its 150 markers, 130 have the
same rule, nets and box as a marker of run eco-b0-6 after its pass 16, so
rerouting the nets around them changed nothing there. The run was stopped
when round 3 had begun.

Sorted by whether one of the two nets was created by the ECO's repairs (a
net that A0 does not have) or both are A0's, on their layer:

===== ======================== ===== ==========================================
Count Rule                     Layer Nets
===== ======================== ===== ==========================================
78    end-of-line keep-out     M3    both A0's, one of them a held clock net
16    end-of-line spacing      M3    both A0's, one of them a held clock net
42    short                    M2    one created by the ECO (seven of them
                                     against a held clock net)
3     short                    M2    both A0's
11    others                   M2-M4 one created by the ECO
===== ======================== ===== ==========================================

Two causes stand out and neither is mended by another round. The 94
end-of-line markers lie between a clock wire and an A0 wire whose pair
passed the router and sign-off's DRC in A0; the router reports them only
with the clock nets held as special wires; all 103 end-of-line markers of
round 2 are also markers of run eco-b0-6. The 42 shorts on M2 each involve
a net of a new cell and lie along one M2 track; 26 of round 2's 46 shorts
are the same as in run eco-b0-6, after their nets were rerouted. Neither
kind has been read further: the next step is to draw a few of them from
the database and see whether the new cells' pins are reached only through
a track that a kept or clock wire holds.

Commit 0740387 let the stage route every signal net again in its first held
route, with the clock nets still held (``ECO_FIRST_ROUTE=all``), as the
fallback once the incremental attempt's markers are recorded here. Commit
eb8b73a made that the first route and removed the setting.

Full reroute of the signal nets with the clock wires held (run eco-b0-8)
-----------------------------------------------------------------------

Run eco-b0-8 ran the stage's fast-corner session alone (repair, then the
first held route) from commit 0740387 with ``ECO_FIRST_ROUTE=all`` on 7
threads, on the slow-corner repair database of the runs above (the
slow-corner session is unchanged since run eco-b0-5: 1,826 cells added, 175
resized). After holding the 871 clock nets it removed the wires of the
other 50,432 signal nets, so that the router routed every signal net from
its global route around the held clock wires. Router violations after each
pass, against A0's own full route (run route-a0):

======= ====== ===== ===== ===== ===== ===== ===== =====
Pass    0      1     2     3     4     5     6     7
======= ====== ===== ===== ===== ===== ===== ===== =====
B0      17,980 3,053 2,686 47    12    10    10    0
A0      18,339 2,607 2,129 40    4     4     4     0
======= ====== ===== ===== ===== ===== ===== ===== =====

The route ended at 0 violations after 1 h 10 min (peak 21.6 GB), and the
comparison of the raw wire data found all 871 clock wires as they were in
A0. The stage script now makes this its first route (commit eb8b73a); its
last route stays incremental, on the nets of the last repair only.

The stage's next two sessions were then run alone on this database, from
commit c4b1110. The extraction of the route passed (57,319 nets). The repair
on its parasitics stopped at once: after ``global_route -start_incremental``,
``estimate_parasitics -global_routing`` failed with EST-0005 ("Run
global_route before estimating parasitics for global routing"), although
the routed database holds 781,618 guides on 56,380 nets. No earlier run of
the stage reached this session, so this fault was not seen before. Three
short sessions on the same databases narrowed it down: on the routed
database, the estimate fails after ``global_route -start_incremental``,
after ``-end_incremental`` too, and after a full ``global_route`` with every
guide cleared (which took 6 s); on the slow-corner repair database, where
5,740 signal nets have no wires, the same commands pass. So the global router
keeps no routes when every net is detail-routed, and the session needs
another source for the estimates of the nets that its repair adds (for
example placement estimates, with the extracted parasitics of every routed
net). Commit 982ed9f estimates from placement in that case (every routed net keeps
its extracted parasitics), and the repair session was run again alone from
that commit. At the slow corner, on the extracted full reroute and before
its repair, it read::

    eco: routed, slow: setup -3.2 ps (6 failing), hold 17.3 ps (0 failing, TNS 0.0 ps), transition 23, capacitance 0, cells 56014

So after the hold and transition repairs and the full reroute, the
slow-corner setup slack fell from +37.5 ps in A0 below zero on 6 endpoints
(how much each of the two took has not been measured apart), and 23 pins
were over the transition limit less the margin. A timing session on the
same database and parasitics at SS (``func`` SDC, propagated clocks) gives
the worst path as::

    u_transposer.chunk_field[0]$_SDFFE_PP0P_/CLK  274.5
    .../QN (SDFHx1)                   68.1   342.5
    load_slew21910/Y (HB1xp67)        42.8   385.3
    wire21909/Y (HB1xp67)             46.7   432.1
    ... 21 more cells ...
    u_transposer.buffer_q[1][855]$_DFFE_PP_/D     1375.7
    slack                                          -3.2 (VIOLATED)

Both cells after the start flop carry the names that ``repair_design`` gives
its slew and wire buffers, yet they are HB1xp67 hold cells, 89.5 ps
together. So the slow-corner transition repair buffers with delay cells,
and on a path that had margin in A0 that is enough to miss setup. Commit
d5c2257 keeps the HB cells out of ``repair_design`` in
both transition repairs (they stay free for hold repair); only the
commands themselves were tried on the repair database, and the stage has
not been run with it. The last repair (transitions only) added 7 cells, resized 2 and
unrouted 40 nets, of which one clock net has an M1 shape on or next to a new
cell. Its held route, which routes those 40 nets and keeps every other
wire, had 321 violations after its first pass (about 20 minutes with pin
access) and was stopped there at the end of the session, so the markers of
the incremental attempts reappear even for 40 nets. The session's setup has no repair step, so B0 on this route would
miss setup at SS unless the repair also recovers setup, and the held route
cannot mend the clock net's contact with the new cell while that clock is
held: the ECO's cells have to be kept off the sites under clock M1 shapes
when they are legalized. Neither change has been made. The last held route, the final timing at both corners
and the finish were not run. So there is still no complete B0 database,
and B0's ECO budget check, views and sign-off were not run. Whether the last
route, which keeps the other wires, meets the markers of runs eco-b0-6 and
eco-b0-7 on a small scale is not known yet.

The machine's memory set the order of the work: each route holds about 21 GB,
and the A0 sign-off run beside it held up to 23 GB in its main process and
19 GB in the mutants check's proofs, so the route was paused for 15 minutes
while the proofs ran.

No B0 database was produced, so B0's sign-off, ECO budget check and views
were not run again. The last B0 sign-off is run signoff-b0-1 above, on a
database whose clock wires were rerouted.

The held route's later tries in sessions of their own (runs eco-b0-9 to eco-b0-11)
-----------------------------------------------------------------------------------

Runs eco-b0-9 to eco-b0-11 are ``make b0`` in the clean clone of run eco-a0-3
(A0 built at commit 60243e7), with the router on 12 threads. Their first three
sessions are the same in all three runs, and the stage's figures, in ps, were:

========= ======== ============ ================= ==================== ========
Stage     Corner   Setup        Hold              Transition misses    Cells
========= ======== ============ ================= ==================== ========
before    fast     292.4 (0)    0.1 (0)           173                  54,090
before    slow     37.5 (0)     13.7 (0)          3,395                54,090
repair    fast     328.3 (0)    -2.9 (5)          0                    55,969
========= ======== ============ ================= ==================== ========

The slow-corner repair, with the HB delay cells kept out of ``repair_design``
(commit d5c2257), replaced 47 hold delay cells over the transition limit and
the one at ``l1_req_ready`` by BUFx2, added 1,879 cells and resized 175
(6,082 nets unrouted, 186 clock nets on or within 0.1 um of a new or changed
cell) in 6 minutes. The fast-corner repair added 91 hold buffers (266 nets).
The first held route then removed the wires of the other 50,086 signal nets
and routed every signal net around the 871 held clock nets. Violations after
each pass, in 45 minutes at a peak of 23.3 GB:

======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Pass    0      1     2     3     4     5     6     7     8     9
======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Markers 18,250 3,320 2,570 70    11    11    1     1     1     1
======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====

The one marker left is an M2 short between clock net ``clknet_leaf_714_clk``
and ``net21081``, the output of slew buffer ``load_slew21338``
(BUFx3_ASAP7_75t_SL), at (18.247, 14.256) to (18.347, 14.274). In A0 that
clock runs on M2 from x = 17.532 to 19.458 um in that row to the clock pin of
flop ``u_write_packer.skid_q[278]``, over sites that were empty in A0, and
the slow-corner repair placed the buffer under it.

- eco-b0-9 (commit b6eafc8) unrouted the 51 signal nets around the marker
  for a second round in the same session; it was stopped there, since that
  round could not move the buffer.
- eco-b0-10 (commit 18103c7) also moved the logic cells of a marker's signal
  net that lie within 0.5 um of a marker against a held clock net
  (``_65621_`` and ``load_slew21338``, by placement blockages over their
  places, every other cell locked) and gave their nets new global routes. The
  global router then wrote guides for the held clock nets too, and the
  detailed router stopped with DRT-0218 on them.
- eco-b0-11 (commit aa31bd3) cleared those guides. Rounds 2, 3 and 4 in the
  same session each moved ``load_slew21338`` again, to (17.982, 13.77),
  (18.306, 13.77) and (18.468, 13.5), and each ended at the same single
  marker, at the same coordinates, after 122, 118 and 118 violations in
  their first passes. The stage wrote the routed database with all 871
  clock wires unchanged, and the run was stopped at its next session.

In that database ``net21081`` has no M2 shape near the marker: its only wire
there is an M3 segment at x = 18.720 to 18.738 um, and its driver is 0.5 um
away. So the marker that the router reported in rounds 2 to 4 was not in the
database. The router keeps its own view of the design from one
``detailed_route`` call to the next in a session, and that view kept the old
place of the buffer. The in-session rounds of run eco-b0-7 (149, then 150
markers) may have met the same fault; that has not been checked.

Commit 6714a1c runs each later try of a held route in an openroad session of
its own (``reroute``: read the database, move the cells of markers against
held clocks, unroute the nets around the markers, route, write), up to four
tries in all. A trial of that session on eco-b0-11's routed database
(commit 6714a1c's script before its last change, 12 threads) moved
``load_slew21338`` once more and unrouted 53 nets; the marker was gone, and
the route ended at 12 violations after passes of 130, 19, 15, 12, 12, 12 and
12: four M2 and M3 shorts and eight end-of-line markers on M2, all between
signal nets, for the next try. In that trial one flop pin
(``u_tag_tracker.entry[6][101]/SE``) had no access point with the clocks
held and was cut from its net for the route, and the route of that net with
the clocks free, a second ``detailed_route`` in the same session, stopped
with DRT-0626 (guide loading failed). Commit 6714a1c therefore routes the
nets of cut pins in a session of their own too (``cut_pins``), and compares
the clock wires there with those written before the held route. That session
has not run yet.

A second trial on the same database, with commit 6714a1c's script on 6
threads, repeated the ``reroute`` session's result (12 violations between
signal nets, the one SE pin cut, all 871 clock wires unchanged) and wrote
the database and the clock wires' file. Its ``cut_pins`` session then
stopped with DRT-0626 too, in a session of its own: the router read 0 guides.
So the cut pin's net reaches that session without a global route, and the
fault is in how ``eco_join_cut_pins`` unroutes the net (its guides had been
set aside for the held route), not in the router's state. It is not mended
yet. Run eco-b0-12 (``make b0`` at commit 6714a1c in the same clone) was
in its first route's second try when this record was written; it will meet
the same stop at its ``cut_pins`` session.

Global routes lost between the sessions of a held route (A0 rebuilt, run eco-b0-13)
-----------------------------------------------------------------------------------

Before each held route the stage sets aside the global routes of every net
that keeps its wires, so that the router routes only the nets without wires.
Up to commit 6714a1c it gave them back only to a net that a later step
unrouted in the same session. A database written after a held route
therefore kept no global route on its wired nets, and a later session that
unrouted one of them handed the router a net with neither wires nor a global
route. A trial on a small routed design (the flow's ``gcd`` example on the
same kit, built for this trial only; the same procedures of the stage
script, with a cell moved under an incremental global route, one pin cut for
the held route and joined again) showed it: the database written after the
held route kept global routes on 1 of its 430 wired nets. With commit
0aaa4e4, which gives back every global route set aside as soon as the router
returns, it kept them on 424 (the other 6 are the clock nets, which are never
routed again), and the ``cut_pins`` session on it read the cut net's 9
global-route guides and routed. The stage now also stops before the router
when a net to route has neither wires nor a global route; on the same small
design that check passed on the routed database and on a net unrouted with
its global route, and failed, naming the net, once that global route was
cleared.

The same fault bears on the trial of the later try on run eco-b0-11's
database recorded above: that database came from a session whose earlier
in-session rounds had set aside the global routes of its wired nets, so some
of the 53 nets unrouted around the markers may have had none, and its
figure of 12 violations may leave out nets that the router did not route.
That trial's database is gone and was not read again.

The machine's build folder was empty at the start of this work, so A0 was
rebuilt: ``make eco`` in a clean clone of commit c863dc6 with an empty
``build/`` (run eco-a0-4, 8 threads) took 3 h 17 min through every stage,
the A0 ECO stage 84 minutes. Its stage figures equal those of runs eco-a0-2
and eco-a0-3: setup +37.5 ps and hold +18.7 ps at SS, hold +5.1 ps at FF, no
transition or capacitance miss, 14 cells added, 0 router violations. Run
eco-b0-13 is ``make b0`` at commit 0aaa4e4 on that database (12 threads);
its sessions up to the first held route repeat runs eco-b0-9 to eco-b0-11
exactly (before the repair at SS: setup +37.5 ps, hold +13.7 ps, 3,395
transition misses; 1,879 cells added and 175 resized at SS, 91 added at FF;
56,060 cells; every one of 50,086 signal nets routed again around the 871
held clock nets).

The first route's markers taken into the last route (A0 rebuilt, run eco-b0-14)
-------------------------------------------------------------------------------

Each later try of a held route in a session of its own took 20 to 25 minutes
in run eco-b0-13, most of it the router's start on the whole design. Commit
89b72bb therefore runs no later try and no ``cut_pins`` session after the
first route: its markers and cut pins go to the last route, a held route in
a session of its own anyway, which unroutes the signal nets around the first
route's markers and moves the cells of markers against held clocks off them,
besides routing the nets of the last repair. Only the last route's violations
decide the stage.

The build folder was empty again, so A0 was rebuilt: ``make eco`` in a clean
clone (run eco-a0-5, 8 threads; the clone was at commit 71560de for the flow
up to routing and at 89b72bb, which changes only the B0 stage, for A0's ECO
stage) took 171.5 minutes, and its stage figures again equal those of run
eco-a0-2: setup +37.5 ps and hold +18.7 ps at SS, hold +5.1 ps at FF, no
transition or capacitance miss, 14 cells added, 0 router violations.

Run eco-b0-14 is ``make b0`` at commit 89b72bb on that database (12 threads),
started as soon as A0's routed database was written. Its repairs repeat runs
eco-b0-9 to eco-b0-13 exactly: before the repair at SS setup +37.5 ps, hold
+13.7 ps and 3,395 transition misses; 20 output-port buffers, 1,879 cells
added and 175 resized at SS (6,082 nets unrouted, 186 clock nets crossing new
or changed cells), in 4 minutes 54 seconds; 91 hold buffers at FF. The first
held route then routed all 50,086 signal nets again around the 871 held clock
nets. Its violations after each pass:

======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Pass    0      1     2     3     4     5     6     7     8     9
======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Markers 14,427 3,070 2,477 70    11    11    1     1     1     1
======= ====== ===== ===== ===== ===== ===== ===== ===== ===== =====

Passes 3 to 9 equal those of runs eco-b0-9 to eco-b0-11, passes 0 to 2 do not
(18,250, 3,320 and 2,570 there); why was not found. The one marker left is the
same M2 short between ``clknet_leaf_714_clk`` and ``net21081`` at (18.247,
14.256). No pin was cut in this route. The session with the repair at FF and
the route took 41 minutes 17 seconds, and all 871 clock wires were unchanged.

On the extracted first route at SS, before the last repair: setup +40.2 ps,
hold +18.0 ps, 15 transition misses, no capacitance miss. So with the HB
delay cells kept out of the transition repair, the held full reroute leaves
setup met at SS (run eco-b0-8, with them free, read -3.2 ps). The last repair
added 11 cells and resized 1 (45 nets); the last route moved ``_65621_`` and
``load_slew21338`` off ``clknet_leaf_714_clk`` and unrouted the 51 signal
nets around the first route's marker and the 6 nets of the moved cells, cut
the ``SE`` pin of ``u_tag_tracker.entry[6][101]`` (no access point with the
clocks held), and ended its eight passes at 146 violations:

======= ===== ===== ===== ===== ===== ===== ===== ===== =====
Pass    0     1     2     3     4     5     6     7     8
======= ===== ===== ===== ===== ===== ===== ===== ===== =====
Markers 514   174   157   148   147   146   146   146   146
======= ===== ===== ===== ===== ===== ===== ===== ===== =====

Of the 146, 77 are shorts, 48 end-of-line keep-out and 9 end-of-line spacing
markers, 6 metal spacing, 4 cut spacing and 2 cut shorts, on M2 (42), M3
(44), M4 (18), M5 (33), M6 (3) and vias (6), spread over the core. Every one
is between two signal nets but one, an M2 short between ``clknet_leaf_93_clk``
and ``net22428``, a net of the last repair, so a cell of that repair was again
legalized under a clock wire. The session took 28 minutes 55 seconds, and
all 871 clock wires were unchanged. The route held at 146 from its fifth to
its eighth pass within one ``detailed_route`` call, so this stall is not the
router's stale view between calls that runs eco-b0-9 to eco-b0-11 met: like
the incremental first routes of runs eco-b0-6 and eco-b0-7 (149) and the
last route of run eco-b0-8 (321 after its first pass), a route of about a
hundred nets between kept wires in this density stops converging, while the
full reroute of every signal net falls to one marker.

Run eco-b0-14 was stopped in the ``cut_pins`` session that followed, and the
stage was changed (commit 41e6cfd): the last route reroutes every signal net
around the held clock wires, as the first route does, and the last repair
keeps the first repair's transition margin of 10 ps, since the route after it
changes every net's wires. A route of that kind cannot be called incremental
any more. Run eco-b0-15 is that commit's ``repair_last``, ``after_fast`` and
``after_slow`` sessions, started outside make, in its environment, on run
eco-b0-14's first route (``5_eco_routed.odb`` and its extraction, which
commit 41e6cfd does not change), with the router on 12 threads.

The last repair added 202 cells and resized 6 (735 nets unrouted; 456 nets,
31 of them clock nets, cross new or changed cells). The last route moved
``_65621_`` and ``load_slew21338`` off ``clknet_leaf_714_clk`` as before,
removed the wires of the other 55,893 signal nets and routed them all again
around the 871 held clock nets. Its violations after each pass:

======= ====== ===== ===== ===== ===== =====
Pass    0      1     2     3     4     5
======= ====== ===== ===== ===== ===== =====
Markers 14,854 3,071 2,637 89    6     0
======= ====== ===== ===== ===== ===== =====

No pin was cut, all 871 clock wires were unchanged, and the session took
41 minutes. So no later try and no ``cut_pins`` session ran. The stage's own
figures on the extracted route (B0's constraints: 10 ps hold uncertainty,
100 ps transition limit on data nets):

========= ======== ============ ================= ==================== ========
Stage     Corner   Setup        Hold              Transition misses    Cells
========= ======== ============ ================= ==================== ========
routed    slow     40.2 (0)     18.0 (0)          15                   56,060
after     fast     325.4 (0)    2.7 (0)           0                    56,262
after     slow     46.2 (0)     17.8 (0)          2                    56,262
========= ======== ============ ================= ==================== ========

The two misses at SS are output ports: ``l1_req_addr[49]`` at 101.0 ps and
``rf_wr_data[241]`` at 100.3 ps. ``rf_wr_data[241]`` (with its driver,
``output2029/Y``) was over the limit before the last repair too, since the
transition repair leaves the wire from the last cell to an output port alone
and the stage puts buffers at the slow output ports in its first repair only;
``l1_req_addr[49]`` came over with the last route. Buffering, in the last repair
as well, the output ports whose transition lies within the margin of the limit
is the next change; it has not been made or run.

B0's finish step (ORFS's ``do-finish`` and ``do-gds`` for variant ``b0``, the
recipe of ``make b0`` after the stage) was then run outside make on that database,
and the ECO budget check's command (``scripts/eco_budget.py``, as ``make
eco-budget`` calls it) on its ``6_final.odb``. The budget check, B0 of run
eco-b0-15 against A0 of run eco-a0-5:

==== ============================================= =====================================================
Item What                                          Result
==== ============================================= =====================================================
1    buffers and delay cells added                 FAIL: 2,172 cells, 236.1 um², 3.08% of A0's
                                                   7,656.2 um² (limit 3%)
2    instances moved                               PASS: 63, 0.11% of 58,507 (limit 1%); 0 removed
3    hold buffer area in B0                        PASS: 277.9 um² in 2,744 cells, 3.52% (under 10%)
4    SLVT share in B0                              PASS: 214 of 56,246, 0.38% (limit 25%)
5    clock nets unchanged                          PASS: 871 nets, 0 with other wires or pins;
                                                   1,488 tree cells, 0 changed
6    clock insertion delay at the port registers   FAIL: core_clk mean +7.81 ps, spread +0.14 ps;
                                                   csr_clk mean +11.41 ps, spread +0.06 ps
                                                   (tolerance 1.0 ps)
==== ============================================= =====================================================

Item 1 is over by 0.08% of A0's cell area: the last repair's 10 ps margin
added 202 cells where the 3 ps margin of run eco-b0-14 had added 11. Item 6
moves every port register by about the same amount, so it comes from the
tree's upper levels. Their wires are A0's, but not their neighbours: in the
stage's extraction the four root clock nets carry more capacitance in B0
than in A0 (``clk`` 9.32 to 10.15 fF, ``clknet_0_clk`` 8.36 to 10.25 fF,
``clknet_1_0_0_clk`` 9.61 to 12.23 fF, ``clknet_1_1_0_clk`` 11.63 to
13.35 fF), while the total over all 872 clock nets is 2.4% lower (2.326 to
2.270 pF). Signal wires routed next to the held trunks would give that; the
coupling itself was not read, so the cause is not confirmed.

The flow's own final report (ORFS's ``6_report``, not the sign-off IR check)
reads worst drops of 3.17% (VDD) and 3.88% (VSS) in B0 against 3.12% and
3.83% in A0 of run eco-a0-5, in the same analysis; sign-off's IR check read
2.96% on A0 (run signoff-a0-4), and has its own power and method.

Sign-off checks on run eco-b0-15 (runs signoff-b0-2 and signoff-b0-3)
----------------------------------------------------------------------

Two ``signoff run signoff/bianca_vlsu_b0.toml --only`` runs on that
database, side by side (verdict SIGNOFF PARTIAL, since most checks were left
out; ``signoff/pending`` as committed before them):

- signoff-b0-2 (``--only slack,electrical,clocks,frozen,parasitics,corners``,
  2 jobs): ``frozen`` passes 6 of 6 items against A0 of run eco-a0-5;
  ``parasitics`` 3 of 3 and ``corners`` 11 of 11 pass; ``slack`` passes all 36
  items, with B0's 10 ps of hold uncertainty: setup +46.2 / +244.5 /
  +325.4 ps and hold +17.8 / +8.3 / +2.7 ps at SS / TT / FF in the ``func``
  mode, the same hold in the ``shift`` mode. ``electrical`` passes 11 of 13
  items and fails transition at SS in both modes on the two output ports
  that the stage's own timing found: ``l1_req_addr[49]`` at 101.0 ps and
  ``rf_wr_data[241]`` at 100.3 ps (limit 100 ps).
- signoff-b0-3 (``--only power,ir``): ``power`` passes, 69.29 mW; ``ir``
  passes, 2.995% (21.0 mV) on VSS and 2.728% (19.1 mV) on VDD, limit 3%.

Not run on eco-b0-15: B0's views, its full sign-off, and ``make b0`` in one go
at commit 41e6cfd. ``runs/bianca_vlsu_b0_route.png`` is still the picture of
run eco-b0-1 and was not drawn again. The ``clocks`` check of run
signoff-b0-2 passed 13 of 13 items (1,690 s); the run's verdict was SIGNOFF
PARTIAL, with ``electrical`` open.

Changes after run eco-b0-15 (commit 1139b33)
--------------------------------------------

Three readings of run eco-b0-15's databases set the next change.

Transition between the two full routes. ``report_check_types -max_slew`` at
SS, with a 60 ps limit so that every pin over 60 ps is listed, was run on the
first route (``5_eco_routed.odb`` with its extraction) and on the last
(``5_route.odb`` with ``5_eco_route.spef``). For the pins that both list and
the last repair did not touch, the rise from the first route to the last:

============= ====== ========= ========= ==========
First route   Pins   99th pct. 99.9th    Largest
============= ====== ========= ========= ==========
60 to 70 ps   17,303 +5.0 ps   +8.2 ps   +17.7 ps
70 to 80 ps   17,737 +5.3 ps   +8.8 ps   +13.6 ps
80 to 85 ps    6,636 +5.4 ps   +8.2 ps   +8.4 ps
85 to 90 ps    3,225 +5.3 ps   +6.5 ps   +8.8 ps
============= ====== ========= ========= ==========

So a full reroute moves a pin's transition by up to about 9 ps near the
limit, and the last repair keeps its 10% (10 ps) margin: at 5 ps some pins
would cross 100 ps. Output ports move less: of the 813 output ports, none rose
by more than 3.4 ps (``rf_wr_data[27]``, 81.7 to 85.1 ps). The two ports over
the limit in run eco-b0-15 were already over it after the first route
(``l1_req_addr[49]`` 100.6 ps, ``rf_wr_data[241]`` 100.3 ps): the last repair
did not look at ports, and ``repair_design`` does not drive a port's wire.
Both repairs now buffer every output port within 5% of the limit, next to
the port.

Clock root nets. In A0 six clock nets carry the tree's non-default rules
(``CTS_NDR_0`` and ``CTS_NDR_1``: twice the layer's spacing, M2 to M7):
``clk``, ``csr_clk``, ``clknet_0_clk``, ``clknet_1_0_0_clk``,
``clknet_1_1_0_clk`` and ``clknet_0_csr_clk``. They are the nets whose
extracted capacitance rose in run eco-b0-15 (``clknet_1_0_0_clk`` +27%,
``clknet_0_clk`` +23%, ``clknet_1_1_0_clk`` +15%, ``csr_clk`` +13%), while the
872 clock nets together fell 2%. Held as special wires, these nets lose their
rule in the router, which then routes signal wires at the layer's spacing
beside them. The held route now puts a blockage along each side of their
segments on M4 to M7 (where they run: ``clknet_1_0_0_clk`` has 47.7 um on M4
and 3.8 um on M3), as thick as the rule's spacing less the layer's, which is
one wire width, and removes the blockages after the route. On A0's database
that is 124 blockages (74 on M4, 46 on M5, 4 on M6); 4 are left out within a
spacing of a port or macro pin.

Cell sizing before buffering, tried and left out. Sizing up the driver of a
net over the transition target, before ``repair_design`` buffers, adds no
cell and would lower item 1. A trial of the first repair alone, outside make,
swapped masters with the extracted parasitics loaded. Output ports that had
been listed over 95 ps then read 68 to 83 ps on their original drivers, after
other drivers' masters had been swapped: the swaps disturbed the parasitics
of nets that they did not touch, so the sizes that the trial chose cannot be
trusted. ``insert_buffer`` after a swap also stopped with EST-0104
(inconsistent parasitics state). The trial's database was not used, and the
stage does not size.

Run eco-b0-16: ``make b0`` in one go at commit 1139b33
------------------------------------------------------

``make b0`` in the clean clone of run eco-a0-5 (A0's database of that run,
kept in that clone's ``build/``), at 12 threads in the stage's sessions. It
rebuilt only the B0 stage and B0's finish step, and took 95 minutes (stage
90:55; sessions: before 2:03, repair_slow 8:01, extract_repair 0:29,
repair_fast with the first route 38:17, extract_routed 0:37, repair_last
with the last route 39:25, after_fast 1:19, after_slow 0:44). Excerpts:
``runs/eco_b0_16_excerpts.txt``.

- First repair (SS): 34 output ports within 5% of the limit buffered, 47
  hold delay cells over the limit swapped for BUFx2, 1 port hold cell
  swapped; 1,891 cells added, 174 resized. Fast hold repair: 90 cells.
- First route, every signal net, the 871 clock nets held and 124 blockages
  beside the six rule-carrying nets: violations after each pass 18,221 /
  3,193 / 2,517 / 64 / 11 / 11 / 1 / 1 / 1 / 1. Clock wires unchanged.
- On that route at SS: setup +45.4 ps, hold +21.0 ps, 8 transition misses.
- Last repair: 2 output ports buffered, 161 cells added, 3 resized.
- Last route, every signal net: 18,463 / 3,306 / 2,598 / 50 / 14 / 9 / 9 /
  0 violations. All 871 clock wires unchanged, no pin cut.
- Result in the stage's timing: setup +43.0 ps and hold +21.0 ps at SS,
  setup +326.7 ps and hold +4.1 ps at FF, 0 transition and capacitance
  misses, 56,232 cells (2,142 added, 177 resized, 1 moved).

The root nets' extracted capacitance (``5_eco_route.spef`` against A0's) is
now within -0.6% and +3.8% of A0's: ``clk`` 9.32 to 9.37 fF,
``clknet_0_clk`` 8.36 to 8.31 fF, ``clknet_1_0_0_clk`` 9.61 to 9.63 fF,
``clknet_1_1_0_clk`` 11.63 to 12.07 fF, ``csr_clk`` 5.54 to 5.65 fF,
``clknet_0_csr_clk`` 2.84 to 2.88 fF (run eco-b0-15: up to +27%). The 872
clock nets together carry 2.259 pF against A0's 2.326 pF.

ECO budget check, run by ``make signoff-b0`` (B0 of eco-b0-16 against A0 of
eco-a0-5):

==== ============================================= =====================================================
Item What                                          Result
==== ============================================= =====================================================
1    buffers and delay cells added                 FAIL: 2,142 cells, 233.0 um², 3.04% of A0's
                                                   7,656.2 um² (limit 3%)
2    instances moved                               PASS: 61, 0.10% of 58,507 (limit 1%); 0 removed
3    hold buffer area in B0                        PASS: 277.8 um² in 2,743 cells, 3.52% (under 10%)
4    SLVT share in B0                              PASS: 212 of 56,216, 0.38% (limit 25%)
5    clock nets unchanged                          PASS: 871 nets, 0 with other wires or pins;
                                                   1,488 tree cells, 0 changed
6    clock insertion delay at the port registers   FAIL: core_clk mean -0.46 ps, spread -2.63 ps
                                                   (26.94 to 24.31 ps); csr_clk mean +1.38 ps,
                                                   spread +0.02 ps (tolerance 1.0 ps)
==== ============================================= =====================================================

Item 6 moved from +7.8 / +11.4 ps (run eco-b0-15) to -0.5 / +1.4 ps: the
root-net spacing was its cause. What is left is the port registers' own leaf
and branch nets, whose neighbours the full reroutes choose again: on the
first route of this run the same check read core_clk -0.58 ps with spread
-2.53 ps and csr_clk +1.38 ps (run outside make on ``5_eco_routed.odb``). The
core_clk spread is 2.6 ps smaller than A0's, which the check fails since it
asks for the figure unchanged within 1 ps either way; the check was not
changed. Item 1 is 3.3 um² over: the last repair's 161 cells (about
17 um²) carry the 10% margin that the reroute needs (section above), and the
34 port buffers about 3.4 um². Item 1 has been missed by two runs (3.08% in
eco-b0-15, 3.04% here), and the one change aimed at it, sizing before
buffering, was left out untried in a route; item 6 has been missed by two
runs, the second with its cause found and removed.
