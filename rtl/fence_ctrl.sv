// Fence control: buffer bands, completion bitmaps, fences and the frame sequence.
//
// Each buffer band carries an epoch (frame tag and band), a writable bit and a
// 480-bit bitmap that the lanes' done pulses fill, and is displayed when full
// or at its deadline. Once a frame has been read out, the pending frame is
// flipped in when its 64 fences are in, or the displayed one is repeated at
// the frame deadline. A candidate frame's region map and grid are recorded
// from its fences and become the displayed ones at its flip. After a core
// reset, blank frames run until the first flip.
module fence_ctrl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Fences from dispatch, with the port they arrived on and the frame's grid
  input  logic                   fence_valid,
  input  logic [7:0]             fence_frame,
  input  logic [5:0]             fence_region,
  input  logic [1:0]             fence_port,
  input  logic [62:0]            fence_columns,
  input  logic [69:0]            fence_bands,

  // Lane completions
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0]       lane_intact,
  input  logic [LANES-1:0][7:0]  lane_tile_frame,
  input  logic [LANES-1:0][9:0]  lane_tile_band,
  input  logic [LANES-1:0][8:0]  lane_tile_column,
  input  logic [LANES-1:0]       lane_tile_buffer,

  // Buffer band table, all from flops
  output logic [1:0]             band_writable,
  output logic [1:0][7:0]        band_frame,
  output logic [1:0][9:0]        band_number,
  output logic [1:0][479:0]      band_complete,

  // Displayed map, die of region r in bits 2r+1:2r, and displayed grid
  output logic [127:0]           map,
  output logic [62:0]            grid_columns,
  output logic [69:0]            grid_bands,

  // Live timing, with columns = h_words / 4
  input  logic [8:0]             columns,
  input  logic [9:0]             v_bands,
  input  logic [15:0]            line_cycles,
  input  logic [7:0]             deadline_line,

  // Display side, seen in the core clock
  input  logic                   vblank,
  input  logic                   pixel_in_reset,

  // Releases not yet taken, per port, and the line buffer clear after reset
  input  logic [3:0]             release_open,
  input  logic                   clearing,

  // Frame events, one-cycle pulses
  output logic                   frame_start,
  output logic                   flip,
  output logic                   queue_flush,
  output logic                   release_set,
  output logic [7:0]             release_tag,

  // Scanout walk
  output logic                   walk_start,
  output logic                   walk_blank,
  output logic                   band_go,
  output logic                   walk_abort,
  input  logic                   walk_active,
  input  logic                   band_done,
  input  logic                   walk_done,

  // Counter events
  output logic                   late_band,
  output logic                   repeated_frame,
  output logic [LANES-1:0]       lane_dropped,

  // Frame state for the status register
  output logic                   no_frame,
  output logic [7:0]             displayed_frame,
  output logic [6:0]             fences_in,
  output logic [7:0]             pending_frame
);

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  typedef enum logic [2:0] {
    WAIT_VBLANK,
    ENDED,
    START,
    ACTIVE,
    BLANK
  } phase_t;

  typedef enum logic [1:0] {
    START_FLIP,
    START_REPEAT,
    START_BLANK
  } start_t;

  phase_t phase;
  start_t start_kind;

  // Vertical blank edges. The synchronizer restarts from 0 with the core
  // reset, so its output is taken as high until it has settled, and a blank
  // already under way after the reset is not taken for a rise.
  logic       vblank_last;
  logic       vblank_rise;
  logic       vblank_fall;
  logic [1:0] vblank_settle;
  logic       vblank_settled;

  assign vblank_settled = vblank_settle == 2'd3;
  assign vblank_rise = vblank_settled && vblank && !vblank_last;
  assign vblank_fall = vblank_settled && !vblank && vblank_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      vblank_settle <= '0;
      vblank_last <= 1'b1;
    end else if (!vblank_settled) begin
      vblank_settle <= vblank_settle + 2'd1;
      vblank_last <= 1'b1;
    end else begin
      vblank_last <= vblank;
    end
  end

  // Frame deadline timer, deadline_line whole lines after the rise
  logic        timer_running;
  logic [15:0] timer_cycle;
  logic [7:0]  timer_line;
  logic        line_end;
  logic        deadline_event;
  logic        deadline_passed;

  assign line_end = timer_cycle == line_cycles - 16'd1;
  assign deadline_event = (vblank_rise && deadline_line == 8'd0)
                          || (timer_running && line_end && timer_line + 8'd1 == deadline_line);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      timer_running <= 1'b0;
      timer_cycle <= '0;
      timer_line <= '0;
      deadline_passed <= 1'b0;
    end else begin
      if (vblank_rise) begin
        timer_running <= deadline_line != 8'd0;
        timer_cycle <= '0;
        timer_line <= '0;
      end else if (timer_running) begin
        if (line_end) begin
          timer_cycle <= '0;
          timer_line <= timer_line + 8'd1;
          if (timer_line + 8'd1 == deadline_line) begin
            timer_running <= 1'b0;
          end
        end else begin
          timer_cycle <= timer_cycle + 16'd1;
        end
      end
      if (deadline_event) begin
        deadline_passed <= 1'b1;
      end else if (vblank_fall) begin
        deadline_passed <= 1'b0;
      end
    end
  end

  // Fence state. The older set belongs to the frame before the pending one
  // while older_open is set.
  logic             pending_valid;
  logic             older_open;
  logic [63:0]      fences;
  logic [63:0][1:0] fence_ports;
  logic [63:0]      older_fences;
  logic [63:0][1:0] older_ports;
  logic [63:0][1:0] displayed_ports;

  // Complete flags are registered, so a decision waits one cycle after a fence
  // to see the fence bits it sets
  logic pending_complete;
  logic older_complete;
  logic fence_seen;
  logic releases_taken;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pending_complete <= 1'b0;
      older_complete <= 1'b0;
      fence_seen <= 1'b0;
      releases_taken <= 1'b0;
    end else begin
      pending_complete <= pending_valid && &fences;
      older_complete <= older_open && &older_fences;
      fence_seen <= fence_valid;
      releases_taken <= !(|release_open);
    end
  end

  // Frame decision, made only once the frame has ended. A flip also waits
  // until every die has taken the release of the flip before, which keeps
  // the dies within the two candidate frames.
  logic decide_flip;
  logic decide_older;
  logic decide_deadline;
  logic abort;

  logic decide;

  // The pixel reset comes from the FIFO's two-flop synchronizer and is registered again beside
  // its loads, so the long wire gets a whole cycle. The FIFO's write side sees it a cycle
  // earlier and drops what scanout writes meanwhile.
  always_ff @(posedge clk) begin
    abort <= pixel_in_reset;
  end

  assign decide = phase == ENDED && !abort && !fence_seen && !clearing;
  assign decide_flip = decide && releases_taken && pending_complete;
  assign decide_older = decide && releases_taken && !pending_complete && older_complete;
  assign decide_deadline = decide && deadline_passed && !decide_flip && !decide_older;

  // Fence and flip next state
  logic             next_no_frame;
  logic [7:0]       next_displayed;
  logic [7:0]       next_pending;
  logic             next_pending_valid;
  logic             next_older_open;
  logic [63:0]      next_fences;
  logic [63:0][1:0] next_fence_ports;
  logic [63:0]      next_older;
  logic [63:0][1:0] next_older_ports;
  logic [63:0][1:0] next_displayed_ports;
  logic [1:0][7:0]  fence_ahead;
  logic [1:0]       fence_at_after;
  logic [1:0]       fence_next_after;
  logic [1:0]       fence_before_after;
  logic [1:0]       fence_forward_after;
  logic             fence_at;
  logic             fence_next;
  logic             fence_before;
  logic             fence_forward;
  logic             fence_moves;
  logic             fence_to_pending;
  logic             fence_to_older;
  logic             pending_to_older;

  // Fence tag against the pending tag, without and with a flip in this cycle
  // A flip moves the pending tag on by one. Both cases are compared from flops, and the
  // decision only picks one, so it stays off the subtraction.
  always_comb begin
    for (int flipped = 0; flipped < 2; flipped++) begin
      fence_ahead[flipped] = fence_frame - pending_frame - 8'(flipped);
      fence_at_after[flipped] = fence_ahead[flipped] == 8'd0;
      fence_next_after[flipped] = fence_ahead[flipped] == 8'd1;
      fence_before_after[flipped] = fence_ahead[flipped] == 8'hff;
      fence_forward_after[flipped] = fence_ahead[flipped] != 8'd0 && !fence_ahead[flipped][7];
    end
  end

  assign fence_at = fence_at_after[decide_flip];
  assign fence_next = fence_next_after[decide_flip];
  assign fence_before = fence_before_after[decide_flip];
  assign fence_forward = fence_forward_after[decide_flip];

  always_comb begin
    next_no_frame = no_frame;
    next_displayed = displayed_frame;
    next_pending = pending_frame;
    next_pending_valid = pending_valid;
    next_older_open = older_open;
    next_fences = fences;
    next_fence_ports = fence_ports;
    next_older = older_fences;
    next_older_ports = older_ports;
    next_displayed_ports = displayed_ports;
    fence_to_pending = 1'b0;
    fence_to_older = 1'b0;
    pending_to_older = 1'b0;

    // Flip first, so a fence in the same cycle meets the new pending frame
    if (decide_flip) begin
      next_no_frame = 1'b0;
      next_displayed = pending_frame;
      next_pending = pending_frame + 8'd1;
      next_displayed_ports = fence_ports;
      next_fences = '0;
      next_older = '0;
      next_older_open = 1'b0;
    end else if (decide_older) begin
      next_no_frame = 1'b0;
      next_displayed = pending_frame - 8'd1;
      next_displayed_ports = older_ports;
      next_older = '0;
      next_older_open = 1'b0;
    end

    // The pending tag follows the newest fence. With a frame shown it may
    // only move to the second frame after the displayed one, which a die
    // that missed a release in a core reset can already have rendered.
    if (next_no_frame) begin
      fence_moves = !next_pending_valid || fence_forward;
    end else begin
      fence_moves = fence_next && !next_older_open;
    end

    if (fence_valid) begin
      if (next_pending_valid && fence_at) begin
        next_fences[fence_region] = 1'b1;
        next_fence_ports[fence_region] = fence_port;
        fence_to_pending = 1'b1;
      end else if (next_older_open && fence_before) begin
        next_older[fence_region] = 1'b1;
        next_older_ports[fence_region] = fence_port;
        fence_to_older = 1'b1;
      end else if (fence_moves) begin
        fence_to_pending = 1'b1;
        // A step of one keeps the frame before as the older candidate
        if (next_pending_valid && fence_next) begin
          next_older = next_fences;
          next_older_ports = next_fence_ports;
          pending_to_older = 1'b1;
        end else begin
          next_older = '0;
        end
        next_older_open = 1'b1;
        next_pending = fence_frame;
        next_pending_valid = 1'b1;
        next_fences = '0;
        next_fences[fence_region] = 1'b1;
        next_fence_ports[fence_region] = fence_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      no_frame <= 1'b1;
      displayed_frame <= '0;
      pending_frame <= '0;
      pending_valid <= 1'b0;
      older_open <= 1'b0;
      fences <= '0;
      older_fences <= '0;
    end else begin
      no_frame <= next_no_frame;
      displayed_frame <= next_displayed;
      pending_frame <= next_pending;
      pending_valid <= next_pending_valid;
      older_open <= next_older_open;
      fences <= next_fences;
      older_fences <= next_older;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fence_ports <= '0;
      older_ports <= '0;
      displayed_ports <= '0;
    end else begin
      fence_ports <= next_fence_ports;
      older_ports <= next_older_ports;
      displayed_ports <= next_displayed_ports;
    end
  end

  assign map = displayed_ports;

  // Grid copies of the two candidates
  // A taken fence writes its candidate's copy one cycle late, from a held copy of the fence
  // grid and registered write flags, to keep the wide enables off the fence decision. No
  // decision can read a copy meanwhile, because a fence holds off the next cycle's decision.
  logic [62:0] held_columns;
  logic [69:0] held_bands;
  logic        write_pending_grid;
  logic        write_older_grid;
  logic        shift_older_grid;
  logic [62:0] pending_columns;
  logic [69:0] pending_bands;
  logic [62:0] older_columns;
  logic [69:0] older_bands;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_pending_grid <= 1'b0;
      write_older_grid <= 1'b0;
      shift_older_grid <= 1'b0;
    end else begin
      write_pending_grid <= fence_to_pending;
      write_older_grid <= fence_to_older;
      shift_older_grid <= pending_to_older;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_valid) begin
      held_columns <= fence_columns;
      held_bands <= fence_bands;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending_grid) begin
      pending_columns <= held_columns;
      pending_bands <= held_bands;
    end
    if (shift_older_grid) begin
      older_columns <= pending_columns;
      older_bands <= pending_bands;
    end else if (write_older_grid) begin
      older_columns <= held_columns;
      older_bands <= held_bands;
    end
  end

  // Grid reset values
  function automatic logic [62:0] reset_columns();
    logic [62:0] value;
    for (int k = 0; k < 7; k++) begin
      value[9*k +: 9] = 9'(60 * (k + 1));
    end
    return value;
  endfunction

  function automatic logic [69:0] reset_bands();
    logic [69:0] value;
    for (int k = 0; k < 7; k++) begin
      value[10*k +: 10] = 10'(68 * (k + 1));
    end
    return value;
  endfunction

  // Displayed grid, loaded at the flip pulse from the candidate that was flipped in
  logic flip_older;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      grid_columns <= reset_columns();
      grid_bands <= reset_bands();
    end else if (flip && flip_older) begin
      grid_columns <= older_columns;
      grid_bands <= older_bands;
    end else if (flip) begin
      grid_columns <= pending_columns;
      grid_bands <= pending_bands;
    end
  end

  // Fences in for the status register, counted by an adder tree
  logic [31:0][1:0] fence_pairs;
  logic [15:0][2:0] fence_quads;
  logic [7:0][3:0]  fence_octets;
  logic [3:0][4:0]  fence_sixteens;
  logic [1:0][5:0]  fence_halves;
  logic [6:0]       fence_count;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      fence_pairs[n] = 2'(fences[2*n]) + 2'(fences[2*n + 1]);
    end
    for (int n = 0; n < 16; n++) begin
      fence_quads[n] = 3'(fence_pairs[2*n]) + 3'(fence_pairs[2*n + 1]);
    end
    for (int n = 0; n < 8; n++) begin
      fence_octets[n] = 4'(fence_quads[2*n]) + 4'(fence_quads[2*n + 1]);
    end
    for (int n = 0; n < 4; n++) begin
      fence_sixteens[n] = 5'(fence_octets[2*n]) + 5'(fence_octets[2*n + 1]);
    end
    for (int n = 0; n < 2; n++) begin
      fence_halves[n] = 6'(fence_sixteens[2*n]) + 6'(fence_sixteens[2*n + 1]);
    end
    fence_count = 7'(fence_halves[0]) + 7'(fence_halves[1]);
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fences_in <= '0;
    end else begin
      fences_in <= fence_count;
    end
  end

  // Frame phase
  logic [9:0] show_band;
  logic [9:0] read_band;
  logic       vblank_fell;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      phase <= WAIT_VBLANK;
      start_kind <= START_BLANK;
    end else if (abort) begin
      phase <= WAIT_VBLANK;
    end else begin
      unique case (phase)
        WAIT_VBLANK: begin
          if (vblank_rise) begin
            phase <= ENDED;
          end
        end
        ENDED: begin
          if (decide_flip || decide_older) begin
            phase <= START;
            start_kind <= START_FLIP;
          end else if (decide_deadline) begin
            phase <= START;
            start_kind <= no_frame ? START_BLANK : START_REPEAT;
          end
        end
        START: begin
          phase <= (start_kind == START_BLANK) ? BLANK : ACTIVE;
        end
        ACTIVE, BLANK: begin
          if (walk_done) begin
            phase <= ENDED;
          end
        end
      endcase
    end
  end

  // Frame start pulses, in the START cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      frame_start <= 1'b0;
      flip <= 1'b0;
      queue_flush <= 1'b0;
      release_set <= 1'b0;
      repeated_frame <= 1'b0;
      walk_start <= 1'b0;
      walk_blank <= 1'b0;
      walk_abort <= 1'b0;
      flip_older <= 1'b0;
    end else begin
      frame_start <= decide_flip || decide_older || decide_deadline;
      queue_flush <= decide_flip || decide_older || decide_deadline;
      flip <= decide_flip || decide_older;
      release_set <= decide_flip || decide_older;
      repeated_frame <= decide_deadline && !no_frame;
      walk_start <= phase == START && !abort;
      walk_blank <= start_kind == START_BLANK;
      walk_abort <= abort;
      flip_older <= decide_older;
    end
  end

  // Every flip releases the frame before it, which after a reset is the
  // frame before the first one shown. The tag follows the complete flags, so
  // it holds the flip's value in the cycle of release_set.
  logic [7:0] pending_before;
  logic [7:0] pending_second_before;

  assign pending_before = pending_frame - 8'd1;
  assign pending_second_before = pending_frame - 8'd2;

  always_ff @(posedge clk) begin
    if (pending_complete) begin
      release_tag <= pending_before;
    end else if (older_complete) begin
      release_tag <= pending_second_before;
    end
  end

  // Band display and read-out order
  logic [1:0] assigned;
  logic [1:0] full;
  logic       show_buffer;
  logic       show_due;
  logic       show_now;
  logic       read_buffer;
  logic       refill;

  assign show_buffer = show_band[0];
  assign read_buffer = read_band[0];
  assign show_due = (show_band == 10'd0) ? vblank_fell : (band_done && show_band == read_band + 10'd1);
  assign show_now = phase == ACTIVE
                    && !abort
                    && assigned[show_buffer]
                    && band_writable[show_buffer]
                    && band_number[show_buffer] == show_band
                    && (full[show_buffer] || show_due);
  assign refill = phase == ACTIVE && !abort && band_done && {1'b0, read_band} + 11'd2 < {1'b0, v_bands};

  always_ff @(posedge clk) begin
    if (!unit_rst_n || decide_flip || decide_older || decide_deadline) begin
      show_band <= '0;
      read_band <= '0;
      vblank_fell <= 1'b0;
    end else begin
      if (show_now) begin
        show_band <= show_band + 10'd1;
      end
      if (band_done) begin
        read_band <= read_band + 10'd1;
      end
      if (vblank_fall) begin
        vblank_fell <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      band_go <= 1'b0;
      late_band <= 1'b0;
    end else begin
      band_go <= show_now;
      late_band <= show_now && !full[show_buffer];
    end
  end

  // Buffer band table. A band takes a new epoch only after a cycle in which
  // it was not writable, so no lane of the old epoch keeps its write flag.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      band_writable <= '0;
      assigned <= '0;
      band_frame <= '0;
      band_number <= '0;
    end else if (abort || decide_flip || decide_older || decide_deadline) begin
      band_writable <= '0;
      assigned <= '0;
    end else if (phase == START && start_kind != START_BLANK) begin
      band_writable <= 2'b11;
      assigned <= 2'b11;
      band_frame <= {displayed_frame, displayed_frame};
      band_number <= {10'd1, 10'd0};
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (show_now && show_buffer == k[0]) begin
          band_writable[k] <= 1'b0;
        end
        if (band_done && read_buffer == k[0]) begin
          band_writable[k] <= refill;
          assigned[k] <= refill;
          if (refill) begin
            band_number[k] <= read_band + 10'd2;
          end
        end
      end
    end
  end

  // Completion check at the done pulse, against the registered table
  logic [LANES-1:0] complete;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      complete[i] = lane_done[i]
                    && lane_intact[i]
                    && band_writable[lane_tile_buffer[i]]
                    && band_frame[lane_tile_buffer[i]] == lane_tile_frame[i]
                    && band_number[lane_tile_buffer[i]] == lane_tile_band[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lane_dropped <= '0;
    end else begin
      lane_dropped <= lane_done & ~complete;
    end
  end

  // Completion bitmaps, cleared when a band takes a new epoch. A checked
  // completion lands a cycle after its done pulse, and only while the band is
  // still writable, which also means its epoch has not changed since.
  logic [1:0]             clear;
  logic [LANES-1:0]       landing;
  logic [LANES-1:0][8:0]  landing_column;
  logic [LANES-1:0]       landing_buffer;

  assign clear[0] = (phase == START) || (band_done && !read_buffer);
  assign clear[1] = (phase == START) || (band_done && read_buffer);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      landing <= '0;
    end else begin
      landing <= complete;
    end
  end

  always_ff @(posedge clk) begin
    landing_column <= lane_tile_column;
    landing_buffer <= lane_tile_buffer;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!unit_rst_n || clear[k]) begin
        band_complete[k] <= '0;
      end else if (band_writable[k]) begin
        for (int i = 0; i < LANES; i++) begin
          if (landing[i] && landing_buffer[i] == k[0] && landing_column[i] < 9'd480) begin
            band_complete[k][landing_column[i]] <= 1'b1;
          end
        end
      end
    end
  end

  // Full when every column of the line is set, in two registered steps over
  // 16 groups of 30 columns. The column count is held a cycle to take its
  // decode off the port path.
  logic [8:0]        columns_held;
  logic [479:0]      unused_column;
  logic [1:0][15:0]  group_full;

  always_ff @(posedge clk) begin
    columns_held <= columns;
  end

  always_comb begin
    for (int c = 0; c < 480; c++) begin
      unused_column[c] = 9'(c) >= columns_held;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!unit_rst_n || clear[k]) begin
        group_full[k] <= '0;
        full[k] <= 1'b0;
      end else begin
        for (int g = 0; g < 16; g++) begin
          group_full[k][g] <= &(band_complete[k][30*g +: 30] | unused_column[30*g +: 30]);
        end
        full[k] <= &group_full[k];
      end
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      assert (!(walk_start && walk_active))
        else $error("walk started while scanout is busy");
      assert (!(band_go && band_writable[!show_buffer]))
        else $error("band shown while still writable");
      assert (!(decide_flip && !(&fences)) && !(decide_older && !(&older_fences)))
        else $error("frame flipped in before all its fences and ports were recorded");
      assert (!((decide_flip || decide_older) && (write_pending_grid || write_older_grid || shift_older_grid)))
        else $error("frame decided while a fence's grid was still being recorded");
      assert (!release_set || release_tag == displayed_frame - 8'd1)
        else $error("release does not name the frame before the one flipped in");
      assert (!((phase == WAIT_VBLANK || phase == ENDED) && (|assigned || |band_writable)))
        else $error("buffer band still assigned after its frame ended");
    end
  end

endmodule
