module gcu_sync (
  input clk,
  input rst_n,
  output reset
);

  reg sync_first;
  reg sync_second;
  reg reset_hold;

  always @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
    reset_hold <= !sync_second;
  end

  // the second stage asserts the reset, so that it clears the unit at the
  // third edge after rst_n falls; the distribution register holds it over
  // the third edge after rst_n rises
  assign reset = !sync_second | reset_hold;

endmodule
