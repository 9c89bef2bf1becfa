// Control outputs of the scanout assembler after each reset, in four states from an unknown start
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int HELD = 24;
  localparam int WATCHED = 400;

  // Clocks
  // The specification's periods, rounded to the picosecond
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  always #0.370 core_clk = ~core_clk;
  always #0.842 pix_clk = ~pix_clk;

  // Ports, idle
  logic         core_rst_n = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         die0_req_valid, die1_req_valid, die2_req_valid, die3_req_valid;
  logic [63:0]  die0_req_data, die1_req_data, die2_req_data, die3_req_data;
  logic         die0_req_ready = 1'b1, die1_req_ready = 1'b1, die2_req_ready = 1'b1, die3_req_ready = 1'b1;
  logic         die0_tile_valid = 1'b0, die1_tile_valid = 1'b0, die2_tile_valid = 1'b0, die3_tile_valid = 1'b0;
  logic [255:0] die0_tile_data = '0, die1_tile_data = '0, die2_tile_data = '0, die3_tile_data = '0;
  logic         die0_tile_credit, die1_tile_credit, die2_tile_credit, die3_tile_credit;
  logic [59:0]  disp_data;
  logic         disp_valid, disp_first;
  logic         disp_ready = 1'b1;
  logic         disp_vsync = 1'b0;
  logic         disp_vblank = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  scanout_assembler dut (.*);

  // Display timing
  // A short blanking interval every 300 pixel cycles, with vsync at its start, lets the display
  // side leave its wait after each reset.
  initial begin
    forever begin
      repeat (280) @(posedge pix_clk);
      disp_vsync <= 1'b1;
      disp_vblank <= 1'b1;
      @(posedge pix_clk);
      disp_vsync <= 1'b0;
      repeat (19) @(posedge pix_clk);
      disp_vblank <= 1'b0;
    end
  end

  // Checks
  localparam int CONTROLS = 10;
  localparam int DATA = 5;
  string control_name [CONTROLS] = '{"die0_req_valid", "die1_req_valid", "die2_req_valid", "die3_req_valid",
                                     "die0_tile_credit", "die1_tile_credit", "die2_tile_credit", "die3_tile_credit",
                                     "disp_valid", "disp_first"};
  string data_name [DATA] = '{"die0_req_data", "die1_req_data", "die2_req_data", "die3_req_data", "disp_data"};
  logic [CONTROLS-1:0] controls;
  assign controls = {disp_first, disp_valid, die3_tile_credit, die2_tile_credit, die1_tile_credit, die0_tile_credit,
                     die3_req_valid, die2_req_valid, die1_req_valid, die0_req_valid};

  bit watching = 1'b0;
  string phase = "start";
  int unsigned samples = 0;
  int unsigned unknown_control [CONTROLS];
  int unsigned high_control [CONTROLS];
  int unsigned unknown_data [DATA];
  int unsigned unknown_valid_data [DATA];
  int unsigned errors = 0;

  function automatic bit data_unknown(int index);
    case (index)
      0: return $isunknown(die0_req_data);
      1: return $isunknown(die1_req_data);
      2: return $isunknown(die2_req_data);
      3: return $isunknown(die3_req_data);
      default: return $isunknown(disp_data);
    endcase
  endfunction

  task automatic sample();
    if (!watching) return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] === 1'b1) high_control[index]++;
      if ($isunknown(controls[index])) begin
        if (unknown_control[index] == 0) begin
          $display("FAIL %s is %b at %0t ps, %s", control_name[index], controls[index], $time, phase);
        end
        unknown_control[index]++;
        errors++;
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown(index)) begin
        unknown_data[index]++;
        if (controls[index == 4 ? 8 : index] === 1'b1) unknown_valid_data[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge pix_clk) sample();

  // Resets
  // Each phase asserts a reset for HELD cycles of its clock, releases it, and watches for WATCHED
  // cycles. Checking starts at the first release and never stops, so an assertion of either
  // reset must not make a control output unknown either.
  initial begin
    phase = "both resets held";
    repeat (HELD) @(posedge pix_clk);

    phase = "after the core reset's release";
    @(negedge core_clk) core_rst_n = 1'b1;
    watching = 1'b1;
    repeat (WATCHED) @(posedge core_clk);

    phase = "after the pixel reset's release";
    @(negedge pix_clk) pix_rst_n = 1'b1;
    repeat (WATCHED) @(posedge pix_clk);

    phase = "during a core reset alone";
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (HELD) @(posedge core_clk);
    phase = "after a core reset alone";
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (WATCHED) @(posedge core_clk);

    phase = "during a pixel reset alone";
    @(negedge pix_clk) pix_rst_n = 1'b0;
    repeat (HELD) @(posedge pix_clk);
    phase = "after a pixel reset alone";
    @(negedge pix_clk) pix_rst_n = 1'b1;
    repeat (WATCHED) @(posedge pix_clk);

    // Results
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s %-17s unknown in %0d of %0d samples, high in %0d", unknown_control[index] ? "FAIL" : "PASS",
               control_name[index], unknown_control[index], samples, high_control[index]);
    end
    for (int index = 0; index < DATA; index++) begin
      $display("data %-14s unknown in %0d of %0d samples, %0d of them with valid high, %s at the end",
               data_name[index], unknown_data[index], samples, unknown_valid_data[index],
               data_unknown(index) ? "unknown" : "known");
    end
    $display("reset check: %0d passed, %0d failed", CONTROLS - count_failed(), count_failed());
    if (errors) $error("control outputs were unknown after reset");
    $finish;
  end

  function automatic int count_failed();
    int failed = 0;
    foreach (unknown_control[index]) if (unknown_control[index]) failed++;
    return failed;
  endfunction

  initial begin
    #100us;
    $fatal(1, "reset check did not finish in 100 us");
  end

endmodule
