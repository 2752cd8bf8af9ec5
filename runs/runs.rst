Runs
====

Every run below was made from the commit named in its record, with
``NUM_CORES = 8`` (the B0 stage's sessions from run eco-b0-9 on: 12 threads, from run eco-b0-21 on: 14). Setup slack is at SS, 0.63 V, 100 °C in the ``func`` mode,
with 5% OCV, 35 ps of uncertainty and ideal clocks before the clock tree.
Hold, global-route overflow and DRC are not measured before those stages
exist, and the table says "not run" for them.

=================== ============ ========== ======== ======== ========== ======= ============ =====================
Run                 Stage        WNS (ps)   TNS (ps) Hold     Overflow   DRC     Cells        Area (um²)
=================== ============ ========== ======== ======== ========== ======= ============ =====================
synth-depth8-first  synthesis    not run    not run  not run  not run    not run 63,331       11,734 with macros
synth-depth4-first  synthesis    not run    not run  not run  not run    not run 49,583       9,797 with macros
place-depth8        global route +8.2       0        not run  0          not run 66,803       11,600 with macros
place-depth4        placement    +8.4       0        not run  not run    not run 49,718       10,626 with macros
cts-depth4          clock tree   +0.3       0        -329     not run    not run failed       +7.5% in hold repair
cts-probe-3         clock tree   +1.3       0        +5.6     not run    not run 52,142       11,158 with macros
place-a0            placement    +125.3     0        not run  not run    not run 49,911       10,637 with macros
route-a0            routed       +37.8      0        +3.3     0          0       54,060       11,060 with macros
eco-a0-2            A0 ECO       +37.5      0        +5.1     not run    0       54,074       11,061 with macros
eco-b0-1            B0 ECO       +10.8      0        +4.0     not run    0       55,308       11,161 with macros
eco-a0-3            A0 ECO       +37.5      0        +5.1     not run    0       54,074       11,061 with macros
eco-b0-2 to -5      B0 ECO       not run    not run  not run  not run    failed  55,916       not run
eco-b0-6            B0 ECO       not run    not run  not run  not run    failed  56,014       not run
eco-b0-7            B0 ECO       not run    not run  not run  not run    failed  56,014       not run
eco-b0-8            B0 1st route not run    not run  not run  not run    0 (DRT) 56,014       not run
eco-b0-9 to -11     B0 1st route not run    not run  not run  not run    1 (DRT) 56,060       not run
eco-a0-4            A0 ECO       +37.5      0        +5.1     not run    0       54,090 stage not run
eco-a0-5            A0 ECO       +37.5      0        +5.1     not run    0       54,090 stage not run
eco-b0-14           B0 routes    +40.2      0        +18.0    not run    146     56,071 stage not run
eco-b0-15           B0 ECO       +46.2      0        +2.7     not run    0 (DRT) 56,262 stage not run
eco-b0-16           B0 ECO       +43.0      0        +4.1     not run    0 (DRT) 56,232 stage not run
eco-b0-17           B0 1st route not run    not run  not run  not run    397     56,071 stage not run
eco-b0-18           B0 ECO       +54.9      0        +4.1     not run    0 (DRT) 56,207 stage not run
eco-b0-19           B0 ECO       +55.0      0        +4.1     not run    0 (DRT) 56,207 stage not run
route-a0-2          routed       +24.3      not run  +10.1    0          not run 54,321 stage not run
eco-a0-6 to -8      A0 ECO       not run    not run  not run  not run    19, 18  54,326 stage not run
eco-a0-9            A0 ECO       +38.5      0        +5.0     not run    0 (DRT) 54,326 stage not run
eco-b0-20           B0 1st route not run    not run  not run  not run    0 (DRT) 56,289 stage not run
cts-explore-1       clock tree   +41.3      0        +10.0    not run    not run not read     stage not run
route-a0-3          routed       +10.7      not run  +10.0    0          0 (DRT) 54,986 stage not run
eco-a0-10           A0 ECO       +48.8      0        +5.7     not run    0 (DRT) 55,010 stage not run
eco-b0-21           B0 1st route +43.0      0        +18.2    not run    0 (DRT) 57,282 stage not run
eco-b0-22           B0 ECO       +43.0      0        +2.3     not run    0       57,282 stage not run
route-a0-4          routed       +62.7      not run  +10.0    0          0 (DRT) 54,457 stage not run
eco-a0-11           A0 ECO       +68.5      0        +5.3     not run    0 (DRT) 54,471 stage not run
eco-b0-23           B0 ECO       +53.6      0        +2.7     not run    0       56,414 stage not run
eco-b0-24           B0 ECO       +53.6      0        +2.7     not run    0 (DRT) 56,414 stage not run
=================== ============ ========== ======== ======== ========== ======= ============ =====================

Run route-a0 is ``make cts route final`` after place-a0 at commit c7fd05d;
its WNS and hold are sign-off's, from run signoff-a0-1 (SS setup, FF
functional hold). That run also found 23 shift-mode hold misses of up to
40.2 ps on the ``scan_en`` paths, left for the A0 ECO stage.

Run eco-a0-2 is ``make eco`` at commit 30e1520, on run route-a0. Its figures
are sign-off's, from run signoff-a0-2 (SS setup, FF hold in both modes).
The stage reroutes every net from the global routes of its database and
does not route globally again, so it has no overflow figure of its own.
Run eco-b0-1 is the same stage with ``STEPPING=B0`` on run eco-a0-2; its
figures are from run signoff-b0-1, with B0's 10 ps of hold uncertainty.

Run eco-a0-3 is ``make eco`` in a clean clone of commit 60243e7 with an empty
``build/``, through every stage from synthesis; its figures are sign-off's,
from run signoff-a0-3, and equal those of run eco-a0-2. Runs eco-b0-2 to
eco-b0-5 are the B0 stage with A0's clock wires held; each was stopped in
its first route with thousands of router violations, and the cell count is
the stage's own after its slow-corner repair (55,916; 56,014 after the
fast-corner repair as well, in runs eco-b0-6 to eco-b0-8). Run eco-b0-6 is the same stage at commit
f68aa5a, whose first held route reached 149 violations and was stopped after
its nineteenth pass; run eco-b0-7 (commit 1afa2f3) routed in rounds of ten
passes and stayed at 149 and 150 violations. Run eco-b0-8 (commit 0740387)
ran the stage's fast-corner session alone with every signal net rerouted
around the held clock wires: 0 router violations, the clock wires unchanged;
the later sessions of the stage were not run (``eco_b0.rst``).
Runs eco-b0-9 to eco-b0-11 (commits b6eafc8, 18103c7 and aa31bd3, the
router on 12 threads) are ``make b0`` in the same clone: the first held route
of every signal net ended at one marker against a held clock wire, which
later rounds in the same session did not clear although the database no
longer held it (``eco_b0.rst``).
Run eco-b0-12 (commit 6714a1c) was stopped in its first route's second try.
Run eco-a0-4 is ``make eco`` in a clean clone of commit c863dc6 with an
empty ``build/``; its figures are the ECO stage's own and equal those of
the stage in run eco-a0-3. Its cell count includes the 16 macros; sign-off
counted 54,074 cells on run eco-a0-3, 16 fewer. Sign-off was not run on
eco-a0-4. Run eco-b0-13 is ``make b0`` at
commit 0aaa4e4 on run eco-a0-4 (``eco_b0.rst``); it was ended by the end of
its machine's session in its first route's second try, and its result is not
known.
Run eco-a0-5 is ``make eco`` in a clean clone with an empty ``build/`` (commit
71560de up to routing, 89b72bb for the ECO stage, whose A0 inputs equal
c863dc6's); its stage figures equal those of run eco-a0-4. Run eco-b0-14 is
``make b0`` at commit 89b72bb on run eco-a0-5. Its setup and hold figures
are the stage's own at SS on the extracted first held route, before the last
repair (hold at SS, not FF), and its DRC figure is the router's count after
the last held route; its cell count is the stage's after the last repair,
macros included (``eco_b0.rst``).
Run eco-b0-15 is the last three sessions of the B0 stage at commit 41e6cfd,
started outside make, in its environment, on run eco-b0-14's first route, then
B0's finish step outside make; its figures are the stage's own (SS setup, FF hold,
B0's constraints), and its DRC figure is the router's (``eco_b0.rst``).
Run eco-b0-16 is ``make b0`` in one go at commit 1139b33 on run eco-a0-5's
A0 database, stage and finish step; its figures are the stage's own (SS setup,
FF hold, B0's constraints), its DRC figure is the router's, and its sign-off
run is signoff-b0-4 (``eco_b0.rst``).
Run eco-b0-17 is ``make b0`` at commit b0fe84e on the same A0 database; the
stage stopped after its first route, whose router count is its DRC figure,
since the router had changed the six root nets' wires (``eco_b0.rst``).
Run eco-b0-18 is ``make b0`` at commit b72013f on the same A0 database
(``eco_b0.rst``). The stage's process ended with the session in its second
clean-up route; that route, the later checks, the final repair (commits
24816f7 and 2a1ac08) and the timing after them were run by hand on the
database of its third try, session by session, and ``make b0`` then ran the
finish and GDS only. Its WNS (SS) and hold (FF) are the stage's own timing
after the final repair, and its DRC figure the router's count, with 0
markers between clock and signal wires in the router's checker.
Run signoff-b0-5 (``make signoff-b0 SIGNOFF_ARGS=--record`` at commit
2a1ac08, two jobs, 104 minutes) on that database gave SIGNOFF PASS with 28
checks passed: setup +54.9 ps at SS, hold +19.8 / +10.1 / +4.1 ps, worst
transition 95.5 ps, DRC 0, IR 2.995%. Its ECO budget check failed item 6
(``runs/signoff_b0_5_excerpts.txt``).
Run eco-b0-19 is ``make b0`` in one go at commit 1043e4b (stage script of
commit 2a1ac08), in a new clone whose ``build/`` held variants ``base`` and
``a0`` copied from run eco-a0-5's clone, so that only the B0 stage and its
finish ran (3 h 59 min, 12 threads, beside a sign-off run for its first two
hours). Its WNS (SS) and hold (FF) are the stage's own timing after its final
repair, its DRC figure the router's count, with 0 markers between clock and
signal wires in the router's checker (``eco_b0.rst``,
``runs/eco_b0_19_excerpts.txt``). Its ECO budget check, in ``make
signoff-b0`` (run signoff-b0-6), passed items 1 to 5 and failed item 6
(core_clk mean +0.27 ps, spread -1.67 ps; csr_clk mean +1.48 ps).
Run signoff-b0-6 (``make signoff-b0 SIGNOFF_ARGS=--record`` at commit
1043e4b, two jobs, 2 h 13 min, in a clone where the lock is compared) on that
database gave SIGNOFF PASS with 29 checks passed, ``lock`` among them: setup
+55.0 ps at SS, hold +19.7 / +10.1 / +4.1 ps, DRC 0, IR 2.995%; the target
failed only on its ECO budget check (``runs/signoff_b0_6_excerpts.txt``).

Run route-a0-2 is ``make route`` from synthesis on a new machine with an empty
``build/``, at the flow inputs of commit aee67a4 (new grid, hold repair in
both modes after global routing, detailed route on 14 threads); its WNS and
hold are the global-route hook's own figures on global-route parasitics with
both corners loaded, and its cell count the A0 ECO stage's before repair.
Runs eco-a0-6 to eco-a0-8 are ``make eco`` on it at commits aee67a4, 778cedf
and 4ad6921, stopped in or before their window route; the DRC figures are
the router's counts where the route stood. Run eco-a0-9 is ``make eco`` at
commit 88db1f9; every session passed, its summary stopped on a Tcl error
(fixed in d91fed1), and the finish step ran outside make. Its WNS (SS) and
hold (FF) are the stage's own. Run signoff-a0-5-layout is ``signoff run
--only layout,decks,timing`` at two jobs on that database. Run eco-b0-20 is
the B0 stage at commit d91fed1 on run eco-a0-9's database, started outside
make; its cell count is after its two repairs, its DRC figure the router's
count after its first window route, after which the stage stopped because
that route had changed the wires of two held clock nets
(``runs/build_time.rst``).

Run cts-explore-1 is ``make cts`` at commit bf2cd25 (the earlier RTL with the
macros' check derates), timed one corner at a time with placement
parasitics (SS setup, FF hold). Runs route-a0-3 and eco-a0-10 are ``make
route`` and ``make eco`` with the RTL of commit ea9d855 and the flow inputs of
commit 8a2a862, from an empty ``build/``; route-a0-3's WNS and hold are the
global-route hook's, both corners loaded. eco-a0-10's WNS (SS) and hold (FF)
are sign-off's, from run signoff-a0-6-timing. Run signoff-a0-6, the full
sign-off of that database, was killed for memory after nine passing checks
(``runs/a0_width_change.rst``). On the next session, with ``build/`` kept,
``make eco`` at commit eac06a6 took that database as it stood. Run
signoff-a0-7 (``make signoff-a0`` at eac06a6) passed the project's own
scripts, and its sign-off run was killed for memory with nothing beside it.
Run signoff-a0-8 (the sign-off run alone at commit 3785b07, with swap added
to the machine) gave SIGNOFF PASS with 29 checks. Run eco-b0-21 is ``make b0`` at
commit 3785b07 on that A0; its figures are the stage's own on its first
route's extraction (SS setup and hold, 8 transition misses), and it was
stopped during its second clean-up route (``runs/a0_width_change.rst``).
Run eco-b0-22 is the B0 stage on the same A0, made in three parts: ``make
b0`` from commit c909e6e, then ``ECO_RESUME=repair_fast make b0`` at commit
7c6c346 and ``ECO_RESUME=repair_final make b0`` at commit 6840123
(``runs/a0_width_change.rst``). Its figures are sign-off's, from run
signoff-b0-7 (``signoff run signoff/bianca_vlsu_b0.toml -j 2 --record``
started at commit 6840123): SS setup, FF hold in the ``func`` mode, DRC
from the drc check.

Runs route-a0-4 and eco-a0-11 are ``make eco`` with the RTL of commit
3d3c571 (the width-change mend above the depth) and the flow inputs of
commit b5a8d93, on the kept machine (``runs/width_change_wide.rst``).
route-a0-4's WNS and hold are the global-route hook's, both corners loaded,
and eco-a0-11's are sign-off's, from run signoff-a0-9 (``make signoff-a0
SIGNOFF_ARGS=--record``, SIGNOFF PASS with 29 checks), which equal the
stage's own after its window route. Run eco-b0-23 is the B0 stage on that
A0, made in two parts (``make b0`` at commit 3083872, then
``ECO_RESUME=repair_final make b0`` at commit f4f4556); its figures are
sign-off's, from run signoff-b0-8 (``make signoff-b0 SIGNOFF_ARGS=--record``
at commit f959348, SIGNOFF PASS with 29 checks): SS setup, FF hold in the
``func`` mode with B0's 10 ps uncertainty, DRC from the drc check. They
equal the stage's own after its last route. Run eco-b0-24 is one ``make b0``
at commit 687e29e, in a separate checkout whose build folder held a copy of
A0's and no B0; its figures are the stage's own, and its database is
byte-identical to eco-b0-23's (``runs/width_change_wide.rst``).

Records:

- ``width_change_wide.rst``: A0 and B0 with the width-change mend above the
  depth (route-a0-4, eco-a0-11, signoff-a0-9, eco-b0-23, signoff-b0-8,
  eco-b0-24).
- ``signoff_a0_9_excerpts.txt``: the slack, electrical, clocks, ir and
  coverage items of run signoff-a0-9.
- ``eco_b0_23_excerpts.txt``: the B0 stage's output in run eco-b0-23.
- ``signoff_b0_8_excerpts.txt``: the slack, electrical, clocks, ir, frozen,
  routing and drc items of run signoff-b0-8.
- ``a0_width_change.rst``: A0 with the transposer's width-change mend and the
  macros' check derates (cts-explore-1, route-a0-3, eco-a0-10, signoff-a0-6
  and its runs of single groups, signoff-a0-7, signoff-a0-8).
- ``signoff_a0_8_excerpts.txt``: the slack, electrical, clocks and ir items
  of run signoff-a0-8.
- ``eco_b0_22_excerpts.txt``: the B0 stage's output in run eco-b0-22.
- ``signoff_b0_7_excerpts.txt``: the slack, electrical, clocks, ir, frozen,
  routing and drc items of run signoff-b0-7.

- ``build_time.rst``: the build time, the new grid, the hold repair before
  detailed routing, the window routes of the ECO stages, and the classes of
  the router checker's markers.

- ``depth_choice.rst``: the first synthesis at both transposer depths, and the
  choice of TRANSPOSE_DEPTH.
- ``place_depth4.rst``: the placed design at depth 4, the A0 starting point.
- ``place_depth8.rst``: the flow's first full pass through placement and a
  trial global route, at depth 8 before the depth was chosen.
- ``cts_depth4.rst``: the first clock tree, which failed in hold repair.
- ``cts_gates.rst``: clock tree trials that hang the clock gates on the
  register tree; cts-probe-3 passed hold repair.
- ``signoff_a0.rst``: the first complete A0 sign-off run (signoff-a0-1) on
  run route-a0, the two runs of the A0 ECO stage (eco-a0-1, eco-a0-2) and the
  sign-off of their result (signoff-a0-2), and the RTL proof run alone
  (signoff-a0-rtl-1).
- ``eco_b0.rst``: the B0 ECO stage (eco-b0-1) and its sign-off
  (signoff-b0-1), and the stage with A0's clock wires held (eco-b0-2 to
  eco-b0-11).
- ``signoff_a0.rst`` also holds the rebuild from a clean clone (eco-a0-3),
  its sign-off from ``make signoff-a0`` (signoff-a0-3), and the run that
  signs A0 off (signoff-a0-4, SIGNOFF PASS).
- ``ir_a0.rst``: the static IR drop map of A0 and why the grid stays.
- ``setup_path_a0.rst``: the worst setup path of A0 and what sets it.
- Run place-a0 is the placement of the frozen RTL (commit 8fd527b) in the
  fixed outline, made by ``make place`` at commit aa1a5b6.
