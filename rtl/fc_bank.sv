// Property bank read-modify-write pipeline

module fc_bank
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            push_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_WIDTH-1:0] push_data0,
  input  logic [LANE_WIDTH-1:0] push_data1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  room_two,
  output logic                  write_done,
  output logic                  set_valid,
  output logic [3:0]            set_word,
  output logic [3:0]            set_bit,
  output logic                  busy,
  input  logic                  alt_select,
  input  logic                  alt_read,
  input  logic [6:0]            alt_read_address,
  input  logic                  alt_write,
  input  logic [6:0]            alt_write_address,
  input  logic [63:0]           alt_write_data,
  input  logic [63:0]           alt_write_mask,
  output logic [63:0]           read_data
);

  // queue entry {op, vertex[10:3], value}
  localparam int ENTRY_WIDTH = LANE_WIDTH - 3;
  localparam int ENTRY_HALF = VERTEX_LSB;
  localparam int ENTRY_WORD_LSB = VERTEX_LSB + 1;
  localparam int ENTRY_OP = ENTRY_WIDTH - 1;

  logic [ENTRY_WIDTH-1:0] push_entry0;
  logic [ENTRY_WIDTH-1:0] push_entry1;
  logic [ENTRY_WIDTH-1:0] head_data;
  logic                   head_valid;

  logic                   address_valid;
  logic [6:0]             address_word;
  logic                   address_half;
  logic                   address_op;
  logic [31:0]            address_value;
  logic                   match_data;
  logic                   match_result;
  logic                   match_history1;

  logic                   data_valid;
  logic [6:0]             data_word;
  logic                   data_half;
  logic                   data_op;
  logic [31:0]            data_value;
  logic                   data_from_result;
  logic                   data_from_history1;
  logic                   data_from_history2;

  logic                   changed;
  logic [63:0]            merged_word;

  logic                   result_valid;
  logic [6:0]             result_word;
  logic                   result_half;
  logic                   result_changed;
  logic [63:0]            result_data;
  logic [63:0]            result_mask;

  logic                   history1_valid;
  logic [6:0]             history1_word;
  logic [63:0]            history1_data;
  logic [63:0]            history2_data;

  // queue the pushes without the bank index
  // Vertex bits 2:0 select the bank and are implied by the instance, so they are not stored.
  assign push_entry0 = {push_data0[LANE_WIDTH-1:VERTEX_LSB+3], push_data0[VERTEX_LSB-1:0]};
  assign push_entry1 = {push_data1[LANE_WIDTH-1:VERTEX_LSB+3], push_data1[VERTEX_LSB-1:0]};

  fc_bank_queue #(
    .WIDTH(ENTRY_WIDTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(push_valid),
    .push_data0(push_entry0),
    .push_data1(push_entry1),
    .room_two(room_two),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  // latch the issued update with its read
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      address_word <= head_data[ENTRY_WORD_LSB+6:ENTRY_WORD_LSB];
      address_half <= head_data[ENTRY_HALF];
      address_op <= head_data[ENTRY_OP];
      address_value <= head_data[VALUE_LSB+31:VALUE_LSB];
    end
  end

  // find the newest in-flight write to the same word
  // The three updates ahead of this one write their words at or after its read edge, so their words are forwarded
  // whole and the read data, which is unknown on a same-edge read and write, is not used.
  assign match_data = data_valid & (data_word == address_word);
  assign match_result = result_valid & (result_word == address_word);
  assign match_history1 = history1_valid & (history1_word == address_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      data_word <= address_word;
      data_half <= address_half;
      data_op <= address_op;
      data_value <= address_value;
      data_from_result <= match_data;
      data_from_history1 <= ~match_data & match_result;
      data_from_history2 <= ~match_data & ~match_result & match_history1;
    end
  end

  // merge the update into the newest copy of its word
  fc_bank_compute u_compute (
    .read_data(read_data),
    .result_data(result_data),
    .history1_data(history1_data),
    .history2_data(history2_data),
    .from_result(data_from_result),
    .from_history1(data_from_history1),
    .from_history2(data_from_history2),
    .half(data_half),
    .op(data_op),
    .value(data_value),
    .merged_word(merged_word),
    .changed(changed)
  );

  // register the merged word
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      result_word <= data_word;
      result_half <= data_half;
      result_changed <= changed;
      result_data <= merged_word;
    end
  end

  // write the half back
  assign result_mask = result_half ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;

  // keep the last two written words
  // The match with the older word is taken while it is still the newer one, so the older needs only its data.
  always_ff @(posedge clk) begin
    if (reset) begin
      history1_valid <= 1'b0;
    end else begin
      history1_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      history1_word <= result_word;
      history1_data <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (history1_valid) begin
      history2_data <= history1_data;
    end
  end

  // report the write and the frontier bit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_done <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      write_done <= result_valid;
      set_valid <= result_valid & result_changed;
    end
  end

  // The frontier takes vertex bits 1:0 of the set bit from its port index, so only v[6:3] is sent.
  always_ff @(posedge clk) begin
    if (result_valid && result_changed) begin
      set_word <= result_word[6:3];
      set_bit <= {result_word[2:0], result_half};
    end
  end

  // register file
  fc_ram_128x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read(head_valid),
    .read_address(head_data[ENTRY_WORD_LSB+6:ENTRY_WORD_LSB]),
    .write(result_valid),
    .write_address(result_word),
    .write_data(result_data),
    .write_mask(result_mask),
    .alt_select(alt_select),
    .alt_read(alt_read),
    .alt_read_address(alt_read_address),
    .alt_write(alt_write),
    .alt_write_address(alt_write_address),
    .alt_write_data(alt_write_data),
    .alt_write_mask(alt_write_mask),
    .read_data(read_data)
  );

  // report work in flight
  assign busy = head_valid | address_valid | data_valid | result_valid | set_valid;

endmodule
