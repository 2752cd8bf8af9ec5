// Segment transposer

module vlsu_transposer #(
  parameter int TRANSPOSE_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  input  logic                       seg_valid,
  input  logic [511:0]               seg_data,
  input  logic                       seg_write,
  input  logic [13:0]                seg_elem,
  input  logic                       seg_close,
  input  logic                       seg_last,
  input  logic [4:0]                 seg_vd,
  input  logic [2:0]                 seg_nf_m1,
  input  logic [1:0]                 seg_eew,
  input  logic [2:0]                 seg_lmul,
  output logic                       seg_ready,

  output logic                       chunk_valid,
  input  logic                       chunk_ready,
  output logic [511:0]               chunk_data,
  output logic [TRANSPOSE_DEPTH-1:0] chunk_rows,
  output logic [13:0]                chunk_first_elem,
  output logic [2:0]                 chunk_field,
  output logic [4:0]                 chunk_vd,
  output logic [1:0]                 chunk_eew,
  output logic [2:0]                 chunk_lmul,
  output logic                       chunk_done
);

  localparam int DEPTH = TRANSPOSE_DEPTH;
  localparam int DEPTH_LOG2 = $clog2(DEPTH);

  // The buffer holds one block being emitted and the next block being
  // collected. Blocks alternate between row layout (segment in a row, field f
  // of every row read as a column) and column layout (field k of a segment at
  // cell row k mod DEPTH, field f read as a row), so that each emitted field
  // frees the cells that the next block's segments need. In the column layout
  // fields below DEPTH take cells at the foot of the row, and fields from DEPTH
  // on take cells from bit UPPER_BASE, clear of the old fields that a narrower
  // old block leaves there.
  localparam logic LAYOUT_ROW = 1'b0;
  localparam logic LAYOUT_COLUMN = 1'b1;
  localparam int UPPER_BASE = DEPTH * 64;
  localparam int OLD_FIELDS_WIDE = DEPTH < 8 ? 8 : DEPTH;

  // Rotate a column block of wider elements than the emitted block's so that
  // no element's cell holds an old field that leaves after the element
  // arrives. Element r may arrive once old field r has left, or field r + DEPTH
  // when the old block has more than DEPTH fields.
  function automatic int rotation_for(int step, bit wide);
    int ratio;
    int fields;
    int lead;
    ratio = 1 << step;
    fields = wide ? OLD_FIELDS_WIDE : DEPTH;
    lead = wide ? DEPTH : 0;
    for (int rotation = 0; rotation < DEPTH; rotation++) begin
      bit clear;
      clear = 1'b1;
      for (int element = 0; element < DEPTH; element++) begin
        int slot;
        int last;
        slot = (element + rotation) % DEPTH;
        last = slot * ratio + ratio - 1 < fields - 1 ? slot * ratio + ratio - 1 : fields - 1;
        if (slot * ratio < fields && last > element + lead) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return rotation;
      end
    end
    return 0;
  endfunction

  function automatic bit rotation_used(int eew, int rotation_log2);
    for (int step = 1; step <= eew; step++) begin
      if (rotation_for(step, 1'b0) == (1 << rotation_log2)
          || (DEPTH < 8 && rotation_for(step, 1'b1) == (1 << rotation_log2))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  typedef struct packed {
    logic                  layout;
    logic [DEPTH_LOG2-1:0] rotation;
    logic [1:0]            eew;
    logic [2:0]            nf_m1;
    logic [DEPTH-1:0]      rows;
    logic [13-DEPTH_LOG2:0] first;
    logic [4:0]            vd;
    logic [2:0]            lmul;
    logic                  done;
  } block_t;

  logic [511:0] buffer_q [DEPTH];

  // Emitted block
  logic       emit_valid_q;
  block_t     emit_q;
  logic [2:0] emit_field_q;
  logic       emit_take;
  logic       emit_final;
  logic       emit_free;
  logic [3:0] emit_taken;

  assign emit_take = emit_valid_q & chunk_ready;
  assign emit_final = emit_take & (emit_field_q == emit_q.nf_m1);
  assign emit_free = ~emit_valid_q | emit_final;
  assign emit_taken = {1'b0, emit_field_q} + {3'b000, emit_take};

  // Collected block
  logic   collect_layout_q;
  logic   collect_open_q;
  logic   collect_closed_q;
  block_t collect_q;

  // Check that the old fields under the incoming row's cells have been emitted
  // or will be at this edge. Whatever the widths, these are fields up to row,
  // and up to row + DEPTH when the old block has more than DEPTH fields.
  logic [DEPTH_LOG2-1:0] row;
  logic [DEPTH-1:0]      row_bit;
  logic                  emit_wide;
  logic [3:0]            row_last_field;
  logic                  row_free;

  assign row = seg_elem[DEPTH_LOG2-1:0];
  assign row_bit = DEPTH'(1) << row;
  assign emit_wide = DEPTH < 8 && {1'b0, emit_q.nf_m1} >= 4'(DEPTH);
  assign row_last_field = {{(4 - DEPTH_LOG2){1'b0}}, row} + (emit_wide ? 4'(DEPTH) : 4'd0);
  assign row_free = emit_free | (emit_taken > row_last_field);

  assign seg_ready = ~collect_closed_q & (~seg_write | row_free);

  // Choose the rotation when the block opens
  logic [1:0]            eew_step;
  logic [DEPTH_LOG2-1:0] start_rotation;
  logic [DEPTH_LOG2-1:0] collect_rotation;

  assign eew_step = seg_eew - emit_q.eew;

  always_comb begin
    start_rotation = '0;
    if (collect_layout_q == LAYOUT_COLUMN && seg_eew > emit_q.eew) begin
      for (int step = 1; step < 4; step++) begin
        if (eew_step == 2'(step)) begin
          start_rotation = emit_wide ? DEPTH_LOG2'(rotation_for(step, 1'b1)) : DEPTH_LOG2'(rotation_for(step, 1'b0));
        end
      end
    end
  end

  assign collect_rotation = collect_open_q ? collect_q.rotation : start_rotation;

  // Accept the segment and decide whether the block closes
  logic       seg_take;
  logic       row_write;
  logic       block_close;
  logic       block_move;
  block_t     block_next;

  assign seg_take = seg_valid & seg_ready;
  assign row_write = seg_take & seg_write;
  assign block_close = seg_take & (seg_write ? (seg_close | seg_last) : (collect_open_q | seg_last));
  assign block_move = (collect_closed_q | block_close) & emit_free;

  always_comb begin
    block_next = collect_q;
    block_next.layout = collect_layout_q;
    if (seg_take && !collect_open_q) begin
      block_next.rotation = start_rotation;
      block_next.eew = seg_eew;
      block_next.nf_m1 = seg_write ? seg_nf_m1 : 3'd0;
      block_next.first = seg_elem[13:DEPTH_LOG2];
      block_next.vd = seg_vd;
      block_next.lmul = seg_lmul;
    end
    if (row_write) begin
      block_next.rows = block_next.rows | row_bit;
    end
    if (seg_take && seg_last) begin
      block_next.done = 1'b1;
    end
  end

  // Update the block state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      collect_layout_q <= LAYOUT_ROW;
      collect_open_q <= 1'b0;
      collect_closed_q <= 1'b0;
      collect_q.rows <= '0;
      collect_q.done <= 1'b0;
      emit_valid_q <= 1'b0;
      emit_field_q <= 3'd0;
    end else if (block_move) begin
      collect_layout_q <= ~collect_layout_q;
      collect_open_q <= 1'b0;
      collect_closed_q <= 1'b0;
      collect_q.rows <= '0;
      collect_q.done <= 1'b0;
      emit_valid_q <= 1'b1;
      emit_q <= block_next;
      emit_field_q <= 3'd0;
    end else begin
      collect_open_q <= (collect_open_q | row_write) & ~block_close;
      collect_closed_q <= collect_closed_q | block_close;
      collect_q <= block_next;
      if (emit_final) begin
        emit_valid_q <= 1'b0;
      end
      if (emit_take) begin
        emit_field_q <= emit_field_q + 3'd1;
      end
    end
  end

  // Write the segment in the collected block's layout
  logic [DEPTH-1:0]           row_enable;
  logic [DEPTH-1:0]           cell_row;
  logic [DEPTH-1:0][3:0][7:0] cell_enable;
  logic [7:0]                 seg_fields;

  assign seg_fields = 8'hFF >> (3'd7 - seg_nf_m1);

  // Find the cell of the element row, rotated or not. Cells of the fields
  // from DEPTH on, at slots DEPTH and up, are never rotated.
  for (genvar u = 0; u < DEPTH; u++) begin : g_cell_row
    assign cell_row[u] = (row == DEPTH_LOG2'(u) - collect_rotation);
  end

  // Decode the row and the cells to write

  for (genvar i = 0; i < DEPTH; i++) begin : g_row_enable
    assign row_enable[i] = row_write & (collect_layout_q == LAYOUT_ROW) & (row == DEPTH_LOG2'(i));

    for (genvar c = 0; c < 4; c++) begin : g_eew
      for (genvar u = 0; u < 8; u++) begin : g_cell
        if (u < DEPTH) begin : g_rotated
          assign cell_enable[i][c][u] = row_write & (collect_layout_q == LAYOUT_COLUMN) & (seg_eew == 2'(c))
                                        & cell_row[u] & seg_fields[i];
        end else begin : g_upper
          assign cell_enable[i][c][u] = row_write & (collect_layout_q == LAYOUT_COLUMN) & (seg_eew == 2'(c))
                                        & (row == DEPTH_LOG2'(u % DEPTH))
                                        & seg_fields[i + DEPTH * (u / DEPTH)];
        end
      end
    end
  end

  // Merge the row and cell writes of each bit
  logic [DEPTH-1:0][511:0] write_enable;
  logic [DEPTH-1:0][511:0] write_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar p = 0; p < 512; p++) begin : g_bit
      logic [3:0] cell_hit;
      logic [3:0] cell_data;

      for (genvar c = 0; c < 4; c++) begin : g_eew
        localparam int WIDTH = 8 << c;

        if (p < DEPTH * WIDTH) begin : g_lower
          assign cell_hit[c] = cell_enable[i][c][p / WIDTH];
          assign cell_data[c] = seg_data[i * WIDTH + p % WIDTH];
        end else if (p >= UPPER_BASE && p < UPPER_BASE + DEPTH * WIDTH) begin : g_upper
          assign cell_hit[c] = cell_enable[i][c][DEPTH + (p - UPPER_BASE) / WIDTH];
          assign cell_data[c] = seg_data[(i + DEPTH) * WIDTH + p % WIDTH];
        end else begin : g_none
          assign cell_hit[c] = 1'b0;
          assign cell_data[c] = 1'b0;
        end
      end

      assign write_enable[i][p] = row_enable[i] | (|cell_hit);
      assign write_data[i][p] = (row_enable[i] & seg_data[p]) | (|(cell_hit & cell_data));
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 512; p++) begin
        if (write_enable[i][p]) begin
          buffer_q[i][p] <= write_data[i][p];
        end
      end
    end
  end

  // Select the emitted field: a column of the row layout or a row of the
  // column layout. Bits above DEPTH x EEW are not used by the write packer.
  logic [3:0][7:0]            select_row;
  logic [7:0]                 select_column_upper;
  logic [7:0]                 select_column;
  logic                       select_straight;
  logic [3:0][DEPTH_LOG2-1:0] select_rotated;

  assign select_straight = (emit_q.layout == LAYOUT_COLUMN) & (emit_q.rotation == '0);

  for (genvar c = 0; c < 4; c++) begin : g_rotation
    for (genvar k = 0; k < DEPTH_LOG2; k++) begin : g_amount
      if (rotation_used(c, k)) begin : g_used
        assign select_rotated[c][k] = (emit_q.layout == LAYOUT_COLUMN) & (emit_q.eew == 2'(c))
                                      & (emit_q.rotation == DEPTH_LOG2'(1 << k));
      end else begin : g_unused
        assign select_rotated[c][k] = 1'b0;
      end
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_select
    for (genvar c = 0; c < 4; c++) begin : g_eew
      assign select_row[c][f] = (emit_q.layout == LAYOUT_ROW) & (emit_q.eew == 2'(c)) & (emit_field_q == 3'(f));
    end

    if (f < DEPTH) begin : g_column
      assign select_column[f] = (emit_q.layout == LAYOUT_COLUMN) & (emit_field_q == 3'(f));
      assign select_column_upper[f] = 1'b0;
    end else begin : g_upper
      assign select_column[f] = 1'b0;
      assign select_column_upper[f] = (emit_q.layout == LAYOUT_COLUMN) & (emit_field_q == 3'(f));
    end
  end

  // Read the emitted row of the column layout
  logic [511:0] column_word;

  for (genvar q = 0; q < 512; q++) begin : g_column_bit
    logic [7:0] column_source;

    for (genvar f = 0; f < 8; f++) begin : g_field
      if (f < DEPTH) begin : g_column
        assign column_source[f] = buffer_q[f][q];
      end else begin : g_no_column
        assign column_source[f] = 1'b0;
      end
    end

    assign column_word[q] = |(select_column & column_source);
  end

  // Gather each chunk bit from its candidate cells
  for (genvar q = 0; q < 512; q++) begin : g_chunk_bit
    logic [3:0][7:0]            row_source;
    logic [7:0]                 upper_source;
    logic [3:0][DEPTH_LOG2-1:0] rotated_source;

    for (genvar f = 0; f < 8; f++) begin : g_field
      for (genvar c = 0; c < 4; c++) begin : g_eew
        localparam int WIDTH = 8 << c;

        if (q < DEPTH * WIDTH) begin : g_used
          assign row_source[c][f] = buffer_q[q / WIDTH][f * WIDTH + q % WIDTH];
        end else begin : g_unused
          assign row_source[c][f] = 1'b0;
        end
      end

      if (f >= DEPTH && UPPER_BASE + q < 512) begin : g_upper
        assign upper_source[f] = buffer_q[f % DEPTH][UPPER_BASE + q];
      end else begin : g_lower
        assign upper_source[f] = 1'b0;
      end
    end

    // Undo the rotation: element q / WIDTH sits in cell q / WIDTH + rotation
    for (genvar c = 0; c < 4; c++) begin : g_rotation
      localparam int WIDTH = 8 << c;

      for (genvar k = 0; k < DEPTH_LOG2; k++) begin : g_amount
        if (q < DEPTH * WIDTH && rotation_used(c, k)) begin : g_used
          assign rotated_source[c][k] = column_word[((q / WIDTH + (1 << k)) % DEPTH) * WIDTH + q % WIDTH];
        end else begin : g_unused
          assign rotated_source[c][k] = 1'b0;
        end
      end
    end

    assign chunk_data[q] = (|(select_row & row_source)) | (|(select_column_upper & upper_source))
                           | (select_straight & column_word[q]) | (|(select_rotated & rotated_source));
  end

  // Icarus Verilog cannot index these packed arrays by a variable here, so it runs the
  // same overwrite check unrolled, with the function's row mask copied first.
`ifndef __ICARUS__
  // Find whether a byte of the buffer holds an old field still to be emitted
  function automatic logic byte_pending(input int row_index, input int byte_index);
    int                    slot;
    int                    upper_slot;
    logic [DEPTH_LOG2-1:0] element;
    int                    field;
    slot = (8 * byte_index) >> (3 + emit_q.eew);
    upper_slot = (8 * byte_index - UPPER_BASE) >> (3 + emit_q.eew);
    if (emit_q.layout == LAYOUT_ROW) begin
      element = DEPTH_LOG2'(row_index);
      field = slot;
    end else if (slot < DEPTH) begin
      element = DEPTH_LOG2'(slot) - emit_q.rotation;
      field = row_index;
    end else if (8 * byte_index >= UPPER_BASE && upper_slot < DEPTH) begin
      element = DEPTH_LOG2'(upper_slot);
      field = row_index + DEPTH;
    end else begin
      element = '0;
      field = 8;
    end
    return emit_q.rows[element] && field <= int'(emit_q.nf_m1) && field >= int'(emit_taken);
  endfunction

  // Check that no write lands on an old field before it has been emitted
  always_ff @(posedge clk) begin
    if (rst_n && !flush && emit_valid_q) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int b = 0; b < 64; b++) begin
          if (write_enable[i][8 * b]) begin
            assert (!byte_pending(i, b));
          end
        end
      end
    end
  end

`else
  // Find whether a byte of the buffer holds an old field still to be emitted
  function automatic logic byte_pending(input int row_index, input int byte_index);
    int                    slot;
    int                    upper_slot;
    logic [DEPTH_LOG2-1:0] element;
    int                    field;
    logic [DEPTH-1:0]      rows;
    rows = emit_q.rows;
    slot = (8 * byte_index) >> (3 + emit_q.eew);
    upper_slot = (8 * byte_index - UPPER_BASE) >> (3 + emit_q.eew);
    if (emit_q.layout == LAYOUT_ROW) begin
      element = DEPTH_LOG2'(row_index);
      field = slot;
    end else if (slot < DEPTH) begin
      element = DEPTH_LOG2'(slot) - emit_q.rotation;
      field = row_index;
    end else if (8 * byte_index >= UPPER_BASE && upper_slot < DEPTH) begin
      element = DEPTH_LOG2'(upper_slot);
      field = row_index + DEPTH;
    end else begin
      element = '0;
      field = 8;
    end
    return rows[element] && field <= int'(emit_q.nf_m1) && field >= int'(emit_taken);
  endfunction

  // Check that no write lands on an old field before it has been emitted
  for (genvar i = 0; i < DEPTH; i++) begin : g_overwrite_row
    for (genvar b = 0; b < 64; b++) begin : g_overwrite_byte
      always_ff @(posedge clk) begin
        if (rst_n && !flush && emit_valid_q && write_enable[i][8 * b]) begin
          assert (!byte_pending(i, b));
        end
      end
    end
  end
`endif

  assign chunk_valid = emit_valid_q;
  assign chunk_rows = emit_q.rows;
  assign chunk_first_elem = {emit_q.first, {DEPTH_LOG2{1'b0}}};
  assign chunk_field = emit_field_q;
  assign chunk_vd = emit_q.vd;
  assign chunk_eew = emit_q.eew;
  assign chunk_lmul = emit_q.lmul;
  assign chunk_done = emit_q.done & (emit_field_q == emit_q.nf_m1);

endmodule
