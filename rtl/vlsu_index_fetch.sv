// Index fetch

module vlsu_index_fetch
  import vlsu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  input  logic       head_valid,
  input  op_info_t   head_info,
  output logic       head_pop,

  input  logic       op_table_full,
  input  logic [NUM_SLOTS-1:0] op_live,
  input  op_entry_t [NUM_SLOTS-1:0] op_table,
  input  logic [1:0] report_live,
  input  logic [1:0][REG_WIDTH-1:0] report_dest_first,
  input  logic [1:0][REG_WIDTH-1:0] report_dest_last,
  output logic       op_alloc_valid,
  output op_entry_t  op_alloc_entry,

  input  logic       read_space,
  output logic       read_taken,
  output logic       read_taken_stale,

  output logic       rf_rd_req_valid,
  input  logic       rf_rd_req_ready,
  output logic [REG_WIDTH-1:0] rf_rd_req_reg,
  output logic [5:0] rf_rd_req_beat
);

  logic active;
  logic [REG_WIDTH-1:0] vs2;
  logic [BEAT_NUM_WIDTH-1:0] beat;
  logic [BEAT_NUM_WIDTH-1:0] last_beat;

  logic [1:0] out_count;
  logic [REG_WIDTH-1:0] out_reg [2];
  logic [5:0] out_beat [2];
  logic out_stale;

  logic fetched;
  logic blocked;
  logic push;
  logic last_push;
  logic start;
  logic allocate;
  logic taken;
  logic [REG_WIDTH-1:0] push_reg;

  // Hold reads that overlap an older destination
  function automatic logic overlaps(input logic [REG_WIDTH-1:0] a_first, input logic [REG_WIDTH-1:0] a_last,
                                    input logic [REG_WIDTH-1:0] b_first, input logic [REG_WIDTH-1:0] b_last);
    overlaps = (a_first <= b_last) && (b_first <= a_last);
  endfunction

  always_comb begin
    blocked = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (op_live[s] && overlaps(head_info.index_first, head_info.index_last, op_table[s].vd, op_table[s].dest_last)) begin
        blocked = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (report_live[r] && overlaps(head_info.index_first, head_info.index_last, report_dest_first[r], report_dest_last[r])) begin
        blocked = 1'b1;
      end
    end
  end

  // Start reading the head operation's indices before it enters the operation table, so that
  // its beats are queued by the time a table entry frees
  assign push = active && read_space && (out_count != 2'd2) && !flush;
  assign last_push = push && (beat == last_beat);
  assign start = head_valid && head_info.has_segments && !fetched && !blocked && (!active || last_push) && !flush;
  assign allocate = head_valid && !op_table_full && (fetched || start || !head_info.has_segments) && !flush;

  assign head_pop = allocate;
  assign op_alloc_valid = allocate;
  assign op_alloc_entry = head_info.entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetched <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (last_push) begin
        active <= 1'b0;
      end
      fetched <= (fetched || start) && !allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      vs2 <= head_info.vs2;
      beat <= head_info.first_beat;
      last_beat <= head_info.last_beat;
    end else if (push) begin
      beat <= beat + BEAT_NUM_WIDTH'(1);
    end
  end

  // Buffer two requests, the first on the port
  assign taken = (out_count != 2'd0) && rf_rd_req_ready;
  assign push_reg = vs2 + REG_WIDTH'(beat[11:6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_stale <= 1'b0;
    end else begin
      // Keep a presented request through a flush and drop the one behind it
      if (flush) begin
        out_count <= (out_count != 2'd0 && !taken) ? 2'd1 : 2'd0;
      end else begin
        out_count <= out_count + 2'(push) - 2'(taken);
      end
      if (flush && (out_count != 2'd0) && !taken) begin
        out_stale <= 1'b1;
      end else if (taken) begin
        out_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && ((out_count == 2'd0) || (out_count == 2'd1 && taken))) begin
      out_reg[0] <= push_reg;
      out_beat[0] <= beat[5:0];
    end else if (taken) begin
      out_reg[0] <= out_reg[1];
      out_beat[0] <= out_beat[1];
    end
    if (push && ((out_count == 2'd1 && !taken) || (out_count == 2'd2))) begin
      out_reg[1] <= push_reg;
      out_beat[1] <= beat[5:0];
    end
  end

  assign rf_rd_req_valid = (out_count != 2'd0);
  assign rf_rd_req_reg = out_reg[0];
  assign rf_rd_req_beat = out_beat[0];

  assign read_taken = taken;
  assign read_taken_stale = out_stale || flush;

endmodule
