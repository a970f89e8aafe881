// Bank compute stage

module fc_bank_compute (
  input  logic [63:0] read_data,
  input  logic [63:0] result_data,
  input  logic [63:0] history1_data,
  input  logic [63:0] history2_data,
  input  logic        from_result,
  input  logic        from_history1,
  input  logic        from_history2,
  input  logic        half,
  input  logic        op,
  input  logic [31:0] value,
  output logic [63:0] merged_word,
  output logic        changed
);

  logic [31:0] read_value;
  logic [31:0] read_other;
  logic [63:0] forward_word;
  logic [31:0] forward_value;
  logic [31:0] forward_other;
  logic        forward_any;
  logic [31:0] old_value;
  logic [31:0] old_other;
  logic [31:0] sum;
  logic        lower;
  logic [31:0] new_value;

  // select the half of the read word
  assign read_value = half ? read_data[63:32] : read_data[31:0];
  assign read_other = half ? read_data[31:0] : read_data[63:32];

  // forward the newest copy of the word
  always_comb begin
    if (from_result) begin
      forward_word = result_data;
    end else if (from_history1) begin
      forward_word = history1_data;
    end else begin
      forward_word = history2_data;
    end
  end

  assign forward_value = half ? forward_word[63:32] : forward_word[31:0];
  assign forward_other = half ? forward_word[31:0] : forward_word[63:32];
  assign forward_any = from_result | from_history1 | from_history2;
  assign old_value = forward_any ? forward_value : read_value;
  assign old_other = forward_any ? forward_other : read_other;

  // apply unsigned min or add
  assign sum = old_value + value;
  assign lower = value < old_value;
  assign new_value = op ? sum : (lower ? value : old_value);
  assign changed = op ? (value != 32'd0) : lower;
  assign merged_word = half ? {new_value, old_other} : {old_other, new_value};

endmodule
