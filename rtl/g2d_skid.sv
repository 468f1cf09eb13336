module g2d_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             output_load;
  logic             spare_load;
  logic             output_clock;
  logic             spare_clock;

  assign output_load = !out_valid || out_ready;
  assign spare_load = in_valid && in_ready && out_valid && !out_ready;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= in_valid || spare_valid;
    end
  end

  g2d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry, filled when the output stalls while the input was still ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  g2d_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  always_ff @(posedge spare_clock or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
