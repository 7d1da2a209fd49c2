// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Scan width and chain count, written from the flow's report
  `include "scan_chains.svh"

  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int PATTERN = 40;
  localparam real HALF_PERIOD = 5.0;

  logic                  clk = 1'b0;
  logic                  test_mode = 1'b1;
  logic                  scan_en = 1'b1;
  logic                  reset_n = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;
  wire  [CHAINS-1:0]     first_qn;
  wire  [CHAINS-1:0]     last_qn;

  int   chain_port [0:CHAINS-1];
  int   chain_length [0:CHAINS-1];
  int   measured [0:CHAINS-1];
  int   mismatches [0:CHAINS-1];
  int   unknowns [0:CHAINS-1];
  int   first_errors [0:CHAINS-1];
  int   last_errors [0:CHAINS-1];
  logic flush_value [0:CHAINS-1];

  // Both clock domains shift on the one tester clock
  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (reset_n),
`ifdef SCAN_FABRIC_CLOCK
    .hclk      (clk),
    .hresetn   (reset_n),
`endif
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain table and flop probes, written from the flow's report
  `include "scan_probes.svh"

  // Marker first, then 0011 repeated
  function automatic logic stream_bit(input int index);
    if (index < 8) begin
      return MARKER[7 - index];
    end
    return logic'(((index - 8) >> 1) & 1);
  endfunction

  // Give scan_out as expected after a number of shifts
  //
  // Every SDFH stage has only QN, so a chain of odd length inverts the stream.
  function automatic logic expected_out(input int chain, input int shifts);
    logic value;
    value = shifts >= chain_length[chain] ? stream_bit(shifts - chain_length[chain]) : 1'b0;
    return value ^ logic'(chain_length[chain] & 1);
  endfunction

  // Pulse the tester clock once
  task automatic shift_once();
    #(HALF_PERIOD) clk = 1'b1;
    #(HALF_PERIOD) clk = 1'b0;
  endtask

  int longest;
  int total;
  int failed;
  logic observed;
  string polarity;

  initial begin
    load_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      measured[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_errors[chain] = 0;
      last_errors[chain] = 0;
    end
    total = longest + PATTERN;
    $display("scan_shift: %0d chains, longest %0d, flushing with %0d shifts of 0", CHAINS, longest, longest + 2);
    $fflush();

    // Open the clock gates' latches with the clock low
    #(4 * HALF_PERIOD);

    // Flush every chain with zeros
    scan_in = '0;
    for (int shift = 0; shift < longest + 2; shift++) begin
      shift_once();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flush_value[chain] = scan_out[chain_port[chain]];
    end

    // Shift the pattern and compare every chain after every shift
    $display("scan_shift: shifting %0d bits, marker %b then 0011 repeated", total, MARKER);
    $fflush();
    for (int shifts = 1; shifts <= total; shifts++) begin
      scan_in = {SCAN_WIDTH{stream_bit(shifts - 1)}};
      shift_once();
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain_port[chain]];
        if ($isunknown(observed)) begin
          unknowns[chain]++;
        end else if (observed !== expected_out(chain, shifts)) begin
          mismatches[chain]++;
        end
        if (measured[chain] == 0 && observed !== flush_value[chain]) begin
          measured[chain] = shifts;
        end
        if (first_qn[chain] !== !stream_bit(shifts - 1)) begin
          first_errors[chain]++;
        end
        if (last_qn[chain] !== expected_out(chain, shifts)) begin
          last_errors[chain]++;
        end
      end
      if (shifts % 500 == 0) begin
        $display("scan_shift: %0d of %0d shifts", shifts, total);
        $fflush();
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && first_errors[chain] == 0 &&
          last_errors[chain] == 0 && !$isunknown(flush_value[chain]) && measured[chain] == chain_length[chain]) begin
        polarity = chain_length[chain] % 2 ? "inverting" : "non-inverting";
        $display("scan_shift: chain %0d length %0d measured %0d %0s PASS", chain_port[chain], chain_length[chain],
                 measured[chain], polarity);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d measured %0d mismatches %0d unknown %0d first-flop errors %0d last-flop errors %0d flush %b FAIL",
                 chain_port[chain], chain_length[chain], measured[chain], mismatches[chain], unknowns[chain],
                 first_errors[chain], last_errors[chain], flush_value[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
