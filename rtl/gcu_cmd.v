module gcu_cmd (
  input clk,
  input reset,
  input cmd_valid,
  input [91:0] cmd_data,
  output reg cmd_credit,
  output queue_write,
  output [91:0] queue_write_data,
  input queue_freed
);

  // pin registers
  reg flit_valid;
  reg [91:0] flit;

  always @(posedge clk) begin
    if (reset)
      flit_valid <= 1'b0;
    else
      flit_valid <= cmd_valid;
  end

  always @(posedge clk) begin
    flit <= cmd_data;
  end

  // type decode
  wire is_desc0 = flit[3:0] == 4'd1;
  wire is_desc1 = flit[3:0] == 4'd2;
  wire is_config = flit[3:0] == 4'd3;

  // a DESC1 is queued only straight after a DESC0 on the link, so an
  // unknown flit between them also breaks the pair
  reg after_desc0;
  wire keep = is_desc0 | is_config | (is_desc1 & after_desc0);

  always @(posedge clk) begin
    if (reset)
      after_desc0 <= 1'b0;
    else if (flit_valid)
      after_desc0 <= is_desc0;
  end

  assign queue_write = flit_valid & keep;
  assign queue_write_data = flit;

  // credits
  // the pending count starts at the queue depth, so the first 32 credits
  // leave the same way as the later ones
  reg dropped;
  reg [5:0] pending;
  wire issue = pending != 6'd0;

  always @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
      pending <= 6'd32;
      cmd_credit <= 1'b0;
    end else begin
      dropped <= flit_valid & !keep;
      pending <= pending + {5'd0, queue_freed} + {5'd0, dropped} - {5'd0, issue};
      cmd_credit <= issue;
    end
  end

endmodule
