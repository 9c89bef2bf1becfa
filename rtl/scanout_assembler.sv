// Scanout assembler top level
module scanout_assembler #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         pix_clk,
  input  logic         core_rst_n,
  input  logic         pix_rst_n,

  // Die 0
  output logic         die0_req_valid,
  output logic [63:0]  die0_req_data,
  input  logic         die0_req_ready,
  input  logic         die0_tile_valid,
  input  logic [255:0] die0_tile_data,
  output logic         die0_tile_credit,

  // Die 1
  output logic         die1_req_valid,
  output logic [63:0]  die1_req_data,
  input  logic         die1_req_ready,
  input  logic         die1_tile_valid,
  input  logic [255:0] die1_tile_data,
  output logic         die1_tile_credit,

  // Die 2
  output logic         die2_req_valid,
  output logic [63:0]  die2_req_data,
  input  logic         die2_req_ready,
  input  logic         die2_tile_valid,
  input  logic [255:0] die2_tile_data,
  output logic         die2_tile_credit,

  // Die 3
  output logic         die3_req_valid,
  output logic [63:0]  die3_req_data,
  input  logic         die3_req_ready,
  input  logic         die3_tile_valid,
  input  logic [255:0] die3_tile_data,
  output logic         die3_tile_credit,

  // Display pipe
  output logic [59:0]  disp_data,
  output logic         disp_valid,
  output logic         disp_first,
  input  logic         disp_ready,
  input  logic         disp_vsync,
  input  logic         disp_vblank,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets. The core reset also clears the pixel FIFO's read side at once,
  // through a reset synchronizer of the pixel clock, and the pixel reset reaches
  // the core clock as a level through a two-flop synchronizer in the FIFO. The
  // core reset reaches the units only through their own reset stages
  // (u_reset_stage in each unit), which keeps this synchronizer's load small and
  // lets it stand at the reset pin.
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  logic pix_reset_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .rst_n_out (pix_reset_n)
  );

  // Die pins as arrays
  logic [3:0]        req_valid;
  logic [3:0][63:0]  req_data;
  logic [3:0]        req_ready;
  logic [3:0]        tile_valid;
  logic [3:0][255:0] tile_data;
  logic [3:0]        tile_credit;

  assign die0_req_valid = req_valid[0];
  assign die1_req_valid = req_valid[1];
  assign die2_req_valid = req_valid[2];
  assign die3_req_valid = req_valid[3];
  assign die0_req_data = req_data[0];
  assign die1_req_data = req_data[1];
  assign die2_req_data = req_data[2];
  assign die3_req_data = req_data[3];
  assign die0_tile_credit = tile_credit[0];
  assign die1_tile_credit = tile_credit[1];
  assign die2_tile_credit = tile_credit[2];
  assign die3_tile_credit = tile_credit[3];
  assign req_ready = {die3_req_ready, die2_req_ready, die1_req_ready, die0_req_ready};
  assign tile_valid = {die3_tile_valid, die2_tile_valid, die1_tile_valid, die0_tile_valid};
  assign tile_data = {die3_tile_data, die2_tile_data, die1_tile_data, die0_tile_data};

  // Control nets
  logic [3:0]        request_push;
  logic [7:0]        request_tag;
  logic [9:0]        request_band;
  logic [8:0]        request_column;
  logic [3:0]        request_full;
  logic              queue_flush;
  logic              release_set;
  logic [7:0]        release_tag;
  logic [3:0]        release_open;

  logic              answer_set;
  logic [7:0]        answer_index;
  logic [31:0]       answer_value;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]        status_busy;
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]        beat_valid;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_ready;
  logic [3:0]        beat_dropped;

  logic              config_valid;
  logic [7:0]        config_address;
  logic [98:0]       config_data;
  logic              status_valid;
  logic [7:0]        status_index;

  logic              fence_valid;
  logic [7:0]        fence_frame;
  logic [5:0]        fence_region;
  logic [1:0]        fence_port;
  logic [62:0]       fence_columns;
  logic [69:0]       fence_bands;

  logic [1:0]        band_writable;
  logic [1:0][7:0]   band_frame;
  logic [1:0][9:0]   band_number;
  logic [1:0][479:0] band_complete;

  logic              frame_start;
  logic              flip;
  logic              late_band;
  logic              repeated_frame;
  logic [3:0]        dispatch_dropped;
  logic [3:0]        dispatch_error;
  logic [LANES-1:0]  lane_dropped;
  logic              no_frame;
  logic [7:0]        displayed_frame;
  logic [6:0]        fences_in;
  logic [7:0]        pending_frame;

  logic [10:0]       h_words;
  logic [8:0]        columns;
  logic [9:0]        v_bands;
  logic [15:0]       line_cycles;
  logic [7:0]        deadline_line;
  logic [127:0]      map;
  logic [62:0]       grid_columns;
  logic [69:0]       grid_bands;

  logic              inject_armed;
  logic [77:0]       inject_mask;
  logic [10:0]       inject_address;
  logic [1:0]        inject_line;
  logic              inject_buffer;

  logic              walk_start;
  logic              walk_blank;
  logic              band_go;
  logic              walk_abort;
  logic              walk_active;
  logic              band_done;
  logic              walk_done;

  logic              core_vblank;
  logic              pixel_in_reset;
  logic [1:0]        ecc_corrected;
  logic [1:0]        ecc_uncorrectable;

  // Lane nets
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0][255:0] lane_data;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_buffer;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0]        lane_inject_hit;
  logic [LANES-1:0]        lane_intact;
  logic [LANES-1:0]        lane_wr_valid;
  logic [LANES-1:0]        lane_wr_buffer;
  logic [LANES-1:0][1:0]   lane_wr_line;
  logic [LANES-1:0][10:0]  lane_wr_address;
  logic [LANES-1:0][77:0]  lane_wr_data;
  logic [LANES-1:0][7:0]   lane_tile_frame;
  logic [LANES-1:0][9:0]   lane_tile_band;
  logic [LANES-1:0][8:0]   lane_tile_column;
  logic [LANES-1:0]        lane_tile_buffer;
  logic [2:0]              slot;
  logic [1:0]              slot_cycle;

  // Die ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    die_port #(
      .STATUS_PORT (p == 0)
    ) u_die_port (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .request_push   (request_push[p]),
      .request_tag    (request_tag),
      .request_band   (request_band),
      .request_column (request_column),
      .request_full   (request_full[p]),
      .queue_flush    (queue_flush),
      .release_set    (release_set),
      .release_tag    (release_tag),
      .release_open   (release_open[p]),
      .status_set     (p == 0 ? answer_set : 1'b0),
      .status_index   (answer_index),
      .status_value   (answer_value),
      .status_busy    (status_busy[p]),
      .req_valid      (req_valid[p]),
      .req_data       (req_data[p]),
      .req_ready      (req_ready[p]),
      .tile_valid     (tile_valid[p]),
      .tile_data      (tile_data[p]),
      .tile_credit    (tile_credit[p]),
      .beat_valid     (beat_valid[p]),
      .beat_data      (beat_data[p]),
      .beat_ready     (beat_ready[p]),
      .beat_dropped   (beat_dropped[p])
    );
  end

  // Tile requests
  assign columns = h_words[10:2];

  request_gen u_request_gen (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .frame_start    (frame_start),
    .band_writable  (band_writable),
    .band_frame     (band_frame),
    .band_number    (band_number),
    .columns        (columns),
    .map            (map),
    .grid_columns   (grid_columns),
    .grid_bands     (grid_bands),
    .request_push   (request_push),
    .request_tag    (request_tag),
    .request_band   (request_band),
    .request_column (request_column),
    .request_full   (request_full)
  );

  // Packet dispatch
  tile_dispatch #(
    .LANES (LANES)
  ) u_tile_dispatch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_first     (lane_first),
    .lane_buffer    (lane_buffer),
    .lane_busy      (lane_busy),
    .band_writable  (band_writable),
    .band_frame     (band_frame),
    .band_number    (band_number),
    .band_complete  (band_complete),
    .columns        (columns),
    .fence_valid    (fence_valid),
    .fence_frame    (fence_frame),
    .fence_region   (fence_region),
    .fence_port     (fence_port),
    .fence_columns  (fence_columns),
    .fence_bands    (fence_bands),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .status_valid   (status_valid),
    .status_index   (status_index),
    .dropped_tile   (dispatch_dropped),
    .protocol_error (dispatch_error)
  );

  // Decoder lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    decoder_lane #(
      .LANE  (i),
      .LANES (LANES)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .in_valid       (lane_valid[i]),
      .in_ready       (lane_ready[i]),
      .in_data        (lane_data[i]),
      .in_first       (lane_first[i]),
      .in_buffer      (lane_buffer[i]),
      .slot           (slot),
      .slot_cycle     (slot_cycle),
      .inject_armed   (inject_armed),
      .inject_mask    (inject_mask),
      .inject_address (inject_address),
      .inject_line    (inject_line),
      .inject_buffer  (inject_buffer),
      .inject_hit     (lane_inject_hit[i]),
      .wr_valid       (lane_wr_valid[i]),
      .wr_buffer      (lane_wr_buffer[i]),
      .wr_line        (lane_wr_line[i]),
      .wr_address     (lane_wr_address[i]),
      .wr_data        (lane_wr_data[i]),
      .tile_frame     (lane_tile_frame[i]),
      .tile_band      (lane_tile_band[i]),
      .tile_column    (lane_tile_column[i]),
      .tile_buffer    (lane_tile_buffer[i]),
      .busy           (lane_busy[i]),
      .done           (lane_done[i])
    );
  end

  // Line buffers
  logic [7:0]       unit_enable;
  logic [7:0]       unit_write;
  logic [7:0][10:0] unit_address;
  logic [7:0][38:0] unit_even_data;
  logic [7:0][38:0] unit_odd_data;
  logic [7:0]       read_enable;
  logic [7:0][10:0] read_address;
  logic [7:0][77:0] read_data;
  logic             clearing;

  write_xbar #(
    .LANES (LANES)
  ) u_write_xbar (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .slot             (slot),
    .slot_cycle       (slot_cycle),
    .lane_wr_valid    (lane_wr_valid),
    .lane_wr_buffer   (lane_wr_buffer),
    .lane_wr_line     (lane_wr_line),
    .lane_wr_address  (lane_wr_address),
    .lane_wr_data     (lane_wr_data),
    .lane_tile_frame  (lane_tile_frame),
    .lane_tile_band   (lane_tile_band),
    .lane_tile_buffer (lane_tile_buffer),
    .lane_busy        (lane_busy),
    .lane_intact      (lane_intact),
    .band_writable    (band_writable),
    .band_frame       (band_frame),
    .band_number      (band_number),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .clearing         (clearing),
    .unit_enable      (unit_enable),
    .unit_write       (unit_write),
    .unit_address     (unit_address),
    .unit_even_data   (unit_even_data),
    .unit_odd_data    (unit_odd_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_band
    for (genvar l = 0; l < 4; l++) begin : g_line
      line_buffer_ram u_even (
        .clk          (core_clk),
        .chip_enable  (unit_enable[4*b+l]),
        .write_enable (unit_write[4*b+l]),
        .address      (unit_address[4*b+l]),
        .write_data   (unit_even_data[4*b+l]),
        .read_data    (read_data[4*b+l][38:0])
      );

      line_buffer_ram u_odd (
        .clk          (core_clk),
        .chip_enable  (unit_enable[4*b+l]),
        .write_enable (unit_write[4*b+l]),
        .address      (unit_address[4*b+l]),
        .write_data   (unit_odd_data[4*b+l]),
        .read_data    (read_data[4*b+l][77:39])
      );
    end
  end

  // Bands, fences and frames
  fence_ctrl #(
    .LANES (LANES)
  ) u_fence_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fence_valid      (fence_valid),
    .fence_frame      (fence_frame),
    .fence_region     (fence_region),
    .fence_port       (fence_port),
    .fence_columns    (fence_columns),
    .fence_bands      (fence_bands),
    .lane_done        (lane_done),
    .lane_intact      (lane_intact),
    .lane_tile_frame  (lane_tile_frame),
    .lane_tile_band   (lane_tile_band),
    .lane_tile_column (lane_tile_column),
    .lane_tile_buffer (lane_tile_buffer),
    .band_writable    (band_writable),
    .band_frame       (band_frame),
    .band_number      (band_number),
    .band_complete    (band_complete),
    .map              (map),
    .grid_columns     (grid_columns),
    .grid_bands       (grid_bands),
    .columns          (columns),
    .v_bands          (v_bands),
    .line_cycles      (line_cycles),
    .deadline_line    (deadline_line),
    .vblank           (core_vblank),
    .pixel_in_reset   (pixel_in_reset),
    .release_open     (release_open),
    .clearing         (clearing),
    .frame_start      (frame_start),
    .flip             (flip),
    .queue_flush      (queue_flush),
    .release_set      (release_set),
    .release_tag      (release_tag),
    .walk_start       (walk_start),
    .walk_blank       (walk_blank),
    .band_go          (band_go),
    .walk_abort       (walk_abort),
    .walk_active      (walk_active),
    .band_done        (band_done),
    .walk_done        (walk_done),
    .late_band        (late_band),
    .repeated_frame   (repeated_frame),
    .lane_dropped     (lane_dropped),
    .no_frame         (no_frame),
    .displayed_frame  (displayed_frame),
    .fences_in        (fences_in),
    .pending_frame    (pending_frame)
  );

  // Registers and counters
  config_regs #(
    .LANES         (LANES),
    .DROP_SOURCES  (LANES + 4),
    .ERROR_SOURCES (8)
  ) u_config_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .config_valid      (config_valid),
    .config_address    (config_address),
    .config_data       (config_data),
    .status_valid      (status_valid),
    .status_index      (status_index),
    .answer_set        (answer_set),
    .answer_index      (answer_index),
    .answer_value      (answer_value),
    .answer_busy       (status_busy[0]),
    .frame_start       (frame_start),
    .flip              (flip),
    .h_words           (h_words),
    .v_bands           (v_bands),
    .line_cycles       (line_cycles),
    .deadline_line     (deadline_line),
    .inject_armed      (inject_armed),
    .inject_mask       (inject_mask),
    .inject_address    (inject_address),
    .inject_line       (inject_line),
    .inject_buffer     (inject_buffer),
    .inject_hit        (|lane_inject_hit),
    .late_band         (late_band),
    .repeated_frame    (repeated_frame),
    .dropped_tile      ({lane_dropped, dispatch_dropped}),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .protocol_error    ({beat_dropped, dispatch_error}),
    .no_frame          (no_frame),
    .displayed_frame   (displayed_frame),
    .fences_in         (fences_in),
    .pending_frame     (pending_frame)
  );

  // Scanout and pixel FIFO
  logic [4:0]  fifo_level;
  logic        fifo_write;
  logic [60:0] fifo_write_data;
  logic        fifo_pop;
  logic        fifo_valid;
  logic        fifo_head;
  logic [60:0] fifo_read_data;
  logic        core_in_reset;

  scanout u_scanout (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .walk_start        (walk_start),
    .walk_blank        (walk_blank),
    .band_go           (band_go),
    .walk_abort        (walk_abort),
    .walk_active       (walk_active),
    .band_done         (band_done),
    .walk_done         (walk_done),
    .h_words           (h_words),
    .v_bands           (v_bands),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .fifo_level        (fifo_level),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_write_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  pixel_fifo u_pixel_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_reset_n),
    .write_valid      (fifo_write),
    .write_data       (fifo_write_data),
    .write_level      (fifo_level),
    .read_reset_seen  (pixel_in_reset),
    .read_clk         (pix_clk),
    .read_rst_n       (pix_reset_n),
    .read_pop         (fifo_pop),
    .read_valid       (fifo_valid),
    .read_head        (fifo_head),
    .read_data        (fifo_read_data),
    .write_reset_seen (core_in_reset)
  );

  // Display side
  display_port u_display_port (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .fifo_valid   (fifo_valid),
    .fifo_head    (fifo_head),
    .fifo_data    (fifo_read_data),
    .fifo_restart (core_in_reset),
    .fifo_pop     (fifo_pop),
    .disp_data    (disp_data),
    .disp_valid   (disp_valid),
    .disp_first   (disp_first),
    .disp_ready   (disp_ready),
    .disp_vsync   (disp_vsync),
    .disp_vblank  (disp_vblank),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .core_vblank  (core_vblank)
  );

endmodule
