module g2d_raster_combine #(
  parameter int NUM_LIMITERS = 6,
  localparam int PAIRS = NUM_LIMITERS / 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_LIMITERS-1:0][31:0]      values,
  input  logic [NUM_LIMITERS-1:0]            enable,
  input  logic [NUM_LIMITERS-1:0]            invert,
  input  logic [PAIRS-1:0]                   quadratic,
  input  logic [PAIRS-1:0]                   union_enable,
  output logic [33:0]                        distance,
  output logic                               distance_valid
);

  logic [NUM_LIMITERS-1:0][33:0] terms;
  logic [3:0][33:0]              pair_term;
  logic [3:0]                    pair_present;
  logic [1:0][33:0]              half_term;
  logic [1:0]                    half_present;
  logic [33:0]                   minimum;
  logic                          minimum_present;

  // signed terms, 34 bits so that negation never wraps
  for (genvar i = 0; i < NUM_LIMITERS; i++) begin : g_term
    logic [33:0] extended;
    assign extended = {{2{values[i][31]}}, values[i]};
    assign terms[i] = invert[i] ? -extended : extended;
  end

  // R1: one term per pair, max for a union, min otherwise
  for (genvar p = 0; p < 4; p++) begin : g_pair
    if (2 * p + 1 < NUM_LIMITERS) begin : g_full
      logic use_a;
      logic use_b;
      logic a_greater;
      logic pick_a;

      assign use_a = enable[2*p];
      assign use_b = enable[2*p+1] && !quadratic[p];
      assign a_greater = $signed(terms[2*p]) > $signed(terms[2*p+1]);
      assign pick_a = use_b ? (use_a && (union_enable[p] ? a_greater : !a_greater)) : 1'b1;

      logic [33:0] term_q;
      logic        present_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          term_q <= '0;
          present_q <= 1'b0;
        end else begin
          term_q <= pick_a ? terms[2*p] : terms[2*p+1];
          present_q <= use_a || use_b;
        end
      end

      assign pair_term[p] = term_q;
      assign pair_present[p] = present_q;
    end else if (2 * p < NUM_LIMITERS) begin : g_single
      logic [33:0] term_q;
      logic        present_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          term_q <= '0;
          present_q <= 1'b0;
        end else begin
          term_q <= terms[2*p];
          present_q <= enable[2*p];
        end
      end

      assign pair_term[p] = term_q;
      assign pair_present[p] = present_q;
    end else begin : g_absent
      assign pair_term[p] = '0;
      assign pair_present[p] = 1'b0;
    end
  end

  // R2: minimum over the present pair terms
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic first_less;
    assign first_less = $signed(pair_term[2*h]) <= $signed(pair_term[2*h+1]);
    assign half_present[h] = pair_present[2*h] || pair_present[2*h+1];
    assign half_term[h] = (pair_present[2*h] && (first_less || !pair_present[2*h+1])) ? pair_term[2*h] : pair_term[2*h+1];
  end

  always_comb begin
    minimum = half_term[0];
    if (!half_present[0] || (half_present[1] && ($signed(half_term[1]) < $signed(half_term[0])))) begin
      minimum = half_term[1];
    end
  end
  assign minimum_present = half_present[0] || half_present[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      distance_valid <= 1'b0;
    end else begin
      distance <= minimum;
      distance_valid <= minimum_present;
    end
  end

endmodule
