// Four-state reset bench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM = 11;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int L1_LATENCY = 4;
  localparam int RF_LATENCY = 2;
  localparam logic [63:0] FAULT_ADDR = 64'h2018;
  localparam logic [11:0] TAG_LIMIT_ADDR = 12'h004;
  localparam logic [11:0] SEG_FAULT_COUNT_ADDR = 12'h010;
  localparam logic [11:0] FLUSH_COUNT_ADDR = 12'h01C;
  localparam int NUM_WATCHED = 12;

  // Clock and cycle count
  logic clk = 1'b0;
  int cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         csr_clk_en = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         issue_valid = 1'b0;
  logic         issue_ready;
  logic [127:0] issue_op = '0;
  logic         issue_flush = 1'b0;
  logic         retire_valid;
  logic         retire_ready = 1'b1;
  logic [7:0]   retire_id;
  logic [14:0]  retire_vl;
  logic         retire_fault;
  logic [13:0]  retire_fault_elem;
  logic [63:0]  retire_fault_addr;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         rf_rd_req_valid;
  logic         rf_rd_req_ready = 1'b0;
  logic [4:0]   rf_rd_req_reg;
  logic [5:0]   rf_rd_req_beat;
  logic         rf_rd_rsp_valid = 1'b0;
  logic         rf_rd_rsp_ready;
  logic [255:0] rf_rd_rsp_data = '0;
  logic         rf_wr_valid;
  logic         rf_wr_ready = 1'b0;
  logic [4:0]   rf_wr_reg;
  logic [4:0]   rf_wr_beat;
  logic [63:0]  rf_wr_be;
  logic [511:0] rf_wr_data;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [5:0]   l1_req_tag;
  logic [63:0]  l1_req_addr;
  logic [6:0]   l1_req_size;
  logic         l1_rsp_valid = 1'b0;
  logic [5:0]   l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;
  logic         l1_rsp_fault = 1'b0;
  logic [5:0]   l1_rsp_fault_offset = '0;

  bianca_vlsu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .csr_rst_n           (csr_rst_n),
    .csr_clk_en          (csr_clk_en),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_op            (issue_op),
    .issue_flush         (issue_flush),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_id           (retire_id),
    .retire_vl           (retire_vl),
    .retire_fault        (retire_fault),
    .retire_fault_elem   (retire_fault_elem),
    .retire_fault_addr   (retire_fault_addr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .rf_rd_req_valid     (rf_rd_req_valid),
    .rf_rd_req_ready     (rf_rd_req_ready),
    .rf_rd_req_reg       (rf_rd_req_reg),
    .rf_rd_req_beat      (rf_rd_req_beat),
    .rf_rd_rsp_valid     (rf_rd_rsp_valid),
    .rf_rd_rsp_ready     (rf_rd_rsp_ready),
    .rf_rd_rsp_data      (rf_rd_rsp_data),
    .rf_wr_valid         (rf_wr_valid),
    .rf_wr_ready         (rf_wr_ready),
    .rf_wr_reg           (rf_wr_reg),
    .rf_wr_beat          (rf_wr_beat),
    .rf_wr_be            (rf_wr_be),
    .rf_wr_data          (rf_wr_data),
    .l1_req_valid        (l1_req_valid),
    .l1_req_ready        (l1_req_ready),
    .l1_req_tag          (l1_req_tag),
    .l1_req_addr         (l1_req_addr),
    .l1_req_size         (l1_req_size),
    .l1_rsp_valid        (l1_rsp_valid),
    .l1_rsp_tag          (l1_rsp_tag),
    .l1_rsp_data         (l1_rsp_data),
    .l1_rsp_fault        (l1_rsp_fault),
    .l1_rsp_fault_offset (l1_rsp_fault_offset)
  );

  // Watched outputs: every valid, ready and other one-bit output
  logic [NUM_WATCHED-1:0] watched;
  string watched_name [NUM_WATCHED];
  int unknown_cycles [NUM_WATCHED];
  int first_unknown [NUM_WATCHED];
  int checked_cycles = 0;

  assign watched = {issue_ready, retire_valid, retire_fault, rf_rd_req_valid, rf_rd_rsp_ready,
                    rf_wr_valid, l1_req_valid, axil_awready, axil_wready, axil_bvalid,
                    axil_arready, axil_rvalid};

  initial begin
    watched_name[11] = "issue_ready";
    watched_name[10] = "retire_valid";
    watched_name[9] = "retire_fault";
    watched_name[8] = "rf_rd_req_valid";
    watched_name[7] = "rf_rd_rsp_ready";
    watched_name[6] = "rf_wr_valid";
    watched_name[5] = "l1_req_valid";
    watched_name[4] = "axil_awready";
    watched_name[3] = "axil_wready";
    watched_name[2] = "axil_bvalid";
    watched_name[1] = "axil_arready";
    watched_name[0] = "axil_rvalid";
    for (int i = 0; i < NUM_WATCHED; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // Sample the outputs in the middle of each checked cycle
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checked_cycles = checked_cycles + 1;
      for (int i = 0; i < NUM_WATCHED; i++) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("UNKNOWN %s is %b in cycle %0d", watched_name[i], watched[i], cycle);
          end
          unknown_cycles[i] = unknown_cycles[i] + 1;
        end
      end
    end
  end

  // CSR clock enable in alternate cycles
  always @(posedge clk) begin
    csr_clk_en <= #0.1 ~csr_clk_en;
  end

  // Register file: always ready, reads answered in order after RF_LATENCY cycles
  logic [4:0] read_reg [64];
  logic [5:0] read_beat [64];
  int read_due [64];
  int read_head = 0;
  int read_tail = 0;
  int writes_taken = 0;

  function automatic logic [255:0] index_beat(input logic [5:0] beat);
    logic [255:0] value;
    for (int k = 0; k < 32; k++) begin
      value[8*k +: 8] = 8'((32 * beat + k) * 8);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (rf_rd_req_valid && rf_rd_req_ready) begin
      read_reg[read_tail % 64] = rf_rd_req_reg;
      read_beat[read_tail % 64] = rf_rd_req_beat;
      read_due[read_tail % 64] = cycle + RF_LATENCY;
      read_tail = read_tail + 1;
    end
    if (rf_rd_rsp_valid && rf_rd_rsp_ready) begin
      read_head = read_head + 1;
    end
    if (rf_wr_valid && rf_wr_ready) begin
      writes_taken = writes_taken + 1;
    end
    #0.1;
    if (!rst_n) begin
      read_head = read_tail;
    end
    rf_rd_req_ready = rst_n;
    rf_wr_ready = rst_n;
    if (read_head != read_tail && read_due[read_head % 64] <= cycle) begin
      rf_rd_rsp_valid = 1'b1;
      rf_rd_rsp_data = index_beat(read_beat[read_head % 64]);
    end else begin
      rf_rd_rsp_valid = 1'b0;
      rf_rd_rsp_data = '0;
    end
  end

  // L1: always ready, answers in order after L1_LATENCY cycles, faults on FAULT_ADDR
  logic [5:0] l1_tag [64];
  logic [63:0] l1_addr [64];
  int l1_due [64];
  int l1_head = 0;
  int l1_tail = 0;
  int faults_sent = 0;

  always @(posedge clk) begin
    if (l1_req_valid && l1_req_ready) begin
      l1_tag[l1_tail % 64] = l1_req_tag;
      l1_addr[l1_tail % 64] = l1_req_addr;
      l1_due[l1_tail % 64] = cycle + L1_LATENCY;
      l1_tail = l1_tail + 1;
    end
    #0.1;
    if (!rst_n) begin
      l1_head = l1_tail;
    end
    l1_req_ready = rst_n;
    if (l1_head != l1_tail && l1_due[l1_head % 64] <= cycle) begin
      l1_rsp_valid = 1'b1;
      l1_rsp_tag = l1_tag[l1_head % 64];
      l1_rsp_data = {8{l1_addr[l1_head % 64]}};
      l1_rsp_fault = (l1_addr[l1_head % 64] == FAULT_ADDR);
      l1_rsp_fault_offset = '0;
      if (l1_rsp_fault) begin
        faults_sent = faults_sent + 1;
      end
      l1_head = l1_head + 1;
    end else begin
      l1_rsp_valid = 1'b0;
      l1_rsp_fault = 1'b0;
    end
  end

  // Retire reports
  logic [7:0] report_id [32];
  logic [14:0] report_vl [32];
  logic report_fault [32];
  logic [13:0] report_elem [32];
  logic [63:0] report_addr [32];
  int reports = 0;

  always @(posedge clk) begin
    if (rst_n && retire_valid && retire_ready && reports < 32) begin
      report_id[reports] = retire_id;
      report_vl[reports] = retire_vl;
      report_fault[reports] = retire_fault;
      report_elem[reports] = retire_fault_elem;
      report_addr[reports] = retire_fault_addr;
      $display("retire id %0d vl %0d fault %b elem %0d addr %h in cycle %0d",
               retire_id, retire_vl, retire_fault, retire_fault_elem, retire_fault_addr, cycle);
      reports = reports + 1;
    end
  end

  // Operation word: nf fields of 64 bits, 8-bit indices in v8, destination from v0
  function automatic logic [127:0] operation(input logic [7:0] id, input logic [63:0] base,
                                            input int vl);
    logic [127:0] word;
    word = '0;
    word[63:0] = base;
    word[78:64] = 15'(vl);
    word[92:79] = 14'd0;
    word[100:93] = id;
    word[105:101] = 5'd0;
    word[110:106] = 5'd8;
    word[113:111] = 3'd1;
    word[115:114] = 2'd0;
    word[117:116] = 2'd3;
    word[120:118] = 3'd0;
    return word;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic issue(input logic [7:0] id, input logic [63:0] base, input int vl);
    issue_op = operation(id, base, vl);
    issue_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (issue_ready !== 1'b1);
    #0.1;
    issue_valid = 1'b0;
    issue_op = '0;
    $display("issued id %0d in cycle %0d", id, cycle);
  endtask

  task automatic wait_reports(input int count);
    while (reports < count) begin
      next_cycle();
    end
  endtask

  // A CSR edge is a core edge that ends a cycle with csr_clk_en high
  task automatic wait_csr_edge();
    do begin
      @(posedge clk);
    end while (!csr_clk_en);
    #0.1;
  endtask

  // AXI4-Lite master on the CSR phase
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (csr_clk_en && axil_awvalid && axil_awready === 1'b1) address_done = 1;
      if (csr_clk_en && axil_wvalid && axil_wready === 1'b1) data_done = 1;
      #0.1;
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    do begin
      @(posedge clk);
    end while (!(csr_clk_en && axil_bvalid === 1'b1));
    response = axil_bresp;
    #0.1;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    do begin
      @(posedge clk);
    end while (!(csr_clk_en && axil_arready === 1'b1));
    #0.1;
    axil_arvalid = 1'b0;
    do begin
      @(posedge clk);
    end while (!(csr_clk_en && axil_rvalid === 1'b1));
    data = axil_rdata;
    response = axil_rresp;
    #0.1;
    axil_rready = 1'b0;
  endtask

  // Results
  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail);
    $display("CHECK %s %s %s", name, ok ? "PASS" : "FAIL", detail);
    if (!ok) failures = failures + 1;
  endtask

  function automatic bit report_is(input int n, input logic [7:0] id, input int vl,
                                   input logic fault, input int elem, input logic [63:0] addr);
    return n < reports && report_id[n] === id && report_vl[n] === 15'(vl)
           && report_fault[n] === fault && report_elem[n] === 14'(elem)
           && report_addr[n] === addr;
  endfunction

  // Watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    check("watchdog", 0, $sformatf("traffic not finished after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  task automatic finish_run();
    for (int i = NUM_WATCHED - 1; i >= 0; i--) begin
      if (unknown_cycles[i] == 0) begin
        check(watched_name[i], 1, $sformatf("known in all %0d cycles", checked_cycles));
      end else begin
        check(watched_name[i], 0, $sformatf("unknown in %0d of %0d cycles, first in cycle %0d",
                                            unknown_cycles[i], checked_cycles, first_unknown[i]));
      end
    end
    $display("DONE %0d failures in %0d cycles", failures, cycle);
    $finish;
  endtask

  // Traffic
  logic [1:0] response;
  logic [31:0] data;
  int flushed_reports;

  initial begin
    $display("reset both domains for %0d cycles, check from cycle %0d", RESET_CYCLES, CHECK_FROM);
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    csr_rst_n = 1'b1;

    // Write and read back a register
    wait_csr_edge();
    axil_write(TAG_LIMIT_ADDR, 32'h1F, response);
    check("axil_write", response === 2'b00, $sformatf("TAG_LIMIT write response %b", response));
    axil_read(TAG_LIMIT_ADDR, data, response);
    check("axil_read", response === 2'b00 && data === 32'h1F,
          $sformatf("TAG_LIMIT read %h response %b", data, response));

    // Operations, the second faulting on element 3
    issue(8'd1, 64'h1000, 8);
    issue(8'd2, 64'h2000, 8);
    issue(8'd3, 64'h3000, 4);
    wait_reports(3);
    check("operations", report_is(0, 8'd1, 8, 1'b0, 0, 64'h0) && report_is(2, 8'd3, 4, 1'b0, 0, 64'h0),
          "ids 1 and 3 retired with their full vector length");
    check("fault", report_is(1, 8'd2, 3, 1'b1, 3, FAULT_ADDR),
          $sformatf("id 2 retired with vl %0d, fault %b at element %0d, address %h",
                    report_vl[1], report_fault[1], report_elem[1], report_addr[1]));

    // Flush two operations in flight, then run one more
    issue(8'd4, 64'h4000, 16);
    issue(8'd5, 64'h5000, 16);
    repeat (3) next_cycle();
    issue_flush = 1'b1;
    next_cycle();
    issue_flush = 1'b0;
    repeat (2) next_cycle();
    flushed_reports = reports;
    issue(8'd6, 64'h6000, 8);
    wait_reports(flushed_reports + 1);
    repeat (20) next_cycle();
    check("flush", reports == flushed_reports + 1
                   && report_is(flushed_reports, 8'd6, 8, 1'b0, 0, 64'h0),
          $sformatf("%0d reports after the flush, the last id %0d", reports - flushed_reports,
                    report_id[reports - 1]));

    // Read the counters of the fault and the flush
    axil_read(SEG_FAULT_COUNT_ADDR, data, response);
    check("fault_count", response === 2'b00 && data === 32'd1,
          $sformatf("SEG_FAULT_COUNT %h, %0d faults sent", data, faults_sent));
    axil_read(FLUSH_COUNT_ADDR, data, response);
    check("flush_count", response === 2'b00 && data === 32'd1, $sformatf("FLUSH_COUNT %h", data));
    check("writes", writes_taken > 0, $sformatf("%0d register writes taken", writes_taken));

    repeat (10) next_cycle();
    finish_run();
  end

endmodule
