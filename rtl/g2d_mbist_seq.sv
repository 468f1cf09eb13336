module g2d_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  mbist_fail_all,
  output logic [13:0] mbist_cmd,
  output logic        running,
  output logic        done,
  output logic [8:0]  fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t     phase;
  logic [2:0] wait_count;
  logic       port_b;
  logic       checkerboard;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] count;
  logic       wait_over;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic       ascending;
  logic       read;
  logic       write;
  logic       invert;

  assign wait_over = wait_count == 3'd0;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  assign ascending = element <= 3'd2;
  assign read = (element != 3'd0) && !second_op;
  assign write = (element == 3'd0) || second_op;
  assign invert = read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_op = (element == 3'd0) || (element == 3'd5) || second_op;
  assign last_address = count == 8'hFF;
  assign last_element = element == 3'd5;

  // phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WAKE;
            wait_count <= 3'd3;
          end
        end
        WAKE: begin
          if (wait_over) begin
            phase <= ENTER;
            wait_count <= 3'd2;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        ENTER: begin
          if (wait_over) begin
            phase <= MARCH;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        MARCH: begin
          if (last_op && last_address && last_element && port_b && checkerboard) begin
            phase <= DRAIN;
            wait_count <= 3'd6;
          end
        end
        DRAIN: begin
          if (wait_over) begin
            phase <= LEAVE;
            wait_count <= 3'd3;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        LEAVE: begin
          if (wait_over) begin
            phase <= IDLE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // march position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
    end else if (phase != MARCH) begin
      port_b <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      count <= count + 8'd1;
      if (last_address) begin
        element <= last_element ? 3'd0 : element + 3'd1;
        if (last_element) begin
          {port_b, checkerboard} <= {port_b, checkerboard} + 2'd1;
        end
      end
    end
  end

  // command bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_cmd <= '0;
    end else if (phase == MARCH) begin
      mbist_cmd <= {1'b1, port_b, checkerboard, invert, write, read, ascending ? count : ~count};
    end else begin
      mbist_cmd <= {phase == ENTER || phase == DRAIN, 13'd0};
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (phase == IDLE && start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else if (phase == LEAVE && wait_over) begin
      running <= 1'b0;
      done <= 1'b1;
      fail <= mbist_fail_all;
    end
  end

endmodule
