// Compactor prefix count and word hold

module fc_compactor_prefix (
  input  logic             clk,
  input  logic             reset,
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic [4:0]       word_index,
  output logic             word_ready,
  input  logic             room,
  output logic             group_valid,
  output logic [63:0]      hold_data,
  output logic [4:0]       hold_index,
  output logic [15:0][5:0] hold_offset,
  output logic [3:0]       hold_group,
  output logic [3:0]       hold_previous,
  output logic [2:0]       hold_size,
  output logic             hold_final
);

  logic [15:0][2:0] nibble_count;
  logic [15:0][3:0] quarter_offset;
  logic [3:0][4:0]  quarter_count;

  logic             stage_valid;
  logic [63:0]      stage_data;
  logic [4:0]       stage_index;
  logic [15:0][3:0] stage_offset;
  logic [3:0][4:0]  stage_count;

  logic [3:0][5:0]  quarter_base;
  logic [15:0][5:0] word_offset;
  logic [6:0]       word_count;

  logic             hold_valid;
  logic [6:0]       hold_remaining;
  logic             hold_free;
  logic             hold_load;

  // Count set bits per nibble
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      nibble_count[n] = 3'(word_data[4*n]) + 3'(word_data[4*n+1]) + 3'(word_data[4*n+2]) + 3'(word_data[4*n+3]);
    end
  end

  // Sum nibble counts within each quarter word
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_offset[4*q] = 4'd0;
      quarter_offset[4*q+1] = 4'(nibble_count[4*q]);
      quarter_offset[4*q+2] = 4'(nibble_count[4*q]) + 4'(nibble_count[4*q+1]);
      quarter_offset[4*q+3] = 4'(nibble_count[4*q]) + 4'(nibble_count[4*q+1]) + 4'(nibble_count[4*q+2]);
      quarter_count[q] = 5'(nibble_count[4*q]) + 5'(nibble_count[4*q+1]) + 5'(nibble_count[4*q+2]) + 5'(nibble_count[4*q+3]);
    end
  end

  // Pass words between the stages
  assign group_valid = hold_valid && room;
  assign hold_final = hold_remaining <= 7'd4;
  assign hold_free = !hold_valid || (group_valid && hold_final);
  assign hold_load = stage_valid && hold_free;
  assign word_ready = !stage_valid || hold_free;

  // Register the first stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (word_ready) begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      stage_data <= word_data;
      stage_index <= word_index;
      stage_offset <= quarter_offset;
      stage_count <= quarter_count;
    end
  end

  // Add quarter bases to the nibble offsets
  always_comb begin
    quarter_base[0] = 6'd0;
    quarter_base[1] = 6'(stage_count[0]);
    quarter_base[2] = 6'(stage_count[0]) + 6'(stage_count[1]);
    quarter_base[3] = 6'(stage_count[0]) + 6'(stage_count[1]) + 6'(stage_count[2]);
    for (int n = 0; n < 16; n++) begin
      word_offset[n] = quarter_base[n/4] + 6'(stage_offset[n]);
    end
    word_count = 7'(stage_count[0]) + 7'(stage_count[1]) + 7'(stage_count[2]) + 7'(stage_count[3]);
  end

  // Hold the word for one group of up to four bits a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_free) begin
      hold_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= stage_data;
      hold_index <= stage_index;
      hold_offset <= word_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_group <= '0;
      hold_previous <= '1;
      hold_remaining <= '0;
    end else if (hold_load) begin
      hold_group <= '0;
      hold_previous <= '1;
      hold_remaining <= word_count;
    end else if (group_valid) begin
      hold_group <= hold_group + 4'd1;
      hold_previous <= hold_group;
      hold_remaining <= hold_remaining - 7'd4;
    end
  end

  // Report the bits that the current group takes
  assign hold_size = hold_final ? hold_remaining[2:0] : 3'd4;

endmodule
