// Ageing sweep of one table bank, which also clears the bank after reset.
// The sweep reads the entry at its pointer in a cycle that the lookup leaves free, and writes it back with the
// age advanced in a later free cycle. A lookup write to the held entry makes the held copy stale, so the sweep
// then drops its write-back and moves on. Until clear_done the sweep writes zero to one set per cycle.
module dmc_table_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic [7:0]  lifetime,
  input  logic        bank_free,
  input  logic        lookup_write,
  input  logic [10:0] lookup_set,
  input  logic [38:0] read_data,
  output logic        request,
  output logic        write,
  output logic [10:0] address,
  output logic [38:0] write_data,
  output logic        clear_last
);

  logic [10:0] pointer;
  logic        reading;
  logic        holding;
  logic        clearing;
  logic        overwritten;
  logic        captured;
  logic        advance;
  logic [8:0]  next_age;
  logic [38:0] aged_entry;
  logic        aged_clk;

  assign clearing = !clear_done;

  // Bank request
  assign request    = clearing || !reading;
  assign write      = clearing || holding;
  assign address    = pointer;
  assign write_data = aged_entry;
  assign clear_last = clearing && pointer == 11'h7FF;

  // Step decision
  assign overwritten = lookup_write && lookup_set == pointer && (reading || holding);
  assign captured    = reading && read_data[38] && !overwritten;
  assign advance     = clearing || (reading && !read_data[38]) || (holding && bank_free) || overwritten;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      reading <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (advance) begin
        pointer <= pointer + 11'd1;
      end
      reading <= clear_done && !reading && !holding && bank_free;
      holding <= captured || (holding && !bank_free && !overwritten);
    end
  end

  // Aged copy of the entry read
  // It is reset to zero and not loaded during the clear, so that it is also the clear data and the bank's
  // write data mux sees a plain register.
  assign next_age = {1'b0, read_data[37:30]} + 9'd1;

  dmc_clock_gate u_aged_gate (
    .clk         (clk),
    .enable      (reading || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aged_clk)
  );

  always_ff @(posedge aged_clk) begin
    if (!rst_n) begin
      aged_entry <= '0;
    end else begin
      aged_entry[38]    <= next_age < {1'b0, lifetime};
      aged_entry[37:30] <= next_age[8] ? 8'hFF : next_age[7:0];
      aged_entry[29:0]  <= read_data[29:0];
    end
  end

endmodule
