// Candidate queue of DEPTH flop entries, popped by the top.
// Room is reserved when an event is kept, two cycles before its entry arrives from the hash pipeline,
// so the arbiter's room check counts the candidates still in the pipeline. A pop sampled at one edge
// loads the head entry into the output registers at the next edge, which also frees its room.
module dmc_cand_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             room,
  output logic [5:0]       count,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_entry
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    pop_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   entries;
  logic [COUNT_BITS-1:0]   reserved;
  logic [DEPTH-1:0]        entry_clk;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic                    out_clk;

  // Pop port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_q <= 1'b0;
    else
      pop_q <= pop;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      reserved <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop_q)
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      entries <= entries + COUNT_BITS'(push) - COUNT_BITS'(pop_q);
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop_q);
    end
  end

  assign room = reserved < COUNT_BITS'(DEPTH);
  assign count = 6'(entries);

  // The top counts pushes and never pops an empty queue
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
    if (rst_n && checks_on && pop_q)
      assert (entries != '0);
  end
`endif

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dmc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop_q;
  end

  dmc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop_q),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= entry[read_pointer];
  end

endmodule
