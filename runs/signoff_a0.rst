First complete A0 sign-off (run signoff-a0-1)
=============================================

``signoff run signoff/bianca_vlsu_a0.toml -j 8 --record`` on the routed
database of run route-a0 (variant ``base``, commit c7fd05d flow scripts,
RTL of commit 8fd527b), in 32 minutes. Every check ran, in both modes and at
the SS, TT and FF corners. The routing, DRC, LVS, grid, macros, placement,
parasitics, corners, clocks, sdc, constrained, exceptions, equiv, crossings,
gatesim, coverage, mutants, power and IR checks passed on their items.
Their only failures were rows of ``signoff/pending`` that no longer applied,
and those rows are removed.

Flow of run route-a0
--------------------

``make place``, ``make cts``, ``make route`` and ``make final`` from the
fixed outline, on 8 threads. Global routing had no overflow (2.0% of M7
used, 41.6% of M3). Detailed routing took about 55 minutes and ended with no
violation after 8 iterations::

    [INFO DRT-0199]   Number of violations = 18339.
    [INFO DRT-0199]   Number of violations = 2607.
    [INFO DRT-0199]   Number of violations = 2129.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The clock tree stage inserted 2,509 hold buffers and the global-route stage
141 more. The placed design grew from 49,911 cells at placement to 54,060 at
the end (fill and taps aside).

Figures
-------

=============================== ==========================================
Figure                          Run signoff-a0-1
=============================== ==========================================
Setup slack, func, SS / TT / FF +37.8 / +201.1 / +292.5 ps
Hold slack, func, SS / TT / FF  +18.0 / +9.3 / +3.3 ps
Hold slack, shift, SS           -40.2 ps, 23 endpoints (scan_en to SE)
Slew over 150 ps                27 pins at SS, worst 158.6 ps
Placed cells, cell area         54,060 cells, 7,655 um²
Utilization (with macros)       51.0%
Wire length                     397,705 um, 616,526 vias
Power (workload)                69.0 mW, of which 43.8 mW in the macros
IR drop                         2.96% (20.7 mV), limit 3%
DRC, router violations          0, 0
Coverage                        100% of lines and branches
Mutants                         90% of 30, 100% of 20 in control logic
=============================== ==========================================

Worst paths
-----------

Setup, func, SS. An L1 request handshake into the address unit, after a hold
buffer that the input's zero minimum delay asked for::

    Startpoint: l1_req_ready (input port clocked by core_clk)
    Endpoint: u_address_unit.out_addr[0][41]$_DFFE_PP_
                              0.5300    0.7966 v input external delay
         1    2.6962    0.0535    0.0969    0.8983 v hold20253/Y (HB4xp67_ASAP7_75t_L)
                                            1.3028   data arrival time
                                            1.3406   data required time
                                            0.0378   slack (MET)

Hold, func, FF. A return-buffer register into a macro data pin, whose gate
is one level above the register's leaf::

    Startpoint: u_return_buffer.rsp_data_q[217]$_DFF_P_
    Endpoint: u_return_buffer.g_bank[3].u_bank.g_64x64.u_macro
         2    2.4384    0.0208    0.0338    0.1724 ^ u_return_buffer.rsp_data_q[217]$_DFF_P_/QN
         1   25.2366    0.0226    0.0240    0.1584 ^ u_return_buffer.g_bank[3].u_bank.u_write_gate.u_icg/GCLK
                                            0.2092   data arrival time
                                            0.2060   data required time
                                            0.0033   slack (MET)

Hold, shift, SS. ``scan_en`` reaches nine SE pins straight from the port::

    Startpoint: scan_en (input port clocked by shift_clk)
    Endpoint: u_tag_tracker.entry[4][27]$_DFFE_PP_
         9    8.2066    0.0289    0.0116    0.2416 v scan_en (in)
                                            0.2416   data arrival time
                                            0.2818   data required time
                                           -0.0402   slack (VIOLATED)

Causes of the failures
----------------------

- Shift hold. The flow's repairs read the functional SDC, in which
  ``scan_en`` is held at 0, so the paths from ``scan_en`` to the SE pins were
  never repaired for hold. The same cause left the port without an input
  buffer (electrical, port_buffers), because ``buffer_ports`` skips an input
  under case analysis.
- Slew. 27 pins at SS lie between 150 and 158.6 ps after extraction, where
  the flow's estimates had them under the limit.
- rtl. The Yosys run of the RTL proof was killed (exit -9) while a trial ECO
  run held 21 GB of the machine's memory; it is run again alone.
- structure. Two constant response bits and 40 unused input bits, all of
  them specified, were not yet listed under ``[[allow]]``; they are now.
- goals. The workload throughput is 500 segments per 1,000 cycles against
  1,000, as explained in ``depth_choice.rst``.

The shift hold and the slew misses are the A0 ECO stage's work
(``make eco``).

Own checks on the same database: ``make scan-shift`` (16 chains of 496 or
497 flops pass, no synchronizer at a chain end) and ``make check-layout``
(10 passed; port-register arrival spread 26.8 ps at SS and 17.3 ps at FF
with placement estimates, insertion delay 277.6 and 164.7 ps).

Pictures: ``bianca_vlsu_a0_route.png`` (routed layout of run route-a0) and
``bianca_vlsu_a0_congestion.png`` (global-route congestion of the clock-tree
database of run route-a0).

First run of the A0 ECO stage (run eco-a0-1)
--------------------------------------------

``make eco`` at commit f54b810 (``flow/eco.tcl`` as it stands there), from
the routed database of run route-a0, in 80 minutes on 8 threads. Its own
timing frees ``scan_en`` and drops that input's setup, so its hold figures
include the shift paths::

    eco: stage   corner              setup               hold   hold TNS  transition capacitance   cells
    eco: before  fast           292.5 (0)         -24.1 (23)     -252.3          11           0   54076
    eco: before  slow            37.8 (0)         -39.1 (23)     -372.4          27           0   54076
    eco: design  fast           292.8 (0)            3.3 (0)        0.0           0           0   54088
    eco: after   fast           292.8 (0)            5.4 (0)        0.0           0           0   54090
    eco: after   slow            38.0 (0)           18.6 (0)        0.0           0           0   54090
    eco: 14 cells added, 0 removed, 0 resized, 0 moved, 25 nets rerouted; cells 54076 before, 54090 after; 66 routing violations

Before the repair, the stage's figures agree with sign-off's: 37.8 ps setup
at SS, -39.1 and -24.1 ps of shift hold at SS and FF (sign-off: -40.2 and
-24.5), 27 and 11 slew misses. After it, no timing or transition miss is
left in the stage's own extracted timing.

The routing did not close. The incremental detailed route first stopped on
a pin that the repair had not touched (DRT-1231 on an SE pin of
``u_tag_tracker.entry[6][101]``); the stage unrouted that net and routed
again. The second route then stayed at 66 violations over its last
iterations, all shorts on M2 and M3 between the new buffers' nets
(``net20441`` to ``net20444``) and their neighbours::

    violation type: Short
        srcs: net:_18631_ net:net20444
        bbox = (19.7950, 119.9880) - (19.9590, 120.0060) on Layer M2

Variant ``a0`` therefore has a GDS with shorts and is not yet submitted to
sign-off. The next step is to unroute the shorted nets and their neighbours
and route again, or to let the detailed router start from the guides of the
changed nets only.

Second run of the A0 ECO stage (run eco-a0-2)
---------------------------------------------

``make eco`` at commit 30e1520, from the same routed database. The repair is
unchanged: the same 14 cells, among them the ``scan_en`` port buffer. The
route differs. Instead of routing only the released nets among the old
wires, the stage removes the wires of every signal net and routes the whole
design again from its global routes, as the flow's routing step did. It
converged as that step had::

    [INFO DRT-0199]   Number of violations = 18045.
    [INFO DRT-0199]   Number of violations = 2553.
    [INFO DRT-0199]   Number of violations = 2105.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 14 cells added, 0 removed, 0 resized, 0 moved, 25 nets rerouted; cells 54076 before, 54090 after; 0 routing violations

The stage took 81 minutes, of which 76 were the route session (64 minutes of
detailed routing, 22 GB at its peak). Its own figures after the new route:

========= ============== ============== =================
Corner    Setup (ps)     Hold (ps)      Transition misses
========= ============== ============== =================
Slow      +37.5          +18.7          0
Fast      +293.2         +5.1           0
========= ============== ============== =================

Sign-off of variant a0 (run signoff-a0-2)
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit d761470, on the result of
run eco-a0-2, in 31 minutes on 8 jobs. The project's own scripts passed
first: four-state (23 items), scan shift (16 chains, 7,942 flops),
check-layout (10 items) and the hand-off views with their check. Every
sign-off check then ran in both modes at SS, TT and FF. All passed except:

- slack and electrical, which failed only because their rows in
  ``signoff/pending`` no longer applied. The rows are removed.
- rtl, whose Yosys read of the RTL was killed for memory (exit -9) after
  558 seconds, while the mutants check's proofs ran beside it. It is run
  again alone (see below).
- goals, the throughput at depth 4, unchanged.

=============================== ========================== ==========================
Figure                          Run signoff-a0-1 (base)    Run signoff-a0-2 (a0)
=============================== ========================== ==========================
Setup slack, func, SS / TT / FF +37.8 / +201.1 / +292.5 ps +37.5 / +201.2 / +292.4 ps
Hold slack, func, SS / TT / FF  +18.0 / +9.3 / +3.3 ps     +18.7 / +10.1 / +5.1 ps
Hold slack, shift, SS           -40.2 ps, 23 endpoints     +18.7 ps
Slew over 150 ps                27 pins at SS              0 (worst 143.7 ps at SS)
``scan_en`` port buffer         missing                    present
Placed cells, cell area         54,060, 7,655 um²          54,074, 7,656 um²
Wire length                     397,705 um                 397,733 um
Power (workload), IR drop       69.0 mW, 2.96%             69.0 mW, 2.96%
DRC, router violations          0, 0                       0, 0
=============================== ========================== ==========================

Worst paths of the ``func`` mode at each corner (the ``shift`` mode's hold
paths are the same):

====== ====== ========== ====================================================================
Check  Corner Slack (ps) Path
====== ====== ========== ====================================================================
setup  SS     +37.5      ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
setup  TT     +201.2     ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
setup  FF     +292.4     ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]`` (D)
hold   SS     +18.7      ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]`` (SI)
hold   TT     +10.1      ``u_return_buffer.seg_data[469]`` to ``u_transposer.buffer_q[1][455]`` (SI)
hold   FF     +5.1       ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]`` (SI)
====== ====== ========== ====================================================================

The worst setup path is unchanged from run signoff-a0-1, through the input's
hold buffer. The
worst hold path at FF is now a scan path inside the return buffer::

    Startpoint: u_return_buffer.seg_vd[4]$_DFFE_PP_
    Endpoint: u_return_buffer.seg_lmul[2]$_DFFE_PP_
         4    2.8884    0.0221    0.0338    0.1722 v u_return_buffer.seg_vd[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                            0.1671   data required time
                                            0.1722   data arrival time
                                            0.0051   slack (MET)

The mutants check caught 27 of 30 mutants and 20 of 20 control mutants, as in
run signoff-a0-1. Its proof that would try the survivors for differences
that no output uses was also killed for memory (exit -9), so none of the
three survivors was proved equivalent.

The RTL proof alone (run signoff-a0-rtl-1)
------------------------------------------

``signoff run signoff/bianca_vlsu_a0.toml --only rtl -j 2`` on variant
``a0``, with nothing else running on the machine but the B0 ECO stage's
finish step. It proved all 6 items (ports, outputs, registers, clocks, resets,
macros) in 2,284 seconds. Its own process reached about 23 GB. The seventh
item failed only because the pending row for rtl was still in place. A first
try of the same run beside the B0 detailed route (22 GB) was stopped after 37
minutes, when less than 1.2 GB of memory was left. The row stays for the full
run, in which the check meets the mutants check's proofs.

Rebuild and sign-off from a clean clone (runs eco-a0-3, signoff-a0-3)
---------------------------------------------------------------------

A clean clone of commit 60243e7 with an empty ``build/`` ran ``make eco``:
synthesis, floorplan, placement, clock tree, global and detailed route of
variant ``base``, then the A0 ECO stage and its finish. It took 3 h 20 min
on 8 threads (peak 22.3 GB), with CI runs and B0 trials sharing the machine;
detailed routing alone took 61 minutes and the ECO stage 89. The rebuilt A0
has exactly the figures of run eco-a0-2 (fast corner before B0: setup
+292.4 ps, hold +0.1 ps, 173 pins over 100 ps, 54,090 instances), so the
layout pictures of run eco-a0-2 stand.

``make signoff-a0 SIGNOFF_ARGS=--record`` then ran in the same clone, started
at commit 3695659 (later commits during the run changed only the B0 stage
script and ``signoff/pending``), with two sign-off jobs. The project's own
scripts passed: four-state (23 items), the halo count on the detail-placed
database, scan shift of all 16 chains (7,942 flops), check-layout (10 items),
the bad cases of check-layout and of scan shift (each failed as it must), and
the views with their check. The make target took 2 h 8 min, of which
``signoff run`` took about 1 h 50 min. Its own processes peaked at about
36 GB (sampled: 23.5 GB in the main process during the RTL proof, 19.9 GB in
the mutants check's proof), under the 47 GB of the machine; a B0 route of
21 GB beside it pushed the machine into 23 GB of swap until it was paused.

Every check passed, the RTL proof (6 of 6 items) and the throughput goals
(500 segments per 1,000 cycles for 8 fields, 1,000 for 4) included. The
verdict is still a failure, because the run read the committed
``signoff/pending``, which listed both::

    FAIL  rtl          6 of 7 items passed, 5668 s
            fail pending/*: nothing fails under the pending row bianca_vlsu_a0:rtl: remove the row
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/bench_segs_per_kcycle: nothing fails under the pending row bianca_vlsu_a0:goals:bench_segs_per_kcycle: remove the row
    SIGNOFF FAIL bianca_vlsu_a0 (not signed off): 25 passed; failed: rtl, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's work tree;
``signoff lock`` in the work tree passed (2 of 2 locked files unchanged). The
two rows are removed at commit 1c65859. A full run with that file has not
been made.

=============================== ==========================
Figure                          Run signoff-a0-3
=============================== ==========================
Setup slack, func, SS / TT / FF +37.5 / +201.2 / +292.4 ps
Hold slack, func and shift      +18.7 / +10.1 / +5.1 ps
Setup slack, shift, SS          +4,156.4 ps
Worst transition                143.7 ps at SS (``rf_wr_beat[4]``), limit 150
Power (workload), IR drop       69.0 mW, 2.96% (20.7 mV)
Placed cells, cell area         54,074, 7,656 um²
DRC, router violations, LVS     0, 0, passes
Mutants                         29 of 30, 20 of 20 control
=============================== ==========================

====== ====== ====== ========== ===============================================================================
Mode   Check  Corner Slack (ps) Path
====== ====== ====== ========== ===============================================================================
func   setup  SS     +37.5      ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]``
func   setup  TT     +201.2     ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]``
func   setup  FF     +292.4     ``l1_req_ready`` to ``u_address_unit.out_addr[0][41]``
func   hold   SS     +18.7      ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]``
func   hold   TT     +10.1      ``u_return_buffer.seg_data[469]`` to ``u_transposer.buffer_q[1][455]``
func   hold   FF     +5.1       ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]``
shift  setup  SS     +4,156.4   ``scan_en`` to ``u_return_buffer.seg_data[83]``
shift  setup  TT     +4,647.3   ``scan_en`` to ``u_return_buffer.seg_data[83]``
shift  setup  FF     +4,908.2   ``scan_en`` to ``u_return_buffer.seg_data[83]``
shift  hold   SS     +18.7      ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]``
shift  hold   TT     +10.1      ``u_return_buffer.seg_data[469]`` to ``u_transposer.buffer_q[1][455]``
shift  hold   FF     +5.1       ``u_return_buffer.seg_vd[4]`` to ``u_return_buffer.seg_lmul[2]``
====== ====== ====== ========== ===============================================================================

With its proofs no longer killed for memory, the mutants check proved two
drawn mutants equivalent and replaced them, and caught 29 of 30. The one
survivor is the inverted clock into the write clock gate of an index-queue
SRAM (``rtl/vlsu_clock_gate.sv``, line 10), as in earlier runs.

Sign-off of A0 (run signoff-a0-4)
---------------------------------

``make signoff-a0 SIGNOFF_ARGS=--record`` ran again in the clean clone of run
eco-a0-3, at commit f68aa5a, whose ``signoff/pending`` holds no A0 row. Make
found every flow stage of A0 up to date by the content of its inputs and
rebuilt none. The project's own scripts passed as in run signoff-a0-3:
four-state (23 items), the halo count on the detail-placed database, scan
shift of all 16 chains (7,942 flops), check-layout, the bad cases of
check-layout and of scan shift (each failed as it must), and the views with
their check. ``signoff run`` then ran at two jobs. The make target took
2 h 6 min; its largest process held 25.9 GB, and the two proofs of the
mutants check held 18.5 and 18.1 GB side by side (sampled). A B0 route ran
beside it for most of the run, so the machine used up to 38 GB of swap, and
the route was paused twice, for ten minutes in all, while the proofs ran.

The verdict, with the checks' lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  placement    4 of 4 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 1166 s
    PASS  crossings    4 of 4 items passed, 1893 s
    PASS  power        3 of 3 items passed, 2122 s
    PASS  routing      6 of 6 items passed, 2962 s
    PASS  macros       15 of 15 items passed, 2962 s
    PASS  parasitics   3 of 3 items passed, 3176 s
    PASS  electrical   13 of 13 items passed, 3176 s
    PASS  coverage     3 of 3 items passed, 3177 s
    PASS  slack        36 of 36 items passed, 3178 s
    PASS  corners      11 of 11 items passed, 3178 s
    PASS  ir           2 of 2 items passed, 4018 s
    PASS  bench        14 of 14 items passed, 4635 s
    PASS  exceptions   3 of 3 items passed, 5640 s
    PASS  clocks       13 of 13 items passed, 5640 s
    PASS  constrained  19 of 19 items passed, 5640 s
    PASS  sdc          22 of 22 items passed, 5642 s
    PASS  gatesim      22 of 22 items passed, 5964 s
    PASS  rtl          6 of 6 items passed, 6128 s
    PASS  drc          3 of 3 items passed, 6220 s
    PASS  mutants      2 of 2 items passed, 6422 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bianca_vlsu_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the same 17 figures to ``runs/signoff.csv`` as run
signoff-a0-3, and every figure of its report equals that run's: the tables
of the section above (setup, hold, shift mode, transition, power, IR drop,
cells, DRC, mutants) hold for run signoff-a0-4 as they stand. The lock check
compared ``signoff/`` with the locked limits and passed. The run was not
made with ``--release``.
