// Index queue

module vlsu_index_queue
  import vlsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         rf_rd_rsp_valid,
  output logic         rf_rd_rsp_ready,
  input  logic [INDEX_BEAT_WIDTH-1:0] rf_rd_rsp_data,

  input  logic         read_taken,
  input  logic         read_taken_stale,
  output logic         read_space,

  output logic         head_valid,
  output logic [INDEX_BEAT_WIDTH-1:0] head_data,
  input  logic         head_pop
);

  localparam int PTR_WIDTH = $clog2(INDEX_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = PTR_WIDTH + 1;
  localparam int MACROS = INDEX_BEAT_WIDTH / 64;

  logic ready_q;
  logic rsp_valid;
  logic [INDEX_BEAT_WIDTH-1:0] rsp_data;

  logic [COUNT_WIDTH-1:0] live;
  logic [COUNT_WIDTH-1:0] stale;
  logic [COUNT_WIDTH-1:0] live_next;
  logic [COUNT_WIDTH-1:0] stale_next;

  logic [PTR_WIDTH-1:0] wr_ptr;
  logic [PTR_WIDTH-1:0] rd_ptr;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] stored_next;
  logic [COUNT_WIDTH-1:0] held;
  logic read_busy;
  logic buffer_valid;
  logic [INDEX_BEAT_WIDTH-1:0] buffer_data;
  logic head_valid_q;
  logic [INDEX_BEAT_WIDTH-1:0] head_data_q;
  logic [INDEX_BEAT_WIDTH-1:0] sram_rd_data;

  logic discard;
  logic keep;
  logic bypass;
  logic sram_wr;
  logic sram_rd;
  logic head_free;
  logic head_load;
  logic pop;

  // Register the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      rsp_valid <= rf_rd_rsp_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= rf_rd_rsp_data;
  end

  assign rf_rd_rsp_ready = ready_q;

  // Drop beats of flushed reads, then beats with no read outstanding
  assign discard = rsp_valid && (stale != '0);
  assign keep = rsp_valid && (stale == '0) && (live != '0);

  always_comb begin
    live_next = live + COUNT_WIDTH'(read_taken && !read_taken_stale) - COUNT_WIDTH'(keep);
    stale_next = stale + COUNT_WIDTH'(read_taken && read_taken_stale) - COUNT_WIDTH'(discard);
    if (flush) begin
      stale_next = stale + live + COUNT_WIDTH'(read_taken) - COUNT_WIDTH'(keep) - COUNT_WIDTH'(discard);
      live_next = '0;
    end
  end

  // Move beats through macros, read buffer and head register
  assign pop = head_pop && head_valid_q;
  assign head_free = !head_valid_q || pop;
  assign bypass = keep && (stored == '0) && !read_busy && !buffer_valid && !head_valid_q;
  assign sram_wr = keep && !bypass && !flush;
  assign sram_rd = (stored != '0) && !read_busy && !(buffer_valid && head_valid_q) && !flush;
  assign head_load = head_free && (buffer_valid || bypass);

  always_comb begin
    stored_next = stored + COUNT_WIDTH'(sram_wr) - COUNT_WIDTH'(sram_rd);
    if (flush) begin
      stored_next = '0;
    end
  end

  // Count beats requested or held, from registers only. The count misses this cycle's take and
  // keeps beats that leave this cycle, so it is at most one beat low.
  always_comb begin
    held = live + stale + stored + COUNT_WIDTH'(read_busy) + COUNT_WIDTH'(buffer_valid) + COUNT_WIDTH'(head_valid_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      stale <= '0;
      stored <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
      read_busy <= 1'b0;
      buffer_valid <= 1'b0;
      head_valid_q <= 1'b0;
      read_space <= 1'b0;
    end else begin
      live <= live_next;
      stale <= stale_next;
      stored <= stored_next;
      read_busy <= sram_rd;
      // Leave room for two buffered requests and one taken this cycle
      read_space <= held < COUNT_WIDTH'(INDEX_QUEUE_DEPTH - 3);
      if (flush) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        buffer_valid <= 1'b0;
        head_valid_q <= 1'b0;
      end else begin
        if (sram_wr) begin
          wr_ptr <= wr_ptr + PTR_WIDTH'(1);
        end
        if (sram_rd) begin
          rd_ptr <= rd_ptr + PTR_WIDTH'(1);
        end
        buffer_valid <= read_busy || (buffer_valid && !head_load);
        head_valid_q <= head_load || (head_valid_q && !pop);
      end
    end
  end

  // Register the macro output every cycle. It holds between reads, and no read is issued while
  // the read buffer must keep its beat.
  always_ff @(posedge clk) begin
    buffer_data <= sram_rd_data;
    if (head_load) begin
      head_data_q <= buffer_valid ? buffer_data : rsp_data;
    end
  end

  // Four 128x64 macros side by side
  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    vlsu_sram_2p #(
      .DEPTH(INDEX_QUEUE_DEPTH),
      .WIDTH(64)
    ) u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .wr_en(sram_wr),
      .wr_addr(wr_ptr),
      .wr_data(rsp_data[64 * m +: 64]),
      .rd_en(sram_rd),
      .rd_addr(rd_ptr),
      .rd_data(sram_rd_data[64 * m +: 64])
    );
  end

  assign head_valid = head_valid_q;
  assign head_data = head_data_q;

endmodule
