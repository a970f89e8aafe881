// A scan input that also reaches a D pin

module scan_inputs (clk, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire scan_in1_buffered;
  wire a1_qn;
  wire a2_qn;
  wire b1_qn;
  wire b2_qn;

  // Chain 0: two flops
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a1_qn));
  SDFHx1_ASAP7_75t_R u_a2 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  assign scan_out[0] = a2_qn;

  // Chain 1: two flops, the buffered scan input also at the second one's D
  BUFx2_ASAP7_75t_R u_scan_in1_buf (.A(scan_in[1]), .Y(scan_in1_buffered));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in1_buffered), .QN(b1_qn));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(scan_in1_buffered), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
  assign scan_out[1] = b2_qn;

  // Functional output
  AND2x2_ASAP7_75t_R u_out (.A(a2_qn), .B(b2_qn), .Y(data_out));
endmodule
