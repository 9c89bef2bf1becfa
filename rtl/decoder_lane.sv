// Decoder lane: one tile packet in, sixteen ECC-coded pixel pairs out.
//
// The lane unpacks a tile into a store of flops, runs the inverse vertical and
// then the horizontal lifting step in place at two pixels per cycle, and
// writes the tile to the line buffer one pixel pair per cycle. Each lifting
// operation is chosen in one cycle, read into a stage register in the next and
// written back in the third. The horizontal step is started by the slot
// counter so that every row is finished two cycles before the slot in which
// the rotation gives the lane that row's line, and the 16 writes have no gap.
// A pair takes those two cycles to be read from the store and encoded.
//
// Controls with a wide fan-out (the phase, the stage source, the coefficient
// group and its widths, the slot alignment) are decoded one cycle early into
// flops, so that the wide paths start at registers.
module decoder_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_buffer,
  input  logic [2:0]   slot,
  input  logic [1:0]   slot_cycle,
  input  logic         inject_armed,
  input  logic [77:0]  inject_mask,
  input  logic [10:0]  inject_address,
  input  logic [1:0]   inject_line,
  input  logic         inject_buffer,
  output logic         inject_hit,
  output logic         wr_valid,
  output logic         wr_buffer,
  output logic [1:0]   wr_line,
  output logic [10:0]  wr_address,
  output logic [77:0]  wr_data,
  output logic [7:0]   tile_frame,
  output logic [9:0]   tile_band,
  output logic [8:0]   tile_column,
  output logic         tile_buffer,
  output logic         busy,
  output logic         done
);

  localparam int M = (LANES > 4) ? LANES : 4;
  localparam int STAGE_GROUPS = 4;
  localparam int STAGE_GROUP_BITS = 192 / STAGE_GROUPS;

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  // Phases, one flag each
  logic                       idle;
  logic                       unpacking;
  logic                       vertical;
  logic                       aligning;
  logic                       horizontal;
  logic [4:0]                 step;
  logic [1:0]                 first_row;
  logic [2:0][3:0][7:0][11:0] store;

  // The tile store is not clock gated
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // Header
  logic take_header;

  assign take_header = idle && in_valid && in_first;

  always_ff @(posedge clk) begin
    if (take_header) begin
      tile_frame <= in_data[15:8];
      tile_band <= in_data[25:16];
      tile_column <= in_data[34:26];
      tile_buffer <= in_buffer;
    end
  end

  // Unpacking
  // The unpacker has its own copy of the idle flag for its load enables.
  logic        unpack_load;
  logic        unpack_ready;
  logic        cut;
  logic [2:0]  cut_pair;
  logic [95:0] even_field;
  logic [95:0] odd_field;
  logic [3:0]  even_width;
  logic [3:0]  odd_width;
  logic        unpack_done;

  lane_unpack u_unpack (
    .clk,
    .rst_n(unit_rst_n),
    .load(unpack_load),
    .start(take_header),
    .in_valid,
    .in_ready(unpack_ready),
    .in_data,
    .cut,
    .cut_pair,
    .even_field,
    .odd_field,
    .even_width,
    .odd_width
  );

  assign unpack_done = cut && cut_pair == 3'd5;

  // A beat that is not a header is dropped while the lane is idle
  assign in_ready = idle || unpack_ready;
  assign busy = !idle;

  // Slot alignment
  // It is evaluated two cycles before the first horizontal choice. The first write comes ten
  // cycles later, in cycle 0 of slot + 3, whose line is aligned_row. Both are registered from
  // cycle 1 of the same slot, which holds because the slot counter runs freely.
  logic       aligned;
  logic [1:0] aligned_row;
  logic       start_horizontal;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      aligned <= 1'b0;
    end else begin
      aligned <= slot_cycle == 2'd1 && (M == 4 || (int'(slot) + 3 + LANE) % M == 0);
    end
  end

  always_ff @(posedge clk) begin
    aligned_row <= 2'((int'(slot) + 3 + LANE) % M);
  end

  // Step flags, one cycle ahead
  logic vertical_last;
  logic horizontal_last;
  logic choose_horizontal;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      vertical_last <= 1'b0;
      horizontal_last <= 1'b0;
      choose_horizontal <= 1'b0;
    end else begin
      vertical_last <= vertical && step == 5'd14;
      horizontal_last <= horizontal && step == 5'd24;
      choose_horizontal <= horizontal && step >= 5'd1 && step <= 5'd16;
    end
  end

  assign start_horizontal = aligned && (aligning || vertical_last);

  // Phase sequence
  // The horizontal step counts from 1. Its first choice then comes two cycles after the last
  // vertical one, the least gap at which a choice reads the result of another.
  logic unpacking_next;

  assign unpacking_next = take_header || (unpacking && !unpack_done);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      idle <= 1'b1;
      unpack_load <= 1'b1;
      unpacking <= 1'b0;
      vertical <= 1'b0;
      aligning <= 1'b0;
      horizontal <= 1'b0;
      done <= 1'b0;
    end else begin
      idle <= (idle && !take_header) || horizontal_last;
      unpack_load <= (idle && !take_header) || horizontal_last;
      unpacking <= unpacking_next;
      vertical <= (unpacking && unpack_done) || (vertical && !vertical_last);
      aligning <= (vertical_last || aligning) && !start_horizontal;
      horizontal <= start_horizontal || (horizontal && !horizontal_last);
      done <= horizontal_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      step <= '0;
    end else if (unpacking) begin
      step <= '0;
    end else if (start_horizontal) begin
      step <= 5'd1;
    end else if (vertical_last) begin
      step <= '0;
    end else if (vertical || horizontal) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_horizontal) begin
      first_row <= aligned_row;
    end
  end

  // Lifting operations on five neighbouring samples, mirrored at the edges.
  // Vertical: even outputs of each column from rows -1..3, then odd outputs
  // from rows 0..4. Horizontal, in each slot: odd outputs 5, 7 and 1, 3 of the
  // previous row, then even outputs 4, 6 and 0, 2 of this row. That order
  // keeps two cycles between an even output and the odd outputs that read it.
  logic              choose;
  logic              choose_odd;
  logic signed [3:0] first_position;
  logic [1:0]        choose_row;
  logic [1:0]        choose_slot;

  assign choose_slot = 2'((step - 5'd2) >> 2);
  assign choose_row = first_row + choose_slot;
  assign choose = vertical || choose_horizontal;

  always_comb begin
    if (vertical) begin
      choose_odd = step[3];
      first_position = step[3] ? 4'sd0 : -4'sd1;
    end else begin
      choose_odd = !step[1];
      unique case (step[1:0])
        2'd0: first_position = 4'sd4;
        2'd1: first_position = 4'sd0;
        2'd2: first_position = 4'sd3;
        default: first_position = -4'sd1;
      endcase
    end
  end

  logic [4:0][1:0] chosen_row;
  logic [4:0][2:0] chosen_column;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      int position;
      position = int'(first_position) + i;
      if (position < 0) begin
        position = -position;
      end
      if (vertical) begin
        if (position > 3) begin
          position = 6 - position;
        end
        chosen_row[i] = 2'(position);
        chosen_column[i] = step[2:0];
      end else begin
        if (position > 7) begin
          position = 14 - position;
        end
        chosen_row[i] = choose_row;
        chosen_column[i] = 3'(position);
      end
    end
  end

  // Read stage
  // The stage register takes its source from copies of the unpacking flag, one for each group
  // of its bits.
  logic                    lift_read;
  logic                    read_odd;
  logic [4:0][1:0]         source_row;
  logic [4:0][2:0]         source_column;
  logic [STAGE_GROUPS-1:0] stage_fields;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lift_read <= 1'b0;
      stage_fields <= '0;
    end else begin
      lift_read <= choose;
      stage_fields <= {STAGE_GROUPS{unpacking_next}};
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= choose_odd;
    source_row <= chosen_row;
    source_column <= chosen_column;
  end

  logic [2:0][4:0][11:0] samples;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int i = 0; i < 5; i++) begin
        samples[channel][i] = store[channel][source_row[i]][source_column[i]];
      end
    end
  end

  // Stage register, shared by the unpacker and the lifting reads. It is loaded
  // every cycle, because each value in it is used only in the next cycle: by
  // the coefficient writes after a cut, marked by pairs_group, or by the
  // lifting writes after a read.
  logic [191:0] stage;
  logic [191:0] stage_unpacked;
  logic [191:0] stage_read;

  assign stage_unpacked = {odd_field, even_field};
  assign stage_read = 192'(samples);

  for (genvar group = 0; group < STAGE_GROUPS; group++) begin : g_stage
    localparam int FIRST = STAGE_GROUP_BITS * group;

    always_ff @(posedge clk) begin
      if (stage_fields[group]) begin
        stage[FIRST +: STAGE_GROUP_BITS] <= stage_unpacked[FIRST +: STAGE_GROUP_BITS];
      end else begin
        stage[FIRST +: STAGE_GROUP_BITS] <= stage_read[FIRST +: STAGE_GROUP_BITS];
      end
    end
  end

  // Registered pair
  // The group pair is held one-hot and zero without a cut, and each width as a one-hot size.
  logic [5:0]  pairs_group;
  logic [12:1] pairs_even_size;
  logic [12:1] pairs_odd_size;

  function automatic logic [12:1] size_of(logic [3:0] width);
    logic [12:1] size;
    for (int bits = 1; bits <= 12; bits++) begin
      size[bits] = int'(width) == bits;
    end
    return size;
  endfunction

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pairs_group <= '0;
    end else begin
      pairs_group <= cut ? 6'b1 << cut_pair : 6'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unpacking) begin
      pairs_even_size <= size_of(even_width);
      pairs_odd_size <= size_of(odd_width);
    end
  end

  // Coefficients of the registered pair
  logic [7:0][11:0] even_group;
  logic [7:0][11:0] odd_group;

  lane_coefficients u_even_coefficients (
    .field(stage[95:0]),
    .size(pairs_even_size),
    .coefficients(even_group)
  );

  lane_coefficients u_odd_coefficients (
    .field(stage[191:96]),
    .size(pairs_odd_size),
    .coefficients(odd_group)
  );

  // Lifting stage, with one-hot targets of both outputs
  logic       lift_odd;
  logic [3:0] a_row_select;
  logic [7:0] a_column_select;
  logic [3:0] b_row_select;
  logic [7:0] b_column_select;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      a_row_select <= '0;
      b_row_select <= '0;
    end else begin
      a_row_select <= lift_read ? 4'b1 << source_row[1] : 4'b0;
      b_row_select <= lift_read ? 4'b1 << source_row[3] : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    lift_odd <= read_odd;
    a_column_select <= 8'b1 << source_column[1];
    b_column_select <= 8'b1 << source_column[3];
  end

  // Lifting outputs a even, a odd, b even and b odd, with their targets
  logic [2:0][4:0][11:0]  window;
  logic [3:0][2:0][11:0]  lift_result;
  logic [3:0][3:0]        target_row;
  logic [3:0][7:0]        target_column;

  assign window = stage[179:0];

  for (genvar channel = 0; channel < 3; channel++) begin : g_lift
    lane_lift u_a (
      .left(window[channel][0]),
      .center(window[channel][1]),
      .right(window[channel][2]),
      .even_result(lift_result[0][channel]),
      .odd_result(lift_result[1][channel])
    );

    lane_lift u_b (
      .left(window[channel][2]),
      .center(window[channel][3]),
      .right(window[channel][4]),
      .even_result(lift_result[2][channel]),
      .odd_result(lift_result[3][channel])
    );
  end

  assign target_row[0] = lift_odd ? 4'd0 : a_row_select;
  assign target_row[1] = lift_odd ? a_row_select : 4'd0;
  assign target_row[2] = lift_odd ? 4'd0 : b_row_select;
  assign target_row[3] = lift_odd ? b_row_select : 4'd0;
  assign target_column[0] = a_column_select;
  assign target_column[1] = a_column_select;
  assign target_column[2] = b_column_select;
  assign target_column[3] = b_column_select;

  // Coefficient 4m + n of subband group 3 * subband + channel sits at (2m, 2n) of its subband
  function automatic int group_of(int channel, int r, int c);
    return 3 * (2 * (r % 2) + c % 2) + channel;
  endfunction

  function automatic int index_of(int r, int c);
    return 4 * (r / 2) + c / 2;
  endfunction

  // Lifting output k writes row k or columns k and k + 4, and no other cell. Output a sits at
  // window place 1 and b at place 3 of every choice.
  function automatic bit lift_reaches(int k, int r, int c);
    return r == k || c % 4 == k;
  endfunction

  // Tile store writes
  // A cell has at most one source in a cycle, so its next value is an AND-OR of the sources
  // and the held value.
  logic [2:0][3:0][7:0][11:0] store_next;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          logic        coefficient_hit;
          logic        written;
          logic [11:0] coefficient;
          logic [11:0] value;

          coefficient_hit = pairs_group[group_of(channel, r, c) / 2];
          if (group_of(channel, r, c) % 2 == 1) begin
            coefficient = odd_group[index_of(r, c)];
          end else begin
            coefficient = even_group[index_of(r, c)];
          end
          value = {12{coefficient_hit}} & coefficient;
          written = coefficient_hit;
          for (int k = 0; k < 4; k++) begin
            if (lift_reaches(k, r, c)) begin
              value |= {12{target_row[k][r] && target_column[k][c]}} & lift_result[k][channel];
              written |= target_row[k][r] && target_column[k][c];
            end
          end
          store_next[channel][r][c] = value | ({12{!written}} & store[channel][r][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    store <= store_next;
  end

  // Write-out reads
  // Each pair is read two cycles before its write. The store read and the encode take one
  // cycle each, because the read mux across the whole store and the encoders together did not
  // fit one period after placement.
  logic       read_active;
  logic       read_start;
  logic [1:0] read_row;
  logic [1:0] read_pair;

  assign read_start = horizontal && step == 5'd7;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= horizontal && step >= 5'd7 && step <= 5'd22;
    end
  end

  // Read select
  // The pair is also held one-hot, so that the read mux starts at flops and not at a decoder
  // whose outputs each drive 60 bits across the store. Rows follow in rotated order, so both
  // count on from the first pair of first_row.
  logic [15:0] read_select;

  always_ff @(posedge clk) begin
    if (read_start) begin
      {read_row, read_pair} <= {first_row, 2'd0};
      read_select <= 16'b1 << {first_row, 2'd0};
    end else begin
      {read_row, read_pair} <= {read_row, read_pair} + 4'd1;
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  // Store read
  logic [1:0][2:0][9:0] read_samples;

  always_comb begin
    read_samples = '0;
    for (int half = 0; half < 2; half++) begin
      for (int channel = 0; channel < 3; channel++) begin
        for (int row = 0; row < 4; row++) begin
          for (int pair = 0; pair < 4; pair++) begin
            if (read_select[4 * row + pair]) begin
              read_samples[half][channel] |= store[channel][row][2 * pair + half][9:0];
            end
          end
        end
      end
    end
  end

  // Pixels of the pair, level shifted by 512
  logic [1:0][29:0] pixels;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int channel = 0; channel < 3; channel++) begin
        pixels[half][10 * channel +: 10] = read_samples[half][channel] + 10'd512;
      end
    end
  end

  // Encode stage
  logic             encode_active;
  logic [1:0]       encode_row;
  logic [1:0]       encode_pair;
  logic [1:0][29:0] encode_pixels;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      encode_active <= 1'b0;
    end else begin
      encode_active <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    encode_row <= read_row;
    encode_pair <= read_pair;
    encode_pixels <= pixels;
  end

  // Code words
  logic [77:0] code;

  ecc_encoder u_even_encoder (
    .data({2'b00, encode_pixels[0]}),
    .code(code[38:0])
  );

  ecc_encoder u_odd_encoder (
    .data({2'b00, encode_pixels[1]}),
    .code(code[77:39])
  );

  // Error injection
  logic inject_match;

  assign inject_match = inject_armed
                        && encode_active
                        && inject_buffer == tile_buffer
                        && inject_line == encode_row
                        && inject_address == {tile_column, encode_pair};

  // Write port registers
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      wr_valid <= 1'b0;
      inject_hit <= 1'b0;
    end else begin
      wr_valid <= encode_active;
      inject_hit <= inject_match;
    end
  end

  always_ff @(posedge clk) begin
    wr_buffer <= tile_buffer;
    wr_line <= encode_row;
    wr_address <= {tile_column, encode_pair};
    wr_data <= code ^ (inject_match ? inject_mask : 78'd0);
  end

`ifndef SYNTHESIS
  // Write burst checks
  logic [4:0]  pairs_written;
  logic [15:0] pairs_seen;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || done) begin
      pairs_written <= '0;
      pairs_seen <= '0;
    end else if (wr_valid) begin
      pairs_written <= pairs_written + 5'd1;
      pairs_seen[{wr_line, wr_address[1:0]}] <= 1'b1;
    end
  end

  property burst_without_bubble;
    @(posedge clk) disable iff (!unit_rst_n)
    pairs_written != 5'd0 && pairs_written != 5'd16 |-> wr_valid;
  endproperty

  property burst_ends;
    @(posedge clk) disable iff (!unit_rst_n)
    pairs_written == 5'd16 |-> !wr_valid && done;
  endproperty

  property pair_written_once;
    @(posedge clk) disable iff (!unit_rst_n)
    wr_valid |-> !pairs_seen[{wr_line, wr_address[1:0]}];
  endproperty

  property burst_complete;
    @(posedge clk) disable iff (!unit_rst_n)
    done |-> pairs_written == 5'd16 && pairs_seen == 16'hffff;
  endproperty

  property line_in_rotation;
    @(posedge clk) disable iff (!unit_rst_n)
    wr_valid |-> 32'(wr_line) == (32'(slot) + LANE) % M
                 && wr_address[10:2] == tile_column
                 && wr_buffer == tile_buffer;
  endproperty

  // Lifting writes only where the store takes them
  logic lift_target_outside;

  always_comb begin
    lift_target_outside = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (target_row[k][r] && target_column[k][c] && !lift_reaches(k, r, c)) begin
            lift_target_outside = 1'b1;
          end
        end
      end
    end
  end

  property lift_targets_reached;
    @(posedge clk) disable iff (!unit_rst_n)
    !lift_target_outside;
  endproperty

  property one_store_source;
    @(posedge clk) disable iff (!unit_rst_n)
    pairs_group != 6'd0 |-> a_row_select == 4'd0 && b_row_select == 4'd0;
  endproperty

  assert property (burst_without_bubble)
    else $error("lane %0d: gap in the write burst", LANE);
  assert property (burst_ends)
    else $error("lane %0d: more than 16 pairs in a tile", LANE);
  assert property (pair_written_once)
    else $error("lane %0d: pair written twice", LANE);
  assert property (burst_complete)
    else $error("lane %0d: tile done after %0d pairs", LANE, $sampled(pairs_written));
  assert property (line_in_rotation)
    else $error("lane %0d: write out of its rotation", LANE);
  assert property (lift_targets_reached)
    else $error("lane %0d: lifting output outside its store cells", LANE);
  assert property (one_store_source)
    else $error("lane %0d: coefficient and lifting writes in one cycle", LANE);
`endif

endmodule
