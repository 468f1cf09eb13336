module g2d_limiter #(
  parameter bit QUADRATIC = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // yadd2, quadratic and partner_value serve only the even limiter of a pair
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  shadow_write,
  input  logic [31:0] shadow_data,
  input  logic        take,
  input  logic        quadratic,
  input  logic [31:0] partner_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        step_row,
  input  logic        step_pixel,
  output logic [31:0] value
);

  // each register group has its own clock gate in place of a hold mux per bit,
  // which would cost more than the flops themselves
  logic        start_clock;
  logic        xadd_clock;
  logic        yadd_clock;
  logic        take_clock;
  logic        row_clock;
  logic        step_clock;
  logic [31:0] shadow_start;
  logic [31:0] shadow_xadd;
  logic [31:0] shadow_yadd;
  logic [31:0] x_step;
  logic [31:0] y_step;
  logic [31:0] row_next;
  logic [31:0] pixel_add;

  g2d_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (shadow_write[0]),
    .test_enable (scan_en),
    .gclk        (start_clock)
  );

  g2d_clock_gate u_xadd_gate (
    .clk         (clk),
    .enable      (shadow_write[1]),
    .test_enable (scan_en),
    .gclk        (xadd_clock)
  );

  g2d_clock_gate u_yadd_gate (
    .clk         (clk),
    .enable      (shadow_write[2]),
    .test_enable (scan_en),
    .gclk        (yadd_clock)
  );

  g2d_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  g2d_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take || step_row),
    .test_enable (scan_en),
    .gclk        (row_clock)
  );

  g2d_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_row || step_pixel),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  // shadow set, written by REG
  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_start <= '0;
    end else begin
      shadow_start <= shadow_data;
    end
  end

  always_ff @(posedge xadd_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_xadd <= '0;
    end else begin
      shadow_xadd <= shadow_data;
    end
  end

  always_ff @(posedge yadd_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_yadd <= '0;
    end else begin
      shadow_yadd <= shadow_data;
    end
  end

  // active set
  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_step <= '0;
    end else begin
      x_step <= shadow_xadd;
    end
  end

  // row_next holds the start of the row about to begin, so the first row is
  // loaded by the same step as every later one
  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_next <= '0;
    end else begin
      row_next <= take ? shadow_start : row_next + y_step;
    end
  end

  // distance at the position in R0
  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= step_row ? row_next : value + pixel_add;
    end
  end

  if (QUADRATIC) begin : g_quadratic
    logic        yadd2_clock;
    logic        y_step_clock;
    logic [31:0] shadow_yadd2;
    logic [31:0] y_accel;

    g2d_clock_gate u_yadd2_gate (
      .clk         (clk),
      .enable      (shadow_write[3]),
      .test_enable (scan_en),
      .gclk        (yadd2_clock)
    );

    always_ff @(posedge yadd2_clock or negedge rst_n) begin
      if (!rst_n) begin
        shadow_yadd2 <= '0;
      end else begin
        shadow_yadd2 <= shadow_data;
      end
    end

    always_ff @(posedge take_clock or negedge rst_n) begin
      if (!rst_n) begin
        y_accel <= '0;
      end else begin
        y_accel <= shadow_yadd2;
      end
    end

    // y_step advances per row only for a quadratic pair
    g2d_clock_gate u_y_step_gate (
      .clk         (clk),
      .enable      (take || (step_row && quadratic)),
      .test_enable (scan_en),
      .gclk        (y_step_clock)
    );

    always_ff @(posedge y_step_clock or negedge rst_n) begin
      if (!rst_n) begin
        y_step <= '0;
      end else if (take) begin
        y_step <= shadow_yadd;
      end else begin
        y_step <= y_step + y_accel;
      end
    end

    assign pixel_add = quadratic ? partner_value : x_step;
  end else begin : g_linear
    always_ff @(posedge take_clock or negedge rst_n) begin
      if (!rst_n) begin
        y_step <= '0;
      end else begin
        y_step <= shadow_yadd;
      end
    end

    assign pixel_add = x_step;
  end

endmodule
