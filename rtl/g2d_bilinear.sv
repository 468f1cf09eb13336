module g2d_bilinear (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_horizontal,
  input  logic         load_vertical,
  input  logic [127:0] texels,
  input  logic [7:0]   fraction_u,
  input  logic [7:0]   fraction_v,
  output logic [31:0]  texel
);

  logic [31:0] top_row;
  logic [31:0] bottom_row;
  logic [31:0] top_blend;
  logic [31:0] bottom_blend;
  logic [31:0] vertical_blend;
  logic [7:0]  held_fraction_v;

  // horizontal pass, texels ordered t00, t10, t01, t11
  for (genvar c = 0; c < 4; c++) begin : g_channel
    g2d_lerp u_top (
      .a(texels[8 * c +: 8]),
      .b(texels[32 + 8 * c +: 8]),
      .f(fraction_u),
      .y(top_blend[8 * c +: 8])
    );

    g2d_lerp u_bottom (
      .a(texels[64 + 8 * c +: 8]),
      .b(texels[96 + 8 * c +: 8]),
      .f(fraction_u),
      .y(bottom_blend[8 * c +: 8])
    );

    g2d_lerp u_vertical (
      .a(top_row[8 * c +: 8]),
      .b(bottom_row[8 * c +: 8]),
      .f(held_fraction_v),
      .y(vertical_blend[8 * c +: 8])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_row <= '0;
      bottom_row <= '0;
      held_fraction_v <= '0;
    end else if (load_horizontal) begin
      top_row <= top_blend;
      bottom_row <= bottom_blend;
      held_fraction_v <= fraction_v;
    end
  end

  // vertical pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      texel <= '0;
    end else if (load_vertical) begin
      texel <= vertical_blend;
    end
  end

endmodule
