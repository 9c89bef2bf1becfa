// Tile payload unpacking for one decoder lane.
//
// We cut two coefficient groups per cycle, (0,1), (2,3) and so on, counting
// positions in bytes because every group boundary falls on one. A pair is cut
// from a 56-byte window of the beat waiting at the input and the upper 24
// bytes of the beat before it, and a beat is taken only once no remaining pair
// ends inside it.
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

  localparam logic [7:0] PAYLOAD_BYTE = 8'd14;
  localparam int TAIL_BYTES = 24;

  logic             active;
  logic [11:0][3:0] widths;
  logic [2:0]       beats;
  logic [2:0]       beat;
  logic [2:0]       pair;
  logic [7:0]       even_offset;
  logic [5:0]       odd_offset;
  logic [7:0]       pair_end;
  logic [7:0]       next_end;
  logic [191:0]     tail;

  // Header widths on the start beat
  logic [11:0][3:0] header_widths;
  logic [7:0]       header_end;

  assign header_widths = in_data[111:64];
  assign header_end = PAYLOAD_BYTE + 8'(header_widths[0]) + 8'(header_widths[1]);

  // Beat boundaries
  logic [7:0] tail_end;
  logic [7:0] input_end;
  logic       pair_in_tail;
  logic       pair_in_input;
  logic       last_pair;
  logic       take;

  assign tail_end = {beat, 5'd0};
  assign input_end = tail_end + 8'd32;
  assign pair_in_tail = pair_end <= tail_end;
  assign pair_in_input = pair_end <= input_end;
  assign last_pair = pair == 3'd5;
  assign cut = active && (pair_in_tail || (pair_in_input && in_valid));

  // Ready ignores in_valid, and matters only when a beat is offered
  assign in_ready = active
                    && beat != beats
                    && (!pair_in_input || last_pair || next_end > input_end);
  assign take = in_valid && in_ready;

  // Widths of the current and the following pairs
  logic [7:0] pair_bytes;
  logic [3:0] next_even_width;
  logic [7:0] following_bytes;

  always_comb begin
    even_width = widths[{pair, 1'b0}];
    odd_width = widths[{pair, 1'b1}];
    pair_bytes = 8'(even_width) + 8'(odd_width);
    next_even_width = '0;
    following_bytes = '0;
    if (pair < 3'd5) begin
      next_even_width = widths[{pair + 3'd1, 1'b0}];
    end
    if (pair < 3'd4) begin
      following_bytes = 8'(widths[{pair + 3'd2, 1'b0}]) + 8'(widths[{pair + 3'd2, 1'b1}]);
    end
  end

  // Window offsets of the pair after this cycle
  logic [7:0] moved_offset;

  always_comb begin
    moved_offset = even_offset;
    if (cut) begin
      moved_offset = moved_offset + pair_bytes;
    end
    if (take) begin
      moved_offset = moved_offset - 8'd32;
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

  // Positions, counted in packet bytes. While the lane is idle every beat is
  // loaded as if it were a header, which keeps in_first off these enables.
  always_ff @(posedge clk) begin
    if (load) begin
      widths <= header_widths;
      beats <= in_data[6:4] + 3'd1;
      beat <= 3'd1;
      pair <= '0;
      even_offset <= PAYLOAD_BYTE - 8'(32 - TAIL_BYTES);
      odd_offset <= 6'(PAYLOAD_BYTE - 8'(32 - TAIL_BYTES) + 8'(header_widths[0]));
      pair_end <= header_end;
      next_end <= header_end + 8'(header_widths[2]) + 8'(header_widths[3]);
      tail <= in_data[255:64];
    end else begin
      even_offset <= moved_offset;
      odd_offset <= 6'(moved_offset) + 6'(cut ? next_even_width : even_width);
      if (cut) begin
        pair <= pair + 3'd1;
        pair_end <= next_end;
        next_end <= next_end + following_bytes;
      end
      if (take) begin
        beat <= beat + 3'd1;
        tail <= in_data[255:64];
      end
    end
  end

  // Window cut, with window byte 0 at packet byte tail_end - 24
  logic [447:0] window;

  assign window = {in_data, tail};
  assign even_field = 96'(window >> {even_offset[5:0], 3'd0});
  assign odd_field = 96'(window >> {odd_offset, 3'd0});
  assign cut_pair = pair;

endmodule
