// North queue buffer

module fc_spine_queue_output
  import fc_pkg::*;
#(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [51:0] word_data,
  output logic        credit,
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [63:0] edge_data
);

  // One word sits in the output register, the rest of the credit here
  localparam int DEPTH = QUEUE_BUFFER_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_STEP = POINTER_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] EMPTY = '0;

  logic [51:0] entry [DEPTH];
  logic [51:0] held;
  logic [51:0] next_word;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic        pop;
  logic        output_free;
  logic        from_buffer;
  logic        bypass;
  logic        push;

  // Rebuild the slots with the partition index in every valid one
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      edge_data[SLOT_WIDTH*s +: SLOT_WIDTH] = {held[13*s+11 +: 2], 1'b0, held[13*s+12] ? PARTITION : 2'b00, held[13*s +: 11]};
    end
  end

  // Decide where each word goes
  assign pop = edge_valid && edge_ready;
  assign output_free = !edge_valid || pop;
  assign from_buffer = output_free && count != EMPTY;
  assign bypass = output_free && count == EMPTY && word_valid;
  assign push = word_valid && !bypass;

  // Write every arriving word at the write pointer, kept or not
  // A bypassed word leaves the pointer where it is, so its entry stays free.
  // This keeps edge_ready off the entry enables. The credits guarantee that a
  // word never arrives while all entries and the output register are full.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (word_valid && write_pointer == POINTER_WIDTH'(k)) begin
        entry[k] <= word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= EMPTY;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_STEP;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_STEP;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(from_buffer);
    end
  end

  // Load the output register
  // The source depends on the count alone, so edge_ready reaches only the
  // load enable.
  assign next_word = (count != EMPTY) ? entry[read_pointer] : word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else if (output_free) begin
      edge_valid <= from_buffer || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer || bypass) begin
      held <= next_word;
    end
  end

  // Return a credit per word sent
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
