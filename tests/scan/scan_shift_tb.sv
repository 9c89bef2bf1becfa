// Scan shift through every chain of a scanout assembler netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 64;

  // Clocks
  // The pixel clock runs at another period, so a chain on the wrong clock can't pass.
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  always #5.0 core_clk = ~core_clk;
  always #6.5 pix_clk = ~pix_clk;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        die0_req_valid, die1_req_valid, die2_req_valid, die3_req_valid;
  logic [63:0] die0_req_data, die1_req_data, die2_req_data, die3_req_data;
  logic        die0_req_ready = 1'b1, die1_req_ready = 1'b1, die2_req_ready = 1'b1, die3_req_ready = 1'b1;
  logic        die0_tile_valid = 1'b0, die1_tile_valid = 1'b0, die2_tile_valid = 1'b0, die3_tile_valid = 1'b0;
  logic [255:0] die0_tile_data = '0, die1_tile_data = '0, die2_tile_data = '0, die3_tile_data = '0;
  logic        die0_tile_credit, die1_tile_credit, die2_tile_credit, die3_tile_credit;
  logic [59:0] disp_data;
  logic        disp_valid, disp_first;
  logic        disp_ready = 1'b1;
  logic        disp_vsync = 1'b0;
  logic        disp_vblank = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  scanout_assembler dut (.*);

  // Chains as the netlist gives them
  int unsigned length [CHAINS];
  bit          on_pixel [CHAINS];
  bit          inverted [CHAINS];
  bit          loaded = 1'b0;

  initial begin
    string path;
    int file, chain, clock, bits, invert;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "can't read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, clock, bits, invert) != 4) $fatal(1, "%s ends at line %0d", path, line);
      length[chain] = bits;
      on_pixel[chain] = clock[0];
      inverted[chain] = invert[0];
    end
    $fclose(file);
    loaded = 1'b1;
  end

  // Pattern bit of a chain at a shift step
  function automatic logic pattern(int chain, int unsigned step);
    int unsigned x;
    x = (chain + 1) * 32'h9e37_79b9 ^ step * 32'h85eb_ca6b;
    x ^= x >> 15;
    x *= 32'h2c1b_3c6d;
    x ^= x >> 12;
    x *= 32'h297a_2d39;
    x ^= x >> 15;
    return x[0];
  endfunction

  // Shift
  // After n edges of its clock a chain of length L shows the bit that went in at edge n - L, and
  // nothing known before.
  int unsigned edges [2] = '{0, 0};
  int unsigned right [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned early [CHAINS];
  int          first_wrong [CHAINS];
  bit          finished [2] = '{1'b0, 1'b0};

  always @(posedge core_clk) edges[0]++;
  always @(posedge pix_clk) edges[1]++;

  task automatic step(bit clock);
    bit busy = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned n;
      if (on_pixel[chain] != clock) continue;
      n = edges[clock];
      if (n < length[chain]) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
      end else if (n < length[chain] + CHECKED) begin
        if (scan_out[chain] === (pattern(chain, n - length[chain]) ^ inverted[chain])) begin
          right[chain]++;
        end else begin
          if (wrong[chain] == 0) first_wrong[chain] = n;
          wrong[chain]++;
        end
      end
      scan_in[chain] = pattern(chain, n);
      if (n < length[chain] + CHECKED) busy = 1'b1;
    end
    if (!busy) finished[clock] = 1'b1;
  endtask

  initial begin
    wait (loaded);
    while (!finished[0]) begin
      step(0);
      @(negedge core_clk);
    end
  end

  initial begin
    wait (loaded);
    while (!finished[1]) begin
      step(1);
      @(negedge pix_clk);
    end
  end

  // Results
  initial begin
    int passed;
    int failed;
    bit good;
    passed = 0;
    failed = 0;
    wait (loaded);
    wait (finished[0] && finished[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = wrong[chain] == 0 && early[chain] == 0 && right[chain] == CHECKED;
      $display("%s chain %0d %s length %0d %s, %0d of %0d bits right, %0d known before the length%s",
               good ? "PASS" : "FAIL", chain, on_pixel[chain] ? "pix_clk" : "core_clk", length[chain],
               inverted[chain] ? "inverted" : "true", right[chain], CHECKED, early[chain],
               wrong[chain] ? $sformatf(", first wrong after %0d edges", first_wrong[chain]) : "");
      if (good) passed++;
      else failed++;
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed) $error("%0d scan chains failed the shift", failed);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "scan shift did not finish in 1 ms");
  end

endmodule
