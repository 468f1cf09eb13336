module g2d_tex_crossbar (
  input  logic [127:0] bank_data,
  input  logic [7:0]   select,
  input  logic         fetch,
  input  logic         zero,
  input  logic         key_enable,
  input  logic         alpha_only,
  input  logic [31:0]  const_color,
  input  logic [23:0]  color_key,
  output logic [127:0] texels
);

  logic [31:0] chosen [4];
  logic [31:0] merged [4];
  logic        keyed [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // parity crossbar
      chosen[i] = bank_data[32 * select[2 * i +: 2] +: 32];

      // alpha-only texels take their color from the primitive
      merged[i] = alpha_only ? {chosen[i][31:24], const_color[23:0]} : chosen[i];

      // color key
      keyed[i] = key_enable && merged[i][23:0] == color_key;

      if (fetch) begin
        texels[32 * i +: 32] = keyed[i] ? 32'h0 : merged[i];
      end else if (zero) begin
        texels[32 * i +: 32] = 32'h0;
      end else begin
        texels[32 * i +: 32] = const_color;
      end
    end
  end

endmodule
