module gcu_sram_64x64 (
  input clk,
  input read_enable,
  input [5:0] read_address,
  output [63:0] read_data,
  input write_enable,
  input [5:0] write_address,
  input [63:0] write_data,
  input [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in(write_mask),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
