// Scan ports without chains

module scan_chains (clk, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire a1_qn;
  wire b1_qn;

  // Plain flops, scan outputs tied low
  DFFHQNx1_ASAP7_75t_R u_a1 (.CLK(clk), .D(data_in[0]), .QN(a1_qn));
  DFFHQNx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(data_in[1]), .QN(b1_qn));
  TIELOx1_ASAP7_75t_R u_tie0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_tie1 (.L(scan_out[1]));
  AND2x2_ASAP7_75t_R u_out (.A(a1_qn), .B(b1_qn), .Y(data_out));
endmodule
