// Bianca-VLSU testbench definitions

package vlsu_tb_pkg;

  localparam int NUM_REGS = 32;
  localparam int WRITE_BEATS = 32;
  localparam int VLEN = 16384;
  localparam int VLEN_BYTES = 2048;
  localparam int PAGE_SHIFT = 12;
  localparam logic [63:0] RF_FILL_BASE = 64'hF000_0000_0000_0000;

  // Register numbers that hold indices and are never a destination
  localparam int FIRST_INDEX_REG = 24;

  typedef struct packed {
    logic [6:0] reserved;
    logic [2:0] lmul;
    logic [1:0] eew;
    logic [1:0] iw;
    logic [2:0] nf_m1;
    logic [4:0] vs2;
    logic [4:0] vd;
    logic [7:0] id;
    logic [13:0] vstart;
    logic [14:0] vl;
    logic [63:0] base;
  } op_word_t;

  typedef struct packed {
    logic [4:0] reg_num;
    logic [4:0] beat;
    logic [63:0] enables;
    logic [511:0] data;
  } write_beat_t;

  // AXI4-Lite master commands
  typedef enum int {READ, WRITE, WRITE_DATA_FIRST, WRITE_ADDRESS_FIRST, READ_WRITE} axil_kind_t;

  typedef struct {
    axil_kind_t kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axil_command_t;

  // Completed AXI4-Lite read, with the core cycle of its address handshake
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    longint address_cycle;
  } axil_read_t;

  // Register file contents, shared by the register file model and the scoreboard
  logic [511:0] rf_state [NUM_REGS][WRITE_BEATS];

  // Page map: listed pages fault, and so does a share of all pages set in per mille
  bit fault_pages [logic [51:0]];
  int fault_permille = 0;

  // Loop bounds held in variables, so that Verilator keeps the loops instead of unrolling them
  int register_count = NUM_REGS;
  int beat_count = WRITE_BEATS;
  int byte_count = 64;
  int tag_count = 64;

  // Errors
  int error_count = 0;
  longint now_cycle = 0;

  // Bench library, compiled once instead of copied into every caller
  class lib;

    // Memory contents as a function of the byte address, the same as the reference model's
    static function logic [7:0] mem_byte(logic [63:0] address);
      logic [63:0] x;
      x = address ^ (address >> 29);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 32);
      return x[7:0];
    endfunction

    static function logic [7:0] rf_fill_byte(int reg_num, int offset);
      return mem_byte(RF_FILL_BASE + 64'(reg_num) * VLEN_BYTES + 64'(offset));
    endfunction

    static function logic [511:0] rf_fill_beat(int reg_num, int beat);
      logic [511:0] value;
      for (int b = 0; b < 64; b++) value[8*b +: 8] = rf_fill_byte(reg_num, beat * 64 + b);
      return value;
    endfunction

    static function bit page_faults(logic [51:0] page);
      logic [63:0] hash;
      if (fault_pages.exists(page)) return 1;
      if (fault_permille == 0) return 0;
      hash = {12'h000, page} * 64'h9E37_79B9_7F4A_7C15;
      return int'(hash[63:32] % 1000) < fault_permille;
    endfunction

    // Offset of the first byte of a segment in a faulting page, or -1
    static function int first_fault_offset(logic [63:0] address, int size);
      logic [63:0] byte_address;
      for (int k = 0; k < size; k++) begin
        byte_address = address + 64'(k);
        if (page_faults(byte_address[63:PAGE_SHIFT])) return k;
      end
      return -1;
    endfunction

    // Largest vl for an element width and register group
    static function int vl_max(logic [1:0] eew, logic [2:0] lmul);
      int bits;
      bits = 8 << eew;
      case (lmul)
        3'd0: return VLEN / bits;
        3'd1: return 2 * VLEN / bits;
        3'd2: return 4 * VLEN / bits;
        3'd3: return 8 * VLEN / bits;
        3'd5: return VLEN / 8 / bits;
        3'd6: return VLEN / 4 / bits;
        3'd7: return VLEN / 2 / bits;
        default: return 0;
      endcase
    endfunction

    static function op_word_t make_op(logic [63:0] base, int vl, int vstart, int id, int vd, int vs2, int nf,
                                      int index_bits, int eew_bits, logic [2:0] lmul);
      op_word_t word;
      word = '0;
      word.base = base;
      word.vl = 15'(vl);
      word.vstart = 14'(vstart);
      word.id = 8'(id);
      word.vd = 5'(vd);
      word.vs2 = 5'(vs2);
      word.nf_m1 = 3'(nf - 1);
      word.iw = 2'($clog2(index_bits) - 3);
      word.eew = 2'($clog2(eew_bits) - 3);
      word.lmul = lmul;
      return word;
    endfunction

    // Index group registers, the registers holding indices vstart to vl - 1
    static function void index_group(op_word_t word, output int first, output int last);
      int bits;
      bits = 8 << word.iw;
      first = int'(word.vs2) + int'(word.vstart) * bits / VLEN;
      last = int'(word.vs2) + (int'(word.vl) * bits - 1) / VLEN;
    endfunction

    static function bit legal(op_word_t word);
      int emul;
      int nf;
      int first;
      int last;
      emul = word.lmul[2] ? 1 : (1 << word.lmul[1:0]);
      nf = int'(word.nf_m1) + 1;
      if (word.lmul == 3'd4 || word.reserved != 0) return 0;
      if (int'(word.vl) > vl_max(word.eew, word.lmul)) return 0;
      if (nf * emul > 8 || int'(word.vd) + nf * emul > NUM_REGS) return 0;
      if (word.vl <= word.vstart) return 1;
      index_group(word, first, last);
      if (last >= NUM_REGS) return 0;
      return !(first <= int'(word.vd) + nf * emul - 1 && int'(word.vd) <= last);
    endfunction

    static function string op_text(op_word_t word);
      return $sformatf("id %0d vl %0d vstart %0d nf %0d iw %0d eew %0d lmul %0d vd v%0d vs2 v%0d base %h",
                       word.id, word.vl, word.vstart, word.nf_m1 + 1, 8 << word.iw, 8 << word.eew, word.lmul, word.vd,
                       word.vs2, word.base);
    endfunction

  endclass

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", now_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now_cycle, message);
  endfunction

  // Random numbers from a bench-owned xorshift generator, so that a seed repeats in any simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = {32'h9E37_79B9, seed} ^ 64'h5DEE_CE66_D1CE_4E5B;
    repeat (4) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] x;
    logic [63:0] product;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Memory contents as a function of the byte address, the same as the reference model's
  function automatic logic [7:0] mem_byte(logic [63:0] address);
    return lib::mem_byte(address);
  endfunction

  function automatic logic [7:0] rf_fill_byte(int reg_num, int offset);
    return lib::rf_fill_byte(reg_num, offset);
  endfunction

  function automatic logic [511:0] rf_fill_beat(int reg_num, int beat);
    return lib::rf_fill_beat(reg_num, beat);
  endfunction

  function automatic bit page_faults(logic [51:0] page);
    return lib::page_faults(page);
  endfunction

  // Offset of the first byte of a segment in a faulting page, or -1
  function automatic int first_fault_offset(logic [63:0] address, int size);
    return lib::first_fault_offset(address, size);
  endfunction

  function automatic int width_bits(logic [1:0] code);
    return 8 << code;
  endfunction

  function automatic int emul_of(logic [2:0] lmul);
    return lmul[2] ? 1 : (1 << lmul[1:0]);
  endfunction

  // Largest vl for an element width and register group
  function automatic int vl_max(logic [1:0] eew, logic [2:0] lmul);
    return lib::vl_max(eew, lmul);
  endfunction

  function automatic op_word_t make_op(logic [63:0] base, int vl, int vstart, int id, int vd, int vs2,
                                       int nf, int index_bits, int eew_bits, logic [2:0] lmul = 3'd0);
    return lib::make_op(base, vl, vstart, id, vd, vs2, nf, index_bits, eew_bits, lmul);
  endfunction

  // Index group registers, the registers holding indices vstart to vl - 1
  function automatic void index_group(op_word_t word, output int first, output int last);
    lib::index_group(word, first, last);
  endfunction

  function automatic bit groups_overlap(int first_a, int last_a, int first_b, int last_b);
    return first_a <= last_b && first_b <= last_a;
  endfunction

  function automatic bit legal(op_word_t word);
    return lib::legal(word);
  endfunction

  function automatic string op_text(op_word_t word);
    return lib::op_text(word);
  endfunction

  // One operation as the scoreboard sees it
  class vlsu_op;
    op_word_t word;
    int seq;
    int vl;
    int vstart;
    int nf;
    int eew_bytes;
    int index_bits;
    int emul;
    int segment_bytes;
    bit active;

    // Prediction, made when the index reads start
    bit predicted;
    logic [63:0] address [];
    int trim;
    int fault_offset;
    logic [63:0] fault_addr;
    bit trap;
    int final_vl;
    int required_last;
    int rd_first;
    int rd_last;
    write_beat_t writes [$];

    // Progress at the ports
    bit reads_started;
    bit requests_started;
    int rd_next;
    int req_next;
    int wr_next;
    int wr_taken;
    bit dropped;
    longint drop_cycle;
    longint stall_at_drop;
    bit retire_presented;
    bit retired;
    int known_trim;
    longint known_trim_cycle;
    longint stall_since_trim;
    int faults_seen [$];
    int late_requests;
    bit probe;
    longint probe_beat_cycle;
    longint issue_cycle;
    longint first_write_cycle;
    longint last_write_cycle;
    int case_index;

    function new(op_word_t op_word, int number);
      word = op_word;
      seq = number;
      vl = int'(op_word.vl);
      vstart = int'(op_word.vstart);
      nf = int'(op_word.nf_m1) + 1;
      eew_bytes = width_bits(op_word.eew) / 8;
      index_bits = width_bits(op_word.iw);
      emul = emul_of(op_word.lmul);
      segment_bytes = nf * eew_bytes;
      active = vl > vstart;
      trim = -1;
      known_trim = 1 << 30;
      first_write_cycle = -1;
      case_index = -1;
      final_vl = vl;
      required_last = vl - 1;
      if (!active) predicted = 1;
    endfunction

    function automatic logic [63:0] index_value(int element);
      longint offset;
      int reg_num;
      int bit_in_reg;
      logic [511:0] beat;
      logic [63:0] value;
      offset = longint'(element) * index_bits;
      reg_num = int'(word.vs2) + int'(offset / VLEN);
      bit_in_reg = int'(offset % VLEN);
      beat = rf_state[reg_num][bit_in_reg / 512] >> (bit_in_reg % 512);
      value = beat[63:0];
      if (index_bits < 64) value = value & ((64'd1 << index_bits) - 1);
      return value;
    endfunction

    // Register and beat of the read that holds global index beat g
    function automatic logic [10:0] read_beat(int g);
      return {5'(int'(word.vs2) + g / 64), 6'(g % 64)};
    endfunction

    function automatic void predict(int depth);
      int offset;
      int start;
      int stop;
      if (!active) return;
      address = new[vl - vstart];
      for (int i = vstart; i < vl; i++) address[i - vstart] = word.base + index_value(i);

      // Oldest faulting segment
      trim = -1;
      for (int i = vstart; i < vl; i++) begin
        offset = first_fault_offset(address[i - vstart], segment_bytes);
        if (offset >= 0) begin
          trim = i;
          fault_offset = offset;
          fault_addr = address[i - vstart] + 64'(offset);
          break;
        end
      end
      trap = trim == vstart;
      final_vl = trim >= 0 ? trim : vl;
      required_last = trim >= 0 ? trim : vl - 1;
      rd_first = vstart * index_bits / 256;
      rd_last = (vl - 1) * index_bits / 256;
      rd_next = rd_first;
      req_next = vstart;

      // Write beats, in blocks aligned to element numbers
      writes.delete();
      start = vstart;
      while (start < final_vl) begin
        stop = (start / depth + 1) * depth;
        if (stop > final_vl) stop = final_vl;
        for (int f = 0; f < nf; f++) begin
          write_beat_t beat;
          int group_reg;
          beat = '0;
          group_reg = int'(word.vd) + f * emul;
          for (int i = start; i < stop; i++) begin
            int byte_in_group;
            int position;
            byte_in_group = i * eew_bytes;
            beat.reg_num = 5'(group_reg + byte_in_group / VLEN_BYTES);
            beat.beat = 5'((byte_in_group % VLEN_BYTES) / 64);
            for (int k = 0; k < eew_bytes; k++) begin
              position = byte_in_group % 64 + k;
              beat.enables[position] = 1'b1;
              beat.data[8*position +: 8] = mem_byte(address[i - vstart] + 64'(f * eew_bytes + k));
            end
          end
          writes.push_back(beat);
        end
        start = stop;
      end
      predicted = 1;
    endfunction

    function automatic int segments_written();
      return final_vl > vstart ? final_vl - vstart : 0;
    endfunction
  endclass

endpackage
