// Unit testbench of one decoder lane against the tile cases of the reference model
`timescale 1ns / 1ps

module tb_lane #(
  parameter int LANE = 1,
  parameter int LANES = 4
);

  localparam int M = (LANES > 4) ? LANES : 4;
  localparam int TILES = 1024;
  localparam int WATCHDOG = 2000;

  // Schedule sections
  localparam int RANDOM_FIRST = 0;
  localparam int INJECT_FIRST = RANDOM_FIRST + TILES;
  localparam int INJECTS = 3;
  localparam int FULL_FIRST = INJECT_FIRST + INJECTS;
  localparam int FULL_TILES = 64;
  localparam int SHORT_FIRST = FULL_FIRST + FULL_TILES;
  localparam int SHORT_TILES = 64;
  localparam int ENTRIES = SHORT_FIRST + SHORT_TILES;

  // FILL_CYCLES of the interface covers 960 tiles shared by LANES lanes, so a
  // lane that takes longer per 5-beat tile than FILL_CYCLES * LANES / 960 cannot
  // meet it even with every die answering at once.
  localparam int FILL_CYCLES = (LANES == 2) ? 28880 : (LANES == 3) ? 19920 : 17360;

  localparam int CLASSES = 8;
  int class_first [CLASSES + 1] = '{0, 128, 192, 256, 384, 512, 768, 924, 1024};
  string class_name [CLASSES] = '{"worst case", "flat, one beat", "flat", "gradient", "noise",
                                  "natural", "width sweep", "mixed noise"};

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Lane ports
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_first;
  logic         in_buffer;
  logic [2:0]   slot;
  logic [1:0]   slot_cycle;
  logic         inject_armed;
  logic [77:0]  inject_mask;
  logic [10:0]  inject_address;
  logic [1:0]   inject_line;
  logic         inject_buffer;
  logic         inject_hit;
  logic         wr_valid;
  logic         wr_buffer;
  logic [1:0]   wr_line;
  logic [10:0]  wr_address;
  logic [77:0]  wr_data;
  logic [7:0]   tile_frame;
  logic [9:0]   tile_band;
  logic [8:0]   tile_column;
  logic         tile_buffer;
  logic         busy;
  logic         done;

  decoder_lane #(
    .LANE(LANE),
    .LANES(LANES)
  ) dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .in_valid,
    .in_ready,
    .in_data,
    .in_first,
    .in_buffer,
    .slot,
    .slot_cycle,
    .inject_armed,
    .inject_mask,
    .inject_address,
    .inject_line,
    .inject_buffer,
    .inject_hit,
    .wr_valid,
    .wr_buffer,
    .wr_line,
    .wr_address,
    .wr_data,
    .tile_frame,
    .tile_band,
    .tile_column,
    .tile_buffer,
    .busy,
    .done
  );

  // Cases
  logic [255:0] beat_memory [5 * TILES];
  logic [77:0]  word_memory [16 * TILES];

  // Schedule
  int          entry_tile [ENTRIES];
  logic [7:0]  entry_frame [ENTRIES];
  logic [9:0]  entry_band [ENTRIES];
  logic [8:0]  entry_column [ENTRIES];
  logic        entry_buffer [ENTRIES];
  bit          entry_gaps [ENTRIES];
  bit          entry_wait_idle [ENTRIES];
  int          entry_inject [ENTRIES];
  logic [1:0]  entry_inject_row [ENTRIES];
  logic [1:0]  entry_inject_pair [ENTRIES];
  logic [77:0] entry_inject_mask [ENTRIES];

  // Results
  bit          entry_failed [ENTRIES];
  int          entry_accepted [ENTRIES];
  int          entry_done [ENTRIES];
  int          entry_start_line [ENTRIES];
  bit          entry_hit [ENTRIES];
  int          stray_failures;
  int          messages;

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int beats_of(int tile);
    return int'(beat_memory[5 * tile][6:4]) + 1;
  endfunction

  task automatic fail(int entry, string message);
    if (entry >= 0) begin
      entry_failed[entry] = 1'b1;
    end else begin
      stray_failures++;
    end
    if (messages < 40) begin
      if (entry >= 0) begin
        $display("FAIL: entry %0d (tile %0d): %s", entry, entry_tile[entry], message);
      end else begin
        $display("FAIL: %s", message);
      end
    end
    messages++;
  endtask

  // Load cases and plan the run
  string cases;
  int seed;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases, "/tile_beats.hex"}, beat_memory);
    $readmemh({cases, "/tile_words.hex"}, word_memory);

    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_frame[entry] = 8'($urandom);
      entry_band[entry] = 10'($urandom);
      entry_column[entry] = 9'($urandom_range(479));
      entry_buffer[entry] = 1'($urandom);
      entry_gaps[entry] = 1'b1;
      entry_wait_idle[entry] = 1'b0;
      entry_inject[entry] = 0;
      entry_accepted[entry] = -1;
      entry_done[entry] = -1;
      entry_start_line[entry] = -1;
    end

    // Every tile once, with random gaps
    for (int i = 0; i < TILES; i++) begin
      entry_tile[RANDOM_FIRST + i] = i;
    end
    entry_column[RANDOM_FIRST] = 9'd0;
    entry_column[RANDOM_FIRST + 1] = 9'd479;

    // Error injection: one bit, two bits, and armed for the other buffer
    for (int i = 0; i < INJECTS; i++) begin
      int entry;
      entry = INJECT_FIRST + i;
      entry_tile[entry] = 2 * i + 1;
      entry_wait_idle[entry] = 1'b1;
      entry_inject[entry] = i + 1;
      entry_inject_row[entry] = 2'($urandom);
      entry_inject_pair[entry] = 2'($urandom);
    end
    entry_inject_mask[INJECT_FIRST] = 78'd1 << $urandom_range(77);
    entry_inject_mask[INJECT_FIRST + 1] = (78'd1 << (39 + 3)) | (78'd1 << (39 + 35));
    entry_inject_mask[INJECT_FIRST + 2] = 78'd1 << 7;

    // Back to back: full-width tiles, then one-beat tiles
    for (int i = 0; i < FULL_TILES; i++) begin
      entry_tile[FULL_FIRST + i] = 64 + i;
      entry_gaps[FULL_FIRST + i] = 1'b0;
    end
    entry_wait_idle[FULL_FIRST] = 1'b1;
    for (int i = 0; i < SHORT_TILES; i++) begin
      entry_tile[SHORT_FIRST + i] = 128 + i;
      entry_gaps[SHORT_FIRST + i] = 1'b0;
    end
    entry_wait_idle[SHORT_FIRST] = 1'b1;
  end

  // Slot counter, free running from a random phase
  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'(seed % M);
      slot_cycle <= 2'(seed / M);
    end else begin
      slot_cycle <= slot_cycle + 2'd1;
      if (slot_cycle == 2'd3) begin
        slot <= (int'(slot) == M - 1) ? 3'd0 : slot + 3'd1;
      end
    end
  end

  // Reset
  int cycle;

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tiles in the lane, oldest first
  int          queue [$];
  int          written;
  int          entry_writing;
  bit          expect_done;
  logic [15:0] pairs_seen;
  int          idle_cycles;

  // Beat driver
  typedef enum {PREPARE, GAP, SEND, FINISHED} driver_state_t;

  driver_state_t driver_state = PREPARE;
  int entry_sending;
  int beat;
  int gap;
  int waiting;

  function automatic int gap_before(int entry, int beat_index);
    if (!entry_gaps[entry]) begin
      return 0;
    end
    if (beat_index == 0) begin
      return ($urandom_range(7) == 0) ? $urandom_range(60) : $urandom_range(6);
    end
    return ($urandom_range(2) == 0) ? $urandom_range(1, 5) : 0;
  endfunction

  task automatic drive_beat(int entry, int beat_index);
    logic [255:0] data;
    data = beat_memory[5 * entry_tile[entry] + beat_index];
    if (beat_index == 0) begin
      data[15:8] = entry_frame[entry];
      data[25:16] = entry_band[entry];
      data[34:26] = entry_column[entry];
    end
    in_valid <= 1'b1;
    in_data <= data;
    in_first <= beat_index == 0;
    in_buffer <= (beat_index == 0) ? entry_buffer[entry] : 1'($urandom);
  endtask

  task automatic drive_idle();
    in_valid <= 1'b0;
    in_data <= random_beat();
    in_first <= 1'($urandom);
    in_buffer <= 1'($urandom);
  endtask

  // Start the next beat after a gap, or go idle for the gap
  task automatic next_beat(int entry, int beat_index);
    gap = gap_before(entry, beat_index);
    if (gap == 0) begin
      drive_beat(entry, beat_index);
      driver_state <= SEND;
    end else begin
      drive_idle();
      driver_state <= GAP;
    end
  endtask

  // Arm the injection for an entry while the lane is idle
  task automatic arm(int entry);
    inject_armed <= 1'b1;
    inject_mask <= entry_inject_mask[entry];
    inject_address <= {entry_column[entry], entry_inject_pair[entry]};
    inject_line <= entry_inject_row[entry];
    inject_buffer <= (entry_inject[entry] == 3) ? !entry_buffer[entry] : entry_buffer[entry];
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      drive_idle();
      driver_state <= PREPARE;
      entry_sending <= 0;
      beat <= 0;
      waiting <= 0;
      inject_armed <= 1'b0;
      inject_mask <= '0;
      inject_address <= '0;
      inject_line <= '0;
      inject_buffer <= 1'b0;
    end else begin

      // Disarm as the configuration registers do
      if (inject_hit) begin
        inject_armed <= 1'b0;
      end

      unique case (driver_state)
        PREPARE: begin
          if (entry_sending == ENTRIES) begin
            driver_state <= FINISHED;
          end else if (entry_wait_idle[entry_sending] && (queue.size() != 0 || busy)) begin
            waiting <= waiting + 1;
          end else begin
            waiting <= 0;
            if (entry_inject[entry_sending] != 0) begin
              arm(entry_sending);
            end else begin
              inject_armed <= 1'b0;
            end
            beat <= 0;
            next_beat(entry_sending, 0);
          end
        end
        GAP: begin
          gap = gap - 1;
          if (gap == 0) begin
            drive_beat(entry_sending, beat);
            driver_state <= SEND;
          end
        end
        SEND: begin
          if (in_ready) begin
            waiting <= 0;
            if (beat + 1 < beats_of(entry_tile[entry_sending])) begin
              beat <= beat + 1;
              next_beat(entry_sending, beat + 1);
            end else if (entry_sending + 1 < ENTRIES && !entry_wait_idle[entry_sending + 1]) begin
              entry_sending <= entry_sending + 1;
              beat <= 0;
              next_beat(entry_sending + 1, 0);
            end else begin
              entry_sending <= entry_sending + 1;
              drive_idle();
              driver_state <= PREPARE;
            end
          end else begin
            waiting <= waiting + 1;
          end
        end
        default: begin
          drive_idle();
        end
      endcase
    end
  end

  // Write checker
  always @(posedge clk) begin
    if (rst_n) begin

      // Header accepted
      if (in_valid && in_ready && in_first) begin
        queue.push_back(entry_sending);
        entry_accepted[entry_sending] = cycle;
      end

      // Done, in the cycle after the 16th pair only
      if (expect_done) begin
        if (!done) begin
          fail(entry_writing, "done missing after the 16th pair");
        end
        if (tile_frame != entry_frame[entry_writing] || tile_band != entry_band[entry_writing]
            || tile_column != entry_column[entry_writing] || tile_buffer != entry_buffer[entry_writing]) begin
          fail(entry_writing, "epoch outputs changed before done");
        end
        if (entry_inject[entry_writing] inside {1, 2} && !entry_hit[entry_writing]) begin
          fail(entry_writing, "armed injection not taken");
        end
        entry_done[entry_writing] = cycle;
        void'(queue.pop_front());
        expect_done = 1'b0;
        written = 0;
        pairs_seen = '0;
      end else if (done) begin
        fail(-1, $sformatf("done without a finished tile at cycle %0d", cycle));
      end

      // Bubble
      if (written > 0 && !wr_valid) begin
        fail(entry_writing, $sformatf("gap in the write burst after %0d pairs", written));
        written = 0;
        pairs_seen = '0;
        void'(queue.pop_front());
      end

      // Write
      if (inject_hit && !wr_valid) begin
        fail(-1, "inject_hit without a write");
      end
      if (wr_valid) begin
        if (queue.size() == 0) begin
          fail(-1, $sformatf("write without a tile at cycle %0d", cycle));
        end else begin
          int entry;
          int row;
          int pair;
          int rotation;
          logic [77:0] expected;
          bit target;
          entry = queue[0];
          entry_writing = entry;
          row = int'(wr_line);
          pair = int'(wr_address) - 4 * int'(entry_column[entry]);
          rotation = (int'(slot) + LANE) % M;

          if (written == 0) begin
            entry_start_line[entry] = rotation;
            if (M > 4 && (rotation != 0 || slot_cycle != 2'd0)) begin
              fail(entry, $sformatf("burst starts at line %0d, cycle %0d of the slot", rotation, slot_cycle));
            end
          end
          if (rotation != row) begin
            fail(entry, $sformatf("line %0d written in slot %0d, rotation gives %0d", row, slot, rotation));
          end
          if (!busy) begin
            fail(entry, "busy low during a write");
          end
          if (wr_buffer != entry_buffer[entry]) begin
            fail(entry, "wrong buffer");
          end
          if (tile_frame != entry_frame[entry] || tile_band != entry_band[entry]
              || tile_column != entry_column[entry] || tile_buffer != entry_buffer[entry]) begin
            fail(entry, "epoch outputs differ from the header");
          end

          if (pair < 0 || pair > 3) begin
            fail(entry, $sformatf("address %0d outside column %0d", wr_address, entry_column[entry]));
          end else if (pairs_seen[4 * row + pair]) begin
            fail(entry, $sformatf("row %0d pair %0d written twice", row, pair));
          end else begin
            pairs_seen[4 * row + pair] = 1'b1;
            target = entry_inject[entry] inside {1, 2} && !entry_hit[entry]
                     && row == int'(entry_inject_row[entry]) && pair == int'(entry_inject_pair[entry]);
            expected = word_memory[16 * entry_tile[entry] + 4 * row + pair];
            if (target) begin
              expected ^= entry_inject_mask[entry];
            end
            if (wr_data != expected) begin
              fail(entry, $sformatf("row %0d pair %0d: data %h, expected %h", row, pair, wr_data, expected));
            end
            if (inject_hit != target) begin
              fail(entry, $sformatf("row %0d pair %0d: inject_hit %b, expected %b", row, pair, inject_hit, target));
            end
            if (inject_hit) begin
              entry_hit[entry] = 1'b1;
            end
          end

          written++;
          if (written == 16) begin
            expect_done = 1'b1;
          end
        end
      end

      // Watchdogs
      if (queue.size() != 0 && entry_accepted[queue[0]] >= 0 && cycle - entry_accepted[queue[0]] > WATCHDOG) begin
        fail(queue[0], $sformatf("not done %0d cycles after its header", WATCHDOG));
        finish_run();
      end
      if (waiting > WATCHDOG) begin
        fail(entry_sending < ENTRIES ? entry_sending : -1, "lane stalled the input or stayed busy");
        finish_run();
      end

      // End of run
      idle_cycles = (driver_state == FINISHED && queue.size() == 0) ? idle_cycles + 1 : 0;
      if (idle_cycles > 4 && busy) begin
        fail(-1, "busy while idle after the last tile");
      end
      if (idle_cycles == 64) begin
        finish_run();
      end
    end
  end

  // Summary
  int passed;
  int failed;

  task automatic report(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  function automatic bit entries_ok(int first, int count);
    for (int entry = first; entry < first + count; entry++) begin
      if (entry_failed[entry] || entry_done[entry] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic real period(int first, int count);
    return real'(entry_done[first + count - 1] - entry_done[first]) / real'(count - 1);
  endfunction

  task automatic finish_run();
    int latency_sum;
    int latency_count;
    int latency_max;
    int start_lines [5];
    bit rotation_ok;
    real full_period;
    real short_period;
    real budget;

    $display("lane %0d of %0d, seed %0d, %0d cycles", LANE, LANES, seed, cycle);

    // Tile classes with random gaps
    for (int c = 0; c < CLASSES; c++) begin
      report(entries_ok(RANDOM_FIRST + class_first[c], class_first[c + 1] - class_first[c]),
             $sformatf("tiles %0d to %0d (%s), random gaps", class_first[c], class_first[c + 1] - 1, class_name[c]));
    end

    // Injection
    report(entries_ok(INJECT_FIRST, 1) && entry_hit[INJECT_FIRST], "ECC inject, 1-bit mask XORed into the target pair");
    report(entries_ok(INJECT_FIRST + 1, 1) && entry_hit[INJECT_FIRST + 1], "ECC inject, 2-bit mask XORed into the target pair");
    report(entries_ok(INJECT_FIRST + 2, 1) && !entry_hit[INJECT_FIRST + 2], "ECC inject armed for the other buffer, not taken");

    // Throughput
    budget = real'(FILL_CYCLES) * LANES / 960.0;
    full_period = entries_ok(FULL_FIRST, FULL_TILES) ? period(FULL_FIRST, FULL_TILES) : 0.0;
    short_period = entries_ok(SHORT_FIRST, SHORT_TILES) ? period(SHORT_FIRST, SHORT_TILES) : 0.0;
    $display("cycles per tile back to back: %.2f for 5 beats, %.2f for 1 beat (budget %.2f)",
             full_period, short_period, budget);
    report(entries_ok(FULL_FIRST, FULL_TILES) && full_period <= budget,
           $sformatf("5-beat tiles back to back, one every %.2f cycles", full_period));
    report(entries_ok(SHORT_FIRST, SHORT_TILES), $sformatf("1-beat tiles back to back, one every %.2f cycles", short_period));

    latency_sum = 0;
    latency_count = 0;
    latency_max = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_done[entry] >= 0 && entry_accepted[entry] >= 0) begin
        latency_sum += entry_done[entry] - entry_accepted[entry];
        latency_count++;
        if (entry_done[entry] - entry_accepted[entry] > latency_max) begin
          latency_max = entry_done[entry] - entry_accepted[entry];
        end
      end
    end
    $display("header to done: mean %.1f, max %0d cycles over %0d tiles",
             real'(latency_sum) / (latency_count > 0 ? latency_count : 1), latency_max, latency_count);

    // Rotation phases reached
    start_lines = '{default: 0};
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_start_line[entry] >= 0) begin
        start_lines[entry_start_line[entry]]++;
      end
    end
    rotation_ok = 1'b1;
    for (int line = 0; line < 4; line++) begin
      if ((M == 4 && start_lines[line] == 0) || (M > 4 && line > 0 && start_lines[line] != 0)) begin
        rotation_ok = 1'b0;
      end
    end
    $display("bursts starting at line 0 to 3: %0d %0d %0d %0d",
             start_lines[0], start_lines[1], start_lines[2], start_lines[3]);
    report(rotation_ok && start_lines[0] > 0, "burst start lines follow the rotation");
    report(stray_failures == 0, "no write, done or inject_hit outside a tile");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane %0d of %0d failed", LANE, LANES);
    end
    $finish;
  endtask

  // Cases must be loaded
  initial begin
    #1;
    if (beat_memory[0][3:0] != 4'd1 || $isunknown(word_memory[16 * TILES - 1])) begin
      $display("FAIL: tile cases not loaded from %s", cases);
      $display("0 passed, 1 failed");
      $fatal(1, "no cases");
    end
  end

endmodule
