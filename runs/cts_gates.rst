Clock gates on the register tree (runs cts-probe-1 to cts-probe-3)
==================================================================

Three clock tree trials on the placed database of run place-depth4, each
with ``NUM_CORES = 8``. The last one uses the clock-tree scripts of commit
aa1a5b6 (``flow/clock_tree.tcl``, ``flow/cts_pre.tcl``,
``flow/cts_post.tcl``) and passed hold repair.

Cause of the first failure
--------------------------

The first tree (run cts-depth4) put all 33 clock gates, the 32 macro gates
and the CSR gate, on a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 7868 sinks.
    [WARNING CTS-0179] No paths found for pin u_csr.axil_rdata\[10\]$_SDFFE_PN0P_/CLK.

The gates' tree was two to three buffers deep and the register tree six, and
the latency balancer found no core_clk path to the CSR flops behind the
generated clock. Read at the fast corner after the tree (cts-probe-1, macro
gates taken off clk only), the macro clock pins arrived at 241 ps against
163 ps at the flops, and each ICGx1 drove its 25 fF macro clock pin with
146 ps of slew::

    u_tag_tracker...u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)   slew 146.0   236.7
    u_tag_tracker...g_32x46.u_macro/wclk                          slew 109.8   241.1
    ...
    -77.8   slack (VIOLATED)   (hold at wdata_in[8], fast corner)

The balancer's three delay buffers at the root of the gates' tree left the
CSR flops 40 ps behind the other flops at the slow corner and 110 ps behind
them at the fast one.

Fix
---

Every gate comes off clk before the tree is built. Afterwards each gate is
hung on the register tree, on the net from its nearest leaf buffer up to the
root that brings its sinks closest to the flops' mean arrival at the slow
corner. The macro gates are ICGx8DC. Repair after the tree may use the HB
delay cells, with a hold margin of 10 ps and at most 40% new buffers.

Only the slow corner is read to place the gates. With both corners loaded,
the CSR clock's early arrival carries the slow latency up to its gate, so
the fast figures inside the CSR domain are pessimistic in the flow and are
judged by sign-off one corner at a time.

Results
-------

============= ================================= =========== ========== ============== =============
Run           Change                            Setup (ps)  Hold (ps)  Hold buffers   Result
============= ================================= =========== ========== ============== =============
cts-depth4    stock tree                        +0.3        -329       11,134         RSZ-0060
cts-probe-2   gates hung on leaf inputs,        +2.5        -88.7      11,126         RSZ-0060
              hold margin 20 ps, no HB cells
cts-probe-3   gates placed by arrival, HB       +1.3        +5.6       2,423          passed
              cells, hold margin 10 ps
============= ================================= =========== ========== ============== =============

In cts-probe-3 the macro gates sit 0 to 22 ps from the flops' mean arrival,
and the CSR gate hangs on a second-level net, 162 ps above its 66 flops.
The worst setup path after the tree is still the ``retire_ready`` port into
the fault counters (+1.3 ps). That netlist predates commit 8fd527b, which
registers the counter events.

Before repair, 5,538 endpoints were within 20 ps of a hold miss at the fast
corner: 3,569 scan inputs, 1,000 macro data and address pins and 969 flop
data inputs. The scan inputs are short flop-to-flop links inside the chains.

Not checked in these trials: clock-pin slew at the typical corner, and port
skew, which sign-off reads on the routed design.
