// Sixteen token buckets that pace mirrored events by reason group (bucket = reason[8:5]). The table
// checks a bucket in its cycle 0 and takes the token in its cycle 3, so we keep two pass flags per
// bucket in registers, computed from the next token count. The check is then a 16-way select and the
// forwarding of the lookup ahead, which leaves the rest of the cycle to the table.
module dmc_rate_limiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  token_bucket,
  input  logic        token_ahead,
  output logic        token_ok,
  input  logic        consume_valid,
  input  logic [3:0]  consume_bucket,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:2] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  localparam int BUCKETS = 16;

  logic [15:0] period [BUCKETS];
  logic [7:0]  burst [BUCKETS];
  logic [15:0] timer [BUCKETS];
  logic [7:0]  tokens [BUCKETS];
  logic [BUCKETS-1:0] pass_single;
  logic [BUCKETS-1:0] pass_double;

  // Register bus input stage
  logic        request_valid;
  logic        request_write;
  logic        pair_write;
  logic [15:2] request_addr;
  logic [15:0] request_wdata;
  logic        request_clk;

  // Writes to PERIOD and BURST are decoded ahead of the input register, because they feed the
  // token count of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      pair_write <= cfg_valid && cfg_write && cfg_addr[15:7] == 9'b0000_0001_0;
    end
  end

  dmc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata[15:0];
  end

  // Address decode
  logic       in_window;
  logic       pair_space;
  logic       token_space;
  logic [3:0] pair_index;
  logic [3:0] token_index;
  logic       register_read;

  assign in_window = request_addr[15:8] == 8'h01;
  assign pair_space = in_window && !request_addr[7];
  assign token_space = in_window && request_addr[7:6] == 2'b10;
  assign pair_index = request_addr[6:3];
  assign token_index = request_addr[5:2];
  assign register_read = request_valid && !request_write;

  logic write_zero;
  logic write_one;

  assign write_zero = request_wdata == 16'd0;
  assign write_one = request_wdata == 16'd1;

  // Buckets
  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic        period_write;
    logic        burst_write;
    logic [15:0] period_next;
    logic [7:0]  burst_next;
    logic        unlimited;
    logic        unlimited_next;
    logic        refill;
    logic        refill_next;
    logic        take;
    logic        full;
    logic        over;
    logic        increment;
    logic [7:0]  stepped;
    logic [7:0]  tokens_next;

    assign period_write = pair_write && pair_index == b && !request_addr[2];
    assign burst_write = pair_write && pair_index == b && request_addr[2];
    assign period_next = period_write ? request_wdata : period[b];
    assign burst_next = burst_write ? request_wdata[7:0] : burst[b];
    assign unlimited_next = period_write ? write_zero : unlimited;

    // The refill flag is registered a cycle ahead, when the timer is about to reach 1
    always_comb begin
      if (period_write) begin
        refill_next = write_one;
      end else if (timer[b] <= 16'd1) begin
        refill_next = period[b] == 16'd1;
      end else begin
        refill_next = timer[b] == 16'd2;
      end
    end

    // A refill and a take of one cycle both count, and the count then saturates at BURST. A take from
    // an empty bucket only follows a BURST write between check and take, and it is ignored.
    assign take = consume_valid && consume_bucket == b && !unlimited && tokens[b] != 8'd0;
    assign full = tokens[b] == burst_next;
    assign over = tokens[b] > burst_next;
    assign increment = refill && (!full || take);
    assign stepped = tokens[b] + {{7{take && !increment}}, take != increment};
    assign tokens_next = over ? burst_next : stepped;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        period[b] <= 16'd0;
        burst[b] <= 8'd0;
        timer[b] <= 16'd0;
        unlimited <= 1'b1;
        refill <= 1'b0;
        tokens[b] <= 8'd0;
        pass_single[b] <= 1'b1;
        pass_double[b] <= 1'b1;
      end else begin
        period[b] <= period_next;
        burst[b] <= burst_next;
        if (period_write) begin
          timer[b] <= request_wdata;
        end else if (timer[b] <= 16'd1) begin
          timer[b] <= period[b];
        end else begin
          timer[b] <= timer[b] - 16'd1;
        end
        unlimited <= unlimited_next;
        refill <= refill_next;
        tokens[b] <= tokens_next;
        pass_single[b] <= unlimited_next || tokens_next != 8'd0;
        pass_double[b] <= unlimited_next || tokens_next > 8'd1;
      end
    end
  end

  // Cycle 0 check
  assign token_ok = token_ahead ? pass_double[token_bucket] : pass_single[token_bucket];

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (pair_space && !request_addr[2]) begin
      read_value[15:0] = period[pair_index];
    end
    if (pair_space && request_addr[2]) begin
      read_value[7:0] = burst[pair_index];
    end
    if (token_space) begin
      read_value[7:0] = tokens[token_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= register_read ? read_value : 32'd0;
    end
  end

endmodule
