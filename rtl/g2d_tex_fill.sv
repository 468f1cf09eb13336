module g2d_tex_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        invalidate,
  input  logic [23:0] base,
  input  logic [15:0] stride,
  input  logic [3:0]  format,
  input  logic        rle,
  input  logic [9:0]  width_m1,
  input  logic        request_valid,
  input  logic [9:0]  request_row,
  input  logic [5:0]  request_segment,
  output logic        busy,
  output logic        idle,
  output logic        tag_clear,
  output logic [5:0]  tag_clear_set,
  output logic        tag_write,
  output logic [5:0]  tag_write_set,
  output logic [9:0]  tag_value,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address,
  output logic [31:0] bank_data,
  output logic        clut_read,
  output logic [7:0]  clut_address,
  input  logic [31:0] clut_data,
  output logic        tf_req_valid,
  input  logic        tf_req_ready,
  output logic [23:0] tf_req_addr,
  output logic [3:0]  tf_req_len,
  input  logic        tf_rdata_valid,
  input  logic [31:0] tf_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    RESTART,
    MULTIPLY,
    ADDRESS,
    STREAM,
    DRAIN
  } fill_state_t;

  fill_state_t state;
  logic [9:0]  line_row;
  logic [5:0]  line_segment;
  logic [2:0]  texel_bytes;
  logic [1:0]  texel_shift;
  logic [25:0] row_product;
  logic [23:0] row_offset;
  logic [11:0] segment_offset;
  logic [11:0] line_offset;
  logic        request_pending;
  logic [4:0]  words_pending;
  logic [23:0] stream_address;
  logic        stream_stale;
  logic [10:0] position_row;
  logic [9:0]  position_column;
  logic        position_behind;
  logic        position_kept;
  logic        position_row_end;
  logic        restart_ready;
  logic        stream_request;
  logic        offset_clock;
  logic        request_clock;
  logic        stream_clock;
  logic        words_clock;
  logic        counter_clock;
  logic        column_clock;
  logic        row_clock;
  logic        x_clock;
  logic [3:0]  fifo_clock;

  // every entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] fifo_word [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_clear;
  logic [31:0] head_word;
  logic        head_valid;
  logic [1:0]  byte_index;
  logic [1:0]  byte_step;
  logic        byte_advance;

  logic        stream_rle;
  logic        stream_plain;
  logic        decoder_clear;
  logic        decoder_byte_take;
  logic        decoder_texel_valid;
  logic [31:0] decoder_texel;
  logic        decoder_texel_take;
  logic        plain_take;
  logic [3:0]  plain_counter;
  logic [31:0] plain_texel;

  logic        emit_valid;
  logic [31:0] emit_raw;
  logic [3:0]  emit_index;
  logic        emit_last;
  logic        x_valid;
  logic [31:0] x_raw;
  logic [3:0]  x_index;
  logic        x_last;

  logic        expanded_valid;
  logic [31:0] expanded_texel;
  logic [3:0]  expanded_index;
  logic        expanded_last;

  // texel size
  always_comb begin
    case (format)
      4'd1, 4'd2, 4'd3: begin
        texel_bytes = 3'd2;
        texel_shift = 2'd1;
      end
      4'd4, 4'd5, 4'd6: begin
        texel_bytes = 3'd1;
        texel_shift = 2'd0;
      end
      default: begin
        texel_bytes = 3'd4;
        texel_shift = 2'd2;
      end
    endcase
  end

  // position of the decoder in the texture, in raster order
  assign position_behind = position_row < {1'b0, line_row}
                        || (position_row == {1'b0, line_row} && position_column < {line_segment, 4'h0});
  assign position_kept = position_row == {1'b0, line_row} && position_column[9:4] == line_segment;
  assign position_row_end = position_column == width_m1;

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line_row <= '0;
      line_segment <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            line_row <= request_row;
            line_segment <= request_segment;
            state <= rle ? CHECK : MULTIPLY;
          end
        end
        CHECK: begin
          if (stream_stale || !position_behind && !position_kept || position_kept && position_column[3:0] != 4'h0) begin
            state <= RESTART;
          end else begin
            state <= STREAM;
          end
        end
        RESTART: begin
          if (words_pending == '0 && !request_pending) begin
            state <= STREAM;
          end
        end
        MULTIPLY: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          state <= STREAM;
        end
        STREAM: begin
          if (emit_valid && emit_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (expanded_valid && expanded_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign idle = state == IDLE && words_pending == '0 && !request_pending;
  assign tag_clear = state == IDLE && request_valid;
  assign tag_clear_set = {request_row[3:0], request_segment[1:0]};

  // uncompressed line address
  assign segment_offset = {2'b00, line_segment, 4'h0} << texel_shift;
  assign row_product = line_row * stride;

  g2d_clock_gate u_offset_gate (
    .clk(clk),
    .enable(state == MULTIPLY),
    .test_enable(scan_en),
    .gclk(offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_offset <= '0;
      line_offset <= '0;
    end else begin
      row_offset <= row_product[23:0];
      line_offset <= segment_offset;
    end
  end

  // memory requests, one outstanding
  assign restart_ready = state == RESTART && words_pending == '0 && !request_pending;

  // compressed data comes four words at a time, and only into an empty buffer
  assign stream_request = stream_rle && fifo_count == '0 && words_pending == '0 && !request_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      stream_stale <= 1'b1;
    end else begin
      if (tf_req_valid && tf_req_ready) begin
        request_pending <= 1'b0;
      end
      if (invalidate) begin
        stream_stale <= 1'b1;
      end
      if (state == ADDRESS) begin
        request_pending <= 1'b1;
      end else if (restart_ready) begin
        stream_stale <= 1'b0;
      end else if (stream_request) begin
        request_pending <= 1'b1;
      end
    end
  end

  g2d_clock_gate u_request_gate (
    .clk(clk),
    .enable(state == ADDRESS || stream_request),
    .test_enable(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      tf_req_addr <= '0;
      tf_req_len <= '0;
    end else if (state == ADDRESS) begin
      tf_req_addr <= base + row_offset + {12'h0, line_offset};
      tf_req_len <= texel_bytes == 3'd1 ? 4'd3 : texel_bytes == 3'd2 ? 4'd7 : 4'd15;
    end else begin
      tf_req_addr <= stream_address;
      tf_req_len <= 4'd3;
    end
  end

  g2d_clock_gate u_stream_gate (
    .clk(clk),
    .enable(restart_ready || stream_request),
    .test_enable(scan_en),
    .gclk(stream_clock)
  );

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_address <= '0;
    end else if (restart_ready) begin
      stream_address <= base;
    end else begin
      stream_address <= stream_address + 24'd16;
    end
  end

  assign tf_req_valid = request_pending;

  g2d_clock_gate u_words_gate (
    .clk(clk),
    .enable(tf_req_valid && tf_req_ready || tf_rdata_valid),
    .test_enable(scan_en),
    .gclk(words_clock)
  );

  always_ff @(posedge words_clock or negedge rst_n) begin
    if (!rst_n) begin
      words_pending <= '0;
    end else if (tf_req_valid && tf_req_ready) begin
      words_pending <= {1'b0, tf_req_len} + 5'd1;
    end else begin
      words_pending <= words_pending - 5'd1;
    end
  end

  // word buffer
  assign fifo_clear = invalidate || state == RESTART;
  assign fifo_push = tf_rdata_valid;
  assign head_word = fifo_word[fifo_read_pointer];
  assign head_valid = fifo_count != '0;
  assign stream_rle = state == STREAM && rle;
  assign stream_plain = state == STREAM && !rle;
  assign byte_step = stream_rle ? 2'd1 : texel_bytes[1:0];
  assign byte_advance = stream_rle ? decoder_byte_take : plain_take;
  assign fifo_pop = byte_advance && byte_index + byte_step == 2'd0;

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    g2d_clock_gate u_fifo_gate (
      .clk(clk),
      .enable(fifo_push && fifo_write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gclk(fifo_clock[i])
    );

    always_ff @(posedge fifo_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        fifo_word[i] <= '0;
      end else begin
        fifo_word[i] <= tf_rdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      byte_index <= '0;
    end else if (fifo_clear) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      byte_index <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (byte_advance) begin
        byte_index <= byte_index + byte_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(fifo_push && !fifo_pop && fifo_count == 3'd4 && !fifo_clear))
      else $error("texture fill buffer overflow");
  end

  // uncompressed texels, one a clock
  assign plain_take = stream_plain && head_valid;

  always_comb begin
    case (texel_bytes)
      3'd1: plain_texel = {24'h0, head_word[8 * byte_index +: 8]};
      3'd2: plain_texel = {16'h0, byte_index[1] ? head_word[31:16] : head_word[15:0]};
      default: plain_texel = head_word;
    endcase
  end

  g2d_clock_gate u_counter_gate (
    .clk(clk),
    .enable(state == ADDRESS || plain_take),
    .test_enable(scan_en),
    .gclk(counter_clock)
  );

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      plain_counter <= '0;
    end else if (state == ADDRESS) begin
      plain_counter <= '0;
    end else begin
      plain_counter <= plain_counter + 4'd1;
    end
  end

  // compressed texels
  assign decoder_clear = invalidate || state == RESTART;
  assign decoder_texel_take = stream_rle && decoder_texel_valid;

  g2d_rle_decoder u_rle_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(decoder_clear),
    .texel_bytes(texel_bytes),
    .byte_valid(stream_rle && head_valid),
    .byte_data(head_word[8 * byte_index +: 8]),
    .byte_take(decoder_byte_take),
    .texel_valid(decoder_texel_valid),
    .texel_data(decoder_texel),
    .texel_take(decoder_texel_take)
  );

  g2d_clock_gate u_column_gate (
    .clk(clk),
    .enable(decoder_clear || decoder_texel_take),
    .test_enable(scan_en),
    .gclk(column_clock)
  );

  g2d_clock_gate u_row_gate (
    .clk(clk),
    .enable(decoder_clear || decoder_texel_take && position_row_end),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_column <= '0;
    end else if (decoder_clear || position_row_end) begin
      position_column <= '0;
    end else begin
      position_column <= position_column + 10'd1;
    end
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_row <= '0;
    end else if (decoder_clear) begin
      position_row <= '0;
    end else begin
      position_row <= position_row + 11'd1;
    end
  end

  // texels of the line, skipped ones dropped
  always_comb begin
    if (rle) begin
      emit_valid = decoder_texel_take && position_kept;
      emit_raw = decoder_texel;
      emit_index = position_column[3:0];
      emit_last = position_column[3:0] == 4'hf || position_row_end;
    end else begin
      emit_valid = plain_take;
      emit_raw = plain_texel;
      emit_index = plain_counter;
      emit_last = plain_counter == 4'hf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= emit_valid;
    end
  end

  g2d_clock_gate u_x_gate (
    .clk(clk),
    .enable(emit_valid),
    .test_enable(scan_en),
    .gclk(x_clock)
  );

  always_ff @(posedge x_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_raw <= '0;
      x_index <= '0;
      x_last <= 1'b0;
    end else begin
      x_raw <= emit_raw;
      x_index <= emit_index;
      x_last <= emit_last;
    end
  end

  g2d_tex_expand u_expand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .format(format),
    .in_valid(x_valid),
    .in_raw(x_raw),
    .in_index(x_index),
    .in_last(x_last),
    .clut_read(clut_read),
    .clut_address(clut_address),
    .clut_data(clut_data),
    .out_valid(expanded_valid),
    .out_texel(expanded_texel),
    .out_index(expanded_index),
    .out_last(expanded_last)
  );

  // bank writes, two banks of the row parity alternate
  always_comb begin
    bank_write = '0;
    bank_write[{line_row[0], expanded_index[0]}] = expanded_valid;
  end

  assign bank_address = {line_row[3:1], line_segment[1:0], expanded_index[3:1]};
  assign bank_data = expanded_texel;
  assign tag_write = expanded_valid && expanded_last;
  assign tag_write_set = {line_row[3:0], line_segment[1:0]};
  assign tag_value = {line_row[9:4], line_segment[5:2]};

endmodule
