module gcu_config (
  input clk,
  input reset,
  input write_valid,
  input [35:4] packet,
  output reg [111:0] default_stride,
  output reg [7:0] swizzle_mode,
  output reg coalesce_enable,
  output reg error_report_enable
);

  // The stride words and the swizzle mode are written in reset or by their own packet, so that
  // synthesis gives each a clock gate: clocked in every cycle, they held their value at all but
  // their rare writes (runs/power-1.rst). The two flags stay clocked directly.
  wire field_stride = write_valid & packet[5:4] == 2'd0;

  for (genvar w = 0; w < 4; w = w + 1) begin : stride_word
    always @(posedge clk) begin
      if (reset | field_stride & packet[7:6] == w[1:0])
        default_stride[28 * w +: 28] <= reset ? 28'd0 : packet[35:8];
    end
  end

  always @(posedge clk) begin
    if (reset | write_valid & packet[5:4] == 2'd1)
      swizzle_mode <= reset ? 8'd0 : packet[13:6];
  end

  always @(posedge clk) begin
    if (reset) begin
      coalesce_enable <= 1'b1;
      error_report_enable <= 1'b1;
    end else if (write_valid & packet[5:4] == 2'd2) begin
      coalesce_enable <= packet[6];
      error_report_enable <= packet[7];
    end
  end

endmodule
