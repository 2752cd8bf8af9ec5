// AXI4-Lite master on the CSR clock

module vlsu_tb_axil (
  input  logic        clk,
  input  logic        csr_clk_en,
  input  logic        csr_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import vlsu_tb_pkg::*;

  // Knobs
  int ready_percent = 100;

  axil_command_t commands [$];
  axil_command_t current;
  bit active = 0;
  bit ar_on = 0;
  bit aw_on = 0;
  bit w_on = 0;
  bit ar_done;
  bit aw_done;
  bit w_done;
  bit r_done;
  bit b_done;
  longint csr_cycle = 0;
  longint core_cycle = 0;
  longint ar_edge;
  longint ar_core_cycle;
  longint write_edge;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  logic [1:0] write_resp;
  int done_count = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] b_last;
  logic [33:0] r_last;

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
  end

  function automatic bit needs_read(axil_kind_t kind);
    return kind == READ || kind == READ_WRITE;
  endfunction

  function automatic bit needs_write(axil_kind_t kind);
    return kind != READ;
  endfunction

  // Completed reads, for the bench's STATUS checks
  axil_read_t read_log [$];

  // Each step happens at a CSR clock edge: a core edge that ends a cycle with csr_clk_en high. Core edges
  // are counted as the bench's monitor counts them.
  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    if (csr_clk_en) begin
      csr_cycle = csr_cycle + 1;

      // Check that a response is held until taken
      if (b_waiting && !(bvalid && bresp == b_last)) report_error("AXI write response changed or withdrawn before it was taken");
      if (r_waiting && !(rvalid && {rresp, rdata} == r_last)) report_error("AXI read response changed or withdrawn before it was taken");
      b_waiting = csr_rst_n && bvalid && !bready;
      r_waiting = csr_rst_n && rvalid && !rready;
      b_last = bresp;
      r_last = {rresp, rdata};

      // Handshakes at this edge
      if (!csr_rst_n) begin
        ar_on = 0;
        aw_on = 0;
        w_on = 0;
        active = 0;
      end else if (active) begin
        if (arvalid && arready) begin
          ar_on = 0;
          ar_done = 1;
          ar_edge = csr_cycle;
          ar_core_cycle = core_cycle;
        end
        if (awvalid && awready) begin
          aw_on = 0;
          aw_done = 1;
        end
        if (wvalid && wready) begin
          w_on = 0;
          w_done = 1;
        end
        if (aw_done && w_done && write_edge == 0) write_edge = csr_cycle;
        if (rvalid && rready) begin
          if (!ar_done) report_error("AXI read response with no read outstanding");
          read_data = rdata;
          read_resp = rresp;
          r_done = 1;
          if (ar_done) read_log.push_back('{current.addr, rdata, rresp, ar_core_cycle});
        end
        if (bvalid && bready) begin
          if (!(aw_done && w_done)) report_error("AXI write response before the write address and data were taken");
          write_resp = bresp;
          b_done = 1;
        end

        // Second half of a write sent one channel at a time
        if (current.kind == WRITE_DATA_FIRST && w_done && !aw_done) aw_on = 1;
        if (current.kind == WRITE_ADDRESS_FIRST && aw_done && !w_done) w_on = 1;

        if ((!needs_read(current.kind) || r_done) && (!needs_write(current.kind) || b_done)) begin
          active = 0;
          done_count++;
        end
      end else begin
        if (rvalid && rready) report_error("AXI read response with no read outstanding");
        if (bvalid && bready) report_error("AXI write response with no write outstanding");
      end

      // Start the next command
      if (csr_rst_n && !active && commands.size() > 0) begin
        current = commands.pop_front();
        active = 1;
        ar_done = 0;
        aw_done = 0;
        w_done = 0;
        r_done = 0;
        b_done = 0;
        write_edge = 0;
        ar_on = needs_read(current.kind);
        aw_on = current.kind inside {WRITE, READ_WRITE, WRITE_ADDRESS_FIRST};
        w_on = current.kind inside {WRITE, READ_WRITE, WRITE_DATA_FIRST};
      end

      // Drive the channels, with junk on every one that is not valid
      arvalid <= ar_on;
      araddr <= ar_on ? current.addr : 12'(random32());
      awvalid <= aw_on;
      awaddr <= aw_on ? current.addr : 12'(random32());
      wvalid <= w_on;
      wdata <= w_on ? current.data : random32();
      wstrb <= w_on ? current.strb : 4'(random32());
      bready <= chance(ready_percent);
      rready <= chance(ready_percent);
    end
  end

endmodule
