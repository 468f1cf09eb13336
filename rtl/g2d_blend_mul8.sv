module g2d_blend_mul8 (
  input  logic [7:0] value,
  input  logic [7:0] factor,
  output logic [7:0] product
);

  // value * (factor + 1) fits in 16 bits
  logic [15:0] full_product;

  assign full_product = value * factor + {8'd0, value};
  assign product = full_product[15:8];

endmodule
