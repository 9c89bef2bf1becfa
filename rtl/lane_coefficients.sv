// Eight coefficients of one group, sign-extended from the group width.
module lane_coefficients (
  input  logic [95:0]      field,
  input  logic [3:0]       width,
  output logic [7:0][11:0] coefficients
);

  // Every legal width is spelled out, so each output bit is a plain mux
  always_comb begin
    coefficients = '0;
    for (int size = 1; size <= 12; size++) begin
      if (int'(width) == size) begin
        for (int index = 0; index < 8; index++) begin
          for (int bit_index = 0; bit_index < 12; bit_index++) begin
            if (bit_index < size) begin
              coefficients[index][bit_index] = field[index * size + bit_index];
            end else begin
              coefficients[index][bit_index] = field[index * size + size - 1];
            end
          end
        end
      end
    end
  end

endmodule
