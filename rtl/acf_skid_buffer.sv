module acf_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        room,
  output logic        ro_valid,
  output logic [63:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready
);

  logic [64:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        load;
  logic        pop;

  // ro_ready is the load enable of the port registers
  assign load = ro_ready || !ro_valid;
  assign pop = load && count != 2'd0;
  assign room = count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data <= '0;
      ro_last <= 1'b0;
    end else if (load) begin
      ro_valid <= count != 2'd0;
      {ro_last, ro_data} <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (push) begin
      entry[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

endmodule
