`timescale 1ns/1ps

module scan_shift_tb;

  `include "ports.svh"
  `include "scan_chains.svh"

  localparam int EXTRA = 64;
  localparam int CYCLES = 2 * LONGEST + EXTRA;
  localparam int LOAD_CHECKS = 16;
  localparam int REPORTS = 10;

  localparam bit RESET_START = 1'b1;
  localparam bit READY_START = 1'b0;
  localparam bit TEST_START = 1'b1;

  `include "dut_signals.svh"

  // shift clocks, both domains in phase
  always #25 core_clk = ~core_clk;
  always #25 fabric_clk = ~fabric_clk;

  bit pattern [CHAINS][CYCLES];
  int shift_errors [CHAINS];
  int load_errors [CHAINS];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // scan_out carries the bit driven exactly LENGTH cycles earlier
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin
        if (shift_errors[chain] < REPORTS)
          $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b (delay %0d)", chain, cycle,
                   scan_out[chain], pattern[chain][cycle - LENGTH[chain]], LENGTH[chain]);
        shift_errors[chain]++;
      end
    end
  endtask

  // flop p of a chain list holds the bit driven p + 1 cycles earlier
  task automatic check_flops(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (flop_q[chain][position] !== pattern[chain][cycle - 1 - position]) begin
          if (load_errors[chain] < REPORTS)
            $display("FAIL chain %0d cycle %0d: flop %0d (%s) holds %b, expected %b", chain, cycle,
                     position, flop_name[chain][position], flop_q[chain][position],
                     pattern[chain][cycle - 1 - position]);
          load_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      check_outputs(cycle);
      if (cycle >= CYCLES - LOAD_CHECKS) check_flops(cycle);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge core_clk);
      #25;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d shift and %0d load mismatches", chain, LENGTH[chain],
               shift_errors[chain], load_errors[chain]);
      if (shift_errors[chain] + load_errors[chain] > 0) failed++;
    end
    if (failed > 0) $error("FAIL scan shift: %0d of %0d chains broken", failed, CHAINS);
    else $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
