module acf_ahb_slave (
  input  logic        fabric_clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request,
  output logic [9:0]  held_word,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    WAIT,
    ERROR,
    RELEASE
  } state_t;

  state_t      state;
  logic [11:0] held_address;
  logic [2:0]  held_size;
  logic        address_phase;
  logic        address_taken;
  logic        access_bad;
  logic        idle_cycle;
  logic        acknowledge_sync;

  assign held_word = held_address[11:2];
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign idle_cycle = ahb_hready && !address_phase;
  assign address_taken = address_phase && (state == IDLE || state == RELEASE || state == ERROR);
  assign access_bad = held_size != 3'd2 || held_address[1:0] != 2'd0 || !core_ready;

  // no reset, so the acknowledge falls through both registers and the fabric reset never hides one
  // that is still high in the core
  acf_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk  (fabric_clk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // held transfer, no reset
  always_ff @(posedge fabric_clk) begin
    if (address_taken) begin
      held_address <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == FIRST) begin
      held_write_data <= ahb_hwdata;
    end
  end

  // transfer state and response
  // The response stays in a wait state through the reset and ends with ERROR after it, so a data
  // phase that met the reset or its synchronizer is never completed with OKAY. ahb_hready high shows
  // that no data phase of this slave is waiting, with or without an address phase. Once the core
  // reset is seen, the request falls in every state and a waiting transfer ends with ERROR, so no
  // request from before the reset reaches the core after it.
  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      if (!core_ready) begin
        request <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (address_phase) begin
            state <= FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (ahb_hready) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        FIRST: begin
          if (access_bad) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT;
            request <= !acknowledge_sync;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= read_data;
            if (read_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        RELEASE: begin
          if (address_phase) begin
            state <= FIRST;
          end else if (idle_cycle) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end else begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          if (address_phase) begin
            state <= FIRST;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            if (idle_cycle) begin
              ahb_hresp <= 1'b0;
            end
          end
        end
      endcase
    end
  end

endmodule
