// Reset synchronizer

module fc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic first_qn;
  logic second_qn;

  // Release through two stages, assert at once
  // The first stage clears (QN high) and the second presets (QN low), so the
  // inverting outputs chain without an inverter and second_qn is an active-low
  // reset that rises on the second edge after reset_n_in rises.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n_in),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(reset_n_in),
    .QN(second_qn)
  );

  // Bypass in test mode so that the tester drives the reset directly
  assign reset = test_mode ? !reset_n_in : !second_qn;

endmodule
