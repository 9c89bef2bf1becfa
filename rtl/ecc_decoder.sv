// SEC-DED decoder for one 39-bit line-buffer code word, in two pipeline
// stages. The first stage forms the syndrome, and the second flips the pixel
// bit that the syndrome names and classifies the word. A word with an
// uncorrectable syndrome passes with its pixel bits as read.
module ecc_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // Code word in
  input  logic        valid,
  input  logic [38:0] code,

  // Two cycles later, with one-cycle event pulses
  output logic [29:0] pixel,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data bit columns, the weight-3 vectors in ascending order
  localparam logic [6:0] COLUMN [32] = '{
    7'd7,  7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25,
    7'd26, 7'd28, 7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44,
    7'd49, 7'd50, 7'd52, 7'd56, 7'd67, 7'd69, 7'd70, 7'd73,
    7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88, 7'd97, 7'd98
  };

  // Syndrome
  logic [6:0] recomputed;

  always_comb begin
    recomputed = code[38:32];
    for (int index = 0; index < 32; index++) begin
      if (code[index]) begin
        recomputed = recomputed ^ COLUMN[index];
      end
    end
  end

  logic        syndrome_valid;
  logic [6:0]  syndrome;
  logic [29:0] raw_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    syndrome <= recomputed;
    raw_pixel <= code[29:0];
  end

  // Correction and classification
  logic [31:0] data_match;
  logic        check_match;
  logic        clean;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      data_match[index] = syndrome == COLUMN[index];
    end
  end

  assign clean = syndrome == 7'd0;
  assign check_match = !clean && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  always_ff @(posedge clk) begin
    pixel <= raw_pixel ^ data_match[29:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= syndrome_valid && (check_match || (|data_match));
      uncorrectable <= syndrome_valid && !clean && !check_match && !(|data_match);
    end
  end

endmodule
