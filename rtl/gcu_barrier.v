module gcu_barrier (
  input clk,
  input reset,

  input start_valid,
  input [2:0] start_slot,
  input [17:3] start_bar_addr,
  input [22:0] start_bytes,
  input start_error_report,

  output reg done_valid,
  output reg [2:0] done_slot,

  input written_valid,
  input [2:0] written_slot,
  input [6:0] written_bytes,

  input error_valid,
  input [2:0] error_slot,

  output reg barrier_hold,

  output reg bar_valid,
  output reg [17:3] bar_addr,
  output reg [15:0] bar_bytes,
  output reg bar_err,
  input bar_ready
);

  // one accumulator per context slot
  reg [15:0] count [0:7];
  reg [22:0] remaining [0:7];
  reg [14:0] address [0:7];
  reg report [0:7];
  reg error [0:7];

  reg [2:0] post_slot;
  reg post_last;
  reg [2:0] turn;

  // post selection, round robin from the slot after the last post
  wire [7:0] pending;
  wire [15:0] pending_twice;
  wire [15:0] rotated;
  reg [2:0] offset;
  reg found;

  for (genvar s = 0; s < 8; s = s + 1) begin : slot_pending
    assign pending[s] = count[s] != 16'd0;
  end

  assign pending_twice = {pending, pending};
  assign rotated = pending_twice >> turn;

  always @(*) begin
    found = 1'b0;
    offset = 3'd0;
    for (int i = 7; i >= 0; i = i - 1) begin
      if (rotated[i]) begin
        found = 1'b1;
        offset = i[2:0];
      end
    end
  end

  wire [2:0] chosen = turn + offset;
  wire launch = !bar_valid & found;

  // one slot is written in a cycle, so the adder is shared. The remaining
  // count of a posted slot is settled in the cycle after the post, which is
  // the earliest cycle in which the post can be accepted.
  wire [15:0] added = count[written_slot] + {9'd0, written_bytes};
  wire [22:0] left = remaining[post_slot] - {7'd0, bar_bytes};
  reg settle;

  always @(posedge clk) begin
    for (int s = 0; s < 8; s = s + 1) begin
      if (reset) begin
        count[s] <= 16'd0;
        error[s] <= 1'b0;
      end else begin
        if (start_valid & start_slot == s[2:0]) begin
          remaining[s] <= start_bytes;
          address[s] <= start_bar_addr;
          report[s] <= start_error_report;
        end else if (settle & post_slot == s[2:0]) begin
          remaining[s] <= left;
        end

        if (launch & chosen == s[2:0])
          count[s] <= (written_valid & written_slot == s[2:0]) ? {9'd0, written_bytes} : 16'd0;
        else if (written_valid & written_slot == s[2:0])
          count[s] <= added;

        if (start_valid & start_slot == s[2:0])
          error[s] <= 1'b0;
        else if (error_valid & error_slot == s[2:0] & report[s])
          error[s] <= 1'b1;
        else if (launch & chosen == s[2:0])
          error[s] <= 1'b0;
      end
    end
  end

  // post register
  wire last = settle ? left == 23'd0 : post_last;

  always @(posedge clk) begin
    if (launch) begin
      bar_addr <= address[chosen];
      bar_bytes <= count[chosen];
      bar_err <= error[chosen];
      post_slot <= chosen;
    end
    if (settle)
      post_last <= left == 23'd0;
  end

  // 32,768 bytes held for a slot stops admission
  reg any_high;

  always @(*) begin
    any_high = 1'b0;
    for (int s = 0; s < 8; s = s + 1)
      any_high = any_high | count[s][15];
  end

  always @(posedge clk) begin
    if (reset) begin
      bar_valid <= 1'b0;
      done_valid <= 1'b0;
      settle <= 1'b0;
      turn <= 3'd0;
      barrier_hold <= 1'b0;
    end else begin
      bar_valid <= launch | (bar_valid & !bar_ready);
      done_valid <= bar_valid & bar_ready & last;
      settle <= launch;
      if (launch)
        turn <= chosen + 3'd1;
      barrier_hold <= any_high;
    end
  end

  always @(posedge clk) begin
    done_slot <= post_slot;
  end

endmodule
