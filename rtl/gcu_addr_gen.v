module gcu_addr_gen (
  input clk,
  input reset,
  input index_valid,
  input [31:0] index_value,
  input [2:0] index_slot,
  input index_first,
  output index_ready,
  output [2:0] scale_slot,
  input [27:0] scale_stride,
  input [19:0] scale_index_bound,
  output [2:0] place_slot,
  input [13:0] place_tile_base,
  input [6:0] place_pitch,
  input [1:0] place_swizzle_mode,
  output [2:0] base_slot,
  input [43:0] base_src_base,
  output [2:0] shape_slot,
  input [5:0] shape_width,
  input [10:0] shape_row_valid,
  input shape_coalesce,
  output reg seg_valid,
  input seg_ready,
  output reg [2:0] seg_slot,
  output reg [47:7] seg_line,
  output reg [2:0] seg_first,
  output reg [2:0] seg_last,
  output reg [17:4] seg_dest,
  output reg [2:0] seg_xor,
  output reg [7:0] seg_zero_from,
  output reg seg_oob,
  output reg seg_merge
);

  function automatic [43:0] carry_of(input [43:0] a, input [43:0] b, input [43:0] c);
    carry_of = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // pipeline control
  // all four row stages move together; they stop only while the segment
  // register still has segments of an earlier row to send
  reg row_valid_0;
  reg row_valid_1;
  reg row_valid_2;
  reg row_valid_3;
  reg [5:0] seg_rest;
  wire seg_free = !seg_valid | seg_ready;
  wire take_row = seg_free & (!seg_valid | seg_rest == 6'd0);
  wire advance = !row_valid_3 | take_row;

  assign index_ready = advance;

  always @(posedge clk) begin
    if (reset) begin
      row_valid_0 <= 1'b0;
      row_valid_1 <= 1'b0;
      row_valid_2 <= 1'b0;
      row_valid_3 <= 1'b0;
    end else if (advance) begin
      row_valid_0 <= index_valid;
      row_valid_1 <= row_valid_0;
      row_valid_2 <= row_valid_1;
      row_valid_3 <= row_valid_2;
    end
  end

  // stage 0: index with its stride and bound
  reg [31:0] index_0;
  reg [2:0] slot_0;
  reg first_0;
  reg [27:0] stride_0;
  reg [19:0] bound_0;

  assign scale_slot = index_slot;

  // Each stage's registers load only a valid row: on the workload the stages advanced in every
  // cycle without a stall while their rows were valid in 43% of them (runs/power-1.rst). A stage
  // whose row is not valid is never read, since the segment register takes its valid bit along.
  always @(posedge clk) begin
    if (advance & index_valid) begin
      index_0 <= index_value;
      slot_0 <= index_slot;
      first_0 <= index_first;
      stride_0 <= scale_stride;
      bound_0 <= scale_index_bound;
    end
  end

  // stage 1: partial products reduced from 28 rows to 4, bounds, destination
  wire [43:0] partial [0:27];
  wire [43:0] level_a [0:18];
  wire [43:0] level_b [0:12];
  wire [43:0] level_c [0:8];
  wire [43:0] level_d [0:5];
  wire [43:0] level_e [0:3];

  for (genvar k = 0; k < 28; k = k + 1) begin : product_row
    assign partial[k] = ({12'd0, index_0} << k) & {44{stride_0[k]}};
  end

  for (genvar t = 0; t < 9; t = t + 1) begin : reduce_a
    assign level_a[2 * t] = partial[3 * t] ^ partial[3 * t + 1] ^ partial[3 * t + 2];
    assign level_a[2 * t + 1] = carry_of(partial[3 * t], partial[3 * t + 1], partial[3 * t + 2]);
  end
  assign level_a[18] = partial[27];

  for (genvar t = 0; t < 6; t = t + 1) begin : reduce_b
    assign level_b[2 * t] = level_a[3 * t] ^ level_a[3 * t + 1] ^ level_a[3 * t + 2];
    assign level_b[2 * t + 1] = carry_of(level_a[3 * t], level_a[3 * t + 1], level_a[3 * t + 2]);
  end
  assign level_b[12] = level_a[18];

  for (genvar t = 0; t < 4; t = t + 1) begin : reduce_c
    assign level_c[2 * t] = level_b[3 * t] ^ level_b[3 * t + 1] ^ level_b[3 * t + 2];
    assign level_c[2 * t + 1] = carry_of(level_b[3 * t], level_b[3 * t + 1], level_b[3 * t + 2]);
  end
  assign level_c[8] = level_b[12];

  for (genvar t = 0; t < 3; t = t + 1) begin : reduce_d
    assign level_d[2 * t] = level_c[3 * t] ^ level_c[3 * t + 1] ^ level_c[3 * t + 2];
    assign level_d[2 * t + 1] = carry_of(level_c[3 * t], level_c[3 * t + 1], level_c[3 * t + 2]);
  end

  for (genvar t = 0; t < 2; t = t + 1) begin : reduce_e
    assign level_e[2 * t] = level_d[3 * t] ^ level_d[3 * t + 1] ^ level_d[3 * t + 2];
    assign level_e[2 * t + 1] = carry_of(level_d[3 * t], level_d[3 * t + 1], level_d[3 * t + 2]);
  end

  // running destination and row number
  reg [13:0] next_dest;
  reg [2:0] next_row;
  wire [13:0] row_dest = first_0 ? place_tile_base : next_dest;
  wire [2:0] row_number = first_0 ? 3'd0 : next_row;
  wire [2:0] swizzle_mask = {place_swizzle_mode == 2'd3, place_swizzle_mode[1], place_swizzle_mode != 2'd0};

  assign place_slot = slot_0;

  reg [43:0] rows_1 [0:3];
  reg [2:0] slot_1;
  reg oob_1;
  reg [13:0] dest_1;
  reg [2:0] xor_1;

  always @(posedge clk) begin
    if (advance & row_valid_0) begin
      for (int row = 0; row < 4; row = row + 1)
        rows_1[row] <= level_e[row];
      slot_1 <= slot_0;
      oob_1 <= (index_0[31:20] != 12'd0) | (index_0[19:0] >= bound_0);
      dest_1 <= row_dest;
      xor_1 <= row_number & swizzle_mask;
    end
    if (advance & row_valid_0) begin
      next_dest <= row_dest + {7'd0, place_pitch};
      next_row <= row_number + 3'd1;
    end
  end

  // stage 2: four rows and the source base reduced to two
  assign base_slot = slot_1;

  wire [43:0] sum_f = rows_1[0] ^ rows_1[1] ^ rows_1[2];
  wire [43:0] carry_f = carry_of(rows_1[0], rows_1[1], rows_1[2]);
  wire [43:0] sum_g = sum_f ^ carry_f ^ rows_1[3];
  wire [43:0] carry_g = carry_of(sum_f, carry_f, rows_1[3]);
  wire [43:0] sum_h = sum_g ^ carry_g ^ base_src_base;
  wire [43:0] carry_h = carry_of(sum_g, carry_g, base_src_base);

  reg [43:0] sum_2;
  reg [43:0] carry_2;
  reg [2:0] slot_2;
  reg oob_2;
  reg [13:0] dest_2;
  reg [2:0] xor_2;

  always @(posedge clk) begin
    if (advance & row_valid_1) begin
      sum_2 <= sum_h;
      carry_2 <= carry_h;
      slot_2 <= slot_1;
      oob_2 <= oob_1;
      dest_2 <= dest_1;
      xor_2 <= xor_1;
    end
  end

  // stage 3: source chunk address and the row's first segment
  // an out-of-bounds row is cut at the destination's 128-byte groups
  // instead, so each of its halves lands in one 64-byte word
  assign shape_slot = slot_2;

  wire [43:0] source = sum_2 + carry_2;
  wire [2:0] start_chunk = oob_2 ? dest_2[2:0] : source[2:0];
  wire [6:0] chunks = {shape_width == 6'd0, shape_width};
  wire [6:0] span = {4'd0, start_chunk} + chunks;
  wire single = span <= 7'd8;
  wire [5:0] span_rest = span[5:0] - 6'd8;
  wire [2:0] span_last = span[2:0] - 3'd1;
  wire [11:0] valid_end = {1'b0, shape_row_valid} + {5'd0, source[2:0], 4'd0};

  reg [40:0] line_3;
  reg [2:0] slot_3;
  reg oob_3;
  reg [13:0] dest_3;
  reg [2:0] xor_3;
  reg merge_3;
  reg [2:0] first_3;
  reg [2:0] last_3;
  reg [5:0] rest_3;
  reg [11:0] valid_end_3;

  always @(posedge clk) begin
    if (advance & row_valid_2) begin
      line_3 <= source[43:3];
      slot_3 <= slot_2;
      oob_3 <= oob_2;
      dest_3 <= dest_2;
      xor_3 <= xor_2;
      merge_3 <= shape_coalesce;
      first_3 <= start_chunk;
      last_3 <= single ? span_last : 3'd7;
      rest_3 <= single ? 6'd0 : span_rest;
      valid_end_3 <= valid_end;
    end
  end

  // segment register
  // the zero position is kept as a byte offset from the current line, as a
  // count of whole lines and a remainder, with a flag once it lies behind
  reg zero_behind;
  reg [4:0] zero_lines;
  reg [6:0] zero_offset;
  wire row_zero_behind = oob_3;
  wire [4:0] row_zero_lines = valid_end_3[11:7];
  wire [6:0] row_zero_offset = valid_end_3[6:0];
  wire step = seg_valid & (seg_rest != 6'd0);
  wire rest_full = seg_rest[5:3] != 3'd0;

  always @(posedge clk) begin
    if (reset)
      seg_valid <= 1'b0;
    else if (seg_free & !step)
      seg_valid <= row_valid_3;
  end

  always @(posedge clk) begin
    if (seg_free & step) begin
      seg_line <= seg_line + 41'd1;
      seg_first <= 3'd0;
      seg_last <= rest_full ? 3'd7 : seg_rest[2:0] - 3'd1;
      seg_rest <= rest_full ? seg_rest - 6'd8 : 6'd0;
      seg_dest <= seg_dest + {10'd0, 4'd8 - {1'b0, seg_first}};
      seg_zero_from <= zero_behind ? 8'd0 : (zero_lines != 5'd0 ? 8'd128 : {1'b0, zero_offset});
      zero_behind <= zero_behind | (zero_lines == 5'd0);
      zero_lines <= zero_lines - 5'd1;
    end else if (seg_free) begin
      seg_slot <= slot_3;
      seg_line <= line_3;
      seg_first <= first_3;
      seg_last <= last_3;
      seg_rest <= rest_3;
      seg_dest <= dest_3;
      seg_xor <= xor_3;
      seg_oob <= oob_3;
      seg_merge <= merge_3;
      seg_zero_from <= row_zero_behind ? 8'd0 : (row_zero_lines != 5'd0 ? 8'd128 : {1'b0, row_zero_offset});
      zero_behind <= row_zero_behind | (row_zero_lines == 5'd0);
      zero_lines <= row_zero_lines - 5'd1;
      zero_offset <= row_zero_offset;
    end
  end

endmodule
