module g2d_rle_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  texel_bytes,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_take,
  output logic        texel_valid,
  output logic [31:0] texel_data,
  input  logic        texel_take
);

  logic        expect_header;
  logic        packet_run;
  logic [7:0]  packet_length;
  logic [7:0]  parse_remaining;
  logic [1:0]  byte_count;
  logic [31:0] assembly;
  logic [31:0] assembled;
  logic        texel_complete;
  logic        slot_valid;
  logic [31:0] slot_data;
  logic [7:0]  slot_repeat;
  logic        slot_empties;
  logic        slot_free;
  logic        slot_load;
  logic        header_clock;
  logic        remaining_clock;
  logic        assembly_clock;
  logic        slot_clock;
  logic        repeat_clock;

  // byte parser
  assign texel_complete = !expect_header && ({1'b0, byte_count} + 3'd1 == texel_bytes);
  assign slot_empties = texel_take && slot_valid && slot_repeat == 8'd1;
  assign slot_free = !slot_valid || slot_empties;
  assign byte_take = byte_valid && (!texel_complete || slot_free);
  assign slot_load = byte_take && texel_complete;

  always_comb begin
    assembled = assembly;
    case (byte_count)
      2'd0:    assembled[7:0] = byte_data;
      2'd1:    assembled[15:8] = byte_data;
      2'd2:    assembled[23:16] = byte_data;
      default: assembled[31:24] = byte_data;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (clear) begin
      expect_header <= 1'b1;
    end else if (byte_take) begin
      if (expect_header) begin
        expect_header <= 1'b0;
      end else if (texel_complete && parse_remaining == 8'd1) begin
        expect_header <= 1'b1;
      end
    end
  end

  g2d_clock_gate u_header_gate (
    .clk(clk),
    .enable(clear || byte_take && expect_header),
    .test_enable(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      packet_run <= 1'b0;
      packet_length <= '0;
    end else if (clear) begin
      packet_run <= 1'b0;
      packet_length <= '0;
    end else begin
      packet_run <= byte_data[7];
      packet_length <= {1'b0, byte_data[6:0]} + 8'd1;
    end
  end

  g2d_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(clear || byte_take && (expect_header || texel_complete)),
    .test_enable(scan_en),
    .gclk(remaining_clock)
  );

  always_ff @(posedge remaining_clock or negedge rst_n) begin
    if (!rst_n) begin
      parse_remaining <= '0;
    end else if (clear) begin
      parse_remaining <= '0;
    end else if (expect_header) begin
      parse_remaining <= byte_data[7] ? 8'd1 : {1'b0, byte_data[6:0]} + 8'd1;
    end else begin
      parse_remaining <= parse_remaining - 8'd1;
    end
  end

  g2d_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(clear || byte_take && !expect_header),
    .test_enable(scan_en),
    .gclk(assembly_clock)
  );

  always_ff @(posedge assembly_clock or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      assembly <= '0;
    end else if (clear || texel_complete) begin
      byte_count <= '0;
      assembly <= '0;
    end else begin
      byte_count <= byte_count + 2'd1;
      assembly <= assembled;
    end
  end

  // texel slot, emitted once for a raw texel and packet_length times for a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (clear) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (texel_take && slot_valid) begin
      if (slot_repeat == 8'd1) begin
        slot_valid <= 1'b0;
      end
    end
  end

  g2d_clock_gate u_slot_gate (
    .clk(clk),
    .enable(clear || slot_load),
    .test_enable(scan_en),
    .gclk(slot_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else if (clear) begin
      slot_data <= '0;
    end else begin
      slot_data <= assembled;
    end
  end

  g2d_clock_gate u_repeat_gate (
    .clk(clk),
    .enable(clear || slot_load || texel_take && slot_valid),
    .test_enable(scan_en),
    .gclk(repeat_clock)
  );

  always_ff @(posedge repeat_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_repeat <= '0;
    end else if (clear) begin
      slot_repeat <= '0;
    end else if (slot_load) begin
      slot_repeat <= packet_run ? packet_length : 8'd1;
    end else begin
      slot_repeat <= slot_repeat - 8'd1;
    end
  end

  assign texel_valid = slot_valid;
  assign texel_data = slot_data;

endmodule
