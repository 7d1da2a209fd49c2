// Scan chains with a skipped and an open stage

module scan_case (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire low;
  wire gated_clk;

  // Clock gate opened by scan_en alone
  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // Chain 0 behind the clock gate, four stages
  SDFHx1_ASAP7_75t_L c0_f0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
  SDFHx1_ASAP7_75t_L c0_f1 (.CLK(gated_clk), .D(c0_q0), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
  SDFHx1_ASAP7_75t_L c0_f2 (.CLK(gated_clk), .D(c0_q1), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
  SDFHx1_ASAP7_75t_L c0_f3 (.CLK(gated_clk), .D(c0_q2), .SE(scan_en), .SI(c0_q2), .QN(c0_q3));
  BUFx2_ASAP7_75t_L c0_out (.A(c0_q3), .Y(scan_out[0]));

  // Chain 1 skips its second stage
  SDFHx1_ASAP7_75t_L c1_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  SDFHx1_ASAP7_75t_L c1_f1 (.CLK(clk), .D(c1_q0), .SE(scan_en), .SI(c1_q0), .QN(c1_q1));
  SDFHx1_ASAP7_75t_L c1_f2 (.CLK(clk), .D(c1_q1), .SE(scan_en), .SI(c1_q0), .QN(c1_q2));
  SDFHx1_ASAP7_75t_L c1_f3 (.CLK(clk), .D(c1_q2), .SE(scan_en), .SI(c1_q2), .QN(c1_q3));
  BUFx2_ASAP7_75t_L c1_out (.A(c1_q3), .Y(scan_out[1]));

  // Chain 2 leaves the scan input of its third stage open
  SDFHx1_ASAP7_75t_L c2_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
  SDFHx1_ASAP7_75t_L c2_f1 (.CLK(clk), .D(c2_q0), .SE(scan_en), .SI(c2_q0), .QN(c2_q1));
  SDFHx1_ASAP7_75t_L c2_f2 (.CLK(clk), .D(c2_q1), .SE(scan_en), .SI(), .QN(c2_q2));
  SDFHx1_ASAP7_75t_L c2_f3 (.CLK(clk), .D(c2_q2), .SE(scan_en), .SI(c2_q2), .QN(c2_q3));
  BUFx2_ASAP7_75t_L c2_out (.A(c2_q3), .Y(scan_out[2]));
endmodule
