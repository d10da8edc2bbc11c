module gcu_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l1_req_valid,
  input  logic [47:7]  l1_req_addr,
  input  logic [7:0]   l1_req_tag,
  output logic         l1_req_ready,
  output logic         l1_rsp_valid,
  output logic [7:0]   l1_rsp_tag,
  output logic         l1_rsp_half,
  output logic         l1_rsp_err,
  output logic [511:0] l1_rsp_data,
  input  logic         l1_rsp_ready
);
  import gcu_ref::*;

  typedef struct {
    logic [7:0] tag;
    longint unsigned line;
    bit half;
    longint due;
    bit released;
  } beat_t;

  // settings, written by the test
  int request_percent;
  int offer_percent;
  int latency_min;
  int latency_max;
  bit in_order;
  bit half1_first;
  bit hold;
  int half_only;
  int burst_cycles;
  int gap_cycles;
  longint unsigned prng;

  beat_t pending [$];
  beat_t shown;
  bit showing;
  longint cycle;
  logic request_ready;
  logic offer;

  assign l1_req_ready = request_ready & rst_n;
  assign l1_rsp_valid = offer & rst_n;

  initial begin
    request_percent = 100;
    offer_percent = 100;
    latency_min = 1;
    latency_max = 1;
    in_order = 1'b1;
    half1_first = 1'b0;
    hold = 1'b0;
    half_only = -1;
    burst_cycles = 0;
    gap_cycles = 0;
    prng = 64'd7;
    showing = 1'b0;
    cycle = 0;
    request_ready = 1'b0;
    offer = 1'b0;
    l1_rsp_tag = '0;
    l1_rsp_half = 1'b0;
    l1_rsp_err = 1'b0;
    l1_rsp_data = '0;
  end

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // half_only 0 or 1 holds every beat of the other half
  function automatic bit eligible(beat_t b);
    return b.due <= cycle && (!hold || b.released) && (half_only < 0 || b.half == half_only[0]);
  endfunction

  // the test frees one held beat, or all held beats of a line
  function automatic void release_beat(longint unsigned line, bit half, bit both);
    foreach (pending[k])
      if (pending[k].line == line && (both || pending[k].half == half))
        pending[k].released = 1'b1;
  endfunction

  function automatic int held_beats(longint unsigned line);
    int count;
    count = 0;
    foreach (pending[k])
      if (pending[k].line == line)
        count++;
    return count;
  endfunction

  function automatic void accept_request();
    beat_t first;
    beat_t second;
    bit swap;
    first.tag = l1_req_tag;
    first.line = {23'd0, l1_req_addr};
    first.released = 1'b0;
    second = first;
    swap = in_order ? half1_first : chance(50);
    first.half = swap;
    second.half = !swap;
    first.due = cycle + between(latency_min, latency_max) - 1;
    second.due = cycle + between(latency_min, latency_max) - 1;
    if (in_order && second.due <= first.due)
      second.due = first.due + 1;
    pending.push_back(first);
    pending.push_back(second);
  endfunction

  function automatic void pick();
    int choices [$];
    int k;
    logic [511:0] data;
    bit error;
    if (in_order) begin
      if (pending.size() > 0 && eligible(pending[0]))
        choices.push_back(0);
    end else begin
      foreach (pending[i])
        if (eligible(pending[i]))
          choices.push_back(i);
    end

    // no new beat in the gaps between bursts
    if (burst_cycles > 0 && cycle % (burst_cycles + gap_cycles) >= burst_cycles)
      choices.delete();
    if (choices.size() == 0 || !chance(offer_percent)) begin
      for (int b = 0; b < 16; b++)
        data[32 * b +: 32] = random32();
      l1_rsp_tag <= data[7:0];
      l1_rsp_half <= data[8];
      l1_rsp_err <= data[9];
      l1_rsp_data <= data;
      return;
    end
    k = choices[random32() % choices.size()];
    shown = pending[k];
    pending.delete(k);
    showing = 1'b1;
    error = l1_error(shown.line, shown.half);
    for (int b = 0; b < 64; b++)
      data[8 * b +: 8] = error ? random32() : l1_byte({shown.line[56:0], shown.half, 6'd0} + b);
    l1_rsp_tag <= shown.tag;
    l1_rsp_half <= shown.half;
    l1_rsp_err <= error;
    l1_rsp_data <= data;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      pending.delete();
      showing = 1'b0;
      offer <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      if (l1_req_valid && l1_req_ready)
        accept_request();
      if (showing && l1_rsp_ready)
        showing = 1'b0;
      if (!showing)
        pick();
      offer <= showing;
      request_ready <= chance(request_percent);
    end
  end

endmodule
