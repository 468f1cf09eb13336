module g2d_mbist_collar #(
  parameter bit PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [13:0] mbist_cmd,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [7:0]  bist_address,
  output logic [31:0] bist_data,
  output logic        memory_enable_hold,
  input  logic [31:0] read_data,
  output logic        fail
);

  logic [13:0] command;
  logic        enable_previous;
  logic        selected;
  logic        enable_changing;
  logic        read_pending;
  logic        odd_pending;
  logic        invert_pending;
  logic        checkerboard_pending;
  logic        compare_pending;
  logic [1:0]  expected_pair;
  logic [31:0] read_word;

  function automatic logic [31:0] background(input logic odd, input logic checkerboard, input logic invert);
    logic [31:0] pattern;
    pattern = '0;
    if (checkerboard) begin
      pattern = odd ? {16{2'b10}} : {16{2'b01}};
    end
    return pattern ^ {32{invert}};
  endfunction

  // command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= mbist_cmd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= command[13];
    end
  end

  // macro pins
  // the macro needs MEN and BIST_MEN low for a cycle on each side of a BIST_EN change
  assign enable_changing = (mbist_cmd[13] != command[13]) || (command[13] != enable_previous);
  assign selected = command[12] == PORT_B;
  assign bist_enable = command[13] && !test_mode;
  assign bist_read_enable = selected && command[8];
  assign bist_write_enable = selected && command[9];
  assign bist_memory_enable = bist_enable && (bist_read_enable || bist_write_enable) && !enable_changing;
  assign bist_address = command[7:0];
  assign bist_data = background(command[0], command[11], command[10]);
  assign memory_enable_hold = command[13] || enable_changing || test_mode;

  // read compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      odd_pending <= 1'b0;
      invert_pending <= 1'b0;
      checkerboard_pending <= 1'b0;
      compare_pending <= 1'b0;
      expected_pair <= '0;
    end else begin
      read_pending <= bist_memory_enable && bist_read_enable;
      odd_pending <= command[0];
      invert_pending <= command[10];
      checkerboard_pending <= command[11];
      compare_pending <= read_pending;
      // the background repeats every two bits, so two flops carry the expected word
      expected_pair[1] <= invert_pending ^ (checkerboard_pending && odd_pending);
      expected_pair[0] <= invert_pending ^ (checkerboard_pending && !odd_pending);
    end
  end

  // dout arrives late in the cycle, so it is registered before the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_pending) begin
      read_word <= read_data;
    end
  end

  // sticky fail, cleared as a run starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (command[13] && !enable_previous) begin
      fail <= 1'b0;
    end else if (compare_pending && read_word != {16{expected_pair}}) begin
      fail <= 1'b1;
    end
  end

endmodule
