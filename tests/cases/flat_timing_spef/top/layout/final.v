// Flat timing case: a top with two instances of the block
module top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  blk u_b0 (.clk(clk), .d(d), .q(q0));
  blk u_b1 (.clk(clk), .d(d), .q(q1));
endmodule
