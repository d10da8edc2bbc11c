module gcu_tracker (
  input clk,
  input reset,

  output tag_available,
  output [7:0] tag_next,
  input tag_take,

  input record_write,
  input [7:0] record_write_tag,
  input [63:0] record_write_data,

  input record_read,
  input [7:0] record_read_tag,
  output [63:0] record_read_data,

  input update_valid,
  input [7:0] update_tag,
  input [7:0] update_owner,
  input [2:0] update_cost0,
  input [2:0] update_cost1,
  input [1:0] update_append,
  input [7:0] update_tail0,
  input [7:0] update_tail1,

  input [7:0] walk_tag,
  input walk_half,
  output [7:0] walk_next,
  output walk_more,

  input [7:0] cost_tag,
  input cost_half,
  output [2:0] cost_value,

  input pass_done,
  input [7:0] pass_tag,
  input pass_both,

  input scan_en
);

  // records, banked by tag bit 0
  wire [63:0] bank_data [0:1];
  reg read_bank;

  gcu_sram_128x64 u_ram_bank0 (
    .clk(clk),
    .read_enable(record_read & !record_read_tag[0]),
    .read_address(record_read_tag[7:1]),
    .read_data(bank_data[0]),
    .write_enable(record_write & !record_write_tag[0]),
    .write_address(record_write_tag[7:1]),
    .write_data(record_write_data),
    .write_mask({64{1'b1}})
  );

  gcu_sram_128x64 u_ram_bank1 (
    .clk(clk),
    .read_enable(record_read & record_read_tag[0]),
    .read_address(record_read_tag[7:1]),
    .read_data(bank_data[1]),
    .write_enable(record_write & record_write_tag[0]),
    .write_address(record_write_tag[7:1]),
    .write_data(record_write_data),
    .write_mask({64{1'b1}})
  );

  always @(posedge clk) begin
    if (record_read)
      read_bank <= record_read_tag[0];
  end

  assign record_read_data = bank_data[read_bank];

  // free tags: a two-level search over registered group summaries feeds a
  // queue of three tags
  reg [255:0] free;
  reg [15:0] group_free;
  reg [3:0] group_first [0:15];
  reg [15:0] last_group;
  reg [7:0] queue [0:2];
  reg [2:0] queued;

  wire [15:0] group_candidate = group_free & ~last_group;
  reg [3:0] pick_group;
  reg pick_found;

  always @(*) begin
    pick_found = 1'b0;
    pick_group = 4'd0;
    for (int g = 15; g >= 0; g = g - 1) begin
      if (group_candidate[g]) begin
        pick_found = 1'b1;
        pick_group = g[3:0];
      end
    end
  end

  wire pick = pick_found & (queued <= 3'd2);
  wire [7:0] pick_tag = {pick_group, group_first[pick_group]};

  reg [3:0] first_in_group [0:15];

  always @(*) begin
    for (int g = 0; g < 16; g = g + 1) begin
      first_in_group[g] = 4'd0;
      for (int b = 15; b >= 0; b = b - 1) begin
        if (free[16 * g + b])
          first_in_group[g] = b[3:0];
      end
    end
  end

  assign tag_available = queued != 3'd0;
  assign tag_next = queue[0];

  wire [2:0] queued_after_take = queued - {2'd0, tag_take};

  always @(posedge clk) begin
    for (int g = 0; g < 16; g = g + 1) begin
      group_free[g] <= !reset & (free[16 * g +: 16] != 16'd0);
      group_first[g] <= first_in_group[g];
      last_group[g] <= !reset & pick & pick_group == g[3:0];
    end

    for (int q = 0; q < 3; q = q + 1) begin
      if (pick & queued_after_take == q[2:0])
        queue[q] <= pick_tag;
      else if (tag_take & q < 2)
        queue[q] <= queue[q + 1];
    end
  end

  // per-tag tables, where a link that points to its own tag ends the list
  reg [7:0] link [0:1][0:255];
  reg [255:0][2:0] cost0;
  reg [255:0][2:0] cost1;
  reg [255:0] done;

  wire release_tag = pass_done & (!pass_both | done[pass_tag]);

  // The free, done and cost tables are clocked in groups of 16 tags, each through a gate that
  // opens only in a cycle that can write the group (and in reset). Their bits are written one tag
  // at a time, below the eight flops for which synthesis adds a gate, and clocked in every cycle
  // they changed at under 0.4% of their edges on the workload (runs/power-1.rst).
  wire [15:0] state_clock;
  wire [15:0] cost_clock;

  for (genvar g = 0; g < 16; g = g + 1) begin : tag_group
    wire state_write = reset | pick & pick_group == g[3:0] | pass_done & pass_tag[7:4] == g[3:0];
    wire cost_write = update_valid & update_owner[7:4] == g[3:0];

    gcu_icg u_gate_state (
      .clk(clk),
      .enable(state_write),
      .test_enable(scan_en),
      .gated_clk(state_clock[g])
    );

    gcu_icg u_gate_cost (
      .clk(clk),
      .enable(cost_write),
      .test_enable(scan_en),
      .gated_clk(cost_clock[g])
    );

    always @(posedge state_clock[g]) begin
      for (int b = 0; b < 16; b = b + 1) begin
        if (reset) begin
          free[16 * g + b] <= 1'b1;
          done[16 * g + b] <= 1'b0;
        end else begin
          if (pick & pick_tag == 16 * g + b)
            free[16 * g + b] <= 1'b0;
          if (release_tag & pass_tag == 16 * g + b)
            free[16 * g + b] <= 1'b1;
          if (pass_done & pass_tag == 16 * g + b)
            done[16 * g + b] <= !release_tag;
        end
      end
    end

    always @(posedge cost_clock[g]) begin
      for (int b = 0; b < 16; b = b + 1) begin
        if (update_valid & update_owner == 16 * g + b) begin
          cost0[16 * g + b] <= update_cost0;
          cost1[16 * g + b] <= update_cost1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      queued <= 3'd0;
    else
      queued <= queued_after_take + {2'd0, pick};
  end

  // a new tag's rows and the tails it is appended to all take the new tag
  always @(posedge clk) begin
    if (update_valid) begin
      link[0][update_tag] <= update_tag;
      link[1][update_tag] <= update_tag;
      if (update_append[0])
        link[0][update_tail0] <= update_tag;
      if (update_append[1])
        link[1][update_tail1] <= update_tag;
    end
  end

  // lookups, with the update of the last commit forwarded
  wire [7:0] walk_tail = walk_half ? update_tail1 : update_tail0;
  wire walk_forward = update_valid & update_append[walk_half] & walk_tail == walk_tag;
  wire walk_fresh = update_valid & update_tag == walk_tag;
  wire [7:0] walk_link = link[walk_half][walk_tag];

  assign walk_next = walk_forward ? update_tag : walk_link;
  assign walk_more = walk_forward | !walk_fresh & walk_link != walk_tag;

  wire cost_forward = update_valid & update_owner == cost_tag;

  assign cost_value = cost_forward ? (cost_half ? update_cost1 : update_cost0) : (cost_half ? cost1[cost_tag] : cost0[cost_tag]);

endmodule
