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
  input out_ready
);

  // pointers carry one extra bit to tell full from empty
  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg held_valid;
  reg [11:0] held_address;
  reg [3:0] held_chunks;
  reg [2:0] held_slot;

  reg [11:0] entry_address [0:127];
  reg [3:0] entry_chunks [0:127];
  reg [2:0] entry_slot [0:127];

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
  wire [6:0] second_entry = write_pointer[6:0] + 7'd1;

  always @(posedge clk) begin
    if (write_valid) begin
      entry_address[write_pointer[6:0]] <= write_address0;
      entry_chunks[write_pointer[6:0]] <= write_chunks0;
      entry_slot[write_pointer[6:0]] <= write_slot;
    end
    if (write_valid & write_second) begin
      entry_address[second_entry] <= write_address1;
      entry_chunks[second_entry] <= write_chunks1;
      entry_slot[second_entry] <= write_slot;
    end
    if (read_issue) begin
      held_address <= entry_address[read_pointer[6:0]];
      held_chunks <= entry_chunks[read_pointer[6:0]];
      held_slot <= entry_slot[read_pointer[6:0]];
    end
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

  // output, held word first
  assign out_valid = held_taken | bypass;
  assign out_data = held_valid ? read_data : write_data;
  assign out_address = held_valid ? held_address : write_address0;
  assign out_chunks = held_valid ? held_chunks : write_chunks0;
  assign out_slot = held_valid ? held_slot : write_slot;

endmodule
