module g2d_pad_out16 (
  output wire  pad,
  input  logic c2p
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
