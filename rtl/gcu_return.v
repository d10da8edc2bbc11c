module gcu_return (
  input clk,
  input reset,
  input scan_en,

  input l1_rsp_valid,
  input [7:0] l1_rsp_tag,
  input l1_rsp_half,
  input l1_rsp_err,
  input [511:0] l1_rsp_data,
  output reg l1_rsp_ready,

  output reg beat_captured,
  output reg [7:0] beat_tag,
  output reg beat_half,
  input link_forward,
  input [7:0] link_forward_tag,
  input [2:0] cost_raise,
  input [2:0] cost_value,

  input [2:0] merge_reserve,
  output [2:0] merge_guard,

  input update_valid,
  input update_leader,
  input [2:0] update_cost0,
  input [2:0] update_cost1,
  input [2:0] update_old_cost0,
  input [2:0] update_old_cost1,
  input [1:0] update_move,

  input zero_valid,
  input [7:0] zero_tag,
  output reg zero_taken,

  output record_read,
  output [7:0] record_read_tag,
  input [63:0] record_read_data,

  output [7:0] walk_tag,
  output walk_half,
  input [7:0] walk_next,
  input walk_more,

  output reg pass_done,
  output reg [7:0] pass_tag,
  output reg pass_both,

  output reg write_valid,
  output reg [7:0] write_lane_enable,
  output reg [55:0] write_lane_address,
  output [511:0] write_data,
  output reg write_second,
  output reg [11:0] write_address0,
  output reg [3:0] write_chunks0,
  output reg [11:0] write_address1,
  output reg [3:0] write_chunks1,
  output reg [2:0] write_slot,

  input write_stall_q,
  input buffer_pop,

  output reg error_valid,
  output reg [2:0] error_slot,

  input barrier_hold
);

  // zero queue: tags of out-of-bounds rows, each injected as two beats
  reg [7:0] zero_entry [0:3];
  reg [3:0] zero_stored;
  reg [1:0] zero_seen1;
  reg zero_seen2;
  reg zero_second;
  reg [4:0] zero_wait;
  reg zero_plan;
  reg l1_seen;
  reg admit;

  // an entry waits two cycles, so that the outstanding-cost counts hold its
  // halves before admission can let it in
  wire zero_ready = zero_stored[0] & zero_seen2;
  // plan a zero beat a cycle ahead and hold l1_rsp_ready low for its slot.
  // This is done when the L1 showed no beat at the last edge, or when the
  // zero beat has waited 16 cycles, so the raw response valid drives only
  // the capture enables.
  wire transfer = l1_rsp_valid & l1_rsp_ready;
  wire inject = zero_plan;
  wire capture = transfer | inject;
  wire zero_pop = inject & zero_second;
  wire [3:0] zero_kept = zero_pop ? {1'b0, zero_stored[3:1]} : zero_stored;
  wire zero_head_seen = zero_pop ? zero_seen1[1] : zero_seen1[0];
  wire [3:0] zero_insert = zero_valid ? (~zero_kept & {zero_kept[2:0], 1'b1}) : 4'd0;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e = e + 1) begin
      if (zero_insert[e])
        zero_entry[e] <= zero_tag;
      else if (zero_pop & e < 3)
        zero_entry[e] <= zero_entry[e + 1];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      zero_stored <= 4'd0;
      zero_seen1 <= 2'd0;
      zero_seen2 <= 1'b0;
      zero_second <= 1'b0;
      zero_wait <= 5'd0;
      zero_taken <= 1'b0;
      l1_seen <= 1'b0;
    end else begin
      zero_stored <= zero_kept | zero_insert;
      zero_seen1 <= zero_kept[1:0];
      zero_seen2 <= zero_head_seen;
      if (inject)
        zero_second <= !zero_second;
      if (inject)
        zero_wait <= 5'd0;
      else if (zero_ready & !zero_wait[4])
        zero_wait <= zero_wait + 5'd1;
      zero_taken <= zero_pop;
      l1_seen <= l1_rsp_valid;
    end
  end

  // capture stage at the pins
  reg beat_waiting;
  reg beat_error;
  reg [511:0] beat_data;
  wire beat_clock;

  gcu_icg u_gate_beat (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_data <= l1_rsp_data;
  end

  always @(posedge clk) begin
    if (capture) begin
      beat_tag <= inject ? zero_entry[0] : l1_rsp_tag;
      beat_half <= inject ? zero_second : l1_rsp_half;
      beat_error <= !inject & l1_rsp_err;
    end
  end

  // link walk: the first pass of a beat reads its leader, later passes
  // follow the half's links, one a cycle
  reg walking;
  reg [7:0] walk_current;
  reg walk_beat_half;
  reg walk_beat_error;

  wire issue = walking | beat_waiting;
  wire first_pass = !walking & beat_waiting;
  wire forward_now = first_pass & beat_captured & link_forward;
  wire [7:0] following = forward_now ? link_forward_tag : walk_next;
  wire following_valid = forward_now | walk_more;

  assign walk_tag = walking ? walk_current : beat_tag;
  assign walk_half = walking ? walk_beat_half : beat_half;
  assign record_read = issue;
  assign record_read_tag = walk_tag;

  reg [511:0] walk_data;
  wire walk_clock;

  gcu_icg u_gate_walk (
    .clk(clk),
    .enable(first_pass),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  always @(posedge walk_clock) begin
    walk_data <= beat_data;
  end

  reg pass_valid;
  reg [7:0] pass_current;
  reg pass_half;
  reg pass_error;
  reg pass_leader;

  always @(posedge clk) begin
    walk_current <= following;
    pass_current <= walk_tag;
    pass_half <= walk_half;
    pass_error <= walking ? walk_beat_error : beat_error;
    pass_leader <= !walking;
    if (first_pass) begin
      walk_beat_half <= beat_half;
      walk_beat_error <= beat_error;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_waiting <= 1'b0;
      beat_captured <= 1'b0;
      walking <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      beat_waiting <= capture | (beat_waiting & !first_pass);
      beat_captured <= capture;
      walking <= issue & following_valid;
      pass_valid <= issue;
    end
  end

  // decode of the record read at the last edge
  wire [2:0] record_slot = record_read_data[2:0];
  wire [2:0] record_first = record_read_data[5:3];
  wire [2:0] record_last = record_read_data[8:6];
  wire [1:0] record_xor = record_read_data[10:9];
  wire [1:0] record_offset = record_read_data[12:11];
  wire [11:0] record_word0 = record_read_data[24:13];
  wire [11:0] record_word1 = record_read_data[36:25];
  wire [11:0] record_word2 = record_read_data[48:37];
  wire [6:0] record_limit0 = record_read_data[55:49];
  wire [6:0] record_limit1 = record_read_data[62:56];
  wire record_both = record_read_data[63];

  reg [6:0] entry_pointer;
  wire [6:0] entry_after = entry_pointer + 7'd1;

  wire [3:0] chunk_valid;
  wire [3:0] chunk_carry;
  wire [1:0] chunk_select [0:3];

  for (genvar p = 0; p < 4; p = p + 1) begin : position
    wire [1:0] unswizzled = p[1:0] ^ record_xor;
    wire [2:0] line_chunk = {pass_half, unswizzled - record_offset};
    assign chunk_select[p] = unswizzled - record_offset;
    assign chunk_carry[p] = unswizzled < record_offset;
    assign chunk_valid[p] = pass_valid & line_chunk >= record_first & line_chunk <= record_last;
  end

  wire [3:0] chunks_low = chunk_valid & ~chunk_carry;
  wire [3:0] chunks_high = chunk_valid & chunk_carry;
  wire used_low = chunks_low != 4'd0;
  wire used_high = chunks_high != 4'd0;
  wire [11:0] word_low = pass_half ? record_word1 : record_word0;
  wire [11:0] word_high = pass_half ? record_word2 : record_word1;

  // bytes from the zero offset on are written as zeros, as are the bytes
  // of a half that returned an error
  wire [6:0] keep_limit = pass_half ? record_limit1 : record_limit0;
  wire [63:0] keep;

  for (genvar b = 0; b < 64; b = b + 1) begin : keep_byte
    assign keep[b] = !pass_error & b < keep_limit;
  end

  reg [1:0] select [0:3];
  reg [63:0] keep_mask;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p = p + 1) begin
      select[p] <= chunk_select[p];
      write_lane_enable[2 * p] <= chunk_valid[p];
      write_lane_enable[2 * p + 1] <= chunk_valid[p];
      write_lane_address[14 * p +: 7] <= chunk_carry[p] & used_low ? entry_after : entry_pointer;
      write_lane_address[14 * p + 7 +: 7] <= chunk_carry[p] & used_low ? entry_after : entry_pointer;
    end
    keep_mask <= keep;
    write_second <= used_low & used_high;
    write_address0 <= used_low ? word_low : word_high;
    write_chunks0 <= used_low ? chunks_low : chunks_high;
    write_address1 <= word_high;
    write_chunks1 <= chunks_high;
    write_slot <= record_slot;
    pass_tag <= pass_current;
    pass_both <= pass_leader | record_both;
    error_slot <= record_slot;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      pass_done <= 1'b0;
      error_valid <= 1'b0;
      entry_pointer <= 7'd0;
    end else begin
      write_valid <= used_low | used_high;
      pass_done <= pass_valid;
      error_valid <= pass_error & (used_low | used_high);
      entry_pointer <= entry_pointer + {6'd0, used_low} + {6'd0, used_high};
    end
  end

  // permute: one 4:1 chunk selection per output chunk
  reg [511:0] permute_data;
  wire permute_clock;

  gcu_icg u_gate_permute (
    .clk(clk),
    .enable(pass_valid),
    .test_enable(scan_en),
    .gated_clk(permute_clock)
  );

  always @(posedge permute_clock) begin
    permute_data <= walk_data;
  end

  wire [511:0] kept_data;

  for (genvar b = 0; b < 64; b = b + 1) begin : keep_apply
    assign kept_data[8 * b +: 8] = permute_data[8 * b +: 8] & {8{keep_mask[b]}};
  end

  for (genvar p = 0; p < 4; p = p + 1) begin : permute_chunk
    assign write_data[128 * p +: 128] = kept_data[128 * select[p] +: 128];
  end

  // admission
  reg [8:0] finish;
  reg [7:0] fill;
  reg [4:0] walk_free;
  reg cost_known;
  reg [2:0] cost_base;
  reg [2:0] cost_added;
  reg [9:0] outstanding [1:5];
  reg [2:0] cost_ceiling;
  reg [2:0] reserve_first;
  reg [2:0] reserve_second;
  reg [2:0] ceiling_before;
  reg [2:0] guard_before;

  wire [2:0] cost_captured = cost_base + cost_added;
  wire [2:0] reserve_high = reserve_first > reserve_second ? reserve_first : reserve_second;
  wire [2:0] cost_assumed = cost_ceiling > reserve_high ? cost_ceiling : reserve_high;

  assign merge_guard = cost_assumed < guard_before ? cost_assumed : guard_before;

  // bounds on the last write presented and the last pass, relative to the
  // coming edge, with a stall seen at the last edge added
  wire [8:0] walk_bound = {4'd0, walk_free} + 9'd2;
  wire [8:0] fold_floor = finish > walk_bound ? finish : walk_bound;
  wire [8:0] fold_start = fold_floor > 9'd2 ? fold_floor : 9'd2;
  wire [8:0] finish_known = cost_known ? fold_start + {6'd0, cost_captured} : finish;
  wire [4:0] walk_known = cost_known ? walk_free + {2'd0, cost_captured} : walk_free;
  wire stalled = write_stall_q;
  wire [8:0] bound = finish_known + {8'd0, stalled};
  wire [1:0] undecided = {1'b0, beat_captured} + {1'b0, admit};
  wire single = cost_assumed <= 3'd1;
  wire [9:0] bound_with_cost = {1'b0, bound} + {7'd0, cost_assumed};

  // the staging buffer's fill in words: each beat adds its cost when folded,
  // and a pass that makes no word and a word that leaves the buffer take one
  // back, so that after a beat's walk only its words are counted
  wire [8:0] fill_known = cost_known ? {1'b0, fill} + {6'd0, cost_captured} : {1'b0, fill};
  wire [8:0] fill_filled = fill_known + {6'd0, cost_assumed} + {5'd0, cost_assumed, 1'b0};
  wire empty_pass = pass_valid & !used_low & !used_high;

  reg pass_room;
  reg rule;

  always @(*) begin
    case (undecided)
      2'd0: pass_room = walk_known <= 5'd3;
      2'd1: pass_room = walk_known <= 5'd2;
      default: pass_room = walk_known <= 5'd1;
    endcase
    if (stalled) begin
      rule = fill_filled <= 9'd126 & (single | undecided == 2'd0);
    end else if (single) begin
      case (undecided)
        2'd0: rule = bound <= 9'd7;
        2'd1: rule = bound <= 9'd6;
        default: rule = bound <= 9'd5;
      endcase
    end else begin
      rule = undecided == 2'd0 & (bound <= 9'd2 | cost_assumed <= 3'd3 & bound_with_cost <= 10'd8);
    end
  end

  wire admit_next = pass_room & rule & !barrier_hold;
  wire plan_next = admit_next & zero_ready & !zero_plan & (!l1_seen | zero_wait[4]);
  wire [8:0] finish_after = finish_known + {8'd0, stalled};
  wire [8:0] finish_step = finish_after == 9'd0 ? 9'd0 : finish_after - 9'd1;
  // the last accepted word is loaded by the coming edge plus the words and
  // empty passes that fill counts, plus 2 (doc/return_path.rst, Bound
  // registers), so finish is held to fill + 4: a half that makes no word
  // and the edges of a stall then count only while fill counts them
  wire [8:0] finish_cap = fill_known + 9'd4;

  always @(posedge clk) begin
    cost_base <= cost_value;
    cost_added <= cost_raise;
  end

  always @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
      zero_plan <= 1'b0;
      l1_rsp_ready <= 1'b0;
      cost_known <= 1'b0;
      finish <= 9'd0;
      fill <= 8'd0;
      walk_free <= 5'd0;
    end else begin
      admit <= admit_next;
      zero_plan <= plan_next;
      l1_rsp_ready <= admit_next & !plan_next;
      cost_known <= beat_captured;
      finish <= finish_step < finish_cap ? finish_step : finish_cap;
      fill <= fill_known[7:0] - {7'd0, empty_pass} - {7'd0, buffer_pop};
      walk_free <= walk_known == 5'd0 ? 5'd0 : walk_known - 5'd1;
    end
  end

  // outstanding halves counted by cost
  always @(posedge clk) begin
    for (int v = 1; v <= 5; v = v + 1) begin
      if (reset) begin
        outstanding[v] <= 10'd0;
      end else begin
        outstanding[v] <= outstanding[v]
          + {9'd0, update_valid & (update_leader | update_move[0]) & update_cost0 == v[2:0]}
          + {9'd0, update_valid & (update_leader | update_move[1]) & update_cost1 == v[2:0]}
          - {9'd0, update_valid & !update_leader & update_move[0] & update_old_cost0 == v[2:0]}
          - {9'd0, update_valid & !update_leader & update_move[1] & update_old_cost1 == v[2:0]}
          - {9'd0, cost_known & cost_base == v[2:0]};
      end
    end
  end

  reg [2:0] highest;

  always @(*) begin
    highest = 3'd0;
    for (int v = 1; v <= 5; v = v + 1) begin
      if (outstanding[v] != 10'd0)
        highest = v[2:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      cost_ceiling <= 3'd0;
      reserve_first <= 3'd0;
      reserve_second <= 3'd0;
      ceiling_before <= 3'd0;
      guard_before <= 3'd0;
    end else begin
      cost_ceiling <= highest;
      reserve_first <= merge_reserve;
      reserve_second <= reserve_first;
      ceiling_before <= cost_assumed;
      guard_before <= cost_assumed < ceiling_before ? cost_assumed : ceiling_before;
    end
  end

endmodule
