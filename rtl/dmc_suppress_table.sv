// Suppression table of four ways, one per bank, with the lookup and verdict pipeline.
// A candidate reads its set in all four banks in cycle 0, and in cycle 1 the read data go through the tag compare and
// victim choice straight back to the bank pins, so that the refresh or new entry is written before the next lookup
// reads in cycle 2. The verdict follows from the registered hit and the token and room checks of cycle 0, and reaches
// the partition in cycle 4. Each bank has its own sweep, which uses the cycles that the lookups leave to it.
module dmc_suppress_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_pipe,
  input  logic [31:0] lookup_hash,
  input  logic [8:0]  lookup_reason,
  input  logic [7:0]  lookup_slot,
  input  logic [1:0]  lookup_source,
  input  logic        lookup_force,
  output logic        clear_done,

  output logic [3:0]  token_bucket,
  output logic        token_ahead,
  input  logic        token_ok,
  output logic        consume_valid,
  output logic [3:0]  consume_bucket,
  output logic        room_ahead,
  input  logic        room_ok,
  output logic        grant_commit,

  output logic [3:0]  verdict_valid,
  output logic        verdict_mirror,
  output logic [7:0]  verdict_slot,
  output logic        grant_valid,
  output logic [1:0]  grant_pipe,
  output logic [1:0]  grant_source,
  output logic        grant_force,
  output logic [8:0]  grant_reason,
  output logic [31:0] grant_hash,
  output logic [7:0]  grant_slot,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  logic             cycle0_valid;
  logic             cycle1_valid;
  logic             cycle2_valid;
  logic             cycle3_valid;

  logic             request_clk;
  logic [1:0]       request_pipe;
  logic [31:0]      request_hash;
  logic [8:0]       request_reason;
  logic [7:0]       request_slot;
  logic [1:0]       request_source;
  logic             request_force;
  logic             token_available;
  logic             room_available;

  logic [10:0]      lookup_set;
  logic [38:0]      new_entry;
  logic [7:0]       lifetime;
  logic [3:0][38:0] read_data;
  logic [3:0]       lookup_write;
  logic             hit;
  logic             inserted;
  logic [1:0]       tie_origin;

  logic [3:0][10:0] idle_address;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][10:0] bank_address;
  logic [3:0][38:0] bank_data;
  logic [3:0]       sweep_request;
  logic [3:0]       sweep_write;
  logic [3:0][10:0] sweep_address;
  logic [3:0][38:0] sweep_data;
  logic [3:0]       clear_last;

  logic             pending_clk;
  logic             lookup_hit;
  logic [1:0]       pending_pipe;
  logic [31:0]      pending_hash;
  logic [8:0]       pending_reason;
  logic [7:0]       pending_slot;
  logic [1:0]       pending_source;
  logic             pending_force;

  logic             suppress;
  logic             mirror;
  logic             verdict_suppressed;
  logic             verdict_rate_limited;
  logic             verdict_busy;
  logic             verdict_mirrored;
  logic             grant_clk;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle0_valid <= 1'b0;
      cycle1_valid <= 1'b0;
      cycle2_valid <= 1'b0;
      cycle3_valid <= 1'b0;
    end else begin
      cycle0_valid <= lookup_valid && clear_done;
      cycle1_valid <= cycle0_valid;
      cycle2_valid <= cycle1_valid;
      cycle3_valid <= cycle2_valid;
    end
  end

  // Input register (cycle 0)
  // Lookups are at least two cycles apart, so the request and pending registers each hold one
  // lookup for two cycles and serve cycles 0 and 1, and cycles 2 and 3.
  dmc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_pipe   <= lookup_pipe;
    request_hash   <= lookup_hash;
    request_reason <= lookup_reason;
    request_slot   <= lookup_slot;
    request_source <= lookup_source;
    request_force  <= lookup_force;
  end

  // Lookups at least two cycles apart
  // Checked only after a reset of at least eight cycles. Registers power up at random values, and the
  // reset registers can give a short low pulse at power-up that clears only part of the logic.
`ifndef SYNTHESIS
  logic       checks_on = 1'b0;
  logic [3:0] reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles >= 4'd8) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on && cycle0_valid) begin
      assert (!lookup_valid);
    end
  end
`endif

  // Token and room checks (cycle 0)
  assign token_bucket = request_reason[8:5];
  assign room_ahead   = cycle2_valid && mirror;
  assign token_ahead  = room_ahead && pending_reason[8:5] == request_reason[8:5];

  always_ff @(posedge clk) begin
    if (cycle0_valid) begin
      token_available <= token_ok;
      room_available  <= room_ok;
    end
  end

  // Compare and write-back (cycle 1)
  assign lookup_set = request_hash[10:0];
  assign new_entry  = {1'b1, 8'd0, request_reason, request_hash[31:11]};

  dmc_table_way_select u_way_select (
    .read_data      (read_data),
    .tag            (request_hash[31:11]),
    .reason         (request_reason),
    .lifetime       (lifetime),
    .tie_origin     (tie_origin),
    .lookup         (cycle1_valid),
    .insert_allowed (token_available && room_available),
    .hit            (hit),
    .write_enable   (lookup_write)
  );

  // Tie order origin
  // It moves on with every new entry, so that inserts into sets whose ways tie spread over all four banks
  // rather than piling onto bank 0 and starving its sweep.
  assign inserted = cycle1_valid && token_available && room_available && !hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_origin <= 2'd0;
    end else if (inserted) begin
      tie_origin <= tie_origin + 2'd1;
    end
  end

  // Bank ports
  // The lookup reads every bank in cycle 0 and writes at most one in cycle 1, and the sweep gets all other accesses.
  // Only lookup_write comes from the read data, so the other terms are prepared from registers and the late select
  // enters last. A refresh writes the same word as a new entry, which keeps the write data off the read data.
  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    assign idle_address[bank] = cycle0_valid ? lookup_set : sweep_address[bank];
    assign bank_enable[bank]  = lookup_write[bank] || cycle0_valid || sweep_request[bank];
    assign bank_write[bank]   = lookup_write[bank] || (!cycle0_valid && sweep_write[bank]);
    assign bank_address[bank] = lookup_write[bank] ? lookup_set : idle_address[bank];
    assign bank_data[bank]    = lookup_write[bank] ? new_entry : sweep_data[bank];
  end

  dmc_sram_2048x39 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_data[0]),
    .read_data    (read_data[0])
  );

  dmc_sram_2048x39 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_data[1]),
    .read_data    (read_data[1])
  );

  dmc_sram_2048x39 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_data[2]),
    .read_data    (read_data[2])
  );

  dmc_sram_2048x39 u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_data[3]),
    .read_data    (read_data[3])
  );

  // Sweep and clear
  for (genvar bank = 0; bank < 4; bank++) begin : g_sweep
    dmc_table_sweep u_sweep (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear_done   (clear_done),
      .lifetime     (lifetime),
      .bank_free    (!cycle0_valid && !lookup_write[bank]),
      .lookup_write (lookup_write[bank]),
      .lookup_set   (lookup_set),
      .read_data    (read_data[bank]),
      .request      (sweep_request[bank]),
      .write        (sweep_write[bank]),
      .address      (sweep_address[bank]),
      .write_data   (sweep_data[bank]),
      .clear_last   (clear_last[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (&clear_last) begin
      clear_done <= 1'b1;
    end
  end

  // Hit register (cycle 2)
  always_ff @(posedge clk) begin
    if (cycle1_valid) begin
      lookup_hit <= hit;
    end
  end

  dmc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (cycle1_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_pipe   <= request_pipe;
    pending_hash   <= request_hash;
    pending_reason <= request_reason;
    pending_slot   <= request_slot;
    pending_source <= request_source;
    pending_force  <= request_force;
  end

  // Verdict (cycle 2)
  assign suppress = lookup_hit && !pending_force;
  assign mirror   = !suppress && token_available && room_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_suppressed   <= 1'b0;
      verdict_rate_limited <= 1'b0;
      verdict_busy         <= 1'b0;
      verdict_mirrored     <= 1'b0;
    end else begin
      verdict_suppressed   <= cycle2_valid && suppress;
      verdict_rate_limited <= cycle2_valid && !suppress && !token_available;
      verdict_busy         <= cycle2_valid && !suppress && token_available && !room_available;
      verdict_mirrored     <= cycle2_valid && mirror;
    end
  end

  // Token consume and room commit (cycle 3)
  assign consume_valid  = verdict_mirrored;
  assign consume_bucket = pending_reason[8:5];
  assign grant_commit   = verdict_mirrored;

  // Verdict and grant registers (cycle 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid  <= '0;
      verdict_mirror <= 1'b0;
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        verdict_valid[pipe] <= cycle3_valid && pending_pipe == 2'(pipe);
      end
      verdict_mirror <= verdict_mirrored;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle3_valid) begin
      verdict_slot <= pending_slot;
    end
  end

  assign grant_valid = verdict_mirror;
  assign grant_slot  = verdict_slot;

  dmc_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (verdict_mirrored),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_pipe   <= pending_pipe;
    grant_source <= pending_source;
    grant_force  <= pending_force;
    grant_reason <= pending_reason;
    grant_hash   <= pending_hash;
  end

  // Configuration and counters
  dmc_table_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .clear_done   (clear_done),
    .lookup_done  (cycle3_valid),
    .suppressed   (verdict_suppressed),
    .rate_limited (verdict_rate_limited),
    .busy         (verdict_busy),
    .mirrored     (verdict_mirrored),
    .lifetime     (lifetime)
  );

endmodule
