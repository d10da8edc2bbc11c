`timescale 1ns/10ps

module scan_flush_tb;

  parameter CHAINS = 32;
  parameter CYCLES = 1024;
  parameter HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional inputs idle, reset released
  gcu dut (
    .clk(clk),
    .rst_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_data(128'd0),
    .cmd_credit(),
    .smem_rd_req_valid(),
    .smem_rd_req_addr(),
    .smem_rd_req_ready(1'b1),
    .smem_rd_rsp_valid(1'b0),
    .smem_rd_rsp_data(128'd0),
    .smem_wr_valid(),
    .smem_wr_addr(),
    .smem_wr_data(),
    .smem_wr_be(),
    .smem_wr_ready(1'b1),
    .l1_req_valid(),
    .l1_req_addr(),
    .l1_req_tag(),
    .l1_req_ready(1'b1),
    .l1_rsp_valid(1'b0),
    .l1_rsp_tag(8'd0),
    .l1_rsp_half(1'b0),
    .l1_rsp_err(1'b0),
    .l1_rsp_data(512'd0),
    .l1_rsp_ready(),
    .bar_valid(),
    .bar_addr(),
    .bar_bytes(),
    .bar_err(),
    .bar_ready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table, length times two plus one for an inverting chain
  reg [31:0] chain_table [0:CHAINS-1];
  reg [CHAINS-1:0] driven [0:CYCLES-1];
  reg [15:0] stream [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer known_from [0:CHAINS-1];
  reg [1023:0] table_file;
  reg expected;
  integer chain;
  integer cycle;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no chain table given");
      $fatal;
    end
    $readmemh(table_file, chain_table);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_table[chain] === 1'bx || chain_table[chain] < 2 || chain_table[chain] / 2 > CYCLES) begin
        $display("chain table entry %0d is missing or out of range", chain);
        $fatal;
      end
      length[chain] = chain_table[chain] / 2;
      errors[chain] = 0;
      first_error[chain] = -1;
      known_from[chain] = -1;
      stream[chain] = 16'h0001 + chain * 16'h0f1d;
    end

    // Each chain gets its own pseudo-random stream, so that a stuck, swapped or shortened chain
    // shows.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stream[chain][0];
        stream[chain] = {stream[chain][0] ^ stream[chain][2] ^ stream[chain][3] ^ stream[chain][5],
          stream[chain][15:1]};
      end
      driven[cycle] = scan_in;
      #HALF_PERIOD clk = 1'b1;
      #(HALF_PERIOD - 1.0);

      // The flops start unknown, so a chain's output must stay unknown until the first bit
      // has passed every flop. An output known earlier means a shorter chain.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (known_from[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
          known_from[chain] = cycle;
        if (cycle >= length[chain] - 1) begin
          expected = driven[cycle - length[chain] + 1][chain] ^ chain_table[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        else if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
          errors[chain] = errors[chain] + 1;
          if (first_error[chain] < 0)
            first_error[chain] = cycle;
        end
      end
      #1.0 clk = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d flops %0d errors %0d first %0d known %0d", chain, length[chain], errors[chain],
        first_error[chain], known_from[chain]);
    $display("flush done");
    $finish;
  end

endmodule
