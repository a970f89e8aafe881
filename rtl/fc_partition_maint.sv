// Partition maintenance access

module fc_partition_maint
  import fc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    request_valid,
  input  logic [1:0]              request_op,
  input  logic [3:0]              request_target,
  input  logic [7:0]              request_address,
  input  logic [31:0]             request_data,
  output logic                    done,
  output logic [31:0]             read_value,
  output logic                    busy,
  output logic                    bank_select,
  output logic                    frontier_select,
  output logic [BANKS-1:0]        bank_read,
  output logic [BANKS-1:0]        bank_write,
  output logic [1:0]              frontier_read,
  output logic [1:0]              frontier_write,
  output logic [6:0]              address,
  output logic [63:0]             write_data,
  output logic [63:0]             write_mask,
  input  logic [BANKS-1:0][63:0]  bank_read_data,
  input  logic [1:0][63:0]        frontier_read_data,
  output logic [4:0]              frontier_word,
  input  logic [1:0]              frontier_word_valid,
  output logic [1:0]              frontier_set_valid,
  output logic                    frontier_clear_valid
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_WAIT,
    STATE_CAPTURE,
    STATE_FILL,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic [1:0]  op;
  logic [3:0]  target;
  logic [6:0]  word;
  logic        half;
  logic [31:0] value;
  logic        to_frontier;
  logic        frontier_index;
  logic        word_valid;
  logic [6:0]  fill_word;
  logic        wait_count;
  logic [63:0] selected_data;
  logic        clear_upper;
  logic        clear_lower;

  // Latch a request
  always_ff @(posedge clk) begin
    if (request_valid && state == STATE_IDLE) begin
      op <= request_op;
      target <= request_target;
      word <= request_address[7:1];
      half <= request_address[0];
      value <= request_data;
    end
  end

  // Look up the frontier word's valid flop
  // Words above the two regions have no valid flop and are accessed as stored.
  assign to_frontier = target[3];
  assign frontier_index = target[0];
  assign frontier_word = word[4:0];
  assign word_valid = word[5] || frontier_word_valid[frontier_index];

  // Sequence the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      wait_count <= 1'b0;
      fill_word <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          fill_word <= '0;
          wait_count <= 1'b0;
          if (op == MAINT_FILL) begin
            state <= STATE_FILL;
          end else if (op == MAINT_READ && (!to_frontier || word_valid)) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_FINISH;
          end
        end
        STATE_WAIT: begin
          wait_count <= 1'b1;
          if (wait_count) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_FINISH;
        end
        STATE_FILL: begin
          fill_word <= fill_word + 7'd1;
          if (fill_word == 7'd127) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Switch the macros to the alternate port for the whole access
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= 1'b0;
      frontier_select <= 1'b0;
    end else if (state == STATE_IDLE && request_valid) begin
      bank_select <= !request_target[3] || request_op == MAINT_FILL;
      frontier_select <= request_target[3] && request_op != MAINT_FILL;
    end else if (state == STATE_FINISH) begin
      bank_select <= 1'b0;
      frontier_select <= 1'b0;
    end
  end

  // Issue the macro command from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      bank_write <= '0;
      frontier_read <= '0;
      frontier_write <= '0;
      frontier_set_valid <= '0;
      frontier_clear_valid <= 1'b0;
    end else begin
      bank_read <= '0;
      bank_write <= '0;
      frontier_read <= '0;
      frontier_write <= '0;
      frontier_set_valid <= '0;
      frontier_clear_valid <= 1'b0;
      if (state == STATE_DECIDE) begin
        if (op == MAINT_READ && !to_frontier) begin
          bank_read[target[2:0]] <= 1'b1;
        end
        if (op == MAINT_WRITE && !to_frontier) begin
          bank_write[target[2:0]] <= 1'b1;
        end
        if (op == MAINT_READ && to_frontier && word_valid) begin
          frontier_read[frontier_index] <= 1'b1;
        end
        if (op == MAINT_WRITE && to_frontier) begin
          frontier_write[frontier_index] <= 1'b1;
          frontier_set_valid[frontier_index] <= !word[5];
        end
        if (op == MAINT_FILL) begin
          frontier_clear_valid <= 1'b1;
        end
      end
      if (state == STATE_FILL) begin
        bank_write <= '1;
      end
    end
  end

  // Place the value in its half
  // A write to an invalid frontier word writes the whole word, so the other half
  // reads as zero from then on. The value stays in its request register, and two
  // flags clear a half of the write data.
  always_ff @(posedge clk) begin
    if (state == STATE_FILL) begin
      address <= fill_word;
      clear_upper <= 1'b0;
      clear_lower <= 1'b0;
      write_mask <= 64'hFFFF_FFFF_FFFF_FFFF;
    end else if (state == STATE_DECIDE) begin
      address <= word;
      clear_upper <= 1'b0;
      clear_lower <= 1'b0;
      write_mask <= half ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
      if (to_frontier && !word_valid) begin
        clear_upper <= !half;
        clear_lower <= half;
        write_mask <= 64'hFFFF_FFFF_FFFF_FFFF;
      end
    end
  end

  assign write_data = {clear_upper ? 32'd0 : value, clear_lower ? 32'd0 : value};

  // Return the read half with the done pulse
  assign selected_data = to_frontier ? frontier_read_data[frontier_index] : bank_read_data[target[2:0]];

  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      read_value <= half ? selected_data[63:32] : selected_data[31:0];
    end else if (state == STATE_DECIDE) begin
      read_value <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= state == STATE_FINISH;
    end
  end

  assign busy = state != STATE_IDLE;

endmodule
