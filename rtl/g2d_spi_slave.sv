module g2d_spi_slave (
  input  logic        sclk,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,
  output logic [31:0] word,
  output logic        word_toggle,
  output logic [7:0]  read_address,
  output logic        read_request,
  input  logic        read_answer,
  input  logic [31:0] read_data,
  output logic        clear_toggle
);

  typedef enum logic [1:0] {
    MODE_COMMAND,
    MODE_WRITE,
    MODE_READ,
    MODE_IGNORE
  } mode_t;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam logic [7:0] COMMAND_CLEAR = 8'h06;

  logic        transfer_reset_n;
  logic        hold_reset_n;
  logic [3:0]  edge_count;
  logic [2:0]  nibble_count;
  logic [31:0] shifter;
  logic [31:0] shifted;
  logic [7:0]  command;
  logic        answered;
  logic        answer_synced;
  mode_t       mode;

  // the shifter side is held in reset while CS_N is high to start every
  // transfer aligned. completed words and the read handshake clear only on the
  // pad reset, and a last word survives CS_N rising until the clk side takes it.
  assign transfer_reset_n = test_mode || (rst_n_raw && !cs_n);
  assign hold_reset_n = test_mode || rst_n_raw;

  assign shifted = {shifter[27:0], io_in};
  assign command = shifted[7:0];

  g2d_sync u_answer_sync (
    .clk   (sclk),
    .rst_n (hold_reset_n),
    .d     (read_answer),
    .q     (answer_synced)
  );

  assign answered = (answer_synced == read_request);

  // transfer sequence
  always_ff @(posedge sclk or negedge transfer_reset_n) begin
    if (!transfer_reset_n) begin
      edge_count <= '0;
      nibble_count <= '0;
      mode <= MODE_COMMAND;
      shifter <= '0;
      io_oe <= 1'b0;
    end else begin
      if (edge_count != 4'd15) edge_count <= edge_count + 4'd1;
      shifter <= shifted;

      if (edge_count == 4'd1) begin
        case (command)
          COMMAND_WRITE: mode <= MODE_WRITE;
          COMMAND_READ: mode <= MODE_READ;
          default: mode <= MODE_IGNORE;
        endcase
      end

      if (mode == MODE_WRITE) nibble_count <= nibble_count + 3'd1;

      // read data: nibble 0 goes out after the edge that ends dummy cycle 8
      if (mode == MODE_READ && edge_count == 4'd11) begin
        shifter <= answered ? read_data : '0;
        io_oe <= 1'b1;
      end else if (mode == MODE_READ && edge_count > 4'd11) begin
        shifter <= {shifter[27:0], 4'd0};
      end
    end
  end

  assign io_out = shifter[31:28];

  // held for the clk side
  always_ff @(posedge sclk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      word <= '0;
      word_toggle <= 1'b0;
    end else if (mode == MODE_WRITE && nibble_count == 3'd7) begin
      word <= shifted;
      word_toggle <= !word_toggle;
    end
  end

  always_ff @(posedge sclk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      read_address <= '0;
      read_request <= 1'b0;
    end else if (mode == MODE_READ && edge_count == 4'd3) begin
      read_address <= shifted[7:0];
      read_request <= !read_request;
    end
  end

  always_ff @(posedge sclk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      clear_toggle <= 1'b0;
    end else if (mode == MODE_COMMAND && edge_count == 4'd1 && command == COMMAND_CLEAR) begin
      clear_toggle <= !clear_toggle;
    end
  end

endmodule
