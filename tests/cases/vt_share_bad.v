// SLVT-heavy netlist for the SLVT share check
module vt_share_bad (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
endmodule
