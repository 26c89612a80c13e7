// Event ring of 256 slots: two header macros and one descriptor macro, written and read together.
// Slots are allocated in order at the take and freed in order by verdicts. The taken event goes to a
// write buffer and is written in the first following cycle without a read-back, which keeps the
// arbiter's mux away from the macro pins. Because the arbiter takes nothing in a read-back cycle, the
// buffer is always empty again by the time the next event is taken.
module dmc_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         verdict_valid,
  input  logic         verdict_mirror,
  input  logic [7:0]   verdict_slot,
  input  logic         write_load,
  input  logic         write_keep,
  input  logic [319:0] write_data,
  output logic [7:0]   write_slot,
  output logic         readback,
  output logic         full,
  output logic [8:0]   occupancy,
  output logic         return_valid,
  output logic [7:0]   return_slot,
  output logic [319:0] return_data
);

  logic         verdict_valid_q;
  logic         verdict_mirror_q;
  logic [7:0]   verdict_slot_q;
  logic         buffer_clk;
  logic [319:0] buffer_data;
  logic [7:0]   buffer_slot;
  logic         buffer_pending;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [319:0] ram_read_data;
  logic         read_pending;
  logic [7:0]   read_slot;
  logic         return_clk;

  // Verdict port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      verdict_valid_q <= 1'b0;
    else
      verdict_valid_q <= verdict_valid;
  end

  always_ff @(posedge clk) begin
    verdict_mirror_q <= verdict_mirror;
    verdict_slot_q <= verdict_slot;
  end

  assign readback = verdict_valid_q & verdict_mirror_q;

  // Slot accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      occupancy <= '0;
    end else begin
      if (write_keep)
        write_slot <= write_slot + 8'd1;
      occupancy <= occupancy + {8'd0, write_keep} - {8'd0, verdict_valid_q};
    end
  end

  assign full = occupancy[8];

  // Verdicts come back in candidate order, so a freed slot is always the oldest one
  // Checked only after a reset of at least eight cycles. Registers power up at random values, and the
  // reset registers can give a short low pulse at power-up that clears only part of the logic.
`ifndef SYNTHESIS
  logic       checks_on = 1'b0;
  logic [3:0] reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles >= 4'd8)
      checks_on <= 1'b1;
    if (rst_n && checks_on && verdict_valid_q)
      assert (verdict_slot_q == write_slot - occupancy[7:0] && occupancy != 9'd0);
  end
`endif

  // Write buffer
  dmc_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= write_data;
    buffer_slot <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_pending <= 1'b0;
    else if (write_load)
      buffer_pending <= write_keep;
    else
      buffer_pending <= buffer_pending & readback;
  end

  // Macro port, read-back first
  assign ram_enable = readback | buffer_pending;
  assign ram_write = ~readback & buffer_pending;
  assign ram_address = readback ? verdict_slot_q : buffer_slot;

  dmc_sram_256x128 u_header_lo (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (buffer_data[127:0]),
    .read_data   (ram_read_data[127:0])
  );

  dmc_sram_256x128 u_header_hi (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (buffer_data[255:128]),
    .read_data   (ram_read_data[255:128])
  );

  dmc_sram_256x64 u_descriptor (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (buffer_data[319:256]),
    .read_data   (ram_read_data[319:256])
  );

  // Return port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= readback;
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= verdict_slot_q;
  end

  dmc_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_slot <= read_slot;
    return_data <= ram_read_data;
  end

endmodule
