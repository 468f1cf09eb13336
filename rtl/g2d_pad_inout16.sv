module g2d_pad_inout16 (
  inout  wire  pad,
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c
);

  (* keep *)
  sg13g2_IOPadInOut16mA u_cell (
    .pad    (pad),
    .c2p    (c2p),
    .c2p_en (c2p_en),
    .p2c    (p2c)
  );

endmodule
