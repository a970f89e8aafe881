// Memory BIST controller

module fc_mbist_controller
  import fc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             mbist_mode,
  input  logic             start,
  output logic             started,
  output logic             command_valid,
  output logic [7:0]       command,
  input  logic [3:0]       element_done,
  input  logic [3:0][10:0] fail,
  output logic             running,
  output logic             done,
  output logic             fail_any,
  output logic [43:0]      fail_result
);

  localparam int ELEMENTS = 14;
  localparam int SETTLE = 3;

  localparam logic [7:0] DOWN = 8'(1) << MBIST_DESCENDING;
  localparam logic [7:0] R0 = 8'(1) << MBIST_READ;
  localparam logic [7:0] R1 = (8'(1) << MBIST_READ) | (8'(1) << MBIST_READ_INVERTED);
  localparam logic [7:0] W0 = 8'(1) << MBIST_WRITE;
  localparam logic [7:0] W1 = (8'(1) << MBIST_WRITE) | (8'(1) << MBIST_WRITE_INVERTED);
  localparam logic [7:0] CHECKER = 8'(1) << MBIST_CHECKERBOARD;
  localparam logic [7:0] MASKED = 8'(1) << MBIST_MASKED;
  localparam logic [7:0] CLEAR = 8'(1) << MBIST_CLEAR;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  element;
  logic [7:0]  element_command;
  logic [3:0]  done_seen;
  logic [3:0]  done_all;
  logic        power_on_run;
  logic        start_pending;
  logic        start_now;
  logic [1:0]  settle_count;
  logic [43:0] fail_flat;

  // List the march elements
  // March C- on a solid background, then on a checkerboard whose final read
  // element also writes the inverse by masked halves, low half first; a
  // descending element reads it and writes the background back by masked
  // halves, high half first, and a last element reads that. A write-mask bit
  // stuck at 1 in either half then leaves a wrong bit for the next read.
  always_comb begin
    case (element)
      4'd0: element_command = CLEAR | W0;
      4'd1: element_command = R0 | W1;
      4'd2: element_command = R1 | W0;
      4'd3: element_command = DOWN | R0 | W1;
      4'd4: element_command = DOWN | R1 | W0;
      4'd5: element_command = R0;
      4'd6: element_command = CHECKER | W0;
      4'd7: element_command = CHECKER | R0 | W1;
      4'd8: element_command = CHECKER | R1 | W0;
      4'd9: element_command = CHECKER | DOWN | R0 | W1;
      4'd10: element_command = CHECKER | DOWN | R1 | W0;
      4'd11: element_command = CHECKER | MASKED | R0 | W1;
      4'd12: element_command = CHECKER | MASKED | DOWN | R1 | W0;
      default: element_command = CHECKER | R0;
    endcase
  end

  // Collect the partitions' element done pulses
  assign done_all = done_seen | element_done;

  // Flatten the fail bits by macro index
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fail_flat[11*p +: 11] = fail[p];
    end
  end

  // Remember a start until the run begins at its first element
  assign start_now = start_pending || (start && mbist_mode);

  // Step through the run
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= 4'd0;
      done_seen <= 4'd0;
      power_on_run <= 1'b1;
      start_pending <= 1'b0;
      settle_count <= 2'd0;
      command_valid <= 1'b0;
      started <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      started <= start && !mbist_mode;
      start_pending <= start_now;
      case (state)
        IDLE: begin
          if (mbist_mode && (power_on_run || start_now)) begin
            state <= ISSUE;
            element <= 4'd0;
            power_on_run <= 1'b0;
            start_pending <= 1'b0;
            started <= start_now;
            running <= 1'b1;
            done <= 1'b0;
          end
        end
        ISSUE: begin
          command_valid <= 1'b1;
          done_seen <= 4'd0;
          state <= WAIT;
        end
        WAIT: begin
          done_seen <= done_all;
          if (done_all == 4'hF) begin
            if (start_now) begin
              element <= 4'd0;
              start_pending <= 1'b0;
              started <= 1'b1;
              state <= ISSUE;
            end else if (element == 4'(ELEMENTS - 1)) begin
              settle_count <= 2'd0;
              state <= FINISH;
            end else begin
              element <= element + 4'd1;
              state <= ISSUE;
            end
          end
        end
        default: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE - 1)) begin
            if (start_now) begin
              element <= 4'd0;
              start_pending <= 1'b0;
              started <= 1'b1;
              state <= ISSUE;
            end else begin
              running <= 1'b0;
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Drive the command bus
  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      command <= element_command;
    end
  end

  // Hold the result of the finished run
  // The result changes only on the edge where done rises, so the fabric side
  // may sample it once it sees that edge.
  always_ff @(posedge clk) begin
    if (state == FINISH && settle_count == 2'(SETTLE - 1) && !start_now) begin
      fail_result <= fail_flat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_any <= 1'b0;
    end else begin
      fail_any <= fail_flat != 44'd0;
    end
  end

endmodule
