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

  always @(posedge clk) begin
    if (reset) begin
      default_stride <= 112'd0;
      swizzle_mode <= 8'd0;
      coalesce_enable <= 1'b1;
      error_report_enable <= 1'b1;
    end else if (write_valid) begin
      case (packet[5:4])
        2'd0: begin
          case (packet[7:6])
            2'd0: default_stride[27:0] <= packet[35:8];
            2'd1: default_stride[55:28] <= packet[35:8];
            2'd2: default_stride[83:56] <= packet[35:8];
            default: default_stride[111:84] <= packet[35:8];
          endcase
        end
        2'd1: swizzle_mode <= packet[13:6];
        2'd2: begin
          coalesce_enable <= packet[6];
          error_report_enable <= packet[7];
        end
        default: ;
      endcase
    end
  end

endmodule
