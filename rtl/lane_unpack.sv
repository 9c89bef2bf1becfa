// Tile payload unpacking for one decoder lane.
//
// We cut two coefficient groups per cycle, (0,1), (2,3) and so on, counting
// positions in bytes because every group boundary falls on one. A pair is cut
// from a 56-byte window of the beat waiting at the input and the upper 24
// bytes of the beat before it, and a beat is taken only once no remaining pair
// ends inside it.
//
// Positions are kept relative to the window, so that the beat checks compare
// against constants, and the widths register shifts by one pair per cut, so
// that the current and following widths sit at fixed places. Ready and the
// checks that make a cut are flops, loaded with the checks of the next cycle.
module lane_unpack (
  input  logic         clk,
  input  logic         rst_n,

  // Tile beats
  input  logic         load,
  input  logic         start,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  // Fields of one group pair, starting at the first bit of each group
  output logic         cut,
  output logic [2:0]   cut_pair,
  output logic [95:0]  even_field,
  output logic [95:0]  odd_field,
  output logic [3:0]   even_width,
  output logic [3:0]   odd_width
);

  localparam int PAYLOAD_BYTE = 14;
  localparam int TAIL_BYTES = 24;
  localparam int WINDOW_BYTES = TAIL_BYTES + 32;
  localparam int OFFSET_COPIES = 2;
  localparam int COPY_BITS = 96 / OFFSET_COPIES;

  // Window byte 0 is packet byte 8 on the header beat
  localparam logic [6:0] PAYLOAD_OFFSET = 7'(PAYLOAD_BYTE - (32 - TAIL_BYTES));

  // State
  // The offsets have one copy for each half of their field, to split the load of the window
  // shifter. Four copies cost about a tenth more area and gained nothing.
  logic             active;
  logic             ready;
  logic             pair_in_tail;
  logic             pair_in_input;
  logic [11:0][3:0] widths;
  logic [2:0]       beats;
  logic [2:0]       beat;
  logic [2:0]       pair;
  logic [OFFSET_COPIES-1:0][5:0] even_offset;
  logic [OFFSET_COPIES-1:0][5:0] odd_offset;
  logic [6:0]       pair_end;
  logic [4:0]       next_bytes;
  logic [4:0]       later_bytes;
  logic [191:0]     tail;

  // Header widths on the start beat
  logic [11:0][3:0] header_widths;
  logic [4:0]       header_pair_bytes;

  assign header_widths = in_data[111:64];
  assign header_pair_bytes = 5'(header_widths[0]) + 5'(header_widths[1]);

  // Beat checks
  logic [6:0] next_end;
  logic       next_in_input;
  logic       last_pair;
  logic       take;

  assign next_end = pair_end + 7'(next_bytes);
  assign next_in_input = next_end <= 7'(WINDOW_BYTES);
  assign last_pair = pair == 3'd5;
  assign cut = active && (pair_in_tail || (pair_in_input && in_valid));

  // Ready ignores in_valid, and matters only when a beat is offered
  assign in_ready = ready;
  assign take = in_valid && in_ready;

  // Current widths, and the bytes of the pair that follows the later one
  // Widths past the last pair are shifted in as 0, so the sum needs no range check.
  logic [4:0] third_bytes;

  assign even_width = widths[0];
  assign odd_width = widths[1];
  assign third_bytes = 5'(widths[6]) + 5'(widths[7]);

  // Beat checks of the next cycle, for each case of cut and take
  // Index 0 is without a take and 1 with one, which moves the window by 32 bytes.
  logic [7:0] following_end;
  logic [1:0] end_in_tail;
  logic [1:0] end_in_input;
  logic [1:0] next_end_in_tail;
  logic [1:0] next_end_in_input;
  logic [1:0] following_in_input;
  logic [1:0] pair_in_tail_after;
  logic [1:0] pair_in_input_after;
  logic [1:0] next_in_input_after;
  logic       last_pair_after;
  logic       more_beats_after;
  logic       ready_after;

  assign following_end = 8'(pair_end) + 8'(next_bytes) + 8'(later_bytes);

  for (genvar moved = 0; moved < 2; moved++) begin : g_after
    assign end_in_tail[moved] = pair_end <= 7'(TAIL_BYTES + 32 * moved);
    assign end_in_input[moved] = pair_end <= 7'(WINDOW_BYTES + 32 * moved);
    assign next_end_in_tail[moved] = next_end <= 7'(TAIL_BYTES + 32 * moved);
    assign next_end_in_input[moved] = next_end <= 7'(WINDOW_BYTES + 32 * moved);
    assign following_in_input[moved] = following_end <= 8'(WINDOW_BYTES + 32 * moved);
  end

  always_comb begin
    if (cut) begin
      pair_in_tail_after = next_end_in_tail;
      pair_in_input_after = next_end_in_input;
      next_in_input_after = following_in_input;
      last_pair_after = pair == 3'd4;
    end else begin
      pair_in_tail_after = end_in_tail;
      pair_in_input_after = end_in_input;
      next_in_input_after = next_end_in_input;
      last_pair_after = last_pair;
    end
    more_beats_after = take ? beat + 3'd1 != beats : beat != beats;
    ready_after = active
                  && !(cut && last_pair)
                  && more_beats_after
                  && (!pair_in_input_after[take] || last_pair_after || !next_in_input_after[take]);
  end

  // Positions after this cycle, before a beat is taken
  logic [6:0] kept_even;
  logic [6:0] kept_odd;
  logic [6:0] kept_end;

  always_comb begin
    if (cut) begin
      kept_even = pair_end;
      kept_odd = pair_end + 7'(widths[2]);
      kept_end = next_end;
    end else begin
      kept_even = 7'(even_offset[0]);
      kept_odd = 7'(odd_offset[0]);
      kept_end = pair_end;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (cut && last_pair) begin
      active <= 1'b0;
    end
  end

  // Ready is low after the header beat. With widths of at most 12, which the tile dispatch
  // checks, pair 1 ends by window byte 54, inside the beat after the header, and pair 0 by
  // byte 30.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (load) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_after;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pair_in_tail <= header_pair_bytes <= 5'(TAIL_BYTES - PAYLOAD_OFFSET);
      pair_in_input <= 1'b1;
    end else begin
      pair_in_tail <= pair_in_tail_after[take];
      pair_in_input <= pair_in_input_after[take];
    end
  end

  // Positions, relative to the window. While the lane is idle every beat is
  // loaded as if it were a header, which keeps in_first off these enables.
  always_ff @(posedge clk) begin
    if (load) begin
      widths <= header_widths;
      beats <= in_data[6:4] + 3'd1;
      beat <= 3'd1;
      pair <= '0;
      even_offset <= {OFFSET_COPIES{6'(PAYLOAD_OFFSET)}};
      odd_offset <= {OFFSET_COPIES{6'(PAYLOAD_OFFSET + 7'(header_widths[0]))}};
      pair_end <= PAYLOAD_OFFSET + 7'(header_widths[0]) + 7'(header_widths[1]);
      next_bytes <= 5'(header_widths[2]) + 5'(header_widths[3]);
      later_bytes <= 5'(header_widths[4]) + 5'(header_widths[5]);
    end else begin
      even_offset <= {OFFSET_COPIES{6'(kept_even - (take ? 7'd32 : 7'd0))}};
      odd_offset <= {OFFSET_COPIES{6'(kept_odd - (take ? 7'd32 : 7'd0))}};
      pair_end <= kept_end - (take ? 7'd32 : 7'd0);
      if (cut) begin
        widths <= {8'd0, widths[11:2]};
        pair <= pair + 3'd1;
        next_bytes <= later_bytes;
        later_bytes <= third_bytes;
      end
      if (take) begin
        beat <= beat + 3'd1;
      end
    end
  end

  // Beat tail
  always_ff @(posedge clk) begin
    if (load || take) begin
      tail <= in_data[255:64];
    end
  end

  // Window cut, with window byte 0 at packet byte tail_end - 24
  logic [447:0] window;

  assign window = {in_data, tail};
  assign cut_pair = pair;

  for (genvar copy = 0; copy < OFFSET_COPIES; copy++) begin : g_cut
    localparam int FIRST = COPY_BITS * copy;

    logic [8:0] even_shift;
    logic [8:0] odd_shift;

    assign even_shift = {even_offset[copy], 3'd0} + 9'(FIRST);
    assign odd_shift = {odd_offset[copy], 3'd0} + 9'(FIRST);
    assign even_field[FIRST +: COPY_BITS] = COPY_BITS'(window >> even_shift);
    assign odd_field[FIRST +: COPY_BITS] = COPY_BITS'(window >> odd_shift);
  end

`ifndef SYNTHESIS
  // The registered checks equal those of the positions in this cycle
  property ready_matches_positions;
    @(posedge clk) disable iff (!rst_n)
    ready == (active && beat != beats && (!pair_in_input || last_pair || !next_in_input));
  endproperty

  property checks_match_positions;
    @(posedge clk) disable iff (!rst_n)
    active |-> pair_in_tail == (pair_end <= 7'(TAIL_BYTES))
               && pair_in_input == (pair_end <= 7'(WINDOW_BYTES));
  endproperty

  // Widths of a tile, which the ready after the header rests on
  property widths_in_range;
    @(posedge clk) disable iff (!rst_n)
    start |-> header_widths[0] <= 4'd12 && header_widths[1] <= 4'd12
              && header_widths[2] <= 4'd12 && header_widths[3] <= 4'd12;
  endproperty

  assert property (ready_matches_positions)
    else $error("unpack: registered ready differs from the beat checks");
  assert property (checks_match_positions)
    else $error("unpack: registered pair checks differ from the pair end");
  assert property (widths_in_range)
    else $error("unpack: tile header with a width over 12");
`endif

endmodule
