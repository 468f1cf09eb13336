module g2d_lerp (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic [7:0] f,
  output logic [7:0] y
);

  logic [8:0]  weight_a;
  logic [16:0] sum;

  assign weight_a = 9'd256 - {1'b0, f};
  assign sum = a * weight_a + b * f + 17'd128;
  assign y = sum[15:8];

endmodule
