// Vector register file model

module vlsu_tb_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [4:0]   rd_req_reg,
  input  logic [5:0]   rd_req_beat,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [255:0] rd_rsp_data,
  output logic         rd_rsp_stray,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [4:0]   wr_reg,
  input  logic [4:0]   wr_beat,
  input  logic [63:0]  wr_be,
  input  logic [511:0] wr_data
);
  import vlsu_tb_pkg::*;

  // Knobs
  int rd_ready_percent = 100;
  int wr_ready_percent = 100;
  int latency_min = 1;
  int latency_max = 1;
  int stray_beats = 0;

  typedef struct {
    logic [255:0] data;
    longint due;
  } read_t;

  read_t reads [$];
  longint cycle = 0;
  longint last_due = 0;

  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = random32();
    return value;
  endfunction

  initial begin
    rd_req_ready = 1'b0;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
    rd_rsp_stray = 1'b0;
    wr_ready = 1'b0;
  end

  always @(posedge clk) begin
    bit presenting;
    cycle = cycle + 1;
    presenting = rd_rsp_valid && !(rd_rsp_ready && rst_n) && (rst_n || rd_rsp_stray);

    // Drop outstanding reads on a core reset; only a stray beat stays on the port
    if (!rst_n) begin
      reads.delete();
      last_due = 0;
    end

    // Take a read request
    if (rst_n && rd_req_valid && rd_req_ready) begin
      read_t entry;
      logic [511:0] beat;
      beat = rf_state[rd_req_reg][rd_req_beat / 2];
      entry.data = rd_req_beat[0] ? beat[511:256] : beat[255:0];
      entry.due = cycle + longint'(random_range(latency_min, latency_max)) - 1;
      if (entry.due <= last_due) entry.due = last_due + 1;
      last_due = entry.due;
      reads.push_back(entry);
    end

    // Take a write beat
    if (rst_n && wr_valid && wr_ready) begin
      for (int b = 0; b < byte_count; b++) begin
        if (wr_be[b]) rf_state[wr_reg][wr_beat][8*b +: 8] = wr_data[8*b +: 8];
      end
    end

    // Present the next read beat, or a stray one that answers no request
    if (!presenting) begin
      if (rst_n && reads.size() > 0 && reads[0].due <= cycle) begin
        rd_rsp_valid <= 1'b1;
        rd_rsp_data <= reads[0].data;
        rd_rsp_stray <= 1'b0;
        void'(reads.pop_front());
      end else if (stray_beats > 0) begin
        stray_beats--;
        rd_rsp_valid <= 1'b1;
        rd_rsp_data <= junk();
        rd_rsp_stray <= 1'b1;
      end else begin
        rd_rsp_valid <= 1'b0;
        rd_rsp_data <= junk();
        rd_rsp_stray <= 1'b0;
      end
    end

    rd_req_ready <= chance(rd_ready_percent);
    wr_ready <= chance(wr_ready_percent);
  end

endmodule
