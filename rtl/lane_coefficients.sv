// Eight coefficients of one group, sign-extended from the group width.
module lane_coefficients (
  input  logic [95:0]      field,
  input  logic [12:1]      size,
  output logic [7:0][11:0] coefficients
);

  // Every legal width is spelled out, and the width comes one-hot, so each
  // output bit is a plain AND-OR of the field. Width 0 has no flag and gives 0.
  always_comb begin
    coefficients = '0;
    for (int bits = 1; bits <= 12; bits++) begin
      for (int index = 0; index < 8; index++) begin
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          if (bit_index < bits) begin
            coefficients[index][bit_index] |= size[bits] & field[index * bits + bit_index];
          end else begin
            coefficients[index][bit_index] |= size[bits] & field[index * bits + bits - 1];
          end
        end
      end
    end
  end

endmodule
