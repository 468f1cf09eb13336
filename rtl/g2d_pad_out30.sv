module g2d_pad_out30 (
  output wire  pad,
  input  logic c2p
);

  (* keep *)
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
