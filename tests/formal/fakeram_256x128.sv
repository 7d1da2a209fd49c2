// Descriptor bank macro with free read data

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // The formal flow turns an undriven net into a free input.
  logic [127:0] data;

  assign rd_out = data;

endmodule
