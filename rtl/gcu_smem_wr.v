module gcu_smem_wr (
  input clk,
  input reset,
  input scan_en,

  input in_valid,
  input [511:0] in_data,
  input [11:0] in_address,
  input [3:0] in_chunks,
  input [2:0] in_slot,
  output in_ready,

  output reg smem_wr_valid,
  output reg [17:6] smem_wr_addr,
  output reg [511:0] smem_wr_data,
  output reg [63:0] smem_wr_be,
  input smem_wr_ready,

  output reg write_stall_q,

  output reg written_valid,
  output reg [2:0] written_slot,
  output reg [6:0] written_bytes
);

  // skid register
  reg skid_valid;
  reg [511:0] skid_data;
  reg [11:0] skid_address;
  reg [3:0] skid_chunks;
  reg [2:0] skid_slot;
  reg [2:0] output_slot;

  assign in_ready = !skid_valid;

  // the output register follows the port's ready directly, everything
  // behind it sees only the registered in_ready
  wire output_free = !smem_wr_valid | smem_wr_ready;
  wire output_load = output_free & (skid_valid | in_valid);
  wire [3:0] load_chunks = skid_valid ? skid_chunks : in_chunks;

  wire data_clock;
  wire skid_clock;

  gcu_icg u_gate_output (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  gcu_icg u_gate_skid (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always @(posedge data_clock) begin
    smem_wr_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  always @(posedge clk) begin
    if (output_load) begin
      smem_wr_addr <= skid_valid ? skid_address : in_address;
      output_slot <= skid_valid ? skid_slot : in_slot;
      for (int chunk = 0; chunk < 4; chunk = chunk + 1)
        smem_wr_be[16 * chunk +: 16] <= {16{load_chunks[chunk]}};
    end
    if (in_valid) begin
      skid_address <= in_address;
      skid_chunks <= in_chunks;
      skid_slot <= in_slot;
    end
  end

  // completed transfers, counted for the barrier
  wire [2:0] chunk_count = {2'd0, smem_wr_be[0]} + {2'd0, smem_wr_be[16]} + {2'd0, smem_wr_be[32]} + {2'd0, smem_wr_be[48]};

  always @(posedge clk) begin
    written_slot <= output_slot;
    written_bytes <= {chunk_count, 4'd0};
  end

  always @(posedge clk) begin
    if (reset) begin
      smem_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      write_stall_q <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      if (output_free)
        smem_wr_valid <= skid_valid | in_valid;
      skid_valid <= !output_free & (skid_valid | in_valid);
      // a stall is a presented word that the port did not take; a low ready
      // with no word presented delays nothing
      write_stall_q <= smem_wr_valid & !smem_wr_ready;
      written_valid <= smem_wr_valid & smem_wr_ready;
    end
  end

endmodule
