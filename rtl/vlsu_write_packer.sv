// Register file write packer

module vlsu_write_packer #(
  parameter int TRANSPOSE_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  input  logic                       chunk_valid,
  output logic                       chunk_ready,
  input  logic [511:0]               chunk_data,
  input  logic [TRANSPOSE_DEPTH-1:0] chunk_rows,
  input  logic [13:0]                chunk_first_elem,
  input  logic [2:0]                 chunk_field,
  input  logic [4:0]                 chunk_vd,
  input  logic [1:0]                 chunk_eew,
  input  logic [2:0]                 chunk_lmul,
  input  logic                       chunk_done,

  output logic                       rf_wr_valid,
  input  logic                       rf_wr_ready,
  output logic [4:0]                 rf_wr_reg,
  output logic [4:0]                 rf_wr_beat,
  output logic [63:0]                rf_wr_be,
  output logic [511:0]               rf_wr_data,

  output logic                       done_valid
);

  localparam int DEPTH_LOG2 = $clog2(TRANSPOSE_DEPTH);

  // One pending write beat, or a done marker with no data
  typedef struct packed {
    logic         write;
    logic         marker;
    logic         done;
    logic [4:0]   register_number;
    logic [4:0]   beat;
    logic [63:0]  enable;
    logic [511:0] data;
  } beat_t;

  // Locate the chunk in the register group
  logic [15:0] bit_scaled;
  logic [4:0]  field_offset;
  logic [4:0]  register_offset;
  logic [5:0]  byte_offset;

  assign bit_scaled = {2'b00, chunk_first_elem} << chunk_eew;
  assign field_offset = {2'b00, chunk_field} << vlsu_pkg::emul_log2(chunk_lmul);
  assign register_offset = bit_scaled[15:11];
  assign byte_offset = bit_scaled[5:0];

  // Repeat the chunk across the beat and enable only its own bytes
  logic [511:0] spread_data;
  logic [63:0]  spread_enable;

  always_comb begin
    spread_data = '0;
    spread_enable = '0;
    for (int c = 0; c < 4; c++) begin
      if (chunk_eew == 2'(c)) begin
        for (int p = 0; p < 512; p++) begin
          spread_data[p] = chunk_data[p % (TRANSPOSE_DEPTH * (8 << c))];
        end
        for (int b = 0; b < 64; b++) begin
          spread_enable[b] = chunk_rows[(b % (TRANSPOSE_DEPTH << c)) >> c]
                             & ((6'(b) >> (DEPTH_LOG2 + c)) == (byte_offset >> (DEPTH_LOG2 + c)));
        end
      end
    end
  end

  beat_t incoming;

  assign incoming.write = (chunk_rows != '0);
  assign incoming.marker = (chunk_rows == '0);
  assign incoming.done = chunk_done;
  assign incoming.register_number = chunk_vd + field_offset + register_offset;
  assign incoming.beat = bit_scaled[10:6];
  assign incoming.enable = spread_enable;
  assign incoming.data = spread_data;

  // Output register with a skid entry, so that chunk_ready comes from a flop
  beat_t out_q;
  beat_t skid_q;
  logic  skid_valid_q;
  logic  out_free;
  logic  chunk_take;

  assign chunk_ready = ~skid_valid_q;
  assign chunk_take = chunk_valid & ~skid_valid_q;
  assign out_free = ~out_q.write | rf_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q.write <= 1'b0;
      out_q.marker <= 1'b0;
      out_q.done <= 1'b0;
      out_q.register_number <= 5'd0;
      out_q.beat <= 5'd0;
      out_q.enable <= 64'd0;
      skid_valid_q <= 1'b0;
    end else if (flush) begin
      out_q.write <= out_q.write & ~rf_wr_ready;
      out_q.marker <= 1'b0;
      out_q.done <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_q <= skid_q;
        skid_valid_q <= 1'b0;
      end else if (chunk_take) begin
        out_q <= incoming;
      end else begin
        out_q.write <= 1'b0;
        out_q.marker <= 1'b0;
        out_q.done <= 1'b0;
      end
    end else if (chunk_take) begin
      skid_q <= incoming;
      skid_valid_q <= 1'b1;
    end
  end

  assign rf_wr_valid = out_q.write;
  assign rf_wr_reg = out_q.register_number;
  assign rf_wr_beat = out_q.beat;
  assign rf_wr_be = out_q.enable;
  assign rf_wr_data = out_q.data;

  // Signal the operation's end once its last beat has been taken
  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_q <= 1'b0;
    end else begin
      done_q <= out_q.done & (out_q.marker | (out_q.write & rf_wr_ready));
    end
  end

  assign done_valid = done_q;

endmodule
