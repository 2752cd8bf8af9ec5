// Bianca-VLSU top

module bianca_vlsu
  import vlsu_pkg::*;
#(
  parameter int TRANSPOSE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,
  input  logic         csr_clk_en,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [127:0] issue_op,
  input  logic         issue_flush,
  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [7:0]   retire_id,
  output logic [14:0]  retire_vl,
  output logic         retire_fault,
  output logic [13:0]  retire_fault_elem,
  output logic [63:0]  retire_fault_addr,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         rf_rd_req_valid,
  input  logic         rf_rd_req_ready,
  output logic [4:0]   rf_rd_req_reg,
  output logic [5:0]   rf_rd_req_beat,
  input  logic         rf_rd_rsp_valid,
  output logic         rf_rd_rsp_ready,
  input  logic [255:0] rf_rd_rsp_data,
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [4:0]   rf_wr_reg,
  output logic [4:0]   rf_wr_beat,
  output logic [63:0]  rf_wr_be,
  output logic [511:0] rf_wr_data,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [5:0]   l1_req_tag,
  output logic [63:0]  l1_req_addr,
  output logic [6:0]   l1_req_size,
  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data,
  input  logic         l1_rsp_fault,
  input  logic [5:0]   l1_rsp_fault_offset
);

  // Reset copies, one per unit
  localparam int RESET_ISSUE = 0;
  localparam int RESET_FETCH = 1;
  localparam int RESET_INDEX = 2;
  localparam int RESET_ADDRESS = 3;
  localparam int RESET_TAGS = 4;
  localparam int RESET_RETURN = 5;
  localparam int RESET_TRANSPOSE = 6;
  localparam int RESET_PACK = 7;
  localparam int RESET_RETIRE = 8;
  localparam int RESET_CSR = 9;
  localparam int NUM_RESETS = 10;

  logic [NUM_RESETS-1:0] core_rst_n;
  logic csr_clk;
  logic csr_domain_rst_n;
  logic csr_core_rst_n;

  logic flush;

  logic head_valid;
  op_info_t head_info;
  logic head_pop;
  logic issue_busy;

  logic op_table_full;
  logic [NUM_SLOTS-1:0] op_live;
  op_entry_t [NUM_SLOTS-1:0] op_table;
  logic [SLOT_WIDTH:0] op_alloc_ptr;
  logic [NUM_SLOTS-1:0] op_trimmed;
  logic op_alloc_valid;
  op_entry_t op_alloc_entry;

  logic read_space;
  logic read_taken;
  logic read_taken_stale;
  logic index_valid;
  logic [INDEX_BEAT_WIDTH-1:0] index_data;
  logic index_pop;

  logic tag_available;
  logic [TAG_WIDTH-1:0] alloc_tag;
  logic alloc_valid;
  logic alloc_marker;
  logic alloc_last;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic [ELEM_WIDTH-1:0] alloc_elem;
  logic [ADDR_WIDTH-1:0] alloc_addr;

  logic rsp_valid;
  logic [TAG_WIDTH-1:0] rsp_tag;
  logic rsp_fault;
  logic [OFFSET_WIDTH-1:0] rsp_fault_offset;
  logic [7:0] rsp_bank_mask;

  logic drain_valid;
  logic drain_ready;
  logic [TAG_WIDTH-1:0] drain_tag;
  logic drain_write;
  logic [ELEM_WIDTH-1:0] drain_elem;
  logic drain_close;
  logic drain_last;
  logic [REG_WIDTH-1:0] drain_vd;
  logic [2:0] drain_nf_m1;
  logic [1:0] drain_eew;
  logic [2:0] drain_lmul;
  logic op_drained;

  logic seg_valid;
  logic [511:0] seg_data;
  logic seg_write;
  logic [ELEM_WIDTH-1:0] seg_elem;
  logic seg_close;
  logic seg_last;
  logic [REG_WIDTH-1:0] seg_vd;
  logic [2:0] seg_nf_m1;
  logic [1:0] seg_eew;
  logic [2:0] seg_lmul;
  logic seg_ready;

  logic chunk_valid;
  logic chunk_ready;
  logic [511:0] chunk_data;
  logic [TRANSPOSE_DEPTH-1:0] chunk_rows;
  logic [ELEM_WIDTH-1:0] chunk_first_elem;
  logic [2:0] chunk_field;
  logic [REG_WIDTH-1:0] chunk_vd;
  logic [1:0] chunk_eew;
  logic [2:0] chunk_lmul;
  logic chunk_done;
  logic done_valid;

  logic op_retire;
  logic oldest_valid;
  op_entry_t oldest_entry;
  logic oldest_fault;
  logic [ELEM_WIDTH-1:0] oldest_fault_elem;
  logic [ADDR_WIDTH-1:0] oldest_fault_addr;
  logic [1:0] report_live;
  logic [1:0][REG_WIDTH-1:0] report_dest_first;
  logic [1:0][REG_WIDTH-1:0] report_dest_last;
  logic retire_busy;

  logic [TAG_WIDTH-1:0] tag_limit;
  logic status_busy;
  logic status_trap_hold;
  logic [3:0] status_ops;
  logic event_seg_fault;
  logic event_trim;
  logic event_trap;
  logic event_flush;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clocks and resets
  vlsu_clock_reset #(
    .NUM_CORE_RESETS(NUM_RESETS)
  ) u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_clk_en(csr_clk_en),
    .scan_en(scan_en),
    .csr_clk(csr_clk),
    .core_rst_n(core_rst_n),
    .csr_domain_rst_n(csr_domain_rst_n),
    .csr_core_rst_n(csr_core_rst_n)
  );

  // Issue
  vlsu_issue_queue u_issue_queue (
    .clk(clk),
    .rst_n(core_rst_n[RESET_ISSUE]),
    .flush(flush),
    .issue_flush(issue_flush),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_op(issue_op),
    .head_valid(head_valid),
    .head_info(head_info),
    .head_pop(head_pop),
    .busy(issue_busy)
  );

  // Index reads
  vlsu_index_fetch u_index_fetch (
    .clk(clk),
    .rst_n(core_rst_n[RESET_FETCH]),
    .flush(flush),
    .head_valid(head_valid),
    .head_info(head_info),
    .head_pop(head_pop),
    .op_table_full(op_table_full),
    .op_live(op_live),
    .op_table(op_table),
    .report_live(report_live),
    .report_dest_first(report_dest_first),
    .report_dest_last(report_dest_last),
    .op_alloc_valid(op_alloc_valid),
    .op_alloc_entry(op_alloc_entry),
    .read_space(read_space),
    .read_taken(read_taken),
    .read_taken_stale(read_taken_stale),
    .rf_rd_req_valid(rf_rd_req_valid),
    .rf_rd_req_ready(rf_rd_req_ready),
    .rf_rd_req_reg(rf_rd_req_reg),
    .rf_rd_req_beat(rf_rd_req_beat)
  );

  vlsu_index_queue u_index_queue (
    .clk(clk),
    .rst_n(core_rst_n[RESET_INDEX]),
    .scan_en(scan_en),
    .flush(flush),
    .rf_rd_rsp_valid(rf_rd_rsp_valid),
    .rf_rd_rsp_ready(rf_rd_rsp_ready),
    .rf_rd_rsp_data(rf_rd_rsp_data),
    .read_taken(read_taken),
    .read_taken_stale(read_taken_stale),
    .read_space(read_space),
    .head_valid(index_valid),
    .head_data(index_data),
    .head_pop(index_pop)
  );

  // Requests
  vlsu_address_unit u_address_unit (
    .clk(clk),
    .rst_n(core_rst_n[RESET_ADDRESS]),
    .flush(flush),
    .op_alloc_ptr(op_alloc_ptr),
    .op_table(op_table),
    .op_trimmed(op_trimmed),
    .head_valid(index_valid),
    .head_data(index_data),
    .head_pop(index_pop),
    .tag_available(tag_available),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_marker(alloc_marker),
    .alloc_last(alloc_last),
    .alloc_slot(alloc_slot),
    .alloc_elem(alloc_elem),
    .alloc_addr(alloc_addr),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_tag(l1_req_tag),
    .l1_req_addr(l1_req_addr),
    .l1_req_size(l1_req_size)
  );

  // Tags, operations and faults
  vlsu_tag_tracker #(
    .TRANSPOSE_DEPTH(TRANSPOSE_DEPTH)
  ) u_tag_tracker (
    .clk(clk),
    .rst_n(core_rst_n[RESET_TAGS]),
    .scan_en(scan_en),
    .issue_flush(issue_flush),
    .flush(flush),
    .tag_limit(tag_limit),
    .op_alloc_valid(op_alloc_valid),
    .op_alloc_entry(op_alloc_entry),
    .op_table_full(op_table_full),
    .op_live(op_live),
    .op_table(op_table),
    .op_alloc_ptr(op_alloc_ptr),
    .op_trimmed(op_trimmed),
    .tag_available(tag_available),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_marker(alloc_marker),
    .alloc_last(alloc_last),
    .alloc_slot(alloc_slot),
    .alloc_elem(alloc_elem),
    .alloc_addr(alloc_addr),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_fault(rsp_fault),
    .rsp_fault_offset(rsp_fault_offset),
    .rsp_bank_mask(rsp_bank_mask),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_tag(drain_tag),
    .drain_write(drain_write),
    .drain_elem(drain_elem),
    .drain_close(drain_close),
    .drain_last(drain_last),
    .drain_vd(drain_vd),
    .drain_nf_m1(drain_nf_m1),
    .drain_eew(drain_eew),
    .drain_lmul(drain_lmul),
    .op_drained(op_drained),
    .op_retire(op_retire),
    .oldest_valid(oldest_valid),
    .oldest_entry(oldest_entry),
    .oldest_fault(oldest_fault),
    .oldest_fault_elem(oldest_fault_elem),
    .oldest_fault_addr(oldest_fault_addr),
    .status_trap_hold(status_trap_hold),
    .status_ops(status_ops),
    .event_seg_fault(event_seg_fault),
    .event_flush(event_flush)
  );

  // Responses and write-back
  vlsu_return_buffer u_return_buffer (
    .clk(clk),
    .rst_n(core_rst_n[RESET_RETURN]),
    .scan_en(scan_en),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_fault(l1_rsp_fault),
    .l1_rsp_fault_offset(l1_rsp_fault_offset),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_fault(rsp_fault),
    .rsp_fault_offset(rsp_fault_offset),
    .rsp_bank_mask(rsp_bank_mask),
    .flush(flush),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_tag(drain_tag),
    .drain_write(drain_write),
    .drain_elem(drain_elem),
    .drain_close(drain_close),
    .drain_last(drain_last),
    .drain_vd(drain_vd),
    .drain_nf_m1(drain_nf_m1),
    .drain_eew(drain_eew),
    .drain_lmul(drain_lmul),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_write(seg_write),
    .seg_elem(seg_elem),
    .seg_close(seg_close),
    .seg_last(seg_last),
    .seg_vd(seg_vd),
    .seg_nf_m1(seg_nf_m1),
    .seg_eew(seg_eew),
    .seg_lmul(seg_lmul),
    .seg_ready(seg_ready)
  );

  vlsu_transposer #(
    .TRANSPOSE_DEPTH(TRANSPOSE_DEPTH)
  ) u_transposer (
    .clk(clk),
    .rst_n(core_rst_n[RESET_TRANSPOSE]),
    .flush(flush),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_write(seg_write),
    .seg_elem(seg_elem),
    .seg_close(seg_close),
    .seg_last(seg_last),
    .seg_vd(seg_vd),
    .seg_nf_m1(seg_nf_m1),
    .seg_eew(seg_eew),
    .seg_lmul(seg_lmul),
    .seg_ready(seg_ready),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_rows(chunk_rows),
    .chunk_first_elem(chunk_first_elem),
    .chunk_field(chunk_field),
    .chunk_vd(chunk_vd),
    .chunk_eew(chunk_eew),
    .chunk_lmul(chunk_lmul),
    .chunk_done(chunk_done)
  );

  vlsu_write_packer #(
    .TRANSPOSE_DEPTH(TRANSPOSE_DEPTH)
  ) u_write_packer (
    .clk(clk),
    .rst_n(core_rst_n[RESET_PACK]),
    .flush(flush),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_rows(chunk_rows),
    .chunk_first_elem(chunk_first_elem),
    .chunk_field(chunk_field),
    .chunk_vd(chunk_vd),
    .chunk_eew(chunk_eew),
    .chunk_lmul(chunk_lmul),
    .chunk_done(chunk_done),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_ready(rf_wr_ready),
    .rf_wr_reg(rf_wr_reg),
    .rf_wr_beat(rf_wr_beat),
    .rf_wr_be(rf_wr_be),
    .rf_wr_data(rf_wr_data),
    .done_valid(done_valid)
  );

  // Retire
  vlsu_retire u_retire (
    .clk(clk),
    .rst_n(core_rst_n[RESET_RETIRE]),
    .flush(flush),
    .issue_flush(issue_flush),
    .op_drained(op_drained),
    .done_valid(done_valid),
    .oldest_valid(oldest_valid),
    .oldest_entry(oldest_entry),
    .oldest_fault(oldest_fault),
    .oldest_fault_elem(oldest_fault_elem),
    .oldest_fault_addr(oldest_fault_addr),
    .op_retire(op_retire),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_id(retire_id),
    .retire_vl(retire_vl),
    .retire_fault(retire_fault),
    .retire_fault_elem(retire_fault_elem),
    .retire_fault_addr(retire_fault_addr),
    .report_live(report_live),
    .report_dest_first(report_dest_first),
    .report_dest_last(report_dest_last),
    .event_trim(event_trim),
    .event_trap(event_trap),
    .busy(retire_busy)
  );

  // Registers
  assign status_busy = issue_busy || (status_ops != '0) || retire_busy;

  vlsu_csr #(
    .TRANSPOSE_DEPTH(TRANSPOSE_DEPTH)
  ) u_csr (
    .clk(clk),
    .csr_clk(csr_clk),
    .core_rst_n(core_rst_n[RESET_CSR]),
    .csr_domain_rst_n(csr_domain_rst_n),
    .csr_core_rst_n(csr_core_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .tag_limit(tag_limit),
    .status_busy(status_busy),
    .status_trap_hold(status_trap_hold),
    .status_ops(status_ops),
    .event_seg_fault(event_seg_fault),
    .event_trim(event_trim),
    .event_trap(event_trap),
    .event_flush(event_flush)
  );

endmodule
