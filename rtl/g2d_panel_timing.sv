module g2d_panel_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        pixel_tick,

  output logic        enable,
  output logic        busy,
  output logic [11:0] h_active,
  output logic [11:0] v_active,
  output logic [23:0] scan_base,
  output logic [15:0] scan_stride,

  output logic        frame_begin,
  output logic        pixel_take,
  output logic        pixel_last,
  input  logic [15:0] pixel,

  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic        panel_de,
  output logic [15:0] panel_data,
  output logic        frame_start
);

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] BACK = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] FRONT = 2'd3;

  logic [11:0] h_front;
  logic [11:0] h_sync;
  logic [11:0] h_back;
  logic [11:0] v_front;
  logic [11:0] v_sync;
  logic [11:0] v_back;
  logic        hsync_high;
  logic        vsync_high;

  logic [1:0]  h_region;
  logic [11:0] h_left;
  logic [1:0]  v_region;
  logic [11:0] v_left;
  logic        frame_first;

  logic [11:0] h_next_length;
  logic [11:0] v_next_length;
  logic        h_end;
  logic        v_end;
  logic        line_end;
  logic        frame_end;
  logic        tick;
  logic        in_active;
  logic        clocked;
  logic [9:0]  register_clock;
  logic        h_clock;
  logic        v_clock;

  // panel registers, one clock gate per address
  for (genvar a = 0; a < 10; a++) begin : g_register_gate
    g2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_we && (cfg_addr == 8'h40 + 8'(a))),
      .test_enable (scan_en),
      .gclk        (register_clock[a])
    );
  end

  always_ff @(posedge register_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      h_active <= 12'd800;
    end else begin
      h_active <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      h_front <= 12'd40;
    end else begin
      h_front <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      h_sync <= 12'd48;
    end else begin
      h_sync <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      h_back <= 12'd40;
    end else begin
      h_back <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      v_active <= 12'd480;
    end else begin
      v_active <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      v_front <= 12'd13;
    end else begin
      v_front <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      v_sync <= 12'd3;
    end else begin
      v_sync <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      v_back <= 12'd29;
    end else begin
      v_back <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge register_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      scan_base <= '0;
    end else begin
      scan_base <= cfg_wdata[23:0];
    end
  end

  always_ff @(posedge register_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      scan_stride <= 16'd1600;
    end else begin
      scan_stride <= cfg_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hsync_high <= 1'b0;
      vsync_high <= 1'b0;
    end else if (cfg_we && (cfg_addr == 8'h4A)) begin
      enable <= cfg_wdata[0];
      hsync_high <= cfg_wdata[1];
      vsync_high <= cfg_wdata[2];
    end
  end

  // position
  always_comb begin
    case (h_region)
      SYNC: h_next_length = h_back;
      BACK: h_next_length = h_active;
      ACTIVE: h_next_length = h_front;
      default: h_next_length = h_sync;
    endcase
  end

  always_comb begin
    case (v_region)
      SYNC: v_next_length = v_back;
      BACK: v_next_length = v_active;
      ACTIVE: v_next_length = v_front;
      default: v_next_length = v_sync;
    endcase
  end

  // a length of 0 counts as 1
  assign h_end = h_left <= 12'd1;
  assign v_end = v_left <= 12'd1;
  assign line_end = h_end && (h_region == FRONT);
  assign frame_end = line_end && v_end && (v_region == FRONT);
  assign tick = pixel_tick && enable;
  assign in_active = (h_region == ACTIVE) && (v_region == ACTIVE);

  assign frame_begin = tick && frame_first;
  assign pixel_take = tick && in_active;
  assign pixel_last = h_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first <= 1'b1;
    end else if (!enable) begin
      frame_first <= 1'b1;
    end else if (tick) begin
      frame_first <= frame_end;
    end
  end

  // Until the first pixel of a frame the counters reload the frame start on every clocked
  // cycle. The write that enables the panel clocks the unit, so they hold the current
  // lengths by the first tick even if the clock was stopped while the panel was disabled.
  g2d_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (tick || frame_first),
    .test_enable (scan_en),
    .gclk        (h_clock)
  );

  always_ff @(posedge h_clock or negedge rst_n) begin
    if (!rst_n) begin
      h_region <= SYNC;
      h_left <= '0;
    end else if (tick && h_end) begin
      h_region <= h_region + 2'd1;
      h_left <= h_next_length;
    end else if (tick) begin
      h_left <= h_left - 12'd1;
    end else begin
      h_region <= SYNC;
      h_left <= h_sync;
    end
  end

  g2d_clock_gate u_v_gate (
    .clk         (clk),
    .enable      ((tick && line_end) || (frame_first && !tick)),
    .test_enable (scan_en),
    .gclk        (v_clock)
  );

  always_ff @(posedge v_clock or negedge rst_n) begin
    if (!rst_n) begin
      v_region <= SYNC;
      v_left <= '0;
    end else if (tick && line_end && v_end) begin
      v_region <= v_region + 2'd1;
      v_left <= v_next_length;
    end else if (tick && line_end) begin
      v_left <= v_left - 12'd1;
    end else begin
      v_region <= SYNC;
      v_left <= v_sync;
    end
  end

  // panel outputs, loaded one clock after the rising edge of panel_pclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_hsync <= 1'b1;
      panel_vsync <= 1'b1;
      panel_de <= 1'b0;
      panel_data <= '0;
      frame_start <= 1'b0;
    end else if (pixel_tick) begin
      panel_hsync <= (tick && h_region == SYNC) ~^ hsync_high;
      panel_vsync <= (tick && v_region == SYNC) ~^ vsync_high;
      panel_de <= pixel_take;
      panel_data <= pixel_take ? pixel : 16'd0;
      frame_start <= frame_begin;
    end else begin
      frame_start <= 1'b0;
    end
  end

  // the unit clock must run until the outputs have settled after a disable
  assign busy = enable || !frame_first || panel_de || (panel_hsync == hsync_high) || (panel_vsync == vsync_high);

  // the first edge of the gated clock has no past sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // The panel outputs are timed with a three-cycle setup and two-cycle hold multicycle, which
  // holds only while they change at the end of a pixel_tick cycle, the one right after the
  // panel_pclk rising edge.
  output_tick_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    clocked && !$stable({panel_hsync, panel_vsync, panel_de, panel_data}) |-> $past(pixel_tick)
  );

endmodule
