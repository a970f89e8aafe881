// Frontier compactor

module fc_compactor (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [4:0]  word_index,
  output logic        word_ready,
  input  logic        room,
  output logic        queue_write,
  output logic [63:0] queue_write_data,
  output logic        queue_write_end
);

  logic             group_valid;
  logic [63:0]      hold_data;
  logic [4:0]       hold_index;
  logic [15:0][5:0] hold_offset;
  logic [3:0]       hold_group;
  logic [3:0]       hold_previous;
  logic [2:0]       hold_size;
  logic             hold_final;

  logic             select_valid;
  logic [3:0][10:0] select_vertex;
  logic [2:0]       select_size;
  logic             select_end;

  // Count set bits and hold each word
  fc_compactor_prefix u_prefix (
    .clk           (clk),
    .reset         (reset),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .word_ready    (word_ready),
    .room          (room),
    .group_valid   (group_valid),
    .hold_data     (hold_data),
    .hold_index    (hold_index),
    .hold_offset   (hold_offset),
    .hold_group    (hold_group),
    .hold_previous (hold_previous),
    .hold_size     (hold_size),
    .hold_final    (hold_final)
  );

  // Select up to four bits a cycle
  fc_compactor_select u_select (
    .clk           (clk),
    .reset         (reset),
    .group_valid   (group_valid),
    .hold_data     (hold_data),
    .hold_index    (hold_index),
    .hold_offset   (hold_offset),
    .hold_group    (hold_group),
    .hold_previous (hold_previous),
    .hold_size     (hold_size),
    .hold_final    (hold_final),
    .select_valid  (select_valid),
    .select_vertex (select_vertex),
    .select_size   (select_size),
    .select_end    (select_end)
  );

  // Pack indices into queue words
  fc_compactor_pack u_pack (
    .clk           (clk),
    .reset         (reset),
    .select_valid  (select_valid),
    .select_vertex (select_vertex),
    .select_size   (select_size),
    .select_end    (select_end),
    .pack_valid    (queue_write),
    .pack_data     (queue_write_data),
    .pack_end      (queue_write_end)
  );

endmodule
