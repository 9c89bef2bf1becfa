// Reset stage of one unit, asserted with its input and released a cycle later
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_out <= 1'b0;
    end else begin
      rst_n_out <= 1'b1;
    end
  end

endmodule
