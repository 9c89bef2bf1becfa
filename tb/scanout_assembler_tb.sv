// Top-level testbench of the scanout assembler

module scanout_assembler_tb;
  import scanout_tb_pkg::*;
  import die_agent_pkg::*;
  import display_agent_pkg::*;

  // Edge tiles of the lock_edge run: frames planned, the tile, the first
  // column of die 1, and the first target's lead before the end of the
  // vertical blank in core cycles
  localparam int LOCK_EDGE_FRAMES = 10;
  localparam int LOCK_EDGE_ENTRY = 3;
  localparam int LOCK_EDGE_SPLIT = 8;
  localparam int LOCK_EDGE_LEAD = 52;

  // Die of the fill_bound run: answer time and link latency each way, in core
  // cycles
  localparam int FILL_ANSWER_CYCLES = 1950;
  localparam int FILL_LINK_CYCLES = 4;

  // Frame plan styles
  localparam int STYLE_DEFAULT = 0;
  localparam int STYLE_SPREAD = 1;
  localparam int STYLE_MAPS = 2;

  logic core_clk;
  logic pix_clk;
  logic core_rst_n;
  logic pix_rst_n;
  realtime core_period;
  realtime pix_period;

  logic die_req_valid[DIES];
  logic [63:0] die_req_data[DIES];
  logic die_req_ready[DIES];
  logic die_tile_valid[DIES];
  logic [255:0] die_tile_data[DIES];
  logic die_tile_credit[DIES];

  logic [59:0] disp_data;
  logic disp_valid;
  logic disp_first;
  logic disp_ready;
  logic disp_vsync;
  logic disp_vblank;
  logic [15:0] scan_out;

  scanout_assembler dut (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .core_rst_n(core_rst_n),
    .pix_rst_n(pix_rst_n),
    .die0_req_valid(die_req_valid[0]),
    .die0_req_data(die_req_data[0]),
    .die0_req_ready(die_req_ready[0]),
    .die0_tile_valid(die_tile_valid[0]),
    .die0_tile_data(die_tile_data[0]),
    .die0_tile_credit(die_tile_credit[0]),
    .die1_req_valid(die_req_valid[1]),
    .die1_req_data(die_req_data[1]),
    .die1_req_ready(die_req_ready[1]),
    .die1_tile_valid(die_tile_valid[1]),
    .die1_tile_data(die_tile_data[1]),
    .die1_tile_credit(die_tile_credit[1]),
    .die2_req_valid(die_req_valid[2]),
    .die2_req_data(die_req_data[2]),
    .die2_req_ready(die_req_ready[2]),
    .die2_tile_valid(die_tile_valid[2]),
    .die2_tile_data(die_tile_data[2]),
    .die2_tile_credit(die_tile_credit[2]),
    .die3_req_valid(die_req_valid[3]),
    .die3_req_data(die_req_data[3]),
    .die3_req_ready(die_req_ready[3]),
    .die3_tile_valid(die_tile_valid[3]),
    .die3_tile_data(die_tile_data[3]),
    .die3_tile_credit(die_tile_credit[3]),
    .disp_data(disp_data),
    .disp_valid(disp_valid),
    .disp_first(disp_first),
    .disp_ready(disp_ready),
    .disp_vsync(disp_vsync),
    .disp_vblank(disp_vblank),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  die_agent dies[DIES];
  display_agent display;
  random_source plan_random;

  string tests[$];
  string test;
  int seed;
  int lanes;
  string cases;
  int showings;
  int start_line;
  realtime watchdog_ns;
  realtime watchdog_end;
  bit sequence_done;

  // A die sees the resync message in the cycle it is offered and keeps ready
  // low for it until its link is empty. Other messages take the ready chosen
  // at the clock edge.
  logic die_ready_chosen[DIES];
  logic die_link_quiet[DIES];

  always_comb
    for (int p = 0; p < DIES; p++)
      die_req_ready[p] = die_ready_chosen[p]
                         && !(die_req_valid[p] && die_req_data[p][3:0] == 4'(MESSAGE_RESYNC) && !die_link_quiet[p]);

  // Port models, one step per clock edge
  always @(posedge core_clk) begin
    bench::core_cycles++;
    for (int p = 0; p < DIES; p++)
      dies[p].step(core_rst_n, die_req_valid[p], die_req_data[p], die_req_ready[p], die_tile_credit[p]);
    bench::decision_step();
    for (int p = 0; p < DIES; p++) begin
      die_ready_chosen[p] <= dies[p].ready_out;
      die_link_quiet[p] <= dies[p].link_quiet();
      die_tile_valid[p] <= dies[p].pin_valid;
      die_tile_data[p] <= dies[p].pin_data;
    end
  end

  always @(posedge pix_clk) begin
    bench::pix_cycles++;
    display.step(pix_rst_n, disp_valid, disp_data, disp_first);
    disp_ready <= display.ready_out;
    disp_vsync <= display.vsync_out;
    disp_vblank <= display.vblank_out;
  end

  // Run setup. The blank lines after the deadline cover the fill time of the
  // block's LANES, plus a few spare lines.
  function automatic timing_t make_timing(int h_words, int v_bands, int line_pixels, int deadline_line,
                                          int spare_lines);
    timing_t timing;
    timing.h_words = h_words;
    timing.v_bands = v_bands;
    timing.line_cycles = int'($floor(line_pixels * pix_period / core_period));
    timing.deadline_line = deadline_line;
    timing.vblank_lines = deadline_line + fill_lines(lanes, timing.line_cycles) + spare_lines;
    return timing;
  endfunction

  function automatic void plan_frames(int first, int count, int style, int entries);
    frame_plan plan;
    frame_plan previous;
    int places[$];
    int pick;
    for (int n = first; n < first + count; n++) begin
      plan = new(n);
      plan.entries = entries;
      if (style != STYLE_DEFAULT) begin
        for (int r = 0; r < REGIONS; r++) plan.map[r] = 2'(plan_random.range(0, DIES - 1));
        places.delete();
        for (int r = 0; r < REGIONS; r++) places.push_back(r);
        for (int p = 0; p < DIES; p++) begin
          pick = plan_random.range(0, places.size() - 1);
          plan.map[places[pick]] = 2'(p);
          places.delete(pick);
        end
        if (style == STYLE_MAPS && previous != null) begin
          plan.column_bound = previous.column_bound;
          plan.band_bound = previous.band_bound;
        end else begin
          random_bounds(plan, 1, bench::columns());
          random_bounds(plan, 0, bench::run_timing.v_bands);
        end
      end
      bench::frames[n] = plan;
      previous = plan;
    end
  endfunction

  // Mostly ascending boundaries, some out of order or out of range
  function automatic void random_bounds(frame_plan plan, bit columns, int limit);
    int bounds[7];
    int swap;
    for (int k = 0; k < 7; k++) bounds[k] = plan_random.range(0, limit);
    bounds.sort();
    if (plan_random.chance(30)) begin
      swap = plan_random.range(0, 5);
      bounds[swap] = bounds[swap + 1] + plan_random.range(1, 3);
    end
    if (columns) plan.column_bound = bounds;
    else plan.band_bound = bounds;
  endfunction

  // One die renders every region of a band's row, die 0 keeps a region elsewhere
  function automatic void give_band(frame_plan plan, int band, int die);
    int row = plan.region(band, 0) / 8;
    for (int place = 0; place < 8; place++) plan.map[8 * row + place] = 2'(die);
    if (plan.regions_of(0) == 0) plan.map[8 * ((row + 1) % 8)] = 0;
  endfunction

  function automatic int owner(int frame, int band, int column);
    return bench::frames[frame].owner(band, column);
  endfunction

  function automatic void add_special(int action, int frame, int band, int column, logic [127:0] data, int delay);
    special_t special;
    special.action = action;
    special.frame = frame;
    special.band = band;
    special.column = column;
    special.data = data;
    special.second_data = '0;
    special.second = 0;
    special.corrected = 0;
    special.uncorrectable = 0;
    special.delay = delay;
    special.used = 0;
    dies[owner(frame, band, column)].specials.push_back(special);
  endfunction

  function automatic void set_dies(int latency_min, int latency_max, int ready_percent, int gap_percent,
                                   int render_delay_max);
    foreach (dies[p]) begin
      dies[p].latency_min = latency_min;
      dies[p].latency_max = latency_max;
      dies[p].ready_percent = ready_percent;
      dies[p].gap_percent = gap_percent;
      dies[p].render_delay_max = render_delay_max;
    end
  endfunction

  function automatic void require_worst_case_store();
    for (int entry = 0; entry < WORST_CASE_ENTRIES; entry++)
      if (entry_beats(entry) != ENTRY_BEATS) fail($sformatf("tile store entry %0d is not a 5-beat tile", entry));
  endfunction

  // Most regions to one die, and at least one to every other die
  function automatic void favour_die(frame_plan plan, int die, int percent);
    for (int r = 0; r < REGIONS; r++) if (plan_random.chance(percent)) plan.map[r] = 2'(die);
    for (int p = 0; p < DIES; p++) if (plan.regions_of(p) == 0) plan.map[9 * p] = 2'(p);
  endfunction

  function automatic int region_of_die(int frame, int die);
    for (int r = 0; r < REGIONS; r++) if (bench::frames[frame].map[r] == die) return r;
    fail($sformatf("bench setup: die %0d renders no region of frame %0d", die, frame));
    return 0;
  endfunction

  function automatic void configure();
    timing_t timing;
    timing_t refused;
    int choices[$];
    int first = 1;
    int line_pixels = 96;
    case (test)
      "workload": begin
        timing = make_timing(1920, 4, 2200, 0, 0);
        line_pixels = 2200;
        showings = 3;
        start_line = 15;
      end
      "stress": begin
        if (seed % 2 == 1) begin
          timing = make_timing(64, 6, 96, 3, 2);
          showings = 7;
        end else begin
          timing = make_timing(256, 4, 288, 4, 0);
          line_pixels = 288;
          showings = 5;
          first = 250;
        end
        start_line = 0;
      end
      "first_flip": begin
        timing = make_timing(1920, 2, 2200, 1, 0);
        line_pixels = 2200;
        showings = 5;
        start_line = 7;
      end
      "reset_inflight", "map_move": begin
        timing = make_timing(256, 4, 288, 4, 0);
        line_pixels = 288;
        showings = test == "reset_inflight" ? 4 : 7;
        if (test == "map_move") first = 250;
        start_line = 0;
      end
      "lock_edge": begin
        timing = make_timing(64, 2, 96, 3, 2);
        showings = 6;
        start_line = 0;
      end
      "repeat", "core_reset", "pixel_reset", "status", "fence_reposts", "release_lost", "pixel_reset_deadline": begin
        timing = make_timing(64, 4, 96, 3, 2);
        case (test)
          "repeat": showings = 8;
          "pixel_reset": showings = 5;
          "pixel_reset_deadline": showings = 4;
          "release_lost": showings = 7;
          "fence_reposts": showings = 8;
          default: showings = 6;
        endcase
        start_line = 0;
      end
      "core_reset_fifo", "reset_outputs": begin
        timing = make_timing(20, 3, 96, 3, 2);
        showings = test == "core_reset_fifo" ? 8 : 5;
        start_line = 0;
      end
      "grid_reset": begin
        timing = make_timing(64, 3, 96, 3, 2);
        showings = 4;
        start_line = 0;
      end
      "fill_bound": begin
        timing = make_timing(1920, 2, 2200, 0, 0);
        timing.vblank_lines = RESET_VBLANK_LINES;
        timing.deadline_line = RESET_VBLANK_LINES - fill_lines(lanes, timing.line_cycles);
        line_pixels = 2200;
        showings = 3;
        start_line = 0;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (!timing_legal(timing, lanes)) fail($sformatf("bench setup: the TIMING of test %s is not legal", test));
    bench::start(test, lanes, core_period, pix_period, timing, line_pixels, first);

    foreach (dies[p]) dies[p] = new(p, seed);
    display = new(seed, start_line);
    set_dies(8, 40, 100, 0, 200);

    case (test)
      "workload": begin
        plan_frames(1, 3, STYLE_SPREAD, ENTRIES);
        set_dies(12, 40, 100, 0, 200);
        watchdog_ns = 2_000_000;
      end
      "stress": begin
        plan_frames(first, showings, STYLE_SPREAD, ENTRIES);
        set_dies(4, 160, 70, 25, 2000);
        foreach (dies[p]) begin
          dies[p].link_latency = plan_random.range(0, 3);
          dies[p].hold_for_release = plan_random.chance(50);
        end
        display.ready_percent = 70;
        display.stall_permille = 3;
        display.stall_min = 200;
        display.stall_max = 1500;
        watchdog_ns = 2_000_000;
      end
      "repeat": begin
        plan_frames(1, 6, STYLE_SPREAD, ENTRIES);
        for (int r = 0; r < REGIONS; r++) bench::frames[3].map[r] = bench::frames[2].map[r] + 2'd1;
        bench::frames[3].held_region = 63;
        bench::frames[3].held_region_gate = 3;
        bench::frames[6].held_region = 0;
        bench::frames[6].held_region_gate = 7;
        bench::frames[6].held_region_to_blank = 1;
        give_band(bench::frames[4], 3, 1);
        set_dies(8, 60, 90, 10, 300);
        dies[1].hold_for_release = 1;
        for (int column = 0; column < bench::columns(); column++) add_special(SPECIAL_STALE, 4, 3, column, '0, 0);
        add_special(SPECIAL_LATE, 4, 2, 5, '0, 0);
        bench::tile_overrides.push_back('{frame: 4, band: 2, column: 5, source_band: 0, either: 0});
        add_special(SPECIAL_DUPLICATE, 4, 1, 3, '0, 2000);
        add_special(SPECIAL_DUPLICATE, 5, 0, 2, '0, 2500);

        // A tile sent shortly before its band is shown, which may land or be dropped
        add_special(SPECIAL_EDGE, 5, 2, 6, '0, bench::run_timing.h_words / 4);
        bench::tile_overrides.push_back('{frame: 5, band: 2, column: 6, source_band: 0, either: 1});
        bench::slack[STATUS_LATE_BANDS]++;
        bench::slack[STATUS_DROPPED_TILES]++;
        watchdog_ns = 1_000_000;
      end
      "core_reset": begin
        plan_frames(1, 6, STYLE_MAPS, ENTRIES);
        set_dies(8, 60, 85, 10, 300);
        foreach (dies[p]) dies[p].link_latency = 3;
        dies[0].reads_after_sync = '{STATUS_ECC_CORRECTED, STATUS_ECC_UNCORRECTABLE, STATUS_FLIPS, STATUS_STATE};
        dies[2].junk_in_reset = 1;
        watchdog_ns = 3_000_000;
      end
      "pixel_reset": begin
        plan_frames(1, 6, STYLE_MAPS, ENTRIES);
        set_dies(8, 60, 90, 10, 300);
        bench::frames[6].held_region = 31;
        bench::frames[6].held_region_gate = 6;
        dies[0].reads_after_sync = '{STATUS_ECC_CORRECTED, STATUS_ECC_UNCORRECTABLE, STATUS_FLIPS, STATUS_STATE};
        watchdog_ns = 1_000_000;
      end
      "status": begin
        require_worst_case_store();
        plan_frames(1, 6, STYLE_DEFAULT, WORST_CASE_ENTRIES);
        set_dies(8, 40, 100, 0, 200);
        configure_ecc();
        watchdog_ns = 1_000_000;
      end
      "reset_inflight": begin
        plan_frames(1, 8, STYLE_MAPS, ENTRIES);
        for (int n = 1; n <= 8; n++) favour_die(bench::frames[n], 2, 75);
        set_dies(8, 40, 100, 0, 200);
        foreach (dies[p]) begin
          dies[p].resync_only = 1;
          dies[p].link_latency = plan_random.range(4, 20);
        end
        dies[0].link_latency = 30;
        dies[2].link_latency = 80;
        dies[0].reads_after_sync = '{STATUS_PROTOCOL_ERRORS, STATUS_CONFIG_REFUSED, STATUS_DROPPED_TILES, STATUS_STATE};
        watchdog_ns = 2_000_000;
      end
      "fence_reposts": begin
        plan_frames(1, 10, STYLE_MAPS, ENTRIES);
        whole_map(6, 1);
        for (int n = 7; n <= 8; n++)
          for (int r = 0; r < REGIONS; r++) if (bench::frames[n].map[r] == 0) bench::frames[n].map[r] = 1;
        set_dies(8, 60, 90, 10, 300);
        watchdog_ns = 2_000_000;
      end
      "map_move": begin
        plan_frames(first, showings + 1, STYLE_SPREAD, ENTRIES);
        foreach (bench::frames[n]) bench::frames[n].send_map = 1;
        whole_map(first, 1);
        whole_map(first + 1, 0);
        whole_map(first + 2, 1);
        whole_map(first + 5, 3);
        set_dies(4, 160, 70, 25, 2000);
        foreach (dies[p]) begin
          dies[p].link_latency = plan_random.range(0, 3);
          dies[p].hold_for_release = plan_random.chance(50);
        end
        dies[0].link_latency = 40;
        display.ready_percent = 70;
        display.stall_permille = 3;
        display.stall_min = 200;
        display.stall_max = 1500;
        watchdog_ns = 2_000_000;
      end
      "release_lost": begin
        plan_frames(1, 8, STYLE_MAPS, ENTRIES);
        set_dies(8, 60, 90, 10, 300);
        foreach (dies[p]) dies[p].link_latency = plan_random.range(0, 12);
        watchdog_ns = 2_000_000;
      end
      "pixel_reset_deadline": begin
        plan_frames(1, 8, STYLE_MAPS, ENTRIES);
        set_dies(8, 60, 90, 10, 300);
        bench::frames[3].held_region = region_of_die(3, 1);
        bench::frames[3].held_region_gate = 3;
        watchdog_ns = 1_000_000;
      end
      "lock_edge": begin
        plan_frames(1, LOCK_EDGE_FRAMES, STYLE_DEFAULT, ENTRIES);
        for (int n = 1; n <= LOCK_EDGE_FRAMES; n++) split_columns(bench::frames[n]);
        for (int n = 1; n <= showings; n++) pin_edge_tiles(n);
        watchdog_ns = 1_000_000;
      end
      "first_flip": begin
        require_worst_case_store();
        plan_frames(1, 7, STYLE_DEFAULT, WORST_CASE_ENTRIES);
        set_dies(6, 20, 100, 0, 0);
        bench::frames[1].held_region = 63;
        bench::frames[1].held_region_gate = 1_000_000;

        // Frame 2 is rendered only after the second decision, so frame 1 is
        // repeated and the fill starts at the latest legal deadline
        bench::frames[2].fence_gate[0] = 2;
        refused = timing;
        refused.deadline_line++;
        dies[0].first_sync_packets.push_back(config_packet(REGISTER_TIMING, timing_data(refused)));
        refused.deadline_line = refused.vblank_lines;
        dies[0].first_sync_packets.push_back(config_packet(REGISTER_TIMING, timing_data(refused)));

        // A late tile in the first frame after power-up and after a core
        // reset shows blank pixels
        add_special(SPECIAL_LATE, 1, 0, 5, '0, 0);
        bench::tile_overrides.push_back('{frame: 1, band: 0, column: 5, source_band: -1, either: 0});
        add_special(SPECIAL_LATE, 3, 0, 7, '0, 0);
        bench::tile_overrides.push_back('{frame: 3, band: 0, column: 7, source_band: -1, either: 0});
        display.start_in_blank(int'(3000 * core_period / pix_period));
        dies[0].reads_after_sync = '{STATUS_CONFIG_REFUSED, STATUS_ECC_CORRECTED, STATUS_ECC_UNCORRECTABLE, STATUS_STATE};
        watchdog_ns = 3_000_000;
      end
      "core_reset_fifo", "reset_outputs": begin
        plan_frames(1, 24, STYLE_MAPS, ENTRIES);
        set_dies(8, 40, 100, 0, 200);
        if (test == "core_reset_fifo") begin
          bench::frames[2].held_region = 0;
          bench::frames[2].held_region_gate = 1_000_000;
        end
        watchdog_ns = 2_000_000;
      end
      "grid_reset": begin
        plan_frames(1, 4, STYLE_DEFAULT, ENTRIES);
        for (int n = 1; n <= 4; n++) begin
          for (int r = 0; r < REGIONS; r++) bench::frames[n].map[r] = 2'(r % DIES);
          pair_grid(bench::frames[n], n % 2);
          bench::frames[n].send_config = 1;
        end
        bench::frames[3].fence_gate[1] = 1_000_000;
        set_dies(8, 60, 90, 10, 300);
        foreach (dies[p]) dies[p].link_latency = 3;
        watchdog_ns = 1_000_000;
      end
      "fill_bound": begin
        if (bench::run_timing.line_cycles != RESET_LINE_CYCLES) fail("bench setup: the line is not the reset TIMING's");
        plan_frames(1, 3, STYLE_DEFAULT, ENTRIES);
        full_width_entries(choices);
        for (int n = 1; n <= 3; n++) bench::frames[n].entry_choices = choices;
        bench::frames[2].held_region = 63;
        bench::frames[2].held_region_gate = 1_000_000;
        set_dies(FILL_ANSWER_CYCLES + FILL_LINK_CYCLES, FILL_ANSWER_CYCLES + FILL_LINK_CYCLES, 100, 0, 0);
        foreach (dies[p]) begin
          dies[p].link_latency = FILL_LINK_CYCLES;
          dies[p].credit_latency = FILL_LINK_CYCLES;
        end
        watchdog_ns = 3_000_000;
      end
      default: ;
    endcase
  endfunction

  // Every region of a frame to one die, with the reset grid
  function automatic void whole_map(int frame, int die);
    for (int r = 0; r < REGIONS; r++) bench::frames[frame].map[r] = 2'(die);
    for (int k = 0; k < 7; k++) begin
      bench::frames[frame].column_bound[k] = 60 * (k + 1);
      bench::frames[frame].band_bound[k] = 68 * (k + 1);
    end
  endfunction

  // ECC errors injected through die 0, each ahead of the tile it hits. The
  // band field names a buffer band, and we take band b to sit in buffer band
  // b mod 2, because a frame start gives bands 0 and 1 to the buffer bands in
  // that order.
  function automatic void configure_ecc();
    special_t special;
    logic [77:0] mask;

    // Odd pixel, data bit 5: corrected
    mask = '0;
    mask[39 + 5] = 1;
    add_special(SPECIAL_INJECT, 3, 1, 2, ecc_inject_data(mask, 4 * 2 + 1, 2, 1), 0);
    dies[0].specials[dies[0].specials.size() - 1].corrected = 1;

    // Even pixel, data bits 3 and 17: uncorrectable, shown as read
    mask = '0;
    mask[3] = 1;
    mask[17] = 1;
    add_special(SPECIAL_INJECT, 4, 2, 3, ecc_inject_data(mask, 4 * 3 + 2, 1, 0), 0);
    dies[0].specials[dies[0].specials.size() - 1].uncorrectable = 1;
    bench::word_overrides.push_back('{frame: 4, line: 4 * 2 + 1, word: 4 * 3 + 2, flip: 60'h0_0002_0008});

    // Even pixel, check bit 3: corrected
    mask = '0;
    mask[35] = 1;
    add_special(SPECIAL_INJECT, 5, 3, 0, ecc_inject_data(mask, 0, 3, 1), 0);
    dies[0].specials[dies[0].specials.size() - 1].corrected = 1;

    // Armed, then disarmed by a zero mask: no error
    mask = '0;
    mask[20] = 1;
    special.action = SPECIAL_INJECT;
    special.frame = 5;
    special.band = 0;
    special.column = 7;
    special.data = ecc_inject_data(mask, 4 * 7, 0, 0);
    special.second_data = ecc_inject_data('0, 4 * 7, 0, 0);
    special.second = 1;
    special.corrected = 0;
    special.uncorrectable = 0;
    special.delay = 0;
    special.used = 0;
    dies[0].specials.push_back(special);
  endfunction

  // Resets
  task automatic core_reset(realtime length_ns);
    core_rst_n = 0;
    bench::core_reset_asserted();
    display.abort();
    #(length_ns);
    core_rst_n = 1;
    bench::core_reset_released();
  endtask

  // Tiles still on their way for the two bands being filled are dropped and
  // counted once the reset ends the frame.
  function automatic void pixel_reset_assert();
    pix_rst_n = 0;
    bench::pixel_resets++;
    bench::slack[STATUS_DROPPED_TILES] += 2 * bench::columns();
    display.abort();
  endfunction

  task automatic pixel_reset(realtime length_ns);
    pixel_reset_assert();
    #(length_ns);
    pix_rst_n = 1;
  endtask

  // Latest legal deadline at 255 blank lines. The line length puts it,
  // counted on from the run's own deadline, a quarter into the active lines,
  // where a deadline timer that kept running would end the repeated frame.
  function automatic timing_t late_deadline_timing();
    timing_t timing = bench::run_timing;
    int blank_cycles = int'(timing.vblank_lines * bench::h_total * pix_period / core_period);
    int active_cycles = int'(bench::active_lines() * bench::h_total * pix_period / core_period);
    int counted;
    timing.vblank_lines = 255;
    for (int line_cycles = bench::run_timing.line_cycles / 2; line_cycles < 65536; line_cycles++) begin
      timing.line_cycles = line_cycles;
      timing.deadline_line = timing.vblank_lines - fill_lines(lanes, line_cycles);
      counted = bench::run_timing.deadline_line * bench::run_timing.line_cycles
              + (timing.deadline_line - bench::run_timing.deadline_line) * line_cycles;
      if (timing.deadline_line > bench::run_timing.deadline_line && counted >= blank_cycles + active_cycles / 4)
        return timing;
    end
    fail("bench setup: no line length puts the deadline into the active lines");
    return timing;
  endfunction

  task automatic wait_line(int frame, int line);
    while (!(display.mode == MODE_FRAME && bench::display_frame == frame && bench::display_line >= line))
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Scenarios
  task automatic run_repeat();
    packet item;
    int entry;
    timing_t timing;
    timing_t latest;


    // Stale tiles and malformed packets while frame 4 is on screen
    wait_line(4, 2);
    item = tile_packet(bench::frames[2].entry(0, 0), 2, 0, 0);
    item.stale = 1;
    dies[1].tx.push_back(item);
    item = tile_packet(bench::frames[4].entry(1, 1), 104, 1, 1);
    item.stale = 1;
    dies[3].tx.push_back(item);
    dies[1].tx.push_back(config_packet(REGISTER_MAP, '0));
    dies[1].tx.push_back(status_read_packet(STATUS_FLIPS));
    item = new(9);
    item.beats.push_back(header(9, 0));
    dies[2].tx.push_back(item);

    // A 5-beat tile whose length field says 3
    item = tile_packet(0, 4, 1, 0);
    item.beats[0][6:4] = 3'd2;
    while (item.beats.size() > 3) void'(item.beats.pop_back());
    item.malformed = 1;
    dies[3].tx.push_back(item);

    // A one-beat tile with a width of 13
    entry = WORST_CASE_ENTRIES;
    while (entry < ENTRIES && entry_beats(entry) != 1) entry++;
    item = tile_packet(entry, 4, 1, 0);
    item.beats[0][67:64] = 4'd13;
    item.malformed = 1;
    dies[2].tx.push_back(item);

    // Die 1, which renders the whole last band of frame 4, holds req_ready low
    // from before that band is requested until after the flip to frame 5, so
    // requests are still queued at the flip. The band shows the band two above.
    wait_line(4, 6);
    dies[1].hold_ready_left = 1_000_000;
    for (int column = 0; column < bench::columns(); column++)
      bench::tile_overrides.push_back('{frame: 4, band: 3, column: column, source_band: 1, either: 0});
    bench::expected[STATUS_LATE_BANDS]++;
    while (bench::decisions < 6) @(negedge core_clk);
    wait_cycles(200);
    dies[1].hold_ready_left = 1;

    // Refused configuration while frame 5 is on screen, then the latest legal deadline
    wait_line(5, 2);
    latest = late_deadline_timing();
    timing = latest;
    timing.deadline_line++;
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(timing)));
    timing.deadline_line = timing.vblank_lines;
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(timing)));
    timing = bench::run_timing;
    timing.h_words = 66;
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(timing)));
    timing = bench::run_timing;
    timing.v_bands = 1;
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(timing)));
    dies[0].tx.push_back(config_packet(5, '1));
    dies[0].tx.push_back(config_packet(REGISTER_MAP, bench::frames[5].map_data()));
    if (!timing_legal(latest, lanes)) fail("bench setup: the latest legal deadline is refused by the bench");
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(latest)));
  endtask

  task automatic run_core_reset();
    int stretch;

    // Die 1 holds req_ready low from the end of frame 2, so the release of frame
    // 2 is still offered when the core is reset in the next vertical blank, with
    // beats on every link. Die 1 leaves reset 1,500 cycles late and cannot
    // render frame 4, so frame 3 must be flipped in again as the older candidate,
    // with a release of frame 2, and frame 4 after it.
    wait_line(2, 13);
    dies[1].hold_ready_left = 1_000_000;
    while (bench::decisions < 3) @(negedge core_clk);
    wait_cycles(600);
    #(0.2137);
    dies[1].late_cycles = 1500;
    core_reset(11.9);
    wait_cycles(2000);
    dies[1].late_cycles = 0;

    // Reset in mid-frame whose first frame decision falls on the deadline of
    // the reset TIMING, with die 3 out of reset only after the vertical blank,
    // which is stretched to cover it
    wait_line(5, 6);
    #(0.3311);
    stretch = int'((RESET_VBLANK_LINES + 1) * RESET_LINE_CYCLES * core_period / pix_period + 0.5)
            - bench::run_timing.vblank_lines * bench::h_total;
    display.stretch = stretch;
    dies[3].late_until_raster = bench::raster_frames + 1;
    core_reset(9.7);
  endtask

  // Pixel resets while bands are being filled, the first followed by a flip,
  // the second by a repeat, and a third after a flip before the blank
  task automatic run_pixel_reset();
    wait_line(3, 4);
    #(0.517);
    pixel_reset(7.3);
    wait_line(5, 8);
    #(1.09);
    pixel_reset(13.1);

    // Last word of the repeat of frame 5 held back
    while (bench::decisions < 6) @(negedge pix_clk);
    wait_line(5, 1);
    display.hold_last_word = 1;
    while (!(display.line == bench::active_lines() - 1 && display.words == bench::run_timing.h_words - 1))
      @(negedge pix_clk);

    // The repeat has been read out, so frame 6, complete, is flipped in before
    // the blank, and its first words wait in the FIFO
    wait_cycles(2000);
    if (bench::deciding) fail("bench setup: a frame decision is open at the third pixel reset");
    bench::resolve(DECIDE_FLIP, 6);

    // Third reset, ending just before the vertical blank. None of the words
    // in the FIFO may come out after it.
    pixel_reset_assert();
    display.hold_last_word = 0;
    while (!(display.line == bench::active_lines() - 1 && !display.active && display.hblank_left <= 8))
      @(negedge pix_clk);
    #(0.271);
    pix_rst_n = 1;
  endtask

  task automatic run_status();
    packet item;
    int limit;

    // Die 0 collects the requests of frame 2's first bands, then holds req_ready
    // low and sends its answers with a status read among them, more beats than
    // its credits cover, and a second status read that must be refused.
    while (!dies[0].requests_of.exists(2)) @(negedge core_clk);
    dies[0].pause_answers = 1;
    limit = 0;
    while (dies[0].waiting.size() < 2 * bench::columns() - 4) begin
      @(negedge core_clk);
      if (++limit > 20000) fail("die 0 did not get the tile requests of frame 2");
    end
    dies[0].hold_ready_left = 4000;
    dies[0].check_order_after_hold = 1;
    dies[0].answer_now(12);
    dies[0].tx.push_back(status_read_packet(STATUS_CONFIG_REFUSED));
    dies[0].answer_now(dies[0].waiting.size());
    item = status_read_packet(STATUS_ECC_CORRECTED);
    item.extra_read = 1;
    dies[0].tx.push_back(item);
    while (dies[0].hold_ready_left > 0) @(negedge core_clk);
    if (dies[0].least_credits != 0) fail("die 0 never ran out of credits while req_ready was held low");
    if (dies[0].tx.size() > 0 || dies[0].current != null)
      fail("die 0 could not send its packets while req_ready was held low: credits did not come back");
    dies[0].pause_answers = 0;

    // The refused status read is counted, then dies 1 to 3, which render
    // nothing, send configuration packets until protocol_errors saturates
    read_status('{STATUS_PROTOCOL_ERRORS});
    for (int p = 1; p < DIES; p++)
      for (int k = 0; k < 65536 / 3 + 2; k++) dies[p].tx.push_back(config_packet(REGISTER_TIMING, '0));
  endtask

  // Waits for a line of the next raster frame that shows a frame
  task automatic wait_next_line(int line);
    int raster = bench::raster_frames;
    while (!(bench::raster_frames > raster && display.mode == MODE_FRAME && bench::display_line >= line))
      @(negedge core_clk);
  endtask

  // A core reset while a die streams tiles, timed so that beat 4 of a tile is
  // among the first to reach the port after the reset. Die 0 writes
  // ECC_INJECT as the reset starts, and that write must be ignored as well.
  task automatic reset_in_stream(int die, realtime extra_ns);
    int length = -1;
    int limit = 0;
    logic [77:0] mask = '0;
    while (length < 0) begin
      @(negedge core_clk);
      if (++limit > 200000) fail($sformatf("bench setup: die %0d never had a full link", die));
      if (dies[die].link_beats() >= 32)
        for (int k = 10; k < 16; k++)
          if (length < 0 && dies[die].link_beat[k] == 3) length = k + 1;
    end
    mask[3] = 1;
    mask[17] = 1;
    dies[0].tx.push_front(config_packet(REGISTER_ECC_INJECT, ecc_inject_data(mask, 0, 0, 0)));
    $display("[%0t] core reset of %0d cycles, %0d beats of die %0d on its link", $realtime, length,
             dies[die].link_beats(), die);
    core_reset(length * core_period + extra_ns);
    if (dies[die].link_beats() < 20)
      fail($sformatf("bench setup: only %0d beats of die %0d on the link after the reset", dies[die].link_beats(), die));
    while (dies[die].reset_unheard || dies[0].reset_unheard) @(negedge core_clk);
    if (dies[0].last_unheard_beats == 0) fail("bench setup: die 0 sent nothing between the reset and the resync");
  endtask

  task automatic run_reset_inflight();
    // While bands 0 and 1 of the first frame are filled in vertical blank
    while (bench::decisions < 1) @(negedge core_clk);
    reset_in_stream(2, 0.17);

    // In mid-frame, while bands 2 and 3 are filled
    wait_next_line(2);
    reset_in_stream(2, 0.31);
  endtask

  // Fences of two frames re-posted after a core reset. First die 1 is late and
  // frame 3 lacks one fence, so frame 2 flips in from the older candidate and
  // frame 3 must still follow. Then die 0 is late and frame 5 is complete, so
  // it flips in directly.
  task automatic run_fence_reposts();
    wait_line(2, 2);
    if (bench::frames[3].fenced_count != REGIONS) fail("bench setup: frame 3 is not complete before the first reset");
    bench::frames[3].held_region = region_of_die(3, 1);
    bench::frames[3].held_region_gate = bench::decisions + 1;
    dies[1].late_cycles = 1000;
    wait_line(2, 3);
    #(0.291);
    core_reset(10.3);
    wait_cycles(1500);
    dies[1].late_cycles = 0;

    wait_line(4, 2);
    if (bench::frames[5].fenced_count != REGIONS) fail("bench setup: frame 5 is not complete before the second reset");
    dies[0].late_cycles = 1000;
    wait_line(4, 3);
    #(0.113);
    core_reset(8.9);
    wait_cycles(1500);
    dies[0].late_cycles = 0;

    // Fences for the displayed frame and the one before it are ignored
    wait_line(5, 4);
    dies[3].tx.push_back(fence_packet(5, region_of_die(5, 3)));
    dies[3].tx.push_back(fence_packet(4, region_of_die(4, 3)));

    // Die 1 renders all of frame 6 and loses its release in a core reset, and
    // dies 2 and 3 leave reset only after the next vertical blank. Frame 6
    // flips in first on die 1's fences alone, and the fences of dies 2 and 3
    // for frames 7 and 8 must then carry the display through 7 to 8.
    wait_line(6, 1);
    dies[2].late_until_raster = bench::raster_frames + 2;
    dies[3].late_until_raster = bench::raster_frames + 2;
    lose_release(1, 6);
  endtask

  // A release that a die has not taken when the core is reset. The other
  // dies have freed the frame and rendered the next one, which this die
  // cannot render until the first flip after the reset releases it again.
  task automatic lose_release(int die, int frame);
    int limit = 0;
    bit ready;
    wait_line(frame, bench::active_lines() - 3);
    dies[die].hold_ready_left = 1_000_000;
    while (bench::displayed != frame + 1) @(negedge core_clk);
    do begin
      @(negedge core_clk);
      if (++limit > 50000) fail($sformatf("bench setup: the other dies never rendered frame %0d", frame + 2));
      ready = 1;
      foreach (dies[p])
        if (p != die && (dies[p].held.size() == 0 || dies[p].held[dies[p].held.size() - 1] != frame + 2)) ready = 0;
    end while (!ready);
    if (dies[die].held.size() != 2 || dies[die].held[0] != frame || bench::max_release[die] >= frame)
      fail($sformatf("bench setup: die %0d does not hold frames %0d and %0d without their release", die, frame, frame + 1));
    #(0.377);
    core_reset(12.1);
  endtask

  task automatic run_release_lost();
    lose_release(3, 2);
    wait_line(3, 2);
    lose_release(0, 4);
  endtask

  // Pixel resets from the display of band 2 until just after the frame
  // deadline. The vertical blank that starts in the reset is not counted, so
  // the next frame starts in the following one, from band 0: first a repeat,
  // because the next frame is one fence short, then a flip.
  task automatic pixel_reset_past_deadline(int frame, bit next_complete);
    int decisions;
    wait_line(frame, 8);
    if ((bench::frames[frame + 1].complete_time() >= 0) != next_complete)
      fail($sformatf("bench setup: frame %0d is %0scomplete at the pixel reset", frame + 1, next_complete ? "not " : ""));
    #(0.433);
    pixel_reset_assert();
    while (!(display.in_vblank
             && display.vblank_left < (bench::run_timing.vblank_lines - bench::run_timing.deadline_line - 1) * bench::h_total))
      @(negedge pix_clk);
    #(0.219);
    pix_rst_n = 1;
    if ((bench::frames[frame + 1].complete_time() >= 0) != next_complete)
      fail($sformatf("bench setup: frame %0d changed state in the pixel reset", frame + 1));

    // The decision after the reset, as the status registers see it
    decisions = bench::decisions;
    while (bench::decisions == decisions) @(negedge core_clk);
    wait_cycles(200);
    read_status('{STATUS_REPEATED_FRAMES, STATUS_FLIPS, STATUS_STATE});
  endtask

  task automatic run_pixel_reset_deadline();
    pixel_reset_past_deadline(2, 0);
    pixel_reset_past_deadline(3, 1);
  endtask

  // First flips after power-up and after core resets. The vertical blank after
  // each reset lasts the reset TIMING's 90 lines.
  task automatic run_first_flip();
    int stretch = (RESET_VBLANK_LINES - bench::run_timing.vblank_lines) * bench::h_total;
    if (bench::run_timing.line_cycles != RESET_LINE_CYCLES) fail("bench setup: the line is not the reset TIMING's");

    // Power-up in vertical blank, the last fence 300 cycles before the first
    // active line: the block must not flip before the next vertical blank
    while (display.in_vblank && display.vblank_left * pix_period > 320 * core_period) @(negedge core_clk);
    if (!display.in_vblank) fail("bench setup: the first active line came before the last fence");
    bench::frames[1].held_region_gate = 0;

    // Last fence 400 cycles before the reset deadline, one die, 5-beat tiles
    wait_line(2, 1);
    read_status('{STATUS_LATE_BANDS, STATUS_DROPPED_TILES, STATUS_REPEATED_FRAMES, STATUS_CONFIG_REFUSED});
    hold_fences(2, 3);
    display.stretch = stretch;
    #(0.137);
    core_reset(9.1);
    while (!bench::deciding) @(negedge core_clk);
    while ($realtime < bench::deadline_time - 400 * core_period) @(negedge core_clk);
    bench::frames[3].held_region_gate = 0;

    // Last fence after the reset deadline, 300 cycles before the first
    // active line: a blank frame, then the flip
    wait_line(3, 3);
    read_status('{STATUS_LATE_BANDS, STATUS_DROPPED_TILES, STATUS_ECC_CORRECTED, STATUS_ECC_UNCORRECTABLE});
    hold_fences(3, 4);
    display.stretch = stretch;
    #(0.251);
    core_reset(7.7);
    while (!bench::deciding) @(negedge core_clk);
    while ($realtime < bench::rise_time + (RESET_VBLANK_LINES * RESET_LINE_CYCLES - 320) * core_period)
      @(negedge core_clk);
    if (!display.in_vblank) fail("bench setup: the vertical blank after the reset ended early");
    bench::frames[4].held_region_gate = 0;
  endtask

  // Display port after a core reset. Only the word in the output register at
  // the reset may come out before the first word of a frame that starts after
  // the reset, which must follow a disp_vsync seen since the reset.
  bit restart_watch;
  bit restart_vsync;
  bit restart_held;
  bit restart_held_taken;
  logic [59:0] restart_held_data;
  bit restart_held_first;
  realtime restart_time;
  int restart_count;
  int reset_tries;

  // Called in the time step of the fall, before core_rst_n changes
  function automatic void restart_arm();
    restart_watch = 1;
    restart_vsync = 0;
    restart_held = disp_valid;
    restart_held_taken = 0;
    restart_held_data = disp_data;
    restart_held_first = disp_first;
    restart_time = $realtime;
  endfunction

  function automatic void restart_check(bit transfer);
    string event_text = transfer ? "display took word" : "disp_valid high with word";
    string vsync_text = restart_vsync ? "after" : "before";
    string held_text = "with no word in the output register at the reset";
    if (!disp_valid) return;
    if (restart_held && disp_data == restart_held_data && disp_first == restart_held_first) return;
    if (restart_vsync && disp_first) return;
    if (restart_held_taken) held_text = "after the output register's word was taken";
    else if (restart_held) held_text = "while the output register held another word";
    fail($sformatf("%0s %h, disp_first %0d, %0s disp_vsync and %0s, after the core reset at %0t: only the word in the output register at the reset may come before the first word of a frame started after the reset (Interface specification, Resets: the pixel FIFO is held empty while either domain is in reset)",
                   event_text, disp_data, disp_first, vsync_text, held_text, restart_time));
  endfunction

  always @(negedge pix_clk) if (restart_watch) restart_check(0);

  // Pins as sampled at the edge
  always @(posedge pix_clk)
    if (restart_watch) begin
      restart_check(disp_ready);
      if (disp_valid && disp_ready) begin
        if (restart_held && disp_data == restart_held_data && disp_first == restart_held_first) begin
          restart_held = 0;
          restart_held_taken = 1;
        end else begin
          restart_watch = 0;
          restart_count++;
        end
      end
      if (disp_vsync) restart_vsync = 1;
    end

  task automatic wait_restart();
    int limit = 0;
    while (restart_watch) begin
      @(negedge pix_clk);
      if (++limit > 200000) fail("no frame started at the display port within 200,000 pixel clocks of a core reset");
    end
  endtask

  // The display has taken every word of frame 1, so the FIFO is empty and
  // disp_valid low. Frame 2 lacks a fence, so no frame starts before the
  // deadline 3 lines into the blank, and the reset comes well before it.
  task automatic fifo_reset_empty(int pixel_cycles, int length, realtime phase);
    while (!(display.mode == MODE_FRAME && bench::display_frame == 1 && display.line == bench::active_lines() - 1
             && display.words == bench::run_timing.h_words))
      @(negedge pix_clk);
    repeat (pixel_cycles) @(negedge pix_clk);
    @(posedge pix_clk);
    #(phase);
    if (disp_valid) fail("bench setup: a word is offered at the display port after the last word of frame 1");
    $display("[%0t] core reset of %0d cycles with the pixel FIFO empty, %0d pixel clocks after the last word",
             $realtime, length, pixel_cycles);
    restart_arm();
    core_reset(length * core_period + 0.13);
    wait_restart();
    reset_tries++;
  endtask

  // Reset in an active line of frame 1 while the display takes a word in
  // every cycle, so a word waits in the output register and the FIFO is full
  task automatic fifo_reset_busy(int line, int word, int length, realtime phase);
    while (!(display.mode == MODE_FRAME && bench::display_frame == 1 && display.line == line && display.active
             && display.words >= word && display.words < bench::run_timing.h_words - 1))
      @(negedge pix_clk);
    @(posedge pix_clk);
    #(phase);
    if (!disp_valid || !disp_ready) fail("bench setup: no word offered to a ready display at the core reset");
    $display("[%0t] core reset of %0d cycles in line %0d of frame 1, word %h in the output register", $realtime,
             length, line, disp_data);
    restart_arm();
    core_reset(length * core_period + 0.21);
    wait_restart();
    reset_tries++;
  endtask

  // Frame 2 is held one fence short until the last reset, so frame 1 is
  // flipped in again after each one
  task automatic run_core_reset_fifo();
    int empty_waits[5] = '{3, 20, 100, 140, 180};
    int empty_lengths[5] = '{3, 60, 17, 35, 8};
    realtime empty_phases[5] = '{0.07, 0.55, 1.02, 1.49, 0.31};
    int busy_lines[4] = '{2, 5, 7, 3};
    int busy_words[4] = '{3, 11, 16, 0};
    int busy_lengths[4] = '{5, 41, 12, 60};
    realtime busy_phases[4] = '{0.12, 0.83, 1.37, 0.45};
    restart_count = 0;
    reset_tries = 0;
    foreach (empty_waits[i]) fifo_reset_empty(empty_waits[i], empty_lengths[i], empty_phases[i]);
    foreach (busy_lines[i]) fifo_reset_busy(busy_lines[i], busy_words[i], busy_lengths[i], busy_phases[i]);
    bench::frames[2].held_region_gate = 0;
    $display("%0d core resets, each followed by a frame start at the display port", restart_count);
  endtask

  function automatic void outputs_low(bit core, bit pixel, string moment);
    for (int p = 0; p < DIES; p++) begin
      if (core && die_req_valid[p])
        fail($sformatf("die%0d_req_valid high %s (Interface specification, Resets: the reset is asserted asynchronously, and during a core reset every die<p>_req_valid is low)",
                       p, moment));
      if (core && die_tile_credit[p])
        fail($sformatf("die%0d_tile_credit high %s (Interface specification, Resets: the reset is asserted asynchronously, and during a core reset every die<p>_tile_credit is low)",
                       p, moment));
    end
    if (pixel && disp_valid)
      fail($sformatf("disp_valid high %s (Interface specification, Resets: the reset is asserted asynchronously, and during a pixel reset disp_valid is low)",
                     moment));
  endfunction

  // Core reset in the middle of a cycle in which a die is offered a tile
  // request with its ready high, or in which a credit pulse is under way.
  // Only mid-frame, between frame decisions.
  task automatic core_reset_at_offer(bit credit, int length, realtime phase);
    int limit = 0;
    int port = -1;
    string offer = credit ? "a credit pulse" : "a tile request offered";
    while (port < 0) begin
      @(negedge core_clk);
      if (++limit > 500000) fail($sformatf("bench setup: no cycle with %0s mid-frame", offer));
      if (display.mode == MODE_FRAME && bench::display_line >= 3 && bench::display_line <= 9 && !bench::deciding)
        for (int p = 0; p < DIES; p++)
          if (credit ? die_tile_credit[p]
                     : die_req_valid[p] && die_req_ready[p] && die_req_data[p][3:0] == 4'(MESSAGE_REQUEST))
            port = p;
    end
    #(phase);
    $display("[%0t] core reset of %0d cycles, %0.3f ns after the falling core_clk edge, with %0s on die %0d",
             $realtime, length, phase, offer, port);
    fork
      core_reset(length * core_period);
      begin
        #(0.001);
        outputs_low(1, 0, "1 ps after core_rst_n fell, before any core_clk edge");
        @(posedge core_clk);
        for (int p = 0; p < DIES; p++) begin
          if (die_req_valid[p] && die_req_ready[p])
            fail($sformatf("die %0d took message %h at the first core_clk edge after core_rst_n fell (Interface specification, Resets: no port accepts a transfer while the logic behind it is in reset)",
                           p, die_req_data[p]));
          if (die_tile_credit[p])
            fail($sformatf("die%0d_tile_credit high at the first core_clk edge after core_rst_n fell (Interface specification, Resets: during a core reset every die<p>_tile_credit is low)",
                           p));
        end
      end
    join
    reset_tries++;
    wait_next_line(2);
  endtask

  // Pixel reset alone in the middle of a cycle in which the display takes a word
  task automatic pixel_reset_at_offer(int length, realtime phase);
    int limit = 0;
    do begin
      @(negedge pix_clk);
      if (++limit > 200000) fail("bench setup: no word offered to a ready display mid-frame");
    end while (!(disp_valid && disp_ready && display.mode == MODE_FRAME && bench::display_line >= 2
                 && bench::display_line <= 6 && !bench::deciding));
    #(phase);
    $display("[%0t] pixel reset of %0d cycles, %0.3f ns after the falling pix_clk edge, word %h offered", $realtime,
             length, phase, disp_data);
    fork
      pixel_reset(length * pix_period);
      begin
        #(0.001);
        outputs_low(0, 1, "1 ps after pix_rst_n fell, before any pix_clk edge");
        @(posedge pix_clk);
        if (disp_valid && disp_ready)
          fail($sformatf("display took word %h at the first pix_clk edge after pix_rst_n fell (Interface specification, Resets: no port accepts a transfer while the logic behind it is in reset)",
                         disp_data));
      end
    join
    reset_tries++;
    wait_next_line(2);
  endtask

  task automatic run_reset_outputs();
    realtime core_phases[4] = '{0.03, 0.29, 0.17, 0.08};
    int core_lengths[4] = '{12, 7, 25, 16};
    realtime pixel_phases[3] = '{0.05, 0.41, 0.77};
    int pixel_lengths[3] = '{4, 9, 6};
    reset_tries = 0;
    foreach (core_phases[i]) core_reset_at_offer(0, core_lengths[i], core_phases[i]);
    for (int i = 0; i < 3; i++) core_reset_at_offer(1, core_lengths[3 - i], core_phases[i]);
    foreach (pixel_phases[i]) pixel_reset_at_offer(pixel_lengths[i], pixel_phases[i]);
  endtask

  // Power-up with both resets low from time 0, checked before the first core
  // edge (0.37 ns) and the first pixel edge (1.13 ns). Verilator starts every
  // variable at 0, so in this simulator the check cannot fail. Random power-up
  // values (--x-initial unique) do not help, because a reset net that starts
  // low then sees no falling edge, and a block with asynchronous resets fails
  // as well.
  initial begin
    #(0.2);
    if (tests.size() > 0 && tests[0] == "reset_outputs")
      outputs_low(1, 1, "at power-up with both resets low from time 0, before the first clock edge");
  end

  // The reset runs' sequences must be over before the final status reads
  function automatic void check_reset_tries();
    if ((test == "core_reset_fifo" || test == "reset_outputs") && !sequence_done)
      fail($sformatf("bench setup: the resets of test %s outlasted its frames, %0d done", test, reset_tries));
  endfunction

  // Band 0 of each frame waits for two tiles, always the same 5-beat entry:
  // the target from die 0 and a witness from die 1. Each sits in a column whose
  // words all differ from what the buffer band holds from the frame before,
  // blank words for frame 1, so that every word shows whether its pair landed.
  // Two tiles of band 1 from die 0 wait as well, to steer the lane choice.
  function automatic void pin_edge_tiles(int frame);
    logic [29:0] older[2];
    bit differs;
    int found;
    if (entry_beats(LOCK_EDGE_ENTRY) != ENTRY_BEATS) fail("bench setup: the edge tile is not a 5-beat tile");
    bench::frames[frame].pinned_entry = LOCK_EDGE_ENTRY;
    for (int die = 0; die < 2; die++) begin
      found = 0;
      for (int step = 0; step < LOCK_EDGE_SPLIT && !found; step++) begin
        int column = LOCK_EDGE_SPLIT * die + (3 * frame + step) % LOCK_EDGE_SPLIT;
        if (frame > 1 && column inside {bench::frames[frame - 1].pinned_columns}) continue;
        differs = 1;
        for (int pixel = 0; pixel < TILE_PIXELS; pixel += 2) begin
          foreach (older[k])
            older[k] = frame > 1 ? tile_pixels[bench::frames[frame - 1].entry(0, column) * TILE_PIXELS + pixel + k] : '0;
          if (tile_pixels[LOCK_EDGE_ENTRY * TILE_PIXELS + pixel] == older[0]
              && tile_pixels[LOCK_EDGE_ENTRY * TILE_PIXELS + pixel + 1] == older[1])
            differs = 0;
        end
        if (differs) begin
          found = 1;
          bench::frames[frame].pinned_columns.push_back(column);
          bench::edge_tiles.push_back('{frame: frame, column: column, older_frame: frame - 1, fresh_words: 0,
                                        older_pairs: '0});
          add_special(SPECIAL_TIMED, frame, 0, column, '0, 0);
        end
      end
      if (!found) fail($sformatf("bench setup: no column of die %0d in frame %0d differs from frame %0d in every word",
                                 die, frame, frame - 1));
    end
    for (int k = 0; k < 2; k++) add_special(SPECIAL_TIMED, frame, 1, k, '0, 0);
  endfunction

  // Regions: columns from LOCK_EDGE_SPLIT on to die 1, the rest to die 0
  function automatic void split_columns(frame_plan plan);
    for (int k = 0; k < 7; k++) plan.column_bound[k] = k == 0 ? LOCK_EDGE_SPLIT : bench::columns();
    for (int r = 0; r < REGIONS; r++) plan.map[r] = r == 1 ? 2'd1 : 2'd0;
  endfunction

  // Core cycle in which the core clock first samples the display port's
  // vblank flop after the vertical blank ends, for a blank that ends
  // blank_left pixel clocks after the last pixel clock edge.
  function automatic longint vblank_end_cycle(realtime last_pixel_edge, int blank_left);
    realtime sampled = last_pixel_edge + (blank_left + 1) * pix_period;
    return longint'($floor(sampled / core_period + 0.5)) + 1;
  endfunction

  // One lock of band 0. The target goes out lead cycles before the vertical
  // blank ends and the witness 4 cycles after it, through the other lane. The
  // blank is stretched by up to 7 pixel clocks so that its end cycle has the
  // given value modulo 4 (any for -1). With flip, one band 1 tile goes ahead
  // of the target and one after it, else both ahead, so the lane that the
  // target takes changes with flip.
  typedef struct {
    int frame;
    longint end_cycle;
    int target;
    int witness;
  } lock_event_t;

  task automatic edge_event(int frame, int residue, int lead, bit flip, output lock_event_t result);
    int stretch = 0;
    longint send;
    while (!(bench::displayed == frame && display.in_vblank && display.vblank_left < 400)) @(negedge pix_clk);
    if (display.vblank_left < 300) fail("bench setup: the vertical blank ended before the edge tiles were planned");
    result.frame = frame;
    result.end_cycle = vblank_end_cycle($realtime - pix_period / 2, display.vblank_left);
    while (residue >= 0 && result.end_cycle % 4 != residue) begin
      if (++stretch > 7) fail("bench setup: no stretch of the blank gives the end cycle");
      result.end_cycle = vblank_end_cycle($realtime - pix_period / 2, display.vblank_left + stretch);
    end
    display.vblank_left += stretch;
    send = result.end_cycle - lead;
    dies[0].time_tile(frame, 1, 0, send - 300);
    dies[0].time_tile(frame, 1, 1, flip ? send + 20 : send - 200);
    dies[0].time_tile(frame, 0, bench::frames[frame].pinned_columns[0], send);
    dies[1].time_tile(frame, 0, bench::frames[frame].pinned_columns[1], send + 4);
    while (display.in_vblank) @(negedge pix_clk);
    @(posedge pix_clk);
    if (bench::core_cycles + 1 != result.end_cycle)
      fail($sformatf("bench setup: the blank ended before core cycle %0d, expected %0d", bench::core_cycles + 1,
                     result.end_cycle));

    // Pairs shown, once band 0 is on screen
    wait_line(frame, 4);
    foreach (bench::edge_tiles[i])
      if (bench::edge_tiles[i].frame == frame) begin
        if (bench::edge_tiles[i].fresh_words + $countones(bench::edge_tiles[i].older_pairs) != 16)
          fail($sformatf("bench setup: %0d words of the edge tile in column %0d of frame %0d were seen",
                         bench::edge_tiles[i].fresh_words + $countones(bench::edge_tiles[i].older_pairs),
                         bench::edge_tiles[i].column, frame));
        if (bench::edge_tiles[i].column == bench::frames[frame].pinned_columns[0]) result.target = i;
        else result.witness = i;
      end
  endtask

  // Row of the witness whose pairs were cut, the line of its lane's last slot
  function automatic int cut_row(lock_event_t item);
    logic [15:0] cut = bench::edge_tiles[item.witness].older_pairs;
    for (int row = 0; row < 4; row++)
      if (cut[4 * row +: 4] != 0) begin
        if ((cut & ~(16'hf << 4 * row)) != 0) fail($sformatf("bench setup: the witness of frame %0d lost pairs in two rows", item.frame));
        return row;
      end
    fail($sformatf("bench setup: the witness of frame %0d lost no pair", item.frame));
    return 0;
  endfunction

  // A tile whose 16th pair is written in the cycle of its band's lock and in
  // the cycle after, through each lane, and one in the cycle before. The lock
  // is band 0's deadline, the end of vertical blank. Lanes start a tile's
  // writes only at a slot of 4 cycles, so the first target is sent to land
  // across the lock, and the pairs it shows place its 16th pair: pairs land up
  // to the cycle after the lock (Scanout assembler plan, Completion and band
  // locks), so with n pairs shown it came 17 - n cycles after the lock. Later
  // targets are sent a multiple of 4 cycles from the first, and the blank's
  // end is moved by whole pixel clocks to put the 16th pair on the cycle
  // wanted. Each witness lands 4 cycles after its target and loses pairs of
  // the row that its lane writes in its last slot, which tells the lanes apart.
  task automatic run_lock_edge();
    int frame = 1;
    int lead = LOCK_EDGE_LEAD;
    int pairs;
    int witness_pairs;
    int after_lock;
    longint first_end;
    lock_event_t item;
    lock_event_t events[$];
    int offsets[$] = '{1, 1, 0, 0, -1};
    bit flips[$] = '{0, 1, 0, 1, 0};
    int lane_of[$];
    int tries = 0;
    if (lanes > 4) fail("bench setup: with more than 4 lanes a lane starts its writes in one slot of LANES");

    // First target, across the lock
    forever begin
      edge_event(frame, -1, lead, 0, item);
      pairs = bench::edge_tiles[item.target].fresh_words;
      witness_pairs = bench::edge_tiles[item.witness].fresh_words;
      $display("[%0t] edge tiles of frame %0d, target sent in cycle %0d, %0d before the blank ended: %0d and %0d of 16 pairs shown",
               $realtime, frame, item.end_cycle - lead, lead, pairs, witness_pairs);

      // A tile still in a lane when its band is shown is dropped and counted,
      // and the band is late (Scanout assembler interface, Where requests meet
      // and Frame sequence)
      if (pairs < 16) begin
        bench::expected[STATUS_DROPPED_TILES] += 2;
        bench::expected[STATUS_LATE_BANDS]++;
        if (witness_pairs != (pairs > 4 ? pairs - 4 : 0))
          fail($sformatf("bench setup: the witness of frame %0d showed %0d pairs, expected 4 fewer than its target",
                         frame, witness_pairs));
      end else begin
        bench::slack[STATUS_DROPPED_TILES] += 2;
        bench::slack[STATUS_LATE_BANDS]++;
      end
      read_status('{STATUS_LATE_BANDS, STATUS_DROPPED_TILES});
      frame++;
      if (pairs > 0 && pairs < 16) break;
      if (++tries == 3) fail("bench setup: no edge tile landed across the lock");
      lead += pairs == 16 ? -8 : 8;
      showings++;
      pin_edge_tiles(showings);
      split_columns(bench::frames[showings]);
    end
    after_lock = 17 - pairs;
    first_end = item.end_cycle;

    foreach (offsets[i]) begin
      int offset = offsets[i];

      // The lane pulses done the cycle after the 16th pair, so from a 16th pair
      // in the lock cycle on the target is still in its lane at the lock:
      // dropped, and the band late. A target out of its lane in the lock cycle
      // is kept. The witness is always cut short, dropped, and makes the band late.
      bench::expected[STATUS_DROPPED_TILES] += offset >= 0 ? 2 : 1;
      bench::expected[STATUS_LATE_BANDS]++;
      edge_event(frame, int'((first_end + after_lock - offset) % 4), lead + after_lock - offset, flips[i], item);
      pairs = bench::edge_tiles[item.target].fresh_words;
      witness_pairs = bench::edge_tiles[item.witness].fresh_words;
      events.push_back(item);
      lane_of.push_back(int'((cut_row(item) - (item.end_cycle + offset - events[0].end_cycle - offsets[0]) / 4) % 4 + 4) % 4);
      $display("[%0t] edge tiles of frame %0d, target sent in cycle %0d: 16th pair %0d cycles after the lock, %0d and %0d of 16 pairs shown, witness cut in row %0d",
               $realtime, frame, item.end_cycle - (lead + after_lock - offset), offset, pairs, witness_pairs,
               cut_row(item));
      if (pairs != 16 || witness_pairs != 13 - offset)
        fail($sformatf("bench setup: %0d and %0d pairs of the edge tiles of frame %0d shown, expected 16 and %0d for a 16th pair %0d cycles after the lock",
                       pairs, witness_pairs, frame, 13 - offset, offset));
      read_status('{STATUS_LATE_BANDS, STATUS_DROPPED_TILES});
      frame++;
    end

    // Lanes, relative to the first event's witness: two values one apart, and
    // the targets at lock + 1 and at the lock each through both lanes
    foreach (lane_of[i])
      if (lane_of[i] != lane_of[0] && lane_of[i] != (lane_of[0] + 1) % 4 && lane_of[i] != (lane_of[0] + 3) % 4)
        fail("bench setup: the witnesses' rows fit no two lanes");
    if (lane_of[0] == lane_of[1] || lane_of[2] == lane_of[3])
      fail("bench setup: the targets at one offset from the lock went through one lane");
  endtask

  task automatic read_status(int indexes[$]);
    foreach (indexes[i]) dies[0].reads.push_back(indexes[i]);
    while (dies[0].reads.size() > 0 || dies[0].read_queued || dies[0].read_outstanding) @(negedge core_clk);
  endtask

  function automatic void hold_fences(int older, int newer);
    bench::frames[older].held_region = 62;
    bench::frames[older].held_region_gate = 1_000_000;
    bench::frames[newer].held_region = 61;
    bench::frames[newer].held_region_gate = 1_000_000;
  endfunction

  // Grids of the grid_reset run: column boundaries after every second tile
  // column, one column later with a shift of 1, and band boundaries after
  // bands 0 and 1
  function automatic void pair_grid(frame_plan plan, int shift);
    for (int k = 0; k < 7; k++) begin
      plan.column_bound[k] = 2 * (k + 1) + shift;
      plan.band_bound[k] = k < 4 ? 1 : 2;
    end
  endfunction

  function automatic int tiles_of(int frame, int die);
    int count = 0;
    for (int band = 0; band < bench::run_timing.v_bands; band++)
      for (int column = 0; column < bench::columns(); column++) if (owner(frame, band, column) == die) count++;
    return count;
  endfunction

  function automatic int requests_of(int die, int frame);
    return dies[die].requests_of.exists(frame) ? dies[die].requests_of[frame] : 0;
  endfunction

  // Each die is asked for exactly the tiles of one showing that it renders
  function automatic void check_requests(int frame, int earlier[DIES]);
    foreach (dies[p])
      if (requests_of(p, frame) - earlier[p] != tiles_of(frame, p))
        fail($sformatf("die %0d got %0d tile requests for a showing of frame %0d, expected %0d by that frame's grid (the grid is that of the frame)",
                       p, requests_of(p, frame) - earlier[p], frame, tiles_of(frame, p)));
  endfunction

  // Frame 2 has grid A and is displayed, frame 3 has grid B, and dies 0, 2
  // and 3 have posted their fences of frame 3 while die 1 is still rendering
  // it. After a core reset the dies re-post both frames, and die 0 also
  // writes grid B by configuration, as dies did before the grid came with
  // the fences. Frame 2 must flip in again as the older candidate with grid
  // A, and frame 3 must follow with grid B.
  task automatic run_grid_reset();
    int earlier[DIES];
    wait_line(2, 4);
    if (bench::frames[3].fenced_count != REGIONS - bench::frames[3].regions_of(1))
      fail("bench setup: dies 0, 2 and 3 have not posted their fences of frame 3 before the reset");
    #(0.219);
    foreach (dies[p]) earlier[p] = requests_of(p, 2);
    $display("[%0t] core reset of 20 cycles, %0d fences of frame 3 sent", $realtime, bench::frames[3].fenced_count);
    core_reset(20 * core_period);

    // Die 1 renders frame 3 once frame 2 is on screen again
    while (bench::decisions < 3) @(negedge core_clk);
    if (bench::displayed != 2) fail("bench setup: frame 2 is not the frame flipped in after the reset");
    wait_line(2, 2);
    bench::frames[3].fence_gate[1] = 0;

    while (bench::decisions < 4) @(negedge core_clk);
    check_requests(2, earlier);
    if (bench::displayed != 3) fail("bench setup: frame 3 is not flipped in once die 1 has fenced it");
    wait_line(3, 2);
    read_status('{STATUS_CONFIG_REFUSED});
    foreach (dies[p]) earlier[p] = 0;
    while (bench::decisions < 5) @(negedge core_clk);
    check_requests(3, earlier);
  endtask

  // Tiles of 5 beats whose twelve widths are all 12
  function automatic void full_width_entries(output int entries[$]);
    entries.delete();
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry_beats(entry) == ENTRY_BEATS && tile_beats[entry * ENTRY_BEATS][111:64] == {12{4'd12}})
        entries.push_back(entry);
    if (entries.size() == 0) fail("bench setup: the tile store has no 5-beat tile with all widths 12");
  endfunction

  // A TIMING write on port 0, and whether config_refused stayed at its count.
  // The bench's own fill time decides nothing here, so the read may show one
  // refusal more or not.
  task automatic probe_timing(timing_t timing, inout int refused, output bit taken);
    dies[0].tx.push_back(config_packet(REGISTER_TIMING, timing_data(timing)));
    while (dies[0].tx.size() > 0 || dies[0].current != null) @(negedge core_clk);
    wait_cycles(40);
    bench::expected[STATUS_CONFIG_REFUSED] = refused;
    bench::slack[STATUS_CONFIG_REFUSED] = 1;
    read_status('{STATUS_CONFIG_REFUSED});
    taken = dies[0].last_answer == refused;
    refused = int'(dies[0].last_answer);
  endtask

  // The block's FILL_CYCLES, the smallest line_cycles that TIMING takes with
  // one line from the deadline to the end of vertical blank
  task automatic find_fill_cycles(inout int refused, output int found);
    timing_t probe = bench::run_timing;
    int low = 1;
    int high = 65535;
    int middle;
    bit taken;
    probe.deadline_line = probe.vblank_lines - 1;
    probe.line_cycles = low;
    probe_timing(probe, refused, taken);
    if (taken) fail("TIMING is taken with a product (vblank_lines - deadline_line) * line_cycles of 1");
    probe.line_cycles = high;
    probe_timing(probe, refused, taken);
    if (!taken) fail("TIMING is refused with a product (vblank_lines - deadline_line) * line_cycles of 65535");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe.line_cycles = middle;
      probe_timing(probe, refused, taken);
      if (taken) high = middle;
      else low = middle;
    end
    found = high;
  endtask

  // Port 0 pins, half a cycle before each edge: the first tile request of
  // the frame that is taken, and the credit of the last beat of the frame's
  // bands 0 and 1. The receive buffer returns credits in beat order, so the
  // count must start with every beat credited.
  task automatic measure_fill(int frame, output realtime start, output realtime finish);
    int tiles = 0;
    int beats_left = 0;
    bit fill_packet = 0;
    longint beats = 0;
    longint credits = 0;
    longint last_beat = -1;
    start = -1;
    finish = -1;
    while (finish < 0) begin
      @(negedge core_clk);
      if (start < 0 && die_req_valid[0] && die_req_ready[0] && die_req_data[0][3:0] == 4'(MESSAGE_REQUEST)
          && die_req_data[0][15:8] == 8'(frame))
        start = $realtime;
      if (die_tile_valid[0]) begin
        beats++;
        if (beats_left == 0) begin
          beats_left = int'(die_tile_data[0][6:4]) + 1;
          fill_packet = die_tile_data[0][3:0] == 4'(PACKET_TILE) && die_tile_data[0][15:8] == 8'(frame)
                        && die_tile_data[0][25:16] < 2;
        end
        beats_left--;
        if (beats_left == 0 && fill_packet) begin
          tiles++;
          if (tiles == 2 * bench::columns()) last_beat = beats;
        end
      end
      if (die_tile_credit[0]) begin
        credits++;
        if (last_beat >= 0 && credits >= last_beat) finish = $realtime;
      end
    end
  endtask

  // Fill of bands 0 and 1 from one die at the latest deadline that TIMING
  // takes, against the block's own FILL_CYCLES
  task automatic run_fill_bound();
    int refused;
    int fill;
    int measured;
    bit taken;
    timing_t latest;
    realtime start;
    realtime finish;

    // Search and the final TIMING before the first vertical blank, so that
    // no probe goes live
    while (!dies[0].synced || dies[0].tx.size() > 0 || dies[0].current != null) @(negedge core_clk);
    bench::slack[STATUS_CONFIG_REFUSED] = 1;
    read_status('{STATUS_CONFIG_REFUSED});
    refused = int'(dies[0].last_answer);
    find_fill_cycles(refused, fill);
    latest = bench::run_timing;
    latest.deadline_line = latest.vblank_lines - (fill + latest.line_cycles - 1) / latest.line_cycles + 1;
    probe_timing(latest, refused, taken);
    if (taken) fail($sformatf("TIMING with deadline line %0d is taken, beyond the block's FILL_CYCLES of %0d",
                              latest.deadline_line, fill));
    latest.deadline_line--;
    probe_timing(latest, refused, taken);
    if (!taken) fail($sformatf("TIMING with deadline line %0d is refused, within the block's FILL_CYCLES of %0d",
                               latest.deadline_line, fill));
    if (bench::vblank_rises > 0) fail("bench setup: the TIMING search outlasted the first active lines");
    bench::pending = latest;
    bench::run_timing = latest;
    bench::expected[STATUS_CONFIG_REFUSED] = refused;
    bench::slack[STATUS_CONFIG_REFUSED] = 0;
    $display("FILL_CYCLES found %0d, latest deadline line %0d of %0d blank lines of %0d cycles", fill,
             latest.deadline_line, latest.vblank_lines, latest.line_cycles);

    // Frame 2's last fence reaches the port about 60 cycles before the
    // deadline, once every beat of frame 1 is credited
    wait_line(1, 1);
    if (dies[0].credits != CREDITS || !dies[0].link_quiet() || dies[0].current != null || dies[0].tx.size() > 0)
      fail("bench setup: die 0 is not idle before frame 2's fill");
    fork
      measure_fill(2, start, finish);
      begin
        while (!(bench::deciding && bench::decisions == 1)) @(negedge core_clk);
        while ($realtime < bench::deadline_time - (60 + FILL_LINK_CYCLES) * core_period) @(negedge core_clk);
        bench::frames[2].held_region_gate = 0;
      end
    join
    while (bench::decisions < 2) @(negedge core_clk);
    if (bench::displayed != 2) fail("bench setup: frame 2 is not flipped in");
    if (start >= bench::deadline_time) fail("bench setup: the first tile request of frame 2 came after the deadline");

    measured = int'((finish - start) / core_period + 0.5);
    $display("fill of bands 0 and 1 of frame 2: %0d core cycles, first request %0d cycles before the deadline, last fence sent %0d cycles before it; FILL_CYCLES %0d",
             measured, int'((bench::deadline_time - start) / core_period),
             int'((bench::deadline_time - bench::frames[2].last_fence) / core_period), fill);
    if (measured > fill)
      fail($sformatf("bands 0 and 1 of frame 2 filled in %0d cycles from the first tile request to the credit of their last beat, beyond the block's FILL_CYCLES of %0d (Scanout assembler interface, Configuration registers)",
                     measured, fill));
  endtask

  // Checks of what the test exercised
  task automatic close_test();
    realtime gpixels;
    realtime fill_rate;
    int answers_before;

    while (bench::showings_done < showings - 1) @(negedge core_clk);
    check_reset_tries();
    while (!(display.mode == MODE_FRAME && bench::display_line >= 1)) @(negedge core_clk);
    answers_before = dies[0].answers;
    for (int index = 0; index <= STATUS_STATE; index++) dies[0].reads.push_back(index);
    dies[0].reads.push_back(9);
    dies[0].reads.push_back(255);
    while (dies[0].answers < answers_before + 11) @(negedge core_clk);
    if (bench::showings_done >= showings) fail("the final status reads outlasted the last frame");
    while (bench::showings_done < showings) @(negedge core_clk);

    case (test)
      "repeat": if (bench::repeats_seen != 2) fail($sformatf("%0d repeats, expected 2", bench::repeats_seen));
      "pixel_reset": if (bench::repeats_seen != 3) fail($sformatf("%0d repeats, expected 3", bench::repeats_seen));
      "core_reset": if (bench::blanks_seen != 1 || bench::core_resets != 2 || bench::repeats_seen != 0)
        fail($sformatf("%0d blank frames and %0d repeats after %0d core resets, expected 1, 0 and 2",
                       bench::blanks_seen, bench::repeats_seen, bench::core_resets));
      "first_flip": if (bench::blanks_seen != 1 || bench::core_resets != 2 || bench::repeats_seen != 1)
        fail($sformatf("%0d blank frames and %0d repeats after %0d core resets, expected 1, 1 and 2",
                       bench::blanks_seen, bench::repeats_seen, bench::core_resets));
      "pixel_reset_deadline": if (bench::repeats_seen != 1) fail($sformatf("%0d repeats, expected 1", bench::repeats_seen));
      default: if (bench::repeats_seen != 0) fail($sformatf("%0d repeats, expected none", bench::repeats_seen));
    endcase
    foreach (dies[p]) if (dies[p].late.size() > 0) fail($sformatf("die %0d still holds a late tile", p));
    foreach (dies[p]) foreach (dies[p].specials[i])
      if (!dies[p].specials[i].used && dies[p].specials[i].action != SPECIAL_STALE) fail($sformatf("die %0d never met its special tile of frame %0d", p, dies[p].specials[i].frame));

    $display("words checked %0d, decisions %0d (%0d flips, %0d repeats, %0d blank), tile requests %0d %0d %0d %0d",
             display.words_checked, bench::decisions, bench::flips_seen, bench::repeats_seen, bench::blanks_seen,
             dies[0].requests, dies[1].requests, dies[2].requests, dies[3].requests);
    if (test == "workload") begin
      if (display.figure_cycles == 0 || bench::fill_cycles_total == 0) fail("no scanout or fill measured");
      gpixels = display.figure_pixels / (display.figure_cycles * pix_period);
      fill_rate = 32.0 * bench::fill_tiles_total / (lanes * bench::fill_cycles_total);
      $display("scanout: %0d pixels in %0d active pixel cycles, %0d cycles with disp_ready and no word",
               display.figure_pixels, display.figure_cycles, display.underflow_cycles);
      $display("fill: %0d tiles of bands 0 and 1 in %0d core cycles over %0d frame starts",
               bench::fill_tiles_total, bench::fill_cycles_total, bench::fill_windows);
      $display("FIGURE scanout_gpixels_per_s %.5f", gpixels);
      $display("FIGURE fill_pixels_per_lane_cycle %.4f", fill_rate);
    end
  endtask

  // Tests named in +test=, joined by '+'
  function automatic void read_tests(string list);
    int from = 0;
    tests.delete();
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == "+") begin
        if (k == from) fail($sformatf("an empty test name in +test=%s", list));
        tests.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  // Reset release as at power-up, the pixel side first
  task automatic release_resets();
    #(9.13);
    pix_rst_n = 1;
    #(3.37);
    core_rst_n = 1;
    bench::core_reset_released();
  endtask

  initial begin
    realtime period_ns;
    string list;
    list = "workload";
    seed = 1;
    lanes = 4;
    cases = "tests/cases";
    core_period = 0.7407;
    pix_period = 1.6835;
    core_clk = 0;
    pix_clk = 0;
    core_rst_n = 0;
    pix_rst_n = 0;
    disp_ready = 0;
    disp_vsync = 0;
    disp_vblank = 0;
    for (int p = 0; p < DIES; p++) begin
      die_ready_chosen[p] = 0;
      die_link_quiet[p] = 1;
      die_tile_valid[p] = 0;
      die_tile_data[p] = '0;
    end
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    read_tests(list);
    load_tiles(cases);

    foreach (tests[i]) begin
      test = tests[i];

      // A later test starts from both resets, with new dies, display and
      // scoreboard, as from power-up. The clocks run on.
      if (i > 0) begin
        core_rst_n = 0;
        pix_rst_n = 0;
        bench::core_reset_asserted();
        display.abort();
        wait_cycles(16);
      end

      plan_random = new(seed * 31 + 5);
      configure();
      $display("test %s, seed %0d, %0d lanes, %0d x %0d bands, line %0d pixel clocks, %0d blank lines, deadline line %0d",
               test, seed, lanes, bench::run_timing.h_words, bench::run_timing.v_bands, bench::h_total,
               bench::run_timing.vblank_lines, bench::run_timing.deadline_line);
      watchdog_end = $realtime + watchdog_ns;

      // Clocks, asynchronous to each other, and the watchdog of the test under way
      if (i == 0)
        fork
          forever #(core_period / 2) core_clk = ~core_clk;
          begin
            #(0.2903);
            forever #(pix_period / 2) pix_clk = ~pix_clk;
          end
          forever begin
            #(1000.0);
            if ($realtime >= watchdog_end)
              fail($sformatf("watchdog: %0d of %0d frames of test %s shown after %0t", bench::showings_done, showings,
                             test, $realtime));
          end
        join_none

      release_resets();

      sequence_done = 0;
      fork
        begin
          case (test)
            "repeat": run_repeat();
            "core_reset": run_core_reset();
            "pixel_reset": run_pixel_reset();
            "status": run_status();
            "reset_inflight": run_reset_inflight();
            "fence_reposts": run_fence_reposts();
            "release_lost": run_release_lost();
            "pixel_reset_deadline": run_pixel_reset_deadline();
            "first_flip": run_first_flip();
            "lock_edge": run_lock_edge();
            "core_reset_fifo": run_core_reset_fifo();
            "reset_outputs": run_reset_outputs();
            "grid_reset": run_grid_reset();
            "fill_bound": run_fill_bound();
            default: ;
          endcase
          sequence_done = 1;
        end
      join_none
      close_test();

      // The next test's reset would cut a sequence still running
      if (i < tests.size() - 1 && !sequence_done)
        fail($sformatf("bench setup: the sequence of test %s outlasted its frames", test));
    end

    $display("FIGURE cycles %0d", bench::core_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
