module g2d_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_pop,
  input  logic [8:0]  available_words,

  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  output logic        draw_valid,
  input  logic        draw_ready,
  input  logic        tex_setup_latched,
  input  logic        blend_setup_latched,
  output logic        tex_invalidate,

  output logic        clut_we,
  output logic [7:0]  clut_addr,
  output logic [31:0] clut_wdata,

  output logic        flush_valid,
  output logic        flush_invalidate,
  input  logic        flush_done,

  output logic        mw_req_valid,
  input  logic        mw_req_ready,
  output logic [23:0] mw_req_addr,
  output logic [3:0]  mw_req_len,
  input  logic        mw_wdata_pop,
  input  logic        mw_wr_done,

  input  logic        units_idle,
  output logic        irq_set,
  output logic        bad_packet,
  output logic        busy
);

  typedef enum logic [3:0] {
    STATE_HEADER,
    STATE_REG_WAIT,
    STATE_DATA,
    STATE_DRAW,
    STATE_BARRIER,
    STATE_CLUT,
    STATE_FLUSH,
    STATE_INVALIDATE,
    STATE_MW_ADDRESS,
    STATE_MW_WAIT,
    STATE_MW_REQUEST,
    STATE_MW_DATA,
    STATE_MW_DONE
  } state_t;

  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_REG = 8'h01;
  localparam logic [7:0] OP_DRAW = 8'h02;
  localparam logic [7:0] OP_TEX_SETUP = 8'h03;
  localparam logic [7:0] OP_CLUT_LOAD = 8'h04;
  localparam logic [7:0] OP_FLUSH = 8'h05;
  localparam logic [7:0] OP_MEM_WRITE = 8'h06;
  localparam logic [7:0] OP_IRQ = 8'h07;

  // descriptor addresses, reachable only through TEX_SETUP
  localparam logic [8:0] DESCRIPTOR_BASE = 9'h050;

  state_t      state;
  logic [7:0]  operation;
  logic [15:0] count;
  logic [23:0] address;
  logic [4:0]  burst;
  logic [4:0]  burst_left;
  logic [6:0]  step;
  logic        write_done;
  logic [3:0]  texture_pending;
  logic [3:0]  blend_pending;
  logic        setup_pending;
  logic        pending_full;
  logic        barrier_clear;
  logic        draw_accepted;
  logic [7:0]  opcode;
  logic        word_take;
  logic        header_take;
  logic        burst_start;
  logic        address_load;
  logic        count_load;
  logic        operation_clock;
  logic        address_clock;
  logic        count_clock;
  logic        step_clock;
  logic        burst_clock;
  logic        cfg_clock;
  logic        clut_clock;
  logic        request_clock;

  assign opcode = word[31:24];
  assign draw_accepted = draw_valid && draw_ready;

  // setups issued but not yet latched by texture and blend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      texture_pending <= '0;
      blend_pending <= '0;
    end else begin
      texture_pending <= texture_pending + 4'(draw_accepted) - 4'(tex_setup_latched);
      blend_pending <= blend_pending + 4'(draw_accepted) - 4'(blend_setup_latched);
    end
  end

  assign setup_pending = (texture_pending != '0) || (blend_pending != '0);
  assign pending_full = (texture_pending == 4'd15) || (blend_pending == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_clear <= 1'b0;
    end else begin
      barrier_clear <= units_idle && !setup_pending;
    end
  end

  // next MEM_WRITE burst, at most 16 words
  assign burst = (count > 16'd16) ? 5'd16 : count[4:0];

  // payload words taken in the current state
  always_comb begin
    word_take = 1'b0;
    case (state)
      STATE_HEADER: word_take = word_valid;
      STATE_DATA: word_take = word_valid;
      STATE_CLUT: word_take = word_valid;
      STATE_MW_ADDRESS: word_take = word_valid;
      STATE_MW_DATA: word_take = mw_wdata_pop;
      default: word_take = 1'b0;
    endcase
  end

  assign word_pop = word_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      write_done <= 1'b0;
      cfg_we <= 1'b0;
      clut_we <= 1'b0;
      draw_valid <= 1'b0;
      tex_invalidate <= 1'b0;
      flush_valid <= 1'b0;
      flush_invalidate <= 1'b0;
      mw_req_valid <= 1'b0;
      irq_set <= 1'b0;
      bad_packet <= 1'b0;
    end else begin
      cfg_we <= 1'b0;
      clut_we <= 1'b0;
      tex_invalidate <= 1'b0;
      irq_set <= 1'b0;
      bad_packet <= 1'b0;
      if (mw_wr_done) write_done <= 1'b1;

      case (state)
        STATE_HEADER: begin
          if (word_valid) begin
            case (opcode)
              OP_NOP: begin
              end
              OP_REG: begin
                if (word[23:16] != '0) state <= STATE_REG_WAIT;
              end
              OP_DRAW: begin
                state <= STATE_DRAW;
              end
              OP_TEX_SETUP, OP_CLUT_LOAD, OP_FLUSH, OP_IRQ, OP_MEM_WRITE: begin
                state <= STATE_BARRIER;
              end
              default: begin
                bad_packet <= 1'b1;
              end
            endcase
          end
        end

        // REG waits until texture and blend have taken the previous setup
        STATE_REG_WAIT: begin
          if (!setup_pending) state <= STATE_DATA;
        end

        STATE_DATA: begin
          if (word_valid) begin
            if (operation == OP_TEX_SETUP || address[8:0] < DESCRIPTOR_BASE) begin
              cfg_we <= 1'b1;
            end
            if (count == 16'd1) state <= (operation == OP_TEX_SETUP) ? STATE_INVALIDATE : STATE_HEADER;
          end
        end

        STATE_DRAW: begin
          if (draw_accepted) begin
            draw_valid <= 1'b0;
            state <= STATE_HEADER;
          end else if (!pending_full) begin
            draw_valid <= 1'b1;
          end
        end

        STATE_BARRIER: begin
          if (barrier_clear) begin
            case (operation)
              OP_TEX_SETUP: state <= STATE_DATA;
              OP_CLUT_LOAD: state <= (count == '0) ? STATE_INVALIDATE : STATE_CLUT;
              OP_FLUSH: begin
                flush_valid <= 1'b1;
                flush_invalidate <= 1'b0;
                state <= STATE_FLUSH;
              end
              OP_MEM_WRITE: state <= STATE_MW_ADDRESS;
              default: begin
                irq_set <= 1'b1;
                state <= STATE_HEADER;
              end
            endcase
          end
        end

        STATE_CLUT: begin
          if (word_valid) begin
            clut_we <= 1'b1;
            if (count == 16'd1) state <= STATE_INVALIDATE;
          end
        end

        STATE_FLUSH: begin
          if (flush_done) begin
            flush_valid <= 1'b0;
            state <= STATE_INVALIDATE;
          end
        end

        STATE_INVALIDATE: begin
          tex_invalidate <= 1'b1;
          state <= (operation == OP_MEM_WRITE) ? STATE_MW_WAIT : STATE_HEADER;
        end

        // MEM_WRITE: address word, then a flush that also invalidates
        STATE_MW_ADDRESS: begin
          if (word_valid) begin
            flush_valid <= 1'b1;
            flush_invalidate <= 1'b1;
            state <= STATE_FLUSH;
          end
        end

        // a burst starts only when all its words are in the FIFO, because the
        // memory port takes them at its own pace and never waits for data
        STATE_MW_WAIT: begin
          if (count == '0) begin
            state <= STATE_HEADER;
          end else if (word_valid && (available_words >= 9'(burst))) begin
            mw_req_valid <= 1'b1;
            state <= STATE_MW_REQUEST;
          end
        end

        STATE_MW_REQUEST: begin
          if (mw_req_ready) begin
            mw_req_valid <= 1'b0;
            write_done <= 1'b0;
            state <= STATE_MW_DATA;
          end
        end

        STATE_MW_DATA: begin
          if (mw_wdata_pop) begin
            if (burst_left == 5'd1) state <= STATE_MW_DONE;
          end
        end

        default: begin
          if (write_done || mw_wr_done) begin
            state <= STATE_MW_WAIT;
          end
        end
      endcase
    end
  end

  // register groups, each loaded under its own clock gate
  assign header_take = (state == STATE_HEADER) && word_valid;
  assign burst_start = (state == STATE_MW_WAIT) && (count != '0) && word_valid && (available_words >= 9'(burst));

  always_comb begin
    address_load = 1'b0;
    count_load = 1'b0;
    case (state)
      STATE_HEADER: begin
        address_load = word_valid && ((opcode == OP_REG) || (opcode == OP_TEX_SETUP) || (opcode == OP_CLUT_LOAD));
        count_load = address_load || (word_valid && (opcode == OP_MEM_WRITE));
      end
      STATE_DATA, STATE_CLUT: begin
        address_load = word_valid;
        count_load = word_valid;
      end
      STATE_MW_ADDRESS: begin
        address_load = word_valid;
      end
      STATE_REG_WAIT, STATE_DRAW, STATE_BARRIER, STATE_FLUSH, STATE_INVALIDATE,
      STATE_MW_WAIT, STATE_MW_REQUEST, STATE_MW_DATA: begin
      end
      default: begin
        address_load = write_done || mw_wr_done;
        count_load = write_done || mw_wr_done;
      end
    endcase
  end

  g2d_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gclk        (operation_clock)
  );

  always_ff @(posedge operation_clock or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_NOP;
    end else begin
      operation <= opcode;
    end
  end

  g2d_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      case (state)
        STATE_HEADER: address <= (opcode == OP_TEX_SETUP) ? {15'd0, DESCRIPTOR_BASE} : {16'd0, word[7:0]};
        STATE_MW_ADDRESS: address <= {word[23:2], 2'd0};
        default: address <= address + 24'(step);
      endcase
    end
  end

  g2d_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      case (state)
        STATE_HEADER: begin
          case (opcode)
            OP_REG: count <= {8'd0, word[23:16]};
            OP_TEX_SETUP: count <= 16'd3;
            OP_CLUT_LOAD: count <= {7'd0, word[16:8]};
            default: count <= word[15:0];
          endcase
        end
        STATE_DATA, STATE_CLUT: count <= count - 16'd1;
        default: count <= count - 16'(step[6:2]);
      endcase
    end
  end

  g2d_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (header_take || burst_start),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd1;
    end else if (header_take) begin
      step <= 7'd1;
    end else begin
      step <= {burst, 2'd0};
    end
  end

  g2d_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_start || ((state == STATE_MW_DATA) && mw_wdata_pop)),
    .test_enable (scan_en),
    .gclk        (burst_clock)
  );

  always_ff @(posedge burst_clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_left <= '0;
    end else if (burst_start) begin
      burst_left <= burst;
    end else begin
      burst_left <= burst_left - 5'd1;
    end
  end

  // register writes
  g2d_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      ((state == STATE_DATA) && word_valid),
    .test_enable (scan_en),
    .gclk        (cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_addr <= address[7:0];
      cfg_wdata <= word;
    end
  end

  // clut writes
  g2d_clock_gate u_clut_gate (
    .clk         (clk),
    .enable      ((state == STATE_CLUT) && word_valid),
    .test_enable (scan_en),
    .gclk        (clut_clock)
  );

  always_ff @(posedge clut_clock or negedge rst_n) begin
    if (!rst_n) begin
      clut_addr <= '0;
      clut_wdata <= '0;
    end else begin
      clut_addr <= address[7:0];
      clut_wdata <= word;
    end
  end

  // MEM_WRITE burst request
  g2d_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (burst_start),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      mw_req_addr <= '0;
      mw_req_len <= '0;
    end else begin
      mw_req_addr <= address;
      mw_req_len <= 4'(burst - 5'd1);
    end
  end

  assign busy = (state != STATE_HEADER) || cfg_we || clut_we || tex_invalidate || irq_set || bad_packet || setup_pending;

  always_ff @(posedge clk) begin
    if (mw_wdata_pop) assert (state == STATE_MW_DATA && word_valid);
  end

endmodule
