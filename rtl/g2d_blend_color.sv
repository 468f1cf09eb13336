module g2d_blend_color (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] destination_word,
  input  logic        destination_high,
  input  logic        format_argb,
  input  logic [7:0]  source_alpha,
  input  logic [23:0] source_color,
  input  logic [11:0] factor_codes,
  input  logic [7:0]  constant_alpha,
  output logic [31:0] write_data
);

  logic [15:0] destination_565;
  logic [7:0]  destination_alpha;
  logic [7:0]  destination_red;
  logic [7:0]  destination_green;
  logic [7:0]  destination_blue;

  logic [31:0] m4_source;
  logic [31:0] m4_destination;
  logic [7:0]  m4_color_source_factor;
  logic [7:0]  m4_color_destination_factor;
  logic [7:0]  m4_alpha_source_factor;
  logic [7:0]  m4_alpha_destination_factor;
  logic        m4_format_argb;

  logic [31:0] source_product;
  logic [31:0] destination_product;
  logic [31:0] m5_source_product;
  logic [31:0] m5_destination_product;
  logic        m5_format_argb;

  logic [31:0] result;
  logic [15:0] result_565;

  function automatic logic [7:0] factor_value(
    input logic [2:0] code,
    input logic [7:0] source_alpha_value,
    input logic [7:0] destination_alpha_value,
    input logic [7:0] constant_alpha_value
  );
    case (code)
      3'd0: factor_value = 8'd0;
      3'd1: factor_value = 8'd255;
      3'd2: factor_value = source_alpha_value;
      3'd3: factor_value = ~source_alpha_value;
      3'd4: factor_value = destination_alpha_value;
      3'd5: factor_value = ~destination_alpha_value;
      3'd6: factor_value = constant_alpha_value;
      default: factor_value = ~constant_alpha_value;
    endcase
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] sum);
    saturate = sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // M3: destination pixel and factors
  assign destination_565 = destination_high ? destination_word[31:16] : destination_word[15:0];

  always_comb begin
    if (format_argb) begin
      destination_alpha = destination_word[31:24];
      destination_red = destination_word[23:16];
      destination_green = destination_word[15:8];
      destination_blue = destination_word[7:0];
    end else begin
      destination_alpha = 8'd255;
      destination_red = {destination_565[15:11], destination_565[15:13]};
      destination_green = {destination_565[10:5], destination_565[10:9]};
      destination_blue = {destination_565[4:0], destination_565[4:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m4_source <= '0;
      m4_destination <= '0;
      m4_color_source_factor <= '0;
      m4_color_destination_factor <= '0;
      m4_alpha_source_factor <= '0;
      m4_alpha_destination_factor <= '0;
      m4_format_argb <= 1'b0;
    end else begin
      m4_source <= {source_alpha, source_color};
      m4_destination <= {destination_alpha, destination_red, destination_green, destination_blue};
      m4_color_source_factor <= factor_value(factor_codes[2:0], source_alpha, destination_alpha, constant_alpha);
      m4_color_destination_factor <= factor_value(factor_codes[5:3], source_alpha, destination_alpha, constant_alpha);
      m4_alpha_source_factor <= factor_value(factor_codes[8:6], source_alpha, destination_alpha, constant_alpha);
      m4_alpha_destination_factor <= factor_value(factor_codes[11:9], source_alpha, destination_alpha, constant_alpha);
      m4_format_argb <= format_argb;
    end
  end

  // M4: eight products
  g2d_blend_mul8 u_source_alpha (
    .value   (m4_source[31:24]),
    .factor  (m4_alpha_source_factor),
    .product (source_product[31:24])
  );

  g2d_blend_mul8 u_destination_alpha (
    .value   (m4_destination[31:24]),
    .factor  (m4_alpha_destination_factor),
    .product (destination_product[31:24])
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    g2d_blend_mul8 u_source (
      .value   (m4_source[8 * channel +: 8]),
      .factor  (m4_color_source_factor),
      .product (source_product[8 * channel +: 8])
    );

    g2d_blend_mul8 u_destination (
      .value   (m4_destination[8 * channel +: 8]),
      .factor  (m4_color_destination_factor),
      .product (destination_product[8 * channel +: 8])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m5_source_product <= '0;
      m5_destination_product <= '0;
      m5_format_argb <= 1'b0;
    end else begin
      m5_source_product <= source_product;
      m5_destination_product <= destination_product;
      m5_format_argb <= m4_format_argb;
    end
  end

  // M5: sums and packing
  for (genvar channel = 0; channel < 4; channel++) begin : g_sum
    assign result[8 * channel +: 8] = saturate({1'b0, m5_source_product[8 * channel +: 8]}
                                               + {1'b0, m5_destination_product[8 * channel +: 8]});
  end

  assign result_565 = {result[23:19], result[15:10], result[7:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (m5_format_argb) begin
      write_data <= result;
    end else begin
      write_data <= {result_565, result_565};
    end
  end

endmodule
