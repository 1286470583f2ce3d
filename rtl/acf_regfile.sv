module acf_regfile #(
  parameter int KEYS = 32
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  request,
  input  logic [9:0]            held_word,
  input  logic                  held_write,
  input  logic [31:0]           held_write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  read_error,
  input  logic                  aligned,
  input  logic                  filled,
  input  logic [2:0]            occupancy,
  input  logic                  busy,
  input  logic [11:0]           crossing,
  input  logic [15:0]           accepts_taken,
  input  logic [15:0]           accepts_dropped,
  output logic [15:0]           coll_thresh,
  output logic [15:0]           accel_thresh,
  output logic [6*21-1:0]       envelope,
  output logic [6*5-1:0]        offset,
  output logic [6*(KEYS+4)-1:0] mask,
  output logic [8:0]            latency,
  output logic [2:0]            width
);

  localparam int GROUPS = KEYS + 4;
  localparam int LOW_BITS = GROUPS < 32 ? GROUPS : 32;
  localparam int HIGH_BITS = GROUPS > 32 ? GROUPS - 32 : 0;
  localparam logic [14:0] ENVELOPE_RESET [6] = '{
    {5'b00111, 5'b00110, 5'b00111},
    {5'b00110, 5'b00100, 5'b00110},
    {5'b00100, 5'b00100, 5'b00100},
    {5'b01100, 5'b00100, 5'b01100},
    {5'b11100, 5'b00100, 5'b11100},
    {5'b11100, 5'b01100, 5'b11100}
  };

  logic       request_sync;
  logic       access;
  logic [7:0] revision;

  acf_revision u_revision (
    .revision(revision)
  );

  acf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // four-phase acknowledge; address and data hold while the request is high
  assign access = request_sync && !acknowledge;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // write strobes, one clock gate per register
  logic       write_access;
  logic       readout_clk;
  logic [1:0] thresh_clk;
  logic [5:0] envelope_clk;
  logic [5:0] offset_clk;
  logic [5:0] mask_low_clk;

  assign write_access = access && held_write;

  acf_clock_gate u_readout_gate (
    .clk        (core_clk),
    .enable     (write_access && held_word == 10'h004),
    .test_enable(scan_en),
    .gated_clk  (readout_clk)
  );

  for (genvar pattern = 0; pattern < 2; pattern++) begin : g_thresh_gate
    acf_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (write_access && held_word == 10'(10'h008 + pattern)),
      .test_enable(scan_en),
      .gated_clk  (thresh_clk[pattern])
    );
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_layer_gate
    acf_clock_gate u_envelope_gate (
      .clk        (core_clk),
      .enable     (write_access && held_word == 10'(10'h010 + layer)),
      .test_enable(scan_en),
      .gated_clk  (envelope_clk[layer])
    );

    acf_clock_gate u_offset_gate (
      .clk        (core_clk),
      .enable     (write_access && held_word == 10'(10'h018 + layer)),
      .test_enable(scan_en),
      .gated_clk  (offset_clk[layer])
    );

    acf_clock_gate u_mask_low_gate (
      .clk        (core_clk),
      .enable     (write_access && held_word == 10'(10'h020 + 2*layer)),
      .test_enable(scan_en),
      .gated_clk  (mask_low_clk[layer])
    );
  end

  // configuration registers
  logic [11:0]         thresh [2];
  logic [14:0]         envelope_field [6];
  logic [4:0]          offset_field [6];
  logic [LOW_BITS-1:0] mask_low [6];

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 9'd501;
      width <= 3'd3;
    end else begin
      latency <= held_write_data[8:0];
      width <= held_write_data[18:16];
    end
  end

  for (genvar pattern = 0; pattern < 2; pattern++) begin : g_thresh
    logic [11:0] field;

    always_ff @(posedge thresh_clk[pattern] or negedge rst_n) begin
      if (!rst_n) begin
        field <= {3'd6, 3'd5, 3'd4, 3'd4};
      end else begin
        field <= {held_write_data[14:12], held_write_data[10:8], held_write_data[6:4], held_write_data[2:0]};
      end
    end

    assign thresh[pattern] = field;
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    logic [14:0]         envelope_register;
    logic [4:0]          offset_register;
    logic [LOW_BITS-1:0] mask_register;

    always_ff @(posedge envelope_clk[layer] or negedge rst_n) begin
      if (!rst_n) begin
        envelope_register <= ENVELOPE_RESET[layer];
      end else begin
        envelope_register <= {held_write_data[20:16], held_write_data[12:8], held_write_data[4:0]};
      end
    end

    always_ff @(posedge offset_clk[layer] or negedge rst_n) begin
      if (!rst_n) begin
        offset_register <= '0;
      end else begin
        offset_register <= held_write_data[4:0];
      end
    end

    always_ff @(posedge mask_low_clk[layer] or negedge rst_n) begin
      if (!rst_n) begin
        mask_register <= '0;
      end else begin
        mask_register <= held_write_data[LOW_BITS-1:0];
      end
    end

    assign envelope_field[layer] = envelope_register;
    assign offset_field[layer] = offset_register;
    assign mask_low[layer] = mask_register;

    assign envelope[21*layer +: 21] = {envelope_field[layer][14:10], 3'd0, envelope_field[layer][9:5], 3'd0, envelope_field[layer][4:0]};
    assign offset[5*layer +: 5] = offset_field[layer];
    assign mask[GROUPS*layer +: LOW_BITS] = mask_low[layer];
  end

  assign coll_thresh = {1'b0, thresh[0][11:9], 1'b0, thresh[0][8:6], 1'b0, thresh[0][5:3], 1'b0, thresh[0][2:0]};
  assign accel_thresh = {1'b0, thresh[1][11:9], 1'b0, thresh[1][8:6], 1'b0, thresh[1][5:3], 1'b0, thresh[1][2:0]};

  // wire groups above 31
  logic [31:0] mask_high_read [6];

  if (HIGH_BITS > 0) begin : g_high
    logic [5:0] mask_high_clk;

    for (genvar layer = 0; layer < 6; layer++) begin : g_layer
      logic [HIGH_BITS-1:0] mask_high;

      acf_clock_gate u_mask_high_gate (
        .clk        (core_clk),
        .enable     (write_access && held_word == 10'(10'h021 + 2*layer)),
        .test_enable(scan_en),
        .gated_clk  (mask_high_clk[layer])
      );

      always_ff @(posedge mask_high_clk[layer] or negedge rst_n) begin
        if (!rst_n) begin
          mask_high <= '0;
        end else begin
          mask_high <= held_write_data[HIGH_BITS-1:0];
        end
      end

      assign mask[GROUPS*layer+32 +: HIGH_BITS] = mask_high;
      assign mask_high_read[layer] = 32'(mask_high);
    end
  end else begin : g_no_high
    for (genvar layer = 0; layer < 6; layer++) begin : g_layer
      assign mask_high_read[layer] = '0;
    end
  end

  // read multiplexer
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (held_word)
      10'h000: read_value = {16'h1ACF, 8'(KEYS), revision};
      10'h001: read_value = {26'd0, busy, occupancy, filled, aligned};
      10'h002: read_value = {20'd0, crossing};
      10'h003: read_value = {accepts_dropped, accepts_taken};
      10'h004: read_value = {13'd0, width, 7'd0, latency};
      10'h008: read_value = {16'd0, coll_thresh};
      10'h009: read_value = {16'd0, accel_thresh};
      default: mapped = 1'b0;
    endcase
    for (int layer = 0; layer < 6; layer++) begin
      if (held_word == 10'(10'h010 + layer)) begin
        read_value = {11'd0, envelope[21*layer +: 21]};
        mapped = 1'b1;
      end
      if (held_word == 10'(10'h018 + layer)) begin
        read_value = {27'd0, offset_field[layer]};
        mapped = 1'b1;
      end
      if (held_word == 10'(10'h020 + 2*layer)) begin
        read_value = 32'(mask_low[layer]);
        mapped = 1'b1;
      end
      if (held_word == 10'(10'h021 + 2*layer)) begin
        read_value = mask_high_read[layer];
        mapped = 1'b1;
      end
    end
  end

  // read data holds until the next access
  // The core reset leaves it, so a read that completes in the slave as the reset falls returns the
  // captured value.
  logic read_clk;

  acf_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
    read_error <= !mapped;
  end

endmodule
