module g2d_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sequencer_free,
  input  logic            sequencer_free_next,

  input  logic [2:0]       client_valid,
  input  logic [2:0]       client_write,
  input  logic [2:0][23:0] client_addr,
  input  logic [2:0][3:0]  client_len,
  output logic [2:0]       client_ready,

  input  logic            scan_request,
  input  logic            scan_urgent,
  input  logic [23:0]     scan_addr,
  input  logic [3:0]      scan_len,
  output logic            scan_grant,

  output logic            start,
  output logic            start_write,
  output logic [23:0]     start_addr,
  output logic [3:0]      start_len,
  output logic [3:0]      owner
);

  logic [3:0] pick;
  logic [3:0] winner;
  logic       decide;

  // priority: urgent scanout, fb, tf, mw, scanout
  always_comb begin
    pick = '0;
    if (scan_request && scan_urgent) begin
      pick[3] = 1'b1;
    end else if (client_valid[0]) begin
      pick[0] = 1'b1;
    end else if (client_valid[1]) begin
      pick[1] = 1'b1;
    end else if (client_valid[2]) begin
      pick[2] = 1'b1;
    end else if (scan_request) begin
      pick[3] = 1'b1;
    end
  end

  // The winner is registered in the cycle before the sequencer frees up and starts in the
  // next one, which keeps the request inputs off the burst and fifo counters. A client holds
  // its request until ready, but the scanout may withdraw its own at a frame start.
  assign decide = sequencer_free_next && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
    end else begin
      winner <= decide ? pick : 4'd0;
    end
  end

  assign start = sequencer_free && (winner[2:0] != 3'd0 || (winner[3] && scan_request));
  assign scan_grant = start && winner[3];

  // request fields of the winner
  always_comb begin
    start_write = 1'b0;
    start_addr = winner[3] ? scan_addr : '0;
    start_len = winner[3] ? scan_len : '0;
    for (int i = 0; i < 3; i++) begin
      start_write = start_write || (winner[i] && client_write[i]);
      start_addr = start_addr | ({24{winner[i]}} & client_addr[i]);
      start_len = start_len | ({4{winner[i]}} & client_len[i]);
    end
  end

  // ready is a flop, high in the first cycle of the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_ready <= '0;
    end else begin
      client_ready <= start ? winner[2:0] : 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (start) begin
      owner <= winner;
    end
  end

  winner_waits : assert property (
    @(posedge clk) disable iff (!rst_n)
    (winner[2:0] != 3'd0) |-> (sequencer_free && (winner[2:0] & client_valid) == winner[2:0])
  );

  one_owner : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(owner)
  );

endmodule
