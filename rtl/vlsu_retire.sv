// Retire reports

module vlsu_retire
  import vlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        issue_flush,

  input  logic        op_drained,
  input  logic        done_valid,

  input  logic        oldest_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_entry_t   oldest_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        oldest_fault,
  input  logic [ELEM_WIDTH-1:0] oldest_fault_elem,
  input  logic [ADDR_WIDTH-1:0] oldest_fault_addr,
  output logic        op_retire,

  output logic        retire_valid,
  input  logic        retire_ready,
  output logic [ID_WIDTH-1:0] retire_id,
  output logic [VL_WIDTH-1:0] retire_vl,
  output logic        retire_fault,
  output logic [ELEM_WIDTH-1:0] retire_fault_elem,
  output logic [ADDR_WIDTH-1:0] retire_fault_addr,

  output logic [1:0]  report_live,
  output logic [1:0][REG_WIDTH-1:0] report_dest_first,
  output logic [1:0][REG_WIDTH-1:0] report_dest_last,
  output logic        event_trim,
  output logic        event_trap,
  output logic        busy
);

  typedef struct packed {
    logic [ID_WIDTH-1:0] id;
    logic [VL_WIDTH-1:0] vl;
    logic fault;
    logic trap;
    logic [ELEM_WIDTH-1:0] fault_elem;
    logic [ADDR_WIDTH-1:0] fault_addr;
    logic [REG_WIDTH-1:0] dest_first;
    logic [REG_WIDTH-1:0] dest_last;
  } report_t;

  logic [SLOT_WIDTH:0] drained;
  logic [SLOT_WIDTH:0] pending;
  logic [1:0] out_count;
  report_t out_report [2];
  report_t head_report;
  report_t second_report;

  logic done;
  logic push;
  logic taken;
  report_t report;

  // Count completions of drained operations and ignore any other
  assign done = done_valid && (drained != '0) && !flush;
  assign push = ((pending != '0) || done) && (out_count != 2'd2) && !flush && !issue_flush;
  assign taken = (out_count != 2'd0) && retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
      pending <= '0;
    end else if (flush) begin
      drained <= '0;
      pending <= '0;
    end else begin
      drained <= drained + (SLOT_WIDTH + 1)'(op_drained) - (SLOT_WIDTH + 1)'(done);
      pending <= pending + (SLOT_WIDTH + 1)'(done) - (SLOT_WIDTH + 1)'(push);
    end
  end

  // Build the oldest operation's report
  always_comb begin
    report.id = oldest_entry.id;
    report.fault = oldest_fault;
    report.trap = oldest_fault && (oldest_fault_elem == oldest_entry.vstart);
    report.vl = oldest_fault ? {1'b0, oldest_fault_elem} : oldest_entry.vl;
    report.fault_elem = oldest_fault ? oldest_fault_elem : '0;
    report.fault_addr = oldest_fault ? oldest_fault_addr : '0;
    report.dest_first = oldest_entry.vd;
    report.dest_last = oldest_entry.dest_last;
  end

  assign op_retire = push;

  // Buffer two reports, and keep only a presented one through a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else if (flush) begin
      out_count <= (out_count != 2'd0 && !taken) ? 2'd1 : 2'd0;
    end else begin
      out_count <= out_count + 2'(push) - 2'(taken);
    end
  end

  // Clear the reports in reset so that no retire output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_report[0] <= '0;
      out_report[1] <= '0;
    end else begin
      if (push && ((out_count == 2'd0) || (out_count == 2'd1 && taken))) begin
        out_report[0] <= report;
      end else if (taken) begin
        out_report[0] <= out_report[1];
      end
      if (push && (out_count == 2'd1) && !taken) begin
        out_report[1] <= report;
      end
    end
  end

  // Read the reports through whole-struct copies, which Icarus can select members of
  assign head_report = out_report[0];
  assign second_report = out_report[1];

  assign retire_valid = (out_count != 2'd0);
  assign retire_id = head_report.id;
  assign retire_vl = head_report.vl;
  assign retire_fault = head_report.fault;
  assign retire_fault_elem = head_report.fault_elem;
  assign retire_fault_addr = head_report.fault_addr;

  // Show waiting destinations to the interlock
  assign report_live[0] = (out_count != 2'd0);
  assign report_live[1] = (out_count == 2'd2);
  assign report_dest_first[0] = head_report.dest_first;
  assign report_dest_first[1] = second_report.dest_first;
  assign report_dest_last[0] = head_report.dest_last;
  assign report_dest_last[1] = second_report.dest_last;

  assign event_trim = taken && head_report.fault && !head_report.trap;
  assign event_trap = taken && head_report.fault && head_report.trap;
  assign busy = (out_count != 2'd0);

  // Check that the oldest operation is in the table
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (oldest_valid);
    end
  end

endmodule
