module g2d_test (
  input  logic        clk,
  input  logic        rst_n_raw,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  input  logic        host_cs_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe,
  output logic        core_rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic        test_clock_enable,
  output logic [13:0] mbist_cmd,
  input  logic [8:0]  mbist_fail_all,
  input  logic [7:0]  functional_out,
  output logic [7:0]  scan_out
);

  localparam logic [3:0]  SCAN = 4'b0100;
  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h6D2D0001;

  logic [3:0]  instruction;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        data_tdo;
  logic        tck_muxed;
  logic        bypass_register;
  logic [31:0] idcode_register;
  logic [11:0] mbist_register;
  logic        update_ir;
  logic        scan_loaded;
  logic        tap_rst_n;
  logic        start_request;
  logic        start_request_synced;
  logic        start_request_seen;
  logic [1:0]  settle_count;
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic [8:0]  mbist_fail;
  logic [1:0]  status_synced;
  logic        scan_enable_raw;
  logic        test_mode_raw;

  // tap controller and instruction register, never scanned
  g2d_tap u_tap (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .data_tdo    (data_tdo),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_oe (jtag_tdo_oe),
    .instruction (instruction),
    .capture_dr  (capture_dr),
    .shift_dr    (shift_dr),
    .update_dr   (update_dr),
    .update_ir   (update_ir)
  );

  // test mode also needs an update-ir since the last rst_n, so that an instruction register
  // that powers up as scan with jtag_trst_n left high cannot hold the core resets off
  g2d_reset_sync u_tap_reset_sync (
    .clk       (!jtag_tck),
    .rst_n_in  (rst_n_raw),
    .test_mode (1'b0),
    .rst_n_out (tap_rst_n)
  );

  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      scan_loaded <= 1'b0;
    end else if (update_ir) begin
      scan_loaded <= 1'b1;
    end
  end

  assign test_mode_raw = (instruction == SCAN) && scan_loaded;

  // Every user of test mode hangs on this one kept buffer, so the decode is never copied
  // and the constraints can set the mode at its output.
  g2d_scan_buf u_test_mode_buf (
    .signal_in  (test_mode_raw),
    .signal_out (test_mode)
  );

  // resets
  g2d_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // scan control
  assign scan_enable_raw = test_mode && host_cs_n;

  g2d_scan_buf u_scan_en_buf (
    .signal_in  (scan_enable_raw),
    .signal_out (scan_en)
  );

  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    g2d_scan_mux u_scan_out_mux (
      .data0    (functional_out[i]),
      .data1    (1'b0),
      .select   (test_mode),
      .data_out (scan_out[i])
    );
  end

  // data registers run on clk in test mode so that scan reaches them
  g2d_clock_mux u_tck_mux (
    .clk0    (jtag_tck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (tck_muxed)
  );

  always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bypass_register <= 1'b0;
    end else if (capture_dr) begin
      bypass_register <= 1'b0;
    end else if (shift_dr) begin
      bypass_register <= jtag_tdi;
    end
  end

  always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      idcode_register <= IDCODE_VALUE;
    end else if (capture_dr) begin
      idcode_register <= IDCODE_VALUE;
    end else if (shift_dr) begin
      idcode_register <= {jtag_tdi, idcode_register[31:1]};
    end
  end

  // mbist status, whose fail bits are held data qualified by the synchronized done
  g2d_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck_muxed),
    .rst_n (jtag_trst_n),
    .d     ({mbist_done, mbist_running}),
    .q     (status_synced)
  );

  always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_register <= '0;
    end else if (capture_dr) begin
      mbist_register <= {status_synced[1] && !(|mbist_fail), mbist_fail & {9{status_synced[1]}}, status_synced};
    end else if (shift_dr) begin
      mbist_register <= {jtag_tdi, mbist_register[11:1]};
    end
  end

  // start request, held until the run is seen, so a tap reset never looks like a new start
  always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_request <= 1'b0;
    end else if (update_dr && instruction == MBIST && mbist_register[0]) begin
      start_request <= 1'b1;
    end else if (status_synced[0]) begin
      start_request <= 1'b0;
    end
  end

  always_comb begin
    case (instruction)
      IDCODE:  data_tdo = idcode_register[0];
      MBIST:   data_tdo = mbist_register[0];
      default: data_tdo = bypass_register;
    endcase
  end

  // mbist start into clk
  g2d_sync u_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_request),
    .q     (start_request_synced)
  );

  // the request survives a core reset, and its level only sets the reference until the synchronizer has filled
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      start_request_seen <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      start_request_seen <= start_request_synced;
    end
  end

  assign mbist_start = (settle_count == 2'd3) && start_request_synced && !start_request_seen;

  g2d_mbist_seq u_mbist_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (mbist_start),
    .mbist_fail_all (mbist_fail_all),
    .mbist_cmd      (mbist_cmd),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

  assign test_clock_enable = scan_en || mbist_running;

endmodule
