Bianca-VLSU interface
=====================

This chapter specifies what is seen at the ports and registers of ``bianca_vlsu``.
Every transfer on a valid/ready pair happens at a rising edge of ``clk`` at which
both signals are high. A sender holds valid and its payload stable until the
transfer, and never lowers valid before it. All ports are sampled on ``clk``
except the AXI4-Lite port, which is sampled on the CSR clock (see Clocks and
resets).

Ports
-----

North edge, core clock domain:

======================== ===== ===== ============================================
Port                     Dir   Width Description
======================== ===== ===== ============================================
``clk``                  in    1     Core clock, 850 MHz
``rst_n``                in    1     Core reset, synchronous, active low
``csr_clk_en``           in    1     CSR clock enable, high in alternate core cycles
``scan_en``              in    1     Scan shift enable; 0 in functional operation
``scan_in``              in    16    Scan chain inputs
``scan_out``             out   16    Scan chain outputs
``issue_valid``          in    1     Operation word valid
``issue_ready``          out   1     Unit can take an operation word
``issue_op``             in    128   Operation word (see Operation word)
``issue_flush``          in    1     Drop every operation that has not retired
``retire_valid``         out   1     Retire report valid
``retire_ready``         in    1     Core takes the retire report
``retire_id``            out   8     Operation id
``retire_vl``            out   15    Final vector length
``retire_fault``         out   1     A segment of the operation faulted
``retire_fault_elem``    out   14    Element number of the oldest faulting segment
``retire_fault_addr``    out   64    Address of the first faulting byte
======================== ===== ===== ============================================

North edge, CSR clock domain (AXI4-Lite slave, 32-bit data, no protection
signals):

================== ===== ===== ======================================
Port               Dir   Width Description
================== ===== ===== ======================================
``csr_rst_n``      in    1     CSR reset, synchronous, active low
``axil_awvalid``   in    1     Write address valid
``axil_awready``   out   1     Write address ready
``axil_awaddr``    in    12    Write byte address
``axil_wvalid``    in    1     Write data valid
``axil_wready``    out   1     Write data ready
``axil_wdata``     in    32    Write data
``axil_wstrb``     in    4     Write byte strobes
``axil_bvalid``    out   1     Write response valid
``axil_bready``    in    1     Write response ready
``axil_bresp``     out   2     Write response (OKAY or SLVERR)
``axil_arvalid``   in    1     Read address valid
``axil_arready``   out   1     Read address ready
``axil_araddr``    in    12    Read byte address
``axil_rvalid``    out   1     Read data valid
``axil_rready``    in    1     Read data ready
``axil_rdata``     out   32    Read data
``axil_rresp``     out   2     Read response (OKAY or SLVERR)
================== ===== ===== ======================================

West edge, vector register file:

===================== ===== ===== ===============================================
Port                  Dir   Width Description
===================== ===== ===== ===============================================
``rf_rd_req_valid``   out   1     Index beat read request valid
``rf_rd_req_ready``   in    1     Register file takes the request
``rf_rd_req_reg``     out   5     Register number
``rf_rd_req_beat``    out   6     256-bit beat within the register (0 to 63)
``rf_rd_rsp_valid``   in    1     Read beat valid
``rf_rd_rsp_ready``   out   1     Unit takes the read beat
``rf_rd_rsp_data``    in    256   Read beat; bit 0 is bit 256 x beat of the register
``rf_wr_valid``       out   1     Write beat valid
``rf_wr_ready``       in    1     Register file takes the write beat
``rf_wr_reg``         out   5     Register number
``rf_wr_beat``        out   5     512-bit beat within the register (0 to 31)
``rf_wr_be``          out   64    Byte enables; bit b enables ``rf_wr_data[8b+7:8b]``
``rf_wr_data``        out   512   Write data
===================== ===== ===== ===============================================

East edge, L1 data cache:

========================= ===== ===== ==========================================
Port                      Dir   Width Description
========================= ===== ===== ==========================================
``l1_req_valid``          out   1     Request valid
``l1_req_ready``          in    1     L1 takes the request
``l1_req_tag``            out   6     Tag, returned with the response
``l1_req_addr``           out   64    Byte address of the segment
``l1_req_size``           out   7     Byte count, 1 to 64
``l1_rsp_valid``          in    1     Response valid (no ready: always taken)
``l1_rsp_tag``            in    6     Tag of the request answered
``l1_rsp_data``           in    512   Segment bytes, byte 0 in bits 7:0
``l1_rsp_fault``          in    1     The access faulted
``l1_rsp_fault_offset``   in    6     Offset of the first faulting byte in the segment
========================= ===== ===== ==========================================

The south edge has no signal pins.

Operation word
--------------

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
63:0        ``base``     Base byte address
78:64       ``vl``       Vector length in elements, 0 to 16,384
92:79       ``vstart``   First element to process
100:93      ``id``       Operation id, returned at retire
105:101     ``vd``       First destination register
110:106     ``vs2``      First index register
113:111     ``nf_m1``    Number of fields minus one (nf = 1 to 8)
115:114     ``iw``       Index width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
117:116     ``eew``      Data element width, same code
120:118     ``lmul``     Register group size, RVV vlmul code: 0 = 1, 1 = 2, 2 = 4,
                         3 = 8, 5 = 1/8, 6 = 1/4, 7 = 1/2
127:121     reserved     Must be zero
=========== ============ ===================================================

Issue sends only legal words, which satisfy all of the following, with
EMUL = max(LMUL, 1) and VLEN = 16,384 bits:

- ``vl`` is at most VLEN x LMUL / EEW, and nf x EMUL is at most 8.
- The destination group, registers ``vd`` to ``vd + nf x EMUL - 1``, lies within v0 to v31.
- The index group, the registers that hold indices ``vstart`` to ``vl - 1``
  at ``iw`` bits each from ``vs2`` onwards, lies within v0 to v31.
- The index group does not overlap the destination group.
- ``lmul`` is not the reserved code 4.

The unit's behaviour for an illegal word is not specified.

Segment ``i`` (``vstart <= i < vl``) has the index ``index[i]``, the ``iw``-bit
field at bit ``i x iw`` of the index group starting at register ``vs2``, zero
extended to 64 bits. The segment is ``nf x EEW / 8`` bytes at address
``base + index[i]`` modulo 2^64. Field ``f`` of segment ``i`` (bytes
``f x EEW/8`` onwards) is written to element ``i`` of register
``vd + f x EMUL``, in which element ``i`` occupies bits ``i x EEW`` onwards of
the register group (so register ``vd + f x EMUL + (i x EEW) / 16384``).

An operation with ``vl <= vstart`` reads no index, sends no request, writes no
register and retires with ``retire_vl = vl``.

Issue port
----------

An operation word is taken when ``issue_valid`` and ``issue_ready`` are both
high. The unit holds up to four operations in its issue queue and eight in
its operation table. ``issue_ready`` is low while the issue queue is full and
while the core domain is in reset.

Operations are processed in issue order, and their index reads, cache
requests, register writes and retire reports keep that order between
operations. An operation's index reads start only after every older operation
in the unit whose destination group overlaps its index group has retired, so
the unit handles read-after-write dependences between its own operations.

An operation leaves the issue queue for the operation table when the table
has room and its index reads have started. Its reads start once every index
read of older operations has been queued for ``rf_rd_req_*`` and the
read-after-write interlock allows them. An operation with no segment needs
only the room.

Register file port
------------------

The unit reads index beats with ``rf_rd_req_*``. The register file answers on
``rf_rd_rsp_*`` in request order, with any latency. The unit requests a beat
only when its index queue has room for it, so ``rf_rd_rsp_ready`` is high
except while the core domain is in reset. A beat that arrives when no read is
outstanding is discarded.

Each register write is one 512-bit beat on ``rf_wr_*``. Only bytes whose
enable is set are written. A block of segments (see Write-back) produces
``nf`` write beats, one per field, in field order. Successive blocks can write
the same register beat (for example with EEW = 8, where one beat holds 64
elements): they produce separate write beats, in element order, with disjoint
byte enables.

L1 data cache port
------------------

Each segment is one request: ``l1_req_tag`` names the segment, ``l1_req_addr``
its first byte and ``l1_req_size`` its byte count (nf x EEW / 8). Requests
leave in element order within an operation and in issue order between
operations. The L1 may answer in any order. Its response carries the tag and
512 bits that hold exactly the requested bytes from byte 0. Bytes above
``l1_req_size`` are ignored. The L1 handles line and page crossings itself,
faults only on the requested bytes, and returns in ``l1_rsp_fault_offset`` the
offset of the first faulting byte, so the reported fault address lies in the
faulting page. Data of a faulting response is ignored.

Every request gets exactly one response. A response carries a tag that is
outstanding, and at most one response per outstanding tag. The response port
has no ready signal: the tag reserves the space for the data.

Tags are allocated in order from a ring of 64. An operation that has no
segment, or that is trimmed before its last element, takes one tag without a
request as its end marker, so the tags seen on ``l1_req_tag`` can skip
values. A tag is reused only after its response has arrived and it and every
older segment have been read out of the return buffer for the transposer, or
dropped. The register ``TAG_LIMIT`` bounds the number of tags in flight.

Once a tag is allocated, its request is held on the port until the L1 takes
it, even if the segment is squashed by a fault or a flush in the meantime. The
response of a squashed segment is discarded. At most two such requests leave
after the faulting response or the flush. Only segments that have no tag yet
are dropped unsent.

Faults
------

The oldest faulting segment of an operation, element ``e``, trims the
operation's vector length to ``e``:

- Segments older than ``e`` are written normally.
- Segment ``e`` and every younger segment of the operation are not written.
  Those without a tag are not requested. Those with a tag are discarded on
  return.
- The retire report carries ``retire_vl = e``, ``retire_fault = 1``,
  ``retire_fault_elem = e`` and ``retire_fault_addr`` = segment address plus
  ``l1_rsp_fault_offset``.

A fault that arrives after an older fault of the same operation replaces it.
A fault on a segment that is already younger than the recorded one is
ignored. A fault never affects another operation.

A fault on element ``vstart`` is a trap: the operation writes nothing and
retires with ``retire_vl = vstart``. From then on the unit writes no register
or sends a retire report for any younger operation until ``issue_flush``
arrives, because the core
restarts at the trapping operation and would otherwise read registers that a
younger operation has already overwritten. Younger operations keep reading
indices and sending requests in the meantime, except one that waits at the
read-after-write interlock on another younger operation.

Retire port
-----------

One report is sent per operation, in issue order, after the operation's last
register write has been taken by the register file and after the responses of
all its requests, squashed ones included, have arrived. The retire unit holds
up to two reports, one of them on the port. Fields that do not apply are zero:

============================ ==============================================
Case                         Report
============================ ==============================================
No fault                     ``retire_vl = vl``, ``retire_fault = 0``
Fault on element e > vstart  ``retire_vl = e``, fault fields as above
Fault on element vstart      ``retire_vl = vstart``, fault fields as above
``vl <= vstart``             ``retire_vl = vl``, ``retire_fault = 0``
============================ ==============================================

Flush
-----

``issue_flush`` is sampled in every core cycle. A cycle in which it is high
drops every operation that has not retired, including an operation word taken
in the same cycle. Because every output is registered, the flush takes
effect at the outputs one cycle late. A transfer that the unit presents in the
cycle in which ``issue_flush`` is high, or in the next cycle (on
``l1_req_*``, ``rf_rd_req_*``, ``rf_wr_*`` or ``retire_*``), is held until
taken, and a retire report so held counts as retired. A write beat so held
is written to its register although its operation never retires, and it is
written before any write of a later operation. The order between such a beat
and an index read of an operation issued after the flush is free. Requests
whose segment already holds a tag when a trim or a flush takes effect still
leave on ``l1_req_*``. Responses
and index beats that arrive later for dropped operations are discarded. A
fault that arrives in the cycle of a flush belongs to a dropped operation and
is not reported. After a flush the unit can take a new operation in the next
cycle, and the trap hold is released.

Write-back
----------

Segments are written back in element order, in blocks aligned to element
numbers. A block closes after an element whose number plus one is a multiple
of TRANSPOSE_DEPTH, after the element before the trimmed or full vector
length, and at the end of the operation. Every field chunk of a block then
lies in one beat of one register. A block of k segments produces nf write
beats, one per field. The sustained rate for full blocks is one segment a
cycle when nf is at most TRANSPOSE_DEPTH, and one half when nf is larger
(depth 4 with nf = 5 to 8).

Where requests meet
-------------------

====================================================== ==============================================
Case                                                   Outcome
====================================================== ==============================================
Two segments with the same address (duplicate indices) Two requests, each written to its own
                                                       element; the L1 may answer in either order
Successive blocks writing one register beat            Separate write beats in element order,
                                                       disjoint byte enables
Response for a squashed or flushed segment             Discarded; the tag is freed in order
Flush in the cycle of a fault                          The flush wins; the fault is not reported
                                                       (the fault counter still counts it)
Fault on a segment younger than a recorded fault       Ignored
AXI read and write of one register in one CSR cycle    The read returns the value before the write
Counter clear by write and a counted event             The write clears every event that the counter
                                                       would show up to five core cycles after the
                                                       CSR edge that takes its address and data (the
                                                       later of the two), and keeps every later one
Index beat with no read outstanding                    Discarded
Write to ``CONFIG`` or ``STATUS``                      Ignored, answered with OKAY
====================================================== ==============================================

Registers
---------

The AXI4-Lite port takes one write (address and data, in either order) and
one read at a time, and answers with OKAY, or with SLVERR for an address that
is not in the table (reads then return zero, writes are ignored). Addresses
are byte addresses of 32-bit registers, and bits 1:0 are ignored.

=========== ====================== ====== ======= =================================================
Offset      Name                   Access Reset   Description
=========== ====================== ====== ======= =================================================
0x000       ``CONFIG``             RO     \-      [7:0] TRANSPOSE_DEPTH, [15:8] tags (64), [23:16]
                                                  operation table entries (8)
0x004       ``TAG_LIMIT``          RW     0x3F    [5:0] most tags in flight minus one; written
                                                  when ``axil_wstrb[0]`` is set
0x008       ``STATUS``             RO     0       [0] busy (an operation in the unit, or a retire
                                                  report held over a flush), [1] trap hold, [5:2]
                                                  operations that have left the issue queue and
                                                  whose retire report has not yet entered the
                                                  retire unit
0x010       ``SEG_FAULT_COUNT``    RO/WC  0       Responses with ``l1_rsp_fault`` set
0x014       ``TRIM_COUNT``         RO/WC  0       Retire reports with a fault after ``vstart``
0x018       ``TRAP_COUNT``         RO/WC  0       Retire reports with a fault on ``vstart``
0x01C       ``FLUSH_COUNT``        RO/WC  0       Core cycles with ``issue_flush`` high
=========== ====================== ====== ======= =================================================

``STATUS`` follows the unit's state with at most one core cycle of delay. A
flush shows in ``STATUS`` one cycle late, as at the outputs. The counters are
32 bits wide, count on the core clock with one enable per event, so events in
consecutive core cycles are all counted, and wrap at 2^32. A counter shows an
event two core cycles after it (three for ``SEG_FAULT_COUNT`` and
``FLUSH_COUNT``, whose events pass the boundary register first). A write to a
counter clears it, whatever its value and strobes. ``TRIM_COUNT`` and
``TRAP_COUNT`` count when the retire report is taken, and a report taken in a
cycle in which ``rst_n`` is low may still be counted. A lower ``TAG_LIMIT``
takes effect for new allocations only.

Clocks and resets
-----------------

The CSR clock is ``clk`` gated by the unit's CSR clock gate. It rises at every
rising edge of ``clk`` that ends a core cycle in which ``csr_clk_en`` was high,
and never at two consecutive edges. The core's clock controller drives
``csr_clk_en`` high in alternate core cycles, and the AXI master outside runs
on the same phase. The AXI4-Lite port and ``csr_rst_n`` are sampled at CSR
clock edges.

Both resets are synchronous and active low, and are sampled by registers on
entry. A transfer on any port of the core domain in a cycle in which ``rst_n`` is
low is void.
From the third rising edge of ``clk`` at which ``rst_n`` is low, every valid
and ready output of the core domain is low. After ``rst_n`` is sampled high,
``issue_ready`` and ``rf_rd_rsp_ready`` rise within four core cycles.
``rst_n`` must stay low for at least four core cycles.

A core reset alone clears every operation, tag, queue and the trap hold. It
keeps ``TAG_LIMIT`` and the fault counters. The unit's own reset follows
``rst_n`` two core cycles late, so ``FLUSH_COUNT`` counts a cycle with
``issue_flush`` high in the first two cycles with ``rst_n`` low, and not in
the first two with ``rst_n`` high again. The L1 and the register file drop
this unit's outstanding requests in the same reset, so no response or index
beat arrives for a request sent before it.

A CSR reset alone returns ``TAG_LIMIT`` to its reset value, clears the fault
counters and idles the AXI port (every ready and valid output low from the third CSR
clock edge at which ``csr_rst_n`` is low), while operations continue. The counters are cleared within four core cycles after ``csr_rst_n`` is
sampled low.
