module g2d_dl_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  output logic        overflow,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        pop,
  output logic [8:0]  free_words,
  output logic [8:0]  available_words,
  output logic        empty,

  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,
  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_pending;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [1:0]  occupancy;
  logic        head_load;
  logic        head_from_ram;
  logic        spare_load;
  logic        head_clock;
  logic        spare_clock;

  // write port
  assign ram_wr_en = push && (stored != 9'd256);
  assign ram_wr_addr = write_pointer;
  assign overflow = push && (stored == 9'd256);

  // reads run up to two words ahead of the decoder (head, spare, read in
  // flight) to keep up with one pop per clock
  assign occupancy = 2'(out_valid) + 2'(spare_valid) + 2'(read_pending);
  assign ram_rd_en = (stored != '0) && ((occupancy < 2'd2) || ((occupancy == 2'd2) && pop));
  assign ram_rd_addr = read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (ram_wr_en) write_pointer <= write_pointer + 8'd1;
      if (ram_rd_en) read_pointer <= read_pointer + 8'd1;
      // both neighbours are ready before the late read enable picks one
      case ({ram_wr_en, ram_rd_en})
        2'b10: stored <= stored + 9'd1;
        2'b01: stored <= stored - 9'd1;
        default: stored <= stored;
      endcase
      read_pending <= ram_rd_en;
    end
  end

  // head and spare; the macro output reaches each register through one mux
  assign head_load = !out_valid || pop;
  assign head_from_ram = head_load && !spare_valid;
  assign spare_load = read_pending && !head_from_ram;

  g2d_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= spare_valid || read_pending;
      out_data <= head_from_ram ? ram_rd_data : spare_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end else if (head_load) begin
      spare_valid <= 1'b0;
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
      spare_data <= ram_rd_data;
    end
  end

  assign free_words = 9'd256 - stored;
  assign available_words = stored + 9'(occupancy);
  assign empty = (stored == '0) && (occupancy == '0);

  always_ff @(posedge clk) begin
    if (pop) assert (out_valid);
  end

endmodule
