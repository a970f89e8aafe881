// Two stitched scan chains

module scan_chains (clk, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire gated_clk;
  wire a1_qn;
  wire a1_bar;
  wire a2_qn;
  wire a3_qn;
  wire b1_qn;
  wire b2_qn;
  wire b2_buffered;
  wire b3_qn;
  wire b4_qn;
  wire b5_qn;

  // Chain 0: three flops and an inverter, the last one behind a clock gate
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a1_qn));
  INVx1_ASAP7_75t_R u_a1_inv (.A(a1_qn), .Y(a1_bar));
  SDFHx1_ASAP7_75t_L u_a2 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(a1_bar), .QN(a2_qn));
  SDFHx1_ASAP7_75t_R u_a3 (.CLK(gated_clk), .D(b1_qn), .SE(scan_en), .SI(a2_qn), .QN(a3_qn));
  assign scan_out[0] = a3_qn;

  // Chain 1: five flops and a buffer
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(b1_qn));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(a2_qn), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
  BUFx2_ASAP7_75t_SL u_b2_buf (.A(b2_qn), .Y(b2_buffered));
  SDFHx1_ASAP7_75t_R u_b3 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(b2_buffered), .QN(b3_qn));
  SDFHx1_ASAP7_75t_R u_b4 (.CLK(clk), .D(a3_qn), .SE(scan_en), .SI(b3_qn), .QN(b4_qn));
  SDFHx1_ASAP7_75t_R u_b5 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(b4_qn), .QN(b5_qn));
  assign scan_out[1] = b5_qn;

  // Functional output
  AND2x2_ASAP7_75t_R u_out (.A(a3_qn), .B(b5_qn), .Y(data_out));
endmodule
