module g2d_bilinear (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  logic        horizontal_clock;
  logic        vertical_clock;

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

  g2d_clock_gate u_horizontal_gate (
    .clk(clk),
    .enable(load_horizontal),
    .test_enable(scan_en),
    .gclk(horizontal_clock)
  );

  g2d_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(load_vertical),
    .test_enable(scan_en),
    .gclk(vertical_clock)
  );

  always_ff @(posedge horizontal_clock or negedge rst_n) begin
    if (!rst_n) begin
      top_row <= '0;
      bottom_row <= '0;
      held_fraction_v <= '0;
    end else begin
      top_row <= top_blend;
      bottom_row <= bottom_blend;
      held_fraction_v <= fraction_v;
    end
  end

  // vertical pass
  always_ff @(posedge vertical_clock or negedge rst_n) begin
    if (!rst_n) begin
      texel <= '0;
    end else begin
      texel <= vertical_blend;
    end
  end

endmodule
