module gcu_coalescer #(
  parameter WINDOW_LINES = 8
) (
  input clk,
  input reset,

  input seg_valid,
  output reg seg_ready,
  input [2:0] seg_slot,
  input [47:7] seg_line,
  input [2:0] seg_first,
  input [2:0] seg_last,
  input [17:4] seg_dest,
  input [2:0] seg_xor,
  input [7:0] seg_zero_from,
  input seg_oob,
  input seg_merge,

  input tag_available,
  input [7:0] tag_next,
  output tag_take,

  output record_write,
  output [7:0] record_write_tag,
  output [63:0] record_write_data,

  output reg update_valid,
  output reg [7:0] update_tag,
  output reg update_leader,
  output reg [7:0] update_owner,
  output reg [2:0] update_cost0,
  output reg [2:0] update_cost1,
  output reg [2:0] update_old_cost0,
  output reg [2:0] update_old_cost1,
  output reg [1:0] update_move,
  output reg [1:0] update_append,
  output reg [7:0] update_tail0,
  output reg [7:0] update_tail1,

  output reg request_valid,
  output reg [47:7] request_line,
  output [7:0] request_tag,
  input request_taken,

  output reg zero_valid,
  output [7:0] zero_tag,
  input zero_taken,

  input beat_captured,
  input [7:0] beat_tag,
  input beat_half,
  output link_forward,
  output [7:0] link_forward_tag,
  output [2:0] cost_raise,

  input [2:0] merge_guard,
  output [2:0] merge_reserve
);

  localparam POINTER_BITS = $clog2(WINDOW_LINES);
  localparam [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(WINDOW_LINES - 1);

  // input queue of two segments, so that seg_ready leaves a register
  localparam SEGMENT_BITS = 77;

  wire [SEGMENT_BITS-1:0] segment_in = {seg_slot, seg_line, seg_first, seg_last, seg_dest, seg_xor, seg_zero_from, seg_oob, seg_merge};
  reg [SEGMENT_BITS-1:0] queue_word [0:1];
  reg [1:0] queued;

  reg head_valid;
  reg retry_valid;
  wire stall;
  wire any_held;
  wire commit;
  wire advance = !head_valid | !stall;
  wire pop = advance & !retry_valid & (queued != 2'd0);
  wire push = seg_valid & seg_ready;
  wire [1:0] queued_next = queued + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (pop & queued == 2'd2)
      queue_word[0] <= queue_word[1];
    else if (push & ((pop & queued == 2'd1) | (!pop & queued == 2'd0)))
      queue_word[0] <= segment_in;
    if (push & ((pop & queued == 2'd2) | (!pop & queued == 2'd1)))
      queue_word[1] <= segment_in;
  end

  always @(posedge clk) begin
    if (reset) begin
      queued <= 2'd0;
      seg_ready <= 1'b0;
    end else begin
      queued <= queued_next;
      seg_ready <= queued_next != 2'd2;
    end
  end

  // record fields and costs, prepared ahead of the compare
  wire [2:0] next_slot;
  wire [40:0] next_line;
  wire [2:0] next_first;
  wire [2:0] next_last;
  wire [13:0] next_dest;
  wire [2:0] next_xor;
  wire [7:0] next_zero_from;
  wire next_oob;
  wire next_merge;

  assign {next_slot, next_line, next_first, next_last, next_dest, next_xor, next_zero_from, next_oob, next_merge} = queue_word[0];

  wire [13:0] delta = next_dest - {11'd0, next_first};
  wire [11:0] word_step = {11'd0, next_xor[2]};
  wire [11:0] word0 = delta[13:2] ^ word_step;
  wire [11:0] word1 = (delta[13:2] + 12'd1) ^ word_step;
  wire [11:0] word2 = (delta[13:2] + 12'd2) ^ word_step;

  // a half's chunks span two tile words when its first and last chunk
  // fall on different sides of a 64-byte boundary
  wire [1:0] low_first = next_first[1:0];
  wire [1:0] low_last = next_last[1:0];
  wire [1:0] low_start1 = next_first[2] ? next_first[1:0] : 2'd0;
  wire [1:0] low_end0 = next_last[2] ? 2'd3 : next_last[1:0];
  wire carry_first = {1'b0, delta[1:0]} + {1'b0, low_first} > 3'd3;
  wire carry_end0 = {1'b0, delta[1:0]} + {1'b0, low_end0} > 3'd3;
  wire carry_start1 = {1'b0, delta[1:0]} + {1'b0, low_start1} > 3'd3;
  wire carry_last = {1'b0, delta[1:0]} + {1'b0, low_last} > 3'd3;
  wire next_has0 = !next_first[2];
  wire next_has1 = next_last[2];
  wire [1:0] next_words0 = next_has0 ? (carry_end0 & !carry_first ? 2'd2 : 2'd1) : 2'd0;
  wire [1:0] next_words1 = next_has1 ? (carry_last & !carry_start1 ? 2'd2 : 2'd1) : 2'd0;

  // bytes of each half below its limit keep their data, the rest are zero
  wire zero_above = next_zero_from[7] | next_zero_from[6];
  wire [6:0] keep_limit0 = zero_above ? 7'd64 : next_zero_from[6:0];
  wire [6:0] keep_limit1 = zero_above ? {next_zero_from[7], next_zero_from[5:0]} : 7'd0;

  localparam HEAD_BITS = 116;

  wire [HEAD_BITS-1:0] prepared = {next_slot, next_line, next_oob, next_merge, next_has1, next_has0, next_words0, next_words1,
    next_has0 & next_has1, keep_limit1, keep_limit0, word2, word1, word0, delta[1:0], next_xor[1:0], next_last, next_first, next_slot};
  reg [HEAD_BITS-1:0] head_word;
  reg [HEAD_BITS-1:0] retry_word;

  wire [2:0] head_slot;
  wire [40:0] head_line;
  wire head_oob;
  wire head_merge;
  wire [1:0] head_has;
  wire [1:0] head_words0;
  wire [1:0] head_words1;
  wire [63:0] head_record;

  assign {head_slot, head_line, head_oob, head_merge, head_has, head_words0, head_words1, head_record} = head_word;

  // the head moves on without waiting for the compare, and a merge held
  // back for admission is parked in the retry register and taken again
  // next. It may swap places with the segment behind it, which is harmless.
  wire retry = head_valid & !stall & any_held;

  // The head loads only a segment that becomes valid: loaded at every advance, it was clocked in
  // every cycle and held in most (runs/power-1.rst). An empty head is never read.
  always @(posedge clk) begin
    if (advance & (retry_valid | queued != 2'd0))
      head_word <= retry_valid ? retry_word : prepared;
    if (retry)
      retry_word <= head_word;
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      retry_valid <= 1'b0;
    end else begin
      if (advance)
        head_valid <= retry_valid | queued != 2'd0;
      retry_valid <= retry | (retry_valid & !advance);
    end
  end

  // line window
  reg entry_valid [0:WINDOW_LINES-1];
  reg [2:0] entry_slot [0:WINDOW_LINES-1];
  reg [40:0] entry_line [0:WINDOW_LINES-1];
  reg [7:0] entry_leader [0:WINDOW_LINES-1];
  reg [7:0] entry_tail0 [0:WINDOW_LINES-1];
  reg [7:0] entry_tail1 [0:WINDOW_LINES-1];
  reg [1:0] entry_empty [0:WINDOW_LINES-1];
  reg [2:0] entry_writes0 [0:WINDOW_LINES-1];
  reg [2:0] entry_writes1 [0:WINDOW_LINES-1];
  reg [1:0] entry_lack [0:WINDOW_LINES-1];
  reg [1:0] entry_count [0:WINDOW_LINES-1];
  reg [1:0] entry_age [0:WINDOW_LINES-1];
  reg [POINTER_BITS-1:0] replace;

  wire [2:0] head_add0 = {1'b0, head_words0};
  wire [2:0] head_add1 = {1'b0, head_words1};
  wire mergeable = head_valid & head_merge & !head_oob;

  wire [WINDOW_LINES-1:0] match;
  wire [WINDOW_LINES-1:0] hit;
  wire [WINDOW_LINES-1:0] held;
  wire [WINDOW_LINES-1:0] closing;
  wire [2:0] raised0 [0:WINDOW_LINES-1];
  wire [2:0] raised1 [0:WINDOW_LINES-1];
  wire [2:0] cost0 [0:WINDOW_LINES-1];
  wire [2:0] cost1 [0:WINDOW_LINES-1];
  wire [2:0] reserve [0:WINDOW_LINES-1];

  for (genvar i = 0; i < WINDOW_LINES; i = i + 1) begin : window_entry
    wire over;
    wire [3:0] writes_next0 = {1'b0, entry_writes0[i]} + {1'b0, head_add0};
    wire [3:0] writes_next1 = {1'b0, entry_writes1[i]} + {1'b0, head_add1};

    assign match[i] = entry_valid[i] & entry_line[i] == head_line & entry_slot[i] == head_slot;
    assign over = entry_count[i] == 2'd3 | writes_next0 > 4'd4 | writes_next1 > 4'd4;
    assign hit[i] = match[i] & !over;
    assign cost0[i] = entry_writes0[i] + {2'd0, entry_lack[i][0]};
    assign cost1[i] = entry_writes1[i] + {2'd0, entry_lack[i][1]};
    assign raised0[i] = cost0[i] + head_add0;
    assign raised1[i] = cost1[i] + head_add1;

    // hold a merge whose raise exceeds the cost that the last three
    // admission decisions assumed. Lines younger than three cycles cannot
    // have a response near, so they merge freely.
    assign held[i] = hit[i] & entry_age[i] == 2'd3 & ((head_has[0] & raised0[i] > merge_guard) | (head_has[1] & raised1[i] > merge_guard));
    assign reserve[i] = hit[i] ? ((raised1[i] > raised0[i] & head_has[1]) | !head_has[0] ? raised1[i] : raised0[i]) : 3'd0;
    assign closing[i] = beat_captured & entry_leader[i] == beat_tag;
  end

  // selected entry fields, one-hot by hit
  reg [7:0] pick_leader;
  reg [7:0] pick_tail0;
  reg [7:0] pick_tail1;
  reg [2:0] pick_cost0;
  reg [2:0] pick_cost1;
  reg [2:0] pick_raised0;
  reg [2:0] pick_raised1;
  reg [2:0] pick_reserve;
  reg [1:0] pick_empty;
  reg pick_closing;

  always @(*) begin
    pick_leader = 8'd0;
    pick_tail0 = 8'd0;
    pick_tail1 = 8'd0;
    pick_cost0 = 3'd0;
    pick_cost1 = 3'd0;
    pick_raised0 = 3'd0;
    pick_raised1 = 3'd0;
    pick_reserve = 3'd0;
    pick_empty = 2'd0;
    pick_closing = 1'b0;
    for (int i = 0; i < WINDOW_LINES; i = i + 1) begin
      pick_leader = pick_leader | (entry_leader[i] & {8{hit[i]}});
      pick_tail0 = pick_tail0 | (entry_tail0[i] & {8{hit[i]}});
      pick_tail1 = pick_tail1 | (entry_tail1[i] & {8{hit[i]}});
      pick_cost0 = pick_cost0 | (cost0[i] & {3{hit[i]}});
      pick_cost1 = pick_cost1 | (cost1[i] & {3{hit[i]}});
      pick_raised0 = pick_raised0 | (raised0[i] & {3{hit[i]}});
      pick_raised1 = pick_raised1 | (raised1[i] & {3{hit[i]}});
      pick_reserve = pick_reserve | reserve[i];
      pick_empty = pick_empty | (entry_empty[i] & {2{hit[i]}});
      pick_closing = pick_closing | (closing[i] & hit[i]);
    end
  end

  wire any_match = mergeable & (match != {WINDOW_LINES{1'b0}});
  wire follower = mergeable & (hit != {WINDOW_LINES{1'b0}});
  assign any_held = mergeable & (held != {WINDOW_LINES{1'b0}});

  // request and zero-queue credits
  reg [2:0] request_credits;
  reg [2:0] zero_credits;

  assign stall = !tag_available | (head_oob ? zero_credits == 3'd0 : request_credits == 3'd0);

  assign commit = head_valid & !stall & !any_held;
  assign tag_take = commit;

  wire new_request = commit & !head_oob & !follower;
  wire new_zero = commit & head_oob;
  wire [2:0] request_base = request_credits + {2'd0, request_taken};
  wire [2:0] zero_base = zero_credits + {2'd0, zero_taken};

  always @(posedge clk) begin
    if (reset) begin
      request_credits <= 3'd5;
      zero_credits <= 3'd4;
    end else begin
      request_credits <= new_request ? request_base - 3'd1 : request_base;
      zero_credits <= new_zero ? zero_base - 3'd1 : zero_base;
    end
  end

  // record of every segment, written into the free tag it is about to take
  assign record_write = head_valid & tag_available;
  assign record_write_tag = tag_next;
  assign record_write_data = head_record;

  // same-cycle merges into the line whose first beat was just captured
  wire raise_captured = commit & follower & pick_closing;

  assign link_forward = raise_captured & head_has[beat_half] & pick_empty[beat_half];
  assign link_forward_tag = tag_next;
  assign cost_raise = raise_captured ? (beat_half ? head_add1 : head_add0) : 3'd0;
  assign merge_reserve = mergeable ? pick_reserve : 3'd0;

  // table update, applied one edge later
  wire [2:0] leader_cost0 = head_has[0] ? head_add0 : 3'd1;
  wire [2:0] leader_cost1 = head_has[1] ? head_add1 : 3'd1;

  assign request_tag = update_tag;
  assign zero_tag = update_tag;

  always @(posedge clk) begin
    update_tag <= tag_next;
    update_leader <= !follower;
    update_owner <= follower ? pick_leader : tag_next;
    update_cost0 <= follower ? pick_raised0 : leader_cost0;
    update_cost1 <= follower ? pick_raised1 : leader_cost1;
    update_old_cost0 <= pick_cost0;
    update_old_cost1 <= pick_cost1;
    update_move[0] <= follower & head_has[0] & !(pick_closing & !beat_half);
    update_move[1] <= follower & head_has[1] & !(pick_closing & beat_half);
    update_append <= follower ? head_has : 2'd0;
    update_tail0 <= pick_tail0;
    update_tail1 <= pick_tail1;
    request_line <= head_line;
  end

  always @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      request_valid <= 1'b0;
      zero_valid <= 1'b0;
    end else begin
      update_valid <= commit;
      request_valid <= new_request;
      zero_valid <= new_zero;
    end
  end

  // window update, where only the entry hit by a held merge sees the hold
  wire allowed = head_valid & !stall & mergeable;
  wire allocate_fresh = allowed & !any_match;

  always @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i = i + 1) begin
      if (allowed & match[i] & !hit[i] | allocate_fresh & replace == i[POINTER_BITS-1:0]) begin
        entry_slot[i] <= head_slot;
        entry_line[i] <= head_line;
        entry_leader[i] <= tag_next;
        entry_tail0[i] <= tag_next;
        entry_tail1[i] <= tag_next;
        entry_empty[i] <= 2'b11;
        entry_writes0[i] <= head_add0;
        entry_writes1[i] <= head_add1;
        entry_lack[i] <= ~head_has;
        entry_count[i] <= 2'd0;
        entry_age[i] <= 2'd0;
      end else begin
        if (allowed & hit[i] & !held[i]) begin
          entry_count[i] <= entry_count[i] + 2'd1;
          entry_writes0[i] <= entry_writes0[i] + head_add0;
          entry_writes1[i] <= entry_writes1[i] + head_add1;
          entry_empty[i] <= entry_empty[i] & ~head_has;
          if (head_has[0])
            entry_tail0[i] <= tag_next;
          if (head_has[1])
            entry_tail1[i] <= tag_next;
        end
        if (entry_age[i] != 2'd3)
          entry_age[i] <= entry_age[i] + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i = i + 1) begin
      if (reset)
        entry_valid[i] <= 1'b0;
      else if (allowed & match[i] & !hit[i] | allocate_fresh & replace == i[POINTER_BITS-1:0])
        entry_valid[i] <= 1'b1;
      else if (closing[i])
        entry_valid[i] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset)
      replace <= {POINTER_BITS{1'b0}};
    else if (allocate_fresh)
      replace <= replace == LAST_ENTRY ? {POINTER_BITS{1'b0}} : replace + 1'b1;
  end

endmodule
