module g2d_tex_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       invalidate,
  input  logic       clear_valid,
  input  logic [5:0] clear_set,
  input  logic       write_valid,
  input  logic [5:0] write_set,
  input  logic [9:0] write_tag,
  input  logic [5:0] segment_u0,
  input  logic [5:0] segment_u1,
  input  logic [9:0] row_v0,
  input  logic [9:0] row_v1,
  output logic [3:0] hit
);

  logic [63:0] line_valid;
  // every entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [9:0]  line_tag [64];
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] line_clock;
  logic [10:0] row0_entry [4];
  logic [10:0] row1_entry [4];
  logic [10:0] entry00;
  logic [10:0] entry10;
  logic [10:0] entry01;
  logic [10:0] entry11;

  // tag store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (invalidate) begin
      line_valid <= '0;
    end else begin
      if (clear_valid) begin
        line_valid[clear_set] <= 1'b0;
      end
      if (write_valid) begin
        line_valid[write_set] <= 1'b1;
      end
    end
  end

  // one clock gate per tag entry
  for (genvar i = 0; i < 64; i++) begin : g_line
    g2d_clock_gate u_line_gate (
      .clk(clk),
      .enable(write_valid && write_set == 6'(i)),
      .test_enable(scan_en),
      .gclk(line_clock[i])
    );

    always_ff @(posedge line_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        line_tag[i] <= '0;
      end else begin
        line_tag[i] <= write_tag;
      end
    end
  end

  // the set is {v[3:0], u[5:4]}, so the four sets of each texel row are picked first
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row0_entry[i] = {line_valid[{row_v0[3:0], 2'(i)}], line_tag[{row_v0[3:0], 2'(i)}]};
      row1_entry[i] = {line_valid[{row_v1[3:0], 2'(i)}], line_tag[{row_v1[3:0], 2'(i)}]};
    end
  end

  assign entry00 = row0_entry[segment_u0[1:0]];
  assign entry10 = row0_entry[segment_u1[1:0]];
  assign entry01 = row1_entry[segment_u0[1:0]];
  assign entry11 = row1_entry[segment_u1[1:0]];

  // lookups
  assign hit[0] = entry00 == {1'b1, row_v0[9:4], segment_u0[5:2]};
  assign hit[1] = entry10 == {1'b1, row_v0[9:4], segment_u1[5:2]};
  assign hit[2] = entry01 == {1'b1, row_v1[9:4], segment_u0[5:2]};
  assign hit[3] = entry11 == {1'b1, row_v1[9:4], segment_u1[5:2]};

endmodule
