// Bianca-VLSU shared definitions

package vlsu_pkg;

  // Sizes
  localparam int ADDR_WIDTH = 64;
  localparam int VL_WIDTH = 15;
  localparam int ELEM_WIDTH = 14;
  localparam int ID_WIDTH = 8;
  localparam int REG_WIDTH = 5;
  localparam int TAG_WIDTH = 6;
  localparam int NUM_TAGS = 64;
  localparam int SLOT_WIDTH = 3;
  localparam int NUM_SLOTS = 8;
  localparam int BEAT_NUM_WIDTH = 12;
  localparam int INDEX_BEAT_WIDTH = 256;
  localparam int INDEX_QUEUE_DEPTH = 128;
  localparam int SIZE_WIDTH = 7;
  localparam int OFFSET_WIDTH = 6;

  // Operation word, most significant field first (bits 127:0)
  typedef struct packed {
    logic [6:0] reserved;
    logic [2:0] lmul;
    logic [1:0] eew;
    logic [1:0] iw;
    logic [2:0] nf_m1;
    logic [REG_WIDTH-1:0] vs2;
    logic [REG_WIDTH-1:0] vd;
    logic [ID_WIDTH-1:0] id;
    logic [ELEM_WIDTH-1:0] vstart;
    logic [VL_WIDTH-1:0] vl;
    logic [ADDR_WIDTH-1:0] base;
  } op_word_t;

  // Operation fields kept in the operation table
  typedef struct packed {
    logic [ADDR_WIDTH-1:0] base;
    logic [VL_WIDTH-1:0] vl;
    logic [ELEM_WIDTH-1:0] vstart;
    logic [ID_WIDTH-1:0] id;
    logic [REG_WIDTH-1:0] vd;
    logic [REG_WIDTH-1:0] dest_last;
    logic [2:0] nf_m1;
    logic [1:0] iw;
    logic [1:0] eew;
    logic [2:0] lmul;
  } op_entry_t;

  // Decoded operation, as it leaves the issue queue
  typedef struct packed {
    op_entry_t entry;
    logic [REG_WIDTH-1:0] vs2;
    logic has_segments;
    logic [BEAT_NUM_WIDTH-1:0] first_beat;
    logic [BEAT_NUM_WIDTH-1:0] last_beat;
    logic [REG_WIDTH-1:0] index_first;
    logic [REG_WIDTH-1:0] index_last;
  } op_info_t;

  // Registers per field, max(LMUL, 1), as a shift amount
  function automatic logic [1:0] emul_log2(input logic [2:0] lmul);
    emul_log2 = lmul[2] ? 2'd0 : lmul[1:0];
  endfunction

  // Segment bytes, nf x EEW / 8
  function automatic logic [SIZE_WIDTH-1:0] segment_bytes(input logic [2:0] nf_m1, input logic [1:0] eew);
    logic [SIZE_WIDTH-1:0] fields;
    fields = {4'b0000, nf_m1} + 7'd1;
    segment_bytes = fields << eew;
  endfunction

  // Return buffer banks used, slot k when 8k is below the segment bytes
  function automatic logic [7:0] bank_mask(input logic [2:0] nf_m1, input logic [1:0] eew);
    logic [SIZE_WIDTH-1:0] bytes;
    bytes = segment_bytes(nf_m1, eew);
    for (int k = 0; k < 8; k++) begin
      bank_mask[k] = (7'(8 * k) < bytes);
    end
  endfunction

  // Index beat (256 bits) within the index group that holds an element
  function automatic logic [BEAT_NUM_WIDTH-1:0] index_beat(input logic [ELEM_WIDTH-1:0] elem, input logic [1:0] iw);
    index_beat = BEAT_NUM_WIDTH'(({3'b000, elem} << iw) >> 5);
  endfunction

  // Byte of an element's index within its beat
  function automatic logic [4:0] index_byte(input logic [ELEM_WIDTH-1:0] elem, input logic [1:0] iw);
    index_byte = 5'({3'b000, elem} << iw);
  endfunction

  // Decode an operation word without checking the reserved bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic op_info_t decode_op(input op_word_t op);
    op_info_t info;
    logic [ELEM_WIDTH-1:0] last_elem;
    logic [4:0] fields;
    logic [4:0] group_size;
    last_elem = ELEM_WIDTH'(op.vl - VL_WIDTH'(1));
    fields = {2'b00, op.nf_m1} + 5'd1;
    group_size = fields << emul_log2(op.lmul);
    info.entry.base = op.base;
    info.entry.vl = op.vl;
    info.entry.vstart = op.vstart;
    info.entry.id = op.id;
    info.entry.vd = op.vd;
    info.entry.dest_last = op.vd + group_size - 5'd1;
    info.entry.nf_m1 = op.nf_m1;
    info.entry.iw = op.iw;
    info.entry.eew = op.eew;
    info.entry.lmul = op.lmul;
    info.vs2 = op.vs2;
    info.has_segments = (op.vl > {1'b0, op.vstart});
    info.first_beat = index_beat(op.vstart, op.iw);
    info.last_beat = index_beat(last_elem, op.iw);
    info.index_first = op.vs2 + REG_WIDTH'(info.first_beat[11:6]);
    info.index_last = op.vs2 + REG_WIDTH'(info.last_beat[11:6]);
    decode_op = info;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
