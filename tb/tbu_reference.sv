// Tile buffer reference model

package tbu_reference_pkg;

  localparam int QUADS = 256;
  localparam int PIXELS = 4 * QUADS;
  localparam int EXTENSION_ENTRIES = 256;

  // Beat kinds
  localparam bit [2:0] KIND_RESOLVED = 3'd0;
  localparam bit [2:0] KIND_SINGLE = 3'd1;
  localparam bit [2:0] KIND_COLOR0 = 3'd2;
  localparam bit [2:0] KIND_COLOR1 = 3'd3;
  localparam bit [2:0] KIND_META = 3'd4;
  localparam bit [2:0] KIND_EXTENSION = 3'd5;

  // Register offsets
  localparam bit [11:0] REG_CONTROL = 12'h000;
  localparam bit [11:0] REG_MODE = 12'h004;
  localparam bit [11:0] REG_BASE = 12'h008;
  localparam bit [11:0] REG_CLEAR = 12'h00C;
  localparam bit [11:0] REG_POWER = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_OVERFLOW_COUNT = 12'h018;
  localparam bit [11:0] REG_CONFIG = 12'h01C;

  // Power states
  localparam bit [2:0] POWER_OFF = 3'd0;
  localparam bit [2:0] POWER_UP = 3'd1;
  localparam bit [2:0] POWER_ON = 3'd2;
  localparam bit [2:0] POWER_DOWN = 3'd3;
  localparam bit [2:0] POWER_SAFE = 3'd4;

  typedef struct packed {
    bit msaa;
    bit compressed;
    bit [31:0] base;
    bit [31:0] clear;
  } tile_set_t;

  typedef struct packed {
    bit [2:0] count;
    bit [3:0][31:0] color;
    bit [3:0][1:0] index;
  } pixel_t;

  typedef struct packed {
    bit [127:0] data;
    bit [31:0] address;
    bit [2:0] kind;
    bit last;
    bit first;
    bit msaa;
    bit [15:0] tile;
    bit [7:0] quad;
    bit [11:0] index;
    bit lost;
    bit bypass;
  } beat_t;

  function automatic string power_state_name(bit [2:0] state);
    case (state)
      POWER_OFF: return "OFF";
      POWER_UP: return "UP";
      POWER_ON: return "ON";
      POWER_DOWN: return "DOWN";
      POWER_SAFE: return "SAFE";
      default: return "invalid";
    endcase
  endfunction

  // Clear timing in ns, counted from the hclk edge that ends the write's data phase
  // The interface gives the idle time only as a few cycles after the window, so ten are
  // allowed. It does not bound the window after grst_n, where the count reads zero anyway.
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime CLEAR_LANDS_BY = 5.5;
  localparam realtime HELD_DONE_BY = 20 * HCLK_PERIOD;
  localparam realtime WINDOW_ZERO_TO = 4 * HCLK_PERIOD;
  localparam realtime WINDOW_DONE_BY = 7 * HCLK_PERIOD;
  localparam realtime HELD_ZERO_TO = 8 * HCLK_PERIOD;
  localparam realtime RESET_ZERO_TO = 4 * HCLK_PERIOD;
  localparam realtime IDLE_AFTER_WINDOW = 10 * HCLK_PERIOD;
  localparam realtime CORE_RESET_DONE_BY = 10 * HCLK_PERIOD;
  localparam realtime COUNT_LAG = 3 * HCLK_PERIOD;
  localparam realtime NEVER = 1.0e15;

  // gclk edges from the acceptance of an overflowed quad to its count, the last one for a
  // quad that met an empty input stage and no hold
  localparam int COUNT_FIRST = 7;
  localparam int COUNT_LAST = 9;
  localparam int COUNT_LAST_HELD = 64;

  typedef struct {
    realtime first;
    realtime last;
    bit droppable;
    bit held;
  } clear_window_t;

  typedef struct {
    realtime first;
    realtime last;
  } overflow_time_t;

  class tbu_reference;

    // Open tile
    pixel_t pixel[PIXELS];
    bit written[PIXELS];
    tile_set_t tile_set;
    bit tile_open;
    bit tile_lost;
    int tile_number;
    int own_entries;

    // Tiles lost at a power fault and not yet written out
    bit lost_tiles[int];
    int lost_tiles_marked;

    // Closed tiles not yet written out
    int closed_entries[$];
    beat_t expected[$];
    int beats_generated;

    // Merge statistics
    int overflow_quads;
    int overflowed_pixels;
    int extension_allocations;
    int guarded_pixels;
    int ambiguous_merges;

    // Overflow count as last settled, with the overflowed quads and clears since then
    int unsigned overflow_count;
    overflow_time_t overflow_counted[$];
    clear_window_t clears[$];

    // Clear handshake as the port sees it
    // Reads give zero up to zero_to and the count from count_from. A write before busy_to
    // may be held behind the clear written at busy_write.
    realtime zero_to;
    realtime count_from;
    realtime busy_to;
    realtime busy_write;
    int held_clear;
    int clear_writes;
    bit core_held;

    // Configuration sets applied and not yet ended
    int sets_applied;

    // Registers
    bit [1:0] mode_register;
    bit [31:0] base_register;
    bit [31:0] clear_register;
    bit request_register;
    bit [2:0] resolve_lanes;

    // Power sequencer
    // rail_request is the request as the sequencer drives it, which the pin shows a few
    // hclk cycles later. good_low_awaited marks a fall of the request that good has not
    // yet answered.
    bit [2:0] power_state;
    bit power_fault;
    bit request_seen_low;
    bit rail_request;
    bit good_low_awaited;

    function new();
      tile_number = 0;
      beats_generated = 0;
      guarded_pixels = 0;
      ambiguous_merges = 0;
      resolve_lanes = 3'd0;
      lost_tiles_marked = 0;
      overflow_quads = 0;
      overflow_count = 0;
      clear_writes = 0;
      zero_to = -1.0;
      count_from = -1.0;
      busy_to = -1.0;
      busy_write = -1.0;
      held_clear = -1;
      core_held = 1'b0;
      rail_request = 1'b0;
      good_low_awaited = 1'b0;
      fabric_reset();
      core_reset();
    endfunction

    // Return every core-clock state to its reset value
    // The request keeps its level, and OFF decides on it at the next settle.
    function void core_reset();
      tile_open = 1'b0;
      tile_lost = 1'b0;
      lost_tiles.delete();
      own_entries = 0;
      closed_entries.delete();
      expected.delete();
      overflowed_pixels = 0;
      extension_allocations = 0;
      sets_applied = 0;
      power_state = POWER_OFF;
      power_fault = 1'b0;
      request_seen_low = 1'b1;
      tile_set = '0;
      foreach (pixel[i]) pixel[i] = '0;
      foreach (written[i]) written[i] = 1'b0;
    endfunction

    // Return the hclk registers to their reset values
    function void fabric_reset();
      mode_register = 2'b00;
      base_register = 32'h0;
      clear_register = 32'h0;
      request_register = 1'b0;
    endfunction

    function pixel_t single_color(bit [31:0] color);
      pixel_t state = '0;
      state.count = 3'd1;
      state.color[0] = color;
      return state;
    endfunction

    function int match_slot(pixel_t state, bit [31:0] color);
      for (int j = 0; j < int'(state.count); j++)
        if (state.color[j] == color)
          return j;
      return -1;
    endfunction

    function int free_slot(pixel_t state, bit [3:0] mask);
      for (int j = 0; j < int'(state.count); j++) begin
        bit used = 1'b0;
        for (int i = 0; i < 4; i++)
          if (!mask[i] && state.index[i] == j[1:0])
            used = 1'b1;
        if (!used)
          return j;
      end
      return -1;
    endfunction

    function int keepers(pixel_t state, bit [3:0] mask, int slot);
      int total = 0;
      for (int i = 0; i < 4; i++)
        if (!mask[i] && state.index[i] == slot[1:0])
          total++;
      return total;
    endfunction

    function bit needs_entry(pixel_t state, bit [31:0] color, bit [3:0] mask);
      if (!tile_set.msaa || mask == 4'h0 || mask == 4'hF)
        return 1'b0;
      if (match_slot(state, color) >= 0 || free_slot(state, mask) >= 0)
        return 1'b0;
      return state.count == 3'd2;
    endfunction

    function int held_by_closed_tiles();
      int total = 0;
      foreach (closed_entries[i])
        total += closed_entries[i];
      return total;
    endfunction

    // Start a tile with its own set
    function void open_tile(tile_set_t set);
      tile_set = set;
      tile_set.base[3:0] = 4'h0;
      tile_open = 1'b1;
      tile_lost = 1'b0;
      tile_number++;
      own_entries = 0;
      foreach (pixel[i]) pixel[i] = single_color(set.clear);
      foreach (written[i]) written[i] = 1'b0;
    endfunction

    // Drop the coverage of pixels whose entry outcome is free: pixels of one quad that
    // compete for the last entries, or entries that a flushing tile may not have returned.
    function bit [15:0] guard_coverage(bit [7:0] quad, bit [127:0] colors, bit [15:0] coverage);
      int demand = 0;
      int frees = 0;
      int held = held_by_closed_tiles();
      bit [3:0] demanding = 4'h0;
      if (tile_lost)
        return coverage;
      for (int p = 0; p < 4; p++) begin
        pixel_t state = pixel[4 * quad + p];
        bit [3:0] mask = coverage[4 * p +: 4];
        if (needs_entry(state, colors[32 * p +: 32], mask)) begin
          demand++;
          demanding[p] = 1'b1;
        end
        if (tile_set.msaa && mask == 4'hF && state.count >= 3'd3)
          frees++;
      end
      if (demand == 0 || own_entries + held + demand <= EXTENSION_ENTRIES)
        return coverage;
      if (own_entries >= EXTENSION_ENTRIES && frees == 0)
        return coverage;
      for (int p = 0; p < 4; p++)
        if (demanding[p])
          coverage[4 * p +: 4] = 4'h0;
      guarded_pixels += demand;
      return coverage;
    endfunction

    // Find the pixels that a quad changes, and those that it must read first
    function void quad_access(bit [7:0] quad, bit [15:0] coverage, output bit [3:0] touch, output bit [3:0] reads);
      for (int p = 0; p < 4; p++) begin
        touch[p] = tile_set.msaa ? coverage[4 * p +: 4] != 4'h0 : coverage[4 * p];
        reads[p] = touch[p] & tile_set.msaa & written[4 * quad + p];
      end
    endfunction

    // Tell whether a quad may use an extension entry or slot
    function bit uses_extension(bit [7:0] quad, bit [127:0] colors, bit [15:0] coverage);
      if (!tile_set.msaa)
        return 1'b0;
      for (int p = 0; p < 4; p++) begin
        pixel_t state = pixel[4 * quad + p];
        bit [3:0] mask = coverage[4 * p +: 4];
        if (mask != 4'h0 && (state.count >= 3'd3 || needs_entry(state, colors[32 * p +: 32], mask)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Tell whether a quad may wait in the lanes for an extension slot or an entry
    // A pixel that asks for an entry while none is free overflows with no extension access.
    function bit may_hold(bit [7:0] quad, bit [127:0] colors, bit [15:0] coverage);
      if (!tile_set.msaa)
        return 1'b0;
      for (int p = 0; p < 4; p++) begin
        pixel_t state = pixel[4 * quad + p];
        bit [3:0] mask = coverage[4 * p +: 4];
        if (mask != 4'h0 && mask != 4'hF && state.count >= 3'd3)
          return 1'b1;
        if (needs_entry(state, colors[32 * p +: 32], mask) && own_entries + held_by_closed_tiles() < EXTENSION_ENTRIES)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Merge one pixel and report an overflow
    function bit merge_pixel(int address, bit [31:0] color, bit [3:0] mask);
      pixel_t state = pixel[address];
      int slot;
      bit overflowed = 1'b0;

      // MSAA off keeps sample 0 only
      if (!tile_set.msaa) begin
        if (mask[0])
          pixel[address] = single_color(color);
        return 1'b0;
      end

      if (mask == 4'h0)
        return 1'b0;

      // Full coverage leaves one color and frees the entry
      if (mask == 4'hF) begin
        if (state.count >= 3'd3)
          own_entries--;
        pixel[address] = single_color(color);
        return 1'b0;
      end

      // Match, reuse a free slot, or grow
      slot = match_slot(state, color);
      if (slot < 0)
        slot = free_slot(state, mask);
      if (slot < 0) begin
        if (state.count == 3'd2 && own_entries >= EXTENSION_ENTRIES) begin
          slot = keepers(state, mask, 1) < keepers(state, mask, 0) ? 1 : 0;
          overflowed = 1'b1;
        end else begin
          if (state.count == 3'd2) begin
            if (own_entries + held_by_closed_tiles() >= EXTENSION_ENTRIES)
              ambiguous_merges++;
            own_entries++;
            extension_allocations++;
          end
          slot = state.count;
          state.count++;
        end
      end
      state.color[slot] = color;
      for (int i = 0; i < 4; i++)
        if (mask[i])
          state.index[i] = slot[1:0];
      pixel[address] = state;
      return overflowed;
    endfunction

    // Merge a quad in acceptance order and tell whether it overflowed
    // The count itself follows acceptance, since a clear may land while the quad is on its way.
    function bit merge(bit [7:0] quad, bit [127:0] colors, bit [15:0] coverage);
      bit overflowed = 1'b0;
      bit [3:0] touch;
      bit [3:0] reads;

      // A lost tile's state is not defined after the fault
      if (tile_lost)
        return 1'b0;
      quad_access(quad, coverage, touch, reads);
      for (int p = 0; p < 4; p++)
        if (touch[p])
          written[4 * quad + p] = 1'b1;
      for (int p = 0; p < 4; p++)
        if (merge_pixel(4 * quad + p, colors[32 * p +: 32], coverage[4 * p +: 4])) begin
          overflowed = 1'b1;
          overflowed_pixels++;
        end
      if (overflowed)
        overflow_quads++;
      return overflowed;
    endfunction

    // Overflow count

    // Note an overflowed quad accepted at a gclk edge
    function void overflow_taken(realtime accepted, realtime period, bit may_wait);
      overflow_time_t counted;
      counted.first = accepted + COUNT_FIRST * period;
      counted.last = accepted + (may_wait ? COUNT_LAST_HELD : COUNT_LAST) * period;
      overflow_counted.push_back(counted);
    endfunction

    // Take a write to OVERFLOW_COUNT whose data phase ends at an hclk edge
    // A write while a clear may be in flight may be held. The held clear then completes
    // within 20 hclk cycles of the write in flight, and later writes merge into it until it
    // starts, which is not before the clear in flight has completed.
    function void clear_written(realtime at);
      clear_window_t window;
      clear_writes++;
      if (at >= busy_to) begin
        window.first = at;
        window.last = at + CLEAR_LANDS_BY;
        window.droppable = 1'b0;
        window.held = 1'b0;
        clears.push_back(window);
        held_clear = -1;
        busy_write = at;
        busy_to = at + WINDOW_DONE_BY + IDLE_AFTER_WINDOW;
        if (at + WINDOW_ZERO_TO > zero_to)
          zero_to = at + WINDOW_ZERO_TO;
        if (at + WINDOW_DONE_BY + HCLK_PERIOD > count_from)
          count_from = at + WINDOW_DONE_BY + HCLK_PERIOD;
        if (core_held)
          count_from = NEVER;
        return;
      end
      if (held_clear >= 0 && at < busy_write + WINDOW_ZERO_TO) begin
        clears[held_clear].first = at;
      end else begin
        // Hold it behind the clear in flight, which may be the held one that has started
        window.first = at;
        window.last = held_clear >= 0 ? clears[held_clear].last + HELD_DONE_BY : busy_write + HELD_DONE_BY;
        if (at + CLEAR_LANDS_BY > window.last)
          window.last = at + CLEAR_LANDS_BY;
        window.droppable = 1'b0;
        window.held = 1'b1;
        clears.push_back(window);
        held_clear = clears.size() - 1;
      end
      if (at + WINDOW_ZERO_TO > zero_to)
        zero_to = at + WINDOW_ZERO_TO;
      if (at < busy_write + WINDOW_ZERO_TO && busy_write + HELD_ZERO_TO > zero_to)
        zero_to = busy_write + HELD_ZERO_TO;
      if (clears[held_clear].last + HCLK_PERIOD > count_from)
        count_from = clears[held_clear].last + HCLK_PERIOD;
      if (at + WINDOW_DONE_BY + HCLK_PERIOD > count_from)
        count_from = at + WINDOW_DONE_BY + HCLK_PERIOD;
      if (count_from + IDLE_AFTER_WINDOW > busy_to)
        busy_to = count_from + IDLE_AFTER_WINDOW;
      if (core_held)
        count_from = NEVER;
    endfunction

    // Take the first hclk edge with hresetn low
    // A clear written two or more edges before it completes, one written at the edge before
    // is free, and a held write that cannot have started is dropped. A cut clear keeps the
    // count hidden up to the fourth edge and then shows it.
    function void fabric_reset_edge(realtime at);
      bit in_flight = at < count_from;
      bit surely_in_flight = at <= zero_to;
      foreach (clears[i]) begin
        if (clears[i].first > at - 1.5 * HCLK_PERIOD && !clears[i].held)
          clears[i].droppable = 1'b1;
      end
      if (held_clear >= 0) begin
        if (at < busy_write + WINDOW_ZERO_TO)
          clears.delete(held_clear);
        else
          clears[held_clear].droppable = 1'b1;
      end
      held_clear = -1;
      if (surely_in_flight)
        zero_to = at + RESET_ZERO_TO;
      if (in_flight)
        count_from = at + RESET_ZERO_TO + HCLK_PERIOD;
    endfunction

    // Clear the count at a core reset, which a read sees only after the synchronizer lag
    // A clear in flight, or one written during the reset, completes once the core leaves
    // reset, so the count stays hidden for a while after the release.
    function void core_reset_edge(realtime at);
      clear_window_t window;
      core_held = 1'b1;
      overflow_counted.delete();
      clears.delete();
      held_clear = -1;
      window.first = at;
      window.last = at;
      window.droppable = 1'b0;
      window.held = 1'b0;
      clears.push_back(window);
      if (at < count_from)
        count_from = NEVER;
    endfunction

    function void core_release_edge(realtime at);
      core_held = 1'b0;
      if (count_from == NEVER) begin
        count_from = at + CORE_RESET_DONE_BY;
        busy_to = count_from + IDLE_AFTER_WINDOW;
      end
    endfunction

    // Tell whether a read at an hclk edge must give zero, may give zero, or gives the count
    function bit read_hidden(realtime at);
      return at <= zero_to + 0.01;
    endfunction

    function bit read_shows_count(realtime at);
      return at >= count_from - 0.01;
    endfunction

    function bit clear_idle(realtime now);
      return now >= busy_to && now >= count_from;
    endfunction

    // Bound the core's count at any time from one instant to another
    // A quad counted at or before the write's edge never stays, one counted after the
    // latest landing of its clear always does, and one in between may or may not.
    function void count_bounds(realtime from, realtime to, output int unsigned low, output int unsigned high);
      realtime latest = -1.0;
      realtime earliest = -1.0;
      bit maybe_landed = 1'b0;
      bit surely_landed = 1'b0;
      foreach (clears[j]) begin
        if (clears[j].first < to) begin
          maybe_landed = 1'b1;
          if ((clears[j].last < to ? clears[j].last : to) > latest)
            latest = clears[j].last < to ? clears[j].last : to;
        end
        if (!clears[j].droppable && clears[j].last <= from) begin
          surely_landed = 1'b1;
          if (clears[j].first > earliest)
            earliest = clears[j].first;
        end
      end
      low = maybe_landed ? 0 : overflow_count;
      high = surely_landed ? 0 : overflow_count;
      foreach (overflow_counted[i]) begin
        if (overflow_counted[i].last <= from && (!maybe_landed || overflow_counted[i].first > latest))
          low++;
        if (overflow_counted[i].first <= to && (!surely_landed || overflow_counted[i].last > earliest))
          high++;
      end
      if (low > 32'hFFFF)
        low = 32'hFFFF;
      if (high > 32'hFFFF)
        high = 32'hFFFF;
    endfunction

    // Take the count as settled once it is exact and nothing is in flight
    function bit settle_count(realtime now);
      int unsigned low;
      int unsigned high;
      if (!clear_idle(now))
        return 1'b0;
      foreach (overflow_counted[i])
        if (overflow_counted[i].last > now)
          return 1'b0;
      count_bounds(now, now, low, high);
      if (low != high)
        return 1'b0;
      overflow_count = low;
      overflow_counted.delete();
      clears.delete();
      return 1'b1;
    endfunction

    // Take a count read at a quiet point where the outcome was free, if it is one of the outcomes
    function bit resolve_count(realtime now, int unsigned value);
      int unsigned low;
      int unsigned high;
      count_bounds(now, now, low, high);
      if (value < low || value > high)
        return 1'b0;
      overflow_count = value;
      overflow_counted.delete();
      clears.delete();
      return 1'b1;
    endfunction

    function bit [31:0] resolve(pixel_t state);
      bit [31:0] result;
      for (int k = 0; k < 4; k++) begin
        int sum = 2;
        for (int i = 0; i < 4; i++)
          sum += int'(state.color[state.index[i]][8 * k +: 8]);
        result[8 * k +: 8] = sum[9:2];
      end
      return result;
    endfunction

    function bit [31:0] meta_word(pixel_t state);
      return {21'b0, state.count, state.index[3], state.index[2], state.index[1], state.index[0]};
    endfunction

    function void add_beat(bit [127:0] data, bit [2:0] kind, bit [7:0] quad, int index);
      beat_t beat;
      beat.data = data;
      beat.address = tile_set.base + 32'(16 * index);
      beat.kind = kind;
      beat.last = 1'b0;
      beat.first = index == 0;
      beat.msaa = tile_set.msaa;
      beat.tile = 16'(tile_number);
      beat.quad = quad;
      beat.index = 12'(index);
      beat.lost = 1'b0;
      beat.bypass = 1'b0;
      expected.push_back(beat);
    endfunction

    // Close the tile and queue its beats
    // Keep the count in a local variable, because Verilator 5.046 can return a stale
    // member value after a method called in between has changed it.
    function int close_tile();
      int beats = 0;
      for (int q = 0; q < QUADS; q++) begin
        pixel_t state[4];
        bit [127:0] data;
        int extended[$];
        extended.delete();
        for (int p = 0; p < 4; p++)
          state[p] = pixel[4 * q + p];

        // A lost tile sends one bypass beat a quad, whose data no rule defines
        if (tile_lost) begin
          add_beat('0, KIND_RESOLVED, 8'(q), beats);
          expected[expected.size() - 1].lost = 1'b1;
          expected[expected.size() - 1].bypass = 1'b1;
          beats++;
        end else if (!tile_set.msaa) begin
          for (int p = 0; p < 4; p++)
            data[32 * p +: 32] = state[p].color[0];
          add_beat(data, KIND_SINGLE, 8'(q), beats);
          beats++;
        end else if (!tile_set.compressed) begin
          for (int p = 0; p < 4; p++)
            data[32 * p +: 32] = resolve(state[p]);
          add_beat(data, KIND_RESOLVED, 8'(q), beats);
          beats++;
        end else begin
          for (int p = 0; p < 4; p++)
            data[32 * p +: 32] = state[p].color[0];
          add_beat(data, KIND_COLOR0, 8'(q), beats);
          beats++;
          for (int p = 0; p < 4; p++)
            data[32 * p +: 32] = state[p].color[1];
          add_beat(data, KIND_COLOR1, 8'(q), beats);
          beats++;
          for (int p = 0; p < 4; p++)
            data[32 * p +: 32] = meta_word(state[p]);
          add_beat(data, KIND_META, 8'(q), beats);
          beats++;
          for (int p = 0; p < 4; p++)
            if (state[p].count >= 3'd3)
              extended.push_back(p);
          for (int e = 0; e < extended.size(); e += 2) begin
            data = '0;
            data[63:0] = {state[extended[e]].color[3], state[extended[e]].color[2]};
            if (e + 1 < extended.size())
              data[127:64] = {state[extended[e + 1]].color[3], state[extended[e + 1]].color[2]};
            add_beat(data, KIND_EXTENSION, 8'(q), beats);
            beats++;
          end
        end
      end
      expected[expected.size() - 1].last = 1'b1;
      beats_generated += beats;
      if (tile_lost)
        lost_tiles[tile_number] = 1'b1;
      closed_entries.push_back(tile_set.msaa && !tile_lost ? own_entries : 0);
      own_entries = 0;
      tile_open = 1'b0;
      tile_lost = 1'b0;
      if (sets_applied > 0)
        sets_applied--;
      return beats;
    endfunction

    // Free the entries of the oldest closed tile once its last beat is taken
    function void tile_written(int tile);
      if (closed_entries.size() > 0)
        void'(closed_entries.pop_front());
      if (lost_tiles.exists(tile))
        lost_tiles.delete(tile);
    endfunction

    // Drop the rest of a lost tile once it has sent out_last, and return their number
    function int drop_lost_beats(int tile);
      int dropped = 0;
      while (expected.size() > 0 && int'(expected[0].tile) == tile) begin
        void'(expected.pop_front());
        dropped++;
      end
      return dropped;
    endfunction

    // Mark the tiles that a power fault loses
    // The domain reset frees every entry. An MSAA tile that has started merging or is
    // flushing is lost, and a queued MSAA tile or an MSAA-off tile keeps its beats.
    function void power_fault_event(bit open_tile_started);
      foreach (expected[i])
        if (expected[i].msaa && !expected[i].lost) begin
          expected[i].lost = 1'b1;
          if (!lost_tiles.exists(int'(expected[i].tile))) begin
            lost_tiles[int'(expected[i].tile)] = 1'b1;
            lost_tiles_marked++;
          end
        end
      if (tile_open && tile_set.msaa && open_tile_started && !tile_lost) begin
        tile_lost = 1'b1;
        lost_tiles_marked++;
      end
      foreach (closed_entries[i])
        closed_entries[i] = 0;
      own_entries = 0;
      power_state = POWER_SAFE;
      power_fault = 1'b1;
      request_seen_low = 1'b0;
      rail_request = 1'b0;
    endfunction

    // Note power good seen low, which lets OFF raise the request again
    function void good_seen_low();
      good_low_awaited = 1'b0;
    endfunction

    // Drop the request, and wait for good to fall if it is still high
    function void drop_rail_request(bit good);
      if (rail_request && good)
        good_low_awaited = 1'b1;
      rail_request = 1'b0;
    endfunction

    // A power-up waits while a lost tile is in the lanes or the flush
    function bit lost_pending();
      return tile_lost || lost_tiles.size() > 0;
    endfunction

    // Tell whether a queued, merging or flushing tile uses MSAA
    function bit msaa_outstanding();
      if (tile_open && tile_set.msaa)
        return 1'b1;
      foreach (expected[i])
        if (expected[i].msaa)
          return 1'b1;
      return 1'b0;
    endfunction

    function void apply();
      sets_applied++;
    endfunction

    function bit [1:0] sets_queued();
      return sets_applied >= 2 ? 2'd2 : 2'(sets_applied);
    endfunction

    function bit apply_busy();
      return sets_applied > 2;
    endfunction

    // Register writes
    function void write_register(bit [11:0] address, bit [31:0] data);
      case ({address[11:2], 2'b00})
        REG_MODE: mode_register = data[1:0];
        REG_BASE: base_register = {data[31:4], 4'h0};
        REG_CLEAR: clear_register = data;
        REG_POWER: request_register = data[0];
        default: ;
      endcase
    endfunction

    function bit [31:0] status_word(bit good);
      return {22'b0, sets_queued(), 2'b00, power_fault, overflow_count != 0, good, power_state};
    endfunction

    // Register reads at a quiet point
    function bit [31:0] read_register(bit [11:0] address, bit good);
      case ({address[11:2], 2'b00})
        REG_CONTROL: return {31'b0, apply_busy()};
        REG_MODE: return {30'b0, mode_register};
        REG_BASE: return base_register;
        REG_CLEAR: return clear_register;
        REG_POWER: return {31'b0, request_register};
        REG_STATUS: return status_word(good);
        REG_OVERFLOW_COUNT: return overflow_count;
        REG_CONFIG: return {29'b0, resolve_lanes};
        default: return 32'h0;
      endcase
    endfunction

    // Settle the power sequencer on steady inputs
    // Take good as high in ON and DOWN unless a supply fault is modeled, because a
    // normal power-down lets it fall only after SAFE. A request kept through grst_n is
    // used in OFF only with REQUEST at 1 and good high, and dropped otherwise. A new
    // request rises only once good has been seen low after the last fall.
    function void power_settle(bit request, bit good, bit msaa_busy, bit fault_allowed = 1'b0);
      for (int step = 0; step < 8; step++) begin
        if (!good)
          good_low_awaited = 1'b0;
        case (power_state)
          POWER_OFF:
            if (rail_request) begin
              if (request && good && !lost_pending())
                power_state = POWER_UP;
              else
                drop_rail_request(good);
            end else if (request && !good_low_awaited && !lost_pending()) begin
              power_state = POWER_UP;
              power_fault = 1'b0;
              rail_request = 1'b1;
            end
          POWER_UP:
            if (good)
              power_state = POWER_ON;
          POWER_ON:
            if (!good && fault_allowed) begin
              power_state = POWER_SAFE;
              power_fault = 1'b1;
              request_seen_low = 1'b0;
              drop_rail_request(good);
            end else if (!request) begin
              power_state = POWER_DOWN;
            end
          POWER_DOWN:
            if (!good && fault_allowed) begin
              power_state = POWER_SAFE;
              power_fault = 1'b1;
              request_seen_low = 1'b0;
              drop_rail_request(good);
            end else if (request) begin
              power_state = POWER_ON;
            end else if (!msaa_busy) begin
              power_state = POWER_SAFE;
              drop_rail_request(good);
            end
          POWER_SAFE: begin
            // After a fault, SAFE also waits for REQUEST to be seen at 0
            if (!request)
              request_seen_low = 1'b1;
            if (!good && request_seen_low)
              power_state = POWER_OFF;
          end
          default: ;
        endcase
      end
    endfunction

    // Give msaa_power_request at a settled point
    // The pin is 1 in UP, ON and DOWN, 0 in SAFE, and 0 in OFF apart from a request
    // kept through grst_n that OFF has not yet used or dropped.
    function bit power_request_output();
      return rail_request;
    endfunction

  endclass

endpackage
