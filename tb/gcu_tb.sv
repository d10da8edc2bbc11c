`timescale 1ns/1ps

module gcu_tb;
  import gcu_ref::*;

  // outputs are checked at 0 from this sampled edge after rst_n falls
  localparam int QUIET_EDGE = 4;
  localparam int LATENCY_EDGES = 9;
  // admission sees a stall through a register, so the 8-cycle rule is checked only for beats
  // that also had no write stalled at this edge before their transfer. The edge between it and
  // the transfer may stall, since the admission bound keeps one edge for that stall.
  localparam int STALL_LEAD = 2;
  // edges that the write port may idle after a stall while a beat waits refused
  localparam int DRAIN_IDLE_EDGES = 2;
  localparam longint COUNT_LIMIT = 32768;
  localparam int COUNT_SLACK = 8;
  localparam int LIST_LOW = 32'h00100;
  localparam int LIST_HIGH = 32'h10000;
  localparam int TILE_LOW = 32'h10000;
  localparam longint RUN_CYCLES = 120000;

  typedef struct {
    int index_address;
    int row_count;
    longint unsigned src_base;
    int bar_addr;
    bit stride_default;
    int stride_select;
    longint unsigned stride;
    int width;
    int row_valid;
    int unsigned index_bound;
    int tile_base;
    int pitch;
    int swizzle_select;
  } fields_t;

  real period_ns;
  logic clk;
  logic rst_n;

  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_credit;
  logic         smem_rd_req_valid;
  logic [17:4]  smem_rd_req_addr;
  logic         smem_rd_req_ready;
  logic         smem_rd_rsp_valid;
  logic [127:0] smem_rd_rsp_data;
  logic         smem_wr_valid;
  logic [17:6]  smem_wr_addr;
  logic [511:0] smem_wr_data;
  logic [63:0]  smem_wr_be;
  logic         smem_wr_ready;
  logic         l1_req_valid;
  logic [47:7]  l1_req_addr;
  logic [7:0]   l1_req_tag;
  logic         l1_req_ready;
  logic         l1_rsp_valid;
  logic [7:0]   l1_rsp_tag;
  logic         l1_rsp_half;
  logic         l1_rsp_err;
  logic [511:0] l1_rsp_data;
  logic         l1_rsp_ready;
  logic         bar_valid;
  logic [17:3]  bar_addr;
  logic [15:0]  bar_bytes;
  logic         bar_err;
  logic         bar_ready;
  logic [31:0]  scan_out;

  logic send_valid;
  logic bar_accept;

  assign cmd_valid = send_valid & rst_n;
  assign bar_ready = bar_accept & rst_n;

  gcu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_credit        (cmd_credit),
    .smem_rd_req_valid (smem_rd_req_valid),
    .smem_rd_req_addr  (smem_rd_req_addr),
    .smem_rd_req_ready (smem_rd_req_ready),
    .smem_rd_rsp_valid (smem_rd_rsp_valid),
    .smem_rd_rsp_data  (smem_rd_rsp_data),
    .smem_wr_valid     (smem_wr_valid),
    .smem_wr_addr      (smem_wr_addr),
    .smem_wr_data      (smem_wr_data),
    .smem_wr_be        (smem_wr_be),
    .smem_wr_ready     (smem_wr_ready),
    .l1_req_valid      (l1_req_valid),
    .l1_req_addr       (l1_req_addr),
    .l1_req_tag        (l1_req_tag),
    .l1_req_ready      (l1_req_ready),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_tag        (l1_rsp_tag),
    .l1_rsp_half       (l1_rsp_half),
    .l1_rsp_err        (l1_rsp_err),
    .l1_rsp_data       (l1_rsp_data),
    .l1_rsp_ready      (l1_rsp_ready),
    .bar_valid         (bar_valid),
    .bar_addr          (bar_addr),
    .bar_bytes         (bar_bytes),
    .bar_err           (bar_err),
    .bar_ready         (bar_ready),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          (scan_out)
  );

  gcu_tb_l1 u_l1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l1_req_valid (l1_req_valid),
    .l1_req_addr  (l1_req_addr),
    .l1_req_tag   (l1_req_tag),
    .l1_req_ready (l1_req_ready),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_tag   (l1_rsp_tag),
    .l1_rsp_half  (l1_rsp_half),
    .l1_rsp_err   (l1_rsp_err),
    .l1_rsp_data  (l1_rsp_data),
    .l1_rsp_ready (l1_rsp_ready)
  );

  gcu_tb_smem u_smem (
    .clk               (clk),
    .rst_n             (rst_n),
    .smem_rd_req_valid (smem_rd_req_valid),
    .smem_rd_req_addr  (smem_rd_req_addr),
    .smem_rd_req_ready (smem_rd_req_ready),
    .smem_rd_rsp_valid (smem_rd_rsp_valid),
    .smem_rd_rsp_data  (smem_rd_rsp_data),
    .smem_wr_valid     (smem_wr_valid),
    .smem_wr_ready     (smem_wr_ready)
  );

  gcu_model model;
  gcu_model planner;
  int window_lines;
  longint unsigned prng;
  string test_name;
  string then_name;
  int failures;
  bit corrupt;

  // command sender
  bit [127:0] flit_queue [$];
  int send_percent;
  int credits;
  int credit_run;
  longint flits_sent;
  longint last_flit_edge;
  longint reset_flit_edge;

  // barrier port
  int bar_percent;
  bit bar_hold_low;

  // reset tracking
  longint cycle;
  int low_edges;
  int high_edges;
  bit quiet;
  bit live;
  bit late_credit_reported;
  longint first_credit_edge;

  // shared-memory image and barrier counts
  byte unsigned memory [SMEM_BYTES];
  byte unsigned write_count [SMEM_BYTES];
  longint bar_written [int];
  longint bar_posted [int];
  int bar_posts [int];
  int bar_err_posts [int];
  longint bar_done_edge [int];
  longint over_since [int];
  int error_beats;
  int zero_posts;
  longint latency_checks;
  longint kept_edge_checks;
  bit described [int];
  longint writes_done;
  int row_bytes [longint];
  longint row_done [longint];
  // running counts of stalled edges and of edges with smem_wr_ready at 0
  int stalls [$];
  int ready_lows [$];
  // beats seen by the 8-cycle check by edge, 1 once held to the rule
  bit beat_held [longint];
  longint prefix_base;

  // l1 requests and beats
  bit tag_busy [256];
  bit [1:0] tag_halves [256];
  longint unsigned tag_line [256];
  int busy_tags;
  int line_requests [longint unsigned];
  int phase_requests [longint unsigned];
  longint beat_times [longint unsigned][$];
  longint beats_accepted;
  longint beats_offered;
  longint requests_sent;
  longint last_beat_edge;
  longint last_request_edge;

  // index reads
  int reads_outstanding;

  // admission of aligned traffic against the decision table
  gcu_admission admission;
  bit check_admission;
  bit admission_known;
  bit admission_next;
  bit [1:0] beats_seen;
  bit stall_seen;
  longint admission_refusals;

  // zero beats in the L1's gaps
  bit check_gaps;
  bit [1:0] l1_shown;
  int gap_refusals;

  // handshakes waiting for ready
  bit hold_read;
  logic [17:4] held_read_addr;
  bit hold_write;
  logic [587:0] held_write;
  bit hold_request;
  logic [48:0] held_request;
  bit hold_post;
  logic [31:0] held_post;

  // allocation of index lists and tiles
  int list_next;
  int tile_next;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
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

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL at edge %0d: %s", cycle, message);
  endfunction

  // the netlists that the bench also runs on keep no parameters, so the
  // window depth is read from the default of the top's parameter
  function automatic int design_window_lines();
    int file;
    string text;
    int value;
    file = $fopen("rtl/gcu.v", "r");
    if (file == 0)
      return 0;
    while ($fgets(text, file) > 0)
      if ($sscanf(text, " parameter WINDOW_LINES = %d", value) == 1) begin
        $fclose(file);
        return value;
      end
    $fclose(file);
    return 0;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in %s", failures, test_name);
    $finish;
  endfunction

  function automatic void ensure_bar(int bar);
    if (!bar_written.exists(bar)) begin
      bar_written[bar] = 0;
      bar_posted[bar] = 0;
      bar_posts[bar] = 0;
      bar_err_posts[bar] = 0;
    end
  endfunction

  function automatic void clear_scoreboard();
    model.reset();
    planner.reset();
    for (int a = 0; a < SMEM_BYTES; a++) begin
      memory[a] = 8'd0;
      write_count[a] = 8'd0;
    end
    bar_written.delete();
    bar_posted.delete();
    bar_posts.delete();
    bar_err_posts.delete();
    bar_done_edge.delete();
    over_since.delete();
    error_beats = 0;
    zero_posts = 0;
    row_bytes.delete();
    row_done.delete();
    described.delete();
    stalls.delete();
    ready_lows.delete();
    beat_held.delete();
    prefix_base = cycle;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_halves[t] = 2'b00;
      tag_line[t] = 0;
    end
    busy_tags = 0;
    line_requests.delete();
    phase_requests.delete();
    beat_times.delete();
    reads_outstanding = 0;
    hold_read = 1'b0;
    hold_write = 1'b0;
    hold_request = 1'b0;
    hold_post = 1'b0;
    flit_queue.delete();
    credits = 0;
    credit_run = 32;
    reset_flit_edge = -1;
    list_next = LIST_LOW;
    tile_next = TILE_LOW;
  endfunction

  // edges from first to last at which a write stalled (smem_wr_valid 1, smem_wr_ready 0), or with
  // ready_level those with smem_wr_ready at 0 alone. An edge before the last reset counts as one.
  function automatic int stall_edges(longint first, longint last, bit ready_level = 1'b0);
    longint low;
    longint high;
    low = first - prefix_base;
    high = last - prefix_base;
    if (low < 0)
      return 1;
    if (high >= stalls.size())
      high = stalls.size() - 1;
    if (ready_level)
      return ready_lows[high] - (low > 0 ? ready_lows[low - 1] : 0);
    return stalls[high] - (low > 0 ? stalls[low - 1] : 0);
  endfunction

  // a write at this edge carries bytes of a beat of this line half accepted after `after`
  function automatic void check_latency(longint unsigned key, longint after);
    bit candidate;
    bit met;
    bit bound;
    bit kept;
    longint latest;
    candidate = 1'b0;
    met = 1'b0;
    bound = 1'b0;
    kept = 1'b0;
    latest = 0;
    if (!beat_times.exists(key))
      return;
    foreach (beat_times[key][i]) begin
      if (beat_times[key][i] < after)
        continue;
      candidate = 1'b1;
      latest = beat_times[key][i];
      if (stall_edges(beat_times[key][i] - STALL_LEAD, beat_times[key][i] - STALL_LEAD) != 0
          || stall_edges(beat_times[key][i], beat_times[key][i] + LATENCY_EDGES) != 0) begin
        met = 1'b1;
        if (!beat_held.exists(beat_times[key][i]))
          beat_held[beat_times[key][i]] = 1'b0;
        continue;
      end
      beat_held[beat_times[key][i]] = 1'b1;
      if (cycle <= beat_times[key][i] + LATENCY_EDGES) begin
        met = 1'b1;
        bound = 1'b1;
        if (stall_edges(beat_times[key][i] - 1, beat_times[key][i] - 1) != 0)
          kept = 1'b1;
      end
    end
    if (bound)
      latency_checks++;
    if (bound && kept)
      kept_edge_checks++;
    if (candidate && !met)
      fail($sformatf("8-cycle rule: write to word %h carries line %h half %0d, whose beat was accepted at edge %0d with no write stalled two edges before it or from it on",
                     smem_wr_addr, key >> 1, key[0], latest));
  endfunction

  function automatic void describe(gcu_descriptor d);
    if (described.exists(d.number))
      return;
    described[d.number] = 1'b1;
    $display("  descriptor %0d: index_addr %h rows %0d src %h stride %h width %0d row_valid %0d bound %0d tile %h pitch %0d swizzle %0d coalesce %0d report %0d bar %h",
             d.number, d.index_address, d.row_count, d.src_base, d.stride, d.width, d.row_valid, d.index_bound,
             d.tile_base, d.pitch, d.swizzle_mode, d.coalesce, d.error_report, d.bar_addr);
    for (int r = 0; r < d.row_count && r < 8; r++)
      $display("    row %0d index %h source %h destination %h", r, d.index[r], model.src_address(d, r, 0),
               model.dest_address(d, r, 0));
  endfunction

  function automatic void track_count(int bar);
    if (!model.bar_descriptors.exists(bar) || model.bar_descriptors[bar] != 1)
      return;
    if (bar_written[bar] - bar_posted[bar] >= COUNT_LIMIT) begin
      if (!over_since.exists(bar))
        over_since[bar] = cycle;
    end else if (over_since.exists(bar)) begin
      over_since.delete(bar);
    end
  endfunction

  function automatic void record_write();
    int base;
    int a;
    int bar;
    byte unsigned value;
    gcu_descriptor d;
    longint unsigned keys [$];
    longint after [$];
    longint unsigned key;
    longint row;
    int touched [$];
    bit known;
    base = 64 * int'(smem_wr_addr);
    for (int k = 0; k < 64; k++) begin
      if (!smem_wr_be[k])
        continue;
      a = base + k;
      value = smem_wr_data[8 * k +: 8];
      memory[a] = value;
      if (write_count[a] != 8'hff)
        write_count[a]++;
      if (write_count[a] == 8'd2)
        fail($sformatf("byte %h written twice", a));
      if (!model.written[a]) begin
        fail($sformatf("write to byte %h, which no descriptor copies to", a));
        continue;
      end
      d = model.descriptors[model.owner[a]];
      if (value != model.image[a]) begin
        fail($sformatf("byte %h is %h, expected %h (descriptor %0d row %0d byte %0d)", a, value,
                       model.image[a], d.number, model.place[a] >> 10, model.place[a] & 1023));
        describe(d);
      end
      bar = d.bar_addr;
      bar_written[bar]++;
      known = 1'b0;
      foreach (touched[t])
        if (touched[t] == bar)
          known = 1'b1;
      if (!known)
        touched.push_back(bar);
      row = 4096 * longint'(d.number) + (model.place[a] >> 10);
      row_bytes[row] = row_bytes.exists(row) ? row_bytes[row] + 1 : 1;
      if (row_bytes[row] == d.width)
        row_done[row] = cycle;
      key = model.source_half(a);
      if (key == NO_SOURCE)
        continue;
      known = 1'b0;
      foreach (keys[i])
        if (keys[i] == key) begin
          known = 1'b1;
          if (d.sent < after[i])
            after[i] = d.sent;
        end
      if (!known) begin
        keys.push_back(key);
        after.push_back(d.sent);
      end
    end
    foreach (keys[i])
      check_latency(keys[i], after[i]);
    foreach (touched[t])
      track_count(touched[t]);
    writes_done++;
  endfunction

  function automatic void record_request();
    int tag;
    longint unsigned line;
    tag = l1_req_tag;
    line = {23'd0, l1_req_addr};
    if (tag_busy[tag])
      fail($sformatf("tag %0d reused for line %h before both beats of line %h were taken", tag, line, tag_line[tag]));
    else
      busy_tags++;
    tag_busy[tag] = 1'b1;
    tag_halves[tag] = 2'b00;
    tag_line[tag] = line;
    line_requests[line] = line_requests.exists(line) ? line_requests[line] + 1 : 1;
    phase_requests[line] = phase_requests.exists(line) ? phase_requests[line] + 1 : 1;
    requests_sent++;
    last_request_edge = cycle;
    if (!model.line_segments.exists(line))
      fail($sformatf("request for line %h, which no in-bounds row reads", line));
    else if (line_requests[line] > model.line_segments[line])
      fail($sformatf("line %h requested %0d times for %0d row segments", line, line_requests[line],
                     model.line_segments[line]));
  endfunction

  function automatic void record_beat();
    int tag;
    bit half;
    longint unsigned key;
    tag = l1_rsp_tag;
    half = l1_rsp_half;
    if (!tag_busy[tag] || tag_halves[tag][half])
      fail($sformatf("beat of tag %0d half %0d accepted without its request", tag, half));
    tag_halves[tag][half] = 1'b1;
    if (tag_halves[tag] == 2'b11 && tag_busy[tag]) begin
      tag_busy[tag] = 1'b0;
      busy_tags--;
    end
    key = {tag_line[tag][62:0], half};
    beat_times[key].push_back(cycle);
    beats_accepted++;
    last_beat_edge = cycle;
    if (l1_rsp_err)
      error_beats++;
    foreach (over_since[bar])
      if (cycle - over_since[bar] >= COUNT_SLACK)
        fail($sformatf("beat accepted while barrier %h has held %0d unposted bytes since edge %0d", bar,
                       bar_written[bar] - bar_posted[bar], over_since[bar]));
  endfunction

  function automatic void record_post();
    int bar;
    bar = bar_addr;
    if (!model.bar_total.exists(bar))
      fail($sformatf("post of %0d bytes to barrier %h, which no descriptor uses", bar_bytes, bar));
    ensure_bar(bar);
    bar_posted[bar] += bar_bytes;
    bar_posts[bar]++;
    if (bar_bytes == 16'd0)
      zero_posts++;
    if (bar_posted[bar] > bar_written[bar])
      fail($sformatf("barrier %h posted %0d bytes, but only %0d were written", bar, bar_posted[bar], bar_written[bar]));
    if (model.bar_total.exists(bar) && bar_posted[bar] >= model.bar_total[bar] && !bar_done_edge.exists(bar))
      bar_done_edge[bar] = cycle;
    if (bar_err) begin
      bar_err_posts[bar]++;
      if (error_beats == 0)
        fail($sformatf("bar_err on barrier %h before any beat with l1_rsp_err", bar));
      else if (!model.bar_err_may.exists(bar) || !model.bar_err_may[bar])
        fail($sformatf("bar_err on barrier %h, whose descriptors read no failed half with error reporting on", bar));
    end
    track_count(bar);
  endfunction

  function automatic void check_quiet();
    if (cmd_credit) begin
      quiet = 1'b0;
      live = 1'b1;
      first_credit_edge = cycle;
      credit_run = 0;
      stalls.delete();
      ready_lows.delete();
      prefix_base = cycle;
      if (!rst_n || high_edges < 4 || high_edges > 5)
        fail($sformatf("first credit at edge %0d after rst_n rose, expected the cycle after the unit leaves reset", high_edges));
      return;
    end
    if (smem_rd_req_valid || smem_wr_valid || l1_req_valid || l1_rsp_ready || bar_valid)
      fail($sformatf("output active in reset: smem_rd_req_valid %b smem_wr_valid %b l1_req_valid %b l1_rsp_ready %b bar_valid %b",
                     smem_rd_req_valid, smem_wr_valid, l1_req_valid, l1_rsp_ready, bar_valid));
    if (rst_n && high_edges > 6 && !late_credit_reported) begin
      late_credit_reported = 1'b1;
      fail("no credit returned 6 edges after reset was released");
    end
  endfunction

  function automatic void monitor();

    // command credits
    if (cmd_credit) begin
      credits++;
      if (credits > 32)
        fail($sformatf("%0d credits outstanding", credits));
      if (credit_run < 32)
        credit_run++;
    end else if (credit_run < 32) begin
      fail($sformatf("credit %0d of the 32 after reset did not follow in the next cycle", credit_run + 1));
      credit_run = 32;
    end

    // index reads
    if (hold_read && (!smem_rd_req_valid || smem_rd_req_addr != held_read_addr))
      fail("smem_rd_req changed before it was accepted");
    hold_read = smem_rd_req_valid && !smem_rd_req_ready;
    held_read_addr = smem_rd_req_addr;
    if (smem_rd_req_valid && smem_rd_req_ready)
      reads_outstanding++;
    if (smem_rd_rsp_valid)
      reads_outstanding--;
    if (reads_outstanding > 4)
      fail($sformatf("%0d index reads outstanding", reads_outstanding));

    // shared-memory writes
    stalls.push_back((stalls.size() > 0 ? stalls[$] : 0) + int'(smem_wr_valid && !smem_wr_ready));
    ready_lows.push_back((ready_lows.size() > 0 ? ready_lows[$] : 0) + int'(!smem_wr_ready));
    if (hold_write && (!smem_wr_valid || {smem_wr_addr, smem_wr_data, smem_wr_be} != held_write))
      fail("smem_wr changed before it was accepted");
    hold_write = smem_wr_valid && !smem_wr_ready;
    held_write = {smem_wr_addr, smem_wr_data, smem_wr_be};
    if (smem_wr_valid && smem_wr_ready)
      record_write();

    // l1 requests
    if (hold_request && (!l1_req_valid || {l1_req_addr, l1_req_tag} != held_request))
      fail("l1_req changed before it was accepted");
    hold_request = l1_req_valid && !l1_req_ready;
    held_request = {l1_req_addr, l1_req_tag};
    if (l1_req_valid && l1_req_ready)
      record_request();

    // l1 responses
    if (l1_rsp_valid)
      beats_offered++;

    // a beat is refused only for a zero beat, planned when the L1 showed no beat two edges before
    if (check_gaps && l1_rsp_valid && !l1_rsp_ready) begin
      if (l1_shown[1])
        fail("beat refused in a burst, with no gap before it for a zero beat");
      else
        gap_refusals++;
    end
    l1_shown = {l1_shown[0], l1_rsp_valid};
    if (l1_rsp_valid && l1_rsp_ready)
      record_beat();

    // the decision registered at this edge, from what the ports showed before it
    if (check_admission) begin
      if (admission_known && l1_rsp_ready != admission_next)
        fail($sformatf("admission: l1_rsp_ready %b, the decision table gives %b (bound %0d, undecided beats %0d)",
                       l1_rsp_ready, admission_next, admission.bound, admission.undecided));
      admission_next = admission.decide(beats_seen[1], beats_seen[0], l1_rsp_ready, stall_seen);
      admission_known = 1'b1;
      if (!admission_next)
        admission_refusals++;
    end
    beats_seen = {beats_seen[0], l1_rsp_valid && l1_rsp_ready};
    stall_seen = smem_wr_valid && !smem_wr_ready;

    // barrier posts
    if (hold_post && (!bar_valid || {bar_addr, bar_bytes, bar_err} != held_post))
      fail("bar post changed before it was accepted");
    hold_post = bar_valid && !bar_ready;
    held_post = {bar_addr, bar_bytes, bar_err};
    if (bar_valid && bar_ready)
      record_post();
  endfunction

  function automatic void drive();
    bit [127:0] data;
    gcu_descriptor d;
    int spoiled;
    if (!rst_n) begin
      send_valid <= 1'b0;
      bar_accept <= 1'b0;
      return;
    end
    if (live && credits > 0 && flit_queue.size() > 0 && chance(send_percent)) begin
      data = flit_queue.pop_front();
      send_valid <= 1'b1;
      cmd_data <= data;
      credits--;
      flits_sent++;
      if (reset_flit_edge < 0)
        reset_flit_edge = cycle;
      last_flit_edge = cycle;
      d = model.flit(data);
      if (d != null) begin
        d.sent = cycle;
        model.add(d);
        ensure_bar(d.bar_addr);
        if (model.collisions != 0) begin
          fail("bench stimulus: two descriptors copy to the same bytes");
          model.collisions = 0;
        end
        if (corrupt && d.row_count > 0) begin
          spoiled = model.dest_address(d, 0, 0);
          model.image[spoiled] ^= 8'h01;
          corrupt = 1'b0;
        end
      end
    end else begin
      send_valid <= 1'b0;
      cmd_data <= {random32(), random32(), random32(), random32()};
    end
    bar_accept <= !bar_hold_low && chance(bar_percent);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1) begin
        live = 1'b0;
        quiet = 1'b0;
        clear_scoreboard();
      end
      if (low_edges >= QUIET_EDGE)
        quiet = 1'b1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (quiet)
      check_quiet();
    if (live)
      monitor();
    drive();
    if (cycle >= RUN_CYCLES) begin
      fail("watchdog: run limit reached");
      finish_run();
    end
  end

  // stimulus

  function automatic bit [127:0] reserved(bit [127:0] flit);
    if (chance(30))
      flit[127:92] = {random32(), random32()};
    return flit;
  endfunction

  function automatic bit [127:0] desc0_flit(fields_t f);
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd1;
    x[17:4] = f.index_address >> 4;
    x[29:18] = f.row_count;
    x[73:30] = f.src_base >> 4;
    x[88:74] = f.bar_addr;
    x[90:89] = f.stride_select;
    x[91] = f.stride_default;
    return reserved(x);
  endfunction

  function automatic bit [127:0] desc1_flit(fields_t f);
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd2;
    x[31:4] = f.stride >> 4;
    x[37:32] = f.width;
    x[48:38] = f.row_valid;
    x[68:49] = f.index_bound;
    x[82:69] = f.tile_base >> 4;
    x[89:83] = f.pitch >> 4;
    x[91:90] = f.swizzle_select;
    return reserved(x);
  endfunction

  function automatic bit [127:0] stride_flit(int select, longint unsigned stride);
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd3;
    x[5:4] = 2'd0;
    x[7:6] = select;
    x[35:8] = stride >> 4;
    return reserved(x);
  endfunction

  function automatic bit [127:0] swizzle_flit(int m0, int m1, int m2, int m3);
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd3;
    x[5:4] = 2'd1;
    x[7:6] = m0;
    x[9:8] = m1;
    x[11:10] = m2;
    x[13:12] = m3;
    return reserved(x);
  endfunction

  function automatic bit [127:0] enable_flit(bit coalesce, bit report);
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd3;
    x[5:4] = 2'd2;
    x[6] = coalesce;
    x[7] = report;
    return reserved(x);
  endfunction

  function automatic void push(bit [127:0] flit);
    void'(planner.flit(flit));
    flit_queue.push_back(flit);
  endfunction

  function automatic void send(fields_t f);
    push(desc0_flit(f));
    push(desc1_flit(f));
  endfunction

  function automatic int bytes_of(int width);
    return width == 0 ? 1024 : 16 * width;
  endfunction

  function automatic int place_list(int unsigned values [$]);
    int address;
    address = list_next;
    list_next += 16 * ((values.size() + 3) / 4) + 16;
    if (list_next > LIST_HIGH)
      $fatal(1, "bench index-list space exhausted");
    foreach (values[k])
      index_store[(address >> 2) + k] = values[k];
    return address;
  endfunction

  // tile starting `offset` bytes into a 128-byte group, -1 when the tile space is used up
  function automatic int place_tile(int offset, int rows, int pitch, int bytes);
    int span;
    int base;
    span = rows == 0 ? 0 : offset + (rows - 1) * pitch + bytes;
    span = 128 * ((span + 127) / 128);
    if (tile_next + span > SMEM_BYTES)
      return -1;
    base = tile_next;
    tile_next += span + 128;
    return base + offset;
  endfunction

  function automatic fields_t plain(int rows, int width, longint unsigned stride);
    fields_t f;
    f.index_address = 0;
    f.row_count = rows;
    f.src_base = {random32(), random32()} & 64'h0000_00ff_ffff_ff80;
    f.bar_addr = between(1, 32767);
    f.stride_default = 1'b0;
    f.stride_select = 0;
    f.stride = stride;
    f.width = width;
    f.row_valid = 2047;
    f.index_bound = 20'hfffff;
    f.tile_base = 0;
    f.pitch = bytes_of(width);
    f.swizzle_select = 0;
    return f;
  endfunction

  // descriptor on its own tile with its own index list
  function automatic bit place(ref fields_t f, input int unsigned values [$], input int offset);
    int tile;
    tile = place_tile(offset, f.row_count, f.pitch, bytes_of(f.width));
    if (tile < 0)
      return 1'b0;
    f.tile_base = tile;
    f.index_address = place_list(values);
    return 1'b1;
  endfunction

  function automatic bit self_collides(fields_t f);
    gcu_descriptor d;
    d = planner.decode(desc0_flit(f), desc1_flit(f));
    return planner.collides(d);
  endfunction

  function automatic void count_list(int rows, int first, int step, output int unsigned values [$]);
    values.delete();
    for (int r = 0; r < rows; r++)
      values.push_back(first + step * r);
  endfunction

  function automatic void distinct_list(int rows, int unsigned limit, output int unsigned values [$]);
    bit used [int unsigned];
    int unsigned v;
    values.delete();
    while (values.size() < rows) begin
      v = random32() % limit;
      if (!used.exists(v)) begin
        used[v] = 1'b1;
        values.push_back(v);
      end
    end
  endfunction

  function automatic bit random_descriptor(int max_bytes);
    fields_t f;
    int unsigned values [$];
    int bytes;
    int offset;
    int unsigned spread;
    f = plain(0, 1, 16);
    case (between(0, 9))
      0: f.width = 0;
      1, 2: f.width = between(9, 24);
      default: f.width = between(1, 8);
    endcase
    bytes = bytes_of(f.width);
    f.row_count = chance(5) ? 0 : between(1, (max_bytes / bytes > 48) ? 48 : (max_bytes / bytes) + 1);
    f.pitch = chance(30) ? 128 * ((bytes + 127) / 128) : bytes + 16 * between(0, 3);
    if (f.pitch > 2032)
      f.pitch = bytes;
    case (between(0, 3))
      0: f.stride = 16 * longint'(between(1, 16));
      1: f.stride = bytes;
      2: f.stride = {32'd0, random32() & 32'hffff_fff0};
      default: f.stride = 128 * longint'(between(1, 8));
    endcase
    if (chance(25)) begin
      f.stride_default = 1'b1;
      f.stride_select = between(0, 3);
    end
    if (chance(10))
      f.src_base = 64'h0000_ffff_ffff_ff00 - 16 * longint'(between(0, 64));
    else
      f.src_base = {random32(), random32()} & 64'h0000_ffff_ffff_fff0;
    spread = chance(50) ? 4 * f.row_count + 1 : (chance(50) ? 32'd4096 : 32'hffff_ffff);
    for (int r = 0; r < f.row_count; r++)
      values.push_back(random32() % spread);
    if (chance(30))
      f.index_bound = spread == 32'hffff_ffff ? 20'hfffff : between(0, spread);
    if (chance(25))
      f.row_valid = between(0, bytes + 32);
    f.swizzle_select = between(0, 3);
    f.bar_addr = 16 * between(1, 12);
    offset = 16 * between(0, 7);
    f.tile_base = offset;
    for (int attempt = 0; attempt < 4 && self_collides(f); attempt++)
      f.swizzle_select = (f.swizzle_select + 1) % 4;
    if (self_collides(f))
      f.pitch = 128 * ((bytes + 127) / 128);
    if (f.pitch > 2032 || self_collides(f))
      return 1'b1;
    if (!place(f, values, offset))
      return 1'b0;
    send(f);
    return 1'b1;
  endfunction

  function automatic bit [127:0] unknown_flit(int kind);
    bit [127:0] x;
    x = {random32(), random32(), random32(), random32()};
    x[3:0] = kind;
    return x;
  endfunction

  function automatic bit [127:0] dropped_config_flit();
    bit [127:0] x;
    x = '0;
    x[3:0] = 4'd3;
    x[5:4] = 2'd3;
    x[35:6] = random32();
    return reserved(x);
  endfunction

  function automatic void random_config();
    case (between(0, 3))
      0: push(stride_flit(between(0, 3), chance(50) ? 16 * longint'(between(0, 64)) : {32'd0, random32() & 32'hffff_fff0}));
      1: push(swizzle_flit(between(0, 3), between(0, 3), between(0, 3), between(0, 3)));
      2: push(enable_flit(chance(75), chance(75)));
      default: push(dropped_config_flit());
    endcase
  endfunction

  // port settings

  function automatic void calm();
    u_l1.request_percent = 100;
    u_l1.offer_percent = 100;
    u_l1.latency_min = 4;
    u_l1.latency_max = 4;
    u_l1.in_order = 1'b1;
    u_l1.half1_first = 1'b0;
    u_l1.hold = 1'b0;
    u_l1.half_only = -1;
    u_l1.burst_cycles = 0;
    u_l1.gap_cycles = 0;
    u_smem.read_ready_percent = 100;
    u_smem.read_latency_min = 2;
    u_smem.read_latency_max = 2;
    u_smem.write_ready_percent = 100;
    u_smem.write_burst_max = 1;
    u_smem.write_low_cycles = 0;
    u_smem.write_hold_low = 1'b0;
    bar_percent = 100;
    bar_hold_low = 1'b0;
    send_percent = 100;
  endfunction

  function automatic void rough();
    u_l1.request_percent = between(40, 100);
    u_l1.offer_percent = between(50, 100);
    u_l1.latency_min = between(1, 4);
    u_l1.latency_max = between(5, 40);
    u_l1.in_order = chance(20);
    u_l1.half1_first = chance(50);
    u_l1.hold = 1'b0;
    u_l1.half_only = -1;
    u_l1.burst_cycles = 0;
    u_l1.gap_cycles = 0;
    u_smem.read_ready_percent = between(40, 100);
    u_smem.read_latency_min = between(1, 3);
    u_smem.read_latency_max = between(3, 12);
    u_smem.write_ready_percent = between(70, 100);
    u_smem.write_burst_max = between(1, 24);
    u_smem.write_low_cycles = 0;
    u_smem.write_hold_low = 1'b0;
    bar_percent = between(30, 100);
    bar_hold_low = 1'b0;
    send_percent = between(30, 100);
  endfunction

  // waiting

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit idle();
    if (!live || flit_queue.size() > 0 || cmd_valid)
      return 1'b0;
    if (busy_tags != 0 || reads_outstanding != 0 || u_l1.pending.size() > 0 || u_l1.showing)
      return 1'b0;
    if (smem_wr_valid || bar_valid || l1_req_valid || smem_rd_req_valid)
      return 1'b0;
    foreach (model.bar_total[bar])
      if (bar_posted[bar] < model.bar_total[bar])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_hang(string what);
    fail($sformatf("%s: no completion (credits %0d, busy tags %0d, beats waiting %0d, index reads %0d, flits queued %0d)",
                   what, credits, busy_tags, u_l1.pending.size(), reads_outstanding, flit_queue.size()));
    foreach (model.bar_total[bar])
      if (bar_posted[bar] != model.bar_total[bar])
        $display("  barrier %h: %0d of %0d bytes posted, %0d written", bar, bar_posted[bar], model.bar_total[bar],
                 bar_written[bar]);
  endfunction

  task automatic wait_idle(int limit, string what);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < 16) begin
      @(negedge clk);
      waited++;
      still = idle() ? still + 1 : 0;
      if (waited > limit) begin
        report_hang(what);
        finish_run();
      end
    end
  endtask

  // all flits sent and no l1 request for `gap` cycles
  task automatic wait_requests(int gap, int limit, string what);
    int waited;
    waited = 0;
    while (flit_queue.size() > 0 || cmd_valid || cycle - last_request_edge < gap || cycle - last_flit_edge < gap
           || reads_outstanding > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_hang(what);
        finish_run();
      end
    end
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credits != 32 && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (credits != 32)
      fail($sformatf("%0d credits held by the sender at the end, expected 32", credits));
  endtask

  function automatic void phase_begin();
    model.phase_begin();
    phase_requests.delete();
  endfunction

  function automatic void check_phase_requests(string what);
    foreach (model.line_requests[line]) begin
      if (!phase_requests.exists(line))
        fail($sformatf("%s: line %h not requested, expected %0d requests", what, line, model.line_requests[line]));
      else if (phase_requests[line] != model.line_requests[line])
        fail($sformatf("%s: line %h requested %0d times, expected %0d", what, line, phase_requests[line],
                       model.line_requests[line]));
      else
        $display("  %s: line %h requested %0d times", what, line, phase_requests[line]);
    end
    foreach (phase_requests[line])
      if (!model.line_requests.exists(line))
        fail($sformatf("%s: line %h requested %0d times, expected none", what, line, phase_requests[line]));
  endfunction

  // descriptors of one phase reach the window before the first beat
  task automatic merge_phase(string what);
    wait_requests(64, 4000, what);
    check_phase_requests(what);
    u_l1.hold = 1'b0;
    wait_idle(4000, what);
  endtask

  task automatic check_all(string what);
    int missing;
    int written;
    wait_credits();
    missing = 0;
    written = 0;
    for (int a = 0; a < SMEM_BYTES; a++) begin
      if (!model.written[a])
        continue;
      written++;
      if (write_count[a] == 0) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("%s: byte %h never written (descriptor %0d row %0d byte %0d)", what, a,
                         model.owner[a], model.place[a] >> 10, model.place[a] & 1023));
      end
    end
    if (missing > 5)
      fail($sformatf("%s: %0d bytes never written", what, missing));
    foreach (model.bar_total[bar]) begin
      if (bar_posted[bar] != model.bar_total[bar])
        fail($sformatf("%s: barrier %h posted %0d bytes, expected %0d", what, bar, bar_posted[bar], model.bar_total[bar]));
      if (model.bar_total[bar] == 0 && bar_posts[bar] != 0)
        fail($sformatf("%s: barrier %h of empty descriptors got %0d posts", what, bar, bar_posts[bar]));
      if (model.bar_err_must[bar] && bar_err_posts[bar] == 0)
        fail($sformatf("%s: barrier %h read a failed half but no post had bar_err", what, bar));
    end
    if (busy_tags != 0)
      fail($sformatf("%s: %0d tags still busy", what, busy_tags));
    $display("%s: %0d descriptors, %0d bytes, %0d writes, %0d line requests, %0d beats, %0d barriers checked",
             what, model.descriptors.size(), written, writes_done, requests_sent, beats_accepted, model.bar_total.size());
    $display("%s: %0d line halves of writes held to the 8-cycle rule, %0d of them with a write stalled at the edge before the beat",
             what, latency_checks, kept_edge_checks);
    if (zero_posts != 0)
      $display("  note: %0d posts carried 0 bytes", zero_posts);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cycles(10);
    #(period_ns * real'(between(5, 45)) / 100.0);
    rst_n = 1'b1;
    while (!live) begin
      @(negedge clk);
      if (cycle > 100) begin
        fail("no credit after power-up reset");
        finish_run();
      end
    end
  endtask

  // aligned traffic after the cases before it, which must take one beat a cycle
  task automatic check_rate(string what);
    fields_t f;
    int unsigned values [$];
    longint accepted;
    longint offered;
    calm();
    u_l1.latency_min = 8;
    u_l1.latency_max = 8;
    distinct_list(64, 1000000, values);
    f = plain(64, 8, 128);
    void'(place(f, values, 0));
    send(f);
    accepted = beats_accepted;
    while (beats_accepted - accepted < 16) begin
      @(negedge clk);
      if (cycle > RUN_CYCLES - 1000) begin
        report_hang(what);
        finish_run();
      end
    end
    accepted = beats_accepted;
    offered = beats_offered;
    cycles(64);
    accepted = beats_accepted - accepted;
    offered = beats_offered - offered;
    $display("%s: %0d beats accepted, %0d offered in 64 cycles of aligned traffic", what, accepted, offered);
    if (offered != 64 || accepted != 64)
      fail($sformatf("%s: %0d beats accepted and %0d offered in 64 cycles of aligned traffic, expected one a cycle",
                     what, accepted, offered));
    wait_idle(4000, what);
  endtask

  // 16-byte rows into 64-byte words, each line's segments `lines` rows apart
  function automatic void turn_list(int lines, int chunks [$], output int unsigned values [$]);
    values.delete();
    foreach (chunks[p])
      for (int k = 0; k < lines; k++)
        values.push_back(8 * k + chunks[p]);
  endfunction

  // runs

  task automatic test_workload();
    fields_t f;
    int unsigned values [$];
    longint first;
    longint last;
    longint done;
    real per_group;
    calm();
    distinct_list(256, 1000000, values);
    f = plain(256, 8, 128);
    void'(place(f, values, 0));
    send(f);
    wait_idle(6000, "workload");
    for (int g = 0; g < 64; g++) begin
      done = 0;
      for (int r = 4 * g; r < 4 * g + 4; r++)
        if (row_done.exists(r) && row_done[r] > done)
          done = row_done[r];
      if (g == 8)
        first = done;
      if (g == 56)
        last = done;
    end
    per_group = real'(last - first) / 48.0;
    $display("workload: group 8 written at edge %0d, group 56 at edge %0d", first, last);
    $display("FIGURE gather4_cycles %.1f", per_group);
    if (per_group > 8.0)
      fail($sformatf("workload: %.1f cycles per group of four aligned rows, expected 8", per_group));
    $display("FIGURE workload_from_ns %0d", longint'(real'(first) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(real'(last) * period_ns));
    check_all("workload");
  endtask

  task automatic test_random();
    int items;
    rough();
    l1_error_permille = 4;
    items = 0;
    while (items < 26) begin
      if (chance(25)) begin
        random_config();
      end else begin
        if (!random_descriptor(6144))
          break;
        items++;
      end
      if (chance(15)) begin
        cycles(between(50, 400));
        rough();
      end
    end
    wait_idle(20000, "random");
    check_all("random");
  endtask

  task automatic test_bounds();
    fields_t f;
    int unsigned values [$];
    rough();

    // indices at and past index_bound
    values = '{0, 99, 100, 101, 32'hffff_ffff, 50, 32'h8000_0000, 7};
    f = plain(8, 8, 128);
    f.index_bound = 100;
    void'(place(f, values, 0));
    send(f);

    // index_bound 0
    values = '{0, 1, 2};
    f = plain(3, 4, 64);
    f.index_bound = 0;
    void'(place(f, values, 0));
    send(f);

    // rows clipped by row_valid inside a line, source offset 48
    for (int v = 0; v < 6; v++) begin
      distinct_list(6, 500, values);
      f = plain(6, 8, 128);
      f.src_base += 48;
      f.row_valid = v == 0 ? 0 : v == 1 ? 1 : v == 2 ? 100 : v == 3 ? 127 : v == 4 ? 128 : 129;
      void'(place(f, values, 16 * v));
      send(f);
    end

    // 320-byte rows with row_valid 200 and 1024-byte rows with row_valid 700
    distinct_list(5, 64, values);
    f = plain(5, 20, 512);
    f.src_base += 16;
    f.row_valid = 200;
    void'(place(f, values, 32));
    send(f);
    distinct_list(3, 64, values);
    f = plain(3, 0, 1024);
    f.row_valid = 700;
    void'(place(f, values, 0));
    send(f);

    // partial last groups and an empty descriptor
    for (int rows = 1; rows <= 7; rows += 2) begin
      distinct_list(rows, 1000, values);
      f = plain(rows, 2, 32);
      void'(place(f, values, 0));
      send(f);
    end
    values.delete();
    f = plain(0, 8, 128);
    f.bar_addr = 15'h7ff0;
    void'(place(f, values, 0));
    send(f);

    // source addresses that wrap at 2^48
    distinct_list(6, 16, values);
    f = plain(6, 8, 64);
    f.src_base = 64'h0000_ffff_ffff_ff40;
    void'(place(f, values, 0));
    send(f);

    // mixed bounds and clipping with a large stride
    distinct_list(12, 40, values);
    f = plain(12, 3, 32'h0010_0000);
    f.index_bound = 20;
    f.row_valid = 40;
    void'(place(f, values, 16));
    send(f);

    wait_idle(8000, "bounds");
    check_all("bounds");
  endtask

  task automatic test_merge();
    fields_t f;
    fields_t g;
    int unsigned values [$];
    calm();
    u_l1.latency_min = 2;
    u_l1.latency_max = 6;
    u_l1.in_order = 1'b0;

    // R1 four 32-byte rows in one line
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{8, 9, 10, 11};
    f = plain(4, 2, 32);
    void'(place(f, values, 0));
    send(f);
    merge_phase("R1 four rows in one line");

    // R1 four repeats of one index
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{9, 9, 9, 9};
    f = plain(4, 2, 32);
    void'(place(f, values, 0));
    send(f);
    values = '{5, 5, 5, 5};
    f = plain(4, 8, 128);
    void'(place(f, values, 0));
    send(f);
    merge_phase("R1 repeated index");

    // R2 two descriptors sharing index 9
    phase_begin();
    u_l1.hold = 1'b1;
    push(swizzle_flit(0, 2, 1, 3));
    values = '{9, 40};
    f = plain(2, 2, 32);
    f.pitch = 128;
    void'(place(f, values, 0));
    send(f);
    g = f;
    values = '{9, 72, 10};
    g.row_count = 3;
    g.bar_addr = f.bar_addr ^ 15'h0101;
    g.swizzle_select = 1;
    void'(place(g, values, 0));
    send(g);
    merge_phase("R2 descriptors sharing a line");

    // R4 repeated aligned rows and a 64-byte pitch
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{3, 3, 3, 3};
    f = plain(4, 8, 128);
    f.pitch = 256;
    void'(place(f, values, 0));
    send(f);
    values = '{0, 1, 2, 3};
    f = plain(4, 2, 32);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    merge_phase("R4 repeated aligned rows and 64-byte pitch");

    // segment and write caps
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{5, 5, 5, 5};
    f = plain(4, 8, 128);
    f.pitch = 144;
    void'(place(f, values, 0));
    send(f);
    f = plain(4, 8, 128);
    void'(place(f, values, 16));
    send(f);
    values = '{2, 2, 2, 2, 2};
    f = plain(5, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    values = '{0, 1, 4, 5, 2};
    f = plain(5, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    merge_phase("caps");

    // rows over two lines, window shared by several descriptors
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{0, 4, 1, 5, 2, 6, 3, 7};
    for (int k = 0; k < 3; k++) begin
      f = plain(8, 2, 32);
      void'(place(f, values, 16 * k));
      send(f);
    end
    merge_phase("two lines, three descriptors");

    // followers in turn, each reaching its line three or more cycles after the leader
    phase_begin();
    u_l1.hold = 1'b1;
    turn_list(4, '{0, 1, 2, 3}, values);
    f = plain(16, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    turn_list(4, '{4, 5, 6, 7}, values);
    f = plain(16, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    turn_list(5, '{0, 5, 1, 6}, values);
    f = plain(20, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    merge_phase("followers in turn");

    // four lines more than the window in turn, so that the window replaces lines before their
    // followers arrive, then two lines fewer, so that every follower merges
    phase_begin();
    u_l1.hold = 1'b1;
    turn_list(window_lines + 4, '{0, 5, 2}, values);
    f = plain(values.size(), 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    turn_list(window_lines - 2, '{4, 1, 6, 3}, values);
    f = plain(values.size(), 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    merge_phase("window replacement");

    // exactly as many lines as the window in turn, which all merge, then one more, which all miss
    phase_begin();
    u_l1.hold = 1'b1;
    turn_list(window_lines, '{0, 5}, values);
    f = plain(values.size(), 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    turn_list(window_lines + 1, '{1, 6}, values);
    f = plain(values.size(), 1, 16);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
    merge_phase("window edge");

    // a follower that raises the highest cost, with the window advanced by five lines each time
    for (int n = 0; n < 16; n++) begin
      phase_begin();
      u_l1.hold = 1'b1;
      turn_list(5, '{0, 1, 2, 3}, values);
      f = plain(20, 1, 16);
      f.pitch = 64;
      void'(place(f, values, 0));
      send(f);
      merge_phase($sformatf("raise %0d", n));
    end

    // first follower of a half, merged in the capture cycle of that half's first beat
    // Its entry already holds a follower of the other half, and every other entry one of the
    // captured half. The merge is the last row of each case, and an L1 latency of 2W - 11 cycles
    // brings it into the capture cycle. The line ahead of each case moves the next case on by one
    // entry, so that the merged line takes every entry in turn.
    u_l1.in_order = 1'b1;
    u_l1.latency_min = 2 * window_lines - 11;
    u_l1.latency_max = 2 * window_lines - 11;
    for (int half = 0; half < 2; half++)
      for (int n = 0; n < window_lines; n++) begin
        u_l1.half1_first = half[0];
        values.delete();
        values.push_back(8 * window_lines + 4 - 4 * half);
        values.push_back(4 - 4 * half);
        for (int k = 1; k < window_lines; k++) begin
          values.push_back(8 * k + 4 - 4 * half);
          values.push_back(8 * k + 4 * half);
        end
        values.push_back(5 - 4 * half);
        values.push_back(4 * half);
        f = plain(values.size(), 1, 16);
        f.pitch = 16;
        void'(place(f, values, 0));
        send(f);
        wait_idle(3000, $sformatf("first follower of half %0d, case %0d", half, n));
      end

    check_rate("merge rate after the caps");
    check_all("merge");
  endtask

  task automatic test_close_race();
    fields_t f;
    int unsigned values [$];
    int spans [4] = '{1, 2, 3, 5};
    calm();
    u_smem.read_latency_min = 1;
    u_smem.read_latency_max = 1;
    foreach (spans[s])
      for (int latency = 1; latency <= 8; latency++)
        for (int pattern = 0; pattern < 4; pattern++) begin
          u_l1.latency_min = latency;
          u_l1.latency_max = latency;
          u_l1.half1_first = pattern[1];
          values.delete();
          values.push_back(0);
          for (int m = 1; m < spans[s]; m++)
            values.push_back(4 * m);
          values.push_back(pattern[0] ? 2 : 1);
          values.push_back(3);
          f = plain(values.size(), 2, 32);
          void'(place(f, values, 0));
          send(f);
          wait_idle(2000, $sformatf("close race span %0d latency %0d pattern %0d", spans[s], latency, pattern));
        end

    // followers in turn over many lines, with their lines' beats arriving meanwhile
    for (int latency = 2; latency <= 25; latency++) begin
      u_l1.latency_min = latency;
      u_l1.latency_max = latency;
      u_l1.in_order = latency > 9;
      u_l1.half1_first = latency[1];
      turn_list(3 + latency % 6, '{0, 5, 1, 6}, values);
      f = plain(values.size(), 1, 16);
      f.pitch = 64;
      void'(place(f, values, 16 * (latency % 4)));
      send(f);
      turn_list(18, '{2, 7, 3}, values);
      f = plain(values.size(), 1, 16);
      f.pitch = 64;
      void'(place(f, values, 0));
      send(f);
      wait_idle(3000, $sformatf("followers in turn, latency %0d", latency));
    end
    u_l1.in_order = 1'b1;

    check_rate("close_race rate after merges");
    check_all("close_race");
  endtask

  // merged and split halves of three and four writes, held back until every line is requested
  task automatic send_heavy_halves(string what);
    fields_t f;
    int unsigned values [$];
    u_l1.hold = 1'b1;
    for (int r = 0; r < 128; r++)
      values.push_back(4 * (r / 4) + (r % 4));
    f = plain(128, 2, 32);
    f.pitch = 64;
    void'(place(f, values, 48));
    send(f);
    values.delete();
    for (int r = 0; r < 96; r++)
      values.push_back(8 * (r / 4) + ((r % 4) == 3 ? 4 : (r % 4)));
    f = plain(96, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 48));
    send(f);
    wait_requests(32, 4000, what);
    u_l1.hold = 1'b0;
  endtask

  task automatic test_split_stall();
    fields_t f;
    int unsigned values [$];
    longint unsigned split_key;
    longint start;
    longint accepted;
    longint offered;
    longint kept;
    string pattern;
    real rate;
    calm();
    u_l1.latency_min = 8;
    u_l1.latency_max = 8;

    // aligned traffic with one split row and one cycle of smem_wr_ready low
    distinct_list(96, 100000, values);
    f = plain(96, 8, 128);
    void'(place(f, values, 0));
    send(f);
    values = '{123457};
    f = plain(1, 8, 128);
    void'(place(f, values, 16));
    send(f);
    split_key = ((f.src_base + 123457 * 128) >> 7) << 1;
    distinct_list(160, 100000, values);
    f = plain(160, 8, 128);
    void'(place(f, values, 0));
    send(f);
    while (!beat_times.exists(split_key) && !beat_times.exists(split_key | 1)) begin
      @(negedge clk);
      if (cycle > 20000) begin
        report_hang("split_stall");
        finish_run();
      end
    end
    $display("split_stall: split beat accepted at edge %0d", cycle);
    cycles(20);
    u_smem.write_low_cycles = 1;
    cycles(24);
    start = cycle;
    accepted = beats_accepted;
    offered = beats_offered;
    cycles(64);
    accepted = beats_accepted - accepted;
    offered = beats_offered - offered;
    rate = real'(accepted) / 64.0;
    $display("split_stall: %0d beats accepted, %0d offered in 64 cycles from edge %0d", accepted, offered, start);
    $display("FIGURE rate_after_stall %.2f", rate);
    if (offered != 64)
      fail("split_stall: the l1 did not offer a beat in every cycle of the window");
    if (accepted != 64)
      fail($sformatf("split_stall: %0d beats in 64 cycles after one split beat and one write stall, expected one a cycle", accepted));
    wait_idle(4000, "split_stall");

    // a write stall longer than the staging buffer
    distinct_list(200, 100000, values);
    f = plain(200, 8, 128);
    void'(place(f, values, 0));
    send(f);
    cycles(60);
    u_smem.write_hold_low = 1'b1;
    cycles(4);
    accepted = beats_accepted;
    offered = beats_offered;
    cycles(200);
    accepted = beats_accepted - accepted;
    offered = beats_offered - offered;
    $display("split_stall: %0d beats accepted, %0d offered, during 200 cycles of smem_wr_ready low", accepted, offered);
    if (offered < 190)
      fail("split_stall: the l1 did not offer beats through the write stall");
    // the four beats before the window, the words still in the pipeline and the
    // admission margin of 3c + 2 entries (c = 1 here) take up to 12 of the 128
    if (accepted < 116)
      fail($sformatf("split_stall: only %0d beats accepted while the write port stalled, the staging buffer holds 128 words", accepted));
    u_smem.write_hold_low = 1'b0;
    wait_idle(4000, "write stall");

    // sustained merged and split halves of three and four writes, offered in every cycle
    send_heavy_halves("heavy halves");
    wait_idle(4000, "heavy halves");

    // half 1 of four writes alone
    u_l1.in_order = 1'b0;
    u_l1.latency_min = 1;
    u_l1.latency_max = 1;
    u_l1.hold = 1'b1;
    values = '{0, 1, 2, 3};
    f = plain(4, 2, 32);
    f.pitch = 64;
    void'(place(f, values, 48));
    send(f);
    wait_requests(32, 2000, "half 1 alone");
    u_l1.release_beat(f.src_base >> 7, 1'b1, 1'b0);
    cycles(40);
    u_l1.hold = 1'b0;
    wait_idle(2000, "half 1 alone");

    // 16-byte rows 0, 1, 2, 4 in two lines, heavy halves back to back
    u_l1.hold = 1'b1;
    values = '{0, 1, 2, 4, 8, 9, 10, 12};
    f = plain(8, 1, 16);
    f.pitch = 64;
    void'(place(f, values, 48));
    send(f);
    wait_requests(32, 2000, "heavy halves");
    u_l1.release_beat(f.src_base >> 7, 1'b0, 1'b0);
    u_l1.release_beat((f.src_base >> 7) + 1, 1'b0, 1'b0);
    cycles(40);
    u_l1.hold = 1'b0;
    wait_idle(2000, "heavy halves");

    // aligned traffic brought to the admission limit, then a stall at the decision edge, with
    // every decision checked against the table
    calm();
    u_l1.latency_min = 8;
    u_l1.latency_max = 8;
    admission = new();
    admission_known = 1'b0;
    admission_refusals = 0;
    check_admission = 1'b1;
    distinct_list(160, 100000, values);
    f = plain(160, 8, 128);
    void'(place(f, values, 0));
    send(f);
    accepted = beats_accepted;
    while (beats_accepted - accepted < 30) begin
      @(negedge clk);
      if (cycle > RUN_CYCLES - 1000) begin
        report_hang("stall at the decision edge");
        finish_run();
      end
    end
    kept = kept_edge_checks;
    // one character a cycle: 1 ready, 0 smem_wr_ready low, g ready with no L1 beat offered. The
    // first stall moves the words from the bypass to the buffer path, and the missing beat then
    // takes the admission bound down to the real latency. Two single stalls bring the latency to
    // the limit, two in a row raise the bound to 7, and the last stall falls on the edge at which
    // admission, with one undecided beat, decides on the next beat.
    pattern = "0111111g11111111110111110111110011011111111111111";
    foreach (pattern[k]) begin
      u_smem.write_hold_low = pattern[k] == "0";
      u_l1.offer_percent = pattern[k] == "g" ? 0 : 100;
      @(negedge clk);
    end
    u_smem.write_hold_low = 1'b0;
    u_l1.offer_percent = 100;
    wait_idle(4000, "stall at the decision edge");
    check_admission = 1'b0;
    kept = kept_edge_checks - kept;
    $display("split_stall: %0d line halves held to the 8-cycle rule with a stall at the edge before the beat", kept);
    $display("split_stall: %0d beats refused by the decision table", admission_refusals);
    if (kept == 0)
      fail("split_stall: no beat was held to the 8-cycle rule with a stall at the edge before it");
    if (admission_refusals == 0)
      fail("split_stall: admission never reached its limit");

    check_all("split_stall");
  endtask

  task automatic test_config();
    fields_t f;
    fields_t g;
    int unsigned values [$];
    longint unsigned line;
    rough();

    // default strides, changed right behind the descriptors that use them
    push(stride_flit(0, 256));
    distinct_list(64, 3000, values);
    f = plain(64, 2, 16);
    f.stride_default = 1'b1;
    f.stride_select = 0;
    f.pitch = 32;
    void'(place(f, values, 0));
    send(f);
    push(stride_flit(0, 512));
    f.stride = 0;
    void'(place(f, values, 0));
    send(f);
    push(stride_flit(1, 1040));
    push(stride_flit(2, 16));
    push(stride_flit(3, 64'hffff_fff0));
    for (int s = 1; s < 4; s++) begin
      distinct_list(16, 200, values);
      f = plain(16, 4, 16);
      f.stride_default = 1'b1;
      f.stride_select = s;
      void'(place(f, values, 0));
      send(f);
    end

    // swizzle modes, changed right behind the descriptors that use them
    push(swizzle_flit(1, 2, 3, 0));
    for (int s = 1; s < 3; s++) begin
      distinct_list(24, 5000, values);
      f = plain(24, 4, 64);
      f.pitch = 128;
      f.swizzle_select = s;
      void'(place(f, values, 0));
      send(f);
    end
    push(swizzle_flit(0, 0, 0, 0));
    distinct_list(24, 5000, values);
    f = plain(24, 4, 64);
    f.pitch = 128;
    f.swizzle_select = 2;
    void'(place(f, values, 0));
    send(f);

    // a long descriptor with configuration packets right behind it
    distinct_list(300, 100000, values);
    f = plain(300, 1, 16);
    f.stride_default = 1'b1;
    f.stride_select = 0;
    f.swizzle_select = 0;
    f.pitch = 128;
    void'(place(f, values, 0));
    send(f);
    push(stride_flit(0, 48));
    push(swizzle_flit(3, 3, 3, 3));
    push(dropped_config_flit());
    distinct_list(40, 100000, values);
    f.row_count = 40;
    void'(place(f, values, 0));
    send(f);
    wait_idle(10000, "config strides and swizzle");

    // coalesce enable off, then on again, on one line each
    calm();
    u_l1.in_order = 1'b0;
    phase_begin();
    u_l1.hold = 1'b1;
    push(enable_flit(1'b0, 1'b1));
    values = '{8, 9, 10, 11, 9, 9, 9, 9};
    f = plain(8, 2, 32);
    void'(place(f, values, 0));
    send(f);
    push(enable_flit(1'b1, 1'b1));
    f = plain(8, 2, 32);
    void'(place(f, values, 0));
    send(f);
    merge_phase("coalesce enable");

    // rows over three lines, coalescing on, then off and on again for descriptors on the same lines
    phase_begin();
    u_l1.hold = 1'b1;
    values = '{0, 1, 2, 3};
    f = plain(4, 16, 128);
    f.src_base += 64;
    f.pitch = 256;
    void'(place(f, values, 0));
    send(f);
    push(enable_flit(1'b0, 1'b1));
    g = f;
    g.bar_addr = f.bar_addr ^ 15'h0400;
    void'(place(g, values, 0));
    send(g);
    push(enable_flit(1'b1, 1'b1));
    g.bar_addr = f.bar_addr ^ 15'h0800;
    void'(place(g, values, 0));
    send(g);
    push(enable_flit(1'b0, 1'b1));
    g.bar_addr = f.bar_addr ^ 15'h0c00;
    void'(place(g, values, 0));
    send(g);
    push(enable_flit(1'b1, 1'b1));
    merge_phase("coalesce enable between descriptors");

    // error_report_enable off, then on, over a failed half
    f = plain(4, 8, 128);
    values = '{1, 2, 3, 4};
    line = (f.src_base >> 7) + 2;
    l1_bad[{line[62:0], 1'b1}] = 1'b1;
    push(enable_flit(1'b1, 1'b0));
    void'(place(f, values, 0));
    send(f);
    push(enable_flit(1'b1, 1'b1));
    g = f;
    g.bar_addr = f.bar_addr ^ 15'h0200;
    void'(place(g, values, 0));
    send(g);
    wait_idle(4000, "error_report_enable");
    if (bar_err_posts[f.bar_addr] != 0)
      fail("bar_err posted for a descriptor with error_report_enable 0");
    if (bar_err_posts[g.bar_addr] == 0)
      fail("no bar_err for a descriptor with error_report_enable 1 that read a failed half");

    check_all("config");
  endtask

  task automatic test_index();
    fields_t f;
    int unsigned values [$];
    calm();
    u_l1.latency_min = 2;
    u_l1.latency_max = 10;
    u_l1.in_order = 1'b0;
    u_smem.read_latency_min = 1;
    u_smem.read_latency_max = 6;

    // long list, four rows to a line
    values.delete();
    for (int r = 0; r < 640; r++)
      values.push_back(4 * (random32() % 4096) + (r % 4));
    f = plain(640, 2, 32);
    void'(place(f, values, 0));
    send(f);
    wait_idle(8000, "index random latency");

    // fixed latency, so responses come back to back
    u_smem.read_latency_min = 3;
    u_smem.read_latency_max = 3;
    values.delete();
    for (int r = 0; r < 499; r++)
      values.push_back(random32() % 100000);
    f = plain(499, 1, 16);
    void'(place(f, values, 0));
    send(f);

    // short lists back to back
    for (int rows = 1; rows <= 9; rows++) begin
      distinct_list(rows, 100000, values);
      f = plain(rows, 1, 128);
      void'(place(f, values, 0));
      send(f);
    end
    wait_idle(8000, "index back to back");

    // twelve short descriptors back to back, with row counts and widths alternating
    for (int k = 0; k < 12; k++) begin
      distinct_list(k % 2 ? 7 : 13, 100000, values);
      f = plain(values.size(), k % 3 == 0 ? 7 : (k % 3 == 1 ? 1 : 11), 256);
      void'(place(f, values, 0));
      send(f);
    end
    wait_idle(8000, "index alternating sizes");

    // read port back-pressure with long latency
    u_smem.read_ready_percent = 40;
    u_smem.read_latency_min = 1;
    u_smem.read_latency_max = 14;
    for (int k = 0; k < 3; k++) begin
      distinct_list(120, 100000, values);
      f = plain(120, 1, 16);
      void'(place(f, values, 0));
      send(f);
    end
    wait_idle(8000, "index back-pressure");
    check_all("index");
  endtask

  task automatic test_errors();
    fields_t f;
    fields_t lost;
    int unsigned values [$];
    longint unsigned line;
    longint accepted;
    longint waiting_since;
    int bars [9];
    calm();
    u_l1.in_order = 1'b0;
    u_l1.latency_min = 1;
    u_l1.latency_max = 12;

    // unknown types and unpaired flits
    distinct_list(8, 1000, values);
    lost = plain(8, 2, 32);
    lost.bar_addr = 15'h7e00;
    lost.tile_base = 32'h3f000;
    lost.index_address = place_list(values);
    for (int t = 0; t < 16; t++)
      if (t == 0 || t > 3)
        push(unknown_flit(t));
    push(desc0_flit(lost));
    push(enable_flit(1'b1, 1'b1));
    push(desc1_flit(lost));
    f = plain(8, 2, 32);
    void'(place(f, values, 0));
    push(desc0_flit(lost));
    push(desc0_flit(f));
    push(desc1_flit(f));
    push(desc0_flit(lost));
    push(unknown_flit(5));
    push(desc1_flit(lost));
    wait_idle(3000, "unknown and unpaired flits");
    wait_credits();

    // failed halves
    rough();
    for (int k = 0; k < 3; k++) begin
      distinct_list(6, 64, values);
      f = plain(6, 8, 128);
      f.bar_addr = 16 * (k + 1);
      line = (f.src_base >> 7) + values[2];
      l1_bad[{line[62:0], k != 0}] = 1'b1;
      if (k == 2)
        f.row_valid = 64;
      void'(place(f, values, 0));
      send(f);
    end
    wait_idle(4000, "failed halves");

    // long bar_ready stall under aligned traffic to one barrier
    calm();
    u_l1.latency_min = 6;
    u_l1.latency_max = 6;
    bar_hold_low = 1'b1;
    distinct_list(600, 1000000, values);
    f = plain(600, 8, 128);
    f.bar_addr = 15'h1230;
    void'(place(f, values, 0));
    send(f);
    accepted = beats_accepted;
    waiting_since = 0;
    for (int c = 0; c < 1400 && waiting_since == 0; c++) begin
      cycles(1);
      if (beats_accepted != accepted) begin
        accepted = beats_accepted;
        c = 0;
      end else if (c > 200) begin
        waiting_since = cycle;
      end
    end
    $display("errors: during the bar_ready stall %0d bytes written, %0d posted, beats stopped at %0d",
             bar_written[f.bar_addr], bar_posted[f.bar_addr], beats_accepted);
    if (waiting_since == 0 || u_l1.pending.size() == 0 && !u_l1.showing)
      fail("errors: beats kept flowing during a long bar_ready stall");
    if (bar_written[f.bar_addr] - bar_posted[f.bar_addr] < COUNT_LIMIT)
      fail("errors: beat acceptance stopped before the barrier count reached 32768");
    bar_hold_low = 1'b0;
    wait_idle(6000, "bar_ready stall");

    // eight short descriptors with their own barriers during a bar_ready stall, and a ninth
    rough();
    bar_hold_low = 1'b1;
    for (int k = 0; k < 9; k++) begin
      distinct_list(4, 100000, values);
      f = plain(4, 4, 64);
      f.bar_addr = 15'h2000 + 8 * k;
      bars[k] = f.bar_addr;
      void'(place(f, values, 0));
      send(f);
    end
    cycles(600);
    for (int k = 0; k < 9; k++)
      $display("errors: after 600 cycles of bar_ready low, descriptor %0d has %0d of 256 bytes written", k,
               bar_written[bars[k]]);
    bar_hold_low = 1'b0;
    wait_idle(4000, "nine barriers");

    // 12 KB counted for one descriptor during a bar_ready stall, posted in one post after the one held
    calm();
    bar_hold_low = 1'b1;
    distinct_list(96, 1000000, values);
    f = plain(96, 8, 128);
    f.bar_addr = 15'h3000;
    ensure_bar(f.bar_addr);
    void'(place(f, values, 0));
    send(f);
    waiting_since = cycle;
    while (bar_written[f.bar_addr] < 96 * 128) begin
      cycles(1);
      if (cycle - waiting_since > 4000) begin
        report_hang("large post");
        finish_run();
      end
    end
    cycles(20);
    bar_hold_low = 1'b0;
    wait_idle(4000, "large post");
    $display("errors: 12288 bytes counted during a bar_ready stall, posted in %0d posts", bar_posts[f.bar_addr]);
    if (bar_posts[f.bar_addr] > 2)
      fail($sformatf("errors: %0d posts for bytes all counted during one bar_ready stall, expected the held post and one more",
                     bar_posts[f.bar_addr]));

    check_all("errors");
  endtask

  task automatic reset_pulse(int length);
    @(posedge clk);
    #(period_ns * real'(between(5, 95)) / 100.0);
    rst_n = 1'b0;
    #(period_ns * real'(length));
    rst_n = 1'b1;
  endtask

  task automatic test_reset();
    fields_t f;
    int unsigned values [$];
    int lengths [3] = '{8, 8, 21};
    foreach (lengths[k]) begin
      rough();
      l1_error_permille = 20;
      for (int n = 0; n < 8; n++)
        void'(random_descriptor(4096));
      cycles(between(40, 400));
      $display("reset: rst_n low for %0d cycles from edge %0d, after %0d writes and %0d beats", lengths[k],
               cycle, writes_done, beats_accepted);
      fork
        reset_pulse(lengths[k]);
        begin
          wait (low_edges == 2);
          @(negedge clk);
          send_percent = 100;
          distinct_list(24, 100000, values);
          f = plain(24, 8, 128);
          void'(place(f, values, 0));
          send(f);
        end
      join
      wait (live);
      @(negedge clk);
      @(negedge clk);
      if (reset_flit_edge != first_credit_edge)
        fail($sformatf("reset: first flit sent at edge %0d, first credit at edge %0d", reset_flit_edge, first_credit_edge));
      wait_idle(6000, "after reset");
      check_all($sformatf("reset %0d", k));
    end
  endtask

  task automatic test_zero_starve();
    fields_t f;
    int unsigned values [$];
    int zero_bar;
    longint beats_after;
    longint accepted;
    longint offered;
    calm();
    u_l1.latency_min = 16;
    u_l1.latency_max = 16;
    for (int k = 0; k < 8; k++) begin
      if (k == 3) begin
        values = '{32'h0004_0000};
        f = plain(1, 8, 128);
        f.index_bound = 32'h0003_ffff;
        f.bar_addr = 15'h0777;
        zero_bar = f.bar_addr;
      end else begin
        distinct_list(56, 100000, values);
        f = plain(56, 8, 128);
        f.bar_addr = 15'h0100 + 8 * k;
      end
      void'(place(f, values, 0));
      send(f);
    end
    while (!bar_done_edge.exists(zero_bar)) begin
      @(negedge clk);
      if (cycle > 20000) begin
        report_hang("zero_starve");
        finish_run();
      end
    end
    beats_after = beats_accepted;
    wait_idle(6000, "zero_starve");
    beats_after = beats_accepted - beats_after;
    $display("zero_starve: out-of-bounds row posted at edge %0d, %0d beats of other traffic after it", bar_done_edge[zero_bar],
             beats_after);
    if (beats_after < 100)
      fail($sformatf("zero_starve: out-of-bounds row completed with only %0d beats of other traffic left", beats_after));

    // out-of-bounds rows among aligned rows that the L1 offers in bursts of 5 cycles with gaps of 3,
    // so that no zero beat waits 16 cycles and each must take a slot after a gap
    u_l1.burst_cycles = 5;
    u_l1.gap_cycles = 3;
    accepted = beats_accepted;
    offered = beats_offered;
    gap_refusals = 0;
    check_gaps = 1'b1;
    for (int k = 0; k < 2; k++) begin
      distinct_list(64, 100000, values);
      for (int r = 3 + k; r < 64; r += 8)
        values[r] = 32'h0004_0000 + r;
      f = plain(64, 8, 128);
      f.index_bound = 32'h0003_ffff;
      f.bar_addr = 15'h0200 + 8 * k;
      void'(place(f, values, 0));
      send(f);
    end
    wait_idle(6000, "zero beats in gaps");
    check_gaps = 1'b0;
    accepted = beats_accepted - accepted;
    offered = beats_offered - offered;
    $display("zero_starve: %0d beats accepted in %0d cycles of offers, %0d refused after gaps", accepted, offered,
             gap_refusals);
    if (gap_refusals == 0)
      fail("zero_starve: no beat was refused for a zero beat after a gap");
    check_all("zero_starve");
  endtask

  // writes at the port, each with the line half that supplied its first byte
  longint port_write_edges [$];
  longint unsigned port_write_keys [$];

  // a write that transfers at the coming edge
  function automatic void note_write();
    longint unsigned key;
    if (!live || !smem_wr_valid || !smem_wr_ready)
      return;
    key = NO_SOURCE;
    for (int k = 0; k < 64 && key == NO_SOURCE; k++)
      if (smem_wr_be[k])
        key = model.source_half(64 * int'(smem_wr_addr) + k);
    port_write_edges.push_back(cycle + 1);
    port_write_keys.push_back(key);
  endfunction

  function automatic longint port_events();
    longint total;
    total = flits_sent + requests_sent + beats_accepted + writes_done;
    foreach (bar_posts[bar])
      total += bar_posts[bar];
    return total;
  endfunction

  // the copy completes, or the test fails once the ports have been still for `still_limit` cycles
  task automatic settle(string what, int still_limit, int limit, output bit done);
    longint seen;
    longint still_since;
    longint posted;
    longint expected;
    int quiet_cycles;
    int waited;
    done = 1'b0;
    seen = -1;
    still_since = cycle;
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 16) begin
      @(negedge clk);
      note_write();
      waited++;
      if (port_events() != seen) begin
        seen = port_events();
        still_since = cycle;
      end
      quiet_cycles = idle() ? quiet_cycles + 1 : 0;
      if (cycle - still_since >= still_limit || waited > limit) begin
        posted = 0;
        expected = 0;
        foreach (model.bar_total[bar]) begin
          expected += model.bar_total[bar];
          posted += bar_posted[bar];
        end
        fail($sformatf("%s: time-out after %0d cycles, %0d of them without a flit, request, beat, write or post, with %0d of %0d bytes posted (%0d beats, %0d writes, %0d beats waiting in the L1, l1_rsp_valid %b l1_rsp_ready %b smem_wr_valid %b)",
                       what, waited, cycle - still_since, posted, expected, beats_accepted, writes_done,
                       u_l1.pending.size() + int'(u_l1.showing), l1_rsp_valid, l1_rsp_ready, smem_wr_valid));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic restart();
    reset_pulse(8);
    wait (live);
    @(negedge clk);
  endtask

  function automatic void follow_ports();
    calm();
    u_smem.write_follows = 1'b1;
    u_l1.in_order = 1'b0;
    u_l1.latency_min = 1;
    u_l1.latency_max = 12;
  endfunction

  // with no write stalled, every beat whose bytes were written is held to the 8-cycle rule
  function automatic void check_all_held(string what, longint start, longint accepted);
    int held;
    int exempt;
    held = 0;
    exempt = 0;
    foreach (beat_held[beat])
      if (beat >= start) begin
        if (beat_held[beat])
          held++;
        else
          exempt++;
      end
    $display("%s: %0d of %0d beats accepted held to the 8-cycle rule, %0d writes stalled", what, held,
             accepted, stall_edges(start, cycle));
    if (stall_edges(start, cycle) != 0)
      fail($sformatf("%s: %0d writes stalled with smem_wr_ready following smem_wr_valid", what,
                     stall_edges(start, cycle)));
    if (exempt != 0)
      fail($sformatf("%s: %0d beats left out of the 8-cycle rule with no write stalled", what, exempt));
    if (held == 0)
      fail($sformatf("%s: no beat held to the 8-cycle rule", what));
  endfunction

  // a copy must complete with every beat that writes held to the 8-cycle rule
  task automatic settle_held(string what, longint start, longint accepted);
    bit done;
    settle(what, 1000, 20000, done);
    if (done) begin
      check_all(what);
      check_all_held(what, start, beats_accepted - accepted);
    end
  endtask

  task automatic follow_start(output longint start, output longint accepted);
    follow_ports();
    start = cycle;
    accepted = beats_accepted;
    push(enable_flit(1'b1, 1'b1));
  endtask

  task automatic test_write_ready_follows();
    fields_t f;
    int unsigned values [$];
    longint start;
    longint accepted;

    // 64-byte rows, each at the start of its own line
    follow_start(start, accepted);
    distinct_list(300, 100000, values);
    f = plain(300, 4, 128);
    f.pitch = 128;
    void'(place(f, values, 0));
    send(f);
    settle_held("write_ready_follows, 64-byte rows", start, accepted);

    // 128-byte rows at a 240-byte stride, so that neighbouring rows share lines
    restart();
    follow_start(start, accepted);
    count_list(132, 0, 1, values);
    f = plain(132, 8, 240);
    f.src_base = 64'h0000_0012_3456_7800;
    f.pitch = 128;
    f.tile_base = 32'h29a70;
    f.index_address = place_list(values);
    send(f);
    settle_held("write_ready_follows, rows sharing lines", start, accepted);

    // halves of three and four writes, held back and then offered together to an idle port
    restart();
    follow_start(start, accepted);
    send_heavy_halves("write_ready_follows, heavy halves");
    settle_held("write_ready_follows, heavy halves", start, accepted);
    u_smem.write_follows = 1'b0;
  endtask

  // Admission may stop only once fewer than 3c + 2 of the 128 staging entries are free, so at
  // least 127 - 3c words stay buffered through a long stall. Two fewer are allowed, since
  // admission sees a stall through a register and beats in flight land after its decision.
  task automatic fill_stall(string what, int cost, fields_t f, int unsigned values [$], int offset);
    longint start;
    longint requests;
    longint checks;
    longint first_low;
    longint last_low;
    longint beat;
    int held;
    int taken;
    int bound;
    bit done;
    calm();
    u_l1.latency_min = 3;
    u_l1.latency_max = 3;
    port_write_edges.delete();
    port_write_keys.delete();
    requests = requests_sent;
    void'(place(f, values, offset));
    send(f);

    // smem_wr_ready low for 500 cycles from the 60th beat
    start = beats_accepted;
    while (beats_accepted - start < 60)
      tick(what, RUN_CYCLES - 1000);
    start = cycle;
    u_smem.write_low_cycles = 500;
    checks = latency_checks;
    settle(what, 1000, 8000, done);
    if (!done) begin
      restart();
      return;
    end

    ready_low_span(start, cycle, first_low, last_low);
    if (first_low < 0 || last_low - first_low != 499)
      fail($sformatf("%s: bench stimulus: smem_wr_ready low from edge %0d to %0d, expected 500 edges", what,
                     first_low, last_low));

    // words written after the stall from beats taken before its end
    held = 0;
    taken = 0;
    foreach (port_write_edges[w]) begin
      if (port_write_edges[w] <= last_low)
        continue;
      beat = write_beat(w);
      if (beat < 0 || beat > last_low)
        continue;
      held++;
      if (beat >= first_low)
        taken++;
    end
    bound = 127 - 3 * cost - 2;
    $display("%s: c %0d, %0d words held through the stall, %0d of them from beats taken during it, at least %0d expected; %0d line requests",
             what, cost, held, taken, bound, requests_sent - requests);
    if (held < bound)
      fail($sformatf("%s: %0d words held through the stall, at least %0d expected, since admission may stop only once fewer than %0d of the 128 staging entries are free (c = %0d)",
                     what, held, bound, 3 * cost + 2, cost));
    if (latency_checks == checks)
      fail($sformatf("%s: no line half held to the 8-cycle rule after the stall", what));
  endtask

  task automatic test_stall_fill();
    fields_t f;
    int unsigned values [$];
    int unsigned lines [$];

    // 64-byte rows, each at the start of its own line, so a half 0 makes one word and a half 1 none
    distinct_list(400, 100000, values);
    f = plain(400, 4, 128);
    f.pitch = 64;
    fill_stall("stall_fill, 64-byte rows", 1, f, values, 0);

    // 128-byte rows 32 bytes into a word, two words from each half
    distinct_list(200, 100000, values);
    f = plain(200, 8, 128);
    f.pitch = 128;
    fill_stall("stall_fill, 128-byte rows at offset 32", 2, f, values, 32);

    // 32-byte rows, four to a line and two to each half. A row that starts 48 bytes into a word
    // makes two words and any other row one, so at a pitch of 96 bytes every half makes three
    // words and at 64 bytes four.
    for (int cost = 3; cost <= 4; cost++) begin
      distinct_list(100, 100000, lines);
      values.delete();
      foreach (lines[k])
        for (int row = 0; row < 4; row++)
          values.push_back(4 * lines[k] + row);
      f = plain(400, 2, 32);
      f.pitch = cost == 3 ? 96 : 64;
      fill_stall($sformatf("stall_fill, 32-byte rows at pitch %0d and offset 48", f.pitch), cost, f, values, 48);
    end

    check_all("stall_fill");
  endtask

  // one edge on, with the write at the port noted and a time-out at edge `limit`
  task automatic tick(string what, longint limit);
    @(negedge clk);
    note_write();
    if (cycle > limit) begin
      report_hang(what);
      finish_run();
    end
  endtask

  // the last beat of a write's line half taken before the write, -1 when there is none
  function automatic longint write_beat(int w);
    longint unsigned key;
    longint beat;
    key = port_write_keys[w];
    beat = -1;
    if (key == NO_SOURCE || !beat_times.exists(key))
      return -1;
    foreach (beat_times[key][i])
      if (beat_times[key][i] < port_write_edges[w])
        beat = beat_times[key][i];
    return beat;
  endfunction

  // first and last edge with smem_wr_ready at 0 from first to last, -1 when there is none
  function automatic void ready_low_span(longint first, longint last, output longint low_from, output longint low_to);
    low_from = -1;
    low_to = -1;
    for (longint e = first; e <= last; e++)
      if (stall_edges(e, e, 1'b1) != 0) begin
        if (low_from < 0)
          low_from = e;
        low_to = e;
      end
  endfunction

  // 64-byte rows, each at the start of its own line, so that every half 1 makes no word
  function automatic void send_own_lines(int rows);
    fields_t f;
    int unsigned values [$];
    distinct_list(rows, 100000, values);
    f = plain(rows, 4, 128);
    f.pitch = 64;
    void'(place(f, values, 0));
    send(f);
  endfunction

  // Half-0 beats alone until 250 requests are outstanding, then a stall of 640 edges with three
  // more half-0 beats and then half-1 beats alone, so that 413 halves that make no word pass
  // through while the buffer holds its words. Half-0 beats then fill the buffer.
  task automatic test_stall_wrap();
    string what;
    longint limit;
    longint stall_from;
    longint stall_to;
    longint first_low;
    longint last_low;
    longint reopen;
    longint beat;
    int half0_taken;
    int half1_taken;
    int held;
    int checked;
    longint worst;
    bit done;
    what = "stall_wrap";
    calm();
    u_l1.in_order = 1'b0;
    u_l1.latency_min = 1;
    u_l1.latency_max = 4;
    u_l1.half_only = 0;
    port_write_edges.delete();
    port_write_keys.delete();
    send_own_lines(1400);
    limit = cycle + 20000;
    while (busy_tags < 250)
      tick(what, limit);

    // the beats taken in the stall, counted before the edge that takes them
    u_smem.write_low_cycles = 640;
    stall_from = cycle + 2;
    stall_to = cycle + 641;
    half0_taken = 0;
    half1_taken = 0;
    while (cycle < stall_to) begin
      if (cycle + 1 >= stall_from && l1_rsp_valid && l1_rsp_ready) begin
        if (l1_rsp_half)
          half1_taken++;
        else
          half0_taken++;
      end
      u_l1.half_only = half0_taken >= 3 && half1_taken < 413 ? 1 : 0;
      tick(what, limit);
    end
    if (half1_taken != 413)
      fail($sformatf("%s: bench stimulus: %0d half-0 and %0d half-1 beats taken in the stall, expected 3 and then 413",
                     what, half0_taken, half1_taken));
    u_l1.half_only = -1;
    settle(what, 1000, 20000, done);
    if (!done)
      return;

    ready_low_span(stall_from - 4, stall_to + 4, first_low, last_low);
    if (first_low != stall_from || last_low != stall_to || stall_edges(first_low, last_low) != 640)
      fail($sformatf("%s: bench stimulus: smem_wr_ready low from edge %0d to %0d with %0d writes stalled, expected 640 stalled edges from edge %0d",
                     what, first_low, last_low, stall_edges(first_low, last_low), stall_from));

    // writes after the stall, of beats taken up to its end and of beats held to the rule
    reopen = -1;
    foreach (beat_times[k])
      foreach (beat_times[k][i])
        if (beat_times[k][i] > last_low && (reopen < 0 || beat_times[k][i] < reopen))
          reopen = beat_times[k][i];
    held = 0;
    checked = 0;
    worst = 0;
    foreach (port_write_edges[w]) begin
      if (port_write_edges[w] <= last_low)
        continue;
      beat = write_beat(w);
      if (beat < 0)
        continue;
      if (beat <= last_low) begin
        held++;
      end else if (beat - STALL_LEAD > last_low) begin
        checked++;
        if (port_write_edges[w] - beat > worst)
          worst = port_write_edges[w] - beat;
      end
    end
    $display("%s: %0d half-0 and %0d half-1 beats taken in the stall, %0d words held through it", what,
             half0_taken, half1_taken, held);
    $display("%s: first beat after the stall taken %0d edges after it, %0d writes of later beats, the slowest %0d edges after its beat",
             what, reopen < 0 ? -1 : reopen - last_low, checked, worst);
    if (checked == 0)
      fail($sformatf("%s: no write of a beat taken after the stall, so the 8-cycle rule was not tested", what));
    check_all(what);
  endtask

  // the write port idles at the coming edge while a beat waits refused
  function automatic bit port_starved();
    return !smem_wr_valid && l1_rsp_valid && !l1_rsp_ready;
  endfunction

  // A stall of `length` cycles from the 60th beat of 64-byte rows, each at the start of its own
  // line. Once the stall ends, beats must be taken again by the time the buffer has drained.
  task automatic drain_stall(int length);
    string what;
    longint limit;
    longint start;
    longint stall_from;
    longint stall_to;
    longint first_low;
    longint last_low;
    longint beats_before;
    longint beats_during;
    longint longest_end;
    int run;
    int longest;
    int longest_before;
    int still;
    what = $sformatf("stall_drain, stall of %0d cycles", length);
    calm();
    u_l1.latency_min = 3;
    u_l1.latency_max = 3;
    send_own_lines(600);
    limit = cycle + 8000;
    start = beats_accepted;
    run = 0;
    longest_before = 0;
    while (beats_accepted - start < 60) begin
      tick(what, limit);
      run = port_starved() ? run + 1 : 0;
      if (run > longest_before)
        longest_before = run;
    end

    u_smem.write_low_cycles = length;
    stall_from = cycle + 2;
    stall_to = cycle + length + 1;
    beats_before = 0;
    beats_during = 0;
    run = 0;
    longest = 0;
    longest_end = -1;
    still = 0;
    while (still < 16) begin
      tick(what, limit);
      if (cycle + 1 == stall_from)
        beats_before = beats_accepted;
      if (cycle == stall_to)
        beats_during = beats_accepted - beats_before;
      run = cycle >= stall_to && port_starved() ? run + 1 : 0;
      if (run > longest) begin
        longest = run;
        longest_end = cycle + 1;
      end
      still = idle() ? still + 1 : 0;
    end

    ready_low_span(stall_from - 4, stall_to + 4, first_low, last_low);
    if (first_low != stall_from || last_low != stall_to)
      fail($sformatf("%s: bench stimulus: smem_wr_ready low from edge %0d to %0d, expected %0d edges from edge %0d",
                     what, first_low, last_low, length, stall_from));
    $display("%s: %0d beats before it, %0d in it and %0d after it; the port idled with a beat refused for at most %0d edges in a row before it and %0d after it",
             what, beats_before - start, beats_during, beats_accepted - beats_before - beats_during, longest_before, longest);
    if (beats_accepted - beats_before - beats_during == 0)
      fail($sformatf("%s: no beat left after the stall, so the drain was not tested", what));
    if (longest > DRAIN_IDLE_EDGES)
      fail($sformatf("%s: the write port idled for %0d edges in a row to edge %0d with an L1 beat refused after the stall, at most %0d expected",
                     what, longest, longest_end, DRAIN_IDLE_EDGES));
  endtask

  task automatic test_stall_drain();
    int lengths [3] = '{20, 120, 583};
    foreach (lengths[k])
      drain_stall(lengths[k]);
    check_all("stall_drain");
  endtask

  // halves requested whose beats have not been accepted
  function automatic int halves_outstanding();
    int count;
    count = 0;
    foreach (tag_busy[t])
      if (tag_busy[t])
        count += 2 - int'(tag_halves[t][0]) - int'(tag_halves[t][1]);
    return count;
  endfunction

  // Aligned 128-byte rows, so that every half makes one word at cost 1, with smem_wr_ready low
  // from before the descriptor. 100 edges after all 256 tags are busy, 7 writes are let through.
  // The 7 beats that follow free 4 tags, and their requests bring 512 halves of cost 1 outstanding.
  task automatic test_stall_uniform();
    string what;
    fields_t f;
    int unsigned values [$];
    longint limit;
    longint start;
    longint beats_before;
    longint writes_before;
    longint beat_counts [$];
    longint write_counts [$];
    longint full_edge;
    longint release_from;
    longint release_to;
    longint elapsed;
    longint taken;
    longint most_held;
    int most_halves;
    int released;
    bit beat;
    what = "stall_uniform";
    calm();
    u_l1.latency_min = 3;
    u_l1.latency_max = 3;
    u_smem.write_hold_low = 1'b1;
    distinct_list(700, 100000, values);
    f = plain(700, 8, 128);
    void'(place(f, values, 0));
    send(f);

    // beats accepted and writes done, by edge from the start
    start = cycle;
    beats_before = beats_accepted;
    writes_before = writes_done;
    beat_counts.push_back(0);
    write_counts.push_back(0);
    limit = cycle + 20000;
    full_edge = -1;
    release_from = -1;
    release_to = -1;
    most_held = 0;
    most_halves = 0;
    while (release_to < 0 || !idle()) begin
      tick(what, limit);
      elapsed = cycle - start;
      beat_counts.push_back(beats_accepted - beats_before);
      write_counts.push_back(writes_done - writes_before);
      beat = beat_counts[elapsed] != beat_counts[elapsed - 1];
      if (beat_counts[elapsed] - write_counts[elapsed] > most_held)
        most_held = beat_counts[elapsed] - write_counts[elapsed];

      // A beat admitted under a stall at edge -2 was decided with the beats up to edge -3 folded
      // in and the two after them undecided. Three of the words taken and not yet written may be
      // past the staging buffer, in its read register and the write port's two registers.
      if (elapsed >= 3 && beat && stall_edges(cycle - 2, cycle - 2) != 0) begin
        taken = beat_counts[elapsed - 3] - write_counts[elapsed - 2] - 3;
        if (128 - taken < 5)
          fail($sformatf("%s: beat accepted with %0d of the 128 staging entries free, admission must stay shut while fewer than 5 are free (c = 1)",
                         what, 128 - taken));
      end

      // 7 edges of smem_wr_ready at 1, then 300 at 0
      if (full_edge < 0 && busy_tags == 256)
        full_edge = cycle;
      if (full_edge >= 0 && release_from < 0 && cycle == full_edge + 100) begin
        u_smem.write_hold_low = 1'b0;
        release_from = cycle + 2;
      end
      if (release_from >= 0 && release_to < 0 && cycle == release_from + 5) begin
        u_smem.write_low_cycles = 300;
        release_to = cycle + 1;
      end

      // a request and a beat at one edge count as both outstanding
      if (release_to >= 0 && cycle > release_to && cycle <= release_to + 300
          && halves_outstanding() + int'(beat) > most_halves)
        most_halves = halves_outstanding() + int'(beat);
    end

    released = int'(write_counts[release_to - start] - write_counts[release_from - start - 1]);
    $display("%s: all tags busy at edge %0d, %0d writes from edge %0d to %0d, then at most %0d halves outstanding; at most %0d words taken and not yet written",
             what, full_edge, released, release_from, release_to, most_halves, most_held);
    if (released != 7 || stall_edges(release_from - 1, release_from - 1) != 1
        || stall_edges(release_to + 1, release_to + 300) != 300)
      fail($sformatf("%s: bench stimulus: %0d writes from edge %0d to %0d, expected 7 between write stalls",
                     what, released, release_from, release_to));
    if (most_halves != 512)
      fail($sformatf("%s: bench stimulus: at most %0d halves outstanding after the 7 writes, expected 512",
                     what, most_halves));
    check_all(what);
  endtask

  // staging entries found free by each beat checked, by edge
  int free_entries [longint];

  // The check of stall_uniform at any cost, once every write is known. A beat taken at edge 0 with
  // a write stalled at edge -2 must have found 3c + 2 of the 128 staging entries free, with c at
  // least the writes of this beat and of the beat at edge -1. Three of the words taken may be past
  // the buffer, in its read register and the write port's two registers. A half fetched twice
  // counts as one write, since its writes cannot be told apart.
  function automatic void check_free_entries(string what, longint from);
    int span;
    int made [];
    int sent [];
    int words [];
    bit accepted [];
    longint beat;
    int taken;
    int cost;
    int spare;
    int least;
    int checked;
    int heavy;
    span = int'(cycle - from) + 1;
    made = new[span];
    sent = new[span];
    words = new[span];
    accepted = new[span];
    foreach (beat_times[key])
      foreach (beat_times[key][i])
        if (beat_times[key][i] >= from && beat_times[key][i] < from + span)
          accepted[beat_times[key][i] - from] = 1'b1;
    foreach (port_write_edges[w]) begin
      beat = write_beat(w);
      if (beat < from || port_write_edges[w] >= from + span)
        continue;
      made[beat - from]++;
      sent[port_write_edges[w] - from]++;
      if (beat_times[port_write_keys[w]].size() == 1)
        words[beat - from]++;
    end

    // writes of the beats up to each edge, and writes transferred by it
    for (int k = 1; k < span; k++) begin
      made[k] += made[k - 1];
      sent[k] += sent[k - 1];
    end

    free_entries.delete();
    least = 128;
    checked = 0;
    heavy = 0;
    for (int k = 3; k < span; k++) begin
      if (!accepted[k] || stall_edges(from + k - 2, from + k - 2) == 0)
        continue;
      taken = made[k - 3] - sent[k - 2] - 3;
      cost = words[k] > 1 ? words[k] : 1;
      if (accepted[k - 1] && words[k - 1] > cost)
        cost = words[k - 1];
      spare = 128 - taken - (3 * cost + 2);
      free_entries[from + k] = 128 - taken;
      checked++;
      if (cost > 1)
        heavy++;
      if (spare < least)
        least = spare;
      if (spare < 0)
        fail($sformatf("%s: beat accepted with %0d of the 128 staging entries free at edge %0d, admission must stay shut while fewer than %0d are free (c = %0d)",
                       what, 128 - taken, from + k, 3 * cost + 2, cost));
    end
    $display("%s: %0d beats accepted with a write stalled two edges before, %0d of them at c above 1, at least %0d entries to spare",
             what, checked, heavy, least);
  endfunction

  // half 0 of each line with a follower
  longint unsigned merge_keys [$];

  // Two 32-byte rows in half 0 of each line, each spanning two tile words, over `lines` lines in
  // turn, behind `words` words of aligned rows that the staging buffer holds through a write stall.
  // The first line's beat then meets tight free space while its follower, `lines` rows behind the
  // leader, is still to merge and raise the half from two writes to four.
  task automatic merge_stall_case(string what, int lines, int words);
    fields_t f;
    int unsigned values [$];
    int unsigned picked [$];
    longint accepted;
    longint requests;
    longint limit;
    limit = cycle + 4000;
    u_smem.write_hold_low = 1'b1;
    accepted = beats_accepted;
    distinct_list(words / 2, 100000, values);
    f = plain(words / 2, 8, 128);
    void'(place(f, values, 0));
    send(f);
    while (beats_accepted - accepted < words)
      tick(what, limit);

    distinct_list(lines, 100000, picked);
    values.delete();
    for (int row = 0; row < 2; row++)
      foreach (picked[k])
        values.push_back(4 * picked[k] + row);
    f = plain(values.size(), 2, 32);
    f.pitch = 64;
    foreach (picked[k])
      merge_keys.push_back(((f.src_base >> 7) + picked[k]) << 1);
    requests = requests_sent;
    void'(place(f, values, 48));
    send(f);
    while (requests_sent == requests)
      tick(what, limit);

    // the stall ends well after the first beats are decided
    repeat (40)
      tick(what, limit);
    u_smem.write_hold_low = 1'b0;
    while (!idle())
      tick(what, limit);
  endtask

  // At each L1 latency from 1 to 4 and for 4 to 8 lines in turn, the buffered words step through
  // the admission limit. Unless the merge is held back, some first beat is then admitted with
  // fewer than the 14 entries free that its half needs once the follower has raised it to 4 writes.
  task automatic test_stall_merge();
    string what;
    longint start;
    longint first;
    int fewest;
    int twice;
    fewest = 128;
    twice = 0;
    for (int latency = 1; latency <= 4; latency++)
      for (int lines = 4; lines <= 8; lines++) begin
        what = $sformatf("stall_merge, latency %0d, %0d lines in turn", latency, lines);
        calm();
        u_l1.latency_min = latency;
        u_l1.latency_max = latency;
        port_write_edges.delete();
        port_write_keys.delete();
        merge_keys.delete();
        start = cycle;
        for (int words = 114; words <= 124; words += 2)
          merge_stall_case(what, lines, words);
        check_free_entries(what, start);

        // first beats of the merged halves, and lines requested again for a held merge
        foreach (merge_keys[k]) begin
          if (!beat_times.exists(merge_keys[k]))
            continue;
          first = beat_times[merge_keys[k]][0];
          if (free_entries.exists(first) && free_entries[first] < fewest)
            fewest = free_entries[first];
          if (beat_times[merge_keys[k]].size() > 1)
            twice++;
        end
        check_all(what);
        restart();
      end
    $display("stall_merge: first beats of lines with a follower admitted with as few as %0d staging entries free, %0d lines requested again",
             fewest, twice);
    if (fewest >= 14)
      fail($sformatf("stall_merge: bench stimulus: no first beat of a line with a follower was admitted with fewer than 14 staging entries free, at least %0d were",
                     fewest));
  endtask

  initial begin
    int seed;
    rst_n = 1'b0;
    send_valid = 1'b0;
    bar_accept = 1'b0;
    cmd_data = '0;
    failures = 0;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    quiet = 1'b0;
    live = 1'b0;
    late_credit_reported = 1'b0;
    first_credit_edge = 0;
    flits_sent = 0;
    last_flit_edge = 0;
    writes_done = 0;
    latency_checks = 0;
    kept_edge_checks = 0;
    beats_accepted = 0;
    beats_offered = 0;
    requests_sent = 0;
    last_beat_edge = 0;
    last_request_edge = 0;
    send_percent = 100;
    bar_percent = 100;
    bar_hold_low = 1'b0;
    check_gaps = 1'b0;
    l1_shown = 2'b00;
    check_admission = 1'b0;
    admission_known = 1'b0;
    beats_seen = 2'b00;
    stall_seen = 1'b0;
    admission_refusals = 0;
    gap_refusals = 0;
    window_lines = design_window_lines();
    model = new(window_lines);
    planner = new(window_lines);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    corrupt = $test$plusargs("corrupt");
    prng = mix(64'h6763_7500 + longint'(seed));
    u_l1.prng = mix(prng + 1);
    u_smem.prng = mix(prng + 2);
    l1_seed = mix(prng + 3);
    l1_error_permille = 0;
    l1_bad.delete();
    index_store.delete();
    clear_scoreboard();
    calm();
    $display("test %s seed %0d period %.3f ns window %0d lines", test_name, seed, period_ns, window_lines);
    if (window_lines < 8 || window_lines > 32) begin
      fail($sformatf("WINDOW_LINES of rtl/gcu.v read as %0d, outside 8 to 32", window_lines));
      finish_run();
    end
    power_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      restart();
      $display("test %s follows after a reset", then_name);
      test_name = {test_name, "+", then_name};
      run_test(then_name);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "bounds": test_bounds();
      "merge": test_merge();
      "close_race": test_close_race();
      "split_stall": test_split_stall();
      "config": test_config();
      "index": test_index();
      "errors": test_errors();
      "reset": test_reset();
      "zero_starve": test_zero_starve();
      "write_ready_follows": test_write_ready_follows();
      "stall_fill": test_stall_fill();
      "stall_wrap": test_stall_wrap();
      "stall_drain": test_stall_drain();
      "stall_uniform": test_stall_uniform();
      "stall_merge": test_stall_merge();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
