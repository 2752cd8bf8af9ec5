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

First run of the A0 ECO stage (run eco-a0-1, not finished)
-----------------------------------------------------------

``make eco`` at commit e97e7ed, with the port buffer written as it now stands
in ``flow/eco.tcl``, from the routed database of run route-a0. Its own timing
frees ``scan_en`` and drops that input's setup, so its hold figures include
the shift paths::

    eco: before, fast: setup 292.5 ps (0 failing), hold -24.1 ps (23 failing, TNS -252.3 ps), transition 11, capacitance 0, cells 54076
    eco: before, slow: setup 37.8 ps (0 failing), hold -39.1 ps (23 failing, TNS -372.4 ps), transition 27, capacitance 0, cells 54076
    eco: buffer inserted at the scan_en port
    eco: slow corner repair: 12 cells added, 0 removed, 0 resized, 0 moved, 21 nets rerouted
    eco: design, fast: setup 292.8 ps (0 failing), hold 3.3 ps (0 failing, TNS 0.0 ps), transition 0, capacitance 0, cells 54088
    eco: fast corner repair: 2 cells added, 0 removed, 0 resized, 0 moved, 4 nets rerouted

Before the repair, the stage's figures agree with sign-off's: 37.8 ps setup
at SS, -39.1 and -24.1 ps of shift hold at SS and FF (sign-off: -40.2 and
-24.5), 27 and 11 slew misses. After the slow-corner repair no transition
and no hold miss is left at either corner in the stage's own timing.

The incremental detailed route stopped once on a pin that the repair had not
touched (DRT-1231 on an SE pin of ``u_tag_tracker.entry[6][101]``); the
stage unrouted that net and routed again, as the closing notes advise. The
second route was still at 257 violations after its first iteration when this
record was written, about 70 minutes into the stage. Its result, and a sign-off run
of variant ``a0``, are still to come.
