// Both inverse 5/3 lifting outputs from a sample and its two neighbours. The
// store takes the one that its step needs, so no select sits behind the adders.
module lane_lift (
  input  logic [11:0] left,
  input  logic [11:0] center,
  input  logic [11:0] right,
  output logic [11:0] even_result,
  output logic [11:0] odd_result
);

  // Even output, s - floor((l + r + 2) / 4), rewritten as floor((4s - l - r + 1) / 4)
  logic [13:0] even_sum;

  assign even_sum = {center, 2'b00}
                    - {{2{left[11]}}, left}
                    - {{2{right[11]}}, right}
                    + 14'd1;

  // Odd output, d + floor((l + r) / 2), rewritten as floor((2d + l + r) / 2)
  logic [12:0] odd_sum;

  assign odd_sum = {center, 1'b0}
                   + {left[11], left}
                   + {right[11], right};

  assign even_result = even_sum[13:2];
  assign odd_result = odd_sum[12:1];

  // The low bits only carry into the result
  logic unused_low_bits;

  assign unused_low_bits = ^{even_sum[1:0], odd_sum[0]};

endmodule
