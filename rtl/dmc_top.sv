// Top level of the drop-event mirror capture unit: four capture partitions, the suppression lookup,
// rate limiting, mirror framing and output stage, the register slave and the thermal sensor
module dmc_top (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,

  // pipe 0
  input  logic         drop0_ing_valid,
  input  logic [447:0] drop0_ing_data,
  input  logic         drop0_adm_valid,
  input  logic [447:0] drop0_adm_data,
  input  logic         drop0_egr_valid,
  input  logic [447:0] drop0_egr_data,

  // pipe 1
  input  logic         drop1_ing_valid,
  input  logic [447:0] drop1_ing_data,
  input  logic         drop1_adm_valid,
  input  logic [447:0] drop1_adm_data,
  input  logic         drop1_egr_valid,
  input  logic [447:0] drop1_egr_data,

  // pipe 2
  input  logic         drop2_ing_valid,
  input  logic [447:0] drop2_ing_data,
  input  logic         drop2_adm_valid,
  input  logic [447:0] drop2_adm_data,
  input  logic         drop2_egr_valid,
  input  logic [447:0] drop2_egr_data,

  // pipe 3
  input  logic         drop3_ing_valid,
  input  logic [447:0] drop3_ing_data,
  input  logic         drop3_adm_valid,
  input  logic [447:0] drop3_adm_data,
  input  logic         drop3_egr_valid,
  input  logic [447:0] drop3_egr_data,

  // mirror stream
  output logic         mirror_tvalid,
  output logic         mirror_tlast,
  output logic [255:0] mirror_tdata,
  input  logic         mirror_tready,

  // register slave
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [15:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  output logic         thermal_alarm,
  output logic         ctrl_clken
);

  // Clocks and resets
  logic clk;
  logic core_reset_n;
  logic ctrl_reset_n;
  logic ctrl_clk;
  logic sensor_clk;

  dmc_clock_mux u_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk)
  );

  dmc_clock_reset u_clock_reset (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .core_reset_n (core_reset_n),
    .ctrl_reset_n (ctrl_reset_n),
    .ctrl_clk     (ctrl_clk),
    .ctrl_clken   (ctrl_clken),
    .sensor_clk   (sensor_clk)
  );

  // Partition signals
  logic [3:0]         cand_push;
  logic [3:0]         cand_pop;
  logic [3:0]         cand_valid;
  logic [3:0][31:0]   cand_hash;
  logic [3:0][8:0]    cand_reason;
  logic [3:0][7:0]    cand_slot;
  logic [3:0][1:0]    cand_source;
  logic [3:0]         cand_force;
  logic [3:0]         verdict_valid;
  logic               verdict_mirror;
  logic [7:0]         verdict_slot;
  logic [3:0]         return_valid;
  logic [3:0][7:0]    return_slot;
  logic [3:0][319:0]  return_data;
  logic [3:0]         partition_cfg_valid;
  logic [3:0][31:0]   partition_cfg_rdata;

  // Register bus
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [31:0] table_cfg_rdata;
  logic [31:0] limiter_cfg_rdata;
  logic [31:0] framer_cfg_rdata;

  // Partition windows at 0x1000 + 0x400 * pipe
  for (genvar p = 0; p < 4; p++) begin : g_window
    assign partition_cfg_valid[p] = cfg_valid && cfg_addr[15:12] == 4'h1 && cfg_addr[11:10] == p;
  end

  assign cfg_rdata = table_cfg_rdata | limiter_cfg_rdata | framer_cfg_rdata | partition_cfg_rdata[0] |
                     partition_cfg_rdata[1] | partition_cfg_rdata[2] | partition_cfg_rdata[3];

  // Capture partitions
  dmc_capture u_capture0 (
    .core_clk       (clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .ing_valid      (drop0_ing_valid),
    .ing_data       (drop0_ing_data),
    .adm_valid      (drop0_adm_valid),
    .adm_data       (drop0_adm_data),
    .egr_valid      (drop0_egr_valid),
    .egr_data       (drop0_egr_data),
    .cand_push      (cand_push[0]),
    .cand_pop       (cand_pop[0]),
    .cand_valid     (cand_valid[0]),
    .cand_hash      (cand_hash[0]),
    .cand_reason    (cand_reason[0]),
    .cand_slot      (cand_slot[0]),
    .cand_source    (cand_source[0]),
    .cand_force     (cand_force[0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_mirror (verdict_mirror),
    .verdict_slot   (verdict_slot),
    .return_valid   (return_valid[0]),
    .return_slot    (return_slot[0]),
    .return_data    (return_data[0]),
    .cfg_valid      (partition_cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[9:0]),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (partition_cfg_rdata[0])
  );

  dmc_capture u_capture1 (
    .core_clk       (clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .ing_valid      (drop1_ing_valid),
    .ing_data       (drop1_ing_data),
    .adm_valid      (drop1_adm_valid),
    .adm_data       (drop1_adm_data),
    .egr_valid      (drop1_egr_valid),
    .egr_data       (drop1_egr_data),
    .cand_push      (cand_push[1]),
    .cand_pop       (cand_pop[1]),
    .cand_valid     (cand_valid[1]),
    .cand_hash      (cand_hash[1]),
    .cand_reason    (cand_reason[1]),
    .cand_slot      (cand_slot[1]),
    .cand_source    (cand_source[1]),
    .cand_force     (cand_force[1]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_mirror (verdict_mirror),
    .verdict_slot   (verdict_slot),
    .return_valid   (return_valid[1]),
    .return_slot    (return_slot[1]),
    .return_data    (return_data[1]),
    .cfg_valid      (partition_cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[9:0]),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (partition_cfg_rdata[1])
  );

  dmc_capture u_capture2 (
    .core_clk       (clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .ing_valid      (drop2_ing_valid),
    .ing_data       (drop2_ing_data),
    .adm_valid      (drop2_adm_valid),
    .adm_data       (drop2_adm_data),
    .egr_valid      (drop2_egr_valid),
    .egr_data       (drop2_egr_data),
    .cand_push      (cand_push[2]),
    .cand_pop       (cand_pop[2]),
    .cand_valid     (cand_valid[2]),
    .cand_hash      (cand_hash[2]),
    .cand_reason    (cand_reason[2]),
    .cand_slot      (cand_slot[2]),
    .cand_source    (cand_source[2]),
    .cand_force     (cand_force[2]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_mirror (verdict_mirror),
    .verdict_slot   (verdict_slot),
    .return_valid   (return_valid[2]),
    .return_slot    (return_slot[2]),
    .return_data    (return_data[2]),
    .cfg_valid      (partition_cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[9:0]),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (partition_cfg_rdata[2])
  );

  dmc_capture u_capture3 (
    .core_clk       (clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .ing_valid      (drop3_ing_valid),
    .ing_data       (drop3_ing_data),
    .adm_valid      (drop3_adm_valid),
    .adm_data       (drop3_adm_data),
    .egr_valid      (drop3_egr_valid),
    .egr_data       (drop3_egr_data),
    .cand_push      (cand_push[3]),
    .cand_pop       (cand_pop[3]),
    .cand_valid     (cand_valid[3]),
    .cand_hash      (cand_hash[3]),
    .cand_reason    (cand_reason[3]),
    .cand_slot      (cand_slot[3]),
    .cand_source    (cand_source[3]),
    .cand_force     (cand_force[3]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_mirror (verdict_mirror),
    .verdict_slot   (verdict_slot),
    .return_valid   (return_valid[3]),
    .return_slot    (return_slot[3]),
    .return_data    (return_data[3]),
    .cfg_valid      (partition_cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[9:0]),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (partition_cfg_rdata[3])
  );

  // Candidate pops
  logic clear_done;

  dmc_candidate_arbiter u_cand_arbiter (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .clear_done (clear_done),
    .cand_push  (cand_push),
    .cand_pop   (cand_pop)
  );

  // Popped candidate, from the one partition that presents it
  logic        lookup_valid;
  logic [1:0]  lookup_pipe;
  logic [31:0] lookup_hash;
  logic [8:0]  lookup_reason;
  logic [7:0]  lookup_slot;
  logic [1:0]  lookup_source;
  logic        lookup_force;

  assign lookup_valid = |cand_valid;
  assign lookup_pipe = {cand_valid[3] || cand_valid[2], cand_valid[3] || cand_valid[1]};

  always_comb begin
    lookup_hash = '0;
    lookup_reason = '0;
    lookup_slot = '0;
    lookup_source = '0;
    lookup_force = 1'b0;
    for (int p = 0; p < 4; p++) begin
      lookup_hash = lookup_hash | (cand_hash[p] & {32{cand_valid[p]}});
      lookup_reason = lookup_reason | (cand_reason[p] & {9{cand_valid[p]}});
      lookup_slot = lookup_slot | (cand_slot[p] & {8{cand_valid[p]}});
      lookup_source = lookup_source | (cand_source[p] & {2{cand_valid[p]}});
      lookup_force = lookup_force | (cand_force[p] && cand_valid[p]);
    end
  end

  // Suppression table and verdict pipeline
  logic [3:0]  token_bucket;
  logic        token_ahead;
  logic        token_ok;
  logic        consume_valid;
  logic [3:0]  consume_bucket;
  logic        room_ahead;
  logic        room_ok;
  logic        grant_commit;
  logic        grant_valid;
  logic [1:0]  grant_pipe;
  logic [1:0]  grant_source;
  logic        grant_force;
  logic [8:0]  grant_reason;
  logic [31:0] grant_hash;

  // The shim takes the slot from the returned event, so the grant's copy is left open
  dmc_suppress_table u_table (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_pipe    (lookup_pipe),
    .lookup_hash    (lookup_hash),
    .lookup_reason  (lookup_reason),
    .lookup_slot    (lookup_slot),
    .lookup_source  (lookup_source),
    .lookup_force   (lookup_force),
    .clear_done     (clear_done),
    .token_bucket   (token_bucket),
    .token_ahead    (token_ahead),
    .token_ok       (token_ok),
    .consume_valid  (consume_valid),
    .consume_bucket (consume_bucket),
    .room_ahead     (room_ahead),
    .room_ok        (room_ok),
    .grant_commit   (grant_commit),
    .verdict_valid  (verdict_valid),
    .verdict_mirror (verdict_mirror),
    .verdict_slot   (verdict_slot),
    .grant_valid    (grant_valid),
    .grant_pipe     (grant_pipe),
    .grant_source   (grant_source),
    .grant_force    (grant_force),
    .grant_reason   (grant_reason),
    .grant_hash     (grant_hash),
    /* verilator lint_off PINCONNECTEMPTY */
    .grant_slot     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (table_cfg_rdata)
  );

  // Token buckets
  dmc_rate_limiter u_rate_limiter (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .token_bucket   (token_bucket),
    .token_ahead    (token_ahead),
    .token_ok       (token_ok),
    .consume_valid  (consume_valid),
    .consume_bucket (consume_bucket),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[15:2]),
    .cfg_wdata      (cfg_wdata[15:0]),
    .cfg_rdata      (limiter_cfg_rdata)
  );

  // Framing and output stage
  logic         beat_valid;
  logic [255:0] beat_data;

  dmc_mirror_framer u_framer (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_pipe   (grant_pipe),
    .grant_source (grant_source),
    .grant_force  (grant_force),
    .grant_reason (grant_reason),
    .grant_hash   (grant_hash),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .return_data  (return_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr[15:2]),
    .cfg_rdata    (framer_cfg_rdata)
  );

  dmc_mirror_fifo u_fifo (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .room_ahead    (room_ahead),
    .room_ok       (room_ok),
    .grant_commit  (grant_commit),
    .mirror_tvalid (mirror_tvalid),
    .mirror_tlast  (mirror_tlast),
    .mirror_tdata  (mirror_tdata),
    .mirror_tready (mirror_tready)
  );

  // Register slave
  logic        sensor_write;
  logic        sensor_read;
  logic [7:0]  sensor_addr;
  logic [31:0] sensor_wdata;
  logic [31:0] sensor_rdata;

  dmc_csr u_csr (
    .core_clk     (clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_reset_n),
    .ctrl_rst_n   (ctrl_reset_n),
    .scan_en      (scan_en),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .sensor_write (sensor_write),
    .sensor_read  (sensor_read),
    .sensor_addr  (sensor_addr),
    .sensor_wdata (sensor_wdata),
    .sensor_rdata (sensor_rdata)
  );

  // Thermal sensor and its controller
  logic       sensor_start;
  logic [9:0] temp_code;
  logic [9:0] volt_code;
  logic       code_valid;

  dmc_sensor_ctrl u_sensor_ctrl (
    .clk           (ctrl_clk),
    .rst_n         (ctrl_reset_n),
    .sensor_write  (sensor_write),
    .sensor_read   (sensor_read),
    .sensor_addr   (sensor_addr),
    .sensor_wdata  (sensor_wdata),
    .sensor_rdata  (sensor_rdata),
    .sensor_start  (sensor_start),
    .temp_code     (temp_code),
    .volt_code     (volt_code),
    .code_valid    (code_valid),
    .thermal_alarm (thermal_alarm)
  );

  thermal_sensor u_sensor (
    .clk        (sensor_clk),
    .start      (sensor_start),
    .temp_code  (temp_code),
    .volt_code  (volt_code),
    .code_valid (code_valid)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
