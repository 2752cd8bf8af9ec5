// Control and status registers

module vlsu_csr #(
  parameter int TRANSPOSE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        core_rst_n,
  input  logic        csr_domain_rst_n,
  input  logic        csr_core_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [5:0]  tag_limit,
  input  logic        status_busy,
  input  logic        status_trap_hold,
  input  logic [3:0]  status_ops,
  input  logic        event_seg_fault,
  input  logic        event_trim,
  input  logic        event_trap,
  input  logic        event_flush
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register word addresses
  localparam logic [9:0] ADDR_CONFIG = 10'h000;
  localparam logic [9:0] ADDR_TAG_LIMIT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_SEG_FAULT_COUNT = 10'h004;
  localparam logic [9:0] ADDR_TRIM_COUNT = 10'h005;
  localparam logic [9:0] ADDR_TRAP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_FLUSH_COUNT = 10'h007;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd8, 8'd64, 8'(TRANSPOSE_DEPTH)};

  // The core reset leaves every register of this unit alone
  logic unused_inputs;
  assign unused_inputs = ^{core_rst_n, axil_awaddr[1:0], axil_wdata[31:6], axil_wstrb[3:1], axil_araddr[1:0]};

  logic [31:0] counter_q [4];
  logic [3:0]  counter_event;

  assign counter_event = {event_flush, event_trap, event_trim, event_seg_fault};

  // Write channel state
  logic       aw_held_q;
  logic [9:0] aw_addr_q;
  logic       w_held_q;
  logic [5:0] w_data_q;
  logic       w_strobe_q;
  logic       b_valid_q;
  logic [1:0] b_resp_q;
  logic [5:0] tag_limit_q;
  logic [3:0] clear_request_q;
  logic       write_fire;
  logic       write_known;

  assign axil_awready = csr_domain_rst_n & ~aw_held_q & ~b_valid_q;
  assign axil_wready = csr_domain_rst_n & ~w_held_q & ~b_valid_q;
  assign axil_bvalid = csr_domain_rst_n & b_valid_q;
  assign axil_bresp = b_resp_q;

  assign write_fire = aw_held_q & w_held_q;

  // Decode the held write address
  always_comb begin
    case (aw_addr_q)
      ADDR_CONFIG,
      ADDR_TAG_LIMIT,
      ADDR_STATUS,
      ADDR_SEG_FAULT_COUNT,
      ADDR_TRIM_COUNT,
      ADDR_TRAP_COUNT,
      ADDR_FLUSH_COUNT: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  // Hold address and data until both have arrived, then write and respond
  always_ff @(posedge csr_clk) begin
    if (!csr_domain_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
      tag_limit_q <= 6'h3F;
      clear_request_q <= 4'b0000;
    end else begin
      clear_request_q <= 4'b0000;
      if (axil_awvalid && axil_awready) begin
        aw_held_q <= 1'b1;
        aw_addr_q <= axil_awaddr[11:2];
      end
      if (axil_wvalid && axil_wready) begin
        w_held_q <= 1'b1;
        w_data_q <= axil_wdata[5:0];
        w_strobe_q <= axil_wstrb[0];
      end
      if (write_fire) begin
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        b_valid_q <= 1'b1;
        b_resp_q <= write_known ? RESP_OKAY : RESP_SLVERR;
        if (aw_addr_q == ADDR_TAG_LIMIT && w_strobe_q) begin
          tag_limit_q <= w_data_q;
        end
        for (int i = 0; i < 4; i++) begin
          clear_request_q[i] <= (aw_addr_q == ADDR_SEG_FAULT_COUNT + 10'(i));
        end
      end
      if (b_valid_q && axil_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  assign tag_limit = tag_limit_q;

  // Read channel state
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic [31:0] read_value;
  logic        read_known;

  assign axil_arready = csr_domain_rst_n & ~r_valid_q;
  assign axil_rvalid = csr_domain_rst_n & r_valid_q;
  assign axil_rdata = r_data_q;
  assign axil_rresp = r_resp_q;

  // Select the register. Counters and status are read straight from the core
  // domain, because csr_clk is derived from clk and the path is timed.
  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (axil_araddr[11:2])
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_TAG_LIMIT: read_value = {26'd0, tag_limit_q};
      ADDR_STATUS: read_value = {26'd0, status_ops, status_trap_hold, status_busy};
      ADDR_SEG_FAULT_COUNT: read_value = counter_q[0];
      ADDR_TRIM_COUNT: read_value = counter_q[1];
      ADDR_TRAP_COUNT: read_value = counter_q[2];
      ADDR_FLUSH_COUNT: read_value = counter_q[3];
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_domain_rst_n) begin
      r_valid_q <= 1'b0;
      r_data_q <= 32'd0;
      r_resp_q <= RESP_OKAY;
    end else if (axil_arvalid && axil_arready) begin
      r_valid_q <= 1'b1;
      r_data_q <= read_value;
      r_resp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (r_valid_q && axil_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  // Turn each write request into one core-cycle clear
  logic [3:0] clear_seen_q;
  logic [3:0] counter_clear;

  always_ff @(posedge clk) begin
    if (!csr_core_rst_n) begin
      clear_seen_q <= 4'b0000;
    end else begin
      clear_seen_q <= clear_request_q;
    end
  end

  assign counter_clear = clear_request_q & ~clear_seen_q;

  // Register events and clears together, one cycle ahead of the counters. The events come
  // straight from the ports (retire_ready) and from deep logic, with no time left for the adder.
  logic [3:0] counter_event_q;
  logic [3:0] counter_clear_q;

  always_ff @(posedge clk) begin
    if (!csr_core_rst_n) begin
      counter_event_q <= 4'b0000;
      counter_clear_q <= 4'b0000;
    end else begin
      counter_event_q <= counter_event;
      counter_clear_q <= counter_clear;
    end
  end

  // Count events on the core clock, letting a clear win over an event
  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!csr_core_rst_n || counter_clear_q[i]) begin
        counter_q[i] <= 32'd0;
      end else if (counter_event_q[i]) begin
        counter_q[i] <= counter_q[i] + 32'd1;
      end
    end
  end

endmodule
