module g2d_pad_tri16 (
  output wire  pad,
  input  logic c2p,
  input  logic c2p_en
);

  (* keep *)
  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (c2p),
    .c2p_en (c2p_en)
  );

endmodule
