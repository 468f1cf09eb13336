module g2d_scanout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        frame_begin,
  input  logic [23:0] scan_base,
  input  logic [15:0] scan_stride,
  input  logic [11:0] h_active,
  input  logic [11:0] v_active,

  output logic        fetch_request,
  output logic        fetch_urgent,
  output logic [23:0] fetch_addr,
  output logic [3:0]  fetch_len,
  input  logic        fetch_grant,
  input  logic        word_valid,
  input  logic [31:0] word_data,

  output logic        fifo_rd_en,
  output logic [7:0]  fifo_rd_addr,
  input  logic [31:0] fifo_rd_data,
  output logic        fifo_wr_en,
  output logic [7:0]  fifo_wr_addr,
  output logic [31:0] fifo_wr_data,

  input  logic        pixel_take,
  input  logic        pixel_last,
  output logic [15:0] pixel,
  output logic        underflow
);

  localparam int FIFO_WORDS = 256;
  localparam int BURST_WORDS = 16;

  logic        fetch_active;
  logic [11:0] lines_left;
  logic [11:0] words_left;
  logic [23:0] line_addr;
  logic [11:0] line_words;
  logic [4:0]  burst_words;
  logic        line_done;
  logic [23:0] next_line_addr;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  level;
  logic [8:0]  owed;

  logic        discard;
  logic        read;
  logic        remove;
  logic        read_pending;
  logic [31:0] pixel_word;
  logic        pixel_word_valid;
  logic        pixel_odd;
  logic        skip_word;
  logic        missing;
  logic        miss_even;
  logic        pop;
  logic        line_clock;
  logic        fetch_clock;
  logic        write_clock;
  logic        read_clock;
  logic        word_clock;

  // line fetch
  assign line_words = 12'((13'(h_active) + 13'd1) >> 1);
  assign line_done = words_left <= 12'(BURST_WORDS);
  assign burst_words = line_done ? words_left[4:0] : 5'(BURST_WORDS);

  // level counts stored words plus words requested and not yet written
  assign fetch_request = enable && fetch_active && !frame_begin && (level <= 9'(FIFO_WORDS - BURST_WORDS));
  assign fetch_urgent = level <= 9'(FIFO_WORDS / 2);
  assign fetch_len = 4'(burst_words - 5'd1);

  // registered because it is first used two or more cycles after line_addr changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line_addr <= '0;
    end else begin
      next_line_addr <= line_addr + {8'd0, scan_stride[15:2], 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (frame_begin) begin
      fetch_active <= (h_active != 12'd0) && (v_active != 12'd0);
    end else if (!enable) begin
      fetch_active <= 1'b0;
    end else if (fetch_grant && line_done) begin
      fetch_active <= lines_left != 12'd1;
    end
  end

  g2d_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (frame_begin || (enable && fetch_grant && line_done)),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      lines_left <= '0;
      line_addr <= '0;
    end else if (frame_begin) begin
      lines_left <= v_active;
      line_addr <= {scan_base[23:2], 2'd0};
    end else begin
      lines_left <= lines_left - 12'd1;
      line_addr <= next_line_addr;
    end
  end

  g2d_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (frame_begin || (enable && fetch_grant)),
    .test_enable (scan_en),
    .gclk        (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      fetch_addr <= '0;
    end else if (frame_begin) begin
      words_left <= line_words;
      fetch_addr <= {scan_base[23:2], 2'd0};
    end else if (line_done) begin
      words_left <= line_words;
      fetch_addr <= next_line_addr;
    end else begin
      words_left <= words_left - 12'(BURST_WORDS);
      fetch_addr <= fetch_addr + 24'(BURST_WORDS * 4);
    end
  end

  // fifo write side
  assign fifo_wr_en = word_valid;
  assign fifo_wr_addr = write_pointer;
  assign fifo_wr_data = word_data;

  g2d_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // fifo read side
  // Words owed belong to pixels already shown as 0 after an underflow, or to an old frame,
  // and are dropped as they arrive so that the stream stays aligned to the line.
  assign discard = (owed != 9'd0) && (stored != 9'd0) && !frame_begin;
  assign read = (owed == 9'd0) && (stored != 9'd0) && !pixel_word_valid && !read_pending && !frame_begin && !miss_even;
  assign remove = discard || read;
  assign fifo_rd_en = read;
  assign fifo_rd_addr = read_pointer;

  g2d_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (remove),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + 9'(word_valid) - 9'(remove);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + (fetch_grant ? 9'(burst_words) : 9'd0) - 9'(remove);
    end
  end

  // pixel word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  g2d_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_word <= '0;
    end else begin
      pixel_word <= fifo_rd_data;
    end
  end

  // pixel side
  assign missing = pixel_odd ? skip_word : !pixel_word_valid;
  assign miss_even = pixel_take && !pixel_odd && !pixel_word_valid;
  assign pop = pixel_take && !missing && (pixel_odd || pixel_last);

  // A word still being read when its first pixel is missed is that missed word, so it is
  // dropped on arrival instead of being counted as owed. In the miss cycle itself no read
  // starts, which leaves the missed word in the fifo to be discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_word_valid <= 1'b0;
    end else if (frame_begin || pop) begin
      pixel_word_valid <= 1'b0;
    end else if (read_pending && !miss_even) begin
      pixel_word_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (frame_begin) begin
      owed <= level;
    end else begin
      owed <= owed + 9'(miss_even && !read_pending) - 9'(discard);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_odd <= 1'b0;
      skip_word <= 1'b0;
    end else if (frame_begin) begin
      pixel_odd <= 1'b0;
      skip_word <= 1'b0;
    end else if (pixel_take) begin
      pixel_odd <= !pixel_odd && !pixel_last;
      skip_word <= miss_even && !pixel_last;
    end
  end

  assign pixel = missing ? 16'd0 : (pixel_odd ? pixel_word[31:16] : pixel_word[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= pixel_take && missing;
    end
  end

  level_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    (level <= 9'(FIFO_WORDS)) && (stored <= level)
  );

  no_take_at_frame_begin : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(frame_begin && pixel_take)
  );

endmodule
