// Frontier scanner

module fc_scanner (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  output logic [1:0]  frontier_read,
  output logic [3:0]  frontier_word,
  input  logic [63:0] frontier_data0,
  input  logic [63:0] frontier_data1,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [4:0]  word_index,
  input  logic        word_ready,
  input  logic        last_written,
  output logic        busy
);

  localparam int BUFFER_DEPTH = 4;
  localparam logic [2:0] BUFFER_FULL = 3'(BUFFER_DEPTH);

  logic        active;
  logic [4:0]  read_index;
  logic [2:0]  outstanding;
  logic        issue;
  logic        pop;

  logic        request_valid;
  logic [4:0]  request_index;
  logic        return1_valid;
  logic [4:0]  return1_index;
  logic        return2_valid;
  logic [4:0]  return2_index;
  logic [63:0] return_data;

  logic [63:0] buffer_data [BUFFER_DEPTH];
  logic [4:0]  buffer_index [BUFFER_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // Mark the scan busy until its last word is queued
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (last_written) begin
      busy <= 1'b0;
    end
  end

  // Issue one read a cycle while the buffer has a free entry
  // The credit counts a read from issue until its word leaves the buffer, so a
  // word already on its way from the macro always finds an entry.
  assign pop = word_valid && word_ready;
  assign issue = active && (outstanding != BUFFER_FULL || pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read_index <= '0;
    end else if (start && !busy) begin
      active <= 1'b1;
      read_index <= '0;
    end else if (issue) begin
      read_index <= read_index + 5'd1;
      if (read_index == 5'd31) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (issue && !pop) begin
      outstanding <= outstanding + 3'd1;
    end else if (pop && !issue) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // Drive the frontier read ports from flops
  // Both macros' word w are read before word w + 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      frontier_read <= '0;
    end else begin
      frontier_read[0] <= issue && !read_index[0];
      frontier_read[1] <= issue && read_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      frontier_word <= read_index[4:1];
    end
  end

  // Track reads until their data returns
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      return1_valid <= request_valid;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= read_index;
    return1_index <= request_index;
    return2_index <= return1_index;
  end

  // Capture returned words into the buffer
  assign return_data = return2_index[0] ? frontier_data1 : frontier_data0;

  always_ff @(posedge clk) begin
    if (return2_valid) begin
      buffer_data[write_pointer[1:0]] <= return_data;
      buffer_index[write_pointer[1:0]] <= return2_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (return2_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Offer the oldest word to the compactor
  assign word_valid = write_pointer != read_pointer;
  assign word_data = buffer_data[read_pointer[1:0]];
  assign word_index = buffer_index[read_pointer[1:0]];

endmodule
