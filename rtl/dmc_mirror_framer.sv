// Mirror framer. A grant record from the table waits three cycles for its event, which the granted
// partition returns at a fixed latency, and the two are then framed as a two-beat packet: the shim with
// the descriptor first, the header second. Grants come at most every second cycle, so two record entries
// cover the three-cycle wait. The framer also keeps the unit's cycle counter and the sequence number.
module dmc_mirror_framer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              grant_valid,
  input  logic [1:0]        grant_pipe,
  input  logic [1:0]        grant_source,
  input  logic              grant_force,
  input  logic [8:0]        grant_reason,
  input  logic [31:0]       grant_hash,

  input  logic [3:0]        return_valid,
  input  logic [3:0][7:0]   return_slot,
  input  logic [3:0][319:0] return_data,

  output logic              beat_valid,
  output logic [255:0]      beat_data,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:2]       cfg_addr,
  output logic [31:0]       cfg_rdata
);

  typedef struct packed {
    logic [63:0] cycle;
    logic [31:0] hash;
    logic [8:0]  reason;
    logic        force_bit;
    logic [1:0]  source;
    logic [1:0]  pipe;
  } record_t;

  // Unit cycle counter
  logic [63:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 64'd0;
    end else begin
      cycle_count <= cycle_count + 64'd1;
    end
  end

  // Grant records
  logic record_write_index;
  logic record_read_index;

  for (genvar i = 0; i < 2; i++) begin : g_record
    record_t entry;
    logic    record_enable;
    logic    record_clk;

    assign record_enable = grant_valid && record_write_index == i;

    dmc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      entry.cycle <= cycle_count;
      entry.hash <= grant_hash;
      entry.reason <= grant_reason;
      entry.force_bit <= grant_force;
      entry.source <= grant_source;
      entry.pipe <= grant_pipe;
    end
  end

  // The return is due in the third cycle after the grant
  logic return_wait1;
  logic return_wait2;
  logic frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_wait1 <= 1'b0;
      return_wait2 <= 1'b0;
      frame <= 1'b0;
      record_write_index <= 1'b0;
      record_read_index <= 1'b0;
    end else begin
      return_wait1 <= grant_valid;
      return_wait2 <= return_wait1;
      frame <= return_wait2;
      if (grant_valid) begin
        record_write_index <= !record_write_index;
      end
      if (frame) begin
        record_read_index <= !record_read_index;
      end
    end
  end

  // Returned event, taken straight from the partition output registers
  logic [319:0] event_data;
  logic [7:0]   event_slot;

  always_comb begin
    event_data = '0;
    event_slot = '0;
    for (int p = 0; p < 4; p++) begin
      event_data = event_data | (return_data[p] & {320{return_valid[p]}});
      event_slot = event_slot | (return_slot[p] & {8{return_valid[p]}});
    end
  end

  // Shim and first beat
  record_t      current;
  logic [31:0]  sequence_number;
  logic [191:0] shim;

  assign current = record_read_index ? g_record[1].entry : g_record[0].entry;
  assign shim = {42'd0, current.cycle, sequence_number, current.hash, event_slot, current.reason,
                 current.force_bit, current.source, current.pipe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 32'd0;
    end else if (frame) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  // Beat registers
  logic         header_due;
  logic [255:0] header;
  logic         header_clk;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      header_due <= frame;
      beat_valid <= frame || header_due;
    end
  end

  dmc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (frame),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= event_data[255:0];
  end

  dmc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (frame || header_due),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= header_due ? header : {event_data[319:256], shim};
  end

  // Registers
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] cycle_high;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 14'd0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr <= cfg_addr;
    end
  end

  always_comb begin
    case (request_addr)
      14'h0009: read_value = sequence_number;
      14'h000A: read_value = cycle_count[31:0];
      14'h000B: read_value = cycle_high;
      default:  read_value = 32'd0;
    endcase
  end

  // Reading CYCLE_LO latches the upper half for the following CYCLE_HI read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_high <= 32'd0;
      cfg_rdata <= 32'd0;
    end else begin
      if (request_valid && !request_write && request_addr == 14'h000A) begin
        cycle_high <= cycle_count[63:32];
      end
      cfg_rdata <= request_valid && !request_write ? read_value : 32'd0;
    end
  end

endmodule
