module gcu_stage_buf (
  input clk,
  input reset,

  input write_valid,
  input [7:0] write_lane_enable,
  input [55:0] write_lane_address,
  input [511:0] write_data,
  input write_second,
  input [11:0] write_address0,
  input [3:0] write_chunks0,
  input [11:0] write_address1,
  input [3:0] write_chunks1,
  input [2:0] write_slot,

  output out_valid,
  output [511:0] out_data,
  output [11:0] out_address,
  output [3:0] out_chunks,
  output [2:0] out_slot,
  input out_ready,
  output out_pop
);

  // pointers carry one extra bit to tell full from empty
  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg held_valid;
  reg [11:0] held_address;
  reg [3:0] held_chunks;
  reg [2:0] held_slot;

  // metadata banked by entry parity: the two words of a pass always fall in
  // different banks
  reg [18:0] even_entry [0:63];
  reg [18:0] odd_entry [0:63];

  wire [511:0] read_data;
  wire empty = read_pointer == write_pointer;
  wire held_taken = held_valid & out_ready;
  wire bypass = write_valid & empty & !held_valid & out_ready;
  wire read_issue = !empty & (!held_valid | held_taken);

  // lanes
  for (genvar lane = 0; lane < 8; lane = lane + 1) begin : lane_macro
    gcu_sram_128x64 u_lane (
      .clk(clk),
      .read_enable(read_issue),
      .read_address(read_pointer[6:0]),
      .read_data(read_data[64 * lane +: 64]),
      .write_enable(write_lane_enable[lane]),
      .write_address(write_lane_address[7 * lane +: 7]),
      .write_data(write_data[64 * lane +: 64]),
      .write_mask({64{1'b1}})
    );
  end

  // metadata of each word, in order
  wire [18:0] first_word = {write_address0, write_chunks0, write_slot};
  wire [18:0] second_word = {write_address1, write_chunks1, write_slot};
  wire odd_start = write_pointer[0];
  wire [5:0] even_index = write_pointer[6:1] + {5'd0, odd_start};
  wire [5:0] odd_index = write_pointer[6:1];
  wire [18:0] read_word = read_pointer[0] ? odd_entry[read_pointer[6:1]] : even_entry[read_pointer[6:1]];

  always @(posedge clk) begin
    if (write_valid & (!odd_start | write_second))
      even_entry[even_index] <= odd_start ? second_word : first_word;
    if (write_valid & (odd_start | write_second))
      odd_entry[odd_index] <= odd_start ? first_word : second_word;
    if (read_issue)
      {held_address, held_chunks, held_slot} <= read_word;
  end

  // a bypassed word is still written to its entry, and the read pointer
  // steps over it
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      held_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + {6'd0, write_second, !write_second};
      if (read_issue | bypass)
        read_pointer <= read_pointer + 8'd1;
      held_valid <= read_issue | (held_valid & !held_taken);
    end
  end

  // a word leaves its entry when it is read or bypassed
  assign out_pop = read_issue | bypass;

  // output, held word first
  assign out_valid = held_taken | bypass;
  assign out_data = held_valid ? read_data : write_data;
  assign out_address = held_valid ? held_address : write_address0;
  assign out_chunks = held_valid ? held_chunks : write_chunks0;
  assign out_slot = held_valid ? held_slot : write_slot;

endmodule
