Bianca-VLSU plan
================

Bianca-VLSU is the indexed segment gather sequencer of the long-vector core.
It takes decoded indexed segment loads from issue, reads each index vector from
the vector register file, sends one L1 data cache request per segment, collects
the out-of-order returns, regroups the segments by field and writes the fields
back to the register file. The ports and registers are specified in the
interface chapter. This chapter describes the units, their internal
interfaces, the memories, clocks and floorplan.

Units
-----

====================== =====================================================================
Module                 Function
====================== =====================================================================
``vlsu_issue_queue``   Boundary register on ``issue_*``, four-entry queue of operation words
``vlsu_index_fetch``   Requests index beats, with credit from the index queue, and the
                       read-after-write interlock against older operations
``vlsu_index_queue``   Boundary register on ``rf_rd_rsp_*``, 128 x 256-bit FIFO in four
                       128x64 macros, bypass register when empty
``vlsu_address_unit``  Selects one index a cycle, adds the base, allocates a tag, writes
                       the segment table and drives the ``l1_req_*`` boundary register
``vlsu_tag_tracker``   Tag ring, operation table (8), per-tag returned and squash bits,
                       segment table (four 32x46 macros), fault-trim loop, in-order drain
``vlsu_return_buffer`` Boundary register on ``l1_rsp_*``, eight 64x64 macros, one per
                       64-bit field slot, addressed by tag
``vlsu_transposer``    One block buffer of TRANSPOSE_DEPTH segments, written by rows and
                       by columns in alternate blocks; emits one field a cycle
``vlsu_write_packer``  Register, beat, byte offset and byte enables of each field chunk;
                       ``rf_wr_*`` boundary register
``vlsu_retire``        In-order retire reports, ``retire_*`` boundary register
``vlsu_csr``           AXI4-Lite slave on the CSR clock, ``TAG_LIMIT``, fault counters
                       counting on ``clk``
``vlsu_clock_reset``   CSR clock gate, reset entry registers and reset register tree
``vlsu_sram_2p``       Wrapper of one two-port macro, with a clock gate on each port clock
``vlsu_clock_gate``    Wrapper of the ASAP7 integrated clock gate, test enable on ``scan_en``
====================== =====================================================================

Internal interfaces
-------------------

Response path. ``vlsu_return_buffer`` registers ``l1_rsp_*`` and presents the
registered response to the tag tracker (``rsp_valid``, ``rsp_tag``,
``rsp_fault``, ``rsp_fault_offset``). In the same cycle the tag tracker returns
``rsp_bank_mask[7:0]``, the 64-bit field slots that the segment occupies
(slot k is used when 8k is less than nf x EEW / 8). The return buffer writes
the used banks at address ``rsp_tag`` at the end of that cycle, unless the
response faulted. The tag tracker sets the tag's returned bit at the same
edge, so a tag is never read in the cycle it is written.

Drain stream. The tag tracker presents the ring's entries in order from the
head on a valid/ready stream to the return buffer and transposer:

===================== ======= ===================================================
Signal                Width   Meaning
===================== ======= ===================================================
``drain_valid``       1       An entry is presented
``drain_ready``       1       The transposer can take it (from the return buffer side)
``drain_tag``         6       Tag to read from the return buffer
``drain_write``       1       1: the segment is written; 0: squashed or no segment
``drain_elem``        14      Element number (when ``drain_write`` is 1)
``drain_close``       1       Close the block after this element (aligned end or vl)
``drain_last``        1       Last entry of the operation
``drain_vd``          5       Operation fields
``drain_nf_m1``       3
``drain_eew``         2
``drain_lmul``        3
===================== ======= ===================================================

On a taken entry with ``drain_write`` set, the return buffer reads all used
banks at ``drain_tag``. The macro outputs and a read register next to the
macros form two stages, so the data reaches the transposer two cycles later,
where it is stored as row ``drain_elem mod TRANSPOSE_DEPTH`` of the block
being collected. An entry with ``drain_write`` low reads nothing and closes
any open block; this ends a block at a trimmed vector length, where the
faulting segment and every younger one are squashed. ``drain_close`` or
``drain_last`` closes the block after its row. An operation with no segment
(``vl <= vstart``, or a trap before any write) gets a single entry with
``drain_write`` low and ``drain_last`` set.

A closed block is emitted one field a cycle, field 0 first, while the next
block is collected in the other buffer. For each operation the write packer
pulses ``done_valid`` once, in operation order, when the write beat of the
operation's last block has been taken by the register file, or when its last
entry produced no write beat and every earlier beat has been taken. The
retire unit waits for it before reporting the operation.

Flush. The tag tracker registers ``issue_flush`` and pulses ``flush`` to every
unit in the next cycle. Two flops also take ``issue_flush`` straight from the
port, through one gate: the next value of ``issue_ready``, so that an
operation can be taken in the cycle after a flush, and the retire register's
load enable, so that no report is loaded in the flush cycle for an operation
that the core has already dropped. The transposer and write packer then drop every
collected or pending block and every pending ``done_valid``, except a write
beat already presented on ``rf_wr_*``. Squashed entries of dropped operations
are retired from the ring inside the tag tracker and are not presented on
the drain stream.

Registers. ``vlsu_csr`` gives ``tag_limit[5:0]`` to the tag tracker and takes
``status_busy``, ``status_trap_hold``, ``status_ops[3:0]`` and the event
pulses ``event_seg_fault``, ``event_trim``, ``event_trap`` and
``event_flush`` from the core domain.

Resets. ``vlsu_clock_reset`` registers ``rst_n`` on entry and gives each unit
its own copy of the core reset from a register tree, two stages after the
port. It registers ``csr_rst_n`` on the CSR clock, and once more on the core
clock for the fault counters.

Sizes
-----

Cells
~~~~~

Until the first synthesis counts them, the cell figures are
estimates. That synthesis counts the block at both transposer depths, and
TRANSPOSE_DEPTH is set to the depth whose total, after buffering and scan, lies
nearer 48,000. The counted figures then replace this table.

====================== ==================
Module                 Estimated cells
====================== ==================
``vlsu_issue_queue``   2,500
``vlsu_index_fetch``   800
``vlsu_index_queue``   1,500
``vlsu_address_unit``  4,000
``vlsu_tag_tracker``   5,000
``vlsu_return_buffer`` 2,000
``vlsu_transposer``    22,000 at depth 8
``vlsu_write_packer``  3,000
``vlsu_retire``        800
``vlsu_csr``           1,500
``vlsu_clock_reset``   200
Synthesized total      43,300
With buffers and scan  about 48,000
====================== ==================

Buffering, scan flops and the clock tree add about 11% to the synthesized
count. The transposer dominates the difference between the two depths, because
its block buffer holds TRANSPOSE_DEPTH segments of 512 bits. The standard cells
are estimated at about 7,400 um² with one block buffer, written by rows and by
columns in alternate blocks. Two block buffers add about 1,500 um², for
8,900 um².

Macros
~~~~~~

==================== ================ ===== ===========
Macro                Size (um)        Count Area (um²)
==================== ================ ===== ===========
fakeregfile_128x64   8.36 x 33.60     4     1,123.6
fakeregfile_32x46    6.08 x 16.80     4     408.6
fakeregfile_64x64    8.36 x 28.00     8     1,872.6
Total                                 16    3,404.8
==================== ================ ===== ===========

Core outline
~~~~~~~~~~~~

The core is sized for 46% starting utilization, counted as standard cells plus
macros over the core area. The figure is low because the block is wire-bound.
The 512-bit data path crosses its full width, and a third of the M7 tracks
belong to the top level. The height is 1.4 times the width. Before the first
synthesis the outline was estimated as follows.

================================ ================== ==================
Estimate                         One block buffer   Two block buffers
================================ ================== ==================
Standard cells (estimate)        7,400 um²          8,900 um²
Macros                           3,405 um²          3,405 um²
Core area at 46%                 23,490 um²         26,750 um²
Width x height                   129.5 x 181.3 um   138.2 x 193.5 um
Rows of 0.270 um                 672                717
Macro share of the core          14.5%              12.7%
================================ ================== ==================

The first synthesis counted 63,331 cells at depth 8 and 49,583 at depth 4, so
TRANSPOSE_DEPTH is 4, the depth nearest the planned 48,000 cells, and the
table's first column applies (runs ``depth_choice`` and ``place_depth4``).

The outline is fixed at RTL freeze (commit 8fd527b) from the flow's synthesis
of that RTL: 46,555 standard cells and 16 macros, 6,671 um² of standard cells
with the scan flops' extra area and 3,405 um² of macros. At 46% this gives
the outline below, rounded up to whole placement sites (0.054 um) and rows
(0.270 um), and ``flow/floorplan.py`` keeps it from then on.

============== =============== =============== ============
Item           Width (um)      Height (um)     Area (um²)
============== =============== =============== ============
Die            127.278         177.390         22,578
Core           125.118         175.230         21,924
============== =============== =============== ============

The core holds 649 rows of 0.270 um, each 2,317 sites of 0.054 um wide, and
the macros take 15.5% of it. The core is the rectangle that carries the 1.4
ratio: its height is 1.4005 times its width. A 1.08 um margin surrounds it on
every side, so the die's ratio is 1.394. Standard cells and macros start at
46.0% of the core (run place-a0).

Timing budgets
--------------

All setup figures are at SS, 0.63 V, 100 °C with 5% OCV. The core clock period
is 1,176 ps with 35 ps of setup uncertainty. Hold is checked at FF with 5 ps
(A0) or 10 ps (B0) of uncertainty. Port budgets count from the mean clock
arrival at the block's registers, so the SDC is read again once the clock tree
is built.

Every data port is registered at the boundary, so the inside part of a port
path is the port buffer, the wire and the boundary register's setup or
clock-to-output delay.

============================== ======== ========== ============ =============
Ports                          Clock    External   Left inside  With OCV
============================== ======== ========== ============ =============
``rf_*`` in and out            core     470 ps     671 ps       625 ps
``l1_rsp_*`` in                core     590 ps     551 ps       510 ps
``l1_req_*`` out               core     530 ps     611 ps       568 ps
``issue_*``, ``retire_*``,     core     530 ps     611 ps       568 ps
``rst_n``
``csr_clk_en``                 core     530 ps     about 300 ps about 290 ps
``axil_*``, ``csr_rst_n``      CSR      940 ps     1,377 ps     1,297 ps
``scan_*`` in shift            shift    4,000 ps   5,965 ps     5,667 ps
============================== ======== ========== ============ =============

"Left inside" is the clock period less the setup uncertainty and the external
delay. The OCV column derates the inside path by 5% and also takes 15 ps from
it, which is 5% of an estimated 300 ps clock insertion delay. That loss arises
because the boundary register's clock is derated while the external delay
counts from the mean arrival. The insertion delay is an estimate until clock
tree synthesis. ``csr_clk_en`` ends at the CSR clock gate near the root of the
tree rather than at a register, which shortens its window (see Clocks).

Input and output hold budgets are 0 ps, so at FF the port paths carry their
whole hold margin inside the block. The ``scan_*`` figure is 40% of the shift
period on each side. Port drivers are BUFx4_ASAP7_75t_L and port loads 10 fF.

Performance
-----------

Latency
~~~~~~~

The core's replay window needs an operation's first cache request at most 7
cycles after its first index beat is taken at ``rf_rd_rsp_*``, without
contention. The planned pipeline takes 5:

===== =============================================== ======================
Cycle First index of the operation                    Unit
===== =============================================== ======================
0     On ``rf_rd_rsp_*``, taken by the unit
1     Boundary register                               ``vlsu_index_queue``
2     Bypass register (queue empty)                   ``vlsu_index_queue``
3     Index selected and zero-extended                ``vlsu_address_unit``
4     Base added, tag allocated                       ``vlsu_address_unit``
5     ``l1_req_*`` boundary register,                 ``vlsu_address_unit``
      ``l1_req_valid`` high
===== =============================================== ======================

The segment table is written at the edge that loads the request register. The
two spare cycles allow one more register stage in the index select or the add,
should timing need it. The address unit takes the next operation's fields while
it forms the last request of the current one, so a change of operation costs
no request cycle. The read-after-write interlock can delay an operation's
first index read, but it does not add to this count. Every bench run prints
the largest count over operations that start with the unit idle
(``FIGURE idx_to_req_cycles``) and fails above 7.

Throughput
~~~~~~~~~~

Each stage passes one segment a cycle, and the index queue and return buffer
each take one write and one read a cycle. A block of segments costs nf write
beats. The transposer has one block buffer, written by rows and by columns
in alternate blocks, chosen by area at the first synthesis. In the row layout
a segment fills one cell row. In the column layout field k of the element in
row r lies in cell row k mod depth. Fields below the depth take cells from
bit 0 up, and fields from the depth on take cells from bit depth × 64 up,
above every field that a narrower block in the row layout holds.

A row of the new block can be written once the old fields that share its
cells have left. These are the fields up to the element's row, or up to the
row plus the depth when the old block has more fields than the depth, and
the rule holds whatever the two element widths are. A write in the row layout
replaces a whole cell row, which holds the same old fields whatever the
widths. A column block of wider elements than the old block's is rotated by
a number of cells that is chosen at elaboration for each width ratio, so that
no element lands on an old field that leaves after the element arrives. The
rotation also depends on whether the old block has more fields than the
depth. At depth 4 it is:

=========== =============== ===============
Width ratio Old nf 1 to 4   Old nf 5 to 8
=========== =============== ===============
2           2               0
4           1               2
8           1               1
=========== =============== ===============

A change of element width between operations therefore costs no write beat.
At depth 8 every field maps to its own row, so the rate for full blocks is
one segment a cycle for every nf. At depth 4 with nf above 4, fields f and
f + 4 share a row, so a new block waits for the second of them and the rate
is one half. Two block buffers would give min(1, 4 / nf) there, at about the
flip-flop count of depth 8.

========== ========= =========
nf         Depth 4   Depth 8
========== ========= =========
1 to 4     1         1
5 to 8     0.50      1
========== ========= =========

A partial block, at ``vstart``, at the vector length or at a trimmed vector
length, costs the same nf beats as a full one. At depth 8 the register file
write port is busy in nf of every 8 cycles, so at nf = 8 any cycle with
``rf_wr_ready`` low costs rate directly. The read port needs one beat for every
256 / iw segments, at most one beat in 4 cycles.

A tag is held from its allocation until the head of the ring passes it. This
is the cache round trip of the oldest outstanding segment plus about nine
cycles inside the unit, from allocation through the request register and from
the response register through the drain. At one segment a cycle, 64 tags cover
a round trip of about 55 cycles. A longer round trip, or a lower
``TAG_LIMIT``, limits the rate to about (``TAG_LIMIT`` + 1) / (round trip + 9).

An operation holds its operation table entry from the start of its index reads
until its retire report enters the retire unit. The eight operation table
entries keep the ring full with operations as short as 12 segments. Eight
operations of 8 segments fill only 64 cycles of requests, so they keep the
full rate up to a round trip of about 38 cycles and reach about 0.87 segments
a cycle at 50. These figures were measured in simulation with a fixed round
trip, nf up to 4, a register file read latency of 3 cycles and every ready
high. No bench run checks them.

The workload run measures the rate (``FIGURE segs_per_kcycle``, goal at least
1,000 at depth 8) with an L1 model that answers within 40 cycles. The
width-change run sends operations of whole blocks, at least 8 segments long,
with the element width alternating. Odd and even block counts in turn make
both directions meet both buffer layouts. For nf 1 to 4 the run fails unless
1,000 requests are taken in the 1,000 cycles after the 2,000th
(``FIGURE width_change_reqs_per_kcycle``, the lowest case). At depth 4 it
also runs nf 5 to 8, which must take at least 2,000 requests in the 4,000
cycles after the 2,000th (``FIGURE width_change_wide_reqs_per_4kcycle``), and
operations of nf 4 and nf 8 in turn, which must take the count of the same
sequence at one width, less one block. The window is longer there because at
one half the requests leave a block at a time.

Memories
--------

All 16 macros are ASAP7 fakeregfile two-port macros, each behind
``vlsu_sram_2p``. A macro has separate read and write ports and clocks. Its
signal pins all lie on its left edge on M4, and its supply pins are M4 stripes
across its width.

================ ==================== ===== ================================== =================================
Use              Macro                Count Organization                       Access at full rate
================ ==================== ===== ================================== =================================
Index queue      fakeregfile_128x64   4     One 128 x 256 FIFO, 64 bits in     Each index beat written and
                                            each macro                         read once
Segment table    fakeregfile_32x46    4     64 x 92, two wide, two deep by     Written for each request (one
                                            tag bit 5                          bank), read on a faulting response
Return buffer    fakeregfile_64x64    8     One per 64-bit field slot,         Used slots written for each
                                            address = tag                      response and read for each drain
================ ==================== ===== ================================== =================================

The behavioural model behind ``vlsu_sram_2p`` returns X for a read and a write
of one address in one cycle. The design never does this, so a test that sees
the X has found a fault.

Timing. The macros have a typical view only. It gives read data 218 ps after
``rclk`` and 50 ps of setup and hold on every input. The SDC scales the macro
instances by the delay ratios of comparable library cells, the mean over LVT
flop clock-to-output and buffer arcs: 1.377 from the typical to the slow
corner and 0.761 to the fast one (``runs/sram_derate.txt``). An instance
derate replaces the global one, so the macros' delays carry the 5% OCV on top
of the ratio, late 1.45 and early 0.72. Their setup times are scaled by 1.38 at
every corner and their hold times by 1.38 at the slow corner. At the fast and
typical corners the typical hold time stands, above the fast corner's
estimate of 38 ps (50 ps times 0.761). At the slow corner that gives an estimated
read delay of 316 ps, and 69 ps of setup and of hold. Every read output goes
straight into a register. The 50 ps hold time is longer than a flop's
clock-to-output at FF (26 ps at the smallest slew and load for the LVT
DFFHQNx1), so macro inputs need hold delay, and the floorplan leaves room for
it at the macros' pin edges. These macro figures are estimates, since they
rest on the typical-only model.

Power. The Liberty charges 1.345 pJ at every clock edge, rising and falling,
so a port clocked every cycle draws 2.29 mW at 850 MHz. Each port clock is
therefore gated by that port's enable. For static IR drop, sign-off adds
1.5 mW to each return-buffer macro and 1 mW to each other macro. The estimated
macro power is:

===================================== ============= ============ ============= =========
Case                                  Return buffer Index queue  Segment table Total
===================================== ============= ============ ============= =========
Both ports clocked every cycle        48.6 mW       22.3 mW      22.3 mW       93.2 mW
Workload, nf = 8, EEW = 64, iw = 64   48.6 mW       8.6 mW       8.6 mW        65.7 mW
===================================== ============= ============ ============= =========

Both rows are estimates from the typical view. Sign-off's power run on the
workload (run signoff-a0-2) measured 43.8 mW in the macros, with the added
figures, and 69.0 mW in all. The power grid meets the IR-drop limit at that
figure, not at the first row (see Power grid).

Clocks
------

Core clock
~~~~~~~~~~

``clk`` carries the core clock, 1,176 ps (850 MHz), declared as ``core_clk``.
One tree drives every register, the 32 macro port clock gates and the CSR
clock gate, and the gated branches are balanced with the registers. The tree
must meet these targets in A0, because B0 keeps it unchanged:

- Registers on port paths within 30 ps of the mean clock arrival.
- Clock-pin slew at most 60 ps at the typical corner, about 85 ps at SS.
- Transition at most 100 ps on every clock net at every corner.

The tree builder would put the clock gates on a tree of their own, ahead of the
registers, so the flow takes every gate off ``clk`` before the tree is built.
Afterwards it hangs each gate on the register tree, on the net between the
gate's nearest leaf buffer and the root whose arrival brings the gate's sinks
closest to the flops' mean arrival at SS. The macro port gates are ICGx8DC
cells, which drive the 25 fF macro clock pin within the slew target.

CSR clock
~~~~~~~~~

The CSR clock is ``clk`` through one integrated clock gate in
``vlsu_clock_reset``. Its enable is ``csr_clk_en``, qualified by a flop that
blocks a pulse in the cycle after a pulse. The gate passes the high phase of
``clk`` that follows each core cycle in which ``csr_clk_en`` was high, so the
CSR clock is a 588 ps pulse every 2,352 ps (425 MHz). It rises at the same core
edge as the AXI master outside. The SDC declares it as ``csr_clk``, generated on
the gate's output with edges {1 2 5} of ``core_clk``.

The gate is placed at the root of the tree, next to the ``clk`` and
``csr_clk_en`` pins, so that the tree below it can be balanced against the
core registers. Its clock then arrives about 300 ps before the mean register
arrival (estimate). Since the 530 ps input delay counts from that mean, the
enable path from the pin through the qualifying logic to the gate has about
300 ps before OCV. The window grows to about 500 ps if the gate's clock is
taken 200 ps into the tree. Sign-off times the path as a clock-gating setup
check in ``func``. ``csr_clk_en`` is not registered at the boundary. A register
would move every CSR edge one core cycle late and leave the AXI port 201 ps
instead of 1,377 ps, which static timing would not show.

The CSR edges coincide with every other core edge. Paths between the two
domains (``TAG_LIMIT`` into the tag tracker, status and counters into the AXI
read data) are therefore timed as synchronous paths over one core period, with
no synchronizer and no exception.

Scan shift clock
~~~~~~~~~~~~~~~~

In the ``shift`` mode ``clk`` carries ``shift_clk`` at 10 ns. ``scan_en`` is the
test enable of every clock gate, so the CSR gate and the macro port gates pass
``clk`` throughout shift, and every flop shifts on the one clock.

Resets
------

Both resets are synchronous and active low. The design has no asynchronous
reset, which ASAP7's scan flops could not provide.

Core domain. ``vlsu_clock_reset`` registers ``rst_n`` on entry and fans it out
through a register tree, one copy per unit, two stages after the port. The
copies are kept apart in synthesis so that each can be placed beside its unit.
A unit's registers take the reset at the third ``clk`` edge at which ``rst_n``
is low, which is where the interface specification has every core-domain
valid and ready output low.

A core reset alone clears the issue queue, the index fetch state and the index
queue pointers, the address unit, the tag ring with its returned and squash
bits, the operation table, the transposer, the write packer, the retire unit
and the trap hold. Macro contents are not cleared, because the cleared pointers
and bits mark them invalid. ``TAG_LIMIT``, the fault counters and the AXI port
belong to the CSR domain and carry on. The event pulses to the counters come
from core-domain registers, which take the reset at that same third edge, so
an event in the first two cycles of a core reset can still be counted (the
interface specification gives the case of ``issue_flush``). The L1 and the
register file drop this unit's outstanding requests in the same reset (see the
integration notes), and an index beat that arrives with no read outstanding is
discarded.

CSR domain. ``csr_rst_n`` is registered on the CSR clock for the AXI slave and
``TAG_LIMIT``, and that copy is registered once more on ``clk`` for the fault
counters. A CSR reset alone returns ``TAG_LIMIT`` to 0x3F and holds the AXI
ready and valid outputs low. It clears the counters within four core cycles of
``csr_rst_n`` being sampled low and holds them at zero while the reset lasts,
so events in those cycles are not counted. Operations continue. The restored
``TAG_LIMIT`` applies to new tag allocations only.

Modes
-----

========= ============================ ================================ =========================
Mode      Use                          Clocks                           ``scan_en``
========= ============================ ================================ =========================
``func``  Functional and at-speed      ``core_clk`` on ``clk``,         0 by case analysis
          capture                      ``csr_clk`` on the CSR gate
``shift`` Scan shift                   ``shift_clk`` on ``clk``, 10 ns  Free, timed as ``scan_*``
========= ============================ ================================ =========================

Scan is full scan in 16 chains, stitched by placement, with ``scan_in[15:0]``
and ``scan_out[15:0]`` on the north edge. The scan ports stand in the RTL with
the outputs tied low until stitching. In ``shift``, ``scan_en`` is left free and
timed with the 4.0 ns scan budget, so its change from shift into capture is
checked. The ``scan_*`` ports take 4.0 ns on each side in ``shift``, and every
other port keeps the 530 ps figure. A simulation that shifts through every
chain is planned as a project script.

Floorplan
---------

Regions
~~~~~~~

Cache data enters at 512 bits on the east edge and leaves as register writes at
512 bits on the west edge, along the south half. Index beats enter on the west
edge and requests leave on the east edge, along the north half.

============== ==================================================================
Region         Contents
============== ==================================================================
South-east     Return buffer macros, with the ``l1_rsp_*`` boundary register
               between them and the east pins
South-middle   Transposer
South-west     Write packer and the ``rf_wr_*`` boundary register along the
               west edge
North-west     Index queue macros along the west edge, with the ``rf_rd_*``
               boundary registers east of them
North-middle   Issue queue, index fetch, address unit, tag tracker with the
               segment-table macros, retire unit
North-east     ``l1_req_*`` boundary register at the east edge, CSR block under
               the ``axil_*`` pins
At ``clk``     CSR clock gate and the reset entry registers
============== ==================================================================

Macros
~~~~~~

The macros are placed by script on the placement grid. Their LEF puts the pins
on the left edge, so pins facing west is orientation R0 and pins facing east is
MY.

- Return buffer. Two columns of four fakeregfile_64x64, 112.2 um tall
  (y 2.16 to 114.40 um), near the east edge, pins facing west. A channel
  between the columns carries the east column's pins. The response
  register's bits cross the macros on M6.
- Index queue. One column of four fakeregfile_128x64, flush with the west
  edge, pins facing east. The ``rf_rd_rsp_*`` boundary register lies east of
  the column (x 10.6 to 21.8 um), so its 256 data bits cross the macros from
  the west pins. With the gaps on the placement grid the column spans
  137.3 um (y 36.72 to 174.00 um), 78% of the core height, which leaves
  35.6 um of the west edge below it, less halos, for the write packer and its
  588 ``rf_wr_*`` pins.
- Segment table. Four fakeregfile_32x46 beside the tag tracker, pins facing it.

Halos and channels are set by the floorplan script and confirmed by the first
global route. The rows next to each pin edge are kept for the hold buffers that
the macro inputs need.

Pins
~~~~

===== ==================================================== ==== ====== =================
Edge  Ports                                                Pins Layers Mean spacing
===== ==================================================== ==== ====== =================
West  ``rf_rd_*`` (north part), ``rf_wr_*`` (south part)   859  M4, M6 0.41 um per layer
East  ``l1_req_*`` (north part), ``l1_rsp_*`` (south part) 605  M4, M6 0.58 um per layer
North ``issue_*``, ``retire_*``, ``axil_*``, ``clk``,      378  M5     0.32 um
      ``rst_n``, ``csr_rst_n``, ``csr_clk_en``, ``scan_*``
South None                                                 0
===== ==================================================== ==== ====== =================

Spacings are measured on the final database of run eco-a0-2. On the north
edge, ``issue_*`` and ``retire_*`` lie over the north-middle, ``axil_*`` and
``csr_rst_n`` over the north-east, and the clock, reset and scan enable pins
between them. Each bus is spread in bit order along the edge next to the logic
that uses it.

Layers
~~~~~~

Signals use M1 to M7. One third of the M7 tracks belong to the top level for
the core's overhead buses. They are reserved as M7 routing blockages in evenly
spaced vertical bands that together cover a third of the core width. The
fixed core is 125.118 um wide, so the band period is 25.024 um, and each band
is the middle third of its period, 8.341 um. The core has 1,955 M7 tracks at
the 0.064 um pitch. The five bands cover 41.706 um (33.3% of the width) and
655 tracks (33.5%), as check-layout printed in run signoff-a0-2. That leaves
1,300 tracks for the block, of which the ten M7 power straps of the first grid
and their spacing took about 100 in the final database of run eco-a0-2. The
current grid has twenty, twice as many. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

========= ====================================================================
Layer     Use
========= ====================================================================
M1, M2    Rails along the standard cell rows
M5        Vertical straps of 0.12 um every 5.4 um, and every 2.7 um over each
          macro to take its M4 supply stripes
M6        Horizontal straps of 0.288 um every 5.4 um. Under an M7 band they
          feed the M5 straps from outside the band.
M7        Signals, and two VDD and VSS pairs of 0.544 um straps in each
          band period, one a sixth of the period in and one a sixth of the
          period before its end, with V6 arrays of six cuts. No power via
          inside a band.
M8        Horizontal straps of 1.6 um every 10.8 um, power only
M9        Vertical straps of 1.6 um every 21.6 um, power only. They are the
          block's supply pins.
========= ====================================================================

The grid generator ignores routing blockages, so the grid script itself keeps
the via stacks out of the bands, and the floorplan check looks for M7 supply
shapes inside a band. Static IR drop must be at most 3% of the supply on each
rail, with each macro's Liberty power plus the figure that sign-off adds.

IR drop
^^^^^^^

With one M7 pair in each band period and M8 straps every 21.6 um, sign-off's
static IR check on the workload (run signoff-a0-2, 69.0 mW) gave 2.96%
(20.7 mV) on VSS and 2.72% on VDD, and B0 2.99%. The worst node lay in the
channel between the east return-buffer column and the east pins. The last
M7 pair then started at x 104.4 um and the M8 and M9 mesh ended at 113.9 um,
so the last 21 um of the core was fed through M6 alone. Along the path to the
worst node, M8 and its vias took 6.9 mV, the M7 strap and its V7 vias 3.0 mV,
the 6-cut V6 array 2.8 mV and the M6 strap 6.3 mV. The run record Static IR
drop of A0 gives the path.

The grid now has a second M7 pair in each period, a sixth of the period
before its end, so that the strip east of the last band has its own pair and
every other M7 strap carries half the current. M8 straps run every 10.8 um
and reach the east pair. M7 takes only the widths of its width table, up to
0.544 um, and M8 at most 2 um, so the straps are doubled rather than widened.
On A0 of the current flow, sign-off's IR check reads 1.13% on VSS and 1.09%
on VDD (run signoff-a0-5-layout).

Threshold voltage
-----------------

LVT is the base library for synthesis and repair. SLVT is used only on paths
that LVT cannot close, and on at most 25% of the cells (about 12,000 of
48,000). The share is counted on the final netlist of each stepping by a
project check, which is planned. The B0 ECO may swap Vt within the same limit.

Steppings
---------

A0 is the routed design at the base figures. After global routing, the flow
frees ``scan_en`` and repairs hold in both modes, so that the shift paths and
the ``scan_en`` paths are repaired before detailed routing. It also buffers
the ``scan_en`` port and each output port whose own pin misses its transition
limit, and repairs transitions with a 5% margin. An ECO stage on the routed
database then repairs what extraction still shows. It routes only the nets
that it changed, the clock tree's root nets, and the nets with wires on M1 to
M3 within 1 um of each new or moved cell, every other wire kept. Where that
route still ends with violations after 20 passes, every net is routed again.
B0 is an ECO stage of its own (``flow/eco_b0.tcl``), run on A0's routed
database at the B0 figures, with setup still met at 850 MHz. Both are
delivered. B0 keeps A0's clock-net wires exactly, and holds them while it
routes. Its first route, after the hold and transition repairs, routes every
signal net again around them, since incremental routes stalled beside the
kept wires or changed held clock wires. Where a route leaves markers, a later
try in a new openroad session moves the repair's cells off a held clock wire
that a marker names and routes the nets around the markers again. A second
repair on the first route's parasitics, and a last route of every signal net
after it, follow only where the first route keeps violations or misses setup
at the slow corner. The router's checker then reads the result. Where it
finds markers between clock and signal wires, the signal nets of those
markers and those next to blockages laid over them are routed again, and
every signal net only where that route keeps violations. Last, a final
repair sizes the driver of any transition miss in place, within its own
function's sizes, and routes its net alone, followed by the checker again.

=============================== ================== =================================
Figure                          A0                 B0
=============================== ================== =================================
Setup uncertainty               35 ps              35 ps
Hold uncertainty (FF)           5 ps               10 ps
Transition, data nets           150 ps             100 ps
Transition, clock nets          100 ps             100 ps
Sign-off configuration          bianca_vlsu_a0     bianca_vlsu_b0, with ``[frozen]``
Built by                        Flow, then ECO     ECO script on A0's database
=============================== ================== =================================

The ECO keeps the clock tree, the macros, the pins and the power grid. Within
those, it may add buffers and delay cells up to 3% of the cell area (about
220 um² at the estimated 7,400 um²), resize cells, swap their Vt and move at
most 1% of the placed instances (about 480 of 48,000). After the ECO, hold
buffers must stay under 10% of the cell area (about 740 um²).

Because the tree's cells and wires are frozen, only the coupling of new signal
wires beside them can move the clock's arrival. The mean insertion delay of
each clock at the port registers may therefore move by at most 5 ps either
way, and its spread may grow by at most 5 ps. That is half of B0's 10 ps hold
uncertainty, the smallest clock margin that either stepping keeps. Coupling
moved these figures by up to 1.7 ps in the B0 stages so far, and a lost
spacing rule on the root nets moved them by 7.8 and 11.4 ps
(``make eco-budget``, item 6).

A0 is built so that B0 is reachable. Its clock tree already meets the clock
targets above, its repair leaves hold and slew margin, and the rows next to the
macro pin edges stay free for hold buffers.

Model checking
--------------

The ordering rules of the tag ring were model-checked in Murphi before the
tag tracker was written, with one model of the messages at the ports and one
of the tag tracker pipeline, cycle by cycle (``make model``, outside CI). The
models and their sizes, properties and omissions are described in
``model/murphi/README.rst``. The pipeline model found three faults in the
first version of this specification, and each fix is now part of it:

- Comparing a new fault's age with the recorded fault's tag is wrong once the
  head has passed that tag, because its age wraps to the youngest. A trap on
  element vstart followed by a fault on the tag allocated in the trim cycle
  then became a trim at element vstart + 1. The rule is now that a fault on a
  squashed tag is ignored and any other fault replaces the record. Every tag
  of the operation younger than a recorded fault is squashed before its
  response can arrive, so an unsquashed faulting tag is always older.
- Because ``issue_flush`` is registered, a retire report loaded in the flush
  cycle appears in the next cycle. The flush rule of the interface now covers
  transfers presented in the flush cycle and in the next one.
- A write beat held on ``rf_wr_*`` at a flush belongs to an operation that
  never retires. The interface now states that it is written, before any
  write of a later operation.

The models also needed these rules, which the tag tracker follows:

- A flush marks every tag in flight as dropped, apart from its squash bit, so
  that dropped entries are retired inside the tag tracker and never reach the
  drain stream.
- In the cycle after a flush the tag tracker allocates, drains and retires
  nothing, and faults that arrive are discarded.
- A trap is detected at the drain, when an operation's first entry is
  squashed. The trap hold then stops the drain stream until the flush.

The element number of a drain entry comes from a counter per operation, so
the segment table's read port serves only faulting responses.
