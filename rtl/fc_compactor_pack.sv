// Compactor packing into queue words

module fc_compactor_pack (
  input  logic             clk,
  input  logic             reset,
  input  logic             select_valid,
  input  logic [3:0][10:0] select_vertex,
  input  logic [2:0]       select_size,
  input  logic             select_end,
  output logic             pack_valid,
  output logic [63:0]      pack_data,
  output logic             pack_end
);

  logic [2:0]       left_size;
  logic [3:0][10:0] left_vertex;
  logic             flush;

  logic             take;
  logic [2:0]       take_size;
  logic             take_end;
  logic [3:0]       total;
  logic [7:0][10:0] sequence_vertex;
  logic             full;
  logic             emit;
  logic [2:0]       emit_size;
  logic             emit_last;
  logic [63:0]      emit_data;

  // Treat a pending flush as an empty closing group
  // A closing group that overflows one word leaves up to four indices behind,
  // and they go out in the next cycle, which never carries a new group.
  assign take = select_valid || flush;
  assign take_size = flush ? 3'd0 : select_size;
  assign take_end = flush || select_end;
  assign total = 4'(left_size) + 4'(take_size);

  // Send a full word only once a fifth index follows it
  // The word that ends the scan must carry last, so four indices wait until it is
  // known whether more follow.
  assign full = total > 4'd4;

  // Append the group to the leftover indices
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sequence_vertex[s] = select_vertex[(s - int'(left_size)) & 3];
      if (s < 4 && s < int'(left_size)) begin
        sequence_vertex[s] = left_vertex[s & 3];
      end
    end
  end

  // Emit a full word, or the closing word of the scan
  assign emit = take && (full || take_end);
  assign emit_size = full ? 3'd4 : total[2:0];
  assign emit_last = take_end && !full;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      emit_data[16*s +: 16] = 16'd0;
      if (3'(s) < emit_size) begin
        emit_data[16*s +: 16] = {1'b1, 1'b0, 3'b000, sequence_vertex[s]};
      end
      if (emit_last && (3'(s) == emit_size - 3'd1 || (s == 0 && emit_size == 3'd0))) begin
        emit_data[16*s + fc_pkg::SLOT_LAST] = 1'b1;
      end
    end
  end

  // Keep what does not fill a word
  always_ff @(posedge clk) begin
    if (reset) begin
      left_size <= '0;
      flush <= 1'b0;
    end else if (take) begin
      flush <= take_end && full;
      if (full) begin
        left_size <= 3'(total - 4'd4);
      end else if (take_end) begin
        left_size <= '0;
      end else begin
        left_size <= total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int s = 0; s < 4; s++) begin
        left_vertex[s] <= full ? sequence_vertex[s + 4] : sequence_vertex[s];
      end
    end
  end

  // Register the queue word
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
      pack_end <= 1'b0;
    end else begin
      pack_valid <= emit;
      pack_end <= emit && emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pack_data <= emit_data;
    end
  end

endmodule
