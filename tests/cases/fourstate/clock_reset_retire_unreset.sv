// Reset distribution with a fault

// A test input of scripts/fourstate, not part of the design: vlsu_clock_reset with the retire
// unit's reset copy (index 8 of the top's list) held high, so retire_valid must be seen unknown.

module vlsu_clock_reset #(
  parameter int NUM_CORE_RESETS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       csr_rst_n,
  input  logic                       csr_clk_en,
  input  logic                       scan_en,
  output logic                       csr_clk,
  output logic [NUM_CORE_RESETS-1:0] core_rst_n,
  output logic                       csr_domain_rst_n,
  output logic                       csr_core_rst_n
);

  logic csr_gate_enable;
  logic csr_pulse_q;

  // Block the gate for one cycle after each pulse, so that csr_clk never
  // passes two consecutive core edges even if csr_clk_en stays high.
  assign csr_gate_enable = csr_clk_en & ~csr_pulse_q;

  always_ff @(posedge clk) begin
    csr_pulse_q <= csr_gate_enable;
  end

  vlsu_clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (csr_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  // Register the core reset on entry
  logic core_entry_q;

  always_ff @(posedge clk) begin
    core_entry_q <= rst_n;
  end

  // Give each unit its own copy, kept apart through synthesis
  for (genvar i = 0; i < NUM_CORE_RESETS; i++) begin : g_core_copy
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= core_entry_q;
    end

    // Fault under test: the retire unit's copy never asserts
    assign core_rst_n[i] = (i == 8) ? 1'b1 : copy_q;
  end

  // Register the CSR reset on the CSR clock
  logic csr_entry_q;

  always_ff @(posedge csr_clk) begin
    csr_entry_q <= csr_rst_n;
  end

  assign csr_domain_rst_n = csr_entry_q;

  // Bring the CSR reset into the core domain for the counters
  logic csr_core_q;

  always_ff @(posedge clk) begin
    csr_core_q <= csr_entry_q;
  end

  assign csr_core_rst_n = csr_core_q;

endmodule
