Build time and the new grid (runs route-a0-2, eco-a0-6 to eco-a0-9)
=====================================================================

One ``make signoff`` of both steppings from an empty ``build/`` took about
10.5 hours by the earlier runs: A0's stages 2 h 51 min (eco-a0-5), A0's
sign-off 2 h 6 min, the B0 stage 3 h 59 min (eco-b0-19) and B0's sign-off
1 h 44 min. Most of the routing time went into full routes of every net: one
in the flow, one in A0's ECO stage (76 minutes) and three in the B0 stage (55
to 59 minutes each). These runs rebuild A0 from synthesis with three changes,
on a new machine with an empty ``build/``:

- The power grid gets a second M7 pair in each band period and M8 straps at
  half the M9 pitch (commit daa4f92), for the IR margin.
- After global routing, the flow repairs what A0's ECO stage used to repair
  (``flow/global_route_post.tcl``, commit aee67a4), and the detailed route
  runs on 14 threads.
- The ECO stages route only the changed nets and the nets around the new and
  moved cells, every other wire kept, with a full route as the fallback
  (``flow/eco_route.tcl``).

Flow to the routed design (run route-a0-2)
------------------------------------------

``make route`` at the flow inputs of commit aee67a4, synthesis to detailed
route, 8 threads and 14 for the router. Each step's time and peak memory, as
``scripts/step_times.py`` reads them from the flow's logs::

    step                                           time    peak GB
    base/1_2_yosys                              0:06:39        2.3
    base/3_3_place_gp                           0:05:52        1.3
    base/4_1_cts                                0:02:48        1.2
    base/5_1_grt                                0:11:46        1.9
    base/5_2_route                              0:37:04       22.5
    sum                                         1:08:37       22.5

The sum covers the 16 flow steps. The project's checks after each stage add a
few minutes, and ``make route`` from placement took 65 minutes of wall time.
The detailed route converged in seven passes (18,707 violations after the
first, 0 after the seventh) and took 31 minutes, against 61 minutes on 8
threads in run eco-a0-5.

The hook after global routing frees ``scan_en``, buffers its port, and
repairs transitions and hold in both modes on the global-route parasitics,
with both corners loaded. The flow's own repair, with ``scan_en`` held, had
added 161 hold buffers and 6 transition buffers. With ``scan_en`` free, the
hook then added 12 transition buffers, found 36 hold endpoints and added 3
more hold buffers (which endpoints was not listed)::

    route: buffer inserted at the scan_en port
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack max 24.31
    worst slack min 10.05

No output port missed its transition limit there, so no port buffer was
added. The hook took 109 seconds.

A0's ECO stage (runs eco-a0-6 to eco-a0-9)
------------------------------------------

On the extracted route, the stage found nothing left of what it used to
repair. Hold was +5.0 ps at FF and +20.3 ps at SS with ``scan_en`` free, so no
hold buffer was added, and 3 pins missed the 150 ps transition limit at SS,
which 5 buffers mended::

    eco: before  fast           285.0 (0)            5.0 (0)        0.0           0           0   54321
    eco: before  slow            38.7 (0)           20.3 (0)        0.0           3           0   54321
    eco: slow corner repair: 5 cells added, 0 removed, 0 resized, 0 moved, 8 nets rerouted

The window route then needed three tries:

=========== ======= ============================================ ====================================
Run         Commit  Nets freed around the 5 cells                Result
=========== ======= ============================================ ====================================
eco-a0-6    aee67a4 382 signal nets                              19 violations from pass 4, stopped
eco-a0-7    778cedf 389 signal and clock nets, root nets kept    18 violations from pass 4, stopped
eco-a0-8    4ad6921 389, root nets kept                          stopped in its repair, same nets
eco-a0-9    88db1f9 395, the six root nets routed again          0 violations after 7 passes
=========== ======= ============================================ ====================================

The 18 markers of run eco-a0-7 lie all over the die, far from the five new
cells, and each is a spacing marker between one of the six clock root nets
(which carry the tree's double-spacing rule) and a supply rail or a signal
net, on M1 and M2. The root nets kept their wires there but had no global
route, so the router could not move them. The router's checker finds no
marker on a root net in the flow's full route of the same design (run
markers-base-1 below), where the router routes them with their rule. Run
eco-a0-9 frees the root nets as well, and the route closed::

    [INFO DRT-0199]   Number of violations = 3622.
    [INFO DRT-0199]   Number of violations = 294.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco: session route took 30:10

The router still starts with pin access on the whole design (6 minutes) and
runs its first two passes over every tile (9 and 8 minutes), however few nets
are free. The window route therefore took 26 minutes against the full
route's 37, and the stage 35 minutes against 81 to 89 before. After the
route, setup was +38.5 ps at SS and hold +5.0 ps at FF in the stage's own
timing, with no transition miss.

The stage's summary then stopped with a Tcl error after every session had
passed (its window-route line overwrote the cell counts, fixed in commit
d91fed1). Since ``eco.tcl`` changed, ``make eco`` would run the stage again,
so A0's finish step (``do-finish do-gds`` of variant ``a0``) and the B0 stage
were started outside make, in make's environment, on run eco-a0-9's database.

Sign-off of A0's layout (run signoff-a0-5-layout)
-------------------------------------------------

``signoff run signoff/bianca_vlsu_a0.toml --only layout,decks,timing -j 2`` at
commit d91fed1 on run eco-a0-9's final database. Every check that it ran
passed::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  drc          3 of 3 items passed, 4373 s
    SIGNOFF PARTIAL bianca_vlsu_a0 (not signed off): 16 passed; not applicable: antenna; not run: ...

The run took 73 minutes, beside the B0 stage, with a peak of 9.4 GB (/usr/bin/time),
so these groups fit beside a route; the RTL proof and the mutants, which took
23 to 26 GB and 18 GB in earlier runs, are the ones that do not.

=============================== ========================= =========================
Figure                          A0, earlier flow          A0, current flow
                                (signoff-a0-4)            (signoff-a0-5-layout)
=============================== ========================= =========================
Setup slack, SS / TT / FF       +37.5 / +201.2 / +292.4   +38.5 / +199.7 / +285.1
Hold slack, SS / TT / FF        +18.7 / +10.1 / +5.1      +20.3 / +10.9 / +5.0
Worst transition at SS          143.7 ps                  141.7 ps
IR drop, VSS / VDD              2.96% / 2.72%             1.13% / 1.09%
=============================== ========================= =========================

Hold is the same in shift mode at each corner. The function and logic groups
(bench, coverage, mutants, gate-level simulation, equivalence, RTL proof,
structure, crossings) and the project's own scripts (scan shift, check-layout,
four-state) were not run on this database, so A0 of the current flow has no
verdict. The early sign-off of CI on the globally placed design passed
(``--early``, 5 checks). The views of A0 were written and checked outside
make (``views_check: passed``, 1,798 bits with clock arcs in each model), and
their LEF and Liberty files are committed in ``handoff/a0``, where
``signoff run --only rebuilt`` passed 3 of 3 items.

B0's first window route (run eco-b0-20)
---------------------------------------

The B0 stage at commit d91fed1 ran on run eco-a0-9's database, started
outside make, beside the sign-off run below and the view sessions, which
shared the machine's cores. Against the B0 limits, A0 now had 3,103 pins over
100 ps at SS and 178 at FF, and hold +15.3 ps at SS. The slow-corner repair
added 1,875 cells and resized 190 (9 minutes), and the fast-corner repair
added 88 hold buffers::

    eco: slow corner repair: 1875 cells added, 0 removed, 190 resized, 0 moved, 6119 nets rerouted
    eco: fast corner repair: 88 cells added, 0 removed, 0 resized, 0 moved, 262 nets rerouted
    eco: first: 874 clock nets held, 6 of them as special wires
    eco: first: 2153 cells new or moved, 27207 signal nets within 1.0 um of them unrouted

At 1 um, the windows around 2,153 cells take in about half of the signal nets.
The route converged to 0 violations in eight passes, but took 57 minutes
(pin access 7, passes of 16, 17, 11 and 4 minutes, then seconds each, peak
24.4 GB), as long as the full routes of runs eco-b0-18 and eco-b0-19, on
cores shared with the sign-off run. It also changed the wires of two held
clock nets, which the stage refuses, so the stage stopped after 72 minutes::

    eco: first, try 1, window nets: 0 routing violations
    eco: the wires of clock net clknet_leaf_683_clk changed
    eco: the wires of clock net clknet_3_1_0_clk changed
    Error: eco_b0.tcl, 1785 eco: first changed the wires of 2 clock nets

The full routes of every earlier B0 run left all clock wires as they were.
How the router came to change these two held nets in a window route, where
more signal wires stay fixed around them, was not traced. The B0 stage of the
current flow therefore has no result: its window margin must be smaller for
the route to save time, and the held clock wires must survive it.

The router checker's markers
----------------------------

``make markers`` runs the router's checker in 16 windows of the die (the
procedure of the B0 stage's checks) and classes its markers by rule, layer
and the kinds of their sources (``flow/markers.tcl``). The report lists the
first three markers of each class with the cells under them and the wire
shapes of their nets within 0.1 um on that layer. Via shapes are not listed.
It was run on the flow's full route (run markers-base-1, on run route-a0-2's
``5_route.odb``) and on A0's final database (run markers-a0-1, run eco-a0-9):

============================= ============== ============
Markers                       markers-base-1 markers-a0-1
============================= ============== ============
Total                         560            561
One net only                  not counted    491
Two nets                      not counted    70
On a clock root net           0              0
On a supply net               0              0
Classes (rule, layer, kinds)  31             31
============================= ============== ============

Most markers come in threes at one place (the marker's box and its two
edges), so the 561 markers of A0 lie at 321 places. The largest classes on A0
are::

    markers  rule                         layer  sources
       192  Lef58EolKeepOut              M2     signal
        88  Lef58EolKeepOut              M3     signal
        45  Metal Spacing                M2     signal
        30  Lef58EolKeepOut              M4     signal
        20  Metal Spacing                M3     signal
        19  Corner Spacing               M2     signal+signal
        19  Corner Spacing               M3     signal+signal

Traced samples of each kind:

- One net, end of line and spacing (M2 to M5, 466 markers). The marker of
  net ``_31949_`` at (23.207, 31.932) lies inside that net's own M2 wire
  from x 23.184 to 23.238. On clock net ``clknet_6_4__leaf_clk`` at (27.900,
  15.869) the marker lies where two M3 segments of the net overlap on one
  track (y 15.843 to 15.894 and 15.876 to 16.005). The metal there is one
  merged shape with no edge, so no spacing or end-of-line rule of the kit
  applies to it. The checker compares the net's own shapes (wires and, by
  the look of the places, via pads) before merging them.
- One net, minimum width (M2 to M4, 23 markers). Each sample lies just past a
  wire's end, 5 to 14 nm below it, where the via pad that ends the wire
  meets it. The trace lists no via, so the shape that the checker measured
  there was not seen.
- Two nets, corner spacing (M2 to M4, 44 markers). Nets ``_04859_`` and
  ``_32557_`` run on neighbouring M2 tracks (y 31.932 to 31.950 and 31.896 to
  31.914), 18 nm apart, which is M2's spacing, and the marker lies between
  their ends at x 6.431 to 6.439. Three more such markers lie between a clock
  leaf net and a signal net.
- Two nets, end-of-line keep-out (M2 to M4, 22 markers), such as nets
  ``_05110_`` and ``net13467`` at (16.218, 11.975), whose M3 wires end 18 nm
  apart on neighbouring tracks. The two one-net corner-spacing markers and
  the one between a clock and a signal net in this class were not traced.

Whether these break a rule of the kit was judged by sign-off, not by the
checker: on run eco-a0-9's database, sign-off's ``routing`` check of the
technology LEF's rules and its ``drc`` check with the kit's deck passed (run
signoff-a0-5-layout). The one-net classes are checker artefacts by the traces
above. The two-net classes sit at the layer's own spacing between line ends;
the LEF58 corner and end-of-line rules were not read against them one by
one, so whether the checker or sign-off is right for those 70 markers stays
open. No class has a cause in the flow that these runs found. The B0 stage
requires 0 markers between a clock wire and a signal wire; A0 has 4.
