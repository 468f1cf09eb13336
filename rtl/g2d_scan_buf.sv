module g2d_scan_buf (
  input  logic signal_in,
  output logic signal_out
);

  (* keep *)
  sg13g2_buf_8 u_cell (
    .A (signal_in),
    .X (signal_out)
  );

endmodule
