module gcu_desc_queue (
  input clk,
  input reset,
  input write_valid,
  input [91:0] write_data,
  output reg head_valid,
  output [91:0] head_data,
  input pop,
  output reg freed
);

  reg [4:0] write_address;
  reg [4:0] read_address;
  reg read_enable;
  reg [5:0] stored;

  gcu_sram_32x46 u_ram_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(head_data[45:0]),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[45:0]),
    .write_mask({46{1'b1}})
  );

  gcu_sram_32x46 u_ram_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(head_data[91:46]),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[91:46]),
    .write_mask({46{1'b1}})
  );

  // the head stays in the macro's output register until it is popped, and
  // the next read is started only once it has gone
  wire start_read = (stored != 6'd0) & !read_enable & (!head_valid | pop);

  always @(posedge clk) begin
    if (reset) begin
      write_address <= 5'd0;
      read_address <= 5'd0;
      read_enable <= 1'b0;
      stored <= 6'd0;
      head_valid <= 1'b0;
      freed <= 1'b0;
    end else begin
      if (write_valid)
        write_address <= write_address + 5'd1;
      if (read_enable)
        read_address <= read_address + 5'd1;
      read_enable <= start_read;
      stored <= stored + {5'd0, write_valid} - {5'd0, start_read};
      head_valid <= read_enable | (head_valid & !pop);
      freed <= pop;
    end
  end

endmodule
