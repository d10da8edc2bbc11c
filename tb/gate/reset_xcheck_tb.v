`timescale 1ns/10ps

module reset_xcheck_tb;

  parameter RESET_CYCLES = 8;
  parameter CHECK_CYCLES = 64;
  parameter HALF_PERIOD = 0.5;
  // the unit enters and leaves reset at the third rising edge after rst_n falls or rises
  parameter SYNCHRONIZER_EDGES = 3;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire cmd_credit;
  wire smem_rd_req_valid;
  wire [17:4] smem_rd_req_addr;
  wire smem_wr_valid;
  wire [17:6] smem_wr_addr;
  wire [511:0] smem_wr_data;
  wire [63:0] smem_wr_be;
  wire l1_req_valid;
  wire [47:7] l1_req_addr;
  wire [7:0] l1_req_tag;
  wire l1_rsp_ready;
  wire bar_valid;
  wire [17:3] bar_addr;
  wire [15:0] bar_bytes;
  wire bar_err;
  wire [31:0] scan_out;

  // valids low, readies high, data 0
  gcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(1'b0),
    .cmd_data(128'd0),
    .cmd_credit(cmd_credit),
    .smem_rd_req_valid(smem_rd_req_valid),
    .smem_rd_req_addr(smem_rd_req_addr),
    .smem_rd_req_ready(1'b1),
    .smem_rd_rsp_valid(1'b0),
    .smem_rd_rsp_data(128'd0),
    .smem_wr_valid(smem_wr_valid),
    .smem_wr_addr(smem_wr_addr),
    .smem_wr_data(smem_wr_data),
    .smem_wr_be(smem_wr_be),
    .smem_wr_ready(1'b1),
    .l1_req_valid(l1_req_valid),
    .l1_req_addr(l1_req_addr),
    .l1_req_tag(l1_req_tag),
    .l1_req_ready(1'b1),
    .l1_rsp_valid(1'b0),
    .l1_rsp_tag(8'd0),
    .l1_rsp_half(1'b0),
    .l1_rsp_err(1'b0),
    .l1_rsp_data(512'd0),
    .l1_rsp_ready(l1_rsp_ready),
    .bar_valid(bar_valid),
    .bar_addr(bar_addr),
    .bar_bytes(bar_bytes),
    .bar_err(bar_err),
    .bar_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  wire [5:0] control = {cmd_credit, smem_rd_req_valid, smem_wr_valid, l1_req_valid, l1_rsp_ready, bar_valid};
  reg [8*24-1:0] control_name [0:5];
  reg checking = 1'b0;
  reg failed = 1'b0;
  integer edges = 0;
  integer credits = 0;
  integer index;

  initial begin
    control_name[5] = "cmd_credit";
    control_name[4] = "smem_rd_req_valid";
    control_name[3] = "smem_wr_valid";
    control_name[2] = "l1_req_valid";
    control_name[1] = "l1_rsp_ready";
    control_name[0] = "bar_valid";
  end

  task check_known(input [8*40-1:0] when);
    begin
      for (index = 5; index >= 0; index = index - 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !failed) begin
          $display("unknown %0s %b at %0.2f ns, %0s", control_name[index], control[index], $realtime, when);
          failed = 1'b1;
        end
    end
  endtask

  task check_low(input [8*40-1:0] when);
    begin
      for (index = 5; index >= 0; index = index - 1)
        if (control[index] === 1'b1 && !failed) begin
          $display("asserted %0s at %0.2f ns, %0s", control_name[index], $realtime, when);
          failed = 1'b1;
        end
    end
  endtask

  function integer unknown_bits(input [511:0] value);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  always #HALF_PERIOD clk = !clk;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges + 1 == RESET_CYCLES)
      rst_n <= #HALF_PERIOD 1'b1;
  end

  // every change after reset, glitches included
  always @(control)
    if (checking)
      check_known("after reset");

  // The registers are cleared from the third edge after rst_n falls up to the third edge after
  // it rises, and no output may be 1 until that clear has passed.
  always @(negedge clk) begin
    if (edges >= SYNCHRONIZER_EDGES && edges < RESET_CYCLES + SYNCHRONIZER_EDGES) begin
      check_known("in reset");
      check_low("in reset");
    end
    if (edges == RESET_CYCLES + SYNCHRONIZER_EDGES) begin
      check_known("in the first cycle after reset");
      check_low("in the first cycle after reset");
      checking = 1'b1;
    end
    if (edges > RESET_CYCLES + SYNCHRONIZER_EDGES) begin
      check_known("after reset");
      credits = credits + (cmd_credit === 1'b1);
    end
    if (edges == RESET_CYCLES + SYNCHRONIZER_EDGES + CHECK_CYCLES) begin
      $display({"data outputs with unknown bits: smem_rd_req_addr %0d, smem_wr_addr %0d, smem_wr_data %0d, ",
        "smem_wr_be %0d, l1_req_addr %0d, l1_req_tag %0d, bar_addr %0d, bar_bytes %0d, bar_err %0d"},
        unknown_bits(smem_rd_req_addr), unknown_bits(smem_wr_addr), unknown_bits(smem_wr_data),
        unknown_bits(smem_wr_be), unknown_bits(l1_req_addr), unknown_bits(l1_req_tag),
        unknown_bits(bar_addr), unknown_bits(bar_bytes), unknown_bits(bar_err));
      $display("xcheck done %0s, rst_n low for %0d cycles, %0d cycles checked after reset, %0d credits returned",
        failed ? "fail" : "pass", RESET_CYCLES, CHECK_CYCLES, credits);
      $finish;
    end
  end

endmodule
