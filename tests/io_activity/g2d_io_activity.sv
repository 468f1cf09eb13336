`timescale 1ns/1ps

// driven transitions of one pad pin
module g2d_io_activity_pin #(
  parameter string NAME = "",
  parameter int    INDEX = -1,
  parameter bit    THREE_STATE = 1'b0
) (
  input wire    pad,
  input logic   enable,
  input logic   counting,
  input integer report
);

  longint  rises = 0;
  longint  falls = 0;
  longint  turn_on = 0;
  longint  turn_off = 0;
  longint  unknown = 0;
  realtime driven_ns = 0;
  realtime on_since = 0;
  logic    level = 1'bx;
  bit      driving = !THREE_STATE;

  task automatic settle();
    bit now_driving;
    now_driving = !THREE_STATE || enable === 1'b1;
    if (counting) begin
      if (now_driving && !driving) begin
        turn_on++;
      end else if (!now_driving && driving) begin
        turn_off++;
        driven_ns += $realtime - on_since;
      end else if (now_driving && pad !== level) begin
        if (level === 1'b0 && pad === 1'b1) rises++;
        else if (level === 1'b1 && pad === 1'b0) falls++;
        else unknown++;
      end
    end
    if (now_driving && !driving) on_since = $realtime;
    driving = now_driving;
    level = pad;
  endtask

  // Each change is taken 1 ps later, once its time step has settled, so that an enable and its
  // data switching on the same edge give one turn-on and no data transition.
  always begin
    @(pad or enable);
    #0.001;
    settle();
  end

  // An enable that never changes gives no event, so the window starts from the levels as they are.
  always @(posedge counting) begin
    driving = !THREE_STATE || enable === 1'b1;
    level = pad;
    on_since = $realtime;
  end

  final begin
    string name;
    string kind;
    if (counting && driving) driven_ns += $realtime - on_since;
    if (INDEX < 0) name = NAME;
    else name = $sformatf("%s[%0d]", NAME, INDEX);
    if (THREE_STATE) kind = "enabled";
    else kind = "plain";
    $fdisplay(report, "ACTIVITY pin %s %s rises %0d falls %0d on %0d off %0d driven_ns %0.3f unknown %0d",
              name, kind, rises, falls, turn_on, turn_off, driven_ns, unknown);
    $fflush(report);
  end

endmodule

// every output and bidirectional pad of the chip, its enables, and the PSRAM bursts
module g2d_io_activity (
  input wire         clk,
  input wire         rst_n,
  input wire  [15:0] psram_dq,
  input logic [15:0] psram_dq_oe,
  input wire  [1:0]  psram_dqs,
  input logic [1:0]  psram_dqs_oe,
  input wire         psram_ck,
  input wire         psram_ce_n,
  input wire  [15:0] panel_data,
  input logic        panel_data_oe,
  input wire         panel_pclk,
  input wire         panel_hsync,
  input wire         panel_vsync,
  input wire         panel_de,
  input wire  [3:0]  host_io,
  input logic        host_io_oe,
  input wire         host_irq,
  input wire         jtag_tdo,
  input logic        jtag_tdo_oe
);

  localparam logic [7:0] WRITE_COMMAND = 8'h20;
  localparam logic [7:0] READ_COMMAND = 8'hA0;

  // The report goes to its own file, because the bench takes the last line of its log as the verdict.
  integer report;

  initial begin
    report = $fopen(`G2D_IO_ACTIVITY_REPORT, "w");
    if (report == 0) $display("ERROR io_activity: cannot write %s", `G2D_IO_ACTIVITY_REPORT);
  end

  // window from the first rst_n release to the end of the run
  logic    counting = 1'b0;
  bit      reset_seen = 1'b0;
  realtime start_ns = 0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge rst_n) begin
    if (reset_seen && !counting) begin
      start_ns = $realtime;
      counting = 1'b1;
    end
  end

  // clock period
  realtime last_clk = -1;
  realtime period_low = 0;
  realtime period_high = 0;
  longint  clk_edges = 0;

  always @(posedge clk) begin
    if (counting && last_clk >= 0) begin
      if (clk_edges == 0 || $realtime - last_clk < period_low) period_low = $realtime - last_clk;
      if (clk_edges == 0 || $realtime - last_clk > period_high) period_high = $realtime - last_clk;
      clk_edges++;
    end
    last_clk = $realtime;
  end

  // pads
  for (genvar i = 0; i < 16; i++) begin : g_dq
    g2d_io_activity_pin #(.NAME("psram_dq"), .INDEX(i), .THREE_STATE(1'b1)) u_pin (
      .pad (psram_dq[i]), .enable (psram_dq_oe[i]), .counting (counting), .report (report)
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_dqs
    g2d_io_activity_pin #(.NAME("psram_dqs"), .INDEX(i), .THREE_STATE(1'b1)) u_pin (
      .pad (psram_dqs[i]), .enable (psram_dqs_oe[i]), .counting (counting), .report (report)
    );
  end

  g2d_io_activity_pin #(.NAME("psram_ck")) u_psram_ck (
    .pad (psram_ck), .enable (1'b1), .counting (counting), .report (report)
  );

  g2d_io_activity_pin #(.NAME("psram_ce_n")) u_psram_ce_n (
    .pad (psram_ce_n), .enable (1'b1), .counting (counting), .report (report)
  );

  for (genvar i = 0; i < 8; i++) begin : g_panel_data_low
    g2d_io_activity_pin #(.NAME("panel_data"), .INDEX(i), .THREE_STATE(1'b1)) u_pin (
      .pad (panel_data[i]), .enable (panel_data_oe), .counting (counting), .report (report)
    );
  end

  for (genvar i = 8; i < 16; i++) begin : g_panel_data_high
    g2d_io_activity_pin #(.NAME("panel_data"), .INDEX(i)) u_pin (
      .pad (panel_data[i]), .enable (1'b1), .counting (counting), .report (report)
    );
  end

  g2d_io_activity_pin #(.NAME("panel_pclk")) u_panel_pclk (
    .pad (panel_pclk), .enable (1'b1), .counting (counting), .report (report)
  );

  g2d_io_activity_pin #(.NAME("panel_hsync")) u_panel_hsync (
    .pad (panel_hsync), .enable (1'b1), .counting (counting), .report (report)
  );

  g2d_io_activity_pin #(.NAME("panel_vsync")) u_panel_vsync (
    .pad (panel_vsync), .enable (1'b1), .counting (counting), .report (report)
  );

  g2d_io_activity_pin #(.NAME("panel_de")) u_panel_de (
    .pad (panel_de), .enable (1'b1), .counting (counting), .report (report)
  );

  for (genvar i = 0; i < 4; i++) begin : g_host_io
    g2d_io_activity_pin #(.NAME("host_io"), .INDEX(i), .THREE_STATE(1'b1)) u_pin (
      .pad (host_io[i]), .enable (host_io_oe), .counting (counting), .report (report)
    );
  end

  g2d_io_activity_pin #(.NAME("host_irq")) u_host_irq (
    .pad (host_irq), .enable (1'b1), .counting (counting), .report (report)
  );

  g2d_io_activity_pin #(.NAME("jtag_tdo"), .THREE_STATE(1'b1)) u_jtag_tdo (
    .pad (jtag_tdo), .enable (jtag_tdo_oe), .counting (counting), .report (report)
  );

  // PSRAM bursts, from CE_N low to CE_N high, by the command on DQ at the first CK rise
  bit          in_burst = 1'b0;
  bit          command_seen = 1'b0;
  logic [7:0]  command = '0;
  realtime     burst_start = 0;
  realtime     write_ns = 0;
  realtime     read_ns = 0;
  realtime     other_ns = 0;
  longint      writes = 0;
  longint      reads = 0;
  longint      others = 0;

  task automatic close_burst();
    realtime length;
    length = $realtime - burst_start;
    if (command_seen && command == WRITE_COMMAND) begin
      write_ns += length;
      writes++;
    end else if (command_seen && command == READ_COMMAND) begin
      read_ns += length;
      reads++;
    end else begin
      other_ns += length;
      others++;
    end
    in_burst = 1'b0;
  endtask

  always @(negedge psram_ce_n) begin
    if (counting) begin
      in_burst = 1'b1;
      command_seen = 1'b0;
      burst_start = $realtime;
    end
  end

  always @(posedge psram_ck) begin
    if (in_burst && !command_seen) begin
      command = psram_dq[15:8];
      command_seen = 1'b1;
    end
  end

  always @(posedge psram_ce_n) if (in_burst) close_burst();

  final begin
    if (in_burst) close_burst();
    $fdisplay(report, "ACTIVITY window start_ns %0.3f end_ns %0.3f counting %0d", start_ns, $realtime, counting);
    $fdisplay(report, "ACTIVITY clock clk period_low_ns %0.3f period_high_ns %0.3f edges %0d", period_low, period_high, clk_edges);
    $fdisplay(report, "ACTIVITY psram write_ns %0.3f read_ns %0.3f other_ns %0.3f writes %0d reads %0d others %0d",
             write_ns, read_ns, other_ns, writes, reads, others);
    $fflush(report);
  end

endmodule

// bound into the chip, where the pads' output enables are
bind g2d_chip g2d_io_activity u_io_activity (
  .clk           (clk),
  .rst_n         (rst_n),
  .psram_dq      (psram_dq),
  .psram_dq_oe   (psram_dq_oe),
  .psram_dqs     (psram_dqs),
  .psram_dqs_oe  (psram_dqs_oe),
  .psram_ck      (psram_ck),
  .psram_ce_n    (psram_ce_n),
  .panel_data    (panel_data),
  .panel_data_oe (panel_data_oe),
  .panel_pclk    (panel_pclk),
  .panel_hsync   (panel_hsync),
  .panel_vsync   (panel_vsync),
  .panel_de      (panel_de),
  .host_io       (host_io),
  .host_io_oe    (host_io_oe),
  .host_irq      (host_irq),
  .jtag_tdo      (jtag_tdo),
  .jtag_tdo_oe   (jtag_tdo_oe)
);
