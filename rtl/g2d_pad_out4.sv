module g2d_pad_out4 (
  output wire  pad,
  input  logic c2p
);

  (* keep *)
  sg13g2_IOPadOut4mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
