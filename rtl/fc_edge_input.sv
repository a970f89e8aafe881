// Edge update input buffer

module fc_edge_input
  import fc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        valid,
  output logic        ready,
  // Bits 47:46 of the update word are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  head_request,
  output logic [43:0] head_word,
  input  logic        pop,
  output logic        accepted
);

  logic        accept;
  logic [1:0]  entry_valid;
  logic [3:0]  entry_target [2];
  logic [43:0] entry_word [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [3:0]  incoming_target;
  logic [1:0]  valid_next;
  logic        read_next;
  logic [3:0]  target_next;

  assign accept = valid && ready;

  // Store the lane word and the owner partition one-hot
  assign incoming_target = 4'b0001 << data[VERTEX_LSB + 11 +: 2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (accept && write_pointer == k[0]) begin
        entry_word[k] <= {data[OP_BIT], data[VERTEX_LSB +: 11], data[VALUE_LSB +: 32]};
        entry_target[k] <= incoming_target;
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      read_pointer <= read_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // Present the head to the crossbar
  // The head's request is kept in its own flops, loaded from the next state,
  // so the crossbar's pick starts straight from a register.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (accept && write_pointer == k[0]) begin
        valid_next[k] = 1'b1;
      end else if (pop && read_pointer == k[0]) begin
        valid_next[k] = 1'b0;
      end else begin
        valid_next[k] = entry_valid[k];
      end
    end
    read_next = read_pointer ^ pop;
    if (accept && write_pointer == read_next) begin
      target_next = incoming_target;
    end else begin
      target_next = entry_target[read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_request <= 4'd0;
    end else begin
      head_request <= valid_next[read_next] ? target_next : 4'd0;
    end
  end

  assign head_word = entry_word[read_pointer];

  // Keep ready in a flop, one free entry ahead
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= !stop && count_next != 2'd2;
    end
  end

  // Report each acceptance to the in-flight count
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

endmodule
