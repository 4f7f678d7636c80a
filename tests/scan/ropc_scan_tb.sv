// Scan shift through every chain at the shift clock, with scan_en held high
module ropc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECKED_BITS = 64;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  always #5.0 shift_clk = ~shift_clk;

  `include "scan_dut.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  // pattern bit of a chain at a shift cycle, with runs of both values
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) + 32'd1) * 32'h9E37_79B1 ^ (32'(chain) + 32'd7) * 32'h85EB_CA6B;
    return mixed[19];
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  initial begin
    int errors;
    int cycles;
    logic expected;

    errors = 0;
    cycles = longest() + CHECKED_BITS;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
    end

    // The last flop of a chain of length L holds the bit shifted in L edges ago.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && checked[chain] < CHECKED_BITS) begin
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", chain, LENGTH[chain],
               checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != CHECKED_BITS)
        errors++;
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d chains did not shift the pattern", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
