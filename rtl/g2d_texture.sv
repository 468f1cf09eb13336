module g2d_texture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_clock_enable,
  input  logic [13:0] mbist_cmd,
  output logic [4:0]  mbist_fail,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        tex_invalidate,
  input  logic        clut_we,
  input  logic [7:0]  clut_addr,
  input  logic [31:0] clut_wdata,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_setup,
  input  logic        in_row_start,
  input  logic        in_last,
  input  logic [10:0] in_x,
  input  logic [10:0] in_y,
  input  logic [7:0]  in_coverage,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_setup,
  output logic        out_last,
  output logic [10:0] out_x,
  output logic [10:0] out_y,
  output logic [7:0]  out_coverage,
  output logic [31:0] out_texel,
  output logic        setup_latched,
  output logic        err_wrap,
  output logic        err_rle,
  output logic        tf_req_valid,
  input  logic        tf_req_ready,
  output logic        tf_req_write,
  output logic [23:0] tf_req_addr,
  output logic [3:0]  tf_req_len,
  output logic [31:0] tf_wdata,
  output logic [3:0]  tf_wmask,
  input  logic        tf_wdata_pop,
  input  logic        tf_rdata_valid,
  input  logic [31:0] tf_rdata,
  input  logic        tf_wr_done,
  output logic        idle
);

  logic        gated_clock;
  logic        clock_enable;
  logic [8:0]  shadow_clock;
  logic        base_clock;
  logic        format_clock;
  logic        size_clock;
  logic        t3_clock;
  logic        filter_clock;
  logic        t4_clock;
  logic        t5_clock;
  logic        t6_clock;

  logic [31:0] shadow_u0;
  logic [31:0] shadow_v0;
  logic [31:0] shadow_dudx;
  logic [31:0] shadow_dvdx;
  logic [31:0] shadow_dudy;
  logic [31:0] shadow_dvdy;
  logic [2:0]  shadow_control;
  logic [31:0] shadow_const_color;
  logic [23:0] shadow_color_key;

  logic [23:0] texture_base;
  logic [15:0] texture_stride;
  logic [3:0]  texture_format;
  logic        texture_rle;
  logic        texture_wrap_u;
  logic        texture_wrap_v;
  logic [9:0]  width_m1;
  logic [9:0]  height_m1;
  logic        width_power;
  logic        height_power;
  logic        wrap_u;
  logic        wrap_v;

  logic        item_valid;
  logic        item_ready;
  logic        item_setup;
  logic        item_row_start;
  logic        item_last;
  logic [10:0] item_x;
  logic [10:0] item_y;
  logic [7:0]  item_coverage;
  logic        item_kept;
  logic        item_take;
  logic        setup_take;
  logic        setup_in_flight;
  logic        rle_misuse;

  logic        primitive_fetch;
  logic        primitive_zero;
  logic        primitive_bilinear;
  logic        primitive_key;
  logic [31:0] primitive_const_color;
  logic [23:0] primitive_color_key;
  logic [31:0] filter_const_color;
  logic [23:0] filter_color_key;

  logic [31:0] step_u;
  logic [31:0] step_v;
  logic [9:0]  coord_u0;
  logic [9:0]  coord_u1;
  logic [9:0]  coord_v0;
  logic [9:0]  coord_v1;
  logic [7:0]  coord_fu;
  logic [7:0]  coord_fv;

  logic        t0_valid;
  logic        t0_setup;
  logic        t0_last;
  logic [10:0] t0_x;
  logic [10:0] t0_y;
  logic [7:0]  t0_coverage;
  logic        t0_fetch;
  logic        t0_zero;
  logic        t0_bilinear;
  logic        t0_key;
  logic [9:0]  t0_u0;
  logic [9:0]  t0_u1;
  logic [9:0]  t0_v0;
  logic [9:0]  t0_v1;
  logic [7:0]  t0_fu;
  logic [7:0]  t0_fv;

  logic [3:0]  tag_hit;
  logic [3:0]  texel_needed;
  logic [3:0]  line_missing;
  logic        lines_present;
  logic        miss_request;
  logic [9:0]  miss_row;
  logic [5:0]  miss_segment;
  logic        read_enable;
  logic [3:0]  bank_read;
  logic [7:0]  bank_read_address [4];
  logic [7:0]  texel_select;

  logic        t1_valid;
  logic        t1_setup;
  logic        t1_last;
  logic [10:0] t1_x;
  logic [10:0] t1_y;
  logic [7:0]  t1_coverage;
  logic        t1_fetch;
  logic        t1_zero;
  logic        t1_key;
  logic [7:0]  t1_fu;
  logic [7:0]  t1_fv;
  logic [7:0]  t1_select;

  logic        t3_valid;
  logic        t3_setup;
  logic        t3_last;
  logic [10:0] t3_x;
  logic [10:0] t3_y;
  logic [7:0]  t3_coverage;
  logic        t3_fetch;
  logic        t3_zero;
  logic        t3_key;
  logic [7:0]  t3_fu;
  logic [7:0]  t3_fv;
  logic [7:0]  t3_select;
  logic [127:0] t3_bank;
  logic [127:0] crossbar_texels;

  logic        t4_valid;
  logic        t4_setup;
  logic        t4_last;
  logic [10:0] t4_x;
  logic [10:0] t4_y;
  logic [7:0]  t4_coverage;
  logic [7:0]  t4_fu;
  logic [7:0]  t4_fv;
  logic [127:0] t4_texels;

  logic        t5_valid;
  logic        t5_setup;
  logic        t5_last;
  logic [10:0] t5_x;
  logic [10:0] t5_y;
  logic [7:0]  t5_coverage;

  logic        t6_valid;
  logic        t6_setup;
  logic        t6_last;
  logic [10:0] t6_x;
  logic [10:0] t6_y;
  logic [7:0]  t6_coverage;

  logic        ready_t0;
  logic        ready_t1;
  logic        ready_t3;
  logic        ready_t4;
  logic        ready_t5;
  logic        ready_t6;
  logic        advance_t1;

  logic        fill_busy;
  logic        fill_idle;
  logic        fill_tag_clear;
  logic [5:0]  fill_tag_clear_set;
  logic        fill_tag_write;
  logic [5:0]  fill_tag_write_set;
  logic [9:0]  fill_tag_value;
  logic [3:0]  fill_bank_write;
  logic [7:0]  fill_bank_address;
  logic [31:0] fill_bank_data;
  logic        fill_clut_read;
  logic [7:0]  fill_clut_address;
  logic [31:0] clut_rdata;
  logic [31:0] bank_rdata [4];
  logic [3:0]  bank_fail;
  logic        clut_fail;

  // clock gate
  assign clock_enable = in_valid || cfg_we || tex_invalidate || clut_we || tf_rdata_valid || !idle;

  g2d_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_clock_enable),
    .gclk(gated_clock)
  );

  // shadow registers, one clock gate per address
  localparam logic [7:0] SHADOW_ADDRESS [9] = '{8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h38, 8'h39, 8'h3b};

  for (genvar a = 0; a < 9; a++) begin : g_shadow
    g2d_clock_gate u_shadow_gate (
      .clk(gated_clock),
      .enable(cfg_we && cfg_addr == SHADOW_ADDRESS[a]),
      .test_enable(scan_en),
      .gclk(shadow_clock[a])
    );
  end

  always_ff @(posedge shadow_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_u0 <= '0;
    end else begin
      shadow_u0 <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_v0 <= '0;
    end else begin
      shadow_v0 <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dudx <= '0;
    end else begin
      shadow_dudx <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dvdx <= '0;
    end else begin
      shadow_dvdx <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dudy <= '0;
    end else begin
      shadow_dudy <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dvdy <= '0;
    end else begin
      shadow_dvdy <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_control <= '0;
    end else begin
      shadow_control <= cfg_wdata[2:0];
    end
  end

  always_ff @(posedge shadow_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_const_color <= '0;
    end else begin
      shadow_const_color <= cfg_wdata;
    end
  end

  always_ff @(posedge shadow_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_color_key <= '0;
    end else begin
      shadow_color_key <= cfg_wdata[23:0];
    end
  end

  // texture descriptor, written only while the unit is idle
  g2d_clock_gate u_base_gate (
    .clk(gated_clock),
    .enable(cfg_we && cfg_addr == 8'h50),
    .test_enable(scan_en),
    .gclk(base_clock)
  );

  g2d_clock_gate u_format_gate (
    .clk(gated_clock),
    .enable(cfg_we && cfg_addr == 8'h51),
    .test_enable(scan_en),
    .gclk(format_clock)
  );

  g2d_clock_gate u_size_gate (
    .clk(gated_clock),
    .enable(cfg_we && cfg_addr == 8'h52),
    .test_enable(scan_en),
    .gclk(size_clock)
  );

  always_ff @(posedge base_clock or negedge rst_n) begin
    if (!rst_n) begin
      texture_base <= '0;
    end else begin
      texture_base <= cfg_wdata[23:0];
    end
  end

  always_ff @(posedge format_clock or negedge rst_n) begin
    if (!rst_n) begin
      texture_stride <= '0;
      texture_format <= '0;
      texture_rle <= 1'b0;
      texture_wrap_u <= 1'b0;
      texture_wrap_v <= 1'b0;
    end else begin
      texture_stride <= cfg_wdata[15:0];
      texture_format <= cfg_wdata[19:16];
      texture_rle <= cfg_wdata[20];
      texture_wrap_u <= cfg_wdata[21];
      texture_wrap_v <= cfg_wdata[22];
    end
  end

  always_ff @(posedge size_clock or negedge rst_n) begin
    if (!rst_n) begin
      width_m1 <= '0;
      height_m1 <= '0;
    end else begin
      width_m1 <= cfg_wdata[9:0];
      height_m1 <= cfg_wdata[25:16];
    end
  end

  always_ff @(posedge gated_clock) begin
    assert (!(cfg_we && cfg_addr inside {8'h50, 8'h51, 8'h52} && !idle))
      else $error("texture descriptor written while the texture unit is busy");
  end

  // wrap only on power-of-two sizes
  assign width_power = (width_m1 & (width_m1 + 10'd1)) == '0;
  assign height_power = (height_m1 & (height_m1 + 10'd1)) == '0;
  assign wrap_u = texture_wrap_u && width_power;
  assign wrap_v = texture_wrap_v && height_power;

  // input skid
  g2d_skid #(
    .WIDTH(33)
  ) u_input (
    .clk(gated_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_setup, in_row_start, in_last, in_x, in_y, in_coverage}),
    .out_valid(item_valid),
    .out_ready(item_ready),
    .out_data({item_setup, item_row_start, item_last, item_x, item_y, item_coverage})
  );

  // T0 admission
  assign item_kept = item_setup || item_coverage != '0;

  // a setup item waits until the previous one has taken its colors into T4
  assign setup_in_flight = t0_valid && t0_setup || t1_valid && t1_setup || t3_valid && t3_setup;
  assign item_ready = item_setup ? ready_t0 && !setup_in_flight : !item_kept || ready_t0;
  assign item_take = item_valid && item_ready;
  assign setup_take = item_take && item_setup;

  assign rle_misuse = texture_rle && (shadow_control[1]
                                   || shadow_dudx != 32'h0001_0000
                                   || shadow_dvdx != 32'h0
                                   || shadow_dudy != 32'h0
                                   || shadow_dvdy != 32'h0001_0000);

  // primitive state taken at the setup item
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      primitive_fetch <= 1'b0;
      primitive_zero <= 1'b0;
      primitive_bilinear <= 1'b0;
      primitive_key <= 1'b0;
      primitive_const_color <= '0;
      primitive_color_key <= '0;
    end else if (setup_take) begin
      primitive_fetch <= shadow_control[0] && !rle_misuse;
      primitive_zero <= shadow_control[0] && rle_misuse;
      primitive_bilinear <= shadow_control[0] && !rle_misuse && shadow_control[1];
      primitive_key <= shadow_control[2];
      primitive_const_color <= shadow_const_color;
      primitive_color_key <= shadow_color_key;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      setup_latched <= 1'b0;
      err_wrap <= 1'b0;
      err_rle <= 1'b0;
    end else begin
      setup_latched <= setup_take;
      err_wrap <= setup_take && shadow_control[0]
               && (texture_wrap_u && !width_power || texture_wrap_v && !height_power);
      err_rle <= setup_take && shadow_control[0] && rle_misuse;
    end
  end

  // T0 stepping and texel coordinates
  g2d_tex_step u_step (
    .clk(gated_clock),
    .rst_n(rst_n),
    .take(item_take),
    .setup(item_setup),
    .row_start(item_row_start),
    .start_u(shadow_u0),
    .start_v(shadow_v0),
    .step_u_x(shadow_dudx),
    .step_v_x(shadow_dvdx),
    .step_u_y(shadow_dudy),
    .step_v_y(shadow_dvdy),
    .half_texel(shadow_control[1]),
    .u(step_u),
    .v(step_v)
  );

  g2d_tex_coord u_coord_u (
    .position(step_u),
    .size_m1(width_m1),
    .wrap(wrap_u),
    .texel0(coord_u0),
    .texel1(coord_u1),
    .fraction(coord_fu)
  );

  g2d_tex_coord u_coord_v (
    .position(step_v),
    .size_m1(height_m1),
    .wrap(wrap_v),
    .texel0(coord_v0),
    .texel1(coord_v1),
    .fraction(coord_fv)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
    end else if (ready_t0) begin
      t0_valid <= item_take && item_kept;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t0_setup <= 1'b0;
      t0_last <= 1'b0;
      t0_x <= '0;
      t0_y <= '0;
      t0_coverage <= '0;
      t0_fetch <= 1'b0;
      t0_zero <= 1'b0;
      t0_bilinear <= 1'b0;
      t0_key <= 1'b0;
      t0_u0 <= '0;
      t0_u1 <= '0;
      t0_v0 <= '0;
      t0_v1 <= '0;
      t0_fu <= '0;
      t0_fv <= '0;
    end else if (item_take && item_kept) begin
      t0_setup <= item_setup;
      t0_last <= item_last;
      t0_x <= item_x;
      t0_y <= item_y;
      t0_coverage <= item_coverage;
      t0_fetch <= primitive_fetch;
      t0_zero <= primitive_zero;
      t0_bilinear <= primitive_bilinear;
      t0_key <= primitive_key;
      t0_u0 <= coord_u0;
      t0_u1 <= coord_u1;
      t0_v0 <= coord_v0;
      t0_v1 <= coord_v1;
      t0_fu <= primitive_bilinear ? coord_fu : 8'h0;
      t0_fv <= primitive_bilinear ? coord_fv : 8'h0;
    end
  end

  // T1 tag compares
  g2d_tex_tags u_tags (
    .clk(gated_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .invalidate(tex_invalidate),
    .clear_valid(fill_tag_clear),
    .clear_set(fill_tag_clear_set),
    .write_valid(fill_tag_write),
    .write_set(fill_tag_write_set),
    .write_tag(fill_tag_value),
    .segment_u0(t0_u0[9:4]),
    .segment_u1(t0_u1[9:4]),
    .row_v0(t0_v0),
    .row_v1(t0_v1),
    .hit(tag_hit)
  );

  always_comb begin
    if (!t0_fetch || t0_setup) begin
      texel_needed = 4'b0000;
    end else if (t0_bilinear) begin
      texel_needed = 4'b1111;
    end else begin
      texel_needed = 4'b0001;
    end
  end

  assign line_missing = texel_needed & ~tag_hit;
  assign lines_present = line_missing == '0 && !fill_busy;
  // A fill waits until T1 is empty, because an item held there by a stall further on takes
  // its bank data into T3 only when it moves, and the datasheet does not say that DOUT
  // survives a write.
  assign miss_request = t0_valid && line_missing != '0 && !t1_valid;

  always_comb begin
    if (line_missing[0]) begin
      miss_row = t0_v0;
      miss_segment = t0_u0[9:4];
    end else if (line_missing[1]) begin
      miss_row = t0_v0;
      miss_segment = t0_u1[9:4];
    end else if (line_missing[2]) begin
      miss_row = t0_v1;
      miss_segment = t0_u0[9:4];
    end else begin
      miss_row = t0_v1;
      miss_segment = t0_u1[9:4];
    end
  end

  // pipeline handshake
  assign ready_t6 = !t6_valid || out_ready;
  assign ready_t5 = !t5_valid || ready_t6;
  assign ready_t4 = !t4_valid || ready_t5;
  assign ready_t3 = !t3_valid || ready_t4;
  assign ready_t1 = !t1_valid || ready_t3;
  assign advance_t1 = t0_valid && lines_present && ready_t1;
  assign ready_t0 = !t0_valid || advance_t1;

  // bank reads start without waiting for the tag result, which only decides whether the item moves on
  assign read_enable = t0_valid && t0_fetch && !t0_setup && ready_t1 && !fill_busy;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_enable && (t0_bilinear || 2'(b) == {t0_v0[0], t0_u0[0]});
      bank_read_address[b][7:5] = t0_v0[0] == b[1] ? t0_v0[3:1] : t0_v1[3:1];
      bank_read_address[b][4:0] = t0_u0[0] == b[0] ? t0_u0[5:1] : t0_u1[5:1];
    end
  end

  assign texel_select[1:0] = {t0_v0[0], t0_u0[0]};
  assign texel_select[3:2] = t0_bilinear ? {t0_v0[0], t0_u1[0]} : texel_select[1:0];
  assign texel_select[5:4] = t0_bilinear ? {t0_v1[0], t0_u0[0]} : texel_select[1:0];
  assign texel_select[7:6] = t0_bilinear ? {t0_v1[0], t0_u1[0]} : texel_select[1:0];

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (ready_t1) begin
      t1_valid <= advance_t1;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t1_setup <= 1'b0;
      t1_last <= 1'b0;
      t1_x <= '0;
      t1_y <= '0;
      t1_coverage <= '0;
      t1_fetch <= 1'b0;
      t1_zero <= 1'b0;
      t1_key <= 1'b0;
      t1_fu <= '0;
      t1_fv <= '0;
      t1_select <= '0;
    end else if (advance_t1) begin
      t1_setup <= t0_setup;
      t1_last <= t0_last;
      t1_x <= t0_x;
      t1_y <= t0_y;
      t1_coverage <= t0_coverage;
      t1_fetch <= t0_fetch;
      t1_zero <= t0_zero;
      t1_key <= t0_key;
      t1_fu <= t0_fu;
      t1_fv <= t0_fv;
      t1_select <= texel_select;
    end
  end

  // T2 bank read, banks by texel parity
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge gated_clock) begin
      assert (!(bank_read[b] && fill_bank_write[b]))
        else $error("texture bank %0d read and filled in one cycle", b);
    end
  end

  // T3 takes the bank data of an item held at T1 only when it moves on, so no fill may
  // write the banks before that
  always_ff @(posedge gated_clock) begin
    assert (!(t1_valid && fill_bank_write != '0))
      else $error("texture banks filled under an item held at T1");
  end

  g2d_sram_1p256x32 u_bank0 (
    .clk(gated_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(bank_fail[0]),
    .en(bank_read[0] || fill_bank_write[0]),
    .we(fill_bank_write[0]),
    .addr(fill_bank_write[0] ? fill_bank_address : bank_read_address[0]),
    .wdata(fill_bank_data),
    .wmask(32'hffff_ffff),
    .rdata(bank_rdata[0])
  );

  g2d_sram_1p256x32 u_bank1 (
    .clk(gated_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(bank_fail[1]),
    .en(bank_read[1] || fill_bank_write[1]),
    .we(fill_bank_write[1]),
    .addr(fill_bank_write[1] ? fill_bank_address : bank_read_address[1]),
    .wdata(fill_bank_data),
    .wmask(32'hffff_ffff),
    .rdata(bank_rdata[1])
  );

  g2d_sram_1p256x32 u_bank2 (
    .clk(gated_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(bank_fail[2]),
    .en(bank_read[2] || fill_bank_write[2]),
    .we(fill_bank_write[2]),
    .addr(fill_bank_write[2] ? fill_bank_address : bank_read_address[2]),
    .wdata(fill_bank_data),
    .wmask(32'hffff_ffff),
    .rdata(bank_rdata[2])
  );

  g2d_sram_1p256x32 u_bank3 (
    .clk(gated_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(bank_fail[3]),
    .en(bank_read[3] || fill_bank_write[3]),
    .we(fill_bank_write[3]),
    .addr(fill_bank_write[3] ? fill_bank_address : bank_read_address[3]),
    .wdata(fill_bank_data),
    .wmask(32'hffff_ffff),
    .rdata(bank_rdata[3])
  );

  // T3 bank output registers
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else if (ready_t3) begin
      t3_valid <= t1_valid;
    end
  end

  g2d_clock_gate u_t3_gate (
    .clk(gated_clock),
    .enable(ready_t3 && t1_valid),
    .test_enable(scan_en),
    .gclk(t3_clock)
  );

  always_ff @(posedge t3_clock or negedge rst_n) begin
    if (!rst_n) begin
      t3_setup <= 1'b0;
      t3_last <= 1'b0;
      t3_x <= '0;
      t3_y <= '0;
      t3_coverage <= '0;
      t3_fetch <= 1'b0;
      t3_zero <= 1'b0;
      t3_key <= 1'b0;
      t3_fu <= '0;
      t3_fv <= '0;
      t3_select <= '0;
      t3_bank <= '0;
    end else begin
      t3_setup <= t1_setup;
      t3_last <= t1_last;
      t3_x <= t1_x;
      t3_y <= t1_y;
      t3_coverage <= t1_coverage;
      t3_fetch <= t1_fetch;
      t3_zero <= t1_zero;
      t3_key <= t1_key;
      t3_fu <= t1_fu;
      t3_fv <= t1_fv;
      t3_select <= t1_select;
      t3_bank <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
    end
  end

  // T4 crossbar, alpha-only merge and color key
  g2d_tex_crossbar u_crossbar (
    .bank_data(t3_bank),
    .select(t3_select),
    .fetch(t3_fetch),
    .zero(t3_zero),
    .key_enable(t3_key),
    .alpha_only(texture_format == 4'd4),
    .const_color(filter_const_color),
    .color_key(filter_color_key),
    .texels(crossbar_texels)
  );

  g2d_clock_gate u_filter_gate (
    .clk(gated_clock),
    .enable(ready_t4 && t3_valid && t3_setup),
    .test_enable(scan_en),
    .gclk(filter_clock)
  );

  always_ff @(posedge filter_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_const_color <= '0;
      filter_color_key <= '0;
    end else begin
      filter_const_color <= primitive_const_color;
      filter_color_key <= primitive_color_key;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
    end else if (ready_t4) begin
      t4_valid <= t3_valid;
    end
  end

  g2d_clock_gate u_t4_gate (
    .clk(gated_clock),
    .enable(ready_t4 && t3_valid),
    .test_enable(scan_en),
    .gclk(t4_clock)
  );

  always_ff @(posedge t4_clock or negedge rst_n) begin
    if (!rst_n) begin
      t4_setup <= 1'b0;
      t4_last <= 1'b0;
      t4_x <= '0;
      t4_y <= '0;
      t4_coverage <= '0;
      t4_fu <= '0;
      t4_fv <= '0;
      t4_texels <= '0;
    end else begin
      t4_setup <= t3_setup;
      t4_last <= t3_last;
      t4_x <= t3_x;
      t4_y <= t3_y;
      t4_coverage <= t3_coverage;
      t4_fu <= t3_fu;
      t4_fv <= t3_fv;
      t4_texels <= crossbar_texels;
    end
  end

  // T5 and T6 filter
  g2d_bilinear u_bilinear (
    .clk(gated_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_horizontal(ready_t5 && t4_valid),
    .load_vertical(ready_t6 && t5_valid),
    .texels(t4_texels),
    .fraction_u(t4_fu),
    .fraction_v(t4_fv),
    .texel(out_texel)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
      t6_valid <= 1'b0;
    end else begin
      if (ready_t5) begin
        t5_valid <= t4_valid;
      end
      if (ready_t6) begin
        t6_valid <= t5_valid;
      end
    end
  end

  g2d_clock_gate u_t5_gate (
    .clk(gated_clock),
    .enable(ready_t5 && t4_valid),
    .test_enable(scan_en),
    .gclk(t5_clock)
  );

  g2d_clock_gate u_t6_gate (
    .clk(gated_clock),
    .enable(ready_t6 && t5_valid),
    .test_enable(scan_en),
    .gclk(t6_clock)
  );

  always_ff @(posedge t5_clock or negedge rst_n) begin
    if (!rst_n) begin
      t5_setup <= 1'b0;
      t5_last <= 1'b0;
      t5_x <= '0;
      t5_y <= '0;
      t5_coverage <= '0;
    end else begin
      t5_setup <= t4_setup;
      t5_last <= t4_last;
      t5_x <= t4_x;
      t5_y <= t4_y;
      t5_coverage <= t4_coverage;
    end
  end

  always_ff @(posedge t6_clock or negedge rst_n) begin
    if (!rst_n) begin
      t6_setup <= 1'b0;
      t6_last <= 1'b0;
      t6_x <= '0;
      t6_y <= '0;
      t6_coverage <= '0;
    end else begin
      t6_setup <= t5_setup;
      t6_last <= t5_last;
      t6_x <= t5_x;
      t6_y <= t5_y;
      t6_coverage <= t5_coverage;
    end
  end

  assign out_valid = t6_valid;
  assign out_setup = t6_setup;
  assign out_last = t6_last;
  assign out_x = t6_x;
  assign out_y = t6_y;
  assign out_coverage = t6_coverage;

  // fill engine
  g2d_tex_fill u_fill (
    .clk(gated_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .invalidate(tex_invalidate),
    .base(texture_base),
    .stride(texture_stride),
    .format(texture_format),
    .rle(texture_rle),
    .width_m1(width_m1),
    .request_valid(miss_request),
    .request_row(miss_row),
    .request_segment(miss_segment),
    .busy(fill_busy),
    .idle(fill_idle),
    .tag_clear(fill_tag_clear),
    .tag_clear_set(fill_tag_clear_set),
    .tag_write(fill_tag_write),
    .tag_write_set(fill_tag_write_set),
    .tag_value(fill_tag_value),
    .bank_write(fill_bank_write),
    .bank_address(fill_bank_address),
    .bank_data(fill_bank_data),
    .clut_read(fill_clut_read),
    .clut_address(fill_clut_address),
    .clut_data(clut_rdata),
    .tf_req_valid(tf_req_valid),
    .tf_req_ready(tf_req_ready),
    .tf_req_addr(tf_req_addr),
    .tf_req_len(tf_req_len),
    .tf_rdata_valid(tf_rdata_valid),
    .tf_rdata(tf_rdata)
  );

  assign tf_req_write = 1'b0;
  assign tf_wdata = '0;
  assign tf_wmask = '0;

  always_ff @(posedge gated_clock) begin
    assert (!tf_wdata_pop && !tf_wr_done)
      else $error("write response on the read-only texture fill port");
  end

  // palette, loaded only while every unit is idle
  always_ff @(posedge gated_clock) begin
    assert (!(clut_we && fill_clut_read))
      else $error("palette written during a fill");
  end

  g2d_sram_1p256x32 u_clut (
    .clk(gated_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(clut_fail),
    .en(clut_we || fill_clut_read),
    .we(clut_we),
    .addr(clut_we ? clut_addr : fill_clut_address),
    .wdata(clut_wdata),
    .wmask(32'hffff_ffff),
    .rdata(clut_rdata)
  );

  assign mbist_fail = {clut_fail, bank_fail[3], bank_fail[2], bank_fail[1], bank_fail[0]};

  assign idle = !item_valid && !t0_valid && !t1_valid && !t3_valid && !t4_valid && !t5_valid && !t6_valid && fill_idle;

endmodule
