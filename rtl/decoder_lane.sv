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

  typedef enum logic [2:0] {
    IDLE,
    UNPACK,
    VERTICAL,
    ALIGN,
    HORIZONTAL
  } lane_phase_t;

  lane_phase_t                phase;
  logic [4:0]                 step;
  logic [1:0]                 first_row;
  logic [2:0][3:0][7:0][11:0] store;

  // The tile store is not clock gated
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // Header
  logic take_header;

  assign take_header = phase == IDLE && in_valid && in_first;

  always_ff @(posedge clk) begin
    if (take_header) begin
      tile_frame <= in_data[15:8];
      tile_band <= in_data[25:16];
      tile_column <= in_data[34:26];
      tile_buffer <= in_buffer;
    end
  end

  // Unpacking
  logic        unpack_ready;
  logic        cut;
  logic [2:0]  cut_pair;
  logic [95:0] even_field;
  logic [95:0] odd_field;
  logic [3:0]  even_width;
  logic [3:0]  odd_width;

  lane_unpack u_unpack (
    .clk,
    .rst_n,
    .load(phase == IDLE),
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

  // A beat that is not a header is dropped while the lane is idle
  assign in_ready = phase == IDLE || (phase == UNPACK && unpack_ready);
  assign busy = phase != IDLE;

  // Slot alignment
  // It is evaluated two cycles before the first horizontal choice. The first write comes ten
  // cycles later, in cycle 0 of slot + 3, whose line is aligned_row.
  logic [1:0] aligned_row;
  logic       aligned;
  logic       start_horizontal;

  assign aligned_row = 2'((int'(slot) + 3 + LANE) % M);
  assign aligned = slot_cycle == 2'd2 && (M == 4 || (int'(slot) + 3 + LANE) % M == 0);
  assign start_horizontal = aligned && (phase == ALIGN || (phase == VERTICAL && step == 5'd15));

  // Phase sequence
  // The horizontal step counts from 1. Its first choice then comes two cycles after the last
  // vertical one, the least gap at which a choice reads the result of another.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (phase)
        IDLE: begin
          if (take_header) begin
            phase <= UNPACK;
          end
        end
        UNPACK: begin
          step <= '0;
          if (cut && cut_pair == 3'd5) begin
            phase <= VERTICAL;
          end
        end
        VERTICAL: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            step <= start_horizontal ? 5'd1 : 5'd0;
            phase <= start_horizontal ? HORIZONTAL : ALIGN;
          end
        end
        ALIGN: begin
          if (start_horizontal) begin
            step <= 5'd1;
            phase <= HORIZONTAL;
          end
        end
        HORIZONTAL: begin
          step <= step + 5'd1;
          if (step == 5'd25) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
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
  logic              vertical;
  logic              choose;
  logic              choose_odd;
  logic signed [3:0] first_position;
  logic [1:0]        choose_row;
  logic [1:0]        choose_slot;

  assign vertical = phase == VERTICAL;
  assign choose_slot = 2'((step - 5'd2) >> 2);
  assign choose_row = first_row + choose_slot;
  assign choose = vertical || (phase == HORIZONTAL && step >= 5'd2 && step <= 5'd17);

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
  logic            lift_read;
  logic            read_odd;
  logic [4:0][1:0] source_row;
  logic [4:0][2:0] source_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lift_read <= 1'b0;
    end else begin
      lift_read <= choose;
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

  // Stage register, shared by the unpacker and the lifting reads. While
  // unpacking it is loaded every cycle, and pairs_valid marks real cuts.
  logic [191:0] stage;
  logic         pairs_valid;
  logic [2:0]   pairs_index;
  logic [3:0]   pairs_even_width;
  logic [3:0]   pairs_odd_width;

  always_ff @(posedge clk) begin
    if (phase == UNPACK) begin
      stage <= {odd_field, even_field};
      pairs_index <= cut_pair;
      pairs_even_width <= even_width;
      pairs_odd_width <= odd_width;
    end else if (lift_read) begin
      stage <= 192'(samples);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= cut;
    end
  end

  // Coefficients of the registered pair
  logic [7:0][11:0] even_group;
  logic [7:0][11:0] odd_group;

  lane_coefficients u_even_coefficients (
    .field(stage[95:0]),
    .width(pairs_even_width),
    .coefficients(even_group)
  );

  lane_coefficients u_odd_coefficients (
    .field(stage[191:96]),
    .width(pairs_odd_width),
    .coefficients(odd_group)
  );

  // Lifting stage, with one-hot targets of both outputs
  logic       lift_odd;
  logic [3:0] a_row_select;
  logic [7:0] a_column_select;
  logic [3:0] b_row_select;
  logic [7:0] b_column_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  logic [2:0][4:0][11:0] window;
  logic [2:0][11:0]      a_result;
  logic [2:0][11:0]      b_result;

  assign window = stage[179:0];

  for (genvar channel = 0; channel < 3; channel++) begin : g_lift
    lane_lift u_a (
      .odd(lift_odd),
      .left(window[channel][0]),
      .center(window[channel][1]),
      .right(window[channel][2]),
      .result(a_result[channel])
    );

    lane_lift u_b (
      .odd(lift_odd),
      .left(window[channel][2]),
      .center(window[channel][3]),
      .right(window[channel][4]),
      .result(b_result[channel])
    );
  end

  // Coefficient 4m + n of subband group 3 * subband + channel sits at (2m, 2n) of its subband
  function automatic int group_of(int channel, int r, int c);
    return 3 * (2 * (r % 2) + c % 2) + channel;
  endfunction

  function automatic int index_of(int r, int c);
    return 4 * (r / 2) + c / 2;
  endfunction

  // Tile store writes
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (pairs_valid && int'(pairs_index) == group_of(channel, r, c) / 2) begin
            store[channel][r][c] <= group_of(channel, r, c) % 2 == 1
                                    ? odd_group[index_of(r, c)]
                                    : even_group[index_of(r, c)];
          end else if (a_row_select[r] && a_column_select[c]) begin
            store[channel][r][c] <= a_result[channel];
          end else if (b_row_select[r] && b_column_select[c]) begin
            store[channel][r][c] <= b_result[channel];
          end
        end
      end
    end
  end

  // Write-out reads
  // Each pair is read two cycles before its write. The store read and the encode take one
  // cycle each, because the read mux across the whole store and the encoders together did not
  // fit one period after placement.
  logic       read_active;
  logic [1:0] read_row;
  logic [1:0] read_pair;
  logic [3:0] next_read;

  assign next_read = 4'(step - 5'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= phase == HORIZONTAL && step >= 5'd7 && step <= 5'd22;
    end
  end

  // Read select
  // The pair is also held one-hot, so that the read mux starts at flops and not at a decoder
  // whose outputs each drive 60 bits across the store.
  logic [15:0] read_select;

  always_ff @(posedge clk) begin
    read_row <= first_row + next_read[3:2];
    read_pair <= next_read[1:0];
    read_select <= 16'b1 << {first_row + next_read[3:2], next_read[1:0]};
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
    if (!rst_n) begin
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
    if (!rst_n) begin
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
    if (!rst_n || done) begin
      pairs_written <= '0;
      pairs_seen <= '0;
    end else if (wr_valid) begin
      pairs_written <= pairs_written + 5'd1;
      pairs_seen[{wr_line, wr_address[1:0]}] <= 1'b1;
    end
  end

  property burst_without_bubble;
    @(posedge clk) disable iff (!rst_n)
    pairs_written != 5'd0 && pairs_written != 5'd16 |-> wr_valid;
  endproperty

  property burst_ends;
    @(posedge clk) disable iff (!rst_n)
    pairs_written == 5'd16 |-> !wr_valid && done;
  endproperty

  property pair_written_once;
    @(posedge clk) disable iff (!rst_n)
    wr_valid |-> !pairs_seen[{wr_line, wr_address[1:0]}];
  endproperty

  property burst_complete;
    @(posedge clk) disable iff (!rst_n)
    done |-> pairs_written == 5'd16 && pairs_seen == 16'hffff;
  endproperty

  property line_in_rotation;
    @(posedge clk) disable iff (!rst_n)
    wr_valid |-> 32'(wr_line) == (32'(slot) + LANE) % M
                 && wr_address[10:2] == tile_column
                 && wr_buffer == tile_buffer;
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
`endif

endmodule
