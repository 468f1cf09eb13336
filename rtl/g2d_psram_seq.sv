module g2d_psram_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_write,
  input  logic [23:0] start_addr,
  input  logic [3:0]  start_len,
  output logic        free,
  output logic        free_next,
  output logic        busy,

  input  logic [31:0] wdata,
  input  logic [3:0]  wmask,
  output logic        wdata_pop,
  output logic        rdata_valid,
  output logic [31:0] rdata,
  output logic        wr_done,

  output logic        psram_ck,
  output logic        psram_ce_n,
  output logic [15:0] psram_dq_out,
  output logic [15:0] psram_dq_oe,
  input  logic [15:0] psram_dq_in,
  output logic [1:0]  psram_dqs_out,
  output logic [1:0]  psram_dqs_oe
);

  localparam logic [7:0] READ_COMMAND = 8'hA0;
  localparam logic [7:0] WRITE_COMMAND = 8'h20;

  logic [6:0]  step;
  logic        write;
  logic [23:0] address;
  logic [6:0]  last_edge_step;
  logic [6:0]  close_step;
  logic [6:0]  end_step;
  logic [6:0]  decide_step;
  logic        last_step;

  logic        edge_phase;
  logic        load_phase;
  logic        write_window;
  logic        take;
  logic        beat_load;
  logic        read_window;
  logic        read_low;
  logic        read_high;
  logic        close;

  logic [31:0] write_word;
  logic [3:0]  write_mask;
  logic [15:0] read_low_half;

  logic        psram_ck_q;
  logic        psram_ce_n_q;
  logic [15:0] psram_dq_q;
  logic [15:0] psram_dq_oe_q;
  logic [1:0]  psram_dqs_q;
  logic [1:0]  psram_dqs_oe_q;
  logic [15:0] psram_dq_in_q;
  logic        clocked;
  logic        step_clock;
  logic        start_clock;
  logic        take_clock;
  logic        low_clock;
  logic        high_clock;

  // burst step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy) begin
      busy <= !last_step;
    end
  end

  // busy keeps its own hold, so that no gate that a test enable opens can start a burst on the
  // pads
  g2d_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= '0;
    end else begin
      step <= step + 7'd1;
    end
  end

  g2d_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (start_clock)
  );

  // CK edge e is made at the end of step 2e+1 and beat b rides on edge 10+b. CE_N rises
  // two steps after the last beat is sampled and stays high for four steps.

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
      last_edge_step <= '0;
      close_step <= '0;
      end_step <= '0;
      decide_step <= '0;
    end else begin
      write <= start_write;
      address <= start_addr;
      last_edge_step <= {5'(start_len) + 5'd5, 2'd3};
      close_step <= {5'(start_len) + 5'd6, 2'd2};
      end_step <= {5'(start_len) + 5'd7, 2'd1};
      decide_step <= {5'(start_len) + 5'd7, 2'd0};
    end
  end

  assign last_step = busy && (step == end_step);
  assign free = !busy || last_step;
  assign free_next = !busy || (step == decide_step);

  // phases
  assign edge_phase = busy && step[0] && (step <= last_edge_step);
  assign load_phase = busy && !step[0];
  assign take = busy && write_window && (step[1:0] == 2'd3);
  assign beat_load = load_phase && write_window;
  assign read_window = busy && !write && (step >= 7'd24) && (step <= close_step);
  assign read_low = read_window && (step[1:0] == 2'd0);
  assign read_high = read_window && (step[1:0] == 2'd2);
  assign close = load_phase && (step == close_step);

  // The write data window is registered a step ahead, because its compare would otherwise sit
  // in front of the DQ flops, which are spread along the east pads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_window <= 1'b0;
    end else if (start) begin
      write_window <= 1'b0;
    end else if (busy) begin
      write_window <= write && (step >= 7'd18) && (step + 7'd1 < last_edge_step);
    end
  end

  // write word from the client
  g2d_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_mask <= '0;
    end else begin
      write_word <= wdata;
      write_mask <= wmask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_pop <= 1'b0;
    end else begin
      wdata_pop <= take;
    end
  end

  // pad flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_ck_q <= 1'b0;
    end else if (edge_phase) begin
      psram_ck_q <= !step[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_ce_n_q <= 1'b1;
    end else if (load_phase && step == 7'd0) begin
      psram_ce_n_q <= 1'b0;
    end else if (close) begin
      psram_ce_n_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_dq_q <= '0;
    end else if (load_phase && step == 7'd0) begin
      psram_dq_q <= {write ? WRITE_COMMAND : READ_COMMAND, address[23:16]};
    end else if (load_phase && step == 7'd2) begin
      psram_dq_q <= address[15:0];
    end else if (beat_load) begin
      psram_dq_q <= step[1] ? write_word[31:16] : write_word[15:0];
    end
  end

  // one output enable flop for each pad, so that each can sit beside its pad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_dq_oe_q <= '0;
    end else if (load_phase && step == 7'd0) begin
      psram_dq_oe_q <= '1;
    end else if (load_phase && step == 7'd4) begin
      psram_dq_oe_q <= {16{write}};
    end else if (close) begin
      psram_dq_oe_q <= '0;
    end
  end

  // byte masks go out inverted: DQS high masks a byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_dqs_q <= '0;
    end else if (beat_load) begin
      psram_dqs_q <= step[1] ? ~write_mask[3:2] : ~write_mask[1:0];
    end else if (close) begin
      psram_dqs_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_dqs_oe_q <= '0;
    end else if (load_phase && step == 7'd0) begin
      psram_dqs_oe_q <= {2{write}};
    end else if (close) begin
      psram_dqs_oe_q <= '0;
    end
  end

  // Read beats are sampled on every clock and used two clocks after the edge that made
  // their CK edge, which the constraints state as a two-cycle path from psram_dq.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psram_dq_in_q <= '0;
    end else begin
      psram_dq_in_q <= psram_dq_in;
    end
  end

  // read word assembly
  g2d_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (read_low),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_low_half <= '0;
    end else begin
      read_low_half <= psram_dq_in_q;
    end
  end

  g2d_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (read_high),
    .test_enable (scan_en),
    .gclk        (high_clock)
  );

  always_ff @(posedge high_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= {psram_dq_in_q, read_low_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_valid <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      rdata_valid <= read_high;
      wr_done <= close && write;
    end
  end

  assign psram_ck = psram_ck_q;
  assign psram_ce_n = psram_ce_n_q;
  assign psram_dq_out = psram_dq_q;
  assign psram_dq_oe = psram_dq_oe_q;
  assign psram_dqs_out = psram_dqs_q;
  assign psram_dqs_oe = psram_dqs_oe_q;

  // the first edge of the gated clock has no past sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // The pad outputs are timed with a one-cycle hold multicycle against psram_ck, which
  // is safe only while every pad flop but the clock loads in the cycle before a CK edge.
  output_load_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    clocked && !$stable({psram_ce_n_q, psram_dq_q, psram_dq_oe_q, psram_dqs_q, psram_dqs_oe_q}) |-> $past(load_phase)
  );

  clock_edge_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    clocked && !$stable(psram_ck_q) |-> $past(edge_phase)
  );

  // The read capture is timed as a two-cycle path from psram_ck, which holds only while the read
  // word takes psram_dq_in_q two clk edges after the edge that made that beat's CK edge, with
  // the low half on a rising edge and the high half on a falling one.
  read_beat_phase_low : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_low |-> $past(psram_ck_q, 2) && !$past(psram_ck_q, 3) && $past(psram_ck_q, 1)
  );

  read_beat_phase_high : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_high |-> !$past(psram_ck_q, 2) && $past(psram_ck_q, 3) && !$past(psram_ck_q, 1)
  );

  write_window_on_step : assert property (
    @(posedge clk) disable iff (!rst_n)
    busy |-> write_window == (write && (step >= 7'd19) && (step < last_edge_step))
  );

  clock_low_while_deselected : assert property (
    @(posedge clk) disable iff (!rst_n)
    psram_ce_n_q |-> !psram_ck_q
  );

  start_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> free
  );

endmodule
