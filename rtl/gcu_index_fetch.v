module gcu_index_fetch (
  input clk,
  input reset,
  input fetch_valid,
  input [13:0] fetch_index_addr,
  input [11:0] fetch_row_count,
  output fetch_take,
  input deliver_valid,
  input [2:0] deliver_slot,
  input [11:0] deliver_row_count,
  output deliver_take,
  output reg smem_rd_req_valid,
  output reg [17:4] smem_rd_req_addr,
  input smem_rd_req_ready,
  input smem_rd_rsp_valid,
  input [127:0] smem_rd_rsp_data,
  output index_valid,
  output [31:0] index_value,
  output [2:0] index_slot,
  output index_first,
  input index_ready
);

  // read requests
  reg fetching;
  reg [13:0] group_address;
  reg [11:0] rows_to_fetch;

  // response queue: an entry is reserved when its read is requested
  reg [127:0] response [0:3];
  reg [3:0] response_full;
  reg [3:0] response_single;
  reg [2:0] issue_pointer;
  reg [2:0] fill_pointer;
  reg [2:0] drain_pointer;
  reg drain_high;

  // buffer entries neither holding indices nor reserved by a read
  reg [6:0] space;

  // buffer
  reg [5:0] write_address;
  reg [5:0] read_address;
  reg read_enable;
  reg [6:0] stored;
  wire [63:0] entry;

  // delivery
  reg delivering;
  reg [2:0] current_slot;
  reg [11:0] rows_left;
  reg first_pending;
  reg low_ready;
  reg high_ready;
  reg spare_valid;
  reg [31:0] spare;

  // issue
  // a read of the last group fills one buffer entry when it carries one or
  // two indices, else two
  wire two_entries = rows_to_fetch > 12'd2;
  wire last_group = rows_to_fetch <= 12'd4;
  wire queue_room = issue_pointer != {!drain_pointer[2], drain_pointer[1:0]};
  wire enough_space = two_entries ? (space[6:1] != 6'd0) : (space != 7'd0);
  wire can_issue = fetching & queue_room & enough_space;
  // the ready pin steers the request register directly; a registered ready
  // would leave valid up for one cycle after the transfer
  wire request_free = !smem_rd_req_valid | smem_rd_req_ready;
  wire issue = can_issue & request_free;

  assign fetch_take = !fetching & fetch_valid;

  always @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      smem_rd_req_valid <= 1'b0;
    end else begin
      if (fetch_take)
        fetching <= 1'b1;
      else if (issue & last_group)
        fetching <= 1'b0;
      if (request_free)
        smem_rd_req_valid <= can_issue;
    end
  end

  always @(posedge clk) begin
    if (fetch_take) begin
      group_address <= fetch_index_addr;
      rows_to_fetch <= fetch_row_count;
    end else if (issue) begin
      group_address <= group_address + 14'd1;
      rows_to_fetch <= rows_to_fetch - 12'd4;
    end
    if (issue) begin
      smem_rd_req_addr <= group_address;
      response_single[issue_pointer[1:0]] <= !two_entries;
    end
  end

  // response pin registers
  reg response_valid;
  reg [127:0] response_data;

  always @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= smem_rd_rsp_valid;
    response_data <= smem_rd_rsp_data;
  end

  // queue fill and drain, one 64-bit entry a cycle into the buffer
  wire [1:0] drain_index = drain_pointer[1:0];
  wire write_now = response_full[drain_index];
  wire drain_done = write_now & (drain_high | response_single[drain_index]);
  wire [127:0] drain_response = response[drain_index];
  wire [63:0] write_data = drain_high ? drain_response[127:64] : drain_response[63:0];

  always @(posedge clk) begin
    if (response_valid)
      response[fill_pointer[1:0]] <= response_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      response_full <= 4'd0;
      issue_pointer <= 3'd0;
      fill_pointer <= 3'd0;
      drain_pointer <= 3'd0;
      drain_high <= 1'b0;
      write_address <= 6'd0;
    end else begin
      if (issue)
        issue_pointer <= issue_pointer + 3'd1;
      if (response_valid) begin
        response_full[fill_pointer[1:0]] <= 1'b1;
        fill_pointer <= fill_pointer + 3'd1;
      end
      if (drain_done) begin
        response_full[drain_index] <= 1'b0;
        drain_pointer <= drain_pointer + 3'd1;
      end
      if (write_now) begin
        drain_high <= !drain_done;
        write_address <= write_address + 6'd1;
      end
    end
  end

  gcu_sram_64x64 u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(entry),
    .write_enable(write_now),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask({64{1'b1}})
  );

  // delivery
  // the macro's output register holds the entry being delivered; an upper
  // index still waiting when the next entry is read moves to the spare
  // register, and a read starts only when the lower index and the spare are
  // taken
  wire have_index = spare_valid | low_ready | high_ready;
  wire deliver = delivering & have_index & index_ready;
  wire final_row = rows_left == 12'd1;
  wire take_spare = deliver & spare_valid;
  wire take_low = deliver & !spare_valid & low_ready;
  wire take_high = deliver & !spare_valid & !low_ready;
  wire spare_after = spare_valid & !take_spare;
  wire low_after = low_ready & !take_low;
  wire high_after = high_ready & !take_high & !(take_low & final_row);
  wire start_read = (stored != 7'd0) & !read_enable & !low_after & !spare_after;

  assign index_valid = delivering & have_index;
  assign index_value = spare_valid ? spare : (low_ready ? entry[31:0] : entry[63:32]);
  assign index_slot = current_slot;
  assign index_first = first_pending;
  assign deliver_take = !delivering & deliver_valid;

  always @(posedge clk) begin
    if (reset) begin
      delivering <= 1'b0;
      low_ready <= 1'b0;
      high_ready <= 1'b0;
      spare_valid <= 1'b0;
      read_enable <= 1'b0;
      read_address <= 6'd0;
    end else begin
      if (deliver_take)
        delivering <= 1'b1;
      else if (deliver & final_row)
        delivering <= 1'b0;
      low_ready <= read_enable | low_after;
      high_ready <= read_enable | high_after;
      spare_valid <= spare_after | (read_enable & high_after);
      read_enable <= start_read;
      if (read_enable)
        read_address <= read_address + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (read_enable & high_after)
      spare <= entry[63:32];
    if (deliver_take) begin
      current_slot <= deliver_slot;
      rows_left <= deliver_row_count;
      first_pending <= 1'b1;
    end else if (deliver) begin
      rows_left <= rows_left - 12'd1;
      first_pending <= 1'b0;
    end
  end

  // entry counts
  always @(posedge clk) begin
    if (reset) begin
      space <= 7'd64;
      stored <= 7'd0;
    end else begin
      space <= space - (issue ? {5'd0, two_entries, !two_entries} : 7'd0) + {6'd0, read_enable};
      stored <= stored + {6'd0, write_now} - {6'd0, start_read};
    end
  end

endmodule
