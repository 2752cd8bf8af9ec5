// Address unit

module vlsu_address_unit
  import vlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [SLOT_WIDTH:0] op_alloc_ptr,
  input  op_entry_t [NUM_SLOTS-1:0] op_table,
  input  logic [NUM_SLOTS-1:0] op_trimmed,

  input  logic        head_valid,
  input  logic [INDEX_BEAT_WIDTH-1:0] head_data,
  output logic        head_pop,

  input  logic        tag_available,
  input  logic [TAG_WIDTH-1:0] alloc_tag,
  output logic        alloc_valid,
  output logic        alloc_marker,
  output logic        alloc_last,
  output logic [SLOT_WIDTH-1:0] alloc_slot,
  output logic [ELEM_WIDTH-1:0] alloc_elem,
  output logic [ADDR_WIDTH-1:0] alloc_addr,

  output logic        l1_req_valid,
  input  logic        l1_req_ready,
  output logic [TAG_WIDTH-1:0] l1_req_tag,
  output logic [ADDR_WIDTH-1:0] l1_req_addr,
  output logic [SIZE_WIDTH-1:0] l1_req_size
);

  // Operation context
  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [ADDR_WIDTH-1:0] base;
    logic [ELEM_WIDTH-1:0] elem;
    logic [ELEM_WIDTH-1:0] last_elem;
    logic [4:0] position;
    logic [BEAT_NUM_WIDTH-1:0] beat;
    logic [BEAT_NUM_WIDTH-1:0] last_beat;
    logic [1:0] iw;
    logic [SIZE_WIDTH-1:0] size;
    logic marker;
  } context_t;

  // One segment between stages
  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [ELEM_WIDTH-1:0] elem;
    logic [SIZE_WIDTH-1:0] size;
    logic last;
    logic marker;
  } segment_t;

  logic [SLOT_WIDTH:0] load_ptr;
  logic      current_valid;
  context_t  current;

  logic      select_valid;
  segment_t  select_segment;
  logic [ADDR_WIDTH-1:0] select_base;
  logic [ADDR_WIDTH-1:0] select_index;

  logic      add_valid;
  segment_t  add_segment;
  logic [ADDR_WIDTH-1:0] add_addr;

  logic [1:0] out_count;
  logic [TAG_WIDTH-1:0] out_tag [2];
  logic [ADDR_WIDTH-1:0] out_addr [2];
  logic [SIZE_WIDTH-1:0] out_size [2];

  /* verilator lint_off UNUSEDSIGNAL */
  op_entry_t table_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  context_t  loaded;
  logic      table_ready;
  logic      load;
  logic      switch_op;

  logic      trimmed;
  logic [5:0] position_end;
  logic      beat_end;
  logic      last_elem;
  logic      last_beat;
  logic      emit;
  logic      emit_marker;
  logic      done_op;
  logic      pop;
  logic [INDEX_BEAT_WIDTH+55:0] padded;
  logic [63:0] window;
  logic [63:0] index;

  logic      select_ready;
  logic      add_ready;
  logic      add_trimmed;
  logic      add_drop;
  logic      add_as_marker;
  logic      add_go;
  logic      push;
  logic      taken;

  // Load the next operation from the table before its first request
  assign table_entry = op_table[load_ptr[SLOT_WIDTH-1:0]];

  always_comb begin
    logic [ELEM_WIDTH-1:0] table_last;
    table_last = ELEM_WIDTH'(table_entry.vl - VL_WIDTH'(1));
    loaded.slot = load_ptr[SLOT_WIDTH-1:0];
    loaded.base = table_entry.base;
    loaded.elem = table_entry.vstart;
    loaded.last_elem = table_last;
    loaded.position = index_byte(table_entry.vstart, table_entry.iw);
    loaded.beat = index_beat(table_entry.vstart, table_entry.iw);
    loaded.last_beat = index_beat(table_last, table_entry.iw);
    loaded.iw = table_entry.iw;
    loaded.size = segment_bytes(table_entry.nf_m1, table_entry.eew);
    loaded.marker = !(table_entry.vl > {1'b0, table_entry.vstart});
  end

  assign table_ready = (load_ptr != op_alloc_ptr);
  assign switch_op = !current_valid || done_op;
  assign load = switch_op && table_ready && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ptr <= '0;
      current_valid <= 1'b0;
    end else if (flush) begin
      load_ptr <= '0;
      current_valid <= 1'b0;
    end else if (switch_op) begin
      current_valid <= table_ready;
      if (load) begin
        load_ptr <= load_ptr + (SLOT_WIDTH + 1)'(1);
      end
    end
  end

  // Select one index a cycle, or skip the beats of a trimmed operation
  assign trimmed = op_trimmed[current.slot];
  assign position_end = {1'b0, current.position} + (6'd1 << current.iw);
  assign beat_end = position_end[5];
  assign last_elem = (current.elem == current.last_elem);
  assign last_beat = (current.beat == current.last_beat);

  always_comb begin
    emit = 1'b0;
    emit_marker = 1'b0;
    done_op = 1'b0;
    pop = 1'b0;
    if (current_valid) begin
      if (current.marker) begin
        emit = select_ready;
        emit_marker = 1'b1;
        done_op = select_ready;
      end else if (trimmed) begin
        if (head_valid && last_beat) begin
          emit = select_ready;
          emit_marker = 1'b1;
          done_op = select_ready;
          pop = select_ready;
        end else begin
          pop = head_valid;
        end
      end else if (head_valid && select_ready) begin
        emit = 1'b1;
        done_op = last_elem;
        pop = beat_end || last_elem;
      end
    end
  end

  assign head_pop = pop && !flush;

  assign padded = {56'd0, head_data};
  assign window = padded[9'({current.position, 3'b000}) +: 64];

  always_comb begin
    case (current.iw)
      2'd0: index = {56'd0, window[7:0]};
      2'd1: index = {48'd0, window[15:0]};
      2'd2: index = {32'd0, window[31:0]};
      default: index = window;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= loaded;
    end else if (!switch_op) begin
      if (emit) begin
        current.elem <= current.elem + ELEM_WIDTH'(1);
        current.position <= position_end[4:0];
      end
      if (pop) begin
        current.beat <= current.beat + BEAT_NUM_WIDTH'(1);
      end
    end
  end

  // Register the index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (flush) begin
      select_valid <= 1'b0;
    end else if (select_ready) begin
      select_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && select_ready) begin
      select_segment.slot <= current.slot;
      select_segment.elem <= current.elem;
      select_segment.size <= current.size;
      select_segment.last <= emit_marker || last_elem;
      select_segment.marker <= emit_marker;
      select_base <= current.base;
      select_index <= index;
    end
  end

  assign select_ready = !select_valid || add_ready;

  // Add the base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (flush) begin
      add_valid <= 1'b0;
    end else if (add_ready) begin
      add_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && add_ready) begin
      add_segment <= select_segment;
      add_addr <= select_base + select_index;
    end
  end

  // Allocate tags, and end a trimmed operation with a marker
  assign add_trimmed = op_trimmed[add_segment.slot];
  assign add_drop = add_trimmed && !add_segment.last;
  assign add_as_marker = add_segment.marker || add_trimmed;
  assign add_go = add_valid && !flush && (add_drop || (tag_available && (add_as_marker || (out_count != 2'd2))));
  assign add_ready = !add_valid || add_go;

  assign alloc_valid = add_go && !add_drop;
  assign alloc_marker = add_as_marker;
  assign alloc_last = add_segment.last;
  assign alloc_slot = add_segment.slot;
  assign alloc_elem = add_segment.elem;
  assign alloc_addr = add_addr;

  // Buffer two requests, the first on the port until taken
  assign push = alloc_valid && !add_as_marker;
  assign taken = (out_count != 2'd0) && l1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + 2'(push) - 2'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (push && ((out_count == 2'd0) || (out_count == 2'd1 && taken))) begin
      out_tag[0] <= alloc_tag;
      out_addr[0] <= add_addr;
      out_size[0] <= add_segment.size;
    end else if (taken) begin
      out_tag[0] <= out_tag[1];
      out_addr[0] <= out_addr[1];
      out_size[0] <= out_size[1];
    end
    if (push && (out_count == 2'd1) && !taken) begin
      out_tag[1] <= alloc_tag;
      out_addr[1] <= add_addr;
      out_size[1] <= add_segment.size;
    end
  end

  assign l1_req_valid = (out_count != 2'd0);
  assign l1_req_tag = out_tag[0];
  assign l1_req_addr = out_addr[0];
  assign l1_req_size = out_size[0];

endmodule
