module g2d_coverage (
  input  logic [33:0] distance,
  input  logic        distance_valid,
  input  logic        threshold,
  input  logic        band,
  input  logic [32:0] band_base,
  output logic [7:0]  coverage
);

  logic        fold;
  logic [35:0] operand;
  logic [35:0] biased;
  logic        above_half;
  logic        at_or_below_zero;
  logic        saturated;

  // one adder gives t = D' + 0x8000: band_base already holds BAND_HALF + 0x8000,
  // and BAND_HALF - |D| adds D when D is negative and subtracts it otherwise
  assign fold = band && !distance[33];
  assign operand = fold ? ~{{2{distance[33]}}, distance} : {{2{distance[33]}}, distance};
  assign biased = {{3{band_base[32]}}, band_base} + operand + {35'd0, fold};

  assign above_half = !biased[35] && ((biased[34:16] != '0) || (biased[15] && (biased[14:0] != '0)));
  assign at_or_below_zero = biased[35] || (biased == '0);
  assign saturated = !biased[35] && (biased[34:16] != '0);

  always_comb begin
    if (!distance_valid) begin
      coverage = 8'd255;
    end else if (threshold) begin
      coverage = above_half ? 8'd255 : 8'd0;
    end else if (at_or_below_zero) begin
      coverage = 8'd0;
    end else if (saturated) begin
      coverage = 8'd255;
    end else begin
      coverage = biased[15:8];
    end
  end

endmodule
