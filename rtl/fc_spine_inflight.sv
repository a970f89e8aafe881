// In-flight update count

module fc_spine_inflight (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      accepted,
  input  logic [3:0][7:0] write_done,
  output logic            zero
);

  logic [7:0]      accepted_q;
  logic [3:0]      added;
  logic [3:0][3:0] written_part;
  logic [3:0]      added_q;
  logic [5:0]      written;
  logic [9:0]      count;
  logic [3:0]      added_next;
  logic [3:0][3:0] written_next;

  // Count the acceptances and each partition's writes
  always_comb begin
    added_next = 4'd0;
    for (int i = 0; i < 8; i++) begin
      added_next = added_next + 4'(accepted_q[i]);
    end
    for (int p = 0; p < 4; p++) begin
      written_next[p] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        written_next[p] = written_next[p] + 4'(write_done[p][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= 8'd0;
      added <= 4'd0;
      written_part <= '0;
    end else begin
      accepted_q <= accepted;
      added <= added_next;
      for (int p = 0; p < 4; p++) begin
        written_part[p] <= written_next[p];
      end
    end
  end

  // Sum the writes
  always_ff @(posedge clk) begin
    if (reset) begin
      added_q <= 4'd0;
      written <= 6'd0;
    end else begin
      added_q <= added;
      written <= 6'(written_part[0]) + 6'(written_part[1]) + 6'(written_part[2]) + 6'(written_part[3]);
    end
  end

  // Keep the count and its zero flag
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 10'd0;
      zero <= 1'b1;
    end else begin
      count <= count + 10'(added_q) - 10'(written);
      zero <= count == 10'd0;
    end
  end

endmodule
