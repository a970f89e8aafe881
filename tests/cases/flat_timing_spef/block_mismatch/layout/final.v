// Flat timing case: a block whose flat cell and net names hold '/', as the
// partition's routed netlist does
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire \u_a/n1 ;
  wire \u_a/n2 ;
  BUFx2_ASAP7_75t_R \u_a/b0 (.A(d), .Y(\u_a/n2 ));
  DFFHQNx1_ASAP7_75t_R \u_a/r1 (.CLK(clk), .D(\u_a/n2 ), .QN(\u_a/n1 ));
  INVx1_ASAP7_75t_R \u_a/i1 (.A(\u_a/n1 ), .Y(q));
endmodule
