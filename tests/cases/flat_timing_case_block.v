// Block with one port register

module case_block (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_L port_register (.CLK(clk), .D(d), .QN(q));
endmodule
