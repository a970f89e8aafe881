// Bank update queue

module fc_bank_queue
  import fc_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       push_valid,
  input  logic [WIDTH-1:0] push_data0,
  input  logic [WIDTH-1:0] push_data1,
  output logic             room_two,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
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

  localparam int POINTER_WIDTH = field_width(BANK_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = field_width(BANK_QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] FIRST_SLOT = '0;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(BANK_QUEUE_DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_STEP = POINTER_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(BANK_QUEUE_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] EMPTY = '0;

  logic [WIDTH-1:0]         entry [BANK_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [POINTER_WIDTH-1:0] third_pointer;
  logic [POINTER_WIDTH-1:0] lane1_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                  push_first;
  logic                  push_second;

  // order the pushes
  // Lane 0 goes first when both lanes push in one cycle, so the second slot always takes lane 1.
  assign push_first = |push_valid;
  assign push_second = &push_valid;
  assign second_pointer = (write_pointer == LAST_SLOT) ? FIRST_SLOT : write_pointer + POINTER_STEP;
  assign third_pointer = (second_pointer == LAST_SLOT) ? FIRST_SLOT : second_pointer + POINTER_STEP;
  assign lane1_pointer = push_valid[0] ? second_pointer : write_pointer;

  // write the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (push_valid[0] && write_pointer == POINTER_WIDTH'(i)) begin
        entry[i] <= push_data0;
      end else if (push_valid[1] && lane1_pointer == POINTER_WIDTH'(i)) begin
        entry[i] <= push_data1;
      end
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= FIRST_SLOT;
    end else if (push_second) begin
      write_pointer <= third_pointer;
    end else if (push_first) begin
      write_pointer <= second_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= FIRST_SLOT;
    end else if (head_valid) begin
      read_pointer <= (read_pointer == LAST_SLOT) ? FIRST_SLOT : read_pointer + POINTER_STEP;
    end
  end

  // count the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= EMPTY;
    end else begin
      count <= count + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second) - COUNT_WIDTH'(head_valid);
    end
  end

  // issue the head every cycle
  // The head leaves in every cycle that it is valid, so one push always fits and two fit below the full depth.
  assign head_valid = count != EMPTY;
  assign head_data = entry[read_pointer];
  assign room_two = count < DEPTH;

endmodule
