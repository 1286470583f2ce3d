package acf_bench_pkg;

  localparam int KEYS = 29;
  localparam int GROUPS = KEYS + 4;
  localparam int BEAT_BITS = 8 * GROUPS;
  localparam real FABRIC_PERIOD_NS = 25.0;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CROSSING = 12'h008;
  localparam bit [11:0] ADDR_ACCEPTS = 12'h00C;
  localparam bit [11:0] ADDR_READOUT = 12'h010;
  localparam bit [11:0] ADDR_COLL_THRESH = 12'h020;
  localparam bit [11:0] ADDR_ACCEL_THRESH = 12'h024;
  localparam bit [11:0] ADDR_ENVELOPE = 12'h040;
  localparam bit [11:0] ADDR_OFFSET = 12'h060;
  localparam bit [11:0] ADDR_MASK = 12'h080;

endpackage
