// (39,32) SEC-DED encoder of the line buffer code.
module ecc_encoder (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Data bit i sits in the check bits of the i-th weight-3 vector
  function automatic logic [6:0][31:0] check_masks();
    logic [6:0][31:0] masks;
    int column;
    masks = '0;
    column = 0;
    for (int vector = 0; vector < 128; vector++) begin
      if ($countones(7'(vector)) == 3 && column < 32) begin
        for (int check = 0; check < 7; check++) begin
          masks[check][column] = vector[check];
        end
        column++;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][31:0] CHECK_MASKS = check_masks();

  always_comb begin
    code[31:0] = data;
    for (int check = 0; check < 7; check++) begin
      code[32 + check] = ^(data & CHECK_MASKS[check]);
    end
  end

endmodule
