module g2d_raster #(
  parameter int NUM_LIMITERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  // common unit ports; the raster holds no memory
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_clock_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] mbist_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mbist_fail,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        draw_valid,
  output logic        draw_ready,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_setup,
  output logic        out_row_start,
  output logic        out_last,
  output logic [10:0] out_x,
  output logic [10:0] out_y,
  output logic [7:0]  out_coverage,

  output logic        idle
);

  localparam int PAIRS = NUM_LIMITERS / 2;

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_SETUP,
    SCAN_RUN
  } scan_state_t;

  logic gated_clock;
  logic take_clock;
  logic scan_clock;
  logic load_clock;
  logic pipe_clock;
  logic row_clock;
  logic controls_clock;
  logic setup_clock;
  logic clock_enable;
  logic raster_write;

  // shadow set
  logic [10:0]             shadow_x0;
  logic [10:0]             shadow_y0;
  logic [10:0]             shadow_width;
  logic [10:0]             shadow_height;
  logic [NUM_LIMITERS-1:0] shadow_enable;
  logic [NUM_LIMITERS-1:0] shadow_invert;
  logic [PAIRS-1:0]        shadow_quadratic;
  logic [PAIRS-1:0]        shadow_union;
  logic                    shadow_threshold;
  logic                    shadow_band;
  logic [31:0]             shadow_band_half;

  // active set, taken at DRAW acceptance
  logic [NUM_LIMITERS-1:0] active_enable;
  logic [NUM_LIMITERS-1:0] active_invert;
  logic [PAIRS-1:0]        active_quadratic;
  logic [PAIRS-1:0]        active_union;
  logic                    active_threshold;
  logic                    active_band;
  logic [32:0]             active_band_base;
  logic [10:0]             x_origin;
  logic [10:0]             width;

  // box scan
  scan_state_t state;
  scan_state_t state_next;
  logic [10:0] scan_x;
  logic [10:0] scan_y;
  logic [10:0] columns_left;
  logic [10:0] rows_left;
  logic        first_in_row;
  logic        accept;
  logic        advance;
  logic        r0_load;
  logic        step_row;
  logic        step_pixel;

  // pipeline items
  logic        r0_valid;
  logic        r0_setup;
  logic        r0_row_start;
  logic        r0_last;
  logic [10:0] r0_x;
  logic [10:0] r0_y;
  logic        r1_valid;
  logic        r1_setup;
  logic        r1_row_start;
  logic        r1_last;
  logic [10:0] r1_x;
  logic [10:0] r1_y;
  logic        r2_valid;
  logic        r2_setup;
  logic        r2_row_start;
  logic        r2_last;
  logic [10:0] r2_x;
  logic [10:0] r2_y;
  logic        r0_valid_next;
  logic        r0_setup_next;
  logic        r1_valid_next;
  logic        r1_setup_next;

  // per-stage copies of the controls, moved along by the setup item
  logic [NUM_LIMITERS-1:0] r0_enable;
  logic [NUM_LIMITERS-1:0] r0_invert;
  logic [PAIRS-1:0]        r0_quadratic;
  logic [PAIRS-1:0]        r0_union;
  logic                    r2_threshold;
  logic                    r2_band;
  logic [32:0]             r2_band_base;

  logic [NUM_LIMITERS-1:0][31:0] values;
  logic [33:0]                   distance;
  logic                          distance_valid;
  logic [7:0]                    coverage;

  // clock gate
  assign raster_write = cfg_we && (cfg_addr < 8'h30);
  assign clock_enable = draw_valid || raster_write || !idle;

  g2d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_clock_enable),
    .gclk        (gated_clock)
  );

  // shadow registers, one clock gate per address
  logic [3:0] shadow_clock;

  for (genvar a = 0; a < 4; a++) begin : g_shadow_gate
    g2d_clock_gate u_gate (
      .clk         (gated_clock),
      .enable      (cfg_we && (cfg_addr == 8'(a))),
      .test_enable (scan_en),
      .gclk        (shadow_clock[a])
    );
  end

  always_ff @(posedge shadow_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_x0 <= '0;
      shadow_y0 <= '0;
    end else begin
      shadow_x0 <= cfg_wdata[10:0];
      shadow_y0 <= cfg_wdata[26:16];
    end
  end

  always_ff @(posedge shadow_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width <= '0;
      shadow_height <= '0;
    end else begin
      shadow_width <= cfg_wdata[10:0];
      shadow_height <= cfg_wdata[26:16];
    end
  end

  always_ff @(posedge shadow_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= '0;
      shadow_invert <= '0;
      shadow_quadratic <= '0;
      shadow_union <= '0;
      shadow_threshold <= 1'b0;
      shadow_band <= 1'b0;
    end else begin
      shadow_enable <= cfg_wdata[NUM_LIMITERS-1:0];
      shadow_invert <= cfg_wdata[8+NUM_LIMITERS-1:8];
      shadow_quadratic <= cfg_wdata[16+PAIRS-1:16];
      shadow_union <= cfg_wdata[20+PAIRS-1:20];
      shadow_threshold <= cfg_wdata[24];
      shadow_band <= cfg_wdata[25];
    end
  end

  always_ff @(posedge shadow_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_band_half <= '0;
    end else begin
      shadow_band_half <= cfg_wdata;
    end
  end

  // limiters
  for (genvar i = 0; i < NUM_LIMITERS; i++) begin : g_limiter
    localparam bit QUADRATIC = (i % 2 == 0) && (i + 1 < NUM_LIMITERS);
    localparam int PARTNER = QUADRATIC ? i + 1 : i;

    logic [3:0] shadow_write;
    logic       quadratic;

    assign shadow_write[0] = cfg_we && (cfg_addr == 8'h10 + 8'(4 * i));
    assign shadow_write[1] = cfg_we && (cfg_addr == 8'h11 + 8'(4 * i));
    assign shadow_write[2] = cfg_we && (cfg_addr == 8'h12 + 8'(4 * i));
    assign shadow_write[3] = cfg_we && (cfg_addr == 8'h13 + 8'(4 * i));
    assign quadratic = QUADRATIC ? active_quadratic[i/2] : 1'b0;

    g2d_limiter #(
      .QUADRATIC (QUADRATIC)
    ) u_limiter (
      .clk               (gated_clock),
      .rst_n             (rst_n),
      .scan_en (scan_en),
      .shadow_write      (shadow_write),
      .shadow_data       (cfg_wdata),
      .take              (accept),
      .quadratic         (quadratic),
      .partner_value     (values[PARTNER]),
      .step_row          (step_row),
      .step_pixel        (step_pixel),
      .value             (values[i])
    );
  end

  // acceptance takes the shadow set
  assign accept = draw_valid && draw_ready;

  g2d_clock_gate u_take_gate (
    .clk         (gated_clock),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= '0;
      active_invert <= '0;
      active_quadratic <= '0;
      active_union <= '0;
      active_threshold <= 1'b0;
      active_band <= 1'b0;
      active_band_base <= '0;
      x_origin <= '0;
      width <= '0;
    end else begin
      active_enable <= shadow_enable;
      active_invert <= shadow_invert;
      active_quadratic <= shadow_quadratic;
      active_union <= shadow_union;
      active_threshold <= shadow_threshold;
      active_band <= shadow_band;
      active_band_base <= shadow_band ? {shadow_band_half[31], shadow_band_half} + 33'h8000 : 33'h8000;
      x_origin <= shadow_x0;
      width <= shadow_width;
    end
  end

  // scan sequence
  assign advance = !out_valid || out_ready;
  assign r0_load = (state != SCAN_IDLE) && (advance || !r0_valid);
  assign step_row = r0_load && (state == SCAN_RUN) && first_in_row;
  assign step_pixel = r0_load && (state == SCAN_RUN) && !first_in_row;

  always_comb begin
    state_next = state;
    case (state)
      SCAN_IDLE: begin
        if (accept) state_next = SCAN_SETUP;
      end
      SCAN_SETUP: begin
        if (r0_load) state_next = SCAN_RUN;
      end
      default: begin
        if (r0_load && (columns_left == '0) && (rows_left == '0)) state_next = SCAN_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN_IDLE;
    end else begin
      state <= state_next;
    end
  end

  g2d_clock_gate u_scan_gate (
    .clk         (gated_clock),
    .enable      (accept || step_row || step_pixel),
    .test_enable (scan_en),
    .gclk        (scan_clock)
  );

  always_ff @(posedge scan_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_x <= '0;
      columns_left <= '0;
      first_in_row <= 1'b0;
    end else if (accept) begin
      scan_x <= shadow_x0;
      columns_left <= shadow_width;
      first_in_row <= 1'b1;
    end else begin
      if (columns_left == '0) begin
        scan_x <= x_origin;
        columns_left <= width;
        first_in_row <= 1'b1;
      end else begin
        scan_x <= scan_x + 11'd1;
        columns_left <= columns_left - 11'd1;
        first_in_row <= 1'b0;
      end
    end
  end

  // rows move only at the end of a row
  g2d_clock_gate u_row_gate (
    .clk         (gated_clock),
    .enable      (accept || (r0_load && (state == SCAN_RUN) && (columns_left == '0))),
    .test_enable (scan_en),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_y <= '0;
      rows_left <= '0;
    end else if (accept) begin
      scan_y <= shadow_y0;
      rows_left <= shadow_height;
    end else begin
      scan_y <= scan_y + 11'd1;
      rows_left <= rows_left - 11'd1;
    end
  end

  // R0
  always_comb begin
    r0_valid_next = r0_valid;
    r0_setup_next = r0_setup;
    if (r0_load) begin
      r0_valid_next = 1'b1;
      r0_setup_next = (state == SCAN_SETUP);
    end else if (advance) begin
      r0_valid_next = 1'b0;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_setup <= 1'b0;
    end else begin
      r0_valid <= r0_valid_next;
      r0_setup <= r0_setup_next;
    end
  end

  g2d_clock_gate u_load_gate (
    .clk         (gated_clock),
    .enable      (r0_load),
    .test_enable (scan_en),
    .gclk        (load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      r0_row_start <= 1'b0;
      r0_last <= 1'b0;
      r0_x <= '0;
      r0_y <= '0;
    end else begin
      r0_row_start <= first_in_row;
      r0_last <= (columns_left == '0) && (rows_left == '0);
      r0_x <= scan_x;
      r0_y <= scan_y;
    end
  end

  g2d_clock_gate u_controls_gate (
    .clk         (gated_clock),
    .enable      (r0_load && (state == SCAN_SETUP)),
    .test_enable (scan_en),
    .gclk        (controls_clock)
  );

  always_ff @(posedge controls_clock or negedge rst_n) begin
    if (!rst_n) begin
      r0_enable <= '0;
      r0_invert <= '0;
      r0_quadratic <= '0;
      r0_union <= '0;
    end else begin
      r0_enable <= active_enable;
      r0_invert <= active_invert;
      r0_quadratic <= active_quadratic;
      r0_union <= active_union;
    end
  end

  // R1 onwards move only together
  g2d_clock_gate u_pipe_gate (
    .clk         (gated_clock),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (pipe_clock)
  );

  // R1 and R2: min/max tree
  g2d_raster_combine #(
    .NUM_LIMITERS (NUM_LIMITERS)
  ) u_combine (
    .clk            (pipe_clock),
    .rst_n          (rst_n),
    .values         (values),
    .enable         (r0_enable),
    .invert         (r0_invert),
    .quadratic      (r0_quadratic),
    .union_enable   (r0_union),
    .distance       (distance),
    .distance_valid (distance_valid)
  );

  assign r1_valid_next = advance ? r0_valid : r1_valid;
  assign r1_setup_next = advance ? r0_setup : r1_setup;

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_setup <= 1'b0;
      r1_row_start <= 1'b0;
      r1_last <= 1'b0;
      r1_x <= '0;
      r1_y <= '0;
      r2_valid <= 1'b0;
      r2_setup <= 1'b0;
      r2_row_start <= 1'b0;
      r2_last <= 1'b0;
      r2_x <= '0;
      r2_y <= '0;
    end else begin
      r1_valid <= r0_valid;
      r1_setup <= r0_setup;
      r1_row_start <= r0_row_start;
      r1_last <= r0_last;
      r1_x <= r0_x;
      r1_y <= r0_y;
      r2_valid <= r1_valid;
      r2_setup <= r1_setup;
      r2_row_start <= r1_row_start;
      r2_last <= r1_last;
      r2_x <= r1_x;
      r2_y <= r1_y;
    end
  end

  g2d_clock_gate u_setup_gate (
    .clk         (gated_clock),
    .enable      (advance && r1_valid && r1_setup),
    .test_enable (scan_en),
    .gclk        (setup_clock)
  );

  always_ff @(posedge setup_clock or negedge rst_n) begin
    if (!rst_n) begin
      r2_threshold <= 1'b0;
      r2_band <= 1'b0;
      r2_band_base <= '0;
    end else begin
      r2_threshold <= active_threshold;
      r2_band <= active_band;
      r2_band_base <= active_band_base;
    end
  end

  // R3: band filter, threshold or clamp
  g2d_coverage u_coverage (
    .distance       (distance),
    .distance_valid (distance_valid),
    .threshold      (r2_threshold),
    .band           (r2_band),
    .band_base      (r2_band_base),
    .coverage       (coverage)
  );

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_setup <= 1'b0;
      out_row_start <= 1'b0;
      out_last <= 1'b0;
      out_x <= '0;
      out_y <= '0;
      out_coverage <= '0;
    end else begin
      out_valid <= r2_valid;
      out_setup <= r2_setup;
      out_row_start <= r2_row_start;
      out_last <= r2_last;
      out_x <= r2_x;
      out_y <= r2_y;
      out_coverage <= coverage;
    end
  end

  // ready only once the previous setup item has passed R1, because the active
  // controls it still has to hand to R2 are overwritten at acceptance
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      draw_ready <= 1'b0;
    end else begin
      draw_ready <= (state_next == SCAN_IDLE) && !(r0_valid_next && r0_setup_next) && !(r1_valid_next && r1_setup_next);
    end
  end

  assign idle = (state == SCAN_IDLE) && !r0_valid && !r1_valid && !r2_valid && !out_valid;

  assign mbist_fail = 1'b0;

  always_ff @(posedge gated_clock) begin
    if (draw_valid && draw_ready) assert (state == SCAN_IDLE);
  end

endmodule
