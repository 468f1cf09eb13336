module g2d_fb_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             miss,
  input  logic [13:0]      miss_tag,
  input  logic [4:0]       miss_set,
  input  logic             pipeline_empty,
  input  logic             flush_valid,
  input  logic             flush_invalidate,
  output logic             flush_start,
  output logic             flush_done,
  output logic             busy,
  output logic             flushing,

  output logic [4:0]       lookup_set,
  input  logic [1:0][13:0] lookup_tag,
  input  logic [1:0]       lookup_valid,
  input  logic [1:0]       lookup_dirty,
  input  logic             lookup_lru,
  output logic             install,
  output logic             clean,
  output logic [4:0]       update_set,
  output logic             update_way,
  output logic [13:0]      install_tag,
  output logic             invalidate_all,

  output logic             read_enable,
  output logic             line_way,
  output logic [7:0]       read_address,
  output logic             fill_write,
  output logic [7:0]       fill_address,
  output logic [31:0]      fill_data,

  output logic             fb_req_valid,
  input  logic             fb_req_ready,
  output logic             fb_req_write,
  output logic [23:0]      fb_req_addr,
  output logic [3:0]       fb_req_len,
  output logic [3:0]       fb_wmask,
  input  logic             fb_wdata_pop,
  input  logic             fb_rdata_valid,
  input  logic [31:0]      fb_rdata,
  input  logic             fb_wr_done
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    WRITE_BACK_READ,
    WRITE_BACK_REQUEST,
    WRITE_BACK_DATA,
    WRITE_BACK_WAIT,
    FILL_REQUEST,
    FILL_DATA,
    FILL_LAST,
    FLUSH_END,
    FLUSH_RELEASE
  } state_t;

  state_t      state;
  logic        flush_mode;
  logic [5:0]  scan_index;
  logic [4:0]  line_set;
  logic [13:0] victim_tag;
  logic [13:0] fill_tag;
  logic [2:0]  word;
  logic        victim_way;
  logic        scan_last;
  logic        line_clock;
  logic        fill_tag_clock;
  logic        fill_clock;

  assign victim_way = !lookup_valid[0] ? 1'b0 : !lookup_valid[1] ? 1'b1 : lookup_lru;
  assign scan_last = scan_index == 6'd63;

  // the tag stage owns the lookup while idle
  always_comb begin
    case (state)
      IDLE: lookup_set = miss_set;
      SCAN: lookup_set = scan_index[5:1];
      default: lookup_set = line_set;
    endcase
  end

  // line and tags taken on a miss or at each scan step
  g2d_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state == IDLE && miss || state == SCAN),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_set <= '0;
      line_way <= 1'b0;
      victim_tag <= '0;
    end else if (state == SCAN) begin
      line_set <= scan_index[5:1];
      line_way <= scan_index[0];
      victim_tag <= lookup_tag[scan_index[0]];
    end else begin
      line_set <= miss_set;
      line_way <= victim_way;
      victim_tag <= lookup_tag[victim_way];
    end
  end

  g2d_clock_gate u_fill_tag_gate (
    .clk         (clk),
    .enable      (state == IDLE && miss),
    .test_enable (scan_en),
    .gclk        (fill_tag_clock)
  );

  always_ff @(posedge fill_tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_tag <= '0;
    end else begin
      fill_tag <= miss_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_mode <= 1'b0;
      scan_index <= '0;
      word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (miss) begin
            flush_mode <= 1'b0;
            if (lookup_valid[victim_way] && lookup_dirty[victim_way]) begin
              state <= WRITE_BACK_READ;
            end else begin
              state <= FILL_REQUEST;
            end
          end else if (flush_valid && pipeline_empty) begin
            flush_mode <= 1'b1;
            scan_index <= '0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (lookup_valid[scan_index[0]] && lookup_dirty[scan_index[0]]) begin
            state <= WRITE_BACK_READ;
          end else if (scan_last) begin
            state <= FLUSH_END;
          end else begin
            scan_index <= scan_index + 6'd1;
          end
        end

        // word 0 is read ahead so that it is on fb_wdata from the cycle after acceptance
        WRITE_BACK_READ: begin
          word <= '0;
          state <= WRITE_BACK_REQUEST;
        end

        WRITE_BACK_REQUEST: begin
          if (fb_req_ready) begin
            state <= WRITE_BACK_DATA;
          end
        end

        WRITE_BACK_DATA: begin
          if (fb_wdata_pop) begin
            word <= word + 3'd1;
            if (word == 3'd7) begin
              state <= WRITE_BACK_WAIT;
            end
          end
        end

        WRITE_BACK_WAIT: begin
          if (fb_wr_done) begin
            if (!flush_mode) begin
              state <= FILL_REQUEST;
            end else if (scan_last) begin
              state <= FLUSH_END;
            end else begin
              scan_index <= scan_index + 6'd1;
              state <= SCAN;
            end
          end
        end

        FILL_REQUEST: begin
          if (fb_req_ready) begin
            word <= '0;
            state <= FILL_DATA;
          end
        end

        FILL_DATA: begin
          if (fb_rdata_valid) begin
            word <= word + 3'd1;
            if (word == 3'd7) begin
              state <= FILL_LAST;
            end
          end
        end

        FILL_LAST: begin
          state <= IDLE;
        end

        FLUSH_END: begin
          state <= FLUSH_RELEASE;
        end

        // flush_valid drops only after the host has seen flush_done
        FLUSH_RELEASE: begin
          if (!flush_valid) begin
            flush_mode <= 1'b0;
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
  assign flushing = flush_mode;
  assign flush_start = state == IDLE && !miss && flush_valid && pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= state == FLUSH_END;
    end
  end

  // tag table updates
  assign install = state == FILL_LAST;
  assign clean = state == WRITE_BACK_WAIT && fb_wr_done;
  assign update_set = line_set;
  assign update_way = line_way;
  assign install_tag = fill_tag;
  assign invalidate_all = state == FLUSH_END && flush_invalidate;

  // write-back reads on port A, one word after each pop
  always_comb begin
    read_enable = 1'b0;
    read_address = {line_set, word};
    if (state == WRITE_BACK_READ) begin
      read_enable = 1'b1;
      read_address = {line_set, 3'd0};
    end else if (state == WRITE_BACK_DATA && fb_wdata_pop && word != 3'd7) begin
      read_enable = 1'b1;
      read_address = {line_set, word + 3'd1};
    end
  end

  // fill words are registered before they reach port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= state == FILL_DATA && fb_rdata_valid;
    end
  end

  g2d_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (state == FILL_DATA && fb_rdata_valid),
    .test_enable (scan_en),
    .gclk        (fill_clock)
  );

  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_address <= '0;
      fill_data <= '0;
    end else begin
      fill_address <= {line_set, word};
      fill_data <= fb_rdata;
    end
  end

  // memory client
  assign fb_req_valid = state == WRITE_BACK_REQUEST || state == FILL_REQUEST;
  assign fb_req_write = state == WRITE_BACK_REQUEST;
  assign fb_req_addr = {state == WRITE_BACK_REQUEST ? victim_tag : fill_tag, line_set, 5'd0};
  assign fb_req_len = 4'd7;
  assign fb_wmask = 4'hf;

endmodule
