// Capture partition of one pipeline.
// Drop events wait in one holding register per source until the round-robin arbiter takes them.
// A kept event is written into the ring at the next free slot, and its flow key and reason are hashed
// in two stages into a candidate that enters the queue two cycles after the take. The top pops
// candidates and sends back verdicts in order, and a mirrored verdict reads the event back from the ring.
module dmc_capture #(
  parameter int CAND_DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         ing_valid,
  input  logic [447:0] ing_data,
  input  logic         adm_valid,
  input  logic [447:0] adm_data,
  input  logic         egr_valid,
  input  logic [447:0] egr_data,
  output logic         cand_push,
  input  logic         cand_pop,
  output logic         cand_valid,
  output logic [31:0]  cand_hash,
  output logic [8:0]   cand_reason,
  output logic [7:0]   cand_slot,
  output logic [1:0]   cand_source,
  output logic         cand_force,
  input  logic         verdict_valid,
  input  logic         verdict_mirror,
  input  logic [7:0]   verdict_slot,
  output logic         return_valid,
  output logic [7:0]   return_slot,
  output logic [319:0] return_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  logic                rst_n;
  logic [2:0]          source_valid;
  logic [2:0][447:0]   source_data;
  logic [2:0]          held_valid;
  logic [2:0][447:0]   held_data;
  logic [2:0]          held_force;
  logic [2:0]          lost;
  logic [2:0]          inhibited;
  logic [2:0]          inhibit;
  logic [2:0]          force_enable;
  logic [15:0]         line_enable;
  logic [15:0][8:0]    line_reason;
  logic [15:0][15:0]   line_ratio;
  logic [15:0]         line_restart;
  logic                busy;
  logic [2:0]          take;
  logic                taken;
  logic                keep;
  logic [2:0]          accepted;
  logic                downscaled;
  logic [447:0]        event_data;
  logic [1:0]          event_source;
  logic                event_force;
  logic [7:0]          write_slot;
  logic                readback;
  logic                ring_full;
  logic [8:0]          ring_occupancy;
  logic [31:0]         hash;
  logic                hash_valid;
  logic [19:0]         hash_fields;
  logic                pending_valid;
  logic [19:0]         pending_fields;
  logic                queue_room;
  logic [5:0]          queue_count;

  // Partition reset register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign scan_out = '0;

  // Sources
  assign source_valid = {egr_valid, adm_valid, ing_valid};
  assign source_data = {egr_data, adm_data, ing_data};

  for (genvar s = 0; s < 3; s++) begin : g_source
    dmc_capture_source u_source (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .event_valid (source_valid[s]),
      .event_data  (source_data[s]),
      .inhibit     (inhibit[s]),
      .force_enable(force_enable[s]),
      .take        (take[s]),
      .held_valid  (held_valid[s]),
      .held_data   (held_data[s]),
      .held_force  (held_force[s]),
      .lost        (lost[s]),
      .inhibited   (inhibited[s])
    );
  end

  // Arbiter
  assign busy = readback | ring_full | ~queue_room;

  dmc_capture_arbiter u_arbiter (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .held_valid  (held_valid),
    .held_data   (held_data),
    .held_force  (held_force),
    .busy        (busy),
    .line_enable (line_enable),
    .line_reason (line_reason),
    .line_ratio  (line_ratio),
    .line_restart(line_restart),
    .take        (take),
    .taken       (taken),
    .keep        (keep),
    .accepted    (accepted),
    .downscaled  (downscaled),
    .event_data  (event_data),
    .event_source(event_source),
    .event_force (event_force)
  );

  // Ring
  dmc_ring u_ring (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .verdict_valid (verdict_valid),
    .verdict_mirror(verdict_mirror),
    .verdict_slot  (verdict_slot),
    .write_load    (taken),
    .write_keep    (keep),
    .write_data    (event_data[319:0]),
    .write_slot    (write_slot),
    .readback      (readback),
    .full          (ring_full),
    .occupancy     (ring_occupancy),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_data   (return_data)
  );

  // Flow hash
  dmc_crc32 u_crc (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (taken),
    .flow_key(event_data[447:320]),
    .reason  (event_data[264:256]),
    .hash    (hash)
  );

  // Candidate fields beside the hash pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      pending_valid <= keep;
      hash_valid <= pending_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_fields <= {event_force, event_source, write_slot, event_data[264:256]};
    hash_fields <= pending_fields;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      cand_push <= 1'b0;
    else
      cand_push <= hash_valid;
  end

  // Candidate queue
  dmc_cand_queue #(
    .DEPTH(CAND_DEPTH),
    .WIDTH(52)
  ) u_cand_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reserve   (keep),
    .push      (hash_valid),
    .push_entry({hash_fields, hash}),
    .pop       (cand_pop),
    .room      (queue_room),
    .count     (queue_count),
    .out_valid (cand_valid),
    .out_entry ({cand_force, cand_source, cand_slot, cand_reason, cand_hash})
  );

  // Registers
  dmc_capture_regs u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .inhibit       (inhibit),
    .force_enable  (force_enable),
    .line_enable   (line_enable),
    .line_reason   (line_reason),
    .line_ratio    (line_ratio),
    .line_restart  (line_restart),
    .ring_occupancy(ring_occupancy),
    .queue_count   (queue_count),
    .lost          (lost),
    .inhibited     (inhibited),
    .accepted      (accepted),
    .downscaled    (downscaled)
  );

endmodule
