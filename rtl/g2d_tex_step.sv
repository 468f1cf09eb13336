module g2d_tex_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        setup,
  input  logic        row_start,
  input  logic [31:0] start_u,
  input  logic [31:0] start_v,
  input  logic [31:0] step_u_x,
  input  logic [31:0] step_v_x,
  input  logic [31:0] step_u_y,
  input  logic [31:0] step_v_y,
  input  logic        half_texel,
  output logic [31:0] u,
  output logic [31:0] v
);

  logic [31:0] dudx;
  logic [31:0] dvdx;
  logic [31:0] dudy;
  logic [31:0] dvdy;
  logic [31:0] row_u;
  logic [31:0] row_v;
  logic [31:0] next_u;
  logic [31:0] next_v;
  logic [31:0] offset;

  assign u = row_start ? row_u : next_u;
  assign v = row_start ? row_v : next_v;

  // bilinear sampling starts half a texel up and left
  assign offset = half_texel ? 32'h0000_8000 : 32'h0;

  // per-primitive steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dudx <= '0;
      dvdx <= '0;
      dudy <= '0;
      dvdy <= '0;
    end else if (take && setup) begin
      dudx <= step_u_x;
      dvdx <= step_v_x;
      dudy <= step_u_y;
      dvdy <= step_v_y;
    end
  end

  // row start accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_u <= '0;
      row_v <= '0;
    end else if (take && setup) begin
      row_u <= start_u - offset;
      row_v <= start_v - offset;
    end else if (take && row_start) begin
      row_u <= row_u + dudy;
      row_v <= row_v + dvdy;
    end
  end

  // position accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_u <= '0;
      next_v <= '0;
    end else if (take && !setup) begin
      next_u <= u + dudx;
      next_v <= v + dvdx;
    end
  end

endmodule
