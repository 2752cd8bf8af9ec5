First clock tree at depth 4 (run cts-depth4, failed)
====================================================

``make -f flow/flow.mk cts FLOW_VARIANT=d4 FLOW_DEPTH=4`` on the placed
database of run place-depth4 (commit 34a3aa6 settings) stopped in hold repair
after 8 minutes::

    [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 7868 sinks.
    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    [INFO RSZ-0046] Found 5595 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -358.045 | -253365.250 | u_csr.axil_rdata[30]$_SDFFE_PN0P_/SI
        final |      38 |   11134 |            0 |    +7.5% | -329.384 | -96225.305 | u_csr.axil_rdata[30]$_SDFFE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Setup after the tree was -34 ps on the ``retire_ready`` to fault-counter
paths that had +8.4 ps with ideal clocks, and repair brought it to +0.3 ps.
Hold is the failure. The tree builder split the clock into a macro tree (33
sinks, the clock gates of the macros and the CSR clock gate) and a register
tree, and 5,595 endpoints missed hold, the worst on the scan input of a CSR
flop. This agrees with the trap the sign-off notes describe for macros on
their own tree, but the paths were not read one by one, so the cause is not
confirmed.

Not run after this failure: routing, and every later stage. The next run
should read the worst hold paths at the fast corner, and try the fixes the
notes give for this case: the macro clock gates hung on the register tree,
and the CSR clock gate kept next to the clock pin, with the scan chains kept
from crossing between the core and CSR flops.
