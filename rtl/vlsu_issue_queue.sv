// Issue queue

module vlsu_issue_queue
  import vlsu_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     flush,
  input  logic     issue_flush,

  input  logic     issue_valid,
  output logic     issue_ready,
  input  logic [127:0] issue_op,

  output logic     head_valid,
  output op_info_t head_info,
  input  logic     head_pop,

  output logic     busy
);

  localparam int ENTRIES = 3;

  logic     ready_q;
  logic     in_valid;
  op_word_t in_op;
  op_info_t entry [ENTRIES];
  logic [1:0] rd_ptr;
  logic [1:0] wr_ptr;
  logic [1:0] count;

  logic take;
  logic pop;
  logic move;
  logic in_valid_next;
  logic [1:0] count_next;
  logic [2:0] occupancy_next;

  // Input register and queue moves
  assign take = issue_valid && ready_q;
  assign pop = head_pop && (count != 2'd0);
  assign move = in_valid && ((count != 2'(ENTRIES)) || pop);

  always_comb begin
    in_valid_next = take || (in_valid && !move);
    count_next = count + 2'(move) - 2'(pop);
    if (flush) begin
      in_valid_next = take;
      count_next = 2'd0;
    end
    occupancy_next = 3'(in_valid_next) + 3'(count_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      count <= 2'd0;
      rd_ptr <= 2'd0;
      wr_ptr <= 2'd0;
    end else begin
      // Keep one place free for the next cycle, and reopen right after a flush
      ready_q <= (occupancy_next < 3'(ENTRIES + 1)) || issue_flush;
      in_valid <= in_valid_next;
      count <= count_next;
      if (flush) begin
        rd_ptr <= 2'd0;
        wr_ptr <= 2'd0;
      end else begin
        if (pop) begin
          rd_ptr <= (rd_ptr == 2'(ENTRIES - 1)) ? 2'd0 : rd_ptr + 2'd1;
        end
        if (move) begin
          wr_ptr <= (wr_ptr == 2'(ENTRIES - 1)) ? 2'd0 : wr_ptr + 2'd1;
        end
      end
    end
  end

  // Operation word and decoded entries
  always_ff @(posedge clk) begin
    if (take) begin
      in_op <= op_word_t'(issue_op);
    end
    if (move) begin
      entry[wr_ptr] <= decode_op(in_op);
    end
  end

  assign issue_ready = ready_q;
  assign head_valid = (count != 2'd0);
  assign head_info = entry[rd_ptr];
  assign busy = in_valid || (count != 2'd0);

endmodule
