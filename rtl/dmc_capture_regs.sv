// Partition registers and counters on the cfg bus
module dmc_capture_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  output logic [2:0]        inhibit,
  output logic [2:0]        force_enable,
  output logic [15:0]       line_enable,
  output logic [15:0][8:0]  line_reason,
  output logic [15:0][15:0] line_ratio,
  output logic [15:0]       line_restart,
  input  logic [8:0]        ring_occupancy,
  input  logic [5:0]        queue_count,
  input  logic [2:0]        lost,
  input  logic [2:0]        inhibited,
  input  logic [2:0]        accepted,
  input  logic              downscaled
);

  // Word address of counter c: loss 0-2, inhibited 3-5, accepted 6-8, downscaled 9
  function automatic logic [7:0] counter_word(int c);
    return c == 9 ? 8'h0F : 8'(4 + 4 * (c / 3) + c % 3);
  endfunction

  logic             request_valid;
  logic             request_write;
  logic [7:0]       request_word;
  logic [31:0]      request_data;
  logic             write_strobe;
  logic             line_access;
  logic [3:0]       line_index;
  logic [9:0]       counter_load;
  logic [9:0]       counter_increment;
  logic [9:0][31:0] counter_count;
  logic [9:0]       counter_pending;
  logic [31:0]      read_value;
  logic             read_pending;
  logic [31:0]      read_word;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_word <= cfg_addr[9:2];
    request_data <= cfg_wdata;
  end

  assign write_strobe = request_valid & request_write;
  assign line_access = request_word[7:5] == 3'b010;
  assign line_index = request_word[4:1];

  // Control and downscale lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inhibit <= '0;
      force_enable <= '0;
      line_enable <= '0;
      line_reason <= '0;
      line_ratio <= '0;
    end else if (write_strobe) begin
      if (request_word == 8'h00) begin
        inhibit <= request_data[2:0];
        force_enable <= request_data[6:4];
      end
      for (int i = 0; i < 16; i++) begin
        if (line_access && line_index == 4'(i) && !request_word[0]) begin
          line_enable[i] <= request_data[31];
          line_reason[i] <= request_data[8:0];
        end
        if (line_access && line_index == 4'(i) && request_word[0])
          line_ratio[i] <= request_data[15:0];
      end
    end
  end

  // A write to a line restarts its counter
  for (genvar i = 0; i < 16; i++) begin : g_line
    assign line_restart[i] = write_strobe && line_access && line_index == 4'(i);
  end

  // Counters
  assign counter_increment = {downscaled, accepted, inhibited, lost};

  for (genvar c = 0; c < 10; c++) begin : g_counter
    assign counter_load[c] = write_strobe && request_word == counter_word(c);

    dmc_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (counter_load[c]),
      .load_value(request_data),
      .increment (counter_increment[c]),
      .count     (counter_count[c]),
      .pending   (counter_pending[c])
    );
  end

  // Read mux, then the pending increment of a counter below its limit
  always_comb begin
    read_value = '0;
    read_pending = 1'b0;
    if (request_word == 8'h00)
      read_value = {25'd0, force_enable, 1'b0, inhibit};
    if (request_word == 8'h01)
      read_value = {10'd0, queue_count, 7'd0, ring_occupancy};
    for (int c = 0; c < 10; c++) begin
      if (request_word == counter_word(c)) begin
        read_value = counter_count[c];
        read_pending = counter_pending[c] && counter_count[c] != 32'hFFFF_FFFF;
      end
    end
    if (line_access && !request_word[0])
      read_value = {line_enable[line_index], 22'd0, line_reason[line_index]};
    if (line_access && request_word[0])
      read_value = {16'd0, line_ratio[line_index]};
  end

  assign read_word = read_value + {31'd0, read_pending};

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else if (request_valid && !request_write)
      cfg_rdata <= read_word;
    else
      cfg_rdata <= '0;
  end

endmodule
