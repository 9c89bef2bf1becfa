// Configuration registers, status counters and the status answer.
//
// Port 0's configuration packets write the pending copy of TIMING, which goes
// live at the next frame start, and ECC_INJECT, which acts at once. MAP and
// grid writes are refused, because fence control records each frame's map and
// grid from its fences. A TIMING write is checked over three pipelined cycles
// before it lands.
module config_regs #(
  parameter int LANES = 4,
  parameter int DROP_SOURCES = LANES + 1,
  parameter int ERROR_SOURCES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Register writes and status reads from dispatch, one-cycle pulses
  input  logic                     config_valid,
  input  logic [7:0]               config_address,
  // Bits between the fields of ECC_INJECT are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [98:0]              config_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     status_valid,
  input  logic [7:0]               status_index,

  // Status answer to port 0's holder
  output logic                     answer_set,
  output logic [7:0]               answer_index,
  output logic [31:0]              answer_value,
  input  logic                     answer_busy,

  // Frame events from fence control
  input  logic                     frame_start,
  input  logic                     flip,

  // Live timing
  output logic [10:0]              h_words,
  output logic [9:0]               v_bands,
  output logic [15:0]              line_cycles,
  output logic [7:0]               deadline_line,

  // Error injection
  output logic                     inject_armed,
  output logic [77:0]              inject_mask,
  output logic [10:0]              inject_address,
  output logic [1:0]               inject_line,
  output logic                     inject_buffer,
  input  logic                     inject_hit,

  // Counter events, one bit per source and cycle
  input  logic                     late_band,
  input  logic                     repeated_frame,
  input  logic [DROP_SOURCES-1:0]  dropped_tile,
  input  logic [1:0]               ecc_corrected,
  input  logic [1:0]               ecc_uncorrectable,
  input  logic [ERROR_SOURCES-1:0] protocol_error,

  // Frame state for the state register
  input  logic                     no_frame,
  input  logic [7:0]               displayed_frame,
  input  logic [6:0]               fences_in,
  input  logic [7:0]               pending_frame
);

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  // Two bands of 5-beat tiles from one die, at a lane's worst mean time per
  // tile or half a beat per cycle at the port, plus 2,000 cycles of round trip.
  // One die's port hands out such a tile only every 12 to 15 cycles, so four
  // and five lanes wait for it. A late tile then costs four lanes a slot and
  // five lanes a whole rotation of 20 cycles, hence 64 and 80.
  localparam int TILE_CYCLES = (LANES > 4) ? 80 : (LANES > 3) ? 64 : 56;
  localparam int LANE_FILL = (960 * TILE_CYCLES + LANES - 1) / LANES;
  localparam int FILL_CYCLES = 2000 + ((LANE_FILL > 9600) ? LANE_FILL : 9600);
  localparam int RESET_LINE_CYCLES = 5000;
  localparam int RESET_VBLANK_LINES = 90;
  localparam int RESET_DEADLINE_LINE = RESET_VBLANK_LINES
                                       - (FILL_CYCLES + RESET_LINE_CYCLES - 1) / RESET_LINE_CYCLES;

  localparam logic [7:0] ADDRESS_TIMING = 8'h00;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h04;

  // Write decode
  logic write_timing;
  logic write_inject;
  logic write_unknown;

  assign write_timing = config_valid && config_address == ADDRESS_TIMING;
  assign write_inject = config_valid && config_address == ADDRESS_ECC_INJECT;
  assign write_unknown = config_valid
                         && !write_timing
                         && !write_inject;

  // TIMING check pipeline
  // The margin is taken as the write arrives, the product in 2-bit slices of the margin in the
  // next cycle, and their sum is compared in the third, so the outcome is a flop.
  logic        check_valid_1;
  logic [10:0] check_h_words_1;
  logic [9:0]  check_v_bands_1;
  logic [15:0] check_line_cycles_1;
  logic [7:0]  check_deadline_1;
  logic        check_fields_1;
  logic [7:0]  check_margin_1;

  logic        check_valid_2;
  logic [10:0] check_h_words_2;
  logic [9:0]  check_v_bands_2;
  logic [15:0] check_line_cycles_2;
  logic [7:0]  check_deadline_2;
  logic        check_fields_2;
  logic [3:0][17:0] check_slices_2;

  logic        check_valid_3;
  logic [10:0] check_h_words_3;
  logic [9:0]  check_v_bands_3;
  logic [15:0] check_line_cycles_3;
  logic [7:0]  check_deadline_3;
  logic        check_legal_3;

  logic [10:0] write_h_words;
  logic [9:0]  write_v_bands;
  logic [7:0]  write_vblank;
  logic [7:0]  write_deadline;
  logic [23:0] check_product;
  logic        timing_accept;
  logic        timing_refuse;

  assign write_h_words = config_data[10:0];
  assign write_v_bands = config_data[25:16];
  assign write_vblank = config_data[55:48];
  assign write_deadline = config_data[63:56];

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      check_valid_1 <= 1'b0;
      check_valid_2 <= 1'b0;
      check_valid_3 <= 1'b0;
    end else begin
      check_valid_1 <= write_timing;
      check_valid_2 <= check_valid_1;
      check_valid_3 <= check_valid_2;
    end
  end

  always_comb begin
    check_product = '0;
    for (int k = 0; k < 4; k++) begin
      check_product = check_product + (24'(check_slices_2[k]) << (2 * k));
    end
  end

  always_ff @(posedge clk) begin
    check_h_words_1 <= write_h_words;
    check_v_bands_1 <= write_v_bands;
    check_line_cycles_1 <= config_data[47:32];
    check_deadline_1 <= write_deadline;
    check_fields_1 <= write_h_words[1:0] == 2'd0
                      && write_h_words >= 11'd4
                      && write_h_words <= 11'd1920
                      && write_v_bands >= 10'd2
                      && write_v_bands <= 10'd540
                      && write_deadline < write_vblank;
    check_margin_1 <= write_vblank - write_deadline;

    check_h_words_2 <= check_h_words_1;
    check_v_bands_2 <= check_v_bands_1;
    check_line_cycles_2 <= check_line_cycles_1;
    check_deadline_2 <= check_deadline_1;
    check_fields_2 <= check_fields_1;
    for (int k = 0; k < 4; k++) begin
      check_slices_2[k] <= 18'(check_margin_1[2*k +: 2]) * 18'(check_line_cycles_1);
    end

    check_h_words_3 <= check_h_words_2;
    check_v_bands_3 <= check_v_bands_2;
    check_line_cycles_3 <= check_line_cycles_2;
    check_deadline_3 <= check_deadline_2;
    check_legal_3 <= check_fields_2 && check_product >= 24'(FILL_CYCLES);
  end

  assign timing_accept = check_valid_3 && check_legal_3;
  assign timing_refuse = check_valid_3 && !check_legal_3;

  // Pending and live TIMING
  logic [10:0] pending_h_words;
  logic [9:0]  pending_v_bands;
  logic [15:0] pending_line_cycles;
  logic [7:0]  pending_deadline_line;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pending_h_words <= 11'd1920;
      pending_v_bands <= 10'd540;
      pending_line_cycles <= 16'(RESET_LINE_CYCLES);
      pending_deadline_line <= 8'(RESET_DEADLINE_LINE);
      h_words <= 11'd1920;
      v_bands <= 10'd540;
      line_cycles <= 16'(RESET_LINE_CYCLES);
      deadline_line <= 8'(RESET_DEADLINE_LINE);
    end else begin
      if (timing_accept) begin
        pending_h_words <= check_h_words_3;
        pending_v_bands <= check_v_bands_3;
        pending_line_cycles <= check_line_cycles_3;
        pending_deadline_line <= check_deadline_3;
      end
      if (frame_start) begin
        h_words <= pending_h_words;
        v_bands <= pending_v_bands;
        line_cycles <= pending_line_cycles;
        deadline_line <= pending_deadline_line;
      end
    end
  end

  // Error injection
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      inject_armed <= 1'b0;
    end else if (write_inject) begin
      inject_armed <= |config_data[77:0];
    end else if (inject_hit) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_inject) begin
      inject_mask <= config_data[77:0];
      inject_address <= config_data[90:80];
      inject_line <= config_data[97:96];
      inject_buffer <= config_data[98];
    end
  end

  // Status answer
  logic        status_extra;
  logic [31:0] status_value;
  logic [15:0] counter [8];

  // The holder shows busy a cycle after the set, so the set counts as busy
  assign status_extra = status_valid && (answer_busy || answer_set);

  always_comb begin
    status_value = '0;
    if (status_index < 8'd8) begin
      status_value = 32'(counter[status_index[2:0]]);
    end else if (status_index == 8'd8) begin
      status_value = {pending_frame, 1'b0, fences_in, displayed_frame, 7'd0, no_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      answer_set <= 1'b0;
    end else begin
      answer_set <= status_valid && !status_extra;
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid) begin
      answer_index <= status_index;
      answer_value <= status_value;
    end
  end

  // Counter events, registered before the count
  logic [7:0][3:0] increment;
  logic            event_late;
  logic            event_repeat;
  logic [DROP_SOURCES-1:0] event_dropped;
  logic [1:0]      event_corrected;
  logic [1:0]      event_uncorrectable;
  logic [1:0]      event_refused;
  logic [ERROR_SOURCES:0] event_error;
  logic            event_flip;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      event_late <= 1'b0;
      event_repeat <= 1'b0;
      event_dropped <= '0;
      event_corrected <= '0;
      event_uncorrectable <= '0;
      event_refused <= '0;
      event_error <= '0;
      event_flip <= 1'b0;
    end else begin
      event_late <= late_band;
      event_repeat <= repeated_frame;
      event_dropped <= dropped_tile;
      event_corrected <= ecc_corrected;
      event_uncorrectable <= ecc_uncorrectable;
      event_refused <= {write_unknown, timing_refuse};
      event_error <= {status_extra, protocol_error};
      event_flip <= flip;
    end
  end

  always_comb begin
    increment[0] = 4'(event_late);
    increment[1] = 4'(event_repeat);
    increment[2] = '0;
    for (int i = 0; i < DROP_SOURCES; i++) begin
      increment[2] = increment[2] + 4'(event_dropped[i]);
    end
    increment[3] = 4'(event_corrected[0]) + 4'(event_corrected[1]);
    increment[4] = 4'(event_uncorrectable[0]) + 4'(event_uncorrectable[1]);
    increment[5] = 4'(event_refused[0]) + 4'(event_refused[1]);
    increment[6] = '0;
    for (int i = 0; i <= ERROR_SOURCES; i++) begin
      increment[6] = increment[6] + 4'(event_error[i]);
    end
    increment[7] = 4'(event_flip);
  end

  // Saturating counters
  for (genvar n = 0; n < 8; n++) begin : g_counter
    logic [16:0] sum;

    assign sum = 17'(counter[n]) + 17'(increment[n]);

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        counter[n] <= '0;
      end else if (sum[16]) begin
        counter[n] <= 16'hffff;
      end else begin
        counter[n] <= sum[15:0];
      end
    end
  end

endmodule
