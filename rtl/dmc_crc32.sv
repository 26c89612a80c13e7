// Flow hash: CRC-32 (IEEE 802.3, reflected) over the flow key, bit 0 first, then the reason.
// The CRC is linear, so each hash bit is the parity of a fixed subset of the 137 message bits plus a
// constant. The masks are worked out at elaboration from the bit-serial definition. Stage one takes
// the parity of each half of the message, stage two combines the halves and the constant, so the hash
// is ready in the second cycle after start.
module dmc_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] flow_key,
  input  logic [8:0]   reason,
  output logic [31:0]  hash
);

  localparam int MESSAGE_BITS = 137;
  localparam int LOW_BITS = 69;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Bit j of the register after the whole message is the parity of the message masked by mask j
  function automatic logic [32*MESSAGE_BITS-1:0] message_masks();
    logic [32*MESSAGE_BITS-1:0] state;
    logic [MESSAGE_BITS-1:0]    feedback;
    state = '0;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      feedback = state[MESSAGE_BITS-1:0];
      feedback[i] = ~feedback[i];
      for (int j = 0; j < 31; j++)
        state[j*MESSAGE_BITS +: MESSAGE_BITS] = state[(j+1)*MESSAGE_BITS +: MESSAGE_BITS] ^ (POLYNOMIAL[j] ? feedback : '0);
      state[31*MESSAGE_BITS +: MESSAGE_BITS] = POLYNOMIAL[31] ? feedback : '0;
    end
    return state;
  endfunction

  // Register after an all-zero message from the all-ones start
  function automatic logic [31:0] zero_message_crc();
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < MESSAGE_BITS; i++)
      crc = (crc >> 1) ^ (crc[0] ? POLYNOMIAL : 32'h0);
    return crc;
  endfunction

  localparam logic [32*MESSAGE_BITS-1:0] MASKS = message_masks();
  localparam logic [31:0] HASH_CONSTANT = ~zero_message_crc();

  logic                    message_clk;
  logic [MESSAGE_BITS-1:0] message;
  logic                    message_valid;
  logic                    partial_clk;
  logic [31:0]             partial_low;
  logic [31:0]             partial_high;

  // Message register
  dmc_clock_gate u_message_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message <= {reason, flow_key};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      message_valid <= 1'b0;
    else
      message_valid <= start;
  end

  // Stage one: parity of each half
  dmc_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (message_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < 32; j++) begin
      partial_low[j] <= ^(message[LOW_BITS-1:0] & MASKS[j*MESSAGE_BITS +: LOW_BITS]);
      partial_high[j] <= ^(message[MESSAGE_BITS-1:LOW_BITS] & MASKS[j*MESSAGE_BITS+LOW_BITS +: MESSAGE_BITS-LOW_BITS]);
    end
  end

  // Stage two: combine
  assign hash = partial_low ^ partial_high ^ HASH_CONSTANT;

endmodule
