module gcu_l1_req (
  input clk,
  input reset,

  input request_valid,
  input [47:7] request_line,
  input [7:0] request_tag,
  output request_taken,

  output reg l1_req_valid,
  output reg [47:7] l1_req_addr,
  output reg [7:0] l1_req_tag,
  input l1_req_ready
);

  // queue behind the output register, head at entry 0
  reg [40:0] line_store [0:3];
  reg [7:0] tag_store [0:3];
  reg [3:0] stored;
  reg head_aged;

  // a request waits one cycle in the queue before it may leave, so that
  // its line's response cannot arrive before admission counts the line
  wire output_free = !l1_req_valid | l1_req_ready;
  wire move = output_free & stored[0] & head_aged;
  wire [3:0] kept = move ? {1'b0, stored[3:1]} : stored;
  wire [3:0] insert = request_valid ? (~kept & {kept[2:0], 1'b1}) : 4'd0;

  assign request_taken = l1_req_valid & l1_req_ready;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e = e + 1) begin
      if (insert[e]) begin
        line_store[e] <= request_line;
        tag_store[e] <= request_tag;
      end else if (move & e < 3) begin
        line_store[e] <= line_store[e + 1];
        tag_store[e] <= tag_store[e + 1];
      end
    end
    if (move) begin
      l1_req_addr <= line_store[0];
      l1_req_tag <= tag_store[0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stored <= 4'd0;
      head_aged <= 1'b0;
      l1_req_valid <= 1'b0;
    end else begin
      stored <= kept | insert;
      head_aged <= kept[0];
      l1_req_valid <= move | !output_free;
    end
  end

endmodule
