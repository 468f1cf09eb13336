module g2d_host_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        capture,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        clear,
  input  logic        irq_set,
  input  logic        overflow,
  input  logic        bad_packet,
  input  logic        err_wrap,
  input  logic        err_rle,
  input  logic        scanout_underflow,
  input  logic        frame_start,
  input  logic        busy,
  input  logic [8:0]  free_words,
  input  logic [31:0] perf_pixels,
  input  logic [31:0] perf_cycles,

  output logic        host_irq,
  output logic        perf_clear,
  output logic        active
);

  localparam logic [31:0] CHIP_ID = 32'h6D2D_0001;

  logic        irq_pending;
  logic [4:0]  errors;
  logic [4:0]  error_events;
  logic [15:0] frame_count;
  logic [31:0] status;
  logic        irq_next;
  logic        frame_clock;
  logic        capture_clock;

  // sticky bits; an event in the same cycle as CLEAR stays set
  assign error_events = {scanout_underflow, err_rle, err_wrap, bad_packet, overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
      errors <= '0;
    end else begin
      irq_pending <= irq_set || (irq_pending && !clear);
      errors <= error_events | (clear ? 5'd0 : errors);
    end
  end

  g2d_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gclk        (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  assign irq_next = irq_pending || (errors != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_irq <= 1'b0;
      perf_clear <= 1'b0;
    end else begin
      host_irq <= irq_next;
      perf_clear <= clear;
    end
  end

  // read holding register
  assign status = {1'b1, 18'd0, errors, 6'd0, irq_pending, busy};

  g2d_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      case (read_address)
        8'h00: read_data <= status;
        8'h01: read_data <= {23'd0, free_words};
        8'h02: read_data <= CHIP_ID;
        8'h03: read_data <= {16'd0, frame_count};
        8'h04: read_data <= perf_pixels;
        8'h05: read_data <= perf_cycles;
        default: read_data <= '0;
      endcase
    end
  end

  assign active = (host_irq != irq_next) || perf_clear;

endmodule
