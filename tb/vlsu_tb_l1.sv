// L1 data cache model

module vlsu_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_tag,
  input  logic [63:0]  req_addr,
  input  logic [6:0]   req_size,
  output logic         rsp_valid,
  output logic [5:0]   rsp_tag,
  output logic [511:0] rsp_data,
  output logic         rsp_fault,
  output logic [5:0]   rsp_fault_offset
);
  import vlsu_tb_pkg::*;

  // Knobs
  int ready_percent = 100;
  int latency_min = 1;
  int latency_max = 40;
  bit hold = 0;
  int latency_for [logic [63:0]];
  bit release_now [logic [63:0]];

  typedef struct {
    logic [5:0] tag;
    logic [63:0] addr;
    int size;
    longint due;
  } pending_t;

  pending_t pending [$];
  bit slot_taken [longint];
  longint cycle = 0;
  int outstanding = 0;
  int max_outstanding = 0;

  function automatic logic [511:0] junk();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) value[32*w +: 32] = random32();
    return value;
  endfunction

  // Clear the response history and the latency overrides
  function automatic void clear_overrides();
    latency_for.delete();
    release_now.delete();
    max_outstanding = outstanding;
  endfunction

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    rsp_fault = 1'b0;
    rsp_fault_offset = '0;
  end

  always @(posedge clk) begin
    int pick;
    cycle = cycle + 1;

    // Drop every request on a core reset
    if (!rst_n) begin
      pending.delete();
      slot_taken.delete();
      outstanding = 0;
      rsp_valid <= 1'b0;
      req_ready <= chance(ready_percent);
    end else begin
      // Take a request, and give it a response cycle of its own within the latency range, so that no
      // answer comes later than the largest latency
      if (req_valid && req_ready) begin
        pending_t entry;
        entry.tag = req_tag;
        entry.addr = req_addr;
        entry.size = int'(req_size);
        if (latency_for.exists(req_addr)) begin
          entry.due = cycle + longint'(latency_for[req_addr]) - 1;
          while (slot_taken.exists(entry.due)) entry.due++;
        end else begin
          entry.due = cycle + longint'(random_range(latency_min, latency_max)) - 1;
          for (int attempt = 0; attempt < 8 && slot_taken.exists(entry.due); attempt++) begin
            entry.due = cycle + longint'(random_range(latency_min, latency_max)) - 1;
          end
          if (slot_taken.exists(entry.due)) begin
            entry.due = cycle + longint'(latency_min) - 1;
            while (slot_taken.exists(entry.due)) entry.due++;
          end
        end
        slot_taken[entry.due] = 1;
        pending.push_back(entry);
        outstanding++;
        if (outstanding > max_outstanding) max_outstanding = outstanding;
      end

      // Answer the due request that has waited longest past its time
      pick = -1;
      foreach (pending[i]) begin
        bit eligible;
        eligible = hold ? release_now.exists(pending[i].addr) : pending[i].due <= cycle;
        if (eligible && (pick < 0 || pending[i].due < pending[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        pending_t entry;
        logic [511:0] data;
        int offset;
        entry = pending[pick];
        pending.delete(pick);
        if (slot_taken.exists(entry.due)) slot_taken.delete(entry.due);
        outstanding--;
        offset = first_fault_offset(entry.addr, entry.size);
        data = junk();
        if (offset < 0) begin
          for (int b = 0; b < entry.size; b++) data[8*b +: 8] = mem_byte(entry.addr + 64'(b));
        end
        rsp_valid <= 1'b1;
        rsp_tag <= entry.tag;
        rsp_data <= data;
        rsp_fault <= offset >= 0;
        rsp_fault_offset <= offset >= 0 ? 6'(offset) : 6'(random32());
      end else begin
        rsp_valid <= 1'b0;
        rsp_tag <= 6'(random32());
        rsp_data <= junk();
        rsp_fault <= random32() % 2 == 0;
        rsp_fault_offset <= 6'(random32());
      end
      req_ready <= chance(ready_percent);
    end
  end

endmodule
