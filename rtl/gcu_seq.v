module gcu_seq (
  input clk,
  input reset,
  input head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [91:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output pop,
  output config_write,
  input [111:0] default_stride,
  input [7:0] swizzle_mode,
  input coalesce_enable,
  input error_report_enable,
  output reg start_valid,
  output reg [2:0] start_slot,
  output reg [17:3] start_bar_addr,
  output reg [22:0] start_bytes,
  output reg start_error_report,
  input done_valid,
  input [2:0] done_slot,
  output fetch_valid,
  output [13:0] fetch_index_addr,
  output [11:0] fetch_row_count,
  input fetch_take,
  output deliver_valid,
  output [2:0] deliver_slot,
  output [11:0] deliver_row_count,
  input deliver_take,
  input [2:0] scale_slot,
  output [27:0] scale_stride,
  output [19:0] scale_index_bound,
  input [2:0] place_slot,
  output [13:0] place_tile_base,
  output [6:0] place_pitch,
  output [1:0] place_swizzle_mode,
  input [2:0] base_slot,
  output [43:0] base_src_base,
  input [2:0] shape_slot,
  output [5:0] shape_width,
  output [10:0] shape_row_valid,
  output shape_coalesce
);

  // context table
  reg [13:0] context_index_addr [0:7];
  reg [11:0] context_row_count [0:7];
  reg [43:0] context_src_base [0:7];
  reg [27:0] context_stride [0:7];
  reg [5:0] context_width [0:7];
  reg [10:0] context_row_valid [0:7];
  reg [19:0] context_index_bound [0:7];
  reg [13:0] context_tile_base [0:7];
  reg [6:0] context_pitch [0:7];
  reg [1:0] context_swizzle_mode [0:7];
  reg context_coalesce [0:7];

  // slot allocation
  reg [7:0] busy;
  reg [2:0] free_slot;
  wire any_free = busy != 8'hff;

  always @* begin
    free_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot = slot - 1) begin
      if (!busy[slot])
        free_slot = slot[2:0];
    end
  end

  // packet decode; only types 1 to 3 are queued, so two bits tell them apart
  wire is_desc0 = head_data[1:0] == 2'd1;
  wire is_desc1 = head_data[1:0] == 2'd2;
  wire is_config = head_data[1:0] == 2'd3;

  // descriptor waiting for its DESC1
  reg [2:0] held_slot;
  reg [11:0] held_row_count;
  reg [17:3] held_bar_addr;
  reg held_stride_default;
  reg held_error_report;

  // start pipeline: row_count x W in two stages
  reg product_valid;
  reg [5:0] product_width;
  reg total_valid;
  reg [18:0] total_sum;
  reg [18:0] total_carry;
  wire start_busy = product_valid | total_valid;

  // a DESC0 waits for a free slot, and for the start of the previous
  // descriptor, whose held fields it would overwrite
  wire take_desc0 = head_valid & is_desc0 & any_free & !start_busy;
  wire take_desc1 = head_valid & is_desc1;
  wire take_config = head_valid & is_config;
  wire commit = take_desc1 & (held_row_count != 12'd0);

  assign pop = take_desc0 | take_desc1 | take_config;
  assign config_write = take_config;

  // held fields
  // a DESC1 on the queue always follows a DESC0, since the command unit
  // drops every other DESC1; a DESC0 that is followed by anything else is
  // never committed, and its slot stays free
  always @(posedge clk) begin
    if (take_desc0) begin
      held_slot <= free_slot;
      held_row_count <= head_data[29:18];
      held_bar_addr <= head_data[88:74];
      held_stride_default <= head_data[91];
      held_error_report <= error_report_enable;
    end
  end

  // context writes
  wire [1:0] stride_select = head_data[90:89];
  wire [1:0] swizzle_select = head_data[91:90];
  reg [27:0] selected_stride;

  always @(*) begin
    case (stride_select)
      2'd0: selected_stride = default_stride[27:0];
      2'd1: selected_stride = default_stride[55:28];
      2'd2: selected_stride = default_stride[83:56];
      default: selected_stride = default_stride[111:84];
    endcase
  end

  always @(posedge clk) begin
    if (take_desc0) begin
      context_index_addr[free_slot] <= head_data[17:4];
      context_row_count[free_slot] <= head_data[29:18];
      context_src_base[free_slot] <= head_data[73:30];
      context_stride[free_slot] <= selected_stride;
    end
    if (take_desc1 & !held_stride_default)
      context_stride[held_slot] <= head_data[31:4];
    if (take_desc1) begin
      context_width[held_slot] <= head_data[37:32];
      context_row_valid[held_slot] <= head_data[48:38];
      context_index_bound[held_slot] <= head_data[68:49];
      context_tile_base[held_slot] <= head_data[82:69];
      context_pitch[held_slot] <= head_data[89:83];
      context_swizzle_mode[held_slot] <= swizzle_mode[2 * swizzle_select +: 2];
      context_coalesce[held_slot] <= coalesce_enable;
    end
  end

  always @(posedge clk) begin
    if (reset)
      busy <= 8'd0;
    else begin
      if (commit)
        busy[held_slot] <= 1'b1;
      if (done_valid)
        busy[done_slot] <= 1'b0;
    end
  end

  // start bytes
  // row_count x chunks as seven partial products, reduced to two rows
  wire [6:0] chunks = {product_width == 6'd0, product_width};
  wire [18:0] partial [0:6];

  for (genvar bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : start_partial
    assign partial[bit_index] = ({7'd0, held_row_count} << bit_index) & {19{chunks[bit_index]}};
  end

  wire [18:0] sum_a = partial[0] ^ partial[1] ^ partial[2];
  wire [18:0] carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  wire [18:0] sum_b = partial[3] ^ partial[4] ^ partial[5];
  wire [18:0] carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;
  wire [18:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [18:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  wire [18:0] sum_d = sum_c ^ carry_c ^ carry_b;
  wire [18:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
  wire [18:0] sum_e = sum_d ^ carry_d ^ partial[6];
  wire [18:0] carry_e = ((sum_d & carry_d) | (sum_d & partial[6]) | (carry_d & partial[6])) << 1;

  always @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      product_valid <= commit;
      total_valid <= product_valid;
      start_valid <= total_valid;
    end
  end

  always @(posedge clk) begin
    if (commit)
      product_width <= head_data[37:32];
    if (product_valid) begin
      total_sum <= sum_e;
      total_carry <= carry_e;
    end
    if (total_valid) begin
      start_slot <= held_slot;
      start_bar_addr <= held_bar_addr;
      start_bytes <= {total_sum + total_carry, 4'd0};
      start_error_report <= held_error_report;
    end
  end

  // start order
  // fetch and delivery each keep their own pointer into it
  reg [2:0] order [0:7];
  reg [3:0] order_write;
  reg [3:0] fetch_pointer;
  reg [3:0] deliver_pointer;

  always @(posedge clk) begin
    if (total_valid)
      order[order_write[2:0]] <= held_slot;
  end

  always @(posedge clk) begin
    if (reset) begin
      order_write <= 4'd0;
      fetch_pointer <= 4'd0;
      deliver_pointer <= 4'd0;
    end else begin
      if (total_valid)
        order_write <= order_write + 4'd1;
      if (fetch_take)
        fetch_pointer <= fetch_pointer + 4'd1;
      if (deliver_take)
        deliver_pointer <= deliver_pointer + 4'd1;
    end
  end

  wire [2:0] fetch_slot = order[fetch_pointer[2:0]];

  assign fetch_valid = fetch_pointer != order_write;
  assign fetch_index_addr = context_index_addr[fetch_slot];
  assign fetch_row_count = context_row_count[fetch_slot];

  assign deliver_valid = deliver_pointer != order_write;
  assign deliver_slot = order[deliver_pointer[2:0]];
  assign deliver_row_count = context_row_count[deliver_slot];

  // reads for address generation
  assign scale_stride = context_stride[scale_slot];
  assign scale_index_bound = context_index_bound[scale_slot];
  assign place_tile_base = context_tile_base[place_slot];
  assign place_pitch = context_pitch[place_slot];
  assign place_swizzle_mode = context_swizzle_mode[place_slot];
  assign base_src_base = context_src_base[base_slot];
  assign shape_width = context_width[shape_slot];
  assign shape_row_valid = context_row_valid[shape_slot];
  assign shape_coalesce = context_coalesce[shape_slot];

endmodule
