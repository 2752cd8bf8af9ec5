// Two-port register file macro wrapper

module vlsu_sram_2p #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic write_clk;
  logic read_clk;

  // Gate each port clock with its enable, because every macro clock edge costs energy
  vlsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  vlsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Select the macro for the organization
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rdata_out (rd_data),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .wdata_in  (wr_data),
      .waddr_in  (wr_addr),
      .wen_in    (wr_en),
      .wmask_in  ({WIDTH{1'b1}}),
      .rclk      (read_clk),
      .wclk      (write_clk)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rdata_out (rd_data),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .wdata_in  (wr_data),
      .waddr_in  (wr_addr),
      .wen_in    (wr_en),
      .wmask_in  ({WIDTH{1'b1}}),
      .rclk      (read_clk),
      .wclk      (write_clk)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rdata_out (rd_data),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .wdata_in  (wr_data),
      .waddr_in  (wr_addr),
      .wen_in    (wr_en),
      .wmask_in  ({WIDTH{1'b1}}),
      .rclk      (read_clk),
      .wclk      (write_clk)
    );
  end

endmodule
