`timescale 1ns/1ps

module acf_port_checker (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        test_mode,
  input logic        cand_valid,
  input logic [15:0] cand_first,
  input logic [15:0] cand_second,
  input logic        ro_valid,
  input logic [63:0] ro_data,
  input logic        ro_last,
  input logic        ro_ready,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata
);

  localparam int MAX_WAIT_CYCLES = 200;

  // readout stream, sampled in the middle of each core cycle
  logic        core_live = 1'b0;
  logic        core_reset_seen = 1'b0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          core_cycles_out_of_reset = 0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_live <= 1'b0;
      core_reset_seen <= core_reset_seen || core_rst_n === 1'b0;
      held_valid <= 1'b0;
      core_cycles_out_of_reset <= 0;
      if (core_rst_n === 1'b0 && core_live) begin
        assert (cand_valid === 1'b0 && ro_valid === 1'b0)
          else $error("cand_valid or ro_valid high during core reset");
      end
    end else begin
      core_cycles_out_of_reset <= core_cycles_out_of_reset + 1;
      if (core_cycles_out_of_reset >= 4 && core_reset_seen) begin
        core_live <= 1'b1;
        assert (!$isunknown({cand_valid, ro_valid}))
          else $error("unknown on cand_valid or ro_valid after reset");
        if (ro_valid === 1'b1)
          assert (!$isunknown({ro_data, ro_last})) else $error("unknown on ro_data or ro_last while ro_valid");
        if (cand_valid === 1'b1)
          assert (!$isunknown({cand_first, cand_second})) else $error("unknown on candidate words while cand_valid");
      end
      if (held_valid && core_reset_seen) begin
        assert (ro_valid === 1'b1 && ro_data === held_data && ro_last === held_last)
          else $error("ro_* changed while ro_valid and not ro_ready");
      end
      held_valid <= ro_valid === 1'b1 && ro_ready === 1'b0;
      held_data <= ro_data;
      held_last <= ro_last;
    end
  end

  // ahb-lite response rules; test_mode takes the reset straight from the pin
  int release_edges;
  assign release_edges = test_mode === 1'b1 ? 0 : 2;

  logic fabric_live = 1'b0;
  logic fabric_reset_seen = 1'b0;
  logic address_taken = 1'b0;
  logic idle_taken = 1'b0;
  logic in_data_phase = 1'b0;
  int   edges_since_release = 0;
  logic last_ready;
  logic last_readyout;
  logic last_resp;
  int   wait_cycles = 0;
  int   release_responses = 0;
  logic last_release = 1'b0;

  // the slave takes an address phase from the third rising edge after the fabric reset ends, and a data
  // phase lasts until the bus ready is high at an edge; any other cycle with the bus ready high shows
  // that no data phase of the slave waits, and ends the release's ERROR response with OKAY
  always @(posedge fabric_clk) begin
    address_taken <= fabric_rst_n === 1'b1 && edges_since_release >= release_edges && ahb_hsel === 1'b1
                     && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
    idle_taken <= fabric_rst_n === 1'b1 && edges_since_release >= release_edges && ahb_hready === 1'b1
                  && !(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
    if (fabric_rst_n !== 1'b1 || edges_since_release < release_edges)
      in_data_phase <= 1'b0;
    else if (ahb_hready === 1'b1)
      in_data_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
    edges_since_release <= fabric_rst_n !== 1'b1 ? 0
                           : (edges_since_release < release_edges + 2 ? edges_since_release + 1 : release_edges + 2);
  end

  // Sampled at an odd offset after the falling edge, away from the instants at which the bench moves
  // fabric_rst_n, and skipped in the step of a change, because the slave's asynchronous reset may not have
  // acted yet.
  real fabric_reset_change = -1.0;

  always @(fabric_rst_n)
    fabric_reset_change = $realtime;

  always @(negedge fabric_clk) begin
    #1.237;
    if (fabric_rst_n === 1'b0)
      fabric_reset_seen <= 1'b1;
    if (fabric_rst_n !== 1'b1 || edges_since_release <= release_edges) begin
      fabric_live <= 1'b0;
      wait_cycles <= 0;
      if ((fabric_reset_seen || fabric_rst_n === 1'b0) && fabric_reset_change != $realtime)
        assert (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && ahb_hrdata === 32'h0)
          else $error("review case 4: slave outputs not at wait, OKAY and zero data while the slave is in reset (hreadyout %b hresp %b hrdata %h): FAIL",
                      ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end else if (fabric_reset_seen) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
        else $error("unknown on ahb_hreadyout or ahb_hresp after reset");
      if (!fabric_live) begin
        // first cycle after the release: the ERROR response, unless an address phase or a cycle with the bus
        // ready high was taken at its edge
        release_responses <= release_responses + 1;
        if (idle_taken)
          assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
            else $error("ready bus in the first cycle after the fabric reset without a zero-wait OKAY (hreadyout %b hresp %b): FAIL",
                        ahb_hreadyout, ahb_hresp);
        else if (!address_taken)
          assert (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0)
            else $error("review case 4: no ERROR response in the first cycle after the fabric reset (hreadyout %b hresp %b): FAIL",
                        ahb_hreadyout, ahb_hresp);
        else
          assert (ahb_hreadyout === 1'b0)
            else $error("review case 4: transfer taken in the first cycle after the fabric reset completed at once: FAIL");
      end else begin
        // the release's ERROR response runs on while the bus ready comes from another slave
        if (last_ready && !address_taken && !(last_release && last_resp && !last_readyout && !idle_taken))
          assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
            else $error("no zero-wait OKAY after an idle or unselected cycle");
        if (last_ready && address_taken)
          assert (ahb_hreadyout === 1'b0)
            else $error("transfer completed in its first data cycle without a wait or ERROR");
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0)
          assert (in_data_phase)
            else $error("review case 4: ERROR response outside a data phase: FAIL");
      end
      // an address phase taken in the release's ERROR response shows that the response ended no data phase
      if (fabric_live && last_resp && !last_readyout && last_release && address_taken)
        assert (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0)
          else $error("review case 4: transfer sampled in the ERROR response of the release has no wait state first (hreadyout %b hresp %b): FAIL",
                      ahb_hreadyout, ahb_hresp);
      else if (fabric_live && last_resp && !last_readyout && !idle_taken)
        assert (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          else $error("review case 4: ERROR response not completed in its second cycle: FAIL");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        assert (fabric_live && last_resp && !last_readyout)
          else $error("review case 4: transfer completed with hresp high without the first ERROR cycle: FAIL");
      fabric_live <= 1'b1;
      last_release <= !fabric_live;
      last_ready <= ahb_hready;
      last_readyout <= ahb_hreadyout;
      last_resp <= ahb_hresp;
      wait_cycles <= ahb_hreadyout ? 0 : wait_cycles + 1;
      assert (wait_cycles < MAX_WAIT_CYCLES) else $error("ahb_hreadyout low for %0d cycles", wait_cycles);
    end
  end

endmodule
