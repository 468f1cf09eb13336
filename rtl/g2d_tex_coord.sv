module g2d_tex_coord (
  input  logic [31:0] position,
  input  logic [9:0]  size_m1,
  input  logic        wrap,
  output logic [9:0]  texel0,
  output logic [9:0]  texel1,
  output logic [7:0]  fraction
);

  logic       negative;
  logic       high_bits;
  logic [9:0] low;
  logic [9:0] next;
  logic       beyond_last;
  logic       at_or_beyond_last;

  assign negative = position[31];
  assign high_bits = |position[30:26];
  assign low = position[25:16];
  assign next = low + 10'd1;
  assign beyond_last = !negative && (high_bits || low > size_m1);
  assign at_or_beyond_last = !negative && (high_bits || low >= size_m1);
  assign fraction = position[15:8];

  always_comb begin
    if (wrap) begin
      texel0 = low & size_m1;
      texel1 = next & size_m1;
    end else begin
      if (negative) begin
        texel0 = '0;
      end else if (beyond_last) begin
        texel0 = size_m1;
      end else begin
        texel0 = low;
      end

      // texel1 is texel0 + 1, so it reaches the last texel one step earlier
      if (negative) begin
        texel1 = '0;
      end else if (at_or_beyond_last) begin
        texel1 = size_m1;
      end else begin
        texel1 = next;
      end
    end
  end

endmodule
