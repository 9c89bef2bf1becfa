// Display pipe model for the scanout assembler

package display_agent_pkg;
  import scanout_tb_pkg::*;

  localparam int MODE_NONE = 0;
  localparam int MODE_FRAME = 1;
  localparam int MODE_ABORTED = 2;

  // Longest wait for the words of one line before the bench gives up
  localparam int LINE_WAIT_LIMIT = 200000;

  class display_agent;
    random_source random;
    int ready_percent;
    int stall_permille;
    int stall_min;
    int stall_max;
    int stretch;
    bit hold_last_word;

    // Raster
    bit in_vblank;
    int line;
    bit active;
    int words;
    int active_cycles;
    int hblank_left;
    int vblank_left;
    int stall_left;
    bit vsync_pending;

    // Frame on screen
    int mode;
    int kind;
    int frame;
    bit first_showing;
    int abort_grace;
    bit held_at_reset;
    logic [59:0] held_data;

    // Pins
    bit ready_out;
    bit vsync_out;
    bit vblank_out;
    bit last_valid;
    bit last_taken;
    bit last_first;
    logic [59:0] last_data;
    int reset_cycles;
    bit was_in_reset;
    bit force_ready;

    // Figures
    longint figure_pixels;
    longint figure_cycles;
    longint underflow_cycles;
    longint words_checked;

    function new(longint seed, int start_line);
      random = new(seed * 7 + 3);
      ready_percent = 100;
      stall_permille = 0;
      stall_min = 0;
      stall_max = 0;
      stretch = 0;
      hold_last_word = 0;
      in_vblank = 0;
      line = start_line;
      active = 1;
      words = 0;
      active_cycles = 0;
      hblank_left = 0;
      vblank_left = 0;
      stall_left = 0;
      vsync_pending = 0;
      mode = MODE_NONE;
      kind = SHOW_NONE;
      frame = -1;
      first_showing = 0;
      abort_grace = 0;
      held_at_reset = 0;
      held_data = '0;
      ready_out = 0;
      vsync_out = 0;
      vblank_out = 0;
      last_valid = 0;
      last_taken = 0;
      last_first = 0;
      last_data = '0;
      reset_cycles = 0;
      was_in_reset = 0;
      force_ready = 0;
      figure_pixels = 0;
      figure_cycles = 0;
      underflow_cycles = 0;
      words_checked = 0;
    endfunction

    function string where();
      if (kind == SHOW_BLANK) return $sformatf("blank frame, line %0d, pixels %0d and %0d", line, 2 * words, 2 * words + 1);
      return $sformatf("frame %0d, line %0d, pixels %0d and %0d", frame, line, 2 * words, 2 * words + 1);
    endfunction

    // A reset of either domain cuts the frame on screen. A word that waits
    // for disp_ready when the core is reset stays valid until it is taken.
    function void abort();
      if (mode == MODE_FRAME) mode = MODE_ABORTED;
      abort_grace = 8;
      held_at_reset = last_valid && !last_taken;
      held_data = last_data;
    endfunction

    function void step(bit reset_n, bit valid, logic [59:0] data, bit first);
      bit taken;
      if (!reset_n) begin
        reset_cycles++;
        if (reset_cycles > 3 && valid) fail("disp_valid high during pixel reset");
        was_in_reset = 1;
        held_at_reset = 0;
        last_valid = 0;
        last_taken = 0;
        advance();
        drive();
        return;
      end
      if (was_in_reset) begin
        was_in_reset = 0;
        reset_cycles = 0;
        force_ready = 1;
      end

      taken = valid && ready_out;
      if (last_valid && !last_taken && abort_grace == 0) begin
        if (!valid) fail($sformatf("disp_valid dropped without a transfer (%s)", where()));
        else if (data != last_data || first != last_first)
          fail($sformatf("disp_data changed while waiting for disp_ready (%s)", where()));
      end
      last_valid = valid;
      last_taken = taken;
      last_data = data;
      last_first = first;

      if (active && !in_vblank && mode == MODE_FRAME && ready_out && !valid) underflow_cycles++;
      if (taken) word(data, first);
      advance();
      drive();
    endfunction

    function void word(logic [59:0] data, bit first);
      logic [59:0] expected;
      bit first_expected;
      if (mode == MODE_NONE)
        fail($sformatf("word %h taken outside any frame, at raster line %0d, word %0d", data, line, words));
      if (mode == MODE_ABORTED && abort_grace == 0) begin
        if (!held_at_reset || data != held_data)
          fail($sformatf("word %h taken after a reset, before the next frame start, at raster line %0d", data, line));
        held_at_reset = 0;
      end
      if (in_vblank || !active) fail($sformatf("word %h taken in blanking", data));
      first_expected = line == 0 && words == 0;
      if (first != first_expected)
        fail($sformatf("disp_first is %0d, expected %0d (%s)", first, first_expected, where()));
      if (words >= bench::run_timing.h_words) fail($sformatf("extra word in a line (%s)", where()));
      expected = bench::source_word(kind, frame, first_showing, line, words);
      if (data != expected && data != bench::source_word(kind, frame, first_showing, line, words, 1))
        fail($sformatf("%s: shown %h %h, expected %h %h", where(), data[29:0], data[59:30],
                       expected[29:0], expected[59:30]));
      bench::edge_word(kind, frame, first_showing, line, words, data);
      words++;
      words_checked++;
      bench::display_word = words;
    endfunction

    function bit line_complete();
      if (mode == MODE_FRAME) return words == bench::run_timing.h_words;
      return active_cycles >= bench::run_timing.h_words;
    endfunction

    function void advance();
      if (abort_grace > 0) abort_grace--;
      if (in_vblank) begin
        vblank_left--;
        if (vblank_left <= 0) begin_raster_frame();
      end else if (active) begin
        active_cycles++;
        if (active_cycles > LINE_WAIT_LIMIT)
          fail($sformatf("the display waited %0d cycles for the words of a line (%s)", active_cycles, where()));
        if (line_complete()) begin
          if (mode == MODE_FRAME && kind == SHOW_FRAME) begin
            figure_pixels += 2 * bench::run_timing.h_words;
            figure_cycles += active_cycles;
          end
          active = 0;
          hblank_left = bench::h_total - bench::run_timing.h_words;
        end
      end else begin
        hblank_left--;
        if (hblank_left <= 0) next_line();
      end
    endfunction

    // Start the raster in vertical blank, with no disp_vsync of its own
    function void start_in_blank(int pixel_cycles);
      in_vblank = 1;
      active = 0;
      vblank_left = pixel_cycles;
    endfunction

    function void next_line();
      line++;
      if (line >= bench::active_lines()) begin
        if (mode == MODE_FRAME) bench::showing_done(kind, frame);
        mode = MODE_NONE;
        in_vblank = 1;
        vblank_left = bench::run_timing.vblank_lines * bench::h_total + stretch;
        stretch = 0;
        vsync_pending = 1;
        if (was_in_reset) begin
          $display("[%0t] vertical blank starts in a pixel reset and is not counted", $realtime);
        end else begin
          bench::vblank_rises++;
          bench::vblank_rise_time = $realtime;
        end
      end else begin
        active = 1;
        words = 0;
        active_cycles = 0;
      end
      bench::display_line = line;
      bench::display_word = 0;
    endfunction

    function void begin_raster_frame();
      in_vblank = 0;
      line = 0;
      active = 1;
      words = 0;
      active_cycles = 0;
      bench::take_expectation(kind, frame);
      held_at_reset = 0;
      mode = kind == SHOW_NONE ? MODE_NONE : MODE_FRAME;
      first_showing = bench::display_first_showing;
      bench::display_line = 0;
    endfunction

    function void drive();
      vblank_out = in_vblank;
      vsync_out = vsync_pending;
      vsync_pending = 0;
      if (in_vblank || !active) begin
        ready_out = 0;
      end else if (mode != MODE_FRAME) begin
        ready_out = 1;
      end else begin
        if (stall_left == 0 && stall_permille > 0 && random.range(0, 999) < stall_permille)
          stall_left = random.range(stall_min, stall_max);
        if (stall_left > 0) begin
          stall_left--;
          ready_out = 0;
        end else begin
          ready_out = ready_percent >= 100 ? 1'b1 : random.chance(ready_percent);
        end
        // Last word of the frame held back
        if (hold_last_word && line == bench::active_lines() - 1 && words == bench::run_timing.h_words - 1)
          ready_out = 0;
      end
      if (force_ready) begin
        ready_out = 1;
        force_ready = 0;
      end
    endfunction
  endclass

endpackage
