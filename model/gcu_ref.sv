package gcu_ref;

  localparam int SMEM_BYTES = 262144;
  localparam int LINE_SEGMENTS = 4;
  localparam int HALF_WRITES = 4;
  localparam longint unsigned ADDRESS_MASK = 64'h0000_ffff_ffff_ffff;
  localparam longint unsigned NO_SOURCE = 64'hffff_ffff_ffff_ffff;

  // l1 contents
  longint unsigned l1_seed = 64'd1;
  int l1_error_permille = 0;
  bit l1_bad [longint unsigned];

  // index lists in shared memory, one 32-bit word per key (byte address / 4)
  int unsigned index_store [int unsigned];

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic byte unsigned l1_byte(longint unsigned address);
    longint unsigned word;
    word = mix(((address & ADDRESS_MASK) >> 3) ^ l1_seed);
    return word[8 * address[2:0] +: 8];
  endfunction

  function automatic bit l1_error(longint unsigned line, bit half);
    longint unsigned key;
    key = {line[62:0], half};
    if (l1_bad.exists(key))
      return 1'b1;
    if (l1_error_permille == 0)
      return 1'b0;
    return (mix(key ^ (l1_seed << 1) ^ 64'h5bd1_e995_0000_0000) % 1000) < longint'(l1_error_permille);
  endfunction

  function automatic int unsigned index_word(int unsigned address);
    int unsigned key;
    key = (address & 32'h3ffff) >> 2;
    if (index_store.exists(key))
      return index_store[key];
    return 32'd0;
  endfunction

  class gcu_descriptor;
    int number;
    longint sent;
    int index_address;
    int row_count;
    longint unsigned src_base;
    int bar_addr;
    longint unsigned stride;
    int width;
    int row_valid;
    int unsigned index_bound;
    int tile_base;
    int pitch;
    int swizzle_mode;
    bit coalesce;
    bit error_report;
    int unsigned index [$];
  endclass

  typedef struct {
    longint unsigned line;
    int first;
    int last;
    int row_byte;
    int cost0;
    int cost1;
  } segment_t;

  typedef struct {
    longint unsigned line;
    int number;
    int segments;
    int writes0;
    int writes1;
  } window_entry_t;

  class gcu_model;

    // window depth of the unit under test
    int window_lines;

    // configuration at the tail of the link
    longint unsigned default_stride [4];
    int swizzle_modes [4];
    bit coalesce_enable;
    bit error_report_enable;
    bit desc0_pending;
    bit [127:0] desc0_flit;

    gcu_descriptor descriptors [$];

    // expected shared-memory image
    byte unsigned image [SMEM_BYTES];
    bit written [SMEM_BYTES];
    int owner [SMEM_BYTES];
    int place [SMEM_BYTES];
    int collisions;

    // barrier totals by bar_addr
    longint bar_total [int];
    int bar_descriptors [int];
    bit bar_err_must [int];
    bit bar_err_may [int];

    // l1 requests by line
    int line_segments [longint unsigned];
    int line_requests [longint unsigned];
    window_entry_t window [$];

    function new(int lines);
      window_lines = lines;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) begin
        default_stride[s] = 0;
        swizzle_modes[s] = 0;
      end
      coalesce_enable = 1'b1;
      error_report_enable = 1'b1;
      desc0_pending = 1'b0;
      desc0_flit = '0;
      descriptors.delete();
      for (int a = 0; a < SMEM_BYTES; a++) begin
        image[a] = 8'd0;
        written[a] = 1'b0;
        owner[a] = -1;
        place[a] = 0;
      end
      collisions = 0;
      bar_total.delete();
      bar_descriptors.delete();
      bar_err_must.delete();
      bar_err_may.delete();
      line_segments.delete();
      line_requests.delete();
      window.delete();
    endfunction

    // flits in link order, returning the descriptor that a DESC1 completes
    function gcu_descriptor flit(bit [127:0] data);
      gcu_descriptor d;
      d = null;
      case (data[3:0])
        4'd1: begin
          desc0_pending = 1'b1;
          desc0_flit = data;
        end
        4'd2: begin
          if (desc0_pending)
            d = decode(desc0_flit, data);
          desc0_pending = 1'b0;
        end
        4'd3: begin
          desc0_pending = 1'b0;
          configure(data);
        end
        default: desc0_pending = 1'b0;
      endcase
      return d;
    endfunction

    function void configure(bit [127:0] data);
      case (data[5:4])
        2'd0: default_stride[data[7:6]] = {32'd0, data[35:8], 4'd0};
        2'd1: begin
          for (int s = 0; s < 4; s++)
            swizzle_modes[s] = data[6 + 2 * s +: 2];
        end
        2'd2: begin
          coalesce_enable = data[6];
          error_report_enable = data[7];
        end
        default: ;
      endcase
    endfunction

    function gcu_descriptor decode(bit [127:0] d0, bit [127:0] d1);
      gcu_descriptor d;
      d = new();
      d.number = -1;
      d.sent = 0;
      d.index_address = {d0[17:4], 4'd0};
      d.row_count = d0[29:18];
      d.src_base = {16'd0, d0[73:30], 4'd0};
      d.bar_addr = d0[88:74];
      d.stride = d0[91] ? default_stride[d0[90:89]] : {32'd0, d1[31:4], 4'd0};
      d.width = (d1[37:32] == 6'd0) ? 1024 : 16 * d1[37:32];
      d.row_valid = d1[48:38];
      d.index_bound = d1[68:49];
      d.tile_base = {d1[82:69], 4'd0};
      d.pitch = {d1[89:83], 4'd0};
      d.swizzle_mode = swizzle_modes[d1[91:90]];
      d.coalesce = coalesce_enable;
      d.error_report = error_report_enable;
      return d;
    endfunction

    function void load_index(gcu_descriptor d);
      d.index.delete();
      for (int r = 0; r < d.row_count; r++)
        d.index.push_back(index_word(d.index_address + 4 * r));
    endfunction

    function longint unsigned src_address(gcu_descriptor d, int r, int j);
      return (d.src_base + longint'(d.index[r]) * d.stride + longint'(j)) & ADDRESS_MASK;
    endfunction

    function int dest_address(gcu_descriptor d, int r, int j);
      int x;
      x = r & ((1 << d.swizzle_mode) - 1);
      return ((d.tile_base + r * d.pitch + j) ^ (16 * x)) & (SMEM_BYTES - 1);
    endfunction

    function bit out_of_bounds(gcu_descriptor d, int r);
      return d.index[r] >= d.index_bound;
    endfunction

    function byte unsigned expected_byte(gcu_descriptor d, int r, int j);
      longint unsigned source;
      if (out_of_bounds(d, r) || j >= d.row_valid)
        return 8'd0;
      source = src_address(d, r, j);
      if (l1_error(source >> 7, source[6]))
        return 8'd0;
      return l1_byte(source);
    endfunction

    // shared-memory words that the bytes of one segment in one half make
    function int half_cost(gcu_descriptor d, int r, segment_t s, int half);
      int low;
      int high;
      int words [$];
      int word;
      low = (s.first > 64 * half) ? s.first : 64 * half;
      high = (s.last < 64 * half + 63) ? s.last : 64 * half + 63;
      for (int c = low; c <= high; c += 16) begin
        word = dest_address(d, r, s.row_byte + c - s.first) >> 6;
        if (words.size() == 0 || words[0] != word && (words.size() < 2 || words[1] != word))
          words.push_back(word);
      end
      return words.size();
    endfunction

    function void row_segments(gcu_descriptor d, int r, output segment_t segments [$]);
      longint unsigned start;
      longint unsigned address;
      segment_t s;
      int j;
      int count;
      segments.delete();
      start = src_address(d, r, 0);
      j = 0;
      while (j < d.width) begin
        address = (start + longint'(j)) & ADDRESS_MASK;
        s.line = address >> 7;
        s.first = int'(address[6:0]);
        count = 128 - s.first;
        if (count > d.width - j)
          count = d.width - j;
        s.last = s.first + count - 1;
        s.row_byte = j;
        s.cost0 = 0;
        s.cost1 = 0;
        s.cost0 = half_cost(d, r, s, 0);
        s.cost1 = half_cost(d, r, s, 1);
        segments.push_back(s);
        j += count;
      end
    endfunction

    // coalescing when every row reaches the window before the line's first beat
    function void request(gcu_descriptor d, segment_t s);
      window_entry_t e;
      int found;
      if (!d.coalesce) begin
        line_requests[s.line] = line_requests.exists(s.line) ? line_requests[s.line] + 1 : 1;
        return;
      end
      found = -1;
      for (int k = window.size() - 1; k >= 0; k--)
        if (window[k].line == s.line && window[k].number == d.number) begin
          found = k;
          break;
        end
      if (found >= 0 && window[found].segments < LINE_SEGMENTS
          && window[found].writes0 + s.cost0 <= HALF_WRITES
          && window[found].writes1 + s.cost1 <= HALF_WRITES) begin
        window[found].segments++;
        window[found].writes0 += s.cost0;
        window[found].writes1 += s.cost1;
        return;
      end
      e.line = s.line;
      e.number = d.number;
      e.segments = 1;
      e.writes0 = s.cost0;
      e.writes1 = s.cost1;

      // a segment past the caps takes over its line's entry in place, so the replacement order stays
      if (found >= 0) begin
        window[found] = e;
      end else begin
        window.push_back(e);
        if (window.size() > window_lines)
          void'(window.pop_front());
      end
      line_requests[s.line] = line_requests.exists(s.line) ? line_requests[s.line] + 1 : 1;
    endfunction

    function void phase_begin();
      window.delete();
      line_requests.delete();
    endfunction

    // destination chunks hit twice by one descriptor, or already expected from another
    function bit collides(gcu_descriptor d);
      bit seen [int];
      int chunk;
      for (int r = 0; r < d.row_count; r++)
        for (int j = 0; j < d.width; j += 16) begin
          chunk = dest_address(d, r, j) >> 4;
          if (seen.exists(chunk) || written[16 * chunk])
            return 1'b1;
          seen[chunk] = 1'b1;
        end
      return 1'b0;
    endfunction

    function void add(gcu_descriptor d);
      segment_t segments [$];
      int a;
      int low;
      int high;
      bit touched;
      d.number = descriptors.size();
      descriptors.push_back(d);
      if (d.index.size() != d.row_count)
        load_index(d);
      if (!bar_total.exists(d.bar_addr)) begin
        bar_total[d.bar_addr] = 0;
        bar_descriptors[d.bar_addr] = 0;
        bar_err_must[d.bar_addr] = 1'b0;
        bar_err_may[d.bar_addr] = 1'b0;
      end
      bar_total[d.bar_addr] += longint'(d.row_count) * d.width;
      bar_descriptors[d.bar_addr]++;
      for (int r = 0; r < d.row_count; r++) begin
        for (int j = 0; j < d.width; j++) begin
          a = dest_address(d, r, j);
          if (written[a])
            collisions++;
          written[a] = 1'b1;
          owner[a] = d.number;
          place[a] = 1024 * r + j;
          image[a] = expected_byte(d, r, j);
        end
        if (out_of_bounds(d, r))
          continue;
        row_segments(d, r, segments);
        foreach (segments[k]) begin
          line_segments[segments[k].line] = line_segments.exists(segments[k].line)
                                            ? line_segments[segments[k].line] + 1 : 1;
          request(d, segments[k]);
          for (int h = 0; h < 2; h++) begin
            low = (segments[k].first > 64 * h) ? segments[k].first : 64 * h;
            high = (segments[k].last < 64 * h + 63) ? segments[k].last : 64 * h + 63;
            touched = low <= high;
            if (touched && l1_error(segments[k].line, h[0]) && d.error_report) begin
              bar_err_may[d.bar_addr] = 1'b1;
              if (segments[k].row_byte + low - segments[k].first < d.row_valid)
                bar_err_must[d.bar_addr] = 1'b1;
            end
          end
        end
      end
    endfunction

    // line and half (line * 2 + half) whose beat supplies a byte with l1 data, else NO_SOURCE
    function longint unsigned source_half(int a);
      gcu_descriptor d;
      longint unsigned source;
      int r;
      int j;
      if (!written[a])
        return NO_SOURCE;
      d = descriptors[owner[a]];
      r = place[a] >> 10;
      j = place[a] & 1023;
      if (out_of_bounds(d, r) || j >= d.row_valid)
        return NO_SOURCE;
      source = src_address(d, r, j);
      return {source[62:7], source[6]};
    endfunction

  endclass

  // admission with every half at cost 1, as in aligned traffic without merges or zero beats
  class gcu_admission;
    int finish;
    int walk_free;
    int bound;
    int undecided;

    function new();
      finish = 0;
      walk_free = 0;
      bound = 0;
      undecided = 0;
    endfunction

    // the decision made in one cycle, from the beat captured two edges before its end (folded),
    // the beat captured at its start, the beat that l1_rsp_ready lets in at its end, and
    // smem_wr_ready at its start
    function bit decide(bit folded, bit captured, bit admitted, bit stalled);
      int start;
      int finish_known;
      int walk_known;
      bit admit;
      finish_known = finish;
      walk_known = walk_free;
      if (folded) begin
        start = finish > walk_free + 2 ? finish : walk_free + 2;
        if (start < 2)
          start = 2;
        finish_known = start + 1;
        walk_known = walk_free + 1;
      end
      undecided = int'(captured) + int'(admitted);
      bound = finish_known + int'(stalled);
      if (stalled)
        admit = bound + 3 <= 126;
      else
        admit = bound <= 7 - undecided;
      if (walk_known > 3 - undecided)
        admit = 1'b0;
      finish = bound > 0 ? bound - 1 : 0;
      walk_free = walk_known > 0 ? walk_known - 1 : 0;
      return admit;
    endfunction

  endclass

endpackage
