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

===================== =====================================================================
Module                Function
===================== =====================================================================
``vlsu_issue_queue``  Boundary register on ``issue_*``, four-entry queue of operation words
``vlsu_index_fetch``  Requests index beats, with credit from the index queue, and the
                      read-after-write interlock against older operations
``vlsu_index_queue``  Boundary register on ``rf_rd_rsp_*``, 128 x 256-bit FIFO in four
                      128x64 macros, bypass register when empty
``vlsu_address_unit`` Selects one index a cycle, adds the base, allocates a tag, writes
                      the segment table and drives the ``l1_req_*`` boundary register
``vlsu_tag_tracker``  Tag ring, operation table (8), per-tag returned and squash bits,
                      segment table (four 32x46 macros), fault-trim loop, in-order drain
``vlsu_return_buffer`` Boundary register on ``l1_rsp_*``, eight 64x64 macros, one per
                      64-bit field slot, addressed by tag
``vlsu_transposer``   Two block buffers of TRANSPOSE_DEPTH segments; emits one field of
                      a block per cycle
``vlsu_write_packer`` Register, beat, byte offset and byte enables of each field chunk;
                      ``rf_wr_*`` boundary register
``vlsu_retire``       In-order retire reports, ``retire_*`` boundary register
``vlsu_csr``          AXI4-Lite slave on the CSR clock, ``TAG_LIMIT``, fault counters
                      counting on ``clk``
``vlsu_clock_reset``  CSR clock gate, reset entry registers and reset register tree
``vlsu_sram_2p``      Wrapper of one two-port macro, with a clock gate on each port clock
``vlsu_clock_gate``   Wrapper of the ASAP7 integrated clock gate, test enable on ``scan_en``
===================== =====================================================================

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
banks at ``drain_tag``, and the data reaches the transposer in the next cycle,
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
unit in the next cycle. The transposer and write packer then drop every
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
