// Bianca-VLSU testbench

`timescale 1ns / 1ps

module bianca_vlsu_tb;
  import vlsu_tb_pkg::*;

  localparam logic [11:0] CONFIG_ADDR = 12'h000;
  localparam logic [11:0] TAG_LIMIT_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] SEG_FAULT_COUNT_ADDR = 12'h010;
  localparam logic [11:0] TRIM_COUNT_ADDR = 12'h014;
  localparam logic [11:0] TRAP_COUNT_ADDR = 12'h018;
  localparam logic [11:0] FLUSH_COUNT_ADDR = 12'h01C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int MAX_ERRORS = 20;
  localparam int IDX_TO_REQ_LIMIT = 7;

  // Run settings
  real period_ns = 1.176;
  string test_name = "random";
  int unsigned seed = 1;
  bit trace = 0;
  longint watchdog_cycles = 80000;

  // Clock
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         csr_clk_en = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         flush_drive = 1'b0;
  logic [15:0]  scan_out;
  logic         issue_valid = 1'b0;
  logic         issue_ready;
  op_word_t     issue_word = '0;
  logic         issue_flush;
  logic         retire_valid;
  logic         retire_ready = 1'b0;
  logic [7:0]   retire_id;
  logic [14:0]  retire_vl;
  logic         retire_fault;
  logic [13:0]  retire_fault_elem;
  logic [63:0]  retire_fault_addr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         rf_rd_req_valid;
  logic         rf_rd_req_ready;
  logic [4:0]   rf_rd_req_reg;
  logic [5:0]   rf_rd_req_beat;
  logic         rf_rd_rsp_valid;
  logic         rf_rd_rsp_ready;
  logic [255:0] rf_rd_rsp_data;
  logic         rf_rd_rsp_stray;
  logic         rf_wr_valid;
  logic         rf_wr_ready;
  logic [4:0]   rf_wr_reg;
  logic [4:0]   rf_wr_beat;
  logic [63:0]  rf_wr_be;
  logic [511:0] rf_wr_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [5:0]   l1_req_tag;
  logic [63:0]  l1_req_addr;
  logic [6:0]   l1_req_size;
  logic         l1_rsp_valid;
  logic [5:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;
  logic         l1_rsp_fault;
  logic [5:0]   l1_rsp_fault_offset;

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
    .issue_op            (issue_word),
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

  vlsu_tb_l1 u_l1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (l1_req_valid),
    .req_ready        (l1_req_ready),
    .req_tag          (l1_req_tag),
    .req_addr         (l1_req_addr),
    .req_size         (l1_req_size),
    .rsp_valid        (l1_rsp_valid),
    .rsp_tag          (l1_rsp_tag),
    .rsp_data         (l1_rsp_data),
    .rsp_fault        (l1_rsp_fault),
    .rsp_fault_offset (l1_rsp_fault_offset)
  );

  vlsu_tb_regfile u_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (rf_rd_req_valid),
    .rd_req_ready (rf_rd_req_ready),
    .rd_req_reg   (rf_rd_req_reg),
    .rd_req_beat  (rf_rd_req_beat),
    .rd_rsp_valid (rf_rd_rsp_valid),
    .rd_rsp_ready (rf_rd_rsp_ready),
    .rd_rsp_data  (rf_rd_rsp_data),
    .rd_rsp_stray (rf_rd_rsp_stray),
    .wr_valid     (rf_wr_valid),
    .wr_ready     (rf_wr_ready),
    .wr_reg       (rf_wr_reg),
    .wr_beat      (rf_wr_beat),
    .wr_be        (rf_wr_be),
    .wr_data      (rf_wr_data)
  );

  vlsu_tb_axil u_axil (
    .clk        (clk),
    .csr_clk_en (csr_clk_en),
    .csr_rst_n  (csr_rst_n),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  // ---------------------------------------------------------------------------
  // Drivers

  // CSR clock enable, high in alternate core cycles
  always @(posedge clk) csr_clk_en <= ~csr_clk_en;

  // Resets and flushes that the runs ask for, driven at clock edges. A run only sets these counts, because
  // a nonblocking assignment made by a run's task can land a cycle late.
  int core_reset_cycles = 8;
  int csr_reset_cycles = 4;
  int flush_cycles = 0;

  always @(posedge clk) begin
    if (core_reset_cycles > 0) begin
      rst_n <= 1'b0;
      core_reset_cycles--;
    end else begin
      rst_n <= 1'b1;
    end
    if (flush_cycles > 0) begin
      flush_drive <= 1'b1;
      flush_cycles--;
    end else begin
      flush_drive <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (csr_clk_en) begin
      if (csr_reset_cycles > 0) begin
        csr_rst_n <= 1'b0;
        csr_reset_cycles--;
      end else begin
        csr_rst_n <= 1'b1;
      end
    end
  end

  // Retire back-pressure
  int retire_percent = 100;

  always @(posedge clk) retire_ready <= chance(retire_percent);

  // Issue and flush
  op_word_t issue_queue [$];
  int issue_percent = 100;
  bit flush_with_next_issue = 0;
  bit flush_on_fault = 0;
  bit auto_flush_on_trap = 0;
  logic flush_with_issue = 1'b0;
  logic flush_auto = 1'b0;
  int auto_flush_delay = -1;
  int random_flush_permille = 0;
  int flush_pause = 0;
  bit wait_write_idle = 0;
  bit trap_hold = 0;

  assign issue_flush = flush_drive | flush_with_issue | flush_auto | (flush_on_fault & l1_rsp_valid & l1_rsp_fault);

  function automatic op_word_t junk_word();
    op_word_t word;
    word = {random64(), random64()};
    return word;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = issue_valid && issue_ready && rst_n;
    if (taken) void'(issue_queue.pop_front());
    if (flush_pause > 0) flush_pause--;
    else if (wait_write_idle && !rf_wr_valid) wait_write_idle = 0;
    flush_with_issue <= 1'b0;
    if (!issue_valid || taken) begin
      if (issue_queue.size() > 0 && !wait_write_idle && flush_pause == 0 && chance(issue_percent)) begin
        issue_valid <= 1'b1;
        issue_word <= issue_queue[0];
        if (flush_with_next_issue) begin
          flush_with_issue <= 1'b1;
          flush_with_next_issue = 0;
        end
      end else begin
        issue_valid <= 1'b0;
        issue_word <= junk_word();
      end
    end
  end

  // Flush some cycles after a trap is reported, or now and then at random. Issue then waits for the write port
  // to go quiet, because a write beat held over the flush could otherwise change the index registers of an
  // operation that has just started; for the same reason no flush comes while the issue port offers an
  // operation that reads registers an operation in the unit writes.
  always @(posedge clk) begin
    bit fire;
    fire = 0;
    flush_auto <= 1'b0;
    if (auto_flush_on_trap && trap_hold && auto_flush_delay < 0 && !flush_auto) auto_flush_delay = random_range(3, 30);
    if (auto_flush_delay > 0) begin
      auto_flush_delay--;
    end else if (auto_flush_delay == 0 && flush_safe()) begin
      auto_flush_delay = -1;
      fire = trap_hold;
    end
    if (random_flush_permille > 0 && flush_safe() && !flush_auto && int'(random32() % 1000) < random_flush_permille) fire = 1;
    if (fire) begin
      flush_auto <= 1'b1;
      flush_pause = 2;
      wait_write_idle = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard

  vlsu_op live [$];
  vlsu_op retired_ops [$];
  vlsu_op dropped_ops [$];
  vlsu_op rd_presented_op;
  vlsu_op req_op;
  vlsu_op req_presented_op;
  vlsu_op wr_presented_op;
  vlsu_op rd_fifo [$];
  vlsu_op tag_op [64];
  int tag_elem [64];
  bit tag_busy [64];
  int req_presented_elem;
  int tags_outstanding = 0;
  int tag_gaps = 0;
  bit flush_pending = 0;
  int flush_first_kept = 0;
  int next_seq = 0;
  int pushed_count = 0;
  int depth = 8;
  logic [511:0] exp_rf [NUM_REGS][WRITE_BEATS];

  // TAG_LIMIT as written, and the larger of old and new while a change settles
  int tag_limit = 63;
  int tag_limit_loose = 63;
  longint tag_limit_settle = 0;

  // Expected event counters
  longint exp_seg_faults = 0;
  longint exp_trims = 0;
  longint exp_traps = 0;
  longint exp_flushes = 0;

  // Port state from one edge to the next
  longint cycle = 0;
  int reset_low_edges = 0;
  longint release_cycle = -100;
  bit seen_issue_ready;
  bit seen_rsp_ready;
  bit out_of_reset = 0;
  longint last_disturb_cycle = 0;
  longint flush_cycle = -100;
  bit rd_waiting = 0;
  logic [10:0] rd_last;
  bit req_waiting = 0;
  logic [76:0] req_last;
  bit wr_waiting = 0;
  write_beat_t wr_last;
  bit retire_waiting = 0;
  logic [101:0] retire_last;
  bit last_tag_valid = 0;
  logic [5:0] last_tag;
  longint l1_stall_count = 0;
  logic [39:0] axil_out_last;
  bit axil_out_known = 0;
  bit csr_edge_before = 0;
  int csr_reset_low_edges = 0;
  int core_resets_done = 0;
  int csr_resets_done = 0;

  // Unit state before each edge, for the STATUS checks: operations in the unit, no flush or reset nearby,
  // and every port quiet
  localparam int HISTORY = 64;
  int ops_history [HISTORY];
  bit calm_history [HISTORY];
  bit quiet_history [HISTORY];
  longint status_read_cycles [$];

  // Figures, and the cycle of every write beat taken
  longint write_cycles [$];
  bit write_firsts [$];
  int idx_to_req_max = 0;
  int idx_to_req_count = 0;
  int lowest_change_rate = 1000;
  int lowest_wide_change_count = 4000;

  // Directed cases
  bit cases_mode = 0;
  int cases_issued = 0;
  logic [159:0] case_ops [0:511];
  logic [607:0] case_writes [0:8191];
  logic [103:0] case_requests [0:8191];
  logic [127:0] case_retires [0:511];
  logic [511:0] case_rf [0:NUM_REGS * WRITE_BEATS - 1];
  logic [51:0] case_pages [0:255];
  int case_write_next = 0;
  logic [71:0] case_request_for [int];
  int case_retire_for [int];
  int case_write_first [int];
  int case_write_count [int];

  function automatic string op_name(vlsu_op op);
    return $sformatf("operation %0d (%s)", op.seq, op_text(op.word));
  endfunction

  function automatic void apply_beat(write_beat_t beat);
    for (int b = 0; b < byte_count; b++) begin
      if (beat.enables[b]) exp_rf[beat.reg_num][beat.beat][8*b +: 8] = beat.data[8*b +: 8];
    end
  endfunction

  // Drop an operation: keep the writes that the register file already took
  function automatic void drop(vlsu_op op);
    op.dropped = 1;
    op.drop_cycle = cycle;
    op.stall_at_drop = l1_stall_count;
    dropped_ops.push_back(op);
    for (int w = 0; w < op.wr_taken; w++) apply_beat(op.writes[w]);
  endfunction

  function automatic void scoreboard_reset();
    foreach (live[i]) drop(live[i]);
    live.delete();
    rd_fifo.delete();
    req_op = null;
    rd_presented_op = null;
    req_presented_op = null;
    wr_presented_op = null;
    for (int t = 0; t < tag_count; t++) begin
      tag_busy[t] = 0;
      tag_op[t] = null;
    end
    tags_outstanding = 0;
    last_tag_valid = 0;
    trap_hold = 0;
    rd_waiting = 0;
    req_waiting = 0;
    wr_waiting = 0;
    retire_waiting = 0;
  endfunction

  function automatic bit flush_safe();
    int first;
    int last;
    if (!issue_valid || issue_word.vl <= issue_word.vstart) return 1;
    index_group(issue_word, first, last);
    foreach (live[i]) begin
      if (groups_overlap(first, last, int'(live[i].word.vd), int'(live[i].word.vd) + live[i].nf * live[i].emul - 1)) return 0;
    end
    return 1;
  endfunction

  function automatic bit unit_idle();
    return live.size() == 0 && tags_outstanding == 0 && rd_fifo.size() == 0 && !rf_wr_valid && !l1_req_valid
           && !retire_valid && !rf_rd_req_valid && cycle - last_disturb_cycle > 4;
  endfunction

  // Compare the bench's own prediction with the reference model's directed case
  function automatic void check_case_prediction(vlsu_op op);
    int first;
    int count;
    logic [127:0] retire;
    if (!case_write_first.exists(op.case_index)) begin
      first = 0;
      count = 0;
    end else begin
      first = case_write_first[op.case_index];
      count = case_write_count[op.case_index];
    end
    if (count != op.writes.size()) begin
      report_error($sformatf("case %0d: the bench predicts %0d write beats, the reference model %0d", op.case_index,
                             op.writes.size(), count));
    end else begin
      for (int w = 0; w < count; w++) begin
        logic [607:0] line;
        line = case_writes[first + w];
        if (line[591:0] != {3'b000, op.writes[w].reg_num, 3'b000, op.writes[w].beat, op.writes[w].enables, op.writes[w].data}) begin
          report_error($sformatf("case %0d: write beat %0d of the bench's prediction differs from the reference model's",
                                 op.case_index, w));
        end
      end
    end
    retire = case_retires[case_retire_for[op.case_index]];
    if (retire[103:88] != 16'(op.final_vl) || retire[80] != (op.trim >= 0)
        || (op.trim >= 0 && (retire[79:64] != 16'(op.trim) || retire[63:0] != op.fault_addr))) begin
      report_error($sformatf("case %0d: the bench predicts vl %0d, the reference model %0d", op.case_index,
                             op.final_vl, retire[103:88]));
    end
    for (int i = op.vstart; i <= op.required_last && op.active; i++) begin
      logic [71:0] request;
      request = case_request_for.exists(op.case_index * 65536 + i) ? case_request_for[op.case_index * 65536 + i] : '1;
      if (request != {8'(op.segment_bytes), op.address[i - op.vstart]}) begin
        report_error($sformatf("case %0d: request for element %0d differs from the reference model's", op.case_index, i));
        break;
      end
    end
  endfunction

  // Index read request presented
  function automatic void read_presented(logic [4:0] reg_num, logic [5:0] beat);
    logic [10:0] got;
    vlsu_op op;
    vlsu_op candidate;
    int position;
    int first;
    int last;
    got = {reg_num, beat};
    op = rd_presented_op;

    // Test a null handle on its own, because the simulator may evaluate both sides of &&
    if (op != null) begin
      if (!op.dropped && !op.retired && op.rd_next <= op.rd_last) begin
        if (op.read_beat(op.rd_next) == got) begin
          op.rd_next++;
          return;
        end
      end
      if (!op.dropped && !op.retired && op.rd_next <= op.required_last * op.index_bits / 256) begin
        report_error($sformatf("index read v%0d beat %0d, expected v%0d beat %0d of %s", reg_num, beat,
                               op.read_beat(op.rd_next) >> 6, op.read_beat(op.rd_next) % 64, op_name(op)));
      end
    end

    // First read of the next operation
    candidate = null;
    foreach (live[i]) begin
      if (live[i].active && !live[i].reads_started) begin
        candidate = live[i];
        position = i;
        break;
      end
    end
    if (candidate == null) begin
      report_error($sformatf("index read v%0d beat %0d with no operation that still has indices to read", reg_num, beat));
      return;
    end
    index_group(candidate.word, first, last);
    for (int i = 0; i < position; i++) begin
      int emul_regs;
      emul_regs = live[i].nf * live[i].emul;
      if (groups_overlap(first, last, int'(live[i].word.vd), int'(live[i].word.vd) + emul_regs - 1)) begin
        report_error($sformatf("index read of %s started before %s, which writes its index registers, retired",
                               op_name(candidate), op_name(live[i])));
      end
    end
    candidate.predict(depth);
    candidate.reads_started = 1;
    if (trace) begin
      note($sformatf("trace: first index read of %s: vl %0d after faults, %0d write beats, first address %h", op_name(candidate),
                     candidate.final_vl, candidate.writes.size(), candidate.address[0]));
    end
    if (cases_mode && candidate.case_index >= 0) check_case_prediction(candidate);
    if (candidate.read_beat(candidate.rd_next) != got) begin
      report_error($sformatf("index read v%0d beat %0d, expected v%0d beat %0d as the first of %s", reg_num, beat,
                             candidate.read_beat(candidate.rd_next) >> 6, candidate.read_beat(candidate.rd_next) % 64,
                             op_name(candidate)));
    end
    candidate.rd_next++;
    rd_presented_op = candidate;
  endfunction

  function automatic int allowed_tags();
    return (cycle < tag_limit_settle ? tag_limit_loose : tag_limit) + 1;
  endfunction

  // A request whose tag was taken before a trim or a flush still leaves, behind the requests already in the
  // address unit; allow six cycles for that pipeline, plus every cycle in which the L1 held the port
  function automatic bit request_in_grace(vlsu_op op, longint since, longint stalls_then);
    return cycle - since <= 6 + (l1_stall_count - stalls_then);
  endfunction

  function automatic bit request_matches(vlsu_op op, int element, logic [63:0] addr, logic [6:0] size);
    if (element < op.vstart || element >= op.vl) return 0;
    return addr == op.address[element - op.vstart] && int'(size) == op.segment_bytes;
  endfunction

  // Cache request presented
  function automatic void request_presented(logic [5:0] tag, logic [63:0] addr, logic [6:0] size);
    vlsu_op op;
    vlsu_op candidate;
    int element;
    bit matched;

    // Tag rules: tags follow the ring in order. A ring entry without a request, such as the marker of an
    // operation with no segment, leaves a gap.
    if (last_tag_valid && tag == last_tag) report_error($sformatf("request tag %0d repeats the previous tag", tag));
    if (last_tag_valid && tag != last_tag + 6'd1) begin
      tag_gaps++;
      if (trace) note($sformatf("trace: request tag %0d after tag %0d", tag, last_tag));
    end
    last_tag = tag;
    last_tag_valid = 1;
    if (tag_busy[tag]) report_error($sformatf("request tag %0d is still outstanding", tag));
    if (tags_outstanding + 1 > allowed_tags()) begin
      report_error($sformatf("request with %0d tags already outstanding, over TAG_LIMIT %0d", tags_outstanding, allowed_tags() - 1));
    end

    // Operation and element
    op = req_op;
    matched = 0;
    if (op != null) begin
      if (!op.dropped || request_in_grace(op, op.drop_cycle, op.stall_at_drop)) matched = request_matches(op, op.req_next, addr, size);
    end
    if (matched) begin
      element = op.req_next;
      if (element > op.known_trim && !request_in_grace(op, op.known_trim_cycle, op.stall_since_trim)) begin
        report_error($sformatf("request for element %0d of %s, after the fault of element %0d had trimmed it",
                               element, op_name(op), op.known_trim));
      end
      op.req_next++;
    end else begin
      if (op != null) begin
        if (!op.dropped && op.req_next <= op.required_last) begin
          report_error($sformatf("request addr %h size %0d, expected element %0d of %s at %h", addr, size, op.req_next,
                                 op_name(op), op.address[op.req_next - op.vstart]));
        end
      end
      candidate = null;
      foreach (live[i]) begin
        if (live[i].active && !live[i].requests_started) begin
          candidate = live[i];
          break;
        end
      end
      if (candidate == null) begin
        report_error($sformatf("request addr %h with no operation that still has segments", addr));
        req_presented_op = null;
        return;
      end
      if (!candidate.predicted) begin
        report_error($sformatf("request addr %h before any index of %s was read", addr, op_name(candidate)));
        candidate.predict(depth);
        candidate.reads_started = 1;
      end
      if (!request_matches(candidate, candidate.vstart, addr, size)) begin
        report_error($sformatf("request addr %h size %0d, expected the first segment of %s at %h size %0d", addr, size,
                               op_name(candidate), candidate.address[0], candidate.segment_bytes));
      end
      candidate.requests_started = 1;
      candidate.req_next = candidate.vstart + 1;
      element = candidate.vstart;
      op = candidate;
      req_op = candidate;

      // Latency from the first index beat, for an operation that found the unit idle
      if (op.probe) begin
        if (op.probe_beat_cycle == 0) begin
          report_error($sformatf("first request of %s before its first index beat", op_name(op)));
        end else begin
          int delay;
          delay = int'(cycle - op.probe_beat_cycle);
          idx_to_req_count++;
          if (delay > idx_to_req_max) idx_to_req_max = delay;
          if (delay > IDX_TO_REQ_LIMIT) begin
            report_error($sformatf("first request of %s %0d cycles after its first index beat, limit %0d", op_name(op),
                                   delay, IDX_TO_REQ_LIMIT));
          end
        end
      end
    end
    if (cases_mode && op.case_index >= 0 && element <= op.required_last) begin
      logic [71:0] expected;
      expected = case_request_for.exists(op.case_index * 65536 + element) ? case_request_for[op.case_index * 65536 + element] : '1;
      if (expected != {1'b0, size, addr}) begin
        report_error($sformatf("case %0d element %0d: request addr %h size %0d, the reference model has addr %h size %0d",
                               op.case_index, element, addr, size, expected[63:0], expected[71:64]));
      end
    end
    req_presented_op = op;
    req_presented_elem = element;
  endfunction

  // Register write presented
  function automatic void write_presented(write_beat_t got);
    vlsu_op op;
    write_beat_t expected;
    op = null;
    foreach (live[i]) begin
      if (!live[i].predicted) begin
        report_error($sformatf("write v%0d beat %0d while the older %s has read no index", got.reg_num, got.beat,
                               op_name(live[i])));
        return;
      end
      if (live[i].trap) begin
        report_error($sformatf("write v%0d beat %0d of an operation younger than the trap of %s", got.reg_num, got.beat,
                               op_name(live[i])));
        return;
      end
      if (live[i].wr_next < live[i].writes.size()) begin
        op = live[i];
        break;
      end
    end
    if (op == null) begin
      report_error($sformatf("write v%0d beat %0d with no write outstanding", got.reg_num, got.beat));
      wr_presented_op = null;
      return;
    end
    if (trap_hold) begin
      report_error($sformatf("write v%0d beat %0d of %s after a trap and before the flush", got.reg_num, got.beat,
                             op_name(op)));
    end
    expected = op.writes[op.wr_next];
    if (got.reg_num != expected.reg_num || got.beat != expected.beat || got.enables != expected.enables) begin
      report_error($sformatf("write v%0d beat %0d enables %h, expected v%0d beat %0d enables %h (beat %0d of %s)",
                             got.reg_num, got.beat, got.enables, expected.reg_num, expected.beat, expected.enables,
                             op.wr_next, op_name(op)));
    end else begin
      for (int b = 0; b < byte_count; b++) begin
        if (expected.enables[b] && got.data[8*b +: 8] != expected.data[8*b +: 8]) begin
          report_error($sformatf("write v%0d beat %0d byte %0d is %h, expected %h (beat %0d of %s)", got.reg_num,
                                 got.beat, b, got.data[8*b +: 8], expected.data[8*b +: 8], op.wr_next, op_name(op)));
          break;
        end
      end
    end
    if (cases_mode) begin
      logic [607:0] line;
      line = case_writes[case_write_next];
      if (line[607:592] == 16'hFFFF || line[591:512] != {3'b000, got.reg_num, 3'b000, got.beat, got.enables}
          || ((line[511:0] ^ got.data) & byte_mask(got.enables)) != '0) begin
        report_error($sformatf("write %0d differs from the reference model's write of case %0d", case_write_next,
                               line[607:592]));
      end
      case_write_next++;
    end
    op.wr_next++;
    wr_presented_op = op;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] enables);
    logic [511:0] mask;
    for (int b = 0; b < byte_count; b++) mask[8*b +: 8] = {8{enables[b]}};
    return mask;
  endfunction

  // Retire report presented
  function automatic void retire_presented();
    vlsu_op op;
    logic fault;
    if (live.size() == 0) begin
      report_error($sformatf("retire report id %0d with no operation in the unit", retire_id));
      return;
    end
    op = live[0];
    if (trap_hold) begin
      report_error($sformatf("retire report of %s after a trap and before the flush", op_name(op)));
    end
    if (!op.predicted) begin
      report_error($sformatf("retire report of %s before any of its indices was read", op_name(op)));
      return;
    end
    if (op.wr_taken < op.writes.size()) begin
      report_error($sformatf("retire report of %s after %0d of its %0d write beats", op_name(op), op.wr_taken,
                             op.writes.size()));
    end
    fault = op.trim >= 0;
    if (retire_id != op.word.id || int'(retire_vl) != op.final_vl || retire_fault != fault
        || retire_fault_elem != (fault ? 14'(op.trim) : 14'd0) || retire_fault_addr != (fault ? op.fault_addr : 64'd0)) begin
      report_error($sformatf("retire id %0d vl %0d fault %0d elem %0d addr %h, expected id %0d vl %0d fault %0d elem %0d addr %h",
                             retire_id, retire_vl, retire_fault, retire_fault_elem, retire_fault_addr, op.word.id,
                             op.final_vl, fault, fault ? op.trim : 0, fault ? op.fault_addr : 64'd0));
    end
    if (cases_mode && op.case_index >= 0) begin
      logic [127:0] line;
      line = case_retires[case_retire_for[op.case_index]];
      if (line[111:0] != {retire_id, 1'b0, retire_vl, 7'd0, retire_fault, 2'd0, retire_fault_elem, retire_fault_addr}) begin
        report_error($sformatf("retire of case %0d differs from the reference model's", op.case_index));
      end
    end
    op.retire_presented = 1;
  endfunction

  function automatic void retire_taken();
    vlsu_op op;
    if (live.size() == 0) return;
    op = live.pop_front();
    op.retired = 1;
    if (trace) note($sformatf("trace: retired %s", op_name(op)));
    foreach (op.writes[w]) apply_beat(op.writes[w]);
    if (op.trim >= 0) begin
      if (op.trap) begin
        exp_traps++;
        trap_hold = 1;
      end else begin
        exp_trims++;
      end
    end
    retired_ops.push_back(op);
  endfunction

  // A flush drops every operation that has not retired. A transfer that the unit presents in the cycle after
  // the flush was loaded at the flush edge, so it counts as already presented: the drop takes effect after
  // the next edge's presentations.
  function automatic void flush_seen();
    exp_flushes++;
    if (trace) note($sformatf("trace: flush with %0d operations in the unit", live.size()));
    flush_pending = 1;
    trap_hold = 0;
    flush_cycle = cycle;
    last_disturb_cycle = cycle;
  endfunction

  function automatic void flush_drop();
    vlsu_op kept [$];
    foreach (live[i]) begin
      if (live[i].retire_presented || live[i].seq >= flush_first_kept) kept.push_back(live[i]);
      else drop(live[i]);
    end
    live = kept;
    flush_pending = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: every port, every cycle, sampled at the rising edge of clk

  always @(posedge clk) begin
    logic [39:0] axil_out;
    logic core_handshake_outputs;
    cycle = cycle + 1;
    now_cycle = cycle;

    // Record the state before this edge
    ops_history[cycle % HISTORY] = live.size();
    calm_history[cycle % HISTORY] = cycle - last_disturb_cycle > 6;
    quiet_history[cycle % HISTORY] = live.size() == 0 && tags_outstanding == 0 && rd_fifo.size() == 0 && !rf_wr_valid
                                     && !retire_valid && !l1_req_valid && !rf_rd_req_valid && cycle - last_disturb_cycle > 6;

    // Outputs of the core domain in reset, from the third edge with rst_n low
    core_handshake_outputs = issue_ready | retire_valid | rf_rd_req_valid | rf_rd_rsp_ready | rf_wr_valid | l1_req_valid;
    if (reset_low_edges >= 3 && core_handshake_outputs !== 1'b0) begin
      report_error($sformatf("valid or ready output high after %0d edges with rst_n low (issue_ready %b retire_valid %b rf_rd_req_valid %b rf_rd_rsp_ready %b rf_wr_valid %b l1_req_valid %b)",
                             reset_low_edges, issue_ready, retire_valid, rf_rd_req_valid, rf_rd_rsp_ready, rf_wr_valid,
                             l1_req_valid));
    end

    if (!rst_n) begin
      flush_pending = 0;
      reset_low_edges++;
      if (reset_low_edges == 1) scoreboard_reset();
      last_disturb_cycle = cycle;
    end else begin
      if (reset_low_edges > 0) begin
        core_resets_done++;
        release_cycle = cycle;
        seen_issue_ready = 0;
        seen_rsp_ready = 0;
        out_of_reset = reset_low_edges >= 4;
      end
      reset_low_edges = 0;
      monitor_ports();
    end

    // CSR outputs move only after a CSR clock edge
    axil_out = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp};
    if (axil_out_known && axil_out !== axil_out_last && !csr_edge_before) begin
      report_error($sformatf("AXI output changed after a core clock edge that was not a CSR clock edge (%h to %h)",
                             axil_out_last, axil_out));
    end
    axil_out_last = axil_out;
    axil_out_known = out_of_reset;
    csr_edge_before = csr_clk_en;

    // AXI port idle in CSR reset, from the third CSR edge with csr_rst_n low
    if (csr_clk_en) begin
      if (csr_reset_low_edges >= 3 && (axil_awready | axil_wready | axil_bvalid | axil_arready | axil_rvalid) !== 1'b0) begin
        report_error("AXI valid or ready output high in CSR reset");
      end
      if (csr_rst_n && csr_reset_low_edges > 0) csr_resets_done++;
      csr_reset_low_edges = csr_rst_n ? 0 : csr_reset_low_edges + 1;
    end

    // STATUS reads
    while (u_axil.read_log.size() > 0) check_status_read(u_axil.read_log.pop_front());

    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: the %s run is still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic void monitor_ports();
    // Readiness after reset
    if (cycle - release_cycle <= 5) begin
      if (issue_ready) seen_issue_ready = 1;
      if (rf_rd_rsp_ready) seen_rsp_ready = 1;
      if (cycle - release_cycle == 5 && !(seen_issue_ready && seen_rsp_ready)) begin
        report_error("issue_ready or rf_rd_rsp_ready did not rise within four cycles after rst_n was sampled high");
      end
    end else if (!rf_rd_rsp_ready) begin
      report_error("rf_rd_rsp_ready low out of reset");
    end

    // No unknown control outputs
    if (out_of_reset && $isunknown({issue_ready, retire_valid, rf_rd_req_valid, rf_rd_rsp_ready, rf_wr_valid, l1_req_valid,
                                   axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
      report_error("unknown value on a valid or ready output");
    end

    // The unit takes a new operation in the cycle after a flush
    if (cycle == flush_cycle + 1 && !issue_ready) report_error("issue_ready low in the cycle after a flush");

    // Issue
    if (issue_valid && issue_ready) begin
      vlsu_op op;
      op = new(issue_word, next_seq);
      next_seq++;
      op.probe = unit_idle();
      op.issue_cycle = cycle;
      if (trace) note($sformatf("trace: issued %s", op_name(op)));
      if (cases_mode) begin
        op.case_index = cases_issued;
        cases_issued++;
        if (!op.active) check_case_prediction(op);
      end
      live.push_back(op);
    end

    // Index read requests
    if (rd_waiting && !(rf_rd_req_valid && {rf_rd_req_reg, rf_rd_req_beat} == rd_last)) begin
      report_error("rf_rd_req changed or withdrawn before it was taken");
    end
    if (rf_rd_req_valid && !rd_waiting) read_presented(rf_rd_req_reg, rf_rd_req_beat);
    if (rf_rd_req_valid && rf_rd_req_ready) rd_fifo.push_back(rd_presented_op);
    rd_waiting = rf_rd_req_valid && !rf_rd_req_ready;
    rd_last = {rf_rd_req_reg, rf_rd_req_beat};

    // Index beats
    if (rf_rd_rsp_valid && rf_rd_rsp_ready && !rf_rd_rsp_stray) begin
      vlsu_op op;
      if (rd_fifo.size() == 0) begin
        report_error("bench: index beat with no read outstanding");
      end else begin
        op = rd_fifo.pop_front();
        if (op != null) begin
          if (op.probe && op.probe_beat_cycle == 0) op.probe_beat_cycle = cycle;
        end
      end
    end

    // Cache requests
    if (req_waiting && !(l1_req_valid && {l1_req_tag, l1_req_addr, l1_req_size} == req_last)) begin
      report_error("l1_req changed or withdrawn before it was taken");
    end
    if (l1_req_valid && !req_waiting) request_presented(l1_req_tag, l1_req_addr, l1_req_size);
    if (l1_req_valid && l1_req_ready) begin
      tag_busy[l1_req_tag] = 1;
      tag_op[l1_req_tag] = req_presented_op;
      tag_elem[l1_req_tag] = req_presented_elem;
      tags_outstanding++;
      if (req_presented_op != null) begin
        if (req_presented_elem > req_presented_op.known_trim) req_presented_op.late_requests++;
      end
    end
    if (l1_req_valid && !l1_req_ready) l1_stall_count++;
    req_waiting = l1_req_valid && !l1_req_ready;
    req_last = {l1_req_tag, l1_req_addr, l1_req_size};

    // Cache responses
    if (l1_rsp_valid) begin
      vlsu_op op;
      if (!tag_busy[l1_rsp_tag]) begin
        report_error($sformatf("bench: response for tag %0d, which is not outstanding", l1_rsp_tag));
      end else begin
        tag_busy[l1_rsp_tag] = 0;
        tags_outstanding--;
        op = tag_op[l1_rsp_tag];
        if (l1_rsp_fault) begin
          exp_seg_faults++;
          if (op != null) begin
            op.faults_seen.push_back(tag_elem[l1_rsp_tag]);
            if (tag_elem[l1_rsp_tag] < op.known_trim) begin
              op.known_trim = tag_elem[l1_rsp_tag];
              op.known_trim_cycle = cycle;
              op.stall_since_trim = l1_stall_count;
            end
          end
        end
      end
    end

    // Retire reports, judged before this edge's write so that a report must follow its last write
    if (retire_waiting && !(retire_valid && {retire_id, retire_vl, retire_fault, retire_fault_elem, retire_fault_addr} == retire_last)) begin
      report_error("retire report changed or withdrawn before it was taken");
    end
    if (retire_valid && !retire_waiting) retire_presented();
    if (retire_valid && retire_ready) retire_taken();
    retire_waiting = retire_valid && !retire_ready;
    retire_last = {retire_id, retire_vl, retire_fault, retire_fault_elem, retire_fault_addr};

    // Register writes
    if (wr_waiting && !(rf_wr_valid && {rf_wr_reg, rf_wr_beat, rf_wr_be, rf_wr_data} == wr_last)) begin
      report_error("rf_wr changed or withdrawn before it was taken");
    end
    if (rf_wr_valid && !wr_waiting) write_presented({rf_wr_reg, rf_wr_beat, rf_wr_be, rf_wr_data});
    if (rf_wr_valid && rf_wr_ready && wr_presented_op != null) begin
      vlsu_op op;
      op = wr_presented_op;
      if (op.dropped) apply_beat(op.writes[op.wr_taken]);
      op.wr_taken++;
      if (op.first_write_cycle < 0) op.first_write_cycle = cycle;
      op.last_write_cycle = cycle;
      write_cycles.push_back(cycle);
      write_firsts.push_back(op.wr_taken == 1);
    end
    wr_waiting = rf_wr_valid && !rf_wr_ready;
    wr_last = {rf_wr_reg, rf_wr_beat, rf_wr_be, rf_wr_data};

    // Flush, after this edge's transfers
    if (flush_pending) flush_drop();
    if (issue_flush) begin
      flush_seen();
      flush_first_kept = next_seq;
    end
  endfunction

  // An operation is in the unit from the edge that takes it to the edge that takes its retire report. A read
  // of STATUS samples the unit at its address handshake, and STATUS is allowed one cycle to follow. The
  // operation count is only bounded here, because the bench cannot see an operation leave the issue queue.
  function automatic void check_status_read(axil_read_t read);
    longint n;
    int now_ops;
    int before_ops;
    bit busy;
    int ops;
    if (read.addr[11:2] != STATUS_ADDR[11:2] || read.resp != OKAY) return;
    n = read.address_cycle;
    if (n < 2 || cycle - n >= HISTORY - 1) begin
      report_error($sformatf("bench: STATUS read at cycle %0d is outside the recorded history", n));
      return;
    end
    status_read_cycles.push_back(n);
    now_ops = ops_history[n % HISTORY];
    before_ops = ops_history[(n - 1) % HISTORY];
    busy = read.data[0];
    ops = int'(read.data[5:2]);
    if (now_ops > 0 && before_ops > 0 && !busy) begin
      report_error($sformatf("STATUS read at cycle %0d shows the unit not busy with %0d operations in it", n, now_ops));
    end
    if (quiet_history[n % HISTORY] && quiet_history[(n - 1) % HISTORY] && (busy || ops != 0)) begin
      report_error($sformatf("STATUS read at cycle %0d shows busy %0d and %0d operations in an idle unit", n, busy, ops));
    end
    if (calm_history[n % HISTORY] && calm_history[(n - 1) % HISTORY] && ops > now_ops && ops > before_ops) begin
      report_error($sformatf("STATUS read at cycle %0d counts %0d operations, the unit holds %0d", n, ops,
                             now_ops > before_ops ? now_ops : before_ops));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tasks and runs

  function automatic void finish_run();
    if (idx_to_req_count == 0) begin
      report_error("no operation found the unit idle, so idx_to_req_cycles was not measured");
    end
    $display("FIGURE idx_to_req_cycles %0d", idx_to_req_max);
    note($sformatf("%0d operations issued, %0d retired, %0d dropped; %0d faulting responses, %0d trims, %0d traps, %0d flush cycles since the last counter reset",
                   next_seq, retired_ops.size(), dropped_ops.size(), exp_seg_faults, exp_trims, exp_traps, exp_flushes));
    note($sformatf("%0d gaps in the request tag sequence", tag_gaps));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in the %s run", error_count, test_name);
    end
    $finish;
  endfunction

  // Steps of the runs are static methods of a class, which Verilator compiles once each instead of copying
  // them into every caller
  class steps;


    static function void timeout(string what);
      report_error($sformatf("timeout: %s (%0d operations in the unit, %0d tags outstanding, %0d queued for issue)", what,
                             live.size(), tags_outstanding, issue_queue.size()));
      finish_run();
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static function bit unit_quiet();
      return issue_queue.size() == 0 && !issue_valid && live.size() == 0 && tags_outstanding == 0 && rd_fifo.size() == 0
             && !rf_wr_valid && !retire_valid && !l1_req_valid && !rf_rd_req_valid && !rf_rd_rsp_valid;
    endfunction

    // Wait until every operation has retired or been dropped and every port is quiet
    static task wait_idle(string what, int limit = 20000);
      int quiet;
      quiet = 0;
      for (int c = 0; c < limit && quiet < 4; c++) begin
        @(posedge clk);
        quiet = unit_quiet() ? quiet + 1 : 0;
      end
      if (quiet < 4) timeout($sformatf("%s did not finish", what));
    endtask

    static task wait_retired(vlsu_op op, int limit = 20000);
      for (int c = 0; c < limit && !(op.retired || op.dropped); c++) @(posedge clk);
      if (!(op.retired || op.dropped)) timeout($sformatf("%s did not retire", op_name(op)));
    endtask

    // The scoreboard's record of an issued operation, by sequence number
    static function vlsu_op find_op(int seq);
      foreach (live[i]) if (live[i].seq == seq) return live[i];
      for (int i = retired_ops.size() - 1; i >= 0; i--) if (retired_ops[i].seq == seq) return retired_ops[i];
      foreach (dropped_ops[i]) if (dropped_ops[i].seq == seq) return dropped_ops[i];
      return null;
    endfunction

    static task wait_issued(int seq, output vlsu_op op);
      op = find_op(seq);
      for (int c = 0; c < 20000 && op == null; c++) begin
        @(posedge clk);
        op = find_op(seq);
      end
      if (op == null) timeout($sformatf("operation %0d was not taken", seq));
    endtask

    // Issue one operation and return its sequence number
    static function int issue(op_word_t word);
      if (!legal(word)) report_error($sformatf("bench: illegal operation %s", op_text(word)));
      issue_queue.push_back(word);
      pushed_count++;
      return pushed_count - 1;
    endfunction

    // Flush for some cycles, and return once the last flush cycle has been sampled
    static task pulse_flush(int cycles = 1);
      longint target;
      target = exp_flushes + cycles;
      flush_cycles = cycles;
      for (int c = 0; c < 100 && exp_flushes < target; c++) @(posedge clk);
      if (exp_flushes < target) timeout("the flush was not seen");
    endtask

    static function int queue_csr_command(axil_kind_t kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      axil_command_t command;
      command.kind = kind;
      command.addr = addr;
      command.data = data;
      command.strb = strb;
      u_axil.commands.push_back(command);
      return u_axil.done_count + u_axil.commands.size() + (u_axil.active ? 1 : 0) - 1;
    endfunction

    static task csr_command(axil_kind_t kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      int done;
      done = queue_csr_command(kind, addr, data, strb);
      for (int c = 0; c < 2000 && u_axil.done_count <= done; c++) @(posedge clk);
      if (u_axil.done_count <= done) timeout($sformatf("AXI access to %h got no response", addr));
    endtask

    static task csr_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      csr_command(READ, addr, '0, '0);
      data = u_axil.read_data;
      resp = u_axil.read_resp;
    endtask

    static function void after_csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      if (addr == TAG_LIMIT_ADDR && strb[0] && u_axil.write_resp == OKAY) note_tag_limit(int'(data[5:0]));
      if (u_axil.write_resp == OKAY && addr >= SEG_FAULT_COUNT_ADDR && addr <= FLUSH_COUNT_ADDR) begin
        case (addr)
          SEG_FAULT_COUNT_ADDR: exp_seg_faults = 0;
          TRIM_COUNT_ADDR: exp_trims = 0;
          TRAP_COUNT_ADDR: exp_traps = 0;
          default: exp_flushes = 0;
        endcase
      end
    endfunction

    static task csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, axil_kind_t kind = WRITE);
      csr_command(kind, addr, data, strb);
      after_csr_write(addr, data, strb);
    endtask

    static function void note_tag_limit(int value);
      tag_limit_loose = value > tag_limit ? value : tag_limit;
      tag_limit = value;
      tag_limit_settle = cycle + 16;
    endfunction

    static function void check_csr_value(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
      if (u_axil.read_resp != OKAY) begin
        report_error($sformatf("read of %s (%h) answered %b, expected OKAY", what, addr, u_axil.read_resp));
      end
      if ((u_axil.read_data & mask) != (expected & mask)) begin
        report_error($sformatf("read of %s (%h) gave %h, expected %h under mask %h", what, addr, u_axil.read_data, expected,
                               mask));
      end
    endfunction

    static task csr_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
      csr_command(READ, addr, '0, '0);
      check_csr_value(addr, expected, mask, what);
    endtask

    static task check_counters(string when);
      note($sformatf("checking the fault counters %s", when));
      csr_expect(SEG_FAULT_COUNT_ADDR, 32'(exp_seg_faults), '1, "SEG_FAULT_COUNT");
      csr_expect(TRIM_COUNT_ADDR, 32'(exp_trims), '1, "TRIM_COUNT");
      csr_expect(TRAP_COUNT_ADDR, 32'(exp_traps), '1, "TRAP_COUNT");
      csr_expect(FLUSH_COUNT_ADDR, 32'(exp_flushes), '1, "FLUSH_COUNT");
    endtask

    static task check_status_idle(string when);
      csr_expect(STATUS_ADDR, 32'h0, 32'h3F, $sformatf("STATUS %s", when));
    endtask

    // Compare the whole register file with the scoreboard's
    static function void check_register_file(string when);
      int mismatches;
      mismatches = 0;
      for (int r = 0; r < register_count; r++) begin
        for (int b = 0; b < beat_count; b++) begin
          if (rf_state[r][b] != exp_rf[r][b]) begin
            if (mismatches < 4) report_error($sformatf("register v%0d beat %0d differs from the scoreboard's %s", r, b, when));
            mismatches++;
          end
        end
      end
      if (mismatches == 0) note($sformatf("register file matches the scoreboard %s", when));
    endfunction

    // Set one index in the register file and in the scoreboard's copy
    static function void set_index(int vs2, int element, int bits, logic [63:0] value);
      longint offset;
      int reg_num;
      int bit_in_reg;
      offset = longint'(element) * bits;
      reg_num = vs2 + int'(offset / VLEN);
      bit_in_reg = int'(offset % VLEN);
      for (int k = 0; k < bits; k++) begin
        rf_state[reg_num][(bit_in_reg + k) / 512][(bit_in_reg + k) % 512] = value[k];
        exp_rf[reg_num][(bit_in_reg + k) / 512][(bit_in_reg + k) % 512] = value[k];
      end
    endfunction

    // Indices one page apart, each segment inside its own page
    static function void spread_indices(int vs2, int count, int size);
      for (int i = 0; i < count; i++) set_index(vs2, i, 64, 64'(i) * 4096 + 64'(random_range(0, (4096 - size) / 8) * 8));
    endfunction

    static function logic [63:0] segment_addr(op_word_t word, int element);
      vlsu_op op;
      op = new(word, -1);
      return word.base + op.index_value(element);
    endfunction

    static function void fault_at(op_word_t word, int element);
      logic [63:0] addr;
      addr = segment_addr(word, element);
      fault_pages[addr[63:PAGE_SHIFT]] = 1;
    endfunction

    static function logic [63:0] region(int number);
      return {16'h0000, 16'(number), 32'h0000_0000} | 64'h0000_4000_0000_0000;
    endfunction

    static function void set_stalls(int percent);
      issue_percent = percent;
      retire_percent = percent;
      u_l1.ready_percent = percent;
      u_regfile.rd_ready_percent = percent;
      u_regfile.wr_ready_percent = percent;
    endfunction

    // Random legal operation with indices in v24 to v31, or in a register group that an older operation wrote
    static function op_word_t random_op(int max_vl, int id, int dependency_percent = 0);
      op_word_t word;
      logic [2:0] lmul_codes [7] = '{3'd0, 3'd0, 3'd1, 3'd2, 3'd7, 3'd6, 3'd5};
      for (int attempt = 0; attempt < 1000; attempt++) begin
        int eew;
        int emul;
        int nf;
        int vl;
        int vstart;
        int iw;
        int vd;
        int vs2;
        logic [2:0] lmul;
        eew = 8 << random_range(0, 3);
        lmul = lmul_codes[random_range(0, 6)];
        emul = emul_of(lmul);
        nf = random_range(1, 8 / emul);
        vl = random_range(1, max_vl);
        if (vl > vl_max(2'($clog2(eew) - 3), lmul)) vl = vl_max(2'($clog2(eew) - 3), lmul);
        vstart = chance(25) ? random_range(0, vl + 2) : 0;
        iw = 8 << random_range(0, 3);
        vd = random_range(0, FIRST_INDEX_REG - nf * emul);
        vs2 = chance(dependency_percent) ? random_range(0, 23) : random_range(FIRST_INDEX_REG, NUM_REGS - 1);
        word = make_op(random64(), vl, vstart, id, vd, vs2, nf, iw, eew, lmul);
        if (legal(word)) return word;
      end
      report_error("bench: no legal random operation found");
      return make_op(64'h1000, 1, 0, id, 0, 24, 1, 8, 8);
    endfunction

    // An operation on an idle unit, for the latency figure
    static task idle_probe(int id);
      wait_idle("the unit before the probe");
      void'(issue(make_op(region(900 + id), 24, 0, id, 0, 24, 2, 32, 64)));
      wait_idle("the probe operation");
    endtask

    // Cycles without a write beat inside the throughput window, and how many of them come before an
    // operation's first beat
    static function void report_write_gaps(longint first, longint last);
      longint idle;
      longint idle_at_change;
      idle = 0;
      idle_at_change = 0;
      for (int i = 1; i < write_cycles.size(); i++) begin
        if (write_cycles[i] <= first || write_cycles[i] > last) continue;
        idle += write_cycles[i] - write_cycles[i - 1] - 1;
        if (write_firsts[i]) idle_at_change += write_cycles[i] - write_cycles[i - 1] - 1;
      end
      note($sformatf("%0d cycles without a write beat in the window, %0d of them before an operation's first beat", idle,
                     idle_at_change));
    endfunction

    // Throughput over the window that starts at the first write of the second operation
    static function int segments_per_kcycle(int first_op);
      longint first;
      longint last;
      longint segments;
      int writers;
      first = -1;
      last = -1;
      segments = 0;
      writers = 0;
      foreach (retired_ops[i]) begin
        vlsu_op op;
        op = retired_ops[i];
        if (op.seq < first_op || op.first_write_cycle < 0) continue;
        writers++;
        if (writers == 1) continue;
        if (first < 0) first = op.first_write_cycle;
        if (op.last_write_cycle > last) last = op.last_write_cycle;
        segments += op.segments_written();
      end
      if (first < 0) begin
        report_error("bench: no second operation to start the throughput window");
        return 0;
      end
      note($sformatf("%0d segments written in %0d cycles", segments, last - first + 1));
      report_write_gaps(first, last);
      return int'((segments * 1000 + (last - first + 1) / 2) / (last - first + 1));
    endfunction

    // ---------------------------------------------------------------------------
    // Resets

    static task core_reset(int cycles = 6);
      int previous;
      previous = core_resets_done;
      core_reset_cycles = cycles;
      for (int c = 0; c < 100 && core_resets_done == previous; c++) @(posedge clk);
    endtask

    // Expectations after a CSR reset: counters clear and TAG_LIMIT at its reset value
    static function void csr_reset_expected();
      exp_seg_faults = 0;
      exp_trims = 0;
      exp_traps = 0;
      exp_flushes = 0;
      tag_limit = 63;
      tag_limit_loose = 63;
    endfunction

    `include "vlsu_tb_tests.svh"

  endclass

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    logic [31:0] config_value;
    logic [1:0] resp;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    $display("bench: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Register file fill
    for (int r = 0; r < register_count; r++) begin
      for (int b = 0; b < beat_count; b++) begin
        rf_state[r][b] = rf_fill_beat(r, b);
        exp_rf[r][b] = rf_state[r][b];
      end
    end

    // Both resets, then the unit's constants
    for (int c = 0; c < 100 && !(rst_n && csr_rst_n); c++) @(posedge clk);
    steps::wait_cycles(8);
    steps::csr_read(CONFIG_ADDR, config_value, resp);
    depth = int'(config_value[7:0]);
    note($sformatf("CONFIG %h: transpose depth %0d", config_value, depth));
    if (resp != OKAY || !(depth == 4 || depth == 8) || config_value[23:8] != 16'h0840 || config_value[31:24] != 8'h00) begin
      report_error($sformatf("CONFIG reads %h (%b), expected depth 4 or 8, 64 tags and 8 table entries", config_value, resp));
      if (!(depth == 4 || depth == 8)) depth = 8;
    end

    case (test_name)
      "workload": steps::test_workload();
      "short": steps::test_short();
      "width_change": steps::test_width_change();
      "layout": steps::test_layout();
      "faults": steps::test_faults();
      "flush": steps::test_flush();
      "stall": steps::test_stall();
      "resets": steps::test_resets();
      "csr": steps::test_csr();
      "hazards": steps::test_hazards();
      "cases": steps::test_cases();
      "random": steps::test_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Final state
    steps::wait_idle("the last operations");
    steps::check_register_file("at the end");
    finish_run();
  end

endmodule
