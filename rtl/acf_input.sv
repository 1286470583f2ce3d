module acf_input #(
  parameter int KEYS = 32
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [8*(KEYS+4)-1:0] hit_data,
  input  logic                  hit_valid,
  input  logic                  hit_first,
  input  logic                  l1a,
  output logic [8*(KEYS+4)-1:0] beat_data,
  output logic                  beat_valid,
  output logic [1:0]            beat_index,
  output logic                  aligned,
  output logic                  realign,
  output logic [11:0]           crossing,
  output logic                  accept
);

  localparam int WIDTH = 8 * (KEYS + 4);

  logic [WIDTH-1:0] data_pin;
  logic             valid_pin;
  logic             first_pin;
  logic             accept_pin;
  logic             locked;
  logic [1:0]       expected;
  logic [11:0]      current;
  logic [11:0]      following;
  logic             start;
  logic             beat_zero;

  // pin registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pin <= '0;
      valid_pin <= 1'b0;
      first_pin <= 1'b0;
      accept_pin <= 1'b0;
    end else begin
      data_pin <= hit_data;
      valid_pin <= hit_valid;
      first_pin <= hit_first;
      accept_pin <= l1a;
    end
  end

  // phase of the registered beat
  assign start = first_pin & valid_pin;
  assign aligned = locked | start;
  assign beat_index = start ? 2'd0 : expected;
  assign beat_zero = aligned & (beat_index == 2'd0);
  assign realign = start & locked & (expected != 2'd0);

  assign beat_data = data_pin & {WIDTH{valid_pin}};
  assign beat_valid = valid_pin;
  assign crossing = beat_zero ? (locked ? following : 12'd0) : current;
  assign accept = accept_pin & beat_zero;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      expected <= 2'd0;
    end else if (aligned) begin
      locked <= 1'b1;
      expected <= (beat_index == 2'd2) ? 2'd0 : beat_index + 2'd1;
    end
  end

  // crossing counter
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 12'd0;
      following <= 12'd0;
    end else if (beat_zero) begin
      current <= crossing;
      following <= crossing + 12'd1;
    end
  end

endmodule
