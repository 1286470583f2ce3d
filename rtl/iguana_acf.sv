module iguana_acf #(
  parameter int KEYS = 29
) (
  input  logic                    core_clk,
  input  logic                    fabric_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_rst_n,
  input  logic [8*(KEYS+4)-1:0]   hit_data,
  input  logic                    hit_valid,
  input  logic                    hit_first,
  input  logic                    l1a,
  output logic                    cand_valid,
  output logic [15:0]             cand_first,
  output logic [15:0]             cand_second,
  output logic                    ro_valid,
  output logic [63:0]             ro_data,
  output logic                    ro_last,
  input  logic                    ro_ready,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  input  logic                    test_mode,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]              scan_out
);

  localparam int GROUPS = KEYS + 4;

  // resets
  logic core_reset_n;
  logic core_released;
  logic fabric_reset_n;
  logic core_ready;

  acf_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n),
    .released (core_released)
  );

  acf_reset_sync u_fabric_reset (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_n),
    .released ()
  );

  // core reset status seen from the fabric side
  // Neither reset clears it, so a core reset reaches the slave only through both registers, and it
  // holds the true status whenever the fabric reset is released. It takes the core's synchronized
  // reset without the test bypass, so that it starts at a register in every mode.
  acf_sync #(
    .WIDTH(1)
  ) u_core_ready (
    .clk  (fabric_clk),
    .rst_n(1'b1),
    .d    (core_released),
    .q    (core_ready)
  );

  // hit bus and accept
  logic [8*GROUPS-1:0] beat_data;
  logic                beat_valid;
  logic [1:0]          beat_index;
  logic                aligned;
  logic                realign;
  logic [11:0]         crossing;
  logic                accept;

  acf_input #(
    .KEYS(KEYS)
  ) u_input (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .hit_data  (hit_data),
    .hit_valid (hit_valid),
    .hit_first (hit_first),
    .l1a       (l1a),
    .beat_data (beat_data),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .aligned   (aligned),
    .realign   (realign),
    .crossing  (crossing),
    .accept    (accept)
  );

  // configuration
  logic [15:0]         coll_thresh;
  logic [15:0]         accel_thresh;
  logic [6*21-1:0]     envelope;
  logic [6*5-1:0]      offset;
  logic [6*GROUPS-1:0] mask;
  logic [8:0]          latency;
  logic [2:0]          width;

  acf_trigger #(
    .KEYS(KEYS)
  ) u_trigger (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .aligned     (aligned),
    .realign     (realign),
    .coll_thresh (coll_thresh),
    .accel_thresh(accel_thresh),
    .envelope    (envelope),
    .offset      (offset),
    .mask        (mask),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_second (cand_second)
  );

  // hit buffer
  logic [6*64-1:0] record_word;
  logic [8:0]      record_address;
  logic            record_ready;
  logic [9:0]      crossings_seen;
  logic            filled;
  logic [2:0]      occupancy;
  logic            busy;
  logic [15:0]     accepts_taken;
  logic [15:0]     accepts_dropped;

  acf_record_builder #(
    .KEYS(KEYS)
  ) u_builder (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .aligned       (aligned),
    .realign       (realign),
    .crossing      (crossing),
    .mask          (mask),
    .record_word   (record_word),
    .record_address(record_address),
    .record_ready  (record_ready),
    .crossings_seen(crossings_seen),
    .filled        (filled)
  );

  acf_readout u_readout (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .beat_index     (beat_index),
    .aligned        (aligned),
    .realign        (realign),
    .crossing       (crossing),
    .accept         (accept),
    .latency        (latency),
    .width          (width),
    .record_word    (record_word),
    .record_address (record_address),
    .record_ready   (record_ready),
    .crossings_seen (crossings_seen),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .occupancy      (occupancy),
    .busy           (busy),
    .accepts_taken  (accepts_taken),
    .accepts_dropped(accepts_dropped)
  );

  // register access
  logic        request;
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        read_error;

  acf_ahb_slave u_slave (
    .fabric_clk     (fabric_clk),
    .rst_n          (fabric_reset_n),
    .core_ready     (core_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (request),
    .held_word      (held_word),
    .held_write     (held_write),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  acf_regfile #(
    .KEYS(KEYS)
  ) u_registers (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .held_word      (held_word),
    .held_write     (held_write),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .read_error     (read_error),
    .aligned        (aligned),
    .filled         (filled),
    .occupancy      (occupancy),
    .busy           (busy),
    .crossing       (crossing),
    .accepts_taken  (accepts_taken),
    .accepts_dropped(accepts_dropped),
    .coll_thresh    (coll_thresh),
    .accel_thresh   (accel_thresh),
    .envelope       (envelope),
    .offset         (offset),
    .mask           (mask),
    .latency        (latency),
    .width          (width)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
