// Tile request generator.
//
// We walk the bands of the displayed frame in order, each while its buffer
// band is writable, and send one request per column to the die that the
// displayed map names for the column's region. A four-stage pipeline finds
// the region and the die, and the whole walk stalls while the chosen die's
// queue is full. A frame start empties the pipeline and begins again at band 0.
module request_gen (
  input  logic             clk,
  input  logic             rst_n,

  // Frame start, in the cycle of the queue flush
  input  logic             frame_start,

  // Buffer band table
  input  logic [1:0]       band_writable,
  input  logic [1:0][7:0]  band_frame,
  input  logic [1:0][9:0]  band_number,

  // Columns of a band, h_words / 4
  input  logic [8:0]       columns,

  // Displayed map and grid
  input  logic [127:0]     map,
  input  logic [62:0]      grid_columns,
  input  logic [69:0]      grid_bands,

  // Die request queues
  output logic [3:0]       request_push,
  output logic [7:0]       request_tag,
  output logic [9:0]       request_band,
  output logic [8:0]       request_column,
  input  logic [3:0]       request_full
);

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  logic stall;

  // Walk
  logic       walking;
  logic [9:0] walk_band;
  logic [8:0] walk_column;
  logic       walk_buffer;
  logic       band_open;
  logic       band_passed;
  logic       issue;
  logic       last_column;

  assign walk_buffer = walk_band[0];
  assign band_open = band_writable[walk_buffer] && band_number[walk_buffer] == walk_band;
  assign band_passed = !band_writable[walk_buffer] && band_number[walk_buffer] == walk_band;
  assign issue = walking && band_open;
  assign last_column = walk_column == columns - 9'd1;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || frame_start) begin
      walking <= 1'b0;
      walk_band <= '0;
      walk_column <= '0;
    end else if (!stall) begin
      if (!walking) begin
        walk_column <= '0;
        if (band_open) begin
          walking <= 1'b1;
        end else if (band_passed) begin
          walk_band <= walk_band + 10'd1;
        end
      end else if (!band_open || last_column) begin
        // A band shown before its walk ended needs no more requests
        walking <= 1'b0;
        walk_band <= walk_band + 10'd1;
      end else begin
        walk_column <= walk_column + 9'd1;
      end
    end
  end

  // Region stage
  // The grid boundaries are compared as the walk position is registered, and the region stage
  // only counts the boundaries passed. The grid changes only at a flip, while the pipeline is
  // empty.
  logic       region_valid;
  logic [7:0] region_tag;
  logic [9:0] region_band;
  logic [8:0] region_column;
  logic [6:0] region_band_passed;
  logic [6:0] region_column_passed;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || frame_start) begin
      region_valid <= 1'b0;
    end else if (!stall) begin
      region_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      region_tag <= band_frame[walk_buffer];
      region_band <= walk_band;
      region_column <= walk_column;
      for (int k = 0; k < 7; k++) begin
        region_band_passed[k] <= walk_band >= grid_bands[10*k +: 10];
        region_column_passed[k] <= walk_column >= grid_columns[9*k +: 9];
      end
    end
  end

  logic [2:0] grid_row;
  logic [2:0] grid_column;

  always_comb begin
    grid_row = '0;
    grid_column = '0;
    for (int k = 0; k < 7; k++) begin
      grid_row = grid_row + 3'(region_band_passed[k]);
      grid_column = grid_column + 3'(region_column_passed[k]);
    end
  end

  // Die stage
  logic       die_valid;
  logic [7:0] die_tag;
  logic [9:0] die_band;
  logic [8:0] die_column;
  logic [5:0] die_region;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || frame_start) begin
      die_valid <= 1'b0;
    end else if (!stall) begin
      die_valid <= region_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      die_tag <= region_tag;
      die_band <= region_band;
      die_column <= region_column;
      die_region <= {grid_row, grid_column};
    end
  end

  // Push stage
  logic       push_valid;
  logic [1:0] push_die;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || frame_start) begin
      push_valid <= 1'b0;
    end else if (!stall) begin
      push_valid <= die_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      request_tag <= die_tag;
      request_band <= die_band;
      request_column <= die_column;
      push_die <= map[2*die_region +: 2];
    end
  end

  // The pushes of the flush cycle are held back, since the queue keeps them
  assign stall = push_valid && request_full[push_die];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      request_push[d] = push_valid && !frame_start && push_die == 2'(d);
    end
  end

endmodule
