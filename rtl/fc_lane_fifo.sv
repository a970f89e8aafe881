// Update lane FIFO

module fc_lane_fifo
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [LANE_WIDTH-1:0] in_data,
  output logic                  out_valid,
  output logic [LANE_WIDTH-1:0] out_data,
  input  logic                  out_ready,
  output logic                  credit,
  output logic                  busy
);

  // size a field for values below a limit
  function automatic int field_width(int limit);
    int width;
    width = 1;
    while ((1 << width) < limit) begin
      width++;
    end
    return width;
  endfunction

  // The head register holds one entry, so the store holds the rest.
  localparam int STORE_DEPTH = LANE_FIFO_DEPTH - 1;
  localparam int POINTER_WIDTH = field_width(STORE_DEPTH);
  localparam int COUNT_WIDTH = field_width(STORE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] FIRST_SLOT = '0;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(STORE_DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_STEP = POINTER_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] EMPTY = '0;

  logic [LANE_WIDTH-1:0]    store [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic                     pop;
  logic                     store_empty;
  logic                     head_from_input;
  logic                     head_from_store;
  logic                     push_store;

  // steer the arriving entry
  // An entry goes straight into the head register when nothing is ahead of it, so an empty FIFO adds no cycle.
  assign pop = out_valid & out_ready;
  assign store_empty = store_count == EMPTY;
  assign head_from_store = pop & ~store_empty;
  assign head_from_input = in_valid & (~out_valid | (pop & store_empty));
  assign push_store = in_valid & ~head_from_input;

  // hold the head
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~pop) | head_from_input | head_from_store;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      out_data <= store[read_pointer];
    end else if (head_from_input) begin
      out_data <= in_data;
    end
  end

  // write the store
  always_ff @(posedge clk) begin
    if (push_store) begin
      store[write_pointer] <= in_data;
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= FIRST_SLOT;
    end else if (push_store) begin
      write_pointer <= (write_pointer == LAST_SLOT) ? FIRST_SLOT : write_pointer + POINTER_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= FIRST_SLOT;
    end else if (head_from_store) begin
      read_pointer <= (read_pointer == LAST_SLOT) ? FIRST_SLOT : read_pointer + POINTER_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_count <= EMPTY;
    end else begin
      store_count <= store_count + COUNT_WIDTH'(push_store) - COUNT_WIDTH'(head_from_store);
    end
  end

  // return a credit per entry leaving
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // report occupancy
  // The store is never occupied while the head is empty.
  assign busy = out_valid;

endmodule
