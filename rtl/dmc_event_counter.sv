// 32-bit event counter that stops at its limit, loaded by a register write
module dmc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        increment,
  output logic [31:0] count,
  output logic        pending
);

  // We register the increment before adding it, to keep the drop pins' paths short. The value of the
  // counter is count + pending, held at the limit (added on a read), so a load drops the increment of
  // the cycle before it but keeps the one of its own cycle, which then counts on the loaded value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pending <= 1'b0;
    end else begin
      pending <= increment;
      if (load)
        count <= load_value;
      else if (pending && count != 32'hFFFF_FFFF)
        count <= count + 32'd1;
    end
  end

endmodule
