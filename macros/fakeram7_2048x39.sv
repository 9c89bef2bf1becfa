// Behavioural model of the 2048x39 macro, write replaces the word
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // The SRAM powers up with random words, most of which are not code words
  initial begin
    for (int index = 0; index < 2048; index++) begin
      memory[index] = 39'({$urandom, $urandom});
    end
  end

  // Read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
