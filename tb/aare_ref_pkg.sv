// Reference model of binning, counters, headers and slots
package aare_ref_pkg;

  localparam int WALKERS     = 2;
  localparam int STORE_DEPTH = 256;
  localparam int TILES       = 4096;

  // Header queue of the compactor and the rule of its scan
  localparam int HEADER_QUEUE = 32;
  localparam int SCAN_HEADROOM = 4;

  // SCAN_CYCLES of a scan with hdr_ready high is its steps, its stall cycles and this fill
  localparam int SCAN_FILL = 14;

  typedef struct {
    int ox;
    int oy;
    int width;
    int height;
    int base;
    bit pass_per_path;
  } pass_config_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    bit path_end;
  } segment_t;

  // One walker step: a record, its crossing, or a crossing alone (tile -1)
  typedef struct {
    int              tile;
    longint unsigned record;
    int              cross_tile;
    int              direction;
  } update_t;

  // Field helpers

  function automatic int sign16(int value);
    int low = value & 'hffff;
    return (low >= 32768) ? low - 65536 : low;
  endfunction

  function automatic int sign8(int value);
    int low = value & 'hff;
    return (low >= 128) ? low - 256 : low;
  endfunction

  function automatic int floor_tile(int value);
    return value >>> 8;
  endfunction

  function automatic logic [63:0] segment_bits(segment_t s);
    logic [63:0] data;
    data[15:0]  = 16'(s.x0);
    data[31:16] = 16'(s.y0);
    data[47:32] = 16'(s.x1);
    data[63:48] = 16'(s.y1);
    return data;
  endfunction

  function automatic pass_config_t config_from_registers(int ctrl, int origin, int size, int list_base);
    pass_config_t cfg;
    cfg.pass_per_path = ctrl[0];
    cfg.ox = sign8(origin & 'hff);
    cfg.oy = sign8((origin >> 8) & 'hff);
    cfg.width = (size & 'h3f) + 1;
    cfg.height = ((size >> 8) & 'h3f) + 1;
    cfg.base = list_base & 'hffff;
    return cfg;
  endfunction

  function automatic bit same_config(pass_config_t a, pass_config_t b);
    return a.ox == b.ox && a.oy == b.oy && a.width == b.width && a.height == b.height
        && a.base == b.base && a.pass_per_path == b.pass_per_path;
  endfunction

  function automatic string config_text(pass_config_t cfg);
    return $sformatf("origin (%0d, %0d) size %0d x %0d base 0x%04h pass_per_path %0d",
                     cfg.ox, cfg.oy, cfg.width, cfg.height, cfg.base, cfg.pass_per_path);
  endfunction

  function automatic string segment_text(segment_t s);
    string text = $sformatf("(%0d, %0d) -> (%0d, %0d)", s.x0, s.y0, s.x1, s.y1);
    if (s.path_end)
      text = {text, " path end"};
    return text;
  endfunction

  // Slopes

  function automatic int leading_zeros(int value);
    int count = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (value[bit_index])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic int recip(int value);
    int shift = leading_zeros(value);
    int mantissa = (value << shift) & 'hffff;
    int index = (mantissa >> 6) & 'h1ff;
    int q = 32768 + 64 * index + 32;
    return ((1 << 26) + q) / (2 * q);
  endfunction

  // Records

  function automatic longint unsigned make_record(int row, int col, bit up, int x_in, int y_in, int x_out, int y_out);
    longint unsigned record = 0;
    record |= longint'(row & 'h3f) << 58;
    record |= longint'(col & 'h3f) << 52;
    record |= longint'(up) << 51;
    record |= longint'(x_in & 'h1ff) << 42;
    record |= longint'(y_in & 'h1ff) << 33;
    record |= longint'(x_out & 'h1ff) << 24;
    record |= longint'(y_out & 'h1ff) << 15;
    return record;
  endfunction

  function automatic string record_text(longint unsigned record);
    return $sformatf("tile (%0d, %0d) up %0d in (%0d, %0d) out (%0d, %0d)",
                     int'(record >> 58), int'((record >> 52) & 'h3f), int'((record >> 51) & 1),
                     int'((record >> 42) & 'h1ff), int'((record >> 33) & 'h1ff), int'((record >> 24) & 'h1ff),
                     int'((record >> 15) & 'h1ff));
  endfunction

  function automatic int x_at(int y, int x0, int y0, int x1, int y1, int sx, int adx, longint slope, int sh);
    longint offset;
    if (y == y0)
      return x0;
    if (y == y1)
      return x1;
    offset = (longint'(y - y0) * slope) >>> sh;
    if (offset > adx)
      offset = adx;
    return x0 + sx * int'(offset);
  endfunction

  function automatic int y_at(int x, int x0, int y0, int dy, longint slope, int shx);
    longint offset = (longint'((x >= x0) ? x - x0 : x0 - x) * slope) >>> shx;
    if (offset > dy)
      offset = dy;
    return y0 + int'(offset);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Entry and exit points of the record of column col in one row part, in
  // absolute u. Columns outside the window use the same arithmetic.
  function automatic void record_ends(int col, int ox, int ca, int cb, int xa, int ya, int xb, int yb, int x0,
                                      int y0, int dy, int sx, longint slope_y, int shx, output int x_in,
                                      output int y_in, output int x_out, output int y_out);
    int left = 256 * (ox + col);
    if (col == ca) begin
      x_in = xa;
      y_in = ya;
    end else begin
      x_in = (sx > 0) ? left : left + 256;
      y_in = clamp(y_at(x_in, x0, y0, dy, slope_y, shx), ya, yb);
    end
    if (col == cb) begin
      x_out = xb;
      y_out = yb;
    end else begin
      x_out = (sx > 0) ? left + 256 : left;
      y_out = clamp(y_at(x_out, x0, y0, dy, slope_y, shx), ya, yb);
    end
  endfunction

  // Walker steps of one segment, row by row from the top. A row is walked
  // from its entry column towards its exit column, and the row's crossing
  // goes with the record that decides its column, or with the row's first
  // record when that one lies outside the window.
  function automatic void bin_segment(segment_t s, pass_config_t cfg, ref update_t updates[$]);
    int x0 = s.x0;
    int y0 = s.y0;
    int x1 = s.x1;
    int y1 = s.y1;
    int direction = 1;
    int dy;
    int adx;
    int sx;
    int sh;
    int shx;
    longint slope;
    longint slope_y;
    int row_first;
    int row_last;

    updates.delete();
    if (y0 == y1)
      return;
    if (y1 < y0) begin
      int swap_x = x0;
      int swap_y = y0;
      x0 = x1;
      y0 = y1;
      x1 = swap_x;
      y1 = swap_y;
      direction = -1;
    end

    dy = y1 - y0;
    adx = (x1 >= x0) ? x1 - x0 : x0 - x1;
    sx = (x1 >= x0) ? 1 : -1;
    slope = longint'(adx) * longint'(recip(dy));
    sh = 25 - leading_zeros(dy);
    slope_y = (adx > 0) ? longint'(dy) * longint'(recip(adx)) : 0;
    shx = (adx > 0) ? 25 - leading_zeros(adx) : 0;

    row_first = floor_tile(y0) - cfg.oy;
    row_last = floor_tile(y1 - 1) - cfg.oy;
    if (row_first < 0) row_first = 0;
    if (row_last > cfg.height - 1) row_last = cfg.height - 1;

    for (int row = row_first; row <= row_last; row++) begin
      int top = 256 * (cfg.oy + row);
      int ya = (y0 > top) ? y0 : top;
      int yb = (y1 < top + 256) ? y1 : top + 256;
      int xa = x_at(ya, x0, y0, x1, y1, sx, adx, slope, sh);
      int xb = x_at(yb, x0, y0, x1, y1, sx, adx, slope, sh);
      int ca = floor_tile(xa) - cfg.ox;
      int cb = floor_tile(xb) - cfg.ox;
      int step = (cb >= ca) ? 1 : -1;
      int low = (ca < cb) ? ca : cb;
      int high = (ca < cb) ? cb : ca;
      int cross_col = cb;
      int cross_tile = -1;
      if (low < 0) low = 0;
      if (high > cfg.width - 1) high = cfg.width - 1;

      // Crossing column: the first record of nonzero height in the order of
      // travel, tiles outside the window included
      if (y0 <= top) begin
        for (int col = ca; col != cb + step; col += step) begin
          int x_in;
          int y_in;
          int x_out;
          int y_out;
          record_ends(col, cfg.ox, ca, cb, xa, ya, xb, yb, x0, y0, dy, sx, slope_y, shx, x_in, y_in, x_out, y_out);
          if (y_out != y_in) begin
            cross_col = col;
            break;
          end
        end
        if (cross_col < 0)
          cross_tile = row * 64;
        else if (cross_col < cfg.width - 1)
          cross_tile = row * 64 + cross_col + 1;
      end

      if (low <= high) begin
        int col = (step > 0) ? low : high;
        bit decided_in_window = cross_col >= low && cross_col <= high;
        for (int n = 0; n <= high - low; n++) begin
          update_t u;
          int left = 256 * (cfg.ox + col);
          int x_in;
          int y_in;
          int x_out;
          int y_out;
          record_ends(col, cfg.ox, ca, cb, xa, ya, xb, yb, x0, y0, dy, sx, slope_y, shx, x_in, y_in, x_out, y_out);
          u.tile = row * 64 + col;
          u.record = make_record(row, col, direction < 0, x_in - left, y_in - top, x_out - left, y_out - top);
          u.cross_tile = ((decided_in_window && col == cross_col) || (!decided_in_window && n == 0)) ? cross_tile : -1;
          u.direction = direction;
          updates.push_back(u);
          col += step;
        end
      end else if (cross_tile >= 0) begin
        update_t u;
        u.tile = -1;
        u.record = 0;
        u.cross_tile = cross_tile;
        u.direction = direction;
        updates.push_back(u);
      end
    end
  endfunction

  // First record of a lane

  // Segment ordered so that y runs downward
  function automatic segment_t downward(segment_t s);
    segment_t ordered = s;
    if (s.y1 < s.y0) begin
      ordered.x0 = s.x1;
      ordered.y0 = s.y1;
      ordered.x1 = s.x0;
      ordered.y1 = s.y0;
    end
    return ordered;
  endfunction

  // Window rows of the segment in one lane, as lane rows first to last, or first > last for none
  function automatic void lane_rows(segment_t s, pass_config_t cfg, int lane, output int first, output int last);
    segment_t d = downward(s);
    int row_from = floor_tile(d.y0) - cfg.oy;
    int row_to = floor_tile(d.y1 - 1) - cfg.oy;
    if (row_from < 0) row_from = 0;
    if (row_to > cfg.height - 1) row_to = cfg.height - 1;
    row_from += (lane - row_from + 1024) % 4;
    row_to -= (row_to - lane + 1024) % 4;
    first = row_from / 4;
    last = (row_to < row_from) ? first - 1 : row_to / 4;
  endfunction

  // Lane row at which the walker starts, the estimate from the entry point. A step moves the estimate's
  // fraction, so that a bench can tell the entries that a single step decides.
  function automatic int start_row(segment_t s, pass_config_t cfg, int lane, int step = 0);
    segment_t d = downward(s);
    int dy = d.y1 - d.y0;
    int dx = d.x1 - d.x0;
    int adx = (dx < 0) ? -dx : dx;
    int first;
    int last;
    int bottom;
    int entry;
    int normalized;
    int fraction;
    longint skip;
    lane_rows(s, cfg, lane, first, last);
    if (first > last)
      return -1;
    bottom = 256 * (cfg.oy + 4 * first + lane + 1) - d.y0;
    entry = (dx > 0) ? 256 * cfg.ox - d.x0 : d.x0 - (256 * (cfg.ox + cfg.width) - 1);
    if (dx == 0 || entry <= 0 || entry > adx)
      return first;
    normalized = (entry << leading_zeros(adx)) & 'hffff;
    fraction = (normalized * recip(adx)) >> 13;
    fraction = fraction - (fraction >> 8) + step;
    skip = (longint'(fraction) * dy - 4096 * longint'(bottom - 1021)) >>> 22;
    if (skip < 0)
      skip = 0;
    if (skip > last - first)
      skip = last - first;
    return first + int'(skip);
  endfunction

  // Whether the row part lies wholly right of the window
  function automatic bit right_of_window(segment_t s, pass_config_t cfg, int row);
    segment_t d = downward(s);
    int dy = d.y1 - d.y0;
    int adx = (d.x1 >= d.x0) ? d.x1 - d.x0 : d.x0 - d.x1;
    int sx = (d.x1 >= d.x0) ? 1 : -1;
    longint slope = longint'(adx) * longint'(recip(dy));
    int sh = 25 - leading_zeros(dy);
    int top = 256 * (cfg.oy + row);
    int ya = (d.y0 > top) ? d.y0 : top;
    int yb = (d.y1 < top + 256) ? d.y1 : top + 256;
    int ca = floor_tile(x_at(ya, d.x0, d.y0, d.x1, d.y1, sx, adx, slope, sh)) - cfg.ox;
    int cb = floor_tile(x_at(yb, d.x0, d.y0, d.x1, d.y1, sx, adx, slope, sh)) - cfg.ox;
    return ((ca < cb) ? ca : cb) > cfg.width - 1;
  endfunction

  // Cycle of the lane's first record store write for a segment accepted by an idle binner, counted as in
  // the first latency table, or -1 when the lane writes no record. The walker spends a cycle on every row
  // without a record that it visits first, and one more when its downward walk ends early.
  function automatic int first_write_cycle(segment_t s, pass_config_t cfg, int lane, int step = 0);
    update_t updates[$];
    bit records[64];
    segment_t d = downward(s);
    bit moves_left = d.x1 < d.x0;
    bit moves_right = d.x1 > d.x0;
    int first;
    int last;
    int start;
    int cycle = 9 + lane;
    for (int row = 0; row < 64; row++)
      records[row] = 0;
    bin_segment(s, cfg, updates);
    foreach (updates[n])
      if (updates[n].tile >= 0)
        records[updates[n].tile / 64] = 1;
    lane_rows(s, cfg, lane, first, last);
    start = start_row(s, cfg, lane, step);
    if (start < 0)
      return -1;

    // Down from the start row, ending at a row right of the window that the segment does not leave
    for (int j = start; j <= last; j++) begin
      if (records[4 * j + lane])
        return cycle;
      cycle++;
      if (j != last && !moves_left && right_of_window(s, cfg, 4 * j + lane)) begin
        if (start > first)
          cycle++;
        break;
      end
    end

    // Up through the rows above the start
    for (int j = start - 1; j >= first; j--) begin
      if (records[4 * j + lane])
        return cycle;
      cycle++;
      if (!moves_right && right_of_window(s, cfg, 4 * j + lane))
        break;
    end
    return -1;
  endfunction

  // Headers

  function automatic longint unsigned tile_header(bit cont, int row, int col, int span, int count, int slot, int backdrop);
    longint unsigned header = 0;
    header |= longint'(cont) << 61;
    header |= longint'(row & 'h3f) << 55;
    header |= longint'(col & 'h3f) << 49;
    header |= longint'(span & 'h3f) << 43;
    header |= longint'(count & 'h3ff) << 33;
    header |= longint'(slot & 'hffff) << 17;
    header |= longint'(backdrop & 'hffff) << 1;
    return header;
  endfunction

  function automatic longint unsigned span_header(bit cont, int row, int col, int length, int backdrop);
    longint unsigned header = longint'(1) << 62;
    header |= longint'(cont) << 61;
    header |= longint'(row & 'h3f) << 55;
    header |= longint'(col & 'h3f) << 49;
    header |= longint'(length & 'h7f) << 42;
    header |= longint'(backdrop & 'hffff) << 1;
    return header;
  endfunction

  function automatic longint unsigned pass_end_header(bit cont, bit stopped, int records, int headers, int base);
    longint unsigned header = longint'(2) << 62;
    header |= longint'(cont) << 61;
    header |= longint'(stopped) << 60;
    header |= longint'(records & 'hffff) << 32;
    header |= longint'(headers & 'hffff) << 16;
    header |= longint'(base & 'hffff);
    return header;
  endfunction

  function automatic string header_text(longint unsigned header);
    int kind = int'(header >> 62);
    int cont = int'((header >> 61) & 1);
    int backdrop = sign16(int'((header >> 1) & 'hffff));
    case (kind)
      0: return $sformatf("tile header cont %0d (%0d, %0d) span %0d count %0d slot 0x%04h backdrop %0d",
                          cont, int'((header >> 55) & 'h3f), int'((header >> 49) & 'h3f), int'((header >> 43) & 'h3f),
                          int'((header >> 33) & 'h3ff), int'((header >> 17) & 'hffff), backdrop);
      1: return $sformatf("span header cont %0d (%0d, %0d) length %0d backdrop %0d",
                          cont, int'((header >> 55) & 'h3f), int'((header >> 49) & 'h3f), int'((header >> 42) & 'h7f),
                          backdrop);
      2: return $sformatf("pass-end header cont %0d stopped %0d records %0d headers %0d base 0x%04h",
                          cont, int'((header >> 60) & 1), int'((header >> 32) & 'hffff), int'((header >> 16) & 'hffff),
                          int'(header & 'hffff));
      default: return $sformatf("header of kind 3 (0x%016h)", header);
    endcase
  endfunction

  // Counts, backdrops and first slots of the tiles of one pass
  class tile_map;
    int count[TILES];
    int backdrop[TILES];
    int slot[TILES];
    longint unsigned headers[$];
    int step_headers[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TILES; t++) begin
        count[t] = 0;
        backdrop[t] = 0;
        slot[t] = -1;
      end
      headers.delete();
      step_headers.delete();
    endfunction

    // Tile and span headers in scan order
    function void make_headers(pass_config_t cfg, bit cont);
      int offset = 0;
      int run_start[64];
      headers.delete();
      step_headers.delete();
      for (int t = 0; t < TILES; t++)
        slot[t] = -1;
      for (int r = 0; r < 64; r++)
        run_start[r] = 0;
      for (int j = 0; j < (cfg.height + 3) / 4; j++) begin
        for (int col = 0; col < cfg.width; col++) begin
          int earlier = headers.size();
          for (int lane = 0; lane < 4; lane++) begin
            int row = 4 * j + lane;
            int tile = row * 64 + col;
            int value;
            if (row >= cfg.height)
              continue;
            slot[tile] = (cfg.base + offset) & 'hffff;
            offset += count[tile];
            value = backdrop[tile] & 'hffff;
            if (count[tile] != 0) begin
              headers.push_back(tile_header(cont, row, col, (value != 0) ? col - run_start[row] : 0,
                                            count[tile], slot[tile], value));
              run_start[row] = col + 1;
            end else if (col == cfg.width - 1 && value != 0) begin
              headers.push_back(span_header(cont, row, run_start[row], cfg.width - run_start[row], value));
            end
          end
          step_headers.push_back(headers.size() - earlier);
        end
      end
    endfunction
  endclass

  // Counters and records of one pass
  class pass_model;
    pass_config_t cfg;
    int count[TILES];
    int crossing[TILES];
    int lane_records[4];
    int records;
    int bag[longint unsigned];

    function new(pass_config_t cfg_in);
      cfg = cfg_in;
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TILES; t++) begin
        count[t] = 0;
        crossing[t] = 0;
      end
      for (int lane = 0; lane < 4; lane++)
        lane_records[lane] = 0;
      records = 0;
      bag.delete();
    endfunction

    function void add_updates(ref update_t updates[$]);
      foreach (updates[n]) begin
        if (updates[n].tile >= 0) begin
          count[updates[n].tile]++;
          lane_records[(updates[n].tile / 64) % 4]++;
          records++;
          if (bag.exists(updates[n].record))
            bag[updates[n].record]++;
          else
            bag[updates[n].record] = 1;
        end
        if (updates[n].cross_tile >= 0)
          crossing[updates[n].cross_tile] += updates[n].direction;
      end
    endfunction

    function void add_segment(segment_t s);
      update_t updates[$];
      bin_segment(s, cfg, updates);
      add_updates(updates);
    endfunction

    // Expected counts, backdrops, headers and slots
    function tile_map expected(bit cont);
      tile_map map = new();
      for (int row = 0; row < 64; row++) begin
        int sum = 0;
        for (int col = 0; col < 64; col++) begin
          sum += crossing[row * 64 + col];
          map.backdrop[row * 64 + col] = sign16(sum);
          map.count[row * 64 + col] = count[row * 64 + col];
        end
      end
      map.make_headers(cfg, cont);
      return map;
    endfunction
  endclass

  // Scan load

  // Queue depths of the header backlog study
  localparam int STUDY_DEPTHS [5] = '{16, 24, 32, 48, 64};

  typedef struct {
    int steps;
    int headers;
    int peak;
    int peak_step;
    int stalls;
  } scan_load_t;

  // Scan of one pass, one step a cycle from its first step on, under the
  // scan's rule for a header queue of the given depth (0 for no bound). The
  // backlog after a step is the occupancy of the queue in the next cycle
  // plus the step's own headers, which are still in the second stage. Its
  // peak is taken over the steps that another step follows, because only
  // those can hold one up: a pass scans without a stall exactly when the
  // peak is at most depth - SCAN_HEADROOM. step_cycle gets each step's cycle.
  function automatic scan_load_t scan_load(ref int step_headers[$], input int depth, ref int step_cycle[$]);
    scan_load_t load;
    int occupancy = 0;
    int staged = 0;
    int cycle = 0;
    int s = 0;
    load.steps = step_headers.size();
    load.headers = 0;
    load.peak = 0;
    load.peak_step = 0;
    load.stalls = 0;
    step_cycle.delete();
    while (s < load.steps) begin
      bit take = depth <= 0 || occupancy + staged <= depth - SCAN_HEADROOM;
      int entering = staged;
      occupancy = occupancy + entering - ((occupancy > 0) ? 1 : 0);
      if (take) begin
        staged = step_headers[s];
        load.headers += staged;
        step_cycle.push_back(cycle);
        if (s < load.steps - 1 && occupancy + staged > load.peak) begin
          load.peak = occupancy + staged;
          load.peak_step = s;
        end
        s++;
      end else begin
        staged = 0;
        load.stalls++;
      end
      cycle++;
    end
    return load;
  endfunction

  // Cycle in which the queue sends each header of a scan, in scan order, with the cycles of its steps
  // from scan_load. The second stage pushes a step's headers in the cycle after the step, and the queue
  // sends the oldest one a cycle from the cycle after the push.
  function automatic void header_send_cycles(ref int step_headers[$], ref int step_cycle[$], ref int send_cycle[$]);
    int free = 0;
    send_cycle.delete();
    foreach (step_headers[s])
      for (int n = 0; n < step_headers[s]; n++) begin
        int arrival = step_cycle[s] + 2;
        int sent = (arrival > free) ? arrival : free;
        send_cycle.push_back(sent);
        free = sent + 1;
      end
  endfunction

  function automatic string scan_load_text(ref int step_headers[$]);
    int step_cycle[$];
    scan_load_t free = scan_load(step_headers, 0, step_cycle);
    string stalls = "";
    string depths = "";
    foreach (STUDY_DEPTHS[n]) begin
      scan_load_t load = scan_load(step_headers, STUDY_DEPTHS[n], step_cycle);
      stalls = {stalls, (n > 0) ? "/" : "", $sformatf("%0d", load.stalls)};
      depths = {depths, (n > 0) ? "/" : "", $sformatf("%0d", STUDY_DEPTHS[n])};
    end
    return $sformatf("%0d steps, %0d headers, backlog peak %0d at step %0d, stall cycles %s for depths %s",
                     free.steps, free.headers, free.peak, free.peak_step, stalls, depths);
  endfunction

  // Scan step of a tile or span header. A span header leaves with the row's
  // last column.
  function automatic int header_step(longint unsigned header, int width);
    int row = int'((header >> 55) & 'h3f);
    int col = int'((header >> 49) & 'h3f);
    return width * (row / 4) + ((header >> 62 == 1) ? width - 1 : col);
  endfunction

  // Backlog after each scan step as a testbench measures it: the headers of
  // the steps up to it, from the fields of the headers seen at the port, less
  // the headers that left the port up to SENT_LAG edges after the edge at
  // which the compactor's credits show the step. A header that the queue
  // sends in a cycle leaves the port two edges later, and the credits of a
  // step show one edge after it, so this is the backlog of scan_load.
  localparam int SENT_LAG = 1;

  function automatic void measured_backlog(ref longint step_edge[$], ref longint header_edge[$],
                                           ref longint unsigned headers[$], input int width, output int peak,
                                           output int peak_step);
    int issued = 0;
    int sent = 0;
    peak = 0;
    peak_step = 0;
    for (int s = 0; s < step_edge.size() - 1; s++) begin
      while (issued < headers.size() && header_step(headers[issued], width) <= s)
        issued++;
      while (sent < header_edge.size() && header_edge[sent] <= step_edge[s] + SENT_LAG)
        sent++;
      if (issued - sent > peak) begin
        peak = issued - sent;
        peak_step = s;
      end
    end
  endfunction

  // Measured scan of a pass beside the model's for the design's queue
  function automatic string measured_scan_text(ref int step_headers[$], ref longint step_edge[$],
                                               ref longint header_edge[$], ref longint unsigned headers[$],
                                               input int width);
    int step_cycle[$];
    scan_load_t load = scan_load(step_headers, HEADER_QUEUE, step_cycle);
    int peak;
    int peak_step;
    if (step_edge.size() == 0)
      return "no scan steps seen";
    measured_backlog(step_edge, header_edge, headers, width, peak, peak_step);
    return $sformatf({"measured %0d steps over %0d cycles, %0d headers, backlog peak %0d at step %0d; ",
                      "model with a queue of %0d: %0d steps over %0d cycles, backlog peak %0d at step %0d"},
                     step_edge.size(), step_edge[step_edge.size() - 1] - step_edge[0] + 1, headers.size(), peak,
                     peak_step, HEADER_QUEUE, load.steps, step_cycle[step_cycle.size() - 1] + 1, load.peak,
                     load.peak_step);
  endfunction

endpackage
