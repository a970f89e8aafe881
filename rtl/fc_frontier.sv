// Frontier bitmap and bit-set buffer

module fc_frontier (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      set_valid,
  input  logic [3:0][3:0] set_word,
  input  logic [3:0][3:0] set_bit,
  input  logic            current_region,
  input  logic            iteration_start,
  input  logic            scan_read,
  input  logic [3:0]      scan_word,
  output logic [63:0]     scan_data,
  input  logic            alt_select,
  input  logic            alt_read,
  input  logic [5:0]      alt_read_address,
  input  logic            alt_write,
  input  logic [5:0]      alt_write_address,
  input  logic [63:0]     alt_write_data,
  input  logic [63:0]     alt_write_mask,
  output logic [63:0]     read_data,
  input  logic [4:0]      maint_word,
  output logic            maint_word_valid,
  input  logic            set_word_valid,
  input  logic            clear_all_valid,
  output logic            busy
);

  logic [3:0][15:0]  port_hit;
  logic [3:0][15:0]  position_hit;
  logic [15:0][63:0] set_bits;
  logic [15:0]       word_hit;
  logic [63:0]       dirty_mask [16];
  logic [15:0]       word_dirty;
  logic [15:0]       candidates;
  logic [15:0]       candidates_ahead;
  logic              pick_any;
  logic [15:0]       ahead;
  logic [15:0]       pick;
  logic [3:0]        pick_word;
  logic [15:0]       selected;
  logic [3:0]        selected_word;
  logic              capture;
  logic [15:0]       keep;
  logic [63:0]       selected_mask;
  logic              next_region;
  logic [31:0]       word_valid;
  logic              writeback_valid;
  logic              writeback_region;
  logic [3:0]        writeback_word;
  logic [63:0]       writeback_bits;
  logic              writeback_full;
  logic [5:0]        writeback_address;
  logic [63:0]       writeback_mask;
  logic [5:0]        scan_address;
  logic              scan_valid_first;
  logic              scan_valid_second;

  // decode the set requests
  // Bank 4g+i owns the vertices with v[1:0] = i, so a request carries only v[6:3], its port index gives bits 1:0 of
  // the mask bit, and every mask bit has exactly one requester.
  for (genvar i = 0; i < 4; i++) begin : g_port
    for (genvar w = 0; w < 16; w++) begin : g_word
      assign port_hit[i][w] = set_valid[i] & (set_word[i] == 4'(w));
    end
    for (genvar p = 0; p < 16; p++) begin : g_position
      assign position_hit[i][p] = set_bit[i] == 4'(p);
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign word_hit[w] = |{port_hit[3][w], port_hit[2][w], port_hit[1][w], port_hit[0][w]};
    for (genvar b = 0; b < 64; b++) begin : g_bit
      assign set_bits[w][b] = port_hit[b % 4][w] & position_hit[b % 4][b / 4];
    end
  end

  // pick a dirty word for write-back in turn
  // The pick is registered and its mask is captured in the next cycle, so the round-robin search and the 16:1 mask
  // select each get a cycle. The word being captured is left out of the search, and the search starts above the
  // word captured before it.
  assign candidates = word_dirty & ~selected;
  assign candidates_ahead = candidates & ahead;
  assign pick_any = |candidates;

  always_comb begin
    pick = 16'd0;
    pick_word = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (candidates[w]) begin
        pick = 16'd1 << w;
        pick_word = 4'(w);
      end
    end
    if (|candidates_ahead) begin
      for (int w = 15; w >= 0; w--) begin
        if (candidates_ahead[w]) begin
          pick = 16'd1 << w;
          pick_word = 4'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= 16'd0;
    end else begin
      selected <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= 16'hFFFF;
    end else if (capture) begin
      ahead <= ~((16'd2 << selected_word) - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      selected_word <= pick_word;
    end
  end

  assign capture = |selected;
  assign keep = word_dirty & ~selected;
  assign next_region = ~current_region;

  always_comb begin
    selected_mask = 64'd0;
    for (int w = 0; w < 16; w++) begin
      selected_mask = selected_mask | (dirty_mask[w] & {64{selected[w]}});
    end
  end

  // merge new bits into the dirty masks
  // A clean word's mask is stale and is replaced, so the masks need no reset. The captured word is written back
  // whole, so only the bits that arrive in the same cycle stay dirty.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (word_hit[w]) begin
        dirty_mask[w] <= (dirty_mask[w] & {64{keep[w]}}) | set_bits[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_dirty <= 16'd0;
    end else begin
      word_dirty <= keep | word_hit;
    end
  end

  // register the write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      writeback_region <= next_region;
      writeback_word <= selected_word;
      writeback_bits <= selected_mask;
      writeback_full <= ~word_valid[{next_region, selected_word}];
    end
  end

  // write an invalid word whole
  // An invalid word holds a stale bitmap, so its first write-back uses a full mask and clears every other bit.
  assign writeback_address = {1'b0, writeback_region, writeback_word};
  assign writeback_mask = writeback_full ? 64'hFFFF_FFFF_FFFF_FFFF : writeback_bits;

  // track word validity
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (reset || clear_all_valid) begin
        word_valid[k] <= 1'b0;
      end else if (iteration_start && k / 16 == int'(current_region)) begin
        word_valid[k] <= 1'b0;
      end else if (capture && k == int'({next_region, selected_word})) begin
        word_valid[k] <= 1'b1;
      end else if (set_word_valid && k == int'(maint_word)) begin
        word_valid[k] <= 1'b1;
      end
    end
  end

  assign maint_word_valid = word_valid[maint_word];

  // read the current region for the scanner
  // The valid flag follows the read by two cycles, so an invalid word reads as zero.
  assign scan_address = {1'b0, current_region, scan_word};

  always_ff @(posedge clk) begin
    scan_valid_first <= word_valid[{current_region, scan_word}];
    scan_valid_second <= scan_valid_first;
  end

  assign scan_data = read_data & {64{scan_valid_second}};

  // register file
  fc_ram_64x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read(scan_read),
    .read_address(scan_address),
    .write(writeback_valid),
    .write_address(writeback_address),
    .write_data(writeback_bits),
    .write_mask(writeback_mask),
    .alt_select(alt_select),
    .alt_read(alt_read),
    .alt_read_address(alt_read_address),
    .alt_write(alt_write),
    .alt_write_address(alt_write_address),
    .alt_write_data(alt_write_data),
    .alt_write_mask(alt_write_mask),
    .read_data(read_data)
  );

  // report pending bits
  assign busy = (|word_dirty) | capture | writeback_valid;

endmodule
