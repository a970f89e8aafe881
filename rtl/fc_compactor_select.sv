// Compactor selection by rank

module fc_compactor_select (
  input  logic             clk,
  input  logic             reset,
  input  logic             group_valid,
  input  logic [63:0]      hold_data,
  input  logic [4:0]       hold_index,
  input  logic [15:0][5:0] hold_offset,
  input  logic [3:0]       hold_group,
  input  logic [3:0]       hold_previous,
  input  logic [2:0]       hold_size,
  input  logic             hold_final,
  output logic             select_valid,
  output logic [3:0][10:0] select_vertex,
  output logic [2:0]       select_size,
  output logic             select_end
);

  logic [15:0]      group_now;
  logic [15:0]      group_carry;
  logic [63:0][2:0] rank;
  logic [3:0][63:0] hit;
  logic [3:0][5:0]  position;
  logic [3:0][10:0] vertex;

  for (genvar n = 0; n < 16; n++) begin : g_nibble

    // Compare the nibble's group with the current group
    // A bit whose rank carries out of the offset's two low bits sits one group
    // above its nibble's offset, so it is taken when that offset is in the
    // previous group.
    assign group_now[n] = hold_offset[n][5:2] == hold_group;
    assign group_carry[n] = hold_offset[n][5:2] == hold_previous;

    for (genvar p = 0; p < 4; p++) begin : g_bit

      // Rank the bit within the word and pick it for its slot
      assign rank[4*n+p] = 3'(hold_offset[n][1:0])
                         + 3'(p > 0 && hold_data[4*n])
                         + 3'(p > 1 && hold_data[4*n+1])
                         + 3'(p > 2 && hold_data[4*n+2]);

      for (genvar s = 0; s < 4; s++) begin : g_slot
        assign hit[s][4*n+p] = hold_data[4*n+p]
                            && rank[4*n+p][1:0] == 2'(s)
                            && (rank[4*n+p][2] ? group_carry[n] : group_now[n]);
      end
    end
  end

  // Encode the position that each slot took
  // At most one bit hits a slot, so each position bit is an OR over the bits
  // whose index has that bit set.
  for (genvar s = 0; s < 4; s++) begin : g_position
    assign position[s][0] = |(hit[s] & 64'hAAAA_AAAA_AAAA_AAAA);
    assign position[s][1] = |(hit[s] & 64'hCCCC_CCCC_CCCC_CCCC);
    assign position[s][2] = |(hit[s] & 64'hF0F0_F0F0_F0F0_F0F0);
    assign position[s][3] = |(hit[s] & 64'hFF00_FF00_FF00_FF00);
    assign position[s][4] = |(hit[s] & 64'hFFFF_0000_FFFF_0000);
    assign position[s][5] = |(hit[s] & 64'hFFFF_FFFF_0000_0000);

    // Map macro, word and bit to the partition vertex
    assign vertex[s] = {hold_index[4:1], position[s][5:2], hold_index[0], position[s][1:0]};
  end

  // Register the group
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      select_vertex <= vertex;
      select_size <= hold_size;
      select_end <= hold_final && hold_index == 5'd31;
    end
  end

endmodule
