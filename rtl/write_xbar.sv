// Lane writes to the eight line units, and the shared slot counter.
//
// In slot s lane i writes line (s + i) mod M, with M = max(4, LANES), so no
// two lanes ever want one unit and nothing is arbitrated. A unit's write
// enable is decoded from the lane's own output flops and gated by a registered
// flag saying that the lane's tile is still of its buffer band's writable
// epoch. The data and address are picked by the rotation alone, from a
// register copy per unit, so the wide multiplexers see no decode. After a
// core reset every line buffer word is first written with the blank code
// word 0, and the rotation starts only once that clear is done.
module write_xbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Slot rotation for the lanes
  output logic [2:0]             slot,
  output logic [1:0]             slot_cycle,

  // Lane write ports
  input  logic [LANES-1:0]       lane_wr_valid,
  input  logic [LANES-1:0]       lane_wr_buffer,
  input  logic [LANES-1:0][1:0]  lane_wr_line,
  input  logic [LANES-1:0][10:0] lane_wr_address,
  input  logic [LANES-1:0][77:0] lane_wr_data,

  // Lane epochs, steady while a lane is busy
  input  logic [LANES-1:0][7:0]  lane_tile_frame,
  input  logic [LANES-1:0][9:0]  lane_tile_band,
  input  logic [LANES-1:0]       lane_tile_buffer,
  input  logic [LANES-1:0]       lane_busy,

  // No write of the lane's present tile was gated off
  output logic [LANES-1:0]       lane_intact,

  // Buffer band state from fence control
  input  logic [1:0]             band_writable,
  input  logic [1:0][7:0]        band_frame,
  input  logic [1:0][9:0]        band_number,

  // Scanout reads, one address per unit
  input  logic [7:0]             read_enable,
  input  logic [7:0][10:0]       read_address,

  // Line buffer clear after reset, high for 2048 cycles
  output logic                   clearing,

  // Line unit pins, unit 4 * buffer + line
  output logic [7:0]             unit_enable,
  output logic [7:0]             unit_write,
  output logic [7:0][10:0]       unit_address,
  output logic [7:0][38:0]       unit_even_data,
  output logic [7:0][38:0]       unit_odd_data
);

  localparam int M = (LANES > 4) ? LANES : 4;

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  // Line buffer clear, one word of every unit per cycle. The SRAMs power up
  // with random words, which a band shown before it is complete would show
  // and count as ECC errors.
  logic [10:0] clear_address;
  logic        clear_last;

  assign clear_last = clear_address == 11'h7ff;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= !clear_last;
      clear_address <= clear_address + 11'd1;
    end
  end

  // Slot counter
  logic [2:0] slot_next;

  assign slot_next = (slot_cycle != 2'd3) ? slot : (slot == 3'(M - 1)) ? 3'd0 : slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clearing) begin
      slot <= '0;
      slot_cycle <= '0;
    end else begin
      slot <= slot_next;
      slot_cycle <= slot_cycle + 2'd1;
    end
  end

  // Rotation one-hot per unit, over M lane places and shifted down at each
  // slot. Each unit keeps its own copy to split the fan-out. It stays 0
  // during the clear, so the pin multiplexers pass blank data and address 0.
  logic [7:0][M-1:0] rotation;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!unit_rst_n) begin
        rotation[u] <= '0;
      end else if (clearing) begin
        rotation[u] <= clear_last ? M'(1) << (u % 4) : '0;
      end else if (slot_cycle == 2'd3) begin
        rotation[u] <= {rotation[u][0], rotation[u][M-1:1]};
      end
    end
  end

  // Epoch gate per lane
  logic [LANES-1:0] lane_writable;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lane_writable <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_writable[i] <= band_writable[lane_tile_buffer[i]]
                            && band_frame[lane_tile_buffer[i]] == lane_tile_frame[i]
                            && band_number[lane_tile_buffer[i]] == lane_tile_band[i];
      end
    end
  end

  // Intact flags, for the completion check at the done pulse. A lane is idle
  // in the cycle of its done pulse, so the flag is still the tile's there.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!unit_rst_n || !lane_busy[i]) begin
        lane_intact[i] <= 1'b1;
      end else if (lane_wr_valid[i] && !lane_writable[i]) begin
        lane_intact[i] <= 1'b0;
      end
    end
  end

  // Write enables, decoded from the lanes' tags
  logic [7:0][LANES-1:0] select;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int i = 0; i < LANES; i++) begin
        select[u][i] = lane_wr_valid[i]
                       && lane_writable[i]
                       && lane_wr_buffer[i] == u[2]
                       && lane_wr_line[i] == u[1:0];
      end
    end
  end

  // Pin multiplexers
  logic [7:0][10:0] write_address;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      unit_write[u] = |select[u] || clearing;
      unit_enable[u] = unit_write[u] || read_enable[u];
      write_address[u] = clear_address;
      unit_even_data[u] = '0;
      unit_odd_data[u] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (rotation[u][i]) begin
          write_address[u] = write_address[u] | lane_wr_address[i];
          unit_even_data[u] = unit_even_data[u] | lane_wr_data[i][38:0];
          unit_odd_data[u] = unit_odd_data[u] | lane_wr_data[i][77:39];
        end
      end
      unit_address[u] = read_enable[u] ? read_address[u] : write_address[u];
    end
  end

  // Rotation and exclusion checks
  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      for (int u = 0; u < 8; u++) begin
        assert ((select[u] & (select[u] - 1'b1)) == '0)
          else $error("more than one lane selects line unit %0d", u);
        assert (!(unit_write[u] && read_enable[u]))
          else $error("read and write meet in line unit %0d", u);
        assert ((select[u] & ~rotation[u][LANES-1:0]) == '0)
          else $error("line unit %0d written out of the rotation", u);
      end
      assert (!(clearing && |lane_wr_valid))
        else $error("lane write during the line buffer clear");
      for (int i = 0; i < LANES; i++) begin
        assert (!lane_wr_valid[i] || 32'(lane_wr_line[i]) == (32'(slot) + i) % M)
          else $error("lane %0d writes out of its rotation", i);
      end
    end
  end

endmodule
