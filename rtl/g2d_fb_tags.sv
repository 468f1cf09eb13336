module g2d_fb_tags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [4:0]      lookup_set,
  output logic [1:0][13:0] lookup_tag,
  output logic [1:0]      lookup_valid,
  output logic [1:0]      lookup_dirty,
  output logic            lookup_lru,

  input  logic            touch,
  input  logic [4:0]      touch_set,
  input  logic            touch_way,

  input  logic            install,
  input  logic            clean,
  input  logic [4:0]      update_set,
  input  logic            update_way,
  input  logic [13:0]     install_tag,

  input  logic            invalidate_all
);

  logic [1:0][31:0][13:0] tag;
  logic [1:0][31:0]       valid;
  logic [1:0][31:0]       dirty;
  logic [31:0]            lru;

  for (genvar way = 0; way < 2; way++) begin : g_way
    assign lookup_tag[way] = tag[way][lookup_set];
    assign lookup_valid[way] = valid[way][lookup_set];
    assign lookup_dirty[way] = dirty[way][lookup_set];
  end

  assign lookup_lru = lru[lookup_set];

  for (genvar way = 0; way < 2; way++) begin : g_table
    for (genvar set = 0; set < 32; set++) begin : g_set
      logic updated;
      logic touched;
      logic tag_clock;

      assign updated = update_way == way && update_set == set;
      assign touched = touch && touch_way == way && touch_set == set;

      g2d_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (install && updated),
        .test_enable (scan_en),
        .gclk        (tag_clock)
      );

      always_ff @(posedge tag_clock or negedge rst_n) begin
        if (!rst_n) begin
          tag[way][set] <= '0;
        end else begin
          tag[way][set] <= install_tag;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[way][set] <= 1'b0;
        end else if (invalidate_all) begin
          valid[way][set] <= 1'b0;
        end else if (install && updated) begin
          valid[way][set] <= 1'b1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dirty[way][set] <= 1'b0;
        end else if ((install || clean) && updated) begin
          dirty[way][set] <= 1'b0;
        end else if (touched) begin
          dirty[way][set] <= 1'b1;
        end
      end
    end
  end

  // the LRU bit names the way to replace next
  for (genvar set = 0; set < 32; set++) begin : g_lru
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lru[set] <= 1'b0;
      end else if (install && update_set == set) begin
        lru[set] <= !update_way;
      end else if (touch && touch_set == set) begin
        lru[set] <= !touch_way;
      end
    end
  end

endmodule
