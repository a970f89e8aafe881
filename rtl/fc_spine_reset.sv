// Spine reset distribution

module fc_spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic [3:0] partition_reset,
  output logic       core_reset_async,
  output logic       core_reset_north,
  output logic       core_reset_south,
  output logic       core_reset_flag,
  output logic       core_clear_toggle,
  output logic       fabric_reset,
  output logic       fabric_clear_toggle
);

  // Core hold before the acknowledge toggle clears, in clk cycles
  localparam int CORE_HOLD = 10;

  // Fabric hold before the request toggle clears, in hclk cycles
  localparam int FABRIC_HOLD = 2;

  // Spine release tap, two stages past the partitions' own input register
  localparam int LATE_TAP = 4;

  logic                 core_reset_early;
  logic [LATE_TAP:0]    core_pipe;
  logic [3:0]           partition_stage;
  logic [3:0]           partition_pin;
  logic                 core_reset_q;
  logic [CORE_HOLD-1:0] core_hold;

  logic                   fabric_reset_early;
  logic                   fabric_reset_q;
  logic [FABRIC_HOLD-1:0] fabric_hold;

  // Synchronize the core reset
  fc_reset_sync u_core_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_early)
  );

  assign core_reset_async = core_reset_early;

  // Pipeline the core reset
  always_ff @(posedge clk) begin
    core_pipe <= {core_pipe[LATE_TAP-1:0], core_reset_early};
  end

  // Carry a copy to each partition's pin band
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      partition_stage[p] <= core_pipe[0];
      partition_pin[p] <= partition_stage[p];
    end
  end

  assign partition_reset = partition_pin;

  // Hold the spine in reset from the first stage to the late tap
  // The spine leaves reset after every partition, so nothing is sent to a
  // partition that is still in reset, and enters it before them, so the edge
  // ports drop ready within three cycles.
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_early || core_pipe[LATE_TAP];
    core_reset_north <= core_reset_q;
    core_reset_south <= core_reset_q;
    core_reset_flag <= core_reset_q;
  end

  // Count the core hold before clearing the acknowledge toggle
  always_ff @(posedge clk) begin
    core_hold <= {core_hold[CORE_HOLD-2:0], core_reset_south};
  end

  assign core_clear_toggle = core_reset_south && core_hold[CORE_HOLD-1];

  // Synchronize the fabric reset
  fc_reset_sync u_fabric_sync (
    .clk(hclk),
    .reset_n_in(hresetn),
    .test_mode(test_mode),
    .reset(fabric_reset_early)
  );

  always_ff @(posedge hclk) begin
    fabric_reset_q <= fabric_reset_early;
  end

  assign fabric_reset = fabric_reset_q;

  // Count the fabric hold before clearing the request toggle
  always_ff @(posedge hclk) begin
    fabric_hold <= {fabric_hold[FABRIC_HOLD-2:0], fabric_reset_q};
  end

  assign fabric_clear_toggle = fabric_reset_q && fabric_hold[FABRIC_HOLD-1];

endmodule
