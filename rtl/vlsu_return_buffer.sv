// Segment return buffer

module vlsu_return_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         l1_rsp_valid,
  input  logic [5:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data,
  input  logic         l1_rsp_fault,
  input  logic [5:0]   l1_rsp_fault_offset,

  output logic         rsp_valid,
  output logic [5:0]   rsp_tag,
  output logic         rsp_fault,
  output logic [5:0]   rsp_fault_offset,
  input  logic [7:0]   rsp_bank_mask,

  input  logic         flush,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [5:0]   drain_tag,
  input  logic         drain_write,
  input  logic [13:0]  drain_elem,
  input  logic         drain_close,
  input  logic         drain_last,
  input  logic [4:0]   drain_vd,
  input  logic [2:0]   drain_nf_m1,
  input  logic [1:0]   drain_eew,
  input  logic [2:0]   drain_lmul,

  output logic         seg_valid,
  output logic [511:0] seg_data,
  output logic         seg_write,
  output logic [13:0]  seg_elem,
  output logic         seg_close,
  output logic         seg_last,
  output logic [4:0]   seg_vd,
  output logic [2:0]   seg_nf_m1,
  output logic [1:0]   seg_eew,
  output logic [2:0]   seg_lmul,
  input  logic         seg_ready
);

  // Drain entry fields that travel with the data
  typedef struct packed {
    logic        write;
    logic [13:0] elem;
    logic        close;
    logic        last;
    logic [4:0]  vd;
    logic [2:0]  nf_m1;
    logic [1:0]  eew;
    logic [2:0]  lmul;
  } entry_t;

  // Register the L1 response on entry
  logic         rsp_valid_q;
  logic [5:0]   rsp_tag_q;
  logic [511:0] rsp_data_q;
  logic         rsp_fault_q;
  logic [5:0]   rsp_fault_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= l1_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= l1_rsp_tag;
    rsp_data_q <= l1_rsp_data;
    rsp_fault_q <= l1_rsp_fault;
    rsp_fault_offset_q <= l1_rsp_fault_offset;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_fault = rsp_fault_q;
  assign rsp_fault_offset = rsp_fault_offset_q;

  // Read stage, whose data waits at the macro outputs, then the read register
  logic         read_valid_q;
  entry_t       read_entry_q;
  logic         seg_valid_q;
  entry_t       seg_entry_q;
  logic [511:0] seg_data_q;
  logic         seg_advance;
  logic         read_advance;
  logic         drain_take;
  entry_t       drain_entry;

  assign seg_advance = ~seg_valid_q | seg_ready;
  assign read_advance = ~read_valid_q | seg_advance;
  assign drain_ready = read_advance;
  assign drain_take = drain_valid & read_advance;

  assign drain_entry.write = drain_write;
  assign drain_entry.elem = drain_elem;
  assign drain_entry.close = drain_close;
  assign drain_entry.last = drain_last;
  assign drain_entry.vd = drain_vd;
  assign drain_entry.nf_m1 = drain_nf_m1;
  assign drain_entry.eew = drain_eew;
  assign drain_entry.lmul = drain_lmul;

  // Write the used banks of a good response and read those of a taken segment
  logic [7:0]   write_bank;
  logic [7:0]   read_bank;
  logic [511:0] read_data;

  assign write_bank = {8{rsp_valid_q & ~rsp_fault_q}} & rsp_bank_mask;
  assign read_bank = {8{drain_take & drain_write}} & vlsu_pkg::bank_mask(drain_nf_m1, drain_eew);

  for (genvar k = 0; k < 8; k++) begin : g_bank
    vlsu_sram_2p #(
      .DEPTH (64),
      .WIDTH (64)
    ) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (write_bank[k]),
      .wr_addr (rsp_tag_q),
      .wr_data (rsp_data_q[64*k +: 64]),
      .rd_en   (read_bank[k]),
      .rd_addr (drain_tag),
      .rd_data (read_data[64*k +: 64])
    );
  end

  // Advance the read and segment stages
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid_q <= 1'b0;
      seg_valid_q <= 1'b0;
    end else begin
      if (read_advance) begin
        read_valid_q <= drain_valid;
      end
      if (seg_advance) begin
        seg_valid_q <= read_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      read_entry_q <= drain_entry;
    end
    if (seg_advance && read_valid_q) begin
      seg_entry_q <= read_entry_q;
    end
    if (seg_advance && read_valid_q && read_entry_q.write) begin
      seg_data_q <= read_data;
    end
  end

  assign seg_valid = seg_valid_q;
  assign seg_data = seg_data_q;
  assign seg_write = seg_entry_q.write;
  assign seg_elem = seg_entry_q.elem;
  assign seg_close = seg_entry_q.close;
  assign seg_last = seg_entry_q.last;
  assign seg_vd = seg_entry_q.vd;
  assign seg_nf_m1 = seg_entry_q.nf_m1;
  assign seg_eew = seg_entry_q.eew;
  assign seg_lmul = seg_entry_q.lmul;

endmodule
