// Tag tracker

module vlsu_tag_tracker
  import vlsu_pkg::*;
#(
  parameter int TRANSPOSE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_flush,
  output logic        flush,
  input  logic [TAG_WIDTH-1:0] tag_limit,

  input  logic        op_alloc_valid,
  input  op_entry_t   op_alloc_entry,
  output logic        op_table_full,
  output logic [NUM_SLOTS-1:0] op_live,
  output op_entry_t [NUM_SLOTS-1:0] op_table,
  output logic [SLOT_WIDTH:0] op_alloc_ptr,
  output logic [NUM_SLOTS-1:0] op_trimmed,

  output logic        tag_available,
  output logic [TAG_WIDTH-1:0] alloc_tag,
  input  logic        alloc_valid,
  input  logic        alloc_marker,
  input  logic        alloc_last,
  input  logic [SLOT_WIDTH-1:0] alloc_slot,
  input  logic [ELEM_WIDTH-1:0] alloc_elem,
  input  logic [ADDR_WIDTH-1:0] alloc_addr,

  input  logic        rsp_valid,
  input  logic [TAG_WIDTH-1:0] rsp_tag,
  input  logic        rsp_fault,
  input  logic [OFFSET_WIDTH-1:0] rsp_fault_offset,
  output logic [7:0]  rsp_bank_mask,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [TAG_WIDTH-1:0] drain_tag,
  output logic        drain_write,
  output logic [ELEM_WIDTH-1:0] drain_elem,
  output logic        drain_close,
  output logic        drain_last,
  output logic [REG_WIDTH-1:0] drain_vd,
  output logic [2:0]  drain_nf_m1,
  output logic [1:0]  drain_eew,
  output logic [2:0]  drain_lmul,
  output logic        op_drained,

  input  logic        op_retire,
  output logic        oldest_valid,
  output op_entry_t   oldest_entry,
  output logic        oldest_fault,
  output logic [ELEM_WIDTH-1:0] oldest_fault_elem,
  output logic [ADDR_WIDTH-1:0] oldest_fault_addr,

  output logic        status_trap_hold,
  output logic [SLOT_WIDTH:0] status_ops,
  output logic        event_seg_fault,
  output logic        event_flush
);

  localparam int PTR_WIDTH = TAG_WIDTH + 1;
  localparam int DEPTH_LOG2 = $clog2(TRANSPOSE_DEPTH);
  localparam int TABLE_WIDTH = 2 * 46;
  localparam int BANK_DEPTH = NUM_TAGS / 2;

  // Segment table entry, padded to two macros
  typedef struct packed {
    logic [TABLE_WIDTH-ADDR_WIDTH-ELEM_WIDTH-SLOT_WIDTH-1:0] pad;
    logic [SLOT_WIDTH-1:0] slot;
    logic [ELEM_WIDTH-1:0] elem;
    logic [ADDR_WIDTH-1:0] addr;
  } segment_entry_t;

  logic flush_q;

  // Operation table
  op_entry_t entry [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] live;
  logic [SLOT_WIDTH:0] alloc_ptr;
  logic [SLOT_WIDTH:0] retire_ptr;

  // Fault records
  logic [NUM_SLOTS-1:0] fault_valid;

  // Tag ring
  logic [PTR_WIDTH-1:0] head;
  logic [PTR_WIDTH-1:0] tail;
  logic [PTR_WIDTH-1:0] scan;
  logic [PTR_WIDTH-1:0] silent;
  logic [SLOT_WIDTH-1:0] tag_slot [NUM_TAGS];
  logic [NUM_TAGS-1:0] tag_last;
  logic [NUM_TAGS-1:0] tag_squash;
  logic [NUM_TAGS-1:0] tag_returned;
  logic available_q;

  // Trim of the previous cycle, for the tag allocated in it
  logic trim_q;
  logic [SLOT_WIDTH-1:0] trim_slot_q;
  logic alloc_q;
  logic [SLOT_WIDTH-1:0] alloc_slot_q;
  logic [TAG_WIDTH-1:0] alloc_tag_q;

  // Fault record read pipeline
  logic record_read_valid;
  logic [SLOT_WIDTH-1:0] record_read_slot;
  logic [OFFSET_WIDTH-1:0] record_read_offset;
  logic record_read_bank;
  logic record_write_valid;
  logic [SLOT_WIDTH-1:0] record_write_slot;
  logic [OFFSET_WIDTH-1:0] record_write_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  segment_entry_t record_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Drain
  logic out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic out_write;
  logic [ELEM_WIDTH-1:0] out_elem;
  logic out_close;
  logic out_last;
  logic [REG_WIDTH-1:0] out_vd;
  logic [2:0] out_nf_m1;
  logic [1:0] out_eew;
  logic [2:0] out_lmul;
  logic [SLOT_WIDTH-1:0] drain_slot;
  logic drain_new_op;
  logic [ELEM_WIDTH-1:0] drain_next_elem;
  logic first_squashed;
  logic load_first_squashed;
  logic trap_hold;

  logic [TAG_WIDTH-1:0] tail_tag;
  logic [SLOT_WIDTH-1:0] rsp_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  op_entry_t rsp_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rsp_squashed;
  logic accept;
  logic [NUM_TAGS-1:0] younger;
  logic [NUM_TAGS-1:0] squash_set;
  logic write_table;
  segment_entry_t table_wr_data;
  logic [1:0][TABLE_WIDTH-1:0] table_rd_data;

  logic [TAG_WIDTH-1:0] candidate;
  logic candidate_ready;
  logic silent_free;
  logic take;
  logic load;
  /* verilator lint_off UNUSEDSIGNAL */
  op_entry_t drain_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ELEM_WIDTH-1:0] load_elem;
  logic [VL_WIDTH-1:0] load_elem_next;
  logic load_write;
  logic load_last;
  logic load_close;
  logic [PTR_WIDTH-1:0] head_next;
  logic [PTR_WIDTH-1:0] tail_next;
  logic [PTR_WIDTH-1:0] in_flight_next;
  logic [SLOT_WIDTH-1:0] alloc_index;
  logic [SLOT_WIDTH-1:0] retire_index;

  // Register the flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= issue_flush;
    end
  end

  assign flush = flush_q;
  assign event_flush = flush_q;

  // Operation table
  assign alloc_index = alloc_ptr[SLOT_WIDTH-1:0];
  assign retire_index = retire_ptr[SLOT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      retire_ptr <= '0;
      live <= '0;
    end else if (flush_q) begin
      alloc_ptr <= '0;
      retire_ptr <= '0;
      live <= '0;
    end else begin
      if (op_alloc_valid) begin
        alloc_ptr <= alloc_ptr + (SLOT_WIDTH + 1)'(1);
        live[alloc_index] <= 1'b1;
      end
      if (op_retire) begin
        retire_ptr <= retire_ptr + (SLOT_WIDTH + 1)'(1);
        live[retire_index] <= 1'b0;
      end
    end
  end

  // Write the fault element and address over vl and base. The address unit has read both
  // before the first request, and the drain then closes the last block one entry early.
  always_ff @(posedge clk) begin
    if (op_alloc_valid) begin
      entry[alloc_index] <= op_alloc_entry;
    end
    // Icarus cannot assign a member of an unpacked array element, so base and vl, the two
    // top fields, are written as one part-select
    if (record_write_valid) begin
      entry[record_write_slot][$bits(op_entry_t)-1 -: ADDR_WIDTH + VL_WIDTH] <= {record_data.addr + ADDR_WIDTH'(record_write_offset), 1'b0, record_data.elem};
    end
  end

  assign op_table_full = (alloc_ptr[SLOT_WIDTH] != retire_ptr[SLOT_WIDTH]) && (alloc_index == retire_index);
  assign op_live = live;
  assign op_alloc_ptr = alloc_ptr;
  assign op_trimmed = fault_valid;
  assign status_ops = alloc_ptr - retire_ptr;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_table
    assign op_table[s] = entry[s];
  end

  // Look up the responding tag
  assign rsp_slot = tag_slot[rsp_tag];
  assign rsp_squashed = tag_squash[rsp_tag];
  assign rsp_entry = entry[rsp_slot];
  assign rsp_bank_mask = (rsp_valid && !rsp_squashed) ? bank_mask(rsp_entry.nf_m1, rsp_entry.eew) : 8'd0;
  assign event_seg_fault = rsp_valid && rsp_fault;

  // Trim in one cycle. A fault on a tag that is not squashed is older than the recorded one,
  // because every younger tag of the operation was squashed by that record.
  assign accept = rsp_valid && rsp_fault && !rsp_squashed && !flush_q;
  assign tail_tag = tail[TAG_WIDTH-1:0];

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic after_fault;
      logic before_tail;
      after_fault = (TAG_WIDTH'(t) > rsp_tag);
      before_tail = (TAG_WIDTH'(t) < tail_tag);
      if (rsp_tag < tail_tag) begin
        younger[t] = after_fault && before_tail;
      end else begin
        younger[t] = after_fault || before_tail;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      squash_set[t] = accept && younger[t] && (tag_slot[t] == rsp_slot);
    end
    if (rsp_valid && rsp_fault) begin
      squash_set[rsp_tag] = 1'b1;
    end
    // Catch the tag allocated in the trim cycle
    if (trim_q && alloc_q && (alloc_slot_q == trim_slot_q)) begin
      squash_set[alloc_tag_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= '0;
      trim_q <= 1'b0;
      alloc_q <= 1'b0;
    end else if (flush_q) begin
      fault_valid <= '0;
      trim_q <= 1'b0;
      alloc_q <= 1'b0;
    end else begin
      trim_q <= accept;
      alloc_q <= alloc_valid;
      if (op_alloc_valid) begin
        fault_valid[alloc_index] <= 1'b0;
      end
      if (accept) begin
        fault_valid[rsp_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    trim_slot_q <= rsp_slot;
    alloc_slot_q <= alloc_slot;
    alloc_tag_q <= tail_tag;
  end

  // Per-tag state
  always_ff @(posedge clk) begin
    if (flush_q) begin
      tag_squash <= '1;
    end else begin
      tag_squash <= tag_squash | squash_set;
    end
    if (alloc_valid) begin
      tag_slot[tail_tag] <= alloc_slot;
      tag_last[tail_tag] <= alloc_last;
      tag_squash[tail_tag] <= alloc_marker;
      tag_returned[tail_tag] <= alloc_marker;
    end
    if (rsp_valid) begin
      tag_returned[rsp_tag] <= 1'b1;
    end
  end

  // Write the segment table at allocation and read it for an accepted fault
  assign write_table = alloc_valid && !alloc_marker;
  assign table_wr_data.pad = '0;
  assign table_wr_data.slot = alloc_slot;
  assign table_wr_data.elem = alloc_elem;
  assign table_wr_data.addr = alloc_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      vlsu_sram_2p #(
        .DEPTH(BANK_DEPTH),
        .WIDTH(46)
      ) u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .wr_en(write_table && (tail_tag[TAG_WIDTH-1] == 1'(bank))),
        .wr_addr(tail_tag[TAG_WIDTH-2:0]),
        .wr_data(table_wr_data[46 * half +: 46]),
        .rd_en(accept && (rsp_tag[TAG_WIDTH-1] == 1'(bank))),
        .rd_addr(rsp_tag[TAG_WIDTH-2:0]),
        .rd_data(table_rd_data[bank][46 * half +: 46])
      );
    end
  end

  // Record the element and address two cycles after the trim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read_valid <= 1'b0;
      record_write_valid <= 1'b0;
    end else if (flush_q) begin
      record_read_valid <= 1'b0;
      record_write_valid <= 1'b0;
    end else begin
      record_read_valid <= accept;
      record_write_valid <= record_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record_read_slot <= rsp_slot;
      record_read_offset <= rsp_fault_offset;
      record_read_bank <= rsp_tag[TAG_WIDTH-1];
    end
    if (record_read_valid) begin
      record_write_slot <= record_read_slot;
      record_write_offset <= record_read_offset;
    end
    record_data <= segment_entry_t'(table_rd_data[record_read_bank]);
  end

  // Present entries in ring order
  assign candidate = scan[TAG_WIDTH-1:0];
  assign candidate_ready = (scan != tail) && tag_returned[candidate];
  assign silent_free = (silent != '0) && !out_valid && candidate_ready && !flush_q;
  assign take = out_valid && drain_ready && !flush_q;
  assign load = candidate_ready && (silent == '0) && !trap_hold && (!out_valid || take) && !flush_q;

  assign drain_entry = entry[drain_slot];
  assign load_elem = drain_new_op ? drain_entry.vstart : drain_next_elem;
  assign load_elem_next = {1'b0, load_elem} + VL_WIDTH'(1);
  assign load_write = !tag_squash[candidate];
  assign load_last = tag_last[candidate];

  // A faulting operation whose first entry is squashed faulted on vstart
  assign load_first_squashed = drain_new_op ? !load_write : first_squashed;

  // Close at an aligned block end or at the vector length
  always_comb begin
    load_close = (load_elem_next == drain_entry.vl);
    if (load_elem[DEPTH_LOG2-1:0] == {DEPTH_LOG2{1'b1}}) begin
      load_close = 1'b1;
    end
    load_close = load_close && load_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      drain_slot <= '0;
      drain_new_op <= 1'b1;
      trap_hold <= 1'b0;
    end else if (flush_q) begin
      out_valid <= 1'b0;
      drain_slot <= '0;
      drain_new_op <= 1'b1;
      trap_hold <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
      // Hold every younger operation after a trap until the flush
      if (load) begin
        drain_new_op <= load_last;
        if (load_last) begin
          drain_slot <= drain_slot + SLOT_WIDTH'(1);
          trap_hold <= fault_valid[drain_slot] && load_first_squashed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_tag <= candidate;
      out_write <= load_write;
      out_elem <= load_elem;
      out_close <= load_close;
      out_last <= load_last;
      out_vd <= drain_entry.vd;
      out_nf_m1 <= drain_entry.nf_m1;
      out_eew <= drain_entry.eew;
      out_lmul <= drain_entry.lmul;
      drain_next_elem <= load_elem_next[ELEM_WIDTH-1:0];
      first_squashed <= load_first_squashed;
    end
  end

  assign drain_valid = out_valid && !flush_q;
  assign drain_tag = out_tag;
  assign drain_write = out_write;
  assign drain_elem = out_elem;
  assign drain_close = out_close;
  assign drain_last = out_last;
  assign drain_vd = out_vd;
  assign drain_nf_m1 = out_nf_m1;
  assign drain_eew = out_eew;
  assign drain_lmul = out_lmul;
  assign op_drained = take && out_last;
  assign status_trap_hold = trap_hold;

  // Free a tag when its entry is taken, or when it returns after a flush
  assign head_next = head + PTR_WIDTH'(take || silent_free);
  assign tail_next = tail + PTR_WIDTH'(alloc_valid);
  assign in_flight_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      scan <= '0;
      silent <= '0;
      available_q <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      available_q <= (in_flight_next <= {1'b0, tag_limit});
      if (flush_q) begin
        scan <= head;
        silent <= tail - head;
      end else begin
        if (load || silent_free) begin
          scan <= scan + PTR_WIDTH'(1);
        end
        if (silent_free) begin
          silent <= silent - PTR_WIDTH'(1);
        end
      end
    end
  end

  assign tag_available = available_q;
  assign alloc_tag = tail_tag;

  // Give the oldest operation to the retire unit
  assign oldest_valid = (alloc_ptr != retire_ptr);
  assign oldest_entry = entry[retire_index];
  assign oldest_fault = fault_valid[retire_index];
  assign oldest_fault_elem = oldest_entry.vl[ELEM_WIDTH-1:0];
  assign oldest_fault_addr = oldest_entry.base;

  // Check the record read pipeline against the table
  always_ff @(posedge clk) begin
    if (rst_n && record_write_valid) begin
      assert (record_data.slot == record_write_slot);
    end
    if (rst_n && op_retire) begin
      assert (!(record_read_valid && (record_read_slot == retire_index)));
      assert (!(record_write_valid && (record_write_slot == retire_index)));
    end
  end

endmodule
