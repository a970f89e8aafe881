// Reset flop for the bench's own build

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // Take D at the clock edge itself, set low and reset high at once
  // The kit's model clocks from the delayed nets of its timing checks, which Verilator updates before the next cell
  // of a chain samples, so two of them in series act as one flop. SETN wins while both are low, as in the kit. A
  // release of SETN while RESETN stays low is not modelled, because no instance drives both.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
