// Table status, lifetime and verdict counters on the cfg bus
module dmc_table_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cfg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        clear_done,
  input  logic        lookup_done,
  input  logic        suppressed,
  input  logic        rate_limited,
  input  logic        busy,
  input  logic        mirrored,
  output logic [7:0]  lifetime
);

  localparam logic [13:0] STATUS_WORD   = 14'h0001;
  localparam logic [13:0] LIFETIME_WORD = 14'h0002;
  localparam logic [13:0] COUNTER_WORD  = 14'h0004;

  logic        access_valid;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_data;
  logic [4:0]  counter_event;
  logic [4:0]  counter_load;
  logic [31:0] counter_base [5];
  logic [31:0] counter [5];
  logic [31:0] read_value;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
    access_write <= cfg_write;
    access_word  <= cfg_addr[15:2];
    access_data  <= cfg_wdata;
  end

  // Lifetime
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lifetime <= 8'd16;
    end else if (access_valid && access_write && access_word == LIFETIME_WORD) begin
      lifetime <= access_data[7:0];
    end
  end

  // Counters: LOOKUPS, SUPPRESSED, RATE_LIMITED, BUSY, MIRRORED
  assign counter_event = {mirrored, busy, rate_limited, suppressed, lookup_done};

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      counter_load[index] = access_valid && access_write && access_word == COUNTER_WORD + 14'(index);
      counter_base[index] = counter_load[index] ? access_data : counter[index];
    end
  end

  // A write loads the counter, and an event of the same cycle still counts on the loaded value. A counter
  // stops at its limit.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_event[index] && counter_base[index] != 32'hFFFF_FFFF) begin
        counter[index] <= counter_base[index] + 32'd1;
      end else begin
        counter[index] <= counter_base[index];
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (access_word == STATUS_WORD) begin
      read_value = {31'd0, clear_done};
    end
    if (access_word == LIFETIME_WORD) begin
      read_value = {24'd0, lifetime};
    end
    for (int index = 0; index < 5; index++) begin
      if (access_word == COUNTER_WORD + 14'(index)) begin
        read_value = counter[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access_valid && !access_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
