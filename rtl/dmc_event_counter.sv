// 32-bit event counter, cleared by a register write
module dmc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count,
  output logic        pending
);

  // We register the increment before adding it, to keep the drop pins' paths short. The value of the
  // counter is count + pending (added on a read), so a clear drops the increment of the cycle before it
  // but keeps the one of its own cycle, and a clear with an increment leaves the value at 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pending <= 1'b0;
    end else begin
      pending <= increment;
      if (clear)
        count <= '0;
      else if (pending)
        count <= count + 32'd1;
    end
  end

endmodule
