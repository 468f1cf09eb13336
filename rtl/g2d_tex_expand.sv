module g2d_tex_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  format,
  input  logic        in_valid,
  input  logic [31:0] in_raw,
  input  logic [3:0]  in_index,
  input  logic        in_last,
  output logic        clut_read,
  output logic [7:0]  clut_address,
  input  logic [31:0] clut_data,
  output logic        out_valid,
  output logic [31:0] out_texel,
  output logic [3:0]  out_index,
  output logic        out_last
);

  localparam logic [3:0] ARGB8888 = 4'd0;
  localparam logic [3:0] RGB565 = 4'd1;
  localparam logic [3:0] ARGB4444 = 4'd2;
  localparam logic [3:0] ARGB1555 = 4'd3;
  localparam logic [3:0] A8 = 4'd4;
  localparam logic [3:0] I8 = 4'd5;
  localparam logic [3:0] AI44 = 4'd6;

  logic        read_valid;
  logic [31:0] read_raw;
  logic [3:0]  read_index;
  logic        read_last;
  logic        merge_valid;
  logic [31:0] merge_raw;
  logic [3:0]  merge_index;
  logic        merge_last;
  logic [31:0] merge_clut;
  logic [15:0] half;
  logic [7:0]  low_byte;
  logic        read_clock;
  logic        merge_clock;

  // palette lookup
  assign clut_read = in_valid && (format == I8 || format == AI44);
  assign clut_address = format == AI44 ? {4'h0, in_raw[3:0]} : in_raw[7:0];

  g2d_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_raw <= '0;
      read_index <= '0;
      read_last <= 1'b0;
    end else begin
      read_raw <= in_raw;
      read_index <= in_index;
      read_last <= in_last;
    end
  end

  // palette data is registered as it leaves the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_clut <= '0;
    end else begin
      merge_valid <= read_valid;
      merge_clut <= clut_data;
    end
  end

  g2d_clock_gate u_merge_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gclk(merge_clock)
  );

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_raw <= '0;
      merge_index <= '0;
      merge_last <= 1'b0;
    end else begin
      merge_raw <= read_raw;
      merge_index <= read_index;
      merge_last <= read_last;
    end
  end

  // format expansion
  assign half = merge_raw[15:0];
  assign low_byte = merge_raw[7:0];

  always_comb begin
    case (format)
      RGB565: begin
        out_texel = {8'hff, half[15:11], half[15:13], half[10:5], half[10:9], half[4:0], half[4:2]};
      end
      ARGB4444: begin
        out_texel = {half[15:12], half[15:12], half[11:8], half[11:8], half[7:4], half[7:4], half[3:0], half[3:0]};
      end
      ARGB1555: begin
        out_texel = {{8{half[15]}}, half[14:10], half[14:12], half[9:5], half[9:7], half[4:0], half[4:2]};
      end
      A8: begin
        out_texel = {low_byte, 24'h0};
      end
      I8: begin
        out_texel = merge_clut;
      end
      AI44: begin
        out_texel = {low_byte[7:4], low_byte[7:4], merge_clut[23:0]};
      end
      ARGB8888: begin
        out_texel = merge_raw;
      end
      default: begin
        out_texel = merge_raw;
      end
    endcase
  end

  assign out_valid = merge_valid;
  assign out_index = merge_index;
  assign out_last = merge_last;

endmodule
