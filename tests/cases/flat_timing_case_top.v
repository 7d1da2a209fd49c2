// Two-copy top with a long and an unconstrained path

module case_top (clk, data_in, data_out, spare_out);
  input clk;
  input data_in;
  output data_out;
  output spare_out;

  // Top register into the first copy
  DFFHQNx1_ASAP7_75t_L top_first (.CLK(clk), .D(data_in), .QN(first_q));
  case_block u_slice0 (.clk(clk), .d(first_q), .q(copy0_q));

  // Buffer chain between the copies
  BUFx2_ASAP7_75t_L link0 (.A(copy0_q), .Y(link0_y));
  BUFx2_ASAP7_75t_L link1 (.A(link0_y), .Y(link1_y));
  BUFx2_ASAP7_75t_L link2 (.A(link1_y), .Y(link2_y));
  case_block u_slice1 (.clk(clk), .d(link2_y), .q(copy1_q));

  // Top register out of the second copy
  DFFHQNx1_ASAP7_75t_L top_last (.CLK(clk), .D(copy1_q), .QN(data_out));

  // Output that the case constraints leave without a delay
  BUFx2_ASAP7_75t_L spare (.A(copy1_q), .Y(spare_out));
endmodule
