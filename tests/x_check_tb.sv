`timescale 1ns/1ps

module x_check_tb;

  `include "ports.svh"

  localparam int KEYS = HIT_BITS / 8 - 4;
  localparam int RESET_CYCLES = 10;
  // two synchronizer stages and the output registers
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORTS = 20;

  localparam bit RESET_START = 1'b0;
  localparam bit READY_START = 1'b1;
  localparam bit TEST_START = 1'b0;

  `include "dut_signals.svh"

  // the slave is alone on the bus, so the bus ready is its own, and high while that is unknown before the reset
  always @(ahb_hreadyout)
    ahb_hready = ahb_hreadyout !== 1'b0;

  // core clock near 120 MHz, fabric clock unrelated
  always #4.158 core_clk = ~core_clk;
  always #10 fabric_clk = ~fabric_clk;

  bit core_checked = 0;
  bit fabric_checked = 0;
  bit aligned_sent = 0;
  int errors = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int scan_out_unknown = 0;
  int candidates = 0;
  int stream_words = 0;

  task automatic report(string clock, int cycle, string name, logic [63:0] value);
    if (errors < REPORTS)
      $display("FAIL %s cycle %0d after reset: %s = %0h", clock, cycle, name, value);
    errors++;
  endtask

  // core side outputs, sampled away from the edges
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(cand_valid)) report("core", core_cycles, "cand_valid", cand_valid);
      if ($isunknown(ro_valid)) report("core", core_cycles, "ro_valid", ro_valid);
      if ($isunknown(ro_last)) report("core", core_cycles, "ro_last", ro_last);
      // candidate words are zero until the first alignment and defined with cand_valid
      if (!aligned_sent && (cand_first !== 16'd0 || cand_second !== 16'd0))
        report("core", core_cycles, "cand_first/cand_second before alignment", {cand_first, cand_second});
      if (cand_valid === 1'b1 && $isunknown({cand_first, cand_second}))
        report("core", core_cycles, "cand_first/cand_second", {cand_first, cand_second});
      if (ro_valid === 1'b1 && $isunknown(ro_data)) report("core", core_cycles, "ro_data", ro_data);
      if ($isunknown(scan_out)) scan_out_unknown++;
      if (cand_valid === 1'b1) candidates++;
      if (ro_valid === 1'b1) stream_words++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_cycles++;
      if ($isunknown(ahb_hreadyout)) report("fabric", fabric_cycles, "ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) report("fabric", fabric_cycles, "ahb_hresp", ahb_hresp);
    end
  end

  // single word read, bus idle while the data phase waits
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic beat(int index, bit with_hits, bit accept);
    @(negedge core_clk);
    hit_valid = 1;
    hit_first = index == 0;
    l1a = accept && index == 0;
    for (int bits = 0; bits < HIT_BITS; bits += 32) hit_data[bits +: 32] = with_hits ? $urandom : 32'd0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    // reset with both clocks running
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    fabric_rst_n = 1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checked = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        fabric_checked = 1;
      end
    join

    // idle, then register reads
    repeat (100) @(posedge core_clk);
    ahb_read(12'h000, data, error);
    if ($isunknown({data, error}) || error || data !== {16'h1acf, 8'(KEYS), 8'h01}) begin
      $display("FAIL ID read gave %h, error %b", data, error);
      errors++;
    end
    ahb_read(12'h004, data, error);
    if ($isunknown({data, error})) begin
      $display("FAIL STATUS read gave %h, error %b", data, error);
      errors++;
    end
    ahb_read(12'h002, data, error);
    if (error !== 1'b1) begin
      $display("FAIL unaligned read gave error %b", error);
      errors++;
    end

    // aligned crossings with hits and one accept
    aligned_sent = 1;
    for (int crossing = 0; crossing < 30; crossing++)
      for (int index = 0; index < 3; index++) beat(index, crossing < 12, crossing == 6);
    @(negedge core_clk);
    hit_valid = 0;
    hit_first = 0;
    l1a = 0;
    hit_data = '0;
    repeat (200) @(posedge core_clk);
    ahb_read(12'h00c, data, error);
    if ($isunknown({data, error})) begin
      $display("FAIL ACCEPTS read gave %h, error %b", data, error);
      errors++;
    end
    repeat (20) @(posedge core_clk);

    $display("%0d core and %0d fabric cycles checked, %0d candidates, %0d stream words, scan_out unknown in %0d cycles",
             core_cycles, fabric_cycles, candidates, stream_words, scan_out_unknown);
    // the stimulus must have reached the trigger and the readout
    if (candidates == 0 || stream_words == 0) begin
      $display("FAIL no candidate slot or no readout word seen");
      errors++;
    end
    if (errors > 0) $error("FAIL x check: %0d errors after reset", errors);
    else $display("PASS x check");
    $finish;
  end

endmodule
