Bianca-VLSU integration notes
=============================

Bianca-VLSU (``bianca_vlsu``) is delivered as a hard block with 16 SRAM macros
inside, placed between issue, the vector register file and the L1 data cache of
one core. The interface specification gives its ports, operation word and
registers, and the plan gives its sizes, clocks and floorplan. These notes
list what the core must provide to the block and what it can expect in return.

Clocks
------

Drive ``clk`` with the core clock at 850 MHz. The block builds its own clock
tree below the pin and keeps the registers on its port paths within 30 ps of
their mean clock arrival. The port budgets in the plan, section Timing budgets,
are the part of each cycle that your side of a port path may use, counted from
that mean arrival.

The CSR clock is made inside the block from ``clk`` and ``csr_clk_en``. You
must drive ``csr_clk_en`` from a register on ``clk``, high in alternate core
cycles, within the 530 ps input budget. The block's CSR clock then rises at
the core edge that ends each cycle in which ``csr_clk_en`` was high. Run the
AXI4-Lite master on a clock with that phase. Keep ``csr_clk_en`` alternating
through both resets, because ``csr_rst_n`` is sampled only at CSR clock edges.
In scan shift the block ignores ``csr_clk_en``.

Resets
------

``rst_n`` and ``csr_rst_n`` are synchronous and active low. ``rst_n`` is
sampled on ``clk`` and must stay low for at least four core cycles.
``csr_rst_n`` is sampled at CSR clock edges.

A core reset must reach the L1 and the register file in the same cycles as the
block. The L1 must drop every outstanding request of this block, and the
register file every outstanding index read, so that no response and no index
beat arrives after the reset for a request sent before it. The block discards
an index beat that arrives with no read outstanding. It cannot tell a late
beat from an expected one once the first operation after the reset has
requested its own indices, so the register file's part of this rule is
required.

After ``rst_n`` is sampled high, ``issue_ready`` and ``rf_rd_rsp_ready`` rise
within four core cycles. A core reset keeps ``TAG_LIMIT`` and the fault
counters, and the AXI port stays usable throughout it. A CSR reset alone
returns ``TAG_LIMIT`` to its reset value and clears the counters, while
operations continue.

Issue
-----

Issue sends only legal operation words, as the interface specification
defines them in section Operation word. In short:

- ``vl`` is at most VLEN x LMUL / EEW, and nf x max(LMUL, 1) is at most 8.
- The destination group and the index group lie within v0 to v31.
- ``lmul`` is not the reserved code 4, and bits 127:121 are zero.
- Masked forms are not sent to this unit.

The block does not check these rules, and its behaviour for an illegal word is
not specified. An operation with ``vl <= vstart`` is legal and retires without
any access.

The block resolves read-after-write dependences between its own operations.
Hazards between its operations and other instructions are the core's to
resolve. The block can read an operation's index group and write its
destination group at any time until the operation's retire report.

L1 data cache
-------------

The L1 must meet this contract:

- Each request carries a tag, an address and a byte count (``l1_req_size``,
  1 to 64). The response carries the tag and 512 bits that hold exactly the
  requested bytes from byte 0.
- The L1 handles line and page crossings itself and faults only on the
  requested bytes. On a fault it returns in ``l1_rsp_fault_offset`` the offset
  of the first faulting byte, so the fault address that the block reports lies
  in the faulting page.
- Every request gets one response, and only for a tag that is outstanding.
  The response port has no ready signal, so the L1 may send a response in any
  cycle.
- The L1 must take every request that the block presents. A request stays on
  the port until taken, even when a fault or flush has squashed its segment,
  and the block discards the response.

For the full rate of one segment a cycle, the L1 must take a request in every
cycle and answer within a round trip of about 55 cycles (about 38 for
operations of 8 segments). The block keeps 64 tags in flight, and a longer
round trip lowers the rate to about 64 / (round trip + 9) segments a cycle.
Responses may come in any order.

Register file
-------------

The register file answers index reads in request order, with any latency. The
block requests a beat only when it has room for it, so ``rf_rd_rsp_ready`` is
high except during a core reset, and the register file needs no buffer of its
own for this port. Write beats carry byte enables, and only enabled bytes may
be written. At nf = 8 the block can present a write beat in every cycle, so for
full rate the register file must take one write beat a cycle.

Retire, faults and flush
------------------------

The block sends one retire report per operation, in issue order, once the
operation's last register write has been taken. The report gives the final
vector length and, for a faulting operation, the element and the address of
the first faulting byte.

A report with ``retire_fault`` set and ``retire_vl`` equal to the operation's
``vstart`` is a trap. From then on the block writes no register for any
younger operation until ``issue_flush``, so that the core restarts at the
trapping operation with its registers intact. Younger operations keep reading
indices and sending requests, except one that waits at the read-after-write
interlock on another younger operation, and stop once the tags or the
operation table run out. The core must raise ``issue_flush`` after it takes
the trap. Do not wait for ``issue_ready`` first, because the block can hold it
low until the flush.

``issue_flush`` high in one cycle drops every operation that has not retired,
including an operation word taken in that cycle. A retire report that the
block already presents when the flush arrives is held until taken and counts
as retired, so the core must take it. The block can take a new operation in
the next cycle.

Physical integration
--------------------

The outline is fixed at RTL freeze, with height 1.4 times width (about
130 x 181 um to 139 x 195 um before then). Signal pins lie on the west
(``rf_*``), east (``l1_*``) and north edges, on the layers the plan gives in
section Floorplan. The south edge has no signal pins.

Overhead buses. One third of the M7 tracks over the block belong to the core.
The block leaves them free as evenly spaced vertical bands that together cover
a third of its width, with no block wire and no power via on M7 inside a band.
Route the core's overhead buses on M7 inside those bands only. Outside them M7
is the block's. M8 and M9 over the block carry power only.

Power. VDD and VSS reach the block on its M9 straps, and the top-level grid
must connect to all of them. The block's static IR-drop limit of 3% per rail
covers the drop from those straps to its cells. The drop in the top-level grid
up to the straps adds to it, so budget it separately. The macros alone can draw
about 93 mW with both ports clocked every cycle (an estimate from their
typical-only model).

Hand-off views
--------------

Each stepping is delivered with these views. ``make views`` writes A0's into
``build/views/a0`` from the final database of the ``a0`` variant, and
``make views VIEWS_VARIANT=b0`` writes B0's into ``build/views/b0``. The target
first brings the layout up to date, writes a view again only when the content
of its inputs has changed, and then checks the views: every file is present and
not empty, the LEF's size equals the die, the LEF and both Liberty cells have
every port of the netlist, each Liberty cell has setup and hold arcs on every
timed input and a clock-to-output arc on every timed output, and the LEF leaves
the M7 bands open. The timing models hold the ``func`` mode only. The views of
both steppings were first written and passed the check in runs signoff-a0-2 and
signoff-b0-1, whose models had no arcs on the CSR ports yet and whose check did
not look for them. A0's views were written again in runs signoff-a0-3 and
signoff-a0-4, B0's in run signoff-b0-5 from the database of run eco-b0-18,
which sign-off passes, and again in run signoff-b0-6 from the database of
run eco-b0-19, which ``make b0`` built in one go; each passed the check with
clock arcs on every timed port (1,798 bits in each of B0's models). On the
current RTL, A0's views of run eco-a0-11 are the ones in ``handoff/a0``, which
run signoff-a0-9 compared (``[[rebuilt]]``, 3 of 3), and B0's were written in run signoff-b0-8 from the database of
run eco-b0-23 and passed the check (1,798 bits with clock arcs in each model);
B0's are not in the repository.

=============================== =========================== ================================= =================================
View                            File                        A0                                B0
=============================== =========================== ================================= =================================
GDS                             ``bianca_vlsu.gds``         Yes                               Yes
LEF abstract                    ``bianca_vlsu.lef``         M1 to M6 closed, M7 open in the   Same pins and metal as A0
                                                            bands, M8 and M9 as drawn
Liberty timing model            ``bianca_vlsu_slow.lib``    Slow and fast sign-off corners    Slow and fast sign-off corners
                                ``bianca_vlsu_fast.lib``
Netlist                         ``bianca_vlsu.v``           Without supplies, fillers, taps   Without supplies, fillers, taps
SPEF                            ``bianca_vlsu.spef``        One for both corners, since the   One for both corners
                                                            PDK has one extraction rule set
SDC                             ``bianca_vlsu_func.sdc``    ``func`` and ``shift`` modes      ``func`` and ``shift`` modes
                                ``bianca_vlsu_shift.sdc``
ECO script and its run record                               ``flow/eco.tcl``,                 ``flow/eco_b0.tcl``,
                                                            ``runs/signoff_a0.rst``           ``runs/eco_b0.rst``
=============================== =========================== ================================= =================================

B0 keeps A0's outline, pins, macros, clock tree and power grid, so the
top-level floorplan does not change between them. The two abstracts have the
same size, pins and metal obstructions and differ only in the threshold-voltage
implant shapes of the cells that the B0 ECO added, so either serves for
routing the top level. B0 differs in hold uncertainty (10 ps against 5 ps) and maximum
transition on data nets (100 ps against 150 ps). The macro arcs in the Liberty
models rest on the macros' typical-only view derated to the slow corner, so
they are estimates.

Timing models
~~~~~~~~~~~~~

Every arc in the models refers to the rising edge of ``clk`` at the block's pin
and counts the block's clock tree from that pin. Time the models with a
propagated clock on ``clk``, because OpenSTA shifts the checks by the model's
clock tree delay when the clock is ideal. The arcs contain no on-chip variation
derate and no clock uncertainty, so apply your own. An output arc gives the
latest clock-to-output delay, and OpenSTA uses it as the earliest delay too,
so the model overstates the hold margin at the outputs. Take output hold from
the netlist and SPEF instead.

The CSR ports (``axil_*`` and ``csr_rst_n``) are timed at CSR edges, the
``clk`` edges at which the CSR clock rises. With ``csr_clk_en`` high in
alternate core cycles, as section Clocks requires, every second ``clk`` edge is
a CSR edge. Your AXI4-Lite master must launch and capture at CSR edges only.

=================================== ==================== =============================================
Ports                               Arcs                 Edges of ``clk``
=================================== ==================== =============================================
``axil_*`` inputs and ``csr_rst_n`` Setup and hold       Setup before the CSR edge two cycles
                                                         (2,352 ps) after the launching CSR edge, hold
                                                         after the launching CSR edge
``axil_*`` outputs                  Clock to output      From the launching CSR edge, captured at the
                                                         next CSR edge, held past the launching one
Other timed ports                   Setup and hold, or   Every edge, one cycle
                                    clock to output
=================================== ==================== =============================================

A Liberty arc carries no cycle count, so give the two-cycle relation in your
constraints. With the master on a 2,352 ps clock (``axil_clk`` here) whose
rising edges are the CSR edges, and ``core_clk`` on ``clk``::

   set_multicycle_path -setup -end 2 -from [get_clocks axil_clk] -to [get_clocks core_clk]
   set_multicycle_path -hold -end 1 -from [get_clocks axil_clk] -to [get_clocks core_clk]
   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks axil_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks axil_clk]

If the master runs on ``core_clk`` with an enable instead, set
``-setup 2`` and ``-hold 1`` on the paths through the block's CSR pins.

A few ports have no arc, because no path of the ``func`` mode reaches them. In
A0 these are the inputs that drive nothing (``axil_araddr[1:0]``,
``axil_awaddr[1:0]``, ``axil_wdata[31:6]``, ``axil_wstrb[3:1]`` and
``issue_op[127:121]``), the outputs tied low (``axil_bresp[0]`` and
``axil_rresp[0]``) and ``scan_en``, which the mode holds low. The check finds
these in the database and the constraints, and accepts no other port without
arcs.
