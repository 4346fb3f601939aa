`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT bwm_quadrant
`endif

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 100;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  int first_known [CHAINS];
  int length_errors;
  int unknown_outputs;
  int shift_errors;
  int compared;
  int longest;
  int seed;

  function automatic logic [CHAINS-1:0] draw();
    logic [CHAINS-1:0] bits = '0;
    for (int base = 0; base < CHAINS; base += 32) begin
      bits = (bits << 32) | CHAINS'($urandom());
    end
    return bits;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
    end

    // Each bit is driven before the rising edge that takes it, and the
    // outputs are sampled on the falling edge after it.
    sent[0] = draw();
    scan_in = sent[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
      if (cycle + 1 < CYCLES) begin
        sent[cycle + 1] = draw();
        scan_in = sent[cycle + 1];
      end
    end

    // lengths seen against the trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      seen = first_known[chain] + 1;
      longest = seen > longest ? seen : longest;
      if (seen != TRACED_LENGTH[chain]) begin
        length_errors++;
        $display("chain %0d: %0d flops in the simulation, %0d in the trace", chain, seen, TRACED_LENGTH[chain]);
      end
    end

    $display("scan_chains %0d", CHAINS);
    $display("scan_longest_chain %0d", longest);
    $display("scan_shift_cycles %0d", CYCLES);
    $display("scan_compared_bits %0d", compared);
    $display("scan_length_mismatches %0d", length_errors);
    $display("scan_unknown_outputs %0d", unknown_outputs);
    $display("scan_shift_errors %0d", shift_errors);
    if (length_errors + unknown_outputs + shift_errors == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

  task automatic check(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic expected;
      seen = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(seen)) begin
        first_known[chain] = cycle;
      end
      if (cycle + 1 < TRACED_LENGTH[chain]) begin
        continue;
      end
      expected = sent[cycle + 1 - TRACED_LENGTH[chain]][chain] ^ TRACED_INVERTED[chain];
      compared++;
      if ($isunknown(seen)) begin
        unknown_outputs++;
        if (unknown_outputs <= 10) begin
          $display("chain %0d cycle %0d: output %b after the chain has filled", chain, cycle, seen);
        end
      end else if (seen !== expected) begin
        shift_errors++;
        if (shift_errors <= 10) begin
          $display("chain %0d cycle %0d: output %b, expected %b", chain, cycle, seen, expected);
        end
      end
    end
  endtask

endmodule
