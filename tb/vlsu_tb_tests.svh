// Bianca-VLSU testbench runs

    // Operation of a given shape, with its destination in v0 to v23 and its indices in v24 to v31
    static function op_word_t placed_op(int vl, int vstart, int nf, int iw, int eew, logic [2:0] lmul, int id);
      op_word_t word;
      int emul;
      int limit;
      emul = emul_of(lmul);
      limit = vl_max(2'($clog2(eew) - 3), lmul);
      if (vl > limit) vl = limit;
      for (int attempt = 0; attempt < 200; attempt++) begin
        // Narrow the indices when the group would not fit in v24 to v31
        if (attempt % 50 == 49 && iw > 8) iw = iw / 2;
        word = make_op(random64(), vl, vstart, id, random_range(0, FIRST_INDEX_REG - nf * emul),
                       random_range(FIRST_INDEX_REG, NUM_REGS - 1), nf, iw, eew, lmul);
        if (legal(word)) return word;
      end
      report_error($sformatf("bench: no placement for vl %0d nf %0d iw %0d eew %0d lmul %0d", vl, nf, iw, eew, lmul));
      return make_op(64'h1000, 1, 0, id, 0, 24, 1, 8, 8);
    endfunction

    // Flush, then offer an operation in the next cycle and let it run to the end
    static task flush_and_follow(string state, int id);
      note($sformatf("flush: %s", state));
      pulse_flush(1);
      void'(issue(placed_op(20, 0, 2, 32, 64, 3'd0, id)));
      wait_idle($sformatf("the operation after a flush %s", state));
    endtask

    // ---------------------------------------------------------------------------
    // Sustained workload

    static task test_workload();
      int segments;
      int count;
      int first_seq;
      note("workload: back-to-back operations of 8 fields x 64 bits, L1 latency 1 to 40 in random order");
      u_l1.latency_min = 1;
      u_l1.latency_max = 40;
      u_regfile.latency_min = 2;
      u_regfile.latency_max = 2;
      segments = 0;
      count = 0;
      first_seq = pushed_count;
      while (segments < 4200) begin
        int vl;
        vl = 8 * random_range(1, 32);
        void'(issue(make_op(random64(), vl, 0, count, (count % 3) * 8, random_range(FIRST_INDEX_REG, NUM_REGS - 1), 8,
                            16 << random_range(0, 2), 64)));
        segments += vl;
        count++;
      end
      note($sformatf("workload: %0d operations, %0d segments", count, segments));
      wait_idle("the workload", 40000);
      $display("FIGURE segs_per_kcycle %0d", segments_per_kcycle(first_seq));
      check_counters("after the workload");
    endtask

    // ---------------------------------------------------------------------------
    // Short operations at full rate

    // Full blocks are written back at one segment a cycle for nf up to TRANSPOSE_DEPTH and at one half above
    // it. The check leaves 5% for the edges of the window.
    static task short_rate(int nf, int count);
      int first_seq;
      int rate;
      int expected;
      first_seq = pushed_count;
      for (int k = 0; k < count; k++) begin
        void'(issue(make_op(random64(), 8, 0, k, (k % 3) * 8, random_range(FIRST_INDEX_REG, NUM_REGS - 1), nf, 64, 64)));
      end
      wait_idle($sformatf("the short operations with %0d fields", nf));
      rate = segments_per_kcycle(first_seq);
      if (nf == 8) $display("FIGURE short_segs_per_kcycle %0d", rate);
      else $display("FIGURE short_segs_per_kcycle_nf%0d %0d", nf, rate);
      expected = nf <= depth ? 1000 : 500;
      if (rate < expected * 95 / 100) begin
        report_error($sformatf("short operations of %0d fields at depth %0d ran at %0d segments per 1000 cycles, expected at least %0d",
                               nf, depth, rate, expected * 95 / 100));
      end else begin
        note($sformatf("short: %0d fields at depth %0d, %0d segments per 1000 cycles", nf, depth, rate));
      end
    endtask

    static task test_short();
      note("short: operations of vl = 8 and 64-bit fields back to back, L1 latency 24, nf at and above the depth");
      u_l1.latency_min = 24;
      u_l1.latency_max = 24;

      // Measure at the depth, then above it when the depth is below 8
      short_rate(depth, 120);
      if (depth < 8) begin
        short_rate(depth + 1, 60);
        short_rate(8, 120);
      end
      check_counters("after the short operations");
    endtask

    // ---------------------------------------------------------------------------
    // Element width changes

    static function string change_shape(int nf_a, int eew_a, int vl_a, int nf_b, int eew_b, int vl_b);
      if (nf_a == nf_b) begin
        return $sformatf("nf %0d, EEW %0d with vl %0d and EEW %0d with vl %0d", nf_a, eew_a, vl_a, eew_b, vl_b);
      end
      return $sformatf("nf %0d with EEW %0d and vl %0d, nf %0d with EEW %0d and vl %0d", nf_a, eew_a, vl_a, nf_b, eew_b,
                       vl_b);
    endfunction

    // Count the requests taken in the given number of cycles after the 2000th, when any cycle lost at a change
    // of operation has filled the ring. Operations of shapes a and b are offered in turn.
    static task count_requests(int nf_a, int eew_a, int vl_a, int nf_b, int eew_b, int vl_b, int cycles,
                               output int count);
      int taken;
      int window;
      int ops;
      bit request;
      taken = 0;
      window = -1;
      count = 0;
      ops = 0;

      // Offer operations of both shapes in turn until the window closes
      while (window < cycles) begin
        while (issue_queue.size() < 2) begin
          bit second;
          second = ops % 2 == 1;
          void'(issue(make_op(random64(), second ? vl_b : vl_a, 0, ops % 256, (ops % 3) * 8,
                              random_range(FIRST_INDEX_REG, NUM_REGS - 1), second ? nf_b : nf_a, 16,
                              second ? eew_b : eew_a)));
          ops++;
        end
        @(posedge clk);
        request = l1_req_valid && l1_req_ready;
        if (window >= 0) begin
          window++;
          if (request) count++;
        end else if (request) begin
          taken++;
          if (taken == 2000) window = 0;
        end
      end
      wait_idle($sformatf("the operations of %s", change_shape(nf_a, eew_a, vl_a, nf_b, eew_b, vl_b)));
    endtask

    // A full-rate stream takes a request in every cycle, so 1000 cycles must take exactly 1000
    static task width_change_rate(int nf, int eew_a, int eew_b, int blocks_a, int blocks_b);
      string shape;
      int rate;
      shape = change_shape(nf, eew_a, blocks_a * depth, nf, eew_b, blocks_b * depth);
      count_requests(nf, eew_a, blocks_a * depth, nf, eew_b, blocks_b * depth, 1000, rate);

      // Compare with full rate
      if (eew_a != eew_b && rate < lowest_change_rate) lowest_change_rate = rate;
      if (rate < 1000) begin
        report_error($sformatf("width change: %s at depth %0d, %0d requests in 1000 cycles, expected 1000", shape,
                               depth, rate));
      end else begin
        note($sformatf("width change: %s at depth %0d, %0d requests in 1000 cycles", shape, depth, rate));
      end
    endtask

    // Above the depth a block waits for both old fields that share its row, so full blocks are written back at
    // one segment in two cycles and the freed tags let requests out a block at a time. The window is 4000
    // cycles so that this granularity stays small, and it must take at least 2000 requests.
    static task wide_change_rate(int nf, int eew_a, int eew_b, int vl_a, int vl_b);
      string shape;
      int count;
      shape = change_shape(nf, eew_a, vl_a, nf, eew_b, vl_b);
      count_requests(nf, eew_a, vl_a, nf, eew_b, vl_b, 4000, count);

      // Compare with half rate
      if (eew_a != eew_b && count < lowest_wide_change_count) lowest_wide_change_count = count;
      if (count < 2000) begin
        report_error($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles, expected at least 2000",
                               shape, depth, count));
      end else begin
        note($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles", shape, depth, count));
      end
    endtask

    // Operations with nf up to the depth alternate with operations above it, in whole blocks. The same sequence
    // at one width sets the expected count, and each width change must keep it, in both directions. The two
    // counts may differ by one block because a window edge can split a block's requests differently.
    static task mixed_change_rates(int nf_low, int vl_low, int nf_high, int vl_high, int narrow, int wide);
      string shape;
      int expected;
      int one_width;
      int count;
      int widths [2][2] = '{'{narrow, wide}, '{wide, narrow}};

      // Measure the sequence at one width, where blocks above the depth take two cycles a segment
      expected = 4000 * (vl_low + vl_high) / (vl_low + 2 * vl_high);
      shape = change_shape(nf_low, wide, vl_low, nf_high, wide, vl_high);
      count_requests(nf_low, wide, vl_low, nf_high, wide, vl_high, 4000, one_width);
      if (one_width < expected - depth) begin
        report_error($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles, expected at least %0d",
                               shape, depth, one_width, expected - depth));
      end else begin
        note($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles, the reference", shape, depth,
                       one_width));
      end

      // Change the width towards the larger nf and away from it
      foreach (widths[w]) begin
        shape = change_shape(nf_low, widths[w][0], vl_low, nf_high, widths[w][1], vl_high);
        count_requests(nf_low, widths[w][0], vl_low, nf_high, widths[w][1], vl_high, 4000, count);
        if (count < one_width - depth) begin
          report_error($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles, expected at least %0d",
                                 shape, depth, count, one_width - depth));
        end else begin
          note($sformatf("width change: %s at depth %0d, %0d requests in 4000 cycles, %0d at one width", shape, depth,
                         count, one_width));
        end
      end
    endtask

    static task test_width_change();
      int odd;
      note("width change: EEW alternating between operations, L1 latency 1 to 24, register file latency 3");
      u_l1.latency_min = 1;
      u_l1.latency_max = 24;
      u_regfile.latency_min = 3;
      u_regfile.latency_max = 3;
      lowest_change_rate = 1000;

      // Keep every operation at 8 segments or more, which the operation table sustains at full rate
      odd = (8 + depth - 1) / depth;
      if (odd % 2 == 0) odd++;

      // One width, for the reference
      width_change_rate(4, 64, 64, odd, 2);
      width_change_rate(4, 8, 8, 3, 4);

      // Runs of one block count: with an odd count each direction meets one layout, with an even count both
      // directions meet the same one
      width_change_rate(4, 16, 64, 3, 3);
      width_change_rate(3, 32, 8, 3, 3);
      width_change_rate(2, 8, 16, 4, 4);
      width_change_rate(4, 64, 8, 4, 4);

      // Odd and even block counts in turn, so that both directions meet both layouts
      width_change_rate(1, 8, 64, odd, 2);
      width_change_rate(2, 8, 16, odd, 2);
      width_change_rate(3, 16, 32, odd, 2);
      width_change_rate(4, 32, 64, odd, 2);

      $display("FIGURE width_change_reqs_per_kcycle %0d", lowest_change_rate);

      // Measure nf above the depth, which only depth 4 has
      if (depth < 8) begin
        note("width change: nf above the depth, at least 2000 requests in the 4000 cycles after the 2000th");
        lowest_wide_change_count = 4000;

        // Raise the watchdog because each of these cases runs about 9,000 cycles
        watchdog_cycles = cycle + 160000;

        // One width, for the reference
        wide_change_rate(8, 64, 64, 8, 8);
        wide_change_rate(5, 8, 8, 12, 8);

        // Runs of an even block count
        wide_change_rate(8, 16, 64, 8, 8);
        wide_change_rate(8, 16, 64, 16, 16);
        wide_change_rate(8, 16, 64, 32, 32);
        wide_change_rate(6, 8, 16, 16, 16);

        // Runs of an odd block count
        wide_change_rate(6, 8, 32, 12, 12);
        wide_change_rate(7, 64, 8, 12, 12);

        // Odd and even block counts in turn
        wide_change_rate(5, 8, 64, 12, 8);

        $display("FIGURE width_change_wide_reqs_per_4kcycle %0d", lowest_wide_change_count);

        // Mix nf up to the depth with nf above it
        mixed_change_rates(4, 12, 8, 8, 8, 64);
      end else begin
        note($sformatf("width change: nf never exceeds the depth at depth %0d, so the cases above it are skipped",
                       depth));
      end
      check_counters("after the width changes");
    endtask

    // ---------------------------------------------------------------------------
    // Register layout

    static task test_layout();
      int starts [4] = '{3, 5, 28, 250};
      int widths [2] = '{16, 64};
      logic [2:0] groups [3] = '{3'd0, 3'd1, 3'd7};
      logic [2:0] all_groups [7] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd5, 3'd6, 3'd7};
      int id;
      note("layout: vstart 3, 5, 28 and 250, EEW 16 and 64, LMUL 1, 2 and 1/2, every nf, index width and LMUL");
      u_l1.latency_min = 1;
      u_l1.latency_max = 30;
      id = 0;

      // Start elements that split blocks and registers
      foreach (starts[s]) begin
        foreach (widths[w]) begin
          foreach (groups[g]) begin
            int nf;
            nf = random_range(1, 8 / emul_of(groups[g]));
            void'(issue(placed_op(starts[s] + random_range(1, 40), starts[s], nf, 8 << (id % 4), widths[w], groups[g], id)));
            id++;
          end
        end
      end

      // Every field count and index width
      for (int nf = 1; nf <= 8; nf++) begin
        for (int iw = 8; iw <= 64; iw *= 2) begin
          void'(issue(placed_op(random_range(1, 70), random_range(0, 9), nf, iw, 8 << random_range(0, 3), 3'd0, id)));
          id++;
        end
      end

      // Every register group size, now and then at the largest vl up to 2048
      foreach (all_groups[g]) begin
        for (int eew = 8; eew <= 64; eew *= 2) begin
          int limit;
          limit = vl_max(2'($clog2(eew) - 3), all_groups[g]);
          if (limit > 2048) limit = 2048;
          void'(issue(placed_op(chance(30) ? limit : random_range(1, 90), chance(30) ? random_range(0, 40) : 0,
                                random_range(1, 8 / emul_of(all_groups[g])), 8 << random_range(0, 3), eew,
                                all_groups[g], id)));
          id++;
        end
      end

      // The end of the longest vector: elements up to 16,383 of 8 bits in eight registers
      void'(issue(make_op(random64(), 16384, 16370, id, 0, 24, 1, 8, 8, 3'd3)));
      id++;

      // No segment at all
      void'(issue(placed_op(0, 0, 2, 8, 64, 3'd0, id)));
      void'(issue(placed_op(5, 5, 3, 16, 32, 3'd0, id + 1)));
      void'(issue(placed_op(4, 9, 1, 64, 8, 3'd1, id + 2)));
      wait_idle("the layout operations", 60000);
      check_counters("after the layout operations");
    endtask

    // ---------------------------------------------------------------------------
    // Faults

    static task test_faults();
      op_word_t word;
      op_word_t younger;
      vlsu_op op;
      int seq;
      int order [$];
      note("faults: trim order, traps, the last segment, a full ring, faults as a request leaves, page ends");
      u_l1.latency_min = 1;
      u_l1.latency_max = 40;
      idle_probe(200);

      // The oldest fault wins, in whatever order the faults arrive
      spread_indices(30, 64, 8);
      word = make_op(region(1), 64, 0, 1, 0, 30, 2, 64, 32);
      fault_at(word, 10);
      fault_at(word, 30);
      fault_at(word, 40);
      fault_at(word, 45);
      u_l1.latency_for[segment_addr(word, 45)] = 10;
      u_l1.latency_for[segment_addr(word, 30)] = 50;
      u_l1.latency_for[segment_addr(word, 10)] = 80;
      u_l1.latency_for[segment_addr(word, 40)] = 100;
      seq = issue(word);
      wait_issued(seq, op);
      wait_idle("the operation with faults out of order");
      order = op.faults_seen;
      note($sformatf("faults arrived for elements %p", order));
      if (order.size() < 4 || order[0] != 45 || order[1] != 30 || order[2] != 10) begin
        report_error("bench: the faults did not arrive youngest first as intended");
      end
      u_l1.clear_overrides();

      // Trap on vstart: the younger operation writes nothing until the flush
      word = make_op(region(2), 20, 4, 2, 8, 30, 2, 64, 64);
      fault_at(word, 4);
      younger = make_op(region(3), 16, 0, 3, 12, 29, 2, 64, 64);
      seq = issue(word);
      void'(issue(younger));
      wait_issued(seq, op);
      wait_retired(op);
      wait_cycles(60);
      csr_expect(STATUS_ADDR, {26'd0, 4'd1, 2'b11}, 32'h3F, "STATUS with a trap held and one operation in the table");
      flush_and_follow("after a trap", 4);
      check_status_idle("after the trap was flushed");

      // Fault on the last segment
      word = make_op(region(5), 30, 0, 5, 0, 30, 3, 64, 16);
      fault_at(word, 29);
      void'(issue(word));

      // Late fault with the ring full, then another operation
      wait_idle("the fault on the last segment");
      spread_indices(31, 256, 8);
      word = make_op(region(6), 256, 0, 6, 0, 31, 1, 64, 64);
      fault_at(word, 20);
      u_l1.hold = 1;
      for (int i = 0; i < 20; i++) u_l1.release_now[segment_addr(word, i)] = 1;
      void'(issue(word));
      void'(issue(make_op(region(7), 64, 0, 7, 8, 30, 1, 64, 64)));
      for (int c = 0; c < 3000 && u_l1.outstanding < 64; c++) @(posedge clk);
      if (u_l1.outstanding != 64) report_error($sformatf("bench: the ring did not fill (%0d outstanding)", u_l1.outstanding));
      note("faults: ring full, answering the fault of element 20 first");
      u_l1.release_now[segment_addr(word, 20)] = 1;
      wait_cycles(6);
      u_l1.hold = 0;
      wait_idle("the late fault on a full ring");
      u_l1.clear_overrides();

      // Fault that arrives in the cycle a request of the same operation leaves
      for (int latency = 1; latency <= 4; latency++) begin
        word = make_op(region(10 + latency), 40, 0, 10 + latency, 16, 30, 1, 64, 64);
        fault_at(word, 10);
        u_l1.latency_for[segment_addr(word, 10)] = latency;
        void'(issue(word));
      end
      wait_idle("the faults as a request leaves");
      u_l1.clear_overrides();

      // Page-crossing and page-end segments
      spread_indices(28, 16, 16);
      set_index(28, 3, 64, (64'd3000 << PAGE_SHIFT) - 8);
      set_index(28, 5, 64, (64'd1000 << PAGE_SHIFT) - 16);
      set_index(28, 9, 64, (64'd2000 << PAGE_SHIFT) - 4);
      word = make_op(region(20), 16, 0, 20, 4, 28, 2, 64, 64);
      fault_pages[(region(20) >> PAGE_SHIFT) + 1000] = 1;
      fault_pages[(region(20) >> PAGE_SHIFT) + 2000] = 1;
      void'(issue(word));

      // Faulting operations back to back leave each other alone
      word = make_op(region(21), 24, 2, 21, 0, 30, 4, 64, 16);
      fault_at(word, 7);
      void'(issue(word));
      void'(issue(make_op(region(22), 30, 0, 22, 4, 30, 2, 64, 32)));
      word = make_op(region(23), 40, 0, 23, 8, 30, 1, 64, 64);
      fault_at(word, 15);
      fault_at(word, 16);
      fault_at(word, 17);
      void'(issue(word));
      wait_idle("the back-to-back faulting operations");
      check_counters("after the faults");
    endtask

    // ---------------------------------------------------------------------------
    // Flush

    static task test_flush();
      op_word_t word;
      vlsu_op op;
      vlsu_op second;
      int seq;
      note("flush: in every state of an operation");
      u_l1.latency_min = 1;
      u_l1.latency_max = 40;
      idle_probe(300);

      // Queued behind a long operation
      u_l1.latency_min = 30;
      void'(issue(placed_op(200, 0, 4, 64, 64, 3'd0, 1)));
      seq = issue(placed_op(40, 0, 2, 32, 32, 3'd0, 2));
      wait_issued(seq, op);
      flush_and_follow("with an operation queued", 3);
      u_l1.latency_min = 1;

      // Fetching indices
      u_regfile.latency_min = 20;
      u_regfile.latency_max = 20;
      seq = issue(placed_op(100, 0, 2, 64, 64, 3'd0, 4));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !op.reads_started; c++) @(posedge clk);
      flush_and_follow("while fetching indices", 5);
      u_regfile.latency_min = 1;
      u_regfile.latency_max = 1;

      // Fetching, with an index read held on the port
      u_regfile.rd_ready_percent = 0;
      seq = issue(placed_op(100, 0, 2, 64, 64, 3'd0, 40));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !op.reads_started; c++) @(posedge clk);
      wait_cycles(3);
      pulse_flush(1);
      wait_cycles(4);
      u_regfile.rd_ready_percent = 100;
      wait_idle("the index read held over a flush");
      flush_and_follow("with an index read held", 41);

      // Requesting, with a request held on the port
      u_l1.ready_percent = 40;
      seq = issue(placed_op(200, 0, 1, 64, 64, 3'd0, 6));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !(op.req_next > 10 && l1_req_valid && !l1_req_ready); c++) @(posedge clk);
      flush_and_follow("while requesting", 7);
      u_l1.ready_percent = 100;

      // Draining: every segment back, the write port stalled
      u_regfile.wr_ready_percent = 0;
      seq = issue(placed_op(32, 0, 8, 64, 64, 3'd0, 8));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !(op.requests_started && op.req_next >= op.vl && tags_outstanding == 0 && rf_wr_valid); c++) begin
        @(posedge clk);
      end
      pulse_flush(1);
      wait_cycles(10);
      u_regfile.wr_ready_percent = 100;
      wait_idle("the write held over a flush");
      flush_and_follow("after draining", 9);

      // Writing
      seq = issue(placed_op(256, 0, 8, 64, 64, 3'd0, 10));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && op.wr_taken < 40; c++) @(posedge clk);
      flush_and_follow("while writing", 11);

      // A retire report waiting, and a younger operation in flight
      retire_percent = 0;
      seq = issue(placed_op(16, 0, 2, 64, 64, 3'd0, 12));
      void'(issue(placed_op(150, 0, 2, 64, 64, 3'd0, 13)));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !op.retire_presented; c++) @(posedge clk);
      wait_issued(seq + 1, second);
      pulse_flush(1);
      wait_cycles(5);
      retire_percent = 100;
      wait_retired(op);
      if (!second.dropped) report_error("bench: the younger operation was not dropped by the flush");
      wait_idle("the retire report held over a flush");

      // Flush in each cycle around the loading of a retire report
      for (int offset = 0; offset < 6; offset++) begin
        seq = issue(placed_op(8, 0, 1, 64, 64, 3'd0, 30 + offset));
        wait_issued(seq, op);
        for (int c = 0; c < 5000 && !(op.predicted && op.wr_taken == op.writes.size()); c++) @(posedge clk);
        wait_cycles(offset);
        pulse_flush(1);
        wait_idle("the operation flushed around its retire report");
        note($sformatf("flush: %0d cycles after the last write, the operation %s", offset,
                       op.retired ? "retired" : "was dropped"));
      end

      // Flush in each cycle after an operation with no segment, whose report loads soonest
      for (int offset = 0; offset < 14; offset++) begin
        seq = issue(placed_op(0, 0, 1, 64, 64, 3'd0, 50 + offset));
        wait_issued(seq, op);
        wait_cycles(offset);
        pulse_flush(1);
        wait_idle("the operation with no segment flushed");
        note($sformatf("flush: %0d cycles after an operation with no segment was taken, it %0s", offset,
                       op.retired ? "retired" : "was dropped"));
      end

      // A fault in the same cycle as the flush
      spread_indices(30, 64, 8);
      word = make_op(region(40), 64, 0, 14, 0, 30, 1, 64, 64);
      fault_at(word, 12);
      u_l1.latency_for[segment_addr(word, 12)] = 15;
      flush_on_fault = 1;
      seq = issue(word);
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !op.dropped; c++) @(posedge clk);
      if (!op.dropped) report_error("bench: the flush on the fault did not drop the operation");
      flush_on_fault = 0;
      if (op.retire_presented) report_error("bench: the faulting operation retired before the flush");
      u_l1.clear_overrides();
      wait_idle("the fault in the flush cycle");
      flush_and_follow("after a fault in the flush cycle", 15);

      // An operation taken in the flush cycle
      flush_with_next_issue = 1;
      seq = issue(placed_op(30, 0, 2, 16, 64, 3'd0, 16));
      wait_issued(seq, op);
      wait_cycles(2);
      if (!op.dropped) report_error("bench: the flush did not come with the operation it was meant for");
      wait_cycles(40);
      wait_idle("the operation taken in the flush cycle");

      // Flush when idle, and a flush held for three cycles
      flush_and_follow("while idle", 17);
      void'(issue(placed_op(120, 0, 3, 32, 32, 3'd0, 18)));
      wait_cycles(30);
      pulse_flush(3);
      wait_idle("the three-cycle flush");
      flush_and_follow("after a three-cycle flush", 19);
      check_counters("after the flushes");
      check_status_idle("after the flushes");
    endtask

    // ---------------------------------------------------------------------------
    // Back-pressure on every port

    static task test_stall();
      note("stall: random back-pressure on every ready input, random index latency, faults and traps");
      idle_probe(400);
      set_stalls(55);
      u_axil.ready_percent = 60;
      u_regfile.latency_min = 1;
      u_regfile.latency_max = 12;
      fault_permille = 8;
      auto_flush_on_trap = 1;
      for (int k = 0; k < 40; k++) void'(issue(random_op(64, k)));
      wait_idle("the stalled operations", 60000);
      set_stalls(100);
      fault_permille = 0;
      auto_flush_on_trap = 0;
      stall_two_reports();
      check_counters("after the stalled operations");
    endtask

    // The second report enters the retire unit while the first waits on the port with retire_ready low
    static task stall_two_reports();
      int first_seq;
      int second_seq;
      vlsu_op first;
      vlsu_op second;
      note("stall: two short operations complete while retire_ready is held low");

      // Hold the port, then issue both operations
      retire_percent = 0;
      first_seq = issue(make_op(region(140), 8, 0, 90, 0, 30, 1, 64, 64));
      second_seq = issue(make_op(region(141), 8, 0, 91, 8, 29, 1, 64, 64));
      wait_issued(first_seq, first);
      wait_issued(second_seq, second);

      // Wait for the first report and the second operation's last write and response
      for (int c = 0; c < 2000 && !(first.retire_presented && second.predicted && second.wr_taken == second.writes.size()
                                     && tags_outstanding == 0); c++) begin
        @(posedge clk);
      end
      if (!first.retire_presented) timeout($sformatf("no retire report from %s", op_name(first)));
      if (second.wr_taken < second.writes.size()) timeout($sformatf("%s did not finish its writes", op_name(second)));

      // Give the second report time to reach the retire unit
      wait_cycles(10);
      if (first.retired || second.retired) report_error("stall: a report was taken with retire_ready low");

      // Release the port and take both reports in issue order
      retire_percent = 100;
      wait_retired(second);
      if (!first.retired) report_error($sformatf("%s retired before %s", op_name(second), op_name(first)));
      note($sformatf("stall: reports of ids %0d and %0d taken in order after the hold", first.word.id, second.word.id));
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    static task test_resets();
      op_word_t word;
      vlsu_op op;
      int seq;
      note("resets: core reset and CSR reset alone, in mid-traffic");
      idle_probe(500);

      // Counters and TAG_LIMIT hold values to keep
      csr_write(TAG_LIMIT_ADDR, 32'h2A);
      spread_indices(30, 64, 8);
      word = make_op(region(50), 40, 0, 1, 0, 30, 2, 64, 64);
      fault_at(word, 9);
      void'(issue(word));
      wait_idle("the trimmed operation before the core reset");
      pulse_flush(1);
      void'(issue(make_op(region(51), 40, 0, 2, 8, 30, 1, 64, 64)));
      wait_idle("the operation before the core reset");

      // Core reset in mid-traffic; the register file still presents a stray beat as it ends
      u_l1.latency_min = 5;
      u_l1.latency_max = 40;
      for (int k = 0; k < 6; k++) void'(issue(random_op(120, 10 + k)));
      wait_cycles(60);
      retire_percent = 0;
      wait_cycles(2);
      note("resets: core reset");
      core_reset_cycles = 6;
      for (int c = 0; c < 100 && reset_low_edges < 3; c++) @(posedge clk);
      u_regfile.stray_beats = 1;
      void'(issue(placed_op(48, 0, 3, 32, 64, 3'd0, 20)));
      for (int c = 0; c < 100 && reset_low_edges > 0; c++) @(posedge clk);
      retire_percent = 100;
      csr_expect(TAG_LIMIT_ADDR, 32'h2A, '1, "TAG_LIMIT after a core reset");
      check_counters("after a core reset");
      wait_idle("the operation after the core reset");

      // Trap hold cleared by a core reset
      word = make_op(region(52), 20, 3, 21, 8, 30, 2, 64, 64);
      fault_at(word, 3);
      seq = issue(word);
      void'(issue(make_op(region(53), 20, 0, 22, 12, 29, 2, 64, 64)));
      wait_issued(seq, op);
      wait_retired(op);
      wait_cycles(20);
      csr_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS trap hold before the core reset");
      retire_percent = 0;
      core_reset(5);
      retire_percent = 100;
      check_status_idle("after the core reset cleared the trap hold");
      void'(issue(placed_op(30, 0, 2, 64, 64, 3'd0, 23)));
      wait_idle("the operation after the trap and reset");
      check_counters("after the second core reset");

      // CSR reset in mid-traffic; operations go on
      csr_write(TAG_LIMIT_ADDR, 32'h10);
      for (int k = 0; k < 6; k++) void'(issue(placed_op(100, 0, random_range(1, 8), 32, 64, 3'd0, 30 + k)));
      wait_cycles(40);
      note("resets: CSR reset");
      note_tag_limit(63);
      csr_reset_cycles = 4;
      for (int c = 0; c < 100 && csr_reset_low_edges < 2; c++) @(posedge clk);
      csr_reset_expected();

      // Queue the read in reset, so that it is offered in the first CSR cycle after
      csr_expect(TAG_LIMIT_ADDR, 32'h3F, '1, "TAG_LIMIT in the first CSR cycle after a CSR reset");
      check_counters("after a CSR reset");
      wait_idle("the operations across the CSR reset");
      check_counters("after the operations across the CSR reset");
    endtask

    // ---------------------------------------------------------------------------
    // Registers

    static task test_csr();
      logic [31:0] data;
      logic [1:0] resp;
      op_word_t word;
      vlsu_op op;
      vlsu_op second;
      int seq;
      int hits;
      logic [11:0] unmapped [4] = '{12'h00C, 12'h020, 12'h7FC, 12'hFFC};
      note("csr: reset values, TAG_LIMIT, SLVERR, a read and a write together, counters");
      idle_probe(600);

      // Reset values
      csr_expect(TAG_LIMIT_ADDR, 32'h3F, '1, "TAG_LIMIT at reset");
      csr_expect(STATUS_ADDR, 32'h0, '1, "STATUS at reset");
      check_counters("at reset");
      csr_expect(TAG_LIMIT_ADDR | 12'h003, 32'h3F, '1, "TAG_LIMIT with address bits 1:0 set");

      // Addresses outside the table
      foreach (unmapped[i]) begin
        logic [11:0] addr;
        addr = unmapped[i];
        csr_read(addr, data, resp);
        if (resp != SLVERR || data != 0) report_error($sformatf("read of unmapped %h gave %h %b, expected 0 SLVERR", addr, data, resp));
        csr_write(addr, 32'hFFFF_FFFF);
        if (u_axil.write_resp != SLVERR) report_error($sformatf("write of unmapped %h answered %b, expected SLVERR", addr,
                                                                  u_axil.write_resp));
      end
      csr_expect(TAG_LIMIT_ADDR, 32'h3F, '1, "TAG_LIMIT after writes outside the table");

      // Byte strobes and channel order
      csr_write(TAG_LIMIT_ADDR, 32'h3, 4'h1);
      csr_expect(TAG_LIMIT_ADDR, 32'h3, '1, "TAG_LIMIT after a write of 3");
      csr_write(TAG_LIMIT_ADDR, 32'h3E, 4'hE);
      csr_expect(TAG_LIMIT_ADDR, 32'h3, '1, "TAG_LIMIT after a write without strobe 0");
      csr_write(TAG_LIMIT_ADDR, 32'h5, 4'hF, WRITE_DATA_FIRST);
      csr_expect(TAG_LIMIT_ADDR, 32'h5, '1, "TAG_LIMIT after a write with data first");
      csr_write(TAG_LIMIT_ADDR, 32'h3, 4'hF, WRITE_ADDRESS_FIRST);
      csr_expect(TAG_LIMIT_ADDR, 32'h3, '1, "TAG_LIMIT after a write with address first");

      // TAG_LIMIT bounds the tags in flight
      u_l1.clear_overrides();
      u_l1.hold = 1;
      void'(issue(placed_op(64, 0, 1, 64, 64, 3'd0, 1)));
      wait_cycles(80);
      if (u_l1.max_outstanding != 4) report_error($sformatf("%0d tags in flight with TAG_LIMIT 3, expected 4", u_l1.max_outstanding));
      csr_expect(STATUS_ADDR, {26'd0, 4'd1, 2'b01}, 32'h3F, "STATUS with one operation waiting for the L1");
      u_l1.hold = 0;
      wait_idle("the operation under TAG_LIMIT 3");
      csr_write(TAG_LIMIT_ADDR, 32'h0);
      u_l1.clear_overrides();
      void'(issue(placed_op(40, 0, 2, 32, 64, 3'd0, 2)));
      wait_idle("the operation under TAG_LIMIT 0");
      if (u_l1.max_outstanding != 1) report_error($sformatf("%0d tags in flight with TAG_LIMIT 0, expected 1", u_l1.max_outstanding));

      // A read and a write of TAG_LIMIT in one CSR cycle
      csr_command(READ_WRITE, TAG_LIMIT_ADDR, 32'h15, 4'hF);
      note_tag_limit(32'h15);
      if (u_axil.ar_edge <= u_axil.write_edge && u_axil.read_data != 32'h0) begin
        report_error($sformatf("read with a write in the same CSR cycle gave %h, expected the old value 0", u_axil.read_data));
      end
      if (u_axil.ar_edge > u_axil.write_edge && u_axil.read_data != 32'h15) begin
        report_error($sformatf("read after a write gave %h, expected 15", u_axil.read_data));
      end
      if (u_axil.ar_edge != u_axil.write_edge) note("csr: the read and the write were taken in different CSR cycles");
      csr_expect(TAG_LIMIT_ADDR, 32'h15, '1, "TAG_LIMIT after the read and write together");
      csr_write(TAG_LIMIT_ADDR, 32'h3F);
      u_l1.clear_overrides();

      // Counter events in consecutive core cycles
      pulse_flush(3);
      wait_cycles(4);
      check_counters("after a flush of three cycles");
      spread_indices(30, 64, 8);
      word = make_op(region(60), 30, 0, 3, 0, 30, 1, 64, 64);
      for (int i = 5; i < 9; i++) begin
        fault_at(word, i);
        u_l1.latency_for[segment_addr(word, i)] = 12;
      end
      void'(issue(word));
      wait_idle("the operation with faults in consecutive cycles");
      u_l1.clear_overrides();

      // Two trimmed operations retiring back to back, then a trap
      retire_percent = 0;
      word = make_op(region(61), 30, 0, 4, 4, 30, 1, 64, 64);
      fault_at(word, 20);
      seq = issue(word);
      word = make_op(region(62), 30, 0, 5, 8, 30, 1, 64, 64);
      fault_at(word, 3);
      void'(issue(word));
      wait_issued(seq + 1, second);
      for (int c = 0; c < 3000 && !(second.requests_started && second.wr_taken == second.writes.size() && second.predicted); c++) begin
        @(posedge clk);
      end
      wait_cycles(10);
      retire_percent = 100;
      wait_idle("the two trimmed operations");
      word = make_op(region(63), 30, 2, 6, 8, 30, 1, 64, 64);
      fault_at(word, 2);
      seq = issue(word);
      wait_issued(seq, op);
      wait_retired(op);
      flush_and_follow("after a trap", 7);
      check_counters("after counted events");

      // An operation whose retire report waits keeps the unit busy
      retire_percent = 0;
      seq = issue(placed_op(16, 0, 2, 64, 64, 3'd0, 8));
      wait_issued(seq, op);
      for (int c = 0; c < 5000 && !op.retire_presented; c++) @(posedge clk);
      wait_cycles(10);
      csr_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS busy with a retire report waiting");
      retire_percent = 100;
      wait_idle("the operation with its report held");

      // Read STATUS back to back while one operation enters the idle unit. The first cycles after the take
      // can be the only ones in which the operation is in the issue queue alone, so the probe runs at each
      // phase of the CSR clock and one read must land in the second cycle.
      hits = 0;
      for (int phase = 0; phase < 4; phase++) begin
        wait_idle("the unit before the busy probe");
        for (int c = 0; c < 4 && !csr_clk_en; c++) @(posedge clk);
        status_read_cycles.delete();
        for (int r = 0; r < 5; r++) void'(queue_csr_command(READ, STATUS_ADDR, '0, '0));
        wait_cycles(4 + phase);
        seq = issue(placed_op(8, 0, 1, 64, 64, 3'd0, 70 + phase));
        wait_issued(seq, op);
        for (int c = 0; c < 200 && (u_axil.commands.size() > 0 || u_axil.active); c++) @(posedge clk);
        wait_cycles(2);
        foreach (status_read_cycles[i]) if (status_read_cycles[i] == op.issue_cycle + 2) hits++;
      end
      note($sformatf("csr: %0d STATUS reads in the second cycle after an operation was taken", hits));
      if (hits == 0) report_error("bench: no STATUS read sampled the second cycle after an operation was taken");
      wait_idle("the busy probes");

      // A full operation table: eight operations in the table and four in the issue queue, with every cache
      // response held back
      u_l1.clear_overrides();
      u_l1.hold = 1;
      for (int k = 0; k < 13; k++) void'(issue(placed_op(4, 0, 1, 64, 64, 3'd0, 80 + k)));
      wait_cycles(120);
      csr_expect(STATUS_ADDR, {26'd0, 4'd8, 2'b01}, 32'h3F, "STATUS with the operation table and the issue queue full");
      if (issue_queue.size() != 1) begin
        report_error($sformatf("%0d operations taken with every response held back, expected 12", 13 - issue_queue.size()));
      end
      u_l1.hold = 0;
      wait_idle("the operations behind a full operation table");
      u_l1.clear_overrides();

      // Counters cleared by a write
      u_axil.ready_percent = 60;
      csr_write(SEG_FAULT_COUNT_ADDR, 32'h1234_5678);
      csr_write(TRIM_COUNT_ADDR, 32'h0);
      csr_write(TRAP_COUNT_ADDR, 32'hFFFF_FFFF);
      csr_write(FLUSH_COUNT_ADDR, 32'h1);
      check_counters("after clearing writes");
      u_axil.ready_percent = 100;
    endtask

    // ---------------------------------------------------------------------------
    // Hazards

    static task test_hazards();
      op_word_t word;
      vlsu_op op;
      int seq;
      int late;
      note("hazards: squashed requests held on the port, trap hold, read after write, stray index beats");
      idle_probe(700);

      // A squashed request waits on the port with l1_req_ready low, and its response is discarded
      spread_indices(30, 64, 8);
      u_l1.ready_percent = 30;
      late = 0;
      for (int latency = 1; latency <= 3; latency++) begin
        word = make_op(region(70 + latency), 40, 0, latency, 4 * latency, 30, 1, 64, 64);
        fault_at(word, 8);
        u_l1.latency_for[segment_addr(word, 8)] = latency;
        seq = issue(word);
        wait_issued(seq, op);
        wait_idle("the operation with a squashed request on the port");
        late += op.late_requests;
      end
      u_l1.ready_percent = 100;
      u_l1.clear_overrides();
      note($sformatf("hazards: %0d requests taken after their operation was trimmed", late));
      if (late == 0) report_error("bench: no squashed request was held on the port");

      // After a trap, no write of a younger operation until the flush; the younger segments return first
      word = make_op(region(80), 24, 5, 10, 0, 30, 2, 64, 64);
      fault_at(word, 5);
      u_l1.latency_for[segment_addr(word, 5)] = 40;
      seq = issue(word);
      void'(issue(make_op(region(81), 16, 0, 11, 8, 29, 1, 64, 64)));
      void'(issue(make_op(region(82), 0, 0, 12, 9, 29, 1, 64, 64)));
      wait_issued(seq, op);
      wait_retired(op);
      wait_cycles(150);
      flush_and_follow("after a trap with younger operations", 13);
      u_l1.clear_overrides();

      // A fault on the element after a trap arrives once the ring head has passed the trapping tag: the
      // trap stands. The same for a late fault on a squashed tag after a trim.
      word = make_op(region(90), 12, 0, 21, 0, 30, 1, 64, 64);
      fault_at(word, 0);
      fault_at(word, 1);
      u_l1.latency_for[segment_addr(word, 0)] = 1;
      u_l1.latency_for[segment_addr(word, 1)] = 25;
      seq = issue(word);
      wait_issued(seq, op);
      wait_retired(op);
      note($sformatf("hazards: faults arrived for elements %p", op.faults_seen));
      if (op.faults_seen.size() < 2) report_error("bench: the late fault after the trap was not requested");
      flush_and_follow("after a trap with a later fault", 22);
      word = make_op(region(91), 20, 0, 23, 0, 30, 1, 64, 64);
      for (int i = 5; i < 8; i++) fault_at(word, i);
      u_l1.latency_for[segment_addr(word, 5)] = 1;
      u_l1.latency_for[segment_addr(word, 6)] = 25;
      u_l1.latency_for[segment_addr(word, 7)] = 30;
      void'(issue(word));
      wait_idle("the late faults on squashed tags");
      u_l1.clear_overrides();

      // Read after write: indices that older operations produce
      void'(issue(make_op(region(83), 64, 0, 14, 4, 29, 2, 32, 64)));
      void'(issue(make_op(region(84), 64, 0, 15, 8, 5, 1, 16, 32)));
      void'(issue(make_op(region(85), 200, 5, 16, 10, 4, 2, 8, 16)));
      void'(issue(make_op(region(86), 16, 0, 17, 12, 8, 3, 64, 8)));
      void'(issue(make_op(region(87), 40, 0, 18, 16, 30, 1, 64, 64)));
      wait_idle("the dependent operations");

      // Read after write while an older operation retires: a long operation, a short writer behind it and a
      // reader of the writer's destination. The older operation retires while the writer is still in the
      // operation table, and the reader must keep waiting. Eight rounds of three operations put the writer in
      // every one of the eight table entries.
      for (int round = 0; round < 8; round++) begin
        void'(issue(make_op(region(100 + round), 32, 0, 40 + 3 * round, 0, 30, 2, 64, 64)));
        void'(issue(make_op(region(110 + round), 16, 0, 41 + 3 * round, 12, 28, 1, 8, 8)));
        void'(issue(make_op(region(120 + round), 16, 0, 42 + 3 * round, 16, 12, 1, 8, 64)));
      end
      wait_idle("the readers behind an older retirement");

      // Read after write with the writer's report held on the retire port
      retire_percent = 0;
      for (int k = 0; k < 3; k++) begin
        int writer_vd;
        int reader_vs2;
        int started;
        string outcome;
        vlsu_op writer;
        vlsu_op reader;
        writer_vd = (k == 0) ? 4 : 20;
        reader_vs2 = (k == 2) ? 4 : writer_vd;

        // Hold the writer's report, then issue the reader behind it
        seq = issue(make_op(region(130 + k), 32, 0, 70 + 2 * k, writer_vd, 29, 1, 32, 16));
        wait_issued(seq, writer);
        for (int c = 0; c < 5000 && !writer.retire_presented; c++) @(posedge clk);
        if (!writer.retire_presented) timeout($sformatf("no retire report from %s", op_name(writer)));
        seq = issue(make_op(region(135 + k), 32, 0, 71 + 2 * k, 12, reader_vs2, 1, 16, 64));
        wait_issued(seq, reader);
        wait_cycles(40);
        if (writer.retired) report_error($sformatf("%s retired with retire_ready low", op_name(writer)));
        started = reader.reads_started;

        // Check the reader against the held report, then release it
        if (reader_vs2 == writer_vd && started) begin
          report_error($sformatf("index read of v%0d started while the report of %s, which writes v%0d, waited",
                                 reader_vs2, op_name(writer), writer_vd));
        end
        outcome = started ? "started" : "did not start";
        note($sformatf("hazards: reader of v%0d %s its index reads while the report of the writer of v%0d waited",
                       reader_vs2, outcome, writer_vd));
        retire_percent = 100;
        wait_retired(writer);
        wait_idle("the reader after the held report");
        if (!reader.reads_started) report_error($sformatf("%s read no index after the writer retired", op_name(reader)));
        retire_percent = 0;
      end
      retire_percent = 100;

      // Index beats with no read outstanding, when idle and after a core reset
      u_regfile.stray_beats = 1;
      wait_cycles(5);
      void'(issue(placed_op(30, 0, 2, 64, 64, 3'd0, 19)));
      wait_idle("the operation after a stray index beat");
      core_reset_cycles = 5;
      for (int c = 0; c < 100 && reset_low_edges < 2; c++) @(posedge clk);
      u_regfile.stray_beats = 1;
      for (int c = 0; c < 100 && reset_low_edges > 0; c++) @(posedge clk);
      void'(issue(placed_op(30, 0, 2, 64, 64, 3'd0, 20)));
      wait_idle("the operation after a stray index beat and a core reset");
      check_counters("after the hazards");
    endtask

    // ---------------------------------------------------------------------------
    // Directed cases from the reference model

    static task test_cases();
      int count;
      int writes;
      int first;
      note("cases: directed cases written by the reference model");

      // Stimulus
      for (int i = 0; i < $size(case_ops); i++) case_ops[i] = '1;
      $readmemh("tests/cases/ops.hex", case_ops);
      for (int r = 0; r < register_count; r++) for (int b = 0; b < beat_count; b++) case_rf[r * WRITE_BEATS + b] = rf_state[r][b];
      $readmemh("tests/cases/rf_init.hex", case_rf);
      for (int r = 0; r < register_count; r++) begin
        for (int b = 0; b < beat_count; b++) begin
          rf_state[r][b] = case_rf[r * WRITE_BEATS + b];
          exp_rf[r][b] = rf_state[r][b];
        end
      end
      for (int i = 0; i < $size(case_pages); i++) case_pages[i] = '1;
      $readmemh("tests/cases/fault_pages.hex", case_pages);
      for (int i = 0; i < $size(case_pages) && case_pages[i] != '1; i++) fault_pages[case_pages[i]] = 1;

      // Expected results
      for (int i = 0; i < $size(case_writes); i++) case_writes[i] = '1;
      if (depth == 8) $readmemh("tests/cases/expect_writes_d8.hex", case_writes);
      else $readmemh("tests/cases/expect_writes_d4.hex", case_writes);
      writes = 0;
      while (writes < $size(case_writes) && case_writes[writes][607:592] != 16'hFFFF) begin
        int index;
        index = int'(case_writes[writes][607:592]);
        if (!case_write_first.exists(index)) begin
          case_write_first[index] = writes;
          case_write_count[index] = 0;
        end
        case_write_count[index]++;
        writes++;
      end
      for (int i = 0; i < $size(case_requests); i++) case_requests[i] = '1;
      $readmemh("tests/cases/expect_requests.hex", case_requests);
      for (int i = 0; i < $size(case_requests) && case_requests[i][103:88] != 16'hFFFF; i++) begin
        case_request_for[int'(case_requests[i][103:88]) * 65536 + int'(case_requests[i][87:72])] = case_requests[i][71:0];
      end
      for (int i = 0; i < $size(case_retires); i++) case_retires[i] = '1;
      $readmemh("tests/cases/expect_retire.hex", case_retires);
      for (int i = 0; i < $size(case_retires) && case_retires[i][127:112] != 16'hFFFF; i++) begin
        case_retire_for[int'(case_retires[i][127:112])] = i;
      end
      count = 0;
      while (count < $size(case_ops) && !case_ops[count][159]) count++;
      note($sformatf("cases: %0d operations, %0d write beats at depth %0d", count, writes, depth));
      if (count == 0 || writes == 0) report_error("cases: the directed case files are missing or empty");

      // Run them with some back-pressure, flushing after each trap
      cases_mode = 1;
      set_stalls(80);
      u_l1.latency_min = 1;
      u_l1.latency_max = 40;
      u_regfile.latency_min = 1;
      u_regfile.latency_max = 6;
      first = 0;
      for (int i = 0; i < count; i++) begin
        void'(issue(case_ops[i][127:0]));
        if (case_ops[i][128]) begin
          wait_idle($sformatf("case %0d", i), 60000);
          pulse_flush(1);
        end
      end
      wait_idle("the directed cases", 60000);
      set_stalls(100);
      if (case_write_next != writes) report_error($sformatf("cases: %0d of %0d expected write beats seen", case_write_next, writes));

      // Final register file against the reference model's
      for (int r = 0; r < register_count; r++) for (int b = 0; b < beat_count; b++) case_rf[r * WRITE_BEATS + b] = rf_fill_beat(r, b);
      $readmemh("tests/cases/rf_init.hex", case_rf);
      $readmemh("tests/cases/expect_rf.hex", case_rf);
      for (int r = 0; r < register_count; r++) begin
        for (int b = 0; b < beat_count; b++) begin
          if (rf_state[r][b] != case_rf[r * WRITE_BEATS + b]) begin
            report_error($sformatf("cases: register v%0d beat %0d differs from the reference model's final state", r, b));
          end
        end
      end
      check_counters("after the directed cases");
    endtask

    // ---------------------------------------------------------------------------
    // Random operations

    static task test_random();
      note("random: legal operations with dependences, faults, traps, flushes and back-pressure");
      idle_probe(800);
      u_regfile.latency_min = 1;
      u_regfile.latency_max = 8;
      fault_permille = 6;
      auto_flush_on_trap = 1;
      random_flush_permille = 1;
      for (int phase = 0; phase < 3; phase++) begin
        set_stalls(phase == 0 ? 100 : phase == 1 ? 75 : 50);
        for (int k = 0; k < 20; k++) void'(issue(random_op(phase == 2 ? 200 : 48, 20 * phase + k, 25)));
        wait_idle($sformatf("random phase %0d", phase), 60000);
      end
      set_stalls(100);
      fault_permille = 0;
      auto_flush_on_trap = 0;
      random_flush_permille = 0;
      check_counters("after the random operations");
    endtask
