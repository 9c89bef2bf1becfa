// Tile dispatcher, from the four die ports to the lanes, fence control and
// the configuration registers.
//
// Each port parses its packets in order while the header waits at its head.
// A legal tile of a writable buffer band waits there for a free lane, and a
// shared lookup, one port per cycle, reads the column's completion bit and
// binds a lane. Every packet that is neither passed on nor sent to a lane is
// read out by its length and dropped.
module tile_dispatch #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Beat streams from the die ports
  input  logic [3:0]              beat_valid,
  input  logic [3:0][255:0]       beat_data,
  output logic [3:0]              beat_ready,

  // Lane inputs, from the input slice of the bound port
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][255:0] lane_data,
  output logic [LANES-1:0]        lane_first,
  output logic [LANES-1:0]        lane_buffer,
  input  logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0]        lane_busy,

  // Buffer band table
  input  logic [1:0]              band_writable,
  input  logic [1:0][7:0]         band_frame,
  input  logic [1:0][9:0]         band_number,
  input  logic [1:0][479:0]       band_complete,
  input  logic [8:0]              columns,

  // Fences, one per cycle, with the frame's grid
  output logic                    fence_valid,
  output logic [7:0]              fence_frame,
  output logic [5:0]              fence_region,
  output logic [1:0]              fence_port,
  output logic [62:0]             fence_columns,
  output logic [69:0]             fence_bands,

  // Port 0 configuration writes and status reads
  output logic                    config_valid,
  output logic [7:0]              config_address,
  output logic [98:0]             config_data,
  output logic                    status_valid,
  output logic [7:0]              status_index,

  // Counter events, one bit per port
  output logic [3:0]              dropped_tile,
  output logic [3:0]              protocol_error
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [3:0] KIND_TILE = 4'd1;
  localparam logic [3:0] KIND_FENCE = 4'd2;
  localparam logic [3:0] KIND_CONFIG = 4'd3;
  localparam logic [3:0] KIND_STATUS = 4'd4;

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    STREAM,
    DROP,
    FENCE,
    CONFIG,
    STATUS
  } port_state_t;

  port_state_t [3:0]       state;
  logic [3:0][3:0]         kind;
  logic [3:0][2:0]         last_beat;
  logic [3:0][7:0]         frame;
  logic [3:0][9:0]         band;
  logic [3:0][8:0]         column;
  logic [3:0][5:0][4:0]    width_sum;
  logic [3:0]              widths_ok;
  logic [3:0]              tile_legal;
  logic [3:0][2:0]         beats_left;
  logic [3:0]              first_pending;
  logic [3:0][LANE_BITS-1:0] port_lane;
  logic [3:0]              epoch_ok;

  // Input slices, a head and a skid register per port. The ready to the die
  // port comes from a flop and the beat lands in one, because ports 2 and 3
  // reach us across the macro row.
  logic [3:0]        head_valid;
  logic [3:0][255:0] head_data;
  logic [3:0]        skid_valid;
  logic [3:0][255:0] skid_data;
  logic [3:0]        take;
  logic [3:0]        pop;
  logic [3:0]        load;

  assign beat_ready = ~skid_valid;
  assign load = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!unit_rst_n) begin
        head_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
      end else if (pop[p]) begin
        head_valid[p] <= skid_valid[p] || load[p];
        skid_valid[p] <= 1'b0;
      end else if (load[p]) begin
        head_valid[p] <= 1'b1;
        skid_valid[p] <= head_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pop[p] && skid_valid[p]) begin
        head_data[p] <= skid_data[p];
      end else if (load[p] && (pop[p] || !head_valid[p])) begin
        head_data[p] <= beat_data[p];
      end
      if (load[p] && head_valid[p] && !pop[p]) begin
        skid_data[p] <= beat_data[p];
      end
    end
  end

  // Header checks. The widths are summed in pairs as the header is taken. In
  // the next cycle the pairs are added and the length check is registered, so
  // every tile enters WAIT, and a malformed one leaves it for DROP at once.
  logic [3:0][5:0][4:0] head_sum;
  logic [3:0]           head_widths_ok;
  logic [3:0]           legal_tile;
  logic [3:0]           single_beat;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] total;
      logic [2:0] expected_last;

      head_widths_ok[p] = 1'b1;
      for (int g = 0; g < 12; g++) begin
        head_widths_ok[p] = head_widths_ok[p] && head_data[p][64 + 4*g +: 4] <= 4'd12;
      end
      for (int n = 0; n < 6; n++) begin
        head_sum[p][n] = 5'(head_data[p][64 + 8*n +: 4]) + 5'(head_data[p][68 + 8*n +: 4]);
      end
      total = 8'(width_sum[p][0]) + 8'(width_sum[p][1]) + 8'(width_sum[p][2])
              + 8'(width_sum[p][3]) + 8'(width_sum[p][4]) + 8'(width_sum[p][5]);
      // ceil((112 + 8 * sum) / 256) beats, less one
      expected_last = 3'((11'({total, 3'd0}) + 11'd111) >> 8);
      legal_tile[p] = widths_ok[p] && expected_last == last_beat[p];
      single_beat[p] = last_beat[p] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    tile_legal <= legal_tile;
  end

  // Epoch check, registered every cycle from the held header
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      epoch_ok[p] <= band_writable[band[p][0]]
                     && band_frame[band[p][0]] == frame[p]
                     && band_number[band[p][0]] == band[p]
                     && column[p] < columns;
    end
  end

  // Shared lookup, one waiting port per cycle in round robin. The pick reads
  // the completion bit into a register, and the next cycle decides. The pick
  // is a one-hot grant, so the column comes through an AND-OR, and the ports
  // in the lookup are held one-hot too, so leaving them out takes one gate.
  logic                 read_valid;
  logic [1:0]           read_port;
  logic [3:0]           read_grant;
  logic                 read_buffer;
  logic [8:0]           read_column;
  logic                 lookup_valid;
  logic [1:0]           lookup_port;
  logic [3:0]           lookup_grant;
  logic                 lookup_done_bit;
  logic [1:0]           pick_pointer;
  logic [3:0]           pick_request;
  logic [3:0]           pick_grant;
  logic                 pick_valid;
  logic [1:0]           pick_port;
  logic                 pick_buffer;
  logic [8:0]           pick_column;

  // A port wins unless a port between the pointer and it also asks
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_request[p] = state[p] == WAIT
                        && tile_legal[p]
                        && epoch_ok[p]
                        && !read_grant[p]
                        && !lookup_grant[p];
    end
    for (int p = 0; p < 4; p++) begin
      pick_grant[p] = pick_request[p];
      for (int m = 1; m < 4; m++) begin
        if (m <= (p + 4 - int'(pick_pointer)) % 4) begin
          pick_grant[p] = pick_grant[p] && !pick_request[(p + 4 - m) % 4];
        end
      end
    end
    pick_valid = |pick_request;
    pick_port = '0;
    pick_buffer = 1'b0;
    pick_column = '0;
    for (int p = 0; p < 4; p++) begin
      pick_port |= {2{pick_grant[p]}} & 2'(p);
      pick_buffer |= pick_grant[p] & band[p][0];
      pick_column |= {9{pick_grant[p]}} & column[p];
    end
  end

  // Columns past the end of the band read as complete
  logic [1:0][511:0] complete_padded;
  logic [1:0]        read_done_bits;

  assign complete_padded[0] = {32'hffffffff, band_complete[0]};
  assign complete_padded[1] = {32'hffffffff, band_complete[1]};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_valid <= 1'b0;
      read_grant <= '0;
      lookup_valid <= 1'b0;
      lookup_grant <= '0;
      pick_pointer <= '0;
    end else begin
      read_valid <= pick_valid;
      read_grant <= pick_grant;
      lookup_valid <= read_valid;
      lookup_grant <= read_grant;
      if (pick_valid) begin
        pick_pointer <= pick_port + 2'd1;
      end
    end
  end

  // Both bands are read at the column, and the buffer picks one last
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_done_bits[k] = complete_padded[k][read_column];
    end
  end

  always_ff @(posedge clk) begin
    read_port <= pick_port;
    read_buffer <= pick_buffer;
    read_column <= pick_column;
    lookup_port <= read_port;
    lookup_done_bit <= read_done_bits[read_buffer];
  end

  // Lane choice, round robin over the free lanes
  logic [LANES-1:0]           bound;
  logic [LANES-1:0][1:0]      bound_port;
  logic [LANES-1:0]           free;
  logic [LANE_BITS-1:0]       lane_pointer;
  logic                       lane_found;
  logic [LANE_BITS-1:0]       lane_chosen;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      free[i] = !lane_busy[i] && !bound[i];
    end
    lane_found = 1'b0;
    lane_chosen = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      logic [LANE_BITS-1:0] candidate;
      candidate = LANE_BITS'((int'(lane_pointer) + n) % LANES);
      if (free[candidate]) begin
        lane_found = 1'b1;
        lane_chosen = candidate;
      end
    end
  end

  // Lookup outcome for the port picked last cycle
  logic lookup_live;
  logic lookup_bind;
  logic lookup_drop;

  assign lookup_live = lookup_valid && state[lookup_port] == WAIT && epoch_ok[lookup_port];
  assign lookup_drop = lookup_live && lookup_done_bit;
  assign lookup_bind = lookup_live && !lookup_done_bit && lane_found;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lane_pointer <= '0;
    end else if (lookup_bind) begin
      lane_pointer <= (lane_chosen == LANE_BITS'(LANES - 1)) ? '0 : lane_chosen + 1'b1;
    end
  end

  // Fence grant, one port per cycle in round robin
  logic [1:0] fence_pointer;
  logic       fence_grant_valid;
  logic [1:0] fence_grant;

  always_comb begin
    fence_grant_valid = 1'b0;
    fence_grant = '0;
    for (int n = 3; n >= 0; n--) begin
      if (state[2'(fence_pointer + 2'(n))] == FENCE) begin
        fence_grant_valid = 1'b1;
        fence_grant = 2'(fence_pointer + 2'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fence_pointer <= '0;
    end else if (fence_grant_valid) begin
      fence_pointer <= fence_grant + 2'd1;
    end
  end

  // Beat pops
  logic [3:0] lane_load_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_load_ok[p] = lane_ready[port_lane[p]];
      unique case (state[p])
        STREAM: take[p] = lane_load_ok[p];
        DROP: take[p] = 1'b1;
        FENCE: take[p] = fence_grant_valid && fence_grant == 2'(p);
        CONFIG, STATUS: take[p] = 1'b1;
        default: take[p] = 1'b0;
      endcase
      pop[p] = head_valid[p] && take[p];
    end
  end

  // Port state machines
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!unit_rst_n) begin
        state[p] <= IDLE;
        dropped_tile[p] <= 1'b0;
        protocol_error[p] <= 1'b0;
      end else begin
        dropped_tile[p] <= 1'b0;
        protocol_error[p] <= 1'b0;
        unique case (state[p])
          IDLE: begin
            if (head_valid[p]) begin
              state[p] <= CHECK;
            end
          end
          CHECK: begin
            if (kind[p] == KIND_TILE) begin
              state[p] <= WAIT;
            end else if (kind[p] == KIND_FENCE && single_beat[p]) begin
              state[p] <= FENCE;
            end else if (kind[p] == KIND_CONFIG && single_beat[p] && p == 0) begin
              state[p] <= CONFIG;
            end else if (kind[p] == KIND_STATUS && single_beat[p] && p == 0) begin
              state[p] <= STATUS;
            end else begin
              state[p] <= DROP;
              protocol_error[p] <= 1'b1;
            end
          end
          WAIT: begin
            if (!tile_legal[p]) begin
              state[p] <= DROP;
              protocol_error[p] <= 1'b1;
            end else if (!epoch_ok[p] || (lookup_drop && lookup_grant[p])) begin
              state[p] <= DROP;
              dropped_tile[p] <= 1'b1;
            end else if (lookup_bind && lookup_grant[p]) begin
              state[p] <= STREAM;
            end
          end
          STREAM, DROP: begin
            if (pop[p] && beats_left[p] == 3'd0) begin
              state[p] <= IDLE;
            end
          end
          FENCE, CONFIG, STATUS: begin
            if (pop[p]) begin
              state[p] <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Held header and beat count
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (state[p] == IDLE) begin
        kind[p] <= head_data[p][3:0];
        last_beat[p] <= head_data[p][6:4];
        frame[p] <= head_data[p][15:8];
        band[p] <= head_data[p][25:16];
        column[p] <= head_data[p][34:26];
        width_sum[p] <= head_sum[p];
        widths_ok[p] <= head_widths_ok[p];
        beats_left[p] <= head_data[p][6:4];
      end else if (pop[p]) begin
        beats_left[p] <= beats_left[p] - 3'd1;
      end
      if (state[p] == WAIT) begin
        first_pending[p] <= 1'b1;
        port_lane[p] <= lane_chosen;
      end else if (pop[p]) begin
        first_pending[p] <= 1'b0;
      end
    end
  end

  // Lane bindings
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!unit_rst_n) begin
        bound[i] <= 1'b0;
      end else if (lookup_bind && lane_chosen == LANE_BITS'(i)) begin
        bound[i] <= 1'b1;
        bound_port[i] <= lookup_port;
      end else if (bound[i] && pop[bound_port[i]] && beats_left[bound_port[i]] == 3'd0) begin
        bound[i] <= 1'b0;
      end
    end
  end

  // Lane input selects
  // Each lane holds its bound port one-hot, in one copy for its controls and one for each
  // quarter of the beat, so that no select bit drives more than 64 bits of the lane mux. The
  // copies are kept apart, since synthesis would merge equal registers.
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = 256 / SELECT_COPIES;

  (* keep *) logic [LANES-1:0][3:0]                    control_select;
  (* keep *) logic [LANES-1:0][SELECT_COPIES-1:0][3:0] data_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lookup_bind && lane_chosen == LANE_BITS'(i)) begin
        control_select[i] <= lookup_grant;
        data_select[i] <= {SELECT_COPIES{lookup_grant}};
      end
    end
  end

  logic [3:0] streaming;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      streaming[p] = state[p] == STREAM && head_valid[p];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = bound[i] && |(control_select[i] & streaming);
      lane_first[i] = |(control_select[i] & first_pending);
      lane_buffer[i] = 1'b0;
      lane_data[i] = '0;
      for (int p = 0; p < 4; p++) begin
        lane_buffer[i] |= control_select[i][p] & band[p][0];
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          lane_data[i][COPY_BITS*copy +: COPY_BITS] |= {COPY_BITS{data_select[i][copy][p]}}
                                                       & head_data[p][COPY_BITS*copy +: COPY_BITS];
        end
      end
    end
  end

  // Fence, configuration and status outputs
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fence_valid <= 1'b0;
      config_valid <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      fence_valid <= fence_grant_valid && head_valid[fence_grant];
      config_valid <= state[0] == CONFIG && head_valid[0];
      status_valid <= state[0] == STATUS && head_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    fence_frame <= frame[fence_grant];
    fence_region <= band[fence_grant][5:0];
    fence_port <= fence_grant;
    config_address <= frame[0];
    config_data <= head_data[0][226:128];
    status_index <= frame[0];
  end

  // Fence grid, taken only with a fence
  always_ff @(posedge clk) begin
    if (fence_grant_valid) begin
      fence_columns <= head_data[fence_grant][126:64];
      fence_bands <= head_data[fence_grant][197:128];
    end
  end

  // A lane takes only beats of the port bound to it
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        assert (!(lane_valid[i] && lane_first[i] && lane_busy[i]))
          else $error("tile header offered to busy lane %0d", i);
      end
    end
  end

endmodule
