// Shared state and helpers of the scanout assembler testbench

package scanout_tb_pkg;

  typedef logic [255:0] beat_t;

  // Block and tile store sizes
  localparam int ENTRIES = 1024;
  localparam int WORST_CASE_ENTRIES = 128;
  localparam int ENTRY_BEATS = 5;
  localparam int TILE_PIXELS = 32;
  localparam int DIES = 4;
  localparam int REGIONS = 64;
  localparam int CREDITS = 64;

  // TIMING after reset, whose deadline is the latest legal line
  localparam int RESET_H_WORDS = 1920;
  localparam int RESET_V_BANDS = 540;
  localparam int RESET_LINE_CYCLES = 5000;
  localparam int RESET_VBLANK_LINES = 90;

  // Frame decisions within this many core cycles of the deadline are taken
  // from the tile requests, because fence latency through a busy port is not
  // known to the bench.
  localparam int GUARD_CYCLES = 3000;

  // Packet and message types
  localparam int PACKET_TILE = 1;
  localparam int PACKET_FENCE = 2;
  localparam int PACKET_CONFIG = 3;
  localparam int PACKET_STATUS_READ = 4;
  localparam int MESSAGE_REQUEST = 1;
  localparam int MESSAGE_RELEASE = 2;
  localparam int MESSAGE_RESYNC = 3;
  localparam int MESSAGE_STATUS = 4;

  // Configuration registers
  localparam int REGISTER_TIMING = 0;
  localparam int REGISTER_MAP = 1;
  localparam int REGISTER_GRID_COLUMNS = 2;
  localparam int REGISTER_GRID_BANDS = 3;
  localparam int REGISTER_ECC_INJECT = 4;

  // Status registers
  localparam int STATUS_LATE_BANDS = 0;
  localparam int STATUS_REPEATED_FRAMES = 1;
  localparam int STATUS_DROPPED_TILES = 2;
  localparam int STATUS_ECC_CORRECTED = 3;
  localparam int STATUS_ECC_UNCORRECTABLE = 4;
  localparam int STATUS_CONFIG_REFUSED = 5;
  localparam int STATUS_PROTOCOL_ERRORS = 6;
  localparam int STATUS_FLIPS = 7;
  localparam int STATUS_STATE = 8;
  localparam int COUNTERS = 8;

  // Frame decisions
  localparam int SHOW_NONE = 0;
  localparam int SHOW_FRAME = 1;
  localparam int SHOW_BLANK = 2;
  localparam int DECIDE_FLIP = 0;
  localparam int DECIDE_REPEAT = 1;
  localparam int DECIDE_BLANK = 2;

  typedef struct {
    int h_words;
    int v_bands;
    int line_cycles;
    int vblank_lines;
    int deadline_line;
  } timing_t;

  // Tile store
  beat_t tile_beats[ENTRIES * ENTRY_BEATS];
  logic [29:0] tile_pixels[ENTRIES * TILE_PIXELS];

  bit failed = 0;

  function automatic void fail(string text);
    if (!failed) $display("BENCH FAIL %s (at %0t)", text, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic void load_tiles(string folder);
    int file;
    string names[2];
    names[0] = {folder, "/tile_beats.hex"};
    names[1] = {folder, "/tile_pixels.hex"};
    foreach (names[i]) begin
      file = $fopen(names[i], "r");
      if (file == 0) fail($sformatf("cannot read %s", names[i]));
      $fclose(file);
    end
    $readmemh(names[0], tile_beats);
    $readmemh(names[1], tile_pixels);
    for (int entry = 0; entry < ENTRIES; entry++)
      if (tile_beats[entry * ENTRY_BEATS][3:0] != PACKET_TILE)
        fail($sformatf("tile store entry %0d has no tile header", entry));
  endfunction

  function automatic int entry_beats(int entry);
    return int'(tile_beats[entry * ENTRY_BEATS][6:4]) + 1;
  endfunction

  // Deterministic generator, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span = int'(high - low + 1);
      if (high <= low) return low;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int k = 0; k < 8; k++) value[32 * k +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  // Packets
  class packet;
    int kind;
    beat_t beats[$];
    int frame;
    int band;
    int column;
    int region;
    int status_index;
    bit extra_read;
    bit fill;
    bit stale;
    bit malformed;
    string note;

    function new(int kind_value);
      kind = kind_value;
      frame = -1;
      region = -1;
    endfunction
  endclass

  function automatic beat_t header(int kind, int field);
    beat_t value = '0;
    value[3:0] = 4'(kind);
    value[15:8] = 8'(field);
    return value;
  endfunction

  function automatic packet config_packet(int address, logic [127:0] data);
    packet item = new(PACKET_CONFIG);
    beat_t value = header(PACKET_CONFIG, address);
    value[255:128] = data;
    item.beats.push_back(value);
    item.status_index = address;
    return item;
  endfunction

  function automatic packet status_read_packet(int index);
    packet item = new(PACKET_STATUS_READ);
    item.beats.push_back(header(PACKET_STATUS_READ, index));
    item.status_index = index;
    return item;
  endfunction

  function automatic packet tile_packet(int entry, int frame, int band, int column);
    packet item = new(PACKET_TILE);
    for (int k = 0; k < entry_beats(entry); k++) item.beats.push_back(tile_beats[entry * ENTRY_BEATS + k]);
    item.beats[0][15:8] = 8'(frame & 255);
    item.beats[0][25:16] = 10'(band);
    item.beats[0][34:26] = 9'(column);
    item.frame = frame;
    item.band = band;
    item.column = column;
    return item;
  endfunction

  function automatic logic [127:0] timing_data(timing_t timing);
    logic [127:0] data = '0;
    data[10:0] = 11'(timing.h_words);
    data[25:16] = 10'(timing.v_bands);
    data[47:32] = 16'(timing.line_cycles);
    data[55:48] = 8'(timing.vblank_lines);
    data[63:56] = 8'(timing.deadline_line);
    return data;
  endfunction

  function automatic timing_t timing_of(logic [127:0] data);
    timing_t timing;
    timing.h_words = int'(data[10:0]);
    timing.v_bands = int'(data[25:16]);
    timing.line_cycles = int'(data[47:32]);
    timing.vblank_lines = int'(data[55:48]);
    timing.deadline_line = int'(data[63:56]);
    return timing;
  endfunction

  // Two bands of 480 five-beat tiles from one die: the port's 9,600 cycles or
  // the lanes' time, whichever is longer, and 2,000 cycles of round trip
  function automatic int fill_cycles(int lanes);
    int tile_cycles = lanes > 4 ? 80 : lanes > 3 ? 64 : 56;
    int lane_cycles = 960 * tile_cycles / lanes;
    return 2000 + (lane_cycles > 9600 ? lane_cycles : 9600);
  endfunction

  // Blank lines that a fill needs after the deadline
  function automatic int fill_lines(int lanes, int line_cycles);
    return (fill_cycles(lanes) + line_cycles - 1) / line_cycles;
  endfunction

  function automatic bit timing_legal(timing_t timing, int lanes);
    return timing.h_words % 4 == 0 && timing.h_words >= 4 && timing.h_words <= 1920
        && timing.v_bands >= 2 && timing.v_bands <= 540
        && timing.deadline_line < timing.vblank_lines
        && (timing.vblank_lines - timing.deadline_line) * timing.line_cycles >= fill_cycles(lanes);
  endfunction

  function automatic timing_t reset_timing(int lanes);
    timing_t timing;
    timing.h_words = RESET_H_WORDS;
    timing.v_bands = RESET_V_BANDS;
    timing.line_cycles = RESET_LINE_CYCLES;
    timing.vblank_lines = RESET_VBLANK_LINES;
    timing.deadline_line = RESET_VBLANK_LINES - fill_lines(lanes, RESET_LINE_CYCLES);
    return timing;
  endfunction

  function automatic logic [127:0] ecc_inject_data(logic [77:0] mask, int address, int line, int buffer_band);
    logic [127:0] data = '0;
    data[77:0] = mask;
    data[90:80] = 11'(address);
    data[97:96] = 2'(line);
    data[98] = 1'(buffer_band);
    return data;
  endfunction

  typedef class bench;

  // One frame as the dies render it
  class frame_plan;
    int number;
    logic [1:0] map[REGIONS];
    int column_bound[7];
    int band_bound[7];
    int unsigned seed;
    int entries;

    // Grid and map writes by die 0, which the block refuses
    bit send_config;
    bit send_map;

    int fence_gate[DIES];
    int held_region;
    int held_region_gate;
    bit held_region_to_blank;
    int pinned_columns[$];
    int pinned_entry;
    int entry_choices[$];

    // Fences sent since the last core reset
    bit fenced[REGIONS];
    int fenced_count;
    realtime last_fence;

    function new(int frame_number);
      number = frame_number;
      entries = ENTRIES;
      send_map = 0;
      seed = mix(frame_number * 32'h9e37_79b1 + 7);
      for (int r = 0; r < REGIONS; r++) map[r] = 0;
      for (int k = 0; k < 7; k++) begin
        column_bound[k] = 60 * (k + 1);
        band_bound[k] = 68 * (k + 1);
      end
      foreach (fence_gate[p]) fence_gate[p] = 0;
      held_region = -1;
      held_region_gate = 0;
      held_region_to_blank = 0;
      pinned_entry = 0;
      clear_fences();
    endfunction

    function void clear_fences();
      foreach (fenced[r]) fenced[r] = 0;
      fenced_count = 0;
      last_fence = 0;
    endfunction

    function void note_fence(int region, realtime now);
      if (!fenced[region]) fenced_count++;
      fenced[region] = 1;
      last_fence = now;
    endfunction

    // Time the 64th fence was sent, or -1
    function realtime complete_time();
      return fenced_count == REGIONS ? last_fence : -1.0;
    endfunction

    function int region(int band, int column);
      int row = 0;
      int place = 0;
      for (int k = 0; k < 7; k++) begin
        if (band >= band_bound[k]) row++;
        if (column >= column_bound[k]) place++;
      end
      return 8 * row + place;
    endfunction

    function int owner(int band, int column);
      return int'(map[region(band, column)]);
    endfunction

    // An entry of 0 to entries - 1, or one of entry_choices if any are given
    function int entry(int band, int column);
      int hashed;
      if (band == 0)
        foreach (pinned_columns[i]) if (pinned_columns[i] == column) return pinned_entry;
      hashed = int'(mix(seed ^ mix(band * 32'h0001_0193 + column * 32'h0100_0000 + 1)) % entries);
      return entry_choices.size() > 0 ? entry_choices[hashed % entry_choices.size()] : hashed;
    endfunction

    function logic [127:0] map_data();
      logic [127:0] data = '0;
      for (int r = 0; r < REGIONS; r++) data[2 * r +: 2] = map[r];
      return data;
    endfunction

    function logic [127:0] columns_data();
      logic [127:0] data = '0;
      for (int k = 0; k < 7; k++) data[9 * k +: 9] = 9'(column_bound[k]);
      return data;
    endfunction

    function logic [127:0] bands_data();
      logic [127:0] data = '0;
      for (int k = 0; k < 7; k++) data[10 * k +: 10] = 10'(band_bound[k]);
      return data;
    endfunction

    function bit fence_due(int region);
      return region != held_region || held_fence_due();
    endfunction

    // Held fence after its gate decision, or in the next blank
    function bit held_fence_due();
      return bench::decisions >= held_region_gate && (!held_region_to_blank || bench::deciding);
    endfunction

    function int regions_of(int die);
      int count = 0;
      for (int r = 0; r < REGIONS; r++) if (map[r] == die) count++;
      return count;
    endfunction
  endclass

  // Displayed pixels that differ from the source on purpose
  typedef struct {
    int frame;
    int line;
    int word;
    logic [59:0] flip;
  } word_override_t;

  // A late tile's column shows an older band, or blank pixels for a source
  // band of -1. Where the tile may land just before the band is shown, each
  // word may show either band.
  typedef struct {
    int frame;
    int band;
    int column;
    int source_band;
    bit either;
  } tile_override_t;

  // A tile of band 0 whose last pairs meet its band's lock. Each word shows
  // either the tile or what the buffer band held from the frame before, the
  // blank word after a core reset for an older frame of 0.
  typedef struct {
    int frame;
    int column;
    int older_frame;
    int fresh_words;
    logic [15:0] older_pairs;
  } edge_tile_t;

  // Frame scoreboard, kept from port events and the bench's own plan
  class bench;
    static string test;
    static int lanes;
    static realtime core_period;
    static realtime pix_period;
    static timing_t run_timing;
    static int h_total;
    static timing_t live;
    static timing_t pending;
    static frame_plan frames[int];
    static int first_frame;

    // Frame sequence
    static int displayed;
    static int previous_displayed;
    static realtime last_flip;
    static bit no_frame;
    static int decisions;
    static int flips_seen;
    static int repeats_seen;
    static int blanks_seen;
    static bit armed;
    static bit rise_seen;
    static bit deciding;
    static int seen_rises;
    static realtime rise_time;
    static realtime deadline_time;
    static int latched;
    static realtime latched_time;
    static realtime latched_complete;
    static int requests_since[int];
    static int owed_frame[$];
    static int owed_decision[$];
    static int max_release[DIES];
    static int next_kind;
    static int next_frame;
    static bit next_ready;

    // Display progress
    static int vblank_rises;
    static realtime vblank_rise_time;
    static int raster_frames;
    static int showings_done;
    static int display_frame;
    static int display_line;
    static int display_word;
    static bit display_first_showing;
    static int shown_count[int];

    // Expected status counters, each may read up to its slack more
    static int expected[COUNTERS];
    static int slack[COUNTERS];

    // Clock edges since time 0, over all tests of a run. The lock_edge run
    // derives core cycles from the time, so these are never cleared.
    static longint core_cycles;
    static longint pix_cycles;
    static int core_resets;
    static int pixel_resets;

    // Overrides of the source image
    static word_override_t word_overrides[$];
    static tile_override_t tile_overrides[$];
    static edge_tile_t edge_tiles[$];

    // Fill rate measured at frame starts
    static bit fill_open;
    static int fill_done;
    static realtime fill_start;
    static longint fill_cycles_total;
    static int fill_tiles_total;
    static int fill_windows;

    static function void start(string name, int lane_count, realtime core, realtime pix, timing_t timing,
                               int line_pixels, int first);
      test = name;
      lanes = lane_count;
      core_period = core;
      pix_period = pix;
      run_timing = timing;
      h_total = line_pixels;
      first_frame = first;
      displayed = first - 1;
      previous_displayed = -1;
      last_flip = 0;
      live = reset_timing(lanes);
      pending = reset_timing(lanes);
      no_frame = 1;
      decisions = 0;
      foreach (max_release[p]) max_release[p] = -1;
      armed = 0;
      rise_seen = 0;
      deciding = 0;
      seen_rises = 0;
      next_ready = 0;
      vblank_rises = 0;
      raster_frames = 0;
      showings_done = 0;
      display_frame = -1;
      display_line = 0;
      latched = -1;
      requests_since.delete();
      owed_frame.delete();
      owed_decision.delete();
      display_word = 0;
      display_first_showing = 0;
      shown_count.delete();
      foreach (expected[i]) expected[i] = 0;
      foreach (slack[i]) slack[i] = 0;
      frames.delete();
      word_overrides.delete();
      tile_overrides.delete();
      edge_tiles.delete();
      core_resets = 0;
      pixel_resets = 0;
      fill_open = 0;
      fill_done = 0;
      fill_cycles_total = 0;
      fill_tiles_total = 0;
      fill_windows = 0;
      flips_seen = 0;
      repeats_seen = 0;
      blanks_seen = 0;
    endfunction

    static function int columns();
      return run_timing.h_words / 4;
    endfunction

    static function int active_lines();
      return 4 * run_timing.v_bands;
    endfunction

    // Core reset
    static function void core_reset_asserted();
      core_resets++;
      armed = 0;
      deciding = 0;
      no_frame = 1;
      next_ready = 0;
      live = reset_timing(lanes);
      pending = reset_timing(lanes);
      foreach (expected[i]) expected[i] = 0;
      foreach (slack[i]) slack[i] = 0;
      foreach (frames[n]) frames[n].clear_fences();
      owed_frame.delete();
      owed_decision.delete();
      fill_open = 0;
      fill_done = 0;
    endfunction

    static function void core_reset_released();
      armed = 1;
      rise_seen = 0;
      seen_rises = vblank_rises;
    endfunction

    // Configuration as sent by die 0
    static function void config_sent(int port, beat_t beat);
      int address = int'(beat[15:8]);
      timing_t timing;
      if (port != 0) begin
        expected[STATUS_PROTOCOL_ERRORS]++;
        return;
      end
      if (address == REGISTER_TIMING) begin
        timing = timing_of(beat[255:128]);
        if (timing_legal(timing, lanes)) pending = timing;
        else expected[STATUS_CONFIG_REFUSED]++;
      end else if (address != REGISTER_ECC_INJECT) begin
        // MAP, both grid registers and unknown addresses
        expected[STATUS_CONFIG_REFUSED]++;
      end
    endfunction

    static function void fence_sent(int frame, int region);
      if (frames.exists(frame)) frames[frame].note_fence(region, $realtime);
    endfunction

    static function void request_seen(int frame);
      if (requests_since.exists(frame)) requests_since[frame]++;
      else requests_since[frame] = 1;
    endfunction

    static function void release_seen(int port, int frame);
      if (frame > max_release[port]) max_release[port] = frame;
    endfunction

    // Frame the block would flip in next. In the no-frame state it is the
    // newest fenced frame, or the one before it if only that one is complete.
    static function int candidate();
      int newest = -1;
      if (!no_frame) return displayed + 1;
      foreach (frames[n]) if (frames[n].fenced_count > 0 && n > newest) newest = n;
      if (newest >= 0 && frames[newest].complete_time() < 0 && frames.exists(newest - 1)
          && frames[newest - 1].complete_time() >= 0)
        return newest - 1;
      return newest;
    endfunction

    static function realtime candidate_complete_time();
      int frame = candidate();
      if (!frames.exists(frame)) return -1.0;
      return frames[frame].complete_time();
    endfunction

    // A tile request is legal for the displayed frame, for a frame whose fences
    // are all in and which may just have been flipped in, and for the frame
    // before the last flip if it waited at the port since before that flip.
    static function bit request_plausible(int frame, realtime waiting_since);
      if (!no_frame && frame == displayed) return 1;
      if (no_frame && !rise_seen) return 0;
      if (frame == previous_displayed && waiting_since <= last_flip) return 1;
      if (deciding && latched >= 0) return frame == latched;
      return frame == candidate() && candidate_complete_time() >= 0;
    endfunction

    // The block flips the first frame that is complete after the vertical
    // blank starts, so that frame is latched, not the one complete later.
    static function void decision_step();
      realtime now = $realtime;
      realtime guard = GUARD_CYCLES * core_period;
      realtime complete;
      if (!deciding && vblank_rises != seen_rises) begin
        seen_rises = vblank_rises;
        if (armed) begin
          deciding = 1;
          rise_seen = 1;
          latched = -1;
          rise_time = vblank_rise_time;
          deadline_time = rise_time + live.deadline_line * live.line_cycles * core_period;
        end
      end
      if (!deciding) return;
      if (latched < 0) begin
        complete = candidate_complete_time();
        if (complete >= 0) begin
          latched = candidate();
          latched_complete = complete;
          latched_time = complete > rise_time ? complete : rise_time;
        end
      end
      if (latched >= 0 && latched_complete < deadline_time - guard) begin
        if (now >= latched_time + guard) resolve(DECIDE_FLIP, latched);
      end else if (now >= deadline_time + guard) begin
        if (latched >= 0 && latched_time <= deadline_time && requests_since.exists(latched))
          resolve(DECIDE_FLIP, latched);
        else resolve(no_frame ? DECIDE_BLANK : DECIDE_REPEAT, candidate());
      end
    endfunction

    static function void resolve(int decision, int frame);
      decisions++;
      deciding = 0;

      // Releases owed by earlier flips; a newer release covers an older one
      while (owed_frame.size() > 0 && owed_decision[0] < decisions) begin
        for (int p = 0; p < DIES; p++)
          if (max_release[p] < owed_frame[0])
            fail($sformatf("die %0d got no release covering frame %0d after the flip", p, owed_frame[0]));
        void'(owed_frame.pop_front());
        void'(owed_decision.pop_front());
      end

      case (decision)
        DECIDE_FLIP: begin
          expected[STATUS_FLIPS]++;
          flips_seen++;
          owed_frame.push_back(frame - 1);
          owed_decision.push_back(decisions);
          previous_displayed = displayed;
          last_flip = $realtime;
          displayed = frame;
          no_frame = 0;
          next_kind = SHOW_FRAME;
          next_frame = frame;
        end
        DECIDE_REPEAT: begin
          expected[STATUS_REPEATED_FRAMES]++;
          repeats_seen++;
          for (int p = 0; p < DIES; p++)
            if (max_release[p] >= displayed)
              fail($sformatf("frame %0d is repeated after die %0d got a release covering it", displayed, p));
          next_kind = SHOW_FRAME;
          next_frame = displayed;
        end
        default: begin
          blanks_seen++;
          next_kind = SHOW_BLANK;
          next_frame = -1;
        end
      endcase
      live = pending;
      next_ready = 1;
      requests_since.delete();
      $display("[%0t] decision %0d: %s frame %0d", $realtime, decisions,
               decision == DECIDE_FLIP ? "flip to" : decision == DECIDE_REPEAT ? "repeat" : "blank, candidate",
               next_kind == SHOW_FRAME ? next_frame : frame);
    endfunction

    // Called by the display model at the first active cycle of a raster frame
    static function void take_expectation(output int kind, output int frame);
      raster_frames++;
      if (deciding) fail("a raster frame starts before the frame decision could be made; the vertical blank is too short");
      if (!next_ready) begin
        kind = SHOW_NONE;
        frame = -1;
      end else begin
        kind = next_kind;
        frame = next_frame;
        next_ready = 0;
      end
      display_frame = frame;
      display_line = 0;
      display_word = 0;
      display_first_showing = kind == SHOW_FRAME && !shown_count.exists(frame);
    endfunction

    static function void showing_done(int kind, int frame);
      showings_done++;
      if (kind == SHOW_FRAME) begin
        if (shown_count.exists(frame)) shown_count[frame]++;
        else shown_count[frame] = 1;
      end
    endfunction

    // Override of a tile in the first showing of its frame: 0 none, 1 the older
    // band is shown, 2 either band may be shown
    static function int late_tile(int frame, int band, int column, output int source_band);
      source_band = band;
      foreach (tile_overrides[i])
        if (tile_overrides[i].frame == frame && tile_overrides[i].band == band && tile_overrides[i].column == column) begin
          source_band = tile_overrides[i].source_band;
          return tile_overrides[i].either ? 2 : 1;
        end
      return 0;
    endfunction

    // Source word at a line and word of a frame's showing, optionally as the
    // older band of a late tile that may or may not have landed
    static function logic [59:0] source_word(int kind, int frame, bit first_showing, int line, int word,
                                             bit alternative = 0);
      logic [59:0] value;
      int band = line / 4;
      int row = line % 4;
      int column = word / 4;
      int pair = word % 4;
      int source_band = band;
      int older;
      int entry;
      if (kind == SHOW_BLANK) return '0;
      if (first_showing)
        case (late_tile(frame, band, column, older))
          1: source_band = older;
          2: if (alternative) source_band = older;
          default: ;
        endcase
      if (source_band < 0) return '0;
      entry = frames[frame].entry(source_band, column);
      if (first_showing && alternative && band == 0)
        foreach (edge_tiles[i])
          if (edge_tiles[i].frame == frame && edge_tiles[i].column == column)
            if (edge_tiles[i].older_frame < 1) return '0;
            else entry = frames[edge_tiles[i].older_frame].entry(0, column);
      value[29:0] = tile_pixels[entry * TILE_PIXELS + row * 8 + 2 * pair];
      value[59:30] = tile_pixels[entry * TILE_PIXELS + row * 8 + 2 * pair + 1];
      if (first_showing)
        foreach (word_overrides[i])
          if (word_overrides[i].frame == frame && word_overrides[i].line == line && word_overrides[i].word == word)
            value ^= word_overrides[i].flip;
      return value;
    endfunction

    // Words of an edge tile, counted as the tile's or as the older ones
    static function void edge_word(int kind, int frame, bit first_showing, int line, int word, logic [59:0] data);
      if (kind != SHOW_FRAME || !first_showing || line >= 4) return;
      foreach (edge_tiles[i])
        if (edge_tiles[i].frame == frame && edge_tiles[i].column == word / 4) begin
          if (data == source_word(kind, frame, first_showing, line, word)) edge_tiles[i].fresh_words++;
          else edge_tiles[i].older_pairs[4 * line + word % 4] = 1'b1;
        end
    endfunction

    // Status answer against the scoreboard, with what was expected
    static function bit status_ok(int index, logic [31:0] value, realtime asked, output string expectation);
      logic [31:0] mask = '1;
      logic [31:0] wanted = '0;
      int low;
      int frame;
      if (index < COUNTERS) begin
        low = expected[index] > 65535 ? 65535 : expected[index];
        expectation = slack[index] > 0 ? $sformatf("%0d to %0d", low, low + slack[index]) : $sformatf("%0d", low);
        if (index == STATUS_CONFIG_REFUSED) expectation = {expectation, ", with every MAP and grid write refused"};
        return value >= low && value <= low + slack[index];
      end
      if (index == STATUS_STATE) begin
        mask = 32'h0000_0001;
        wanted[0] = no_frame;
        if (!no_frame) begin
          frame = displayed + 1;
          mask[15:8] = '1;
          mask[31:24] = '1;
          wanted[15:8] = 8'(displayed & 255);
          wanted[31:24] = 8'(frame & 255);
          if (!frames.exists(frame)) begin
            mask[22:16] = '1;
          end else if (frames[frame].fenced_count == 0 || asked - frames[frame].last_fence > 2000 * core_period) begin
            mask[22:16] = '1;
            wanted[22:16] = 7'(frames[frame].fenced_count);
          end
        end
      end
      expectation = $sformatf("%h in bits %h", wanted & mask, mask);
      return (value & mask) == (wanted & mask);
    endfunction

    // Fill of bands 0 and 1 at a frame start, from tile beats and credits
    static function void fill_tile_started();
      if (!fill_open) begin
        fill_open = 1;
        fill_done = 0;
        fill_start = $realtime;
      end
    endfunction

    static function void fill_tile_credited();
      if (!fill_open) return;
      fill_done++;
      if (fill_done == 2 * columns()) begin
        fill_open = 0;
        fill_windows++;
        fill_tiles_total += fill_done;
        fill_cycles_total += longint'(($realtime - fill_start) / core_period + 0.5);
      end
    endfunction
  endclass

  // A fence carries its frame's grid, the reset grid for a frame not planned
  function automatic packet fence_packet(int frame, int region);
    packet item = new(PACKET_FENCE);
    beat_t value = header(PACKET_FENCE, frame & 255);
    frame_plan plan;
    logic [127:0] columns;
    logic [127:0] bands;
    if (bench::frames.exists(frame)) plan = bench::frames[frame];
    else plan = new(frame);
    columns = plan.columns_data();
    bands = plan.bands_data();
    value[21:16] = 6'(region);
    value[126:64] = columns[62:0];
    value[197:128] = bands[69:0];
    item.beats.push_back(value);
    item.frame = frame;
    item.region = region;
    return item;
  endfunction

endpackage
