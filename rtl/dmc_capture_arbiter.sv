// Round-robin arbiter over the three holding registers, with the downscale lines.
// While the ring is not busy we take the first full holding register at or after the pointer, and the
// pointer moves past it. An unforced event whose reason hits an enabled line is kept only when the lowest
// such line's counter is zero, and that counter then advances modulo the line's ratio. The keep decision
// is made for every source in parallel, so the selection only picks one of three finished results.
module dmc_capture_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        held_valid,
  input  logic [2:0][447:0] held_data,
  input  logic [2:0]        held_force,
  input  logic              busy,
  input  logic [15:0]       line_enable,
  input  logic [15:0][8:0]  line_reason,
  input  logic [15:0][15:0] line_ratio,
  input  logic [15:0]       line_restart,
  output logic [2:0]        take,
  output logic              taken,
  output logic              keep,
  output logic [2:0]        accepted,
  output logic              downscaled,
  output logic [447:0]      event_data,
  output logic [1:0]        event_source,
  output logic              event_force
);

  logic [2:0]        pointer;
  logic [2:0]        select;
  logic [2:0][15:0]  line_match;
  logic [2:0][15:0]  lowest_match;
  logic [2:0]        source_keep;
  logic [15:0]       selected_match;
  logic [15:0]       advance;
  logic [15:0][15:0] line_count;
  logic [15:0][15:0] line_next;
  logic [15:0]       line_zero;

  // Round-robin selection, pointer one-hot
  assign select[0] = held_valid[0] & (pointer[0] | (pointer[2] & ~held_valid[2]) | (pointer[1] & ~held_valid[1] & ~held_valid[2]));
  assign select[1] = held_valid[1] & (pointer[1] | (pointer[0] & ~held_valid[0]) | (pointer[2] & ~held_valid[2] & ~held_valid[0]));
  assign select[2] = held_valid[2] & (pointer[2] | (pointer[1] & ~held_valid[1]) | (pointer[0] & ~held_valid[0] & ~held_valid[1]));

  assign take = select & {3{~busy}};
  assign taken = |take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 3'b001;
    else if (taken)
      pointer <= {take[1], take[0], take[2]};
  end

  // Selected event
  always_comb begin
    event_data = '0;
    event_force = 1'b0;
    selected_match = '0;
    for (int s = 0; s < 3; s++) begin
      event_data = event_data | ({448{select[s]}} & held_data[s]);
      event_force = event_force | (select[s] & held_force[s]);
      selected_match = selected_match | ({16{select[s]}} & lowest_match[s]);
    end
  end

  assign event_source = {select[2], select[1]};

  // Downscale match per source, lowest line first
  for (genvar s = 0; s < 3; s++) begin : g_source
    for (genvar i = 0; i < 16; i++) begin : g_line
      assign line_match[s][i] = line_enable[i] & (line_reason[i] == held_data[s][264:256]);
    end

    assign lowest_match[s] = line_match[s] & ~(line_match[s] - 16'd1);
    assign source_keep[s] = held_force[s] | ~|(lowest_match[s] & ~line_zero);
  end

  assign accepted = take & source_keep;
  assign keep = |accepted;
  assign downscaled = taken & ~keep;

  // Line counters, restarted by a write to the line so that they stay below the ratio
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      line_zero[i] = line_count[i] == 16'd0;
      if (line_ratio[i] <= 16'd1 || line_count[i] == line_ratio[i] - 16'd1)
        line_next[i] = '0;
      else
        line_next[i] = line_count[i] + 16'd1;
    end
  end

  assign advance = {16{taken & ~event_force}} & selected_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n || line_restart[i])
        line_count[i] <= '0;
      else if (advance[i])
        line_count[i] <= line_next[i];
    end
  end

endmodule
