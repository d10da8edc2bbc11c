module gcu #(
  parameter WINDOW_LINES = 8
) (
  input clk,
  input rst_n,

  input cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output cmd_credit,

  output smem_rd_req_valid,
  output [17:4] smem_rd_req_addr,
  input smem_rd_req_ready,
  input smem_rd_rsp_valid,
  input [127:0] smem_rd_rsp_data,

  output smem_wr_valid,
  output [17:6] smem_wr_addr,
  output [511:0] smem_wr_data,
  output [63:0] smem_wr_be,
  input smem_wr_ready,

  output l1_req_valid,
  output [47:7] l1_req_addr,
  output [7:0] l1_req_tag,
  input l1_req_ready,

  input l1_rsp_valid,
  input [7:0] l1_rsp_tag,
  input l1_rsp_half,
  input l1_rsp_err,
  input [511:0] l1_rsp_data,
  output l1_rsp_ready,

  output bar_valid,
  output [17:3] bar_addr,
  output [15:0] bar_bytes,
  output bar_err,
  input bar_ready,

  // the chains are stitched after placement, so scan_in has no load here
  // and scan_out is tied low
  input scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] scan_out
);

  assign scan_out = 32'd0;

  // reset
  wire reset;

  gcu_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // command link and descriptor queue
  wire queue_write;
  wire [91:0] queue_write_data;
  wire queue_freed;
  wire head_valid;
  wire [91:0] head_data;
  wire pop;

  gcu_cmd u_cmd (
    .clk(clk),
    .reset(reset),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data[91:0]),
    .cmd_credit(cmd_credit),
    .queue_write(queue_write),
    .queue_write_data(queue_write_data),
    .queue_freed(queue_freed)
  );

  gcu_desc_queue u_desc_queue (
    .clk(clk),
    .reset(reset),
    .write_valid(queue_write),
    .write_data(queue_write_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .freed(queue_freed)
  );

  // configuration
  wire config_write;
  wire [111:0] default_stride;
  wire [7:0] swizzle_mode;
  wire coalesce_enable;
  wire error_report_enable;

  gcu_config u_config (
    .clk(clk),
    .reset(reset),
    .write_valid(config_write),
    .packet(head_data[35:4]),
    .default_stride(default_stride),
    .swizzle_mode(swizzle_mode),
    .coalesce_enable(coalesce_enable),
    .error_report_enable(error_report_enable)
  );

  // sequencer and context table
  wire start_valid;
  wire [2:0] start_slot;
  wire [17:3] start_bar_addr;
  wire [22:0] start_bytes;
  wire start_error_report;
  wire done_valid;
  wire [2:0] done_slot;
  wire fetch_valid;
  wire [13:0] fetch_index_addr;
  wire [11:0] fetch_row_count;
  wire fetch_take;
  wire deliver_valid;
  wire [2:0] deliver_slot;
  wire [11:0] deliver_row_count;
  wire deliver_take;
  wire [2:0] scale_slot;
  wire [27:0] scale_stride;
  wire [19:0] scale_index_bound;
  wire [2:0] place_slot;
  wire [13:0] place_tile_base;
  wire [6:0] place_pitch;
  wire [1:0] place_swizzle_mode;
  wire [2:0] base_slot;
  wire [43:0] base_src_base;
  wire [2:0] shape_slot;
  wire [5:0] shape_width;
  wire [10:0] shape_row_valid;
  wire shape_coalesce;

  gcu_seq u_seq (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .config_write(config_write),
    .default_stride(default_stride),
    .swizzle_mode(swizzle_mode),
    .coalesce_enable(coalesce_enable),
    .error_report_enable(error_report_enable),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_bar_addr(start_bar_addr),
    .start_bytes(start_bytes),
    .start_error_report(start_error_report),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .fetch_valid(fetch_valid),
    .fetch_index_addr(fetch_index_addr),
    .fetch_row_count(fetch_row_count),
    .fetch_take(fetch_take),
    .deliver_valid(deliver_valid),
    .deliver_slot(deliver_slot),
    .deliver_row_count(deliver_row_count),
    .deliver_take(deliver_take),
    .scale_slot(scale_slot),
    .scale_stride(scale_stride),
    .scale_index_bound(scale_index_bound),
    .place_slot(place_slot),
    .place_tile_base(place_tile_base),
    .place_pitch(place_pitch),
    .place_swizzle_mode(place_swizzle_mode),
    .base_slot(base_slot),
    .base_src_base(base_src_base),
    .shape_slot(shape_slot),
    .shape_width(shape_width),
    .shape_row_valid(shape_row_valid),
    .shape_coalesce(shape_coalesce)
  );

  // index fetch
  wire index_valid;
  wire [31:0] index_value;
  wire [2:0] index_slot;
  wire index_first;
  wire index_ready;

  gcu_index_fetch u_index_fetch (
    .clk(clk),
    .reset(reset),
    .fetch_valid(fetch_valid),
    .fetch_index_addr(fetch_index_addr),
    .fetch_row_count(fetch_row_count),
    .fetch_take(fetch_take),
    .deliver_valid(deliver_valid),
    .deliver_slot(deliver_slot),
    .deliver_row_count(deliver_row_count),
    .deliver_take(deliver_take),
    .smem_rd_req_valid(smem_rd_req_valid),
    .smem_rd_req_addr(smem_rd_req_addr),
    .smem_rd_req_ready(smem_rd_req_ready),
    .smem_rd_rsp_valid(smem_rd_rsp_valid),
    .smem_rd_rsp_data(smem_rd_rsp_data),
    .index_valid(index_valid),
    .index_value(index_value),
    .index_slot(index_slot),
    .index_first(index_first),
    .index_ready(index_ready)
  );

  // address generation
  wire seg_valid;
  wire seg_ready;
  wire [2:0] seg_slot;
  wire [47:7] seg_line;
  wire [2:0] seg_first;
  wire [2:0] seg_last;
  wire [17:4] seg_dest;
  wire [2:0] seg_xor;
  wire [7:0] seg_zero_from;
  wire seg_oob;
  wire seg_merge;

  gcu_addr_gen u_addr_gen (
    .clk(clk),
    .reset(reset),
    .index_valid(index_valid),
    .index_value(index_value),
    .index_slot(index_slot),
    .index_first(index_first),
    .index_ready(index_ready),
    .scale_slot(scale_slot),
    .scale_stride(scale_stride),
    .scale_index_bound(scale_index_bound),
    .place_slot(place_slot),
    .place_tile_base(place_tile_base),
    .place_pitch(place_pitch),
    .place_swizzle_mode(place_swizzle_mode),
    .base_slot(base_slot),
    .base_src_base(base_src_base),
    .shape_slot(shape_slot),
    .shape_width(shape_width),
    .shape_row_valid(shape_row_valid),
    .shape_coalesce(shape_coalesce),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_slot(seg_slot),
    .seg_line(seg_line),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_dest(seg_dest),
    .seg_xor(seg_xor),
    .seg_zero_from(seg_zero_from),
    .seg_oob(seg_oob),
    .seg_merge(seg_merge)
  );

  // coalescer and tracker
  wire tag_available;
  wire [7:0] tag_next;
  wire tag_take;
  wire record_write;
  wire [7:0] record_write_tag;
  wire [63:0] record_write_data;
  wire update_valid;
  wire [7:0] update_tag;
  wire update_leader;
  wire [7:0] update_owner;
  wire [2:0] update_cost0;
  wire [2:0] update_cost1;
  wire [2:0] update_old_cost0;
  wire [2:0] update_old_cost1;
  wire [1:0] update_move;
  wire [1:0] update_append;
  wire [7:0] update_tail0;
  wire [7:0] update_tail1;
  wire request_valid;
  wire [47:7] request_line;
  wire [7:0] request_tag;
  wire request_taken;
  wire zero_valid;
  wire [7:0] zero_tag;
  wire zero_taken;
  wire beat_captured;
  wire [7:0] beat_tag;
  wire beat_half;
  wire link_forward;
  wire [7:0] link_forward_tag;
  wire [2:0] cost_raise;
  wire [2:0] merge_guard;
  wire [2:0] merge_reserve;
  wire record_read;
  wire [7:0] record_read_tag;
  wire [63:0] record_read_data;
  wire [7:0] walk_tag;
  wire walk_half;
  wire [7:0] walk_next;
  wire walk_more;
  wire [2:0] cost_value;
  wire pass_done;
  wire [7:0] pass_tag;
  wire pass_both;

  gcu_coalescer #(
    .WINDOW_LINES(WINDOW_LINES)
  ) u_coalescer (
    .clk(clk),
    .reset(reset),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_slot(seg_slot),
    .seg_line(seg_line),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_dest(seg_dest),
    .seg_xor(seg_xor),
    .seg_zero_from(seg_zero_from),
    .seg_oob(seg_oob),
    .seg_merge(seg_merge),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .record_write(record_write),
    .record_write_tag(record_write_tag),
    .record_write_data(record_write_data),
    .update_valid(update_valid),
    .update_tag(update_tag),
    .update_leader(update_leader),
    .update_owner(update_owner),
    .update_cost0(update_cost0),
    .update_cost1(update_cost1),
    .update_old_cost0(update_old_cost0),
    .update_old_cost1(update_old_cost1),
    .update_move(update_move),
    .update_append(update_append),
    .update_tail0(update_tail0),
    .update_tail1(update_tail1),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_tag(request_tag),
    .request_taken(request_taken),
    .zero_valid(zero_valid),
    .zero_tag(zero_tag),
    .zero_taken(zero_taken),
    .beat_captured(beat_captured),
    .beat_tag(beat_tag),
    .beat_half(beat_half),
    .link_forward(link_forward),
    .link_forward_tag(link_forward_tag),
    .cost_raise(cost_raise),
    .merge_guard(merge_guard),
    .merge_reserve(merge_reserve)
  );

  // the cost of a beat is read for the beat captured at the last edge
  gcu_tracker u_tracker (
    .clk(clk),
    .reset(reset),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .record_write(record_write),
    .record_write_tag(record_write_tag),
    .record_write_data(record_write_data),
    .record_read(record_read),
    .record_read_tag(record_read_tag),
    .record_read_data(record_read_data),
    .update_valid(update_valid),
    .update_tag(update_tag),
    .update_owner(update_owner),
    .update_cost0(update_cost0),
    .update_cost1(update_cost1),
    .update_append(update_append),
    .update_tail0(update_tail0),
    .update_tail1(update_tail1),
    .walk_tag(walk_tag),
    .walk_half(walk_half),
    .walk_next(walk_next),
    .walk_more(walk_more),
    .cost_tag(beat_tag),
    .cost_half(beat_half),
    .cost_value(cost_value),
    .pass_done(pass_done),
    .pass_tag(pass_tag),
    .pass_both(pass_both),
    .scan_en(scan_en)
  );

  // L1 requests
  gcu_l1_req u_l1_req (
    .clk(clk),
    .reset(reset),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_tag(request_tag),
    .request_taken(request_taken),
    .l1_req_valid(l1_req_valid),
    .l1_req_addr(l1_req_addr),
    .l1_req_tag(l1_req_tag),
    .l1_req_ready(l1_req_ready)
  );

  // return path
  wire write_valid;
  wire [7:0] write_lane_enable;
  wire [55:0] write_lane_address;
  wire [511:0] write_data;
  wire write_second;
  wire [11:0] write_address0;
  wire [3:0] write_chunks0;
  wire [11:0] write_address1;
  wire [3:0] write_chunks1;
  wire [2:0] write_slot;
  wire write_stall_q;
  wire buffer_pop;
  wire error_valid;
  wire [2:0] error_slot;
  wire barrier_hold;

  gcu_return u_return (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_half(l1_rsp_half),
    .l1_rsp_err(l1_rsp_err),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_ready(l1_rsp_ready),
    .beat_captured(beat_captured),
    .beat_tag(beat_tag),
    .beat_half(beat_half),
    .link_forward(link_forward),
    .link_forward_tag(link_forward_tag),
    .cost_raise(cost_raise),
    .cost_value(cost_value),
    .merge_reserve(merge_reserve),
    .merge_guard(merge_guard),
    .update_valid(update_valid),
    .update_leader(update_leader),
    .update_cost0(update_cost0),
    .update_cost1(update_cost1),
    .update_old_cost0(update_old_cost0),
    .update_old_cost1(update_old_cost1),
    .update_move(update_move),
    .zero_valid(zero_valid),
    .zero_tag(zero_tag),
    .zero_taken(zero_taken),
    .record_read(record_read),
    .record_read_tag(record_read_tag),
    .record_read_data(record_read_data),
    .walk_tag(walk_tag),
    .walk_half(walk_half),
    .walk_next(walk_next),
    .walk_more(walk_more),
    .pass_done(pass_done),
    .pass_tag(pass_tag),
    .pass_both(pass_both),
    .write_valid(write_valid),
    .write_lane_enable(write_lane_enable),
    .write_lane_address(write_lane_address),
    .write_data(write_data),
    .write_second(write_second),
    .write_address0(write_address0),
    .write_chunks0(write_chunks0),
    .write_address1(write_address1),
    .write_chunks1(write_chunks1),
    .write_slot(write_slot),
    .write_stall_q(write_stall_q),
    .buffer_pop(buffer_pop),
    .error_valid(error_valid),
    .error_slot(error_slot),
    .barrier_hold(barrier_hold)
  );

  // staging buffer and shared-memory write port
  wire buffer_valid;
  wire [511:0] buffer_data;
  wire [11:0] buffer_address;
  wire [3:0] buffer_chunks;
  wire [2:0] buffer_slot;
  wire buffer_ready;
  wire written_valid;
  wire [2:0] written_slot;
  wire [6:0] written_bytes;

  gcu_stage_buf u_stage_buf (
    .clk(clk),
    .reset(reset),
    .write_valid(write_valid),
    .write_lane_enable(write_lane_enable),
    .write_lane_address(write_lane_address),
    .write_data(write_data),
    .write_second(write_second),
    .write_address0(write_address0),
    .write_chunks0(write_chunks0),
    .write_address1(write_address1),
    .write_chunks1(write_chunks1),
    .write_slot(write_slot),
    .out_valid(buffer_valid),
    .out_data(buffer_data),
    .out_address(buffer_address),
    .out_chunks(buffer_chunks),
    .out_slot(buffer_slot),
    .out_ready(buffer_ready),
    .out_pop(buffer_pop)
  );

  gcu_smem_wr u_smem_wr (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(buffer_valid),
    .in_data(buffer_data),
    .in_address(buffer_address),
    .in_chunks(buffer_chunks),
    .in_slot(buffer_slot),
    .in_ready(buffer_ready),
    .smem_wr_valid(smem_wr_valid),
    .smem_wr_addr(smem_wr_addr),
    .smem_wr_data(smem_wr_data),
    .smem_wr_be(smem_wr_be),
    .smem_wr_ready(smem_wr_ready),
    .write_stall_q(write_stall_q),
    .written_valid(written_valid),
    .written_slot(written_slot),
    .written_bytes(written_bytes)
  );

  // barrier
  gcu_barrier u_barrier (
    .clk(clk),
    .reset(reset),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_bar_addr(start_bar_addr),
    .start_bytes(start_bytes),
    .start_error_report(start_error_report),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .written_valid(written_valid),
    .written_slot(written_slot),
    .written_bytes(written_bytes),
    .error_valid(error_valid),
    .error_slot(error_slot),
    .barrier_hold(barrier_hold),
    .bar_valid(bar_valid),
    .bar_addr(bar_addr),
    .bar_bytes(bar_bytes),
    .bar_err(bar_err),
    .bar_ready(bar_ready)
  );

endmodule
