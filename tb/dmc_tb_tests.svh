// Test sequences of the top-level testbench, included into dmc_tb

  localparam int WORKLOAD_RATE = 170;
  localparam int WORKLOAD_WARMUP = 600;
  localparam int WORKLOAD_WINDOW = 16000;

  // Reasons by bucket: reason[8:5] selects the bucket
  localparam logic [8:0] REASON_DOWNSCALED = 9'h043;
  localparam logic [8:0] REASON_DISABLED_LINE = 9'h064;
  localparam logic [8:0] REASON_RATIO_ONE = 9'h085;
  localparam logic [8:0] REASON_RATIO_ZERO = 9'h0A6;
  localparam logic [8:0] REASON_RATIO_FOUR = 9'h0C7;
  localparam int BUCKET_FROZEN = 9;
  localparam int BUCKET_EMPTY = 12;

  function automatic logic [8:0] reason_in_bucket(int bucket, int low);
    return {4'(bucket), 5'(low)};
  endfunction

  // Reasons of the single-event phase; a function rather than an array literal, which loses its values in a task here
  function automatic logic [8:0] single_event_reason(int index);
    case (index)
      0: return REASON_DOWNSCALED;
      1: return REASON_DISABLED_LINE;
      2: return REASON_RATIO_ONE;
      3: return REASON_RATIO_ZERO;
      4: return REASON_RATIO_FOUR;
      5: return reason_in_bucket(BUCKET_FROZEN, 1);
      6: return reason_in_bucket(BUCKET_FROZEN, 30);
      7: return reason_in_bucket(BUCKET_EMPTY, 5);
      default: return 9'h001;
    endcase
  endfunction

  // Counters that the functions run has moved, for the load test
  function automatic logic [15:0] moved_counter(int index);
    case (index)
      0: return ADDR_LOOKUPS;
      1: return ADDR_SUPPRESSED;
      2: return ADDR_RATE_LIMITED;
      3: return ADDR_BUSY;
      4: return ADDR_MIRRORED;
      5: return source_counter_address(0, OFFSET_INHIBITED, 2);
      6: return source_counter_address(1, OFFSET_LOSS, 1);
      7: return source_counter_address(2, OFFSET_ACCEPTED, 0);
      8: return partition_address(2, OFFSET_DOWNSCALED);
      default: return source_counter_address(3, OFFSET_ACCEPTED, 1);
    endcase
  endfunction

  bit         sensor_enabled = 0;
  bit         alarm_expected = 0;
  logic [9:0] alarm_high = 10'h3FF;
  logic [9:0] alarm_low = 10'h000;

  function automatic certainty_e model_holds(logic [31:0] flow, logic [8:0] reason);
    int way;
    return model.table_model.probe(flow_hash(flow_key_of(flow), reason), reason, cycle + 12, way);
  endfunction

  function automatic bit was_mirrored(logic [31:0] id);
    foreach (received[index]) begin
      if (received[index].id == id) return 1;
    end
    return 0;
  endfunction

  task automatic wait_for_packet(logic [31:0] id, int limit, string what);
    int waited;
    waited = 0;
    while (!was_mirrored(id)) begin
      step();
      waited++;
      if (waited > limit) fail($sformatf("%s: event %h was not mirrored", what, id));
    end
  endtask

  // Unit reset, control reset or both, with a read, a write and a drop event in the first cycle after
  task automatic reset_with_access(reset_kind_e kind);
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] lifetime_value;
    logic [8:0] reason;
    int pipe;
    int source;
    lifetime_value = 32'(random_range(17, 255));
    pipe = random_range(0, PIPES - 1);
    source = random_range(0, SOURCES - 1);
    reason = generated_reason();
    pulse_reset(kind);
    send_event(pipe, source, fresh_flow(reason), reason, id);
    fork
      csr_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after reset");
      csr_write(ADDR_LIFETIME, lifetime_value);
    join
    if (aw_cycle < ar_cycle) fail("the slave served a write before the read after a reset");
    model.table_model.write_lifetime(int'(lifetime_value));
    csr_read(ADDR_LIFETIME, data);
    if (data != lifetime_value) fail($sformatf("LIFETIME written in the first cycle after reset reads %h", data));
  endtask

  // Under full load every queue and holding register stays full, so round-robin gives each pipe a quarter of the
  // lookups and each source a third of its pipe's takes; a few percent cover the filling and draining
  task automatic check_round_robin(snapshot_t start);
    counter_set_t now;
    longint pipe_accepted [PIPES];
    longint total;
    read_counters(now);
    total = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_accepted[pipe] = 0;
      for (int source = 0; source < SOURCES; source++) begin
        pipe_accepted[pipe] += longint'(now.accepted[lane_of(pipe, source)] - start.counters.accepted[lane_of(pipe, source)]);
      end
      total += pipe_accepted[pipe];
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_accepted[pipe] * 100 < total * 24 || pipe_accepted[pipe] * 100 > total * 26) begin
        fail($sformatf("pipe %0d had %0d of %0d lookups under full load", pipe, pipe_accepted[pipe], total));
      end
      for (int source = 0; source < SOURCES; source++) begin
        longint taken;
        taken = longint'(now.accepted[lane_of(pipe, source)] - start.counters.accepted[lane_of(pipe, source)]);
        if (taken * 100 < pipe_accepted[pipe] * 31 || taken * 100 > pipe_accepted[pipe] * 36) begin
          fail($sformatf("pipe %0d source %0d had %0d of the pipe's %0d takes under full load", pipe, source, taken, pipe_accepted[pipe]));
        end
      end
    end
  endtask

  // Workload: every pipe and source at full pressure, every event a fresh flow, buckets unlimited

  task automatic run_workload();
    snapshot_t start;
    logic [31:0] first_lookups;
    logic [31:0] last_lookups;
    longint first_cycle;
    longint first_beats;
    longint window;
    real lookups_per_kcycle;
    real beats_per_cycle;
    cycle_limit = 60000;
    power_on_reset();
    take_snapshot(start);
    ready_mode = READY_ALWAYS;
    start_generators(WORKLOAD_RATE);
    step(WORKLOAD_WARMUP);
    csr_read(ADDR_LOOKUPS, first_lookups);
    first_cycle = ar_cycle;
    first_beats = beats;
    step(WORKLOAD_WINDOW);
    csr_read(ADDR_LOOKUPS, last_lookups);
    window = ar_cycle - first_cycle;
    lookups_per_kcycle = 1000.0 * real'(last_lookups - first_lookups) / real'(window);
    beats_per_cycle = real'(beats - first_beats) / real'(window);
    $display("workload: %0d lookups and %0d beats in %0d cycles", last_lookups - first_lookups, beats - first_beats, window);
    drain();
    check_conservation(start, EXPECT_ALL_MIRRORED, "workload");
    check_round_robin(start);
    if (lookups_per_kcycle < 495.0) fail($sformatf("the table made %0.1f lookups per 1000 cycles under full load", lookups_per_kcycle));
    if (beats_per_cycle < 0.99) fail($sformatf("the stream carried %0.3f beats per cycle under full load", beats_per_cycle));
    $display("FIGURE lookups_per_kcycle %0.1f", lookups_per_kcycle);
  endtask

  // Unit functions

  task automatic check_register_map();
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(ADDR_ID | 16'h3, ID_VALUE, "ID at an address with bits 1:0 set");
    csr_expect(ADDR_STATUS, 32'h1, "STATUS");
    csr_expect(ADDR_LIFETIME, 32'(LIFETIME_RESET), "LIFETIME");
    csr_expect(ADDR_SENSOR_CONTROL, 32'h0, "SENSOR_CONTROL");
    csr_expect(ADDR_SENSOR_INTERVAL, 32'(SENSOR_INTERVAL_RESET), "SENSOR_INTERVAL");
    csr_expect(ADDR_ALARM_HIGH, 32'(ALARM_HIGH_RESET), "ALARM_HIGH");
    csr_expect(ADDR_ALARM_LOW, 32'(ALARM_LOW_RESET), "ALARM_LOW");
    csr_expect(ADDR_SENSOR_STATUS, 32'h0, "SENSOR_STATUS");
    foreach (model.buckets[bucket]) begin
      if (bucket % 5 == 0) begin
        csr_expect(bucket_period_address(bucket), 32'h0, "BUCKET_PERIOD");
        csr_expect(bucket_burst_address(bucket), 32'h0, "BUCKET_BURST");
        csr_expect(bucket_tokens_address(bucket), 32'h0, "BUCKET_TOKENS");
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      csr_expect(partition_address(pipe, OFFSET_CONTROL), 32'h0, "CONTROL");
      csr_expect(downscale_match_address(pipe, 15 - pipe), 32'h0, "DOWNSCALE_MATCH");
      csr_expect(downscale_ratio_address(pipe, pipe), 32'h0, "DOWNSCALE_RATIO");
    end

    // unmapped addresses read zero and ignore writes
    csr_expect(16'h000C, 32'h0, "unmapped top address");
    csr_expect(16'h0030, 32'h0, "unmapped top address");
    csr_expect(16'h0300, 32'h0, "unmapped top address");
    csr_expect(16'h0FFC, 32'h0, "unmapped top address");
    csr_expect(16'h2000, 32'h0, "address above the partition windows");
    csr_expect(16'hFFFC, 32'h0, "address above the partition windows");
    csr_expect(partition_address(1, 10'h008), 32'h0, "unmapped partition offset");
    csr_expect(partition_address(3, 10'h040), 32'h0, "unmapped partition offset");
    csr_expect(partition_address(0, 10'h3FC), 32'h0, "unmapped partition offset");
    csr_write(16'h000C, 32'hFFFF_FFFF);
    csr_write(partition_address(2, 10'h3FC), 32'hFFFF_FFFF);
    csr_expect(16'h000C, 32'h0, "unmapped top address after a write");
    csr_expect(partition_address(2, 10'h3FC), 32'h0, "unmapped partition offset after a write");

    // partial strobes are refused
    axi_write(ADDR_LIFETIME, 32'h5, 4'b0001, response, completed);
    if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write with strobe 0001 answered %b", response));
    axi_write(partition_address(1, OFFSET_CONTROL), 32'h7, 4'b0000, response, completed);
    if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write with strobe 0000 answered %b", response));
    csr_expect(ADDR_LIFETIME, 32'(LIFETIME_RESET), "LIFETIME after a refused write");
    csr_expect(partition_address(1, OFFSET_CONTROL), 32'h0, "CONTROL after a refused write");

    // a read and a write pending together alternate: after a read the write goes first, after a write the read
    csr_read(ADDR_LIFETIME, data);
    fork
      csr_read(ADDR_LIFETIME, data);
      csr_write(ADDR_LIFETIME, 32'(LIFETIME_RESET));
    join
    if (ar_cycle < aw_cycle) fail("after a read, the slave served a pending read ahead of a pending write");
    csr_write(ADDR_LIFETIME, 32'(LIFETIME_RESET));
    fork
      csr_read(ADDR_ID, data);
      csr_write(ADDR_LIFETIME, 32'(LIFETIME_RESET));
    join
    if (aw_cycle < ar_cycle) fail("after a write, the slave served a pending write ahead of a pending read");

    // read-only registers keep their value
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_STATUS, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_expect(ADDR_STATUS, 32'h1, "STATUS after a write");

    // field widths
    csr_write(ADDR_LIFETIME, 32'hFFFF_FF20);
    csr_expect(ADDR_LIFETIME, 32'h20, "LIFETIME field");
    csr_write(ADDR_LIFETIME, 32'(LIFETIME_RESET));
    csr_write(bucket_period_address(3), 32'h1234_5678);
    csr_write(bucket_burst_address(3), 32'hFFFF_FFAB);
    csr_expect(bucket_period_address(3), 32'h5678, "BUCKET_PERIOD field");
    csr_expect(bucket_burst_address(3), 32'hAB, "BUCKET_BURST field");
    csr_write(bucket_period_address(3), 32'h0);
    csr_write(bucket_burst_address(3), 32'h0);
    csr_expect(bucket_tokens_address(3), 32'h0, "BUCKET_TOKENS after BURST 0");
    csr_write(partition_address(2, OFFSET_CONTROL), 32'hFFFF_FFFF);
    csr_expect(partition_address(2, OFFSET_CONTROL), 32'h77, "CONTROL fields");
    csr_write(partition_address(2, OFFSET_CONTROL), 32'h0);
    csr_write(downscale_match_address(3, 5), 32'hFFFF_FFFF);
    csr_write(downscale_ratio_address(3, 5), 32'hFFFF_FFFF);
    csr_expect(downscale_match_address(3, 5), 32'h8000_01FF, "DOWNSCALE_MATCH fields");
    csr_expect(downscale_ratio_address(3, 5), 32'h0000_FFFF, "DOWNSCALE_RATIO field");
    csr_write(downscale_match_address(3, 5), 32'h0);
    csr_write(downscale_ratio_address(3, 5), 32'h0);
    csr_write(ADDR_ALARM_HIGH, 32'hFFFF_F155);
    csr_write(ADDR_SENSOR_INTERVAL, 32'hFFFF_1234);
    csr_expect(ADDR_ALARM_HIGH, 32'h155, "ALARM_HIGH field");
    csr_expect(ADDR_SENSOR_INTERVAL, 32'h1234, "SENSOR_INTERVAL field");
    csr_write(ADDR_ALARM_HIGH, 32'(ALARM_HIGH_RESET));
    csr_write(ADDR_SENSOR_INTERVAL, 32'(SENSOR_INTERVAL_RESET));
  endtask

  // Many single events over inhibit, force, downscale lines, frozen buckets and repeated flows
  task automatic random_single_events(int count);
    outcome_e outcome;
    write_control(0, 32'h0000_0004);
    write_control(1, 32'h0000_0020);
    write_control(2, 32'h0000_0040);
    write_downscale(2, 3, 1, REASON_DOWNSCALED, 16'd3);
    write_downscale(2, 7, 1, REASON_DOWNSCALED, 16'd2);
    write_downscale(2, 0, 0, REASON_DISABLED_LINE, 16'd2);
    write_downscale(3, 15, 1, REASON_RATIO_ONE, 16'd1);
    write_downscale(3, 14, 1, REASON_RATIO_ZERO, 16'd0);
    write_downscale(3, 2, 1, REASON_RATIO_FOUR, 16'd4);
    write_downscale(0, 9, 1, REASON_RATIO_FOUR, 16'd2);
    for (int pipe = 0; pipe < PIPES; pipe++) csr_expect(partition_address(pipe, OFFSET_CONTROL), model.partitions[pipe].control(), "CONTROL");
    freeze_bucket(BUCKET_FROZEN, 3);
    write_burst(BUCKET_EMPTY, 4);
    write_period(BUCKET_EMPTY, 16'hFFFF);

    // line 3 keeps one event in three, ahead of line 7; forced events pass and leave its count alone
    for (int n = 0; n < 7; n++) begin
      expect_event(2, 0, DIRECTED_FLOWS + 32'h80 + 32'(n), REASON_DOWNSCALED, (n % 3 == 0) ? VERDICT_MIRRORED : OUTCOME_DOWNSCALED,
                   "a downscaled reason");
    end
    expect_event(2, 2, DIRECTED_FLOWS + 32'h87, REASON_DOWNSCALED, VERDICT_MIRRORED, "a forced event of a downscaled reason");
    expect_event(2, 1, DIRECTED_FLOWS + 32'h88, REASON_DOWNSCALED, OUTCOME_DOWNSCALED, "a downscaled reason after a forced event");
    expect_event(2, 1, DIRECTED_FLOWS + 32'h89, REASON_DOWNSCALED, OUTCOME_DOWNSCALED, "a downscaled reason after a forced event");
    expect_event(2, 1, DIRECTED_FLOWS + 32'h8A, REASON_DOWNSCALED, VERDICT_MIRRORED, "a downscaled reason after a forced event");
    expect_event(2, 0, DIRECTED_FLOWS + 32'h8B, REASON_DISABLED_LINE, VERDICT_MIRRORED, "the reason of a disabled line");
    expect_event(2, 0, DIRECTED_FLOWS + 32'h8C, REASON_DISABLED_LINE, VERDICT_MIRRORED, "the reason of a disabled line");
    for (int n = 0; n < 2; n++) begin
      expect_event(3, 1, DIRECTED_FLOWS + 32'h90 + 32'(n), REASON_RATIO_ONE, VERDICT_MIRRORED, "a line with ratio 1");
      expect_event(3, 1, DIRECTED_FLOWS + 32'h92 + 32'(n), REASON_RATIO_ZERO, VERDICT_MIRRORED, "a line with ratio 0");
    end
    expect_event(0, 2, DIRECTED_FLOWS + 32'h94, 9'h001, OUTCOME_INHIBITED, "an inhibited source");
    expect_event(0, 1, DIRECTED_FLOWS + 32'h94, 9'h001, VERDICT_MIRRORED, "the source beside an inhibited one");
    expect_event(1, 0, DIRECTED_FLOWS + 32'h95, reason_in_bucket(BUCKET_EMPTY, 2), VERDICT_RATE_LIMITED, "an empty bucket");
    expect_event(1, 1, DIRECTED_FLOWS + 32'h96, reason_in_bucket(BUCKET_EMPTY, 2), VERDICT_RATE_LIMITED, "a forced event on an empty bucket");

    for (int n = 0; n < count; n++) begin
      int pipe;
      int source;
      pipe = random_range(0, PIPES - 1);
      source = random_range(0, SOURCES - 1);
      exact_event(pipe, source, DIRECTED_FLOWS + 32'h100 + 32'(random_range(0, 9)), single_event_reason(random_range(0, 8)), EVENT_SPACING, outcome);
    end
    settle_exact();
    check_model_counters("single events");
    csr_expect(bucket_tokens_address(BUCKET_FROZEN), 32'(model.buckets[BUCKET_FROZEN].tokens_low), "BUCKET_TOKENS of the frozen bucket");
    csr_expect(bucket_tokens_address(BUCKET_EMPTY), 32'h0, "BUCKET_TOKENS of the empty bucket");
  endtask

  task automatic suppression_cases();
    logic [31:0] flows [5];
    logic [31:0] forced_flow;
    logic [31:0] old_flow;
    logic [31:0] kept_flow;
    logic [10:0] set;

    // LIFETIME 0 treats every entry as invalid; the sweep may clear entries meanwhile, so those flows are not used again
    write_lifetime(0);
    for (int n = 0; n < 3; n++) expect_event(3, 0, DIRECTED_FLOWS + 32'h200, 9'h001, VERDICT_MIRRORED, "a repeated flow with LIFETIME 0");
    write_lifetime(LIFETIME_RESET);
    expect_event(3, 1, DIRECTED_FLOWS + 32'h201, 9'h001, VERDICT_MIRRORED, "a new flow after LIFETIME 0");
    expect_event(3, 0, DIRECTED_FLOWS + 32'h201, 9'h001, VERDICT_SUPPRESSED, "a flow written after LIFETIME 0");

    // Four ways of one set hold four flows. After two rounds every entry has aged, a hit makes the first flow's
    // way the youngest, and a fifth flow must take the oldest way and leave the first flow alone.
    flows[0] = DIRECTED_FLOWS + 32'h300;
    while (!model.table_model.set_empty(int'(hash_set(flow_hash(flow_key_of(flows[0]), 9'h002))))) flows[0]++;
    set = hash_set(flow_hash(flow_key_of(flows[0]), 9'h002));
    for (int n = 1; n < 5; n++) flows[n] = flow_in_set(set, 9'h002, flows[n - 1]);
    for (int n = 0; n < 4; n++) expect_event(n, 0, flows[n], 9'h002, VERDICT_MIRRORED, "a new flow of a shared set");
    for (int n = 0; n < 4; n++) expect_event(3 - n, 0, flows[n], 9'h002, VERDICT_SUPPRESSED, "a flow held in a shared set");
    step(int'(2 * ROUND_MAX_LOADED));
    expect_event(0, 1, flows[0], 9'h002, VERDICT_SUPPRESSED, "an aged flow of a full set, refreshed");
    expect_event(2, 1, flows[4], 9'h002, VERDICT_MIRRORED, "a fifth flow of a full set");
    expect_event(1, 0, flows[0], 9'h002, VERDICT_SUPPRESSED, "the youngest flow of the set after a fifth came");
    expect_event(3, 0, flows[4], 9'h002, VERDICT_SUPPRESSED, "the fifth flow again");

    // a forced source passes a held flow and still writes the table
    forced_flow = DIRECTED_FLOWS + 32'h400;
    expect_event(1, 1, forced_flow, 9'h0E1, VERDICT_MIRRORED, "a forced new flow");
    expect_event(1, 1, forced_flow, 9'h0E1, VERDICT_MIRRORED, "a forced repeated flow");
    expect_event(1, 0, forced_flow, 9'h0E1, VERDICT_SUPPRESSED, "an unforced event of a flow that a forced one wrote");

    // the same flow key with another reason is another entry
    expect_event(1, 0, forced_flow, 9'h0E2, VERDICT_MIRRORED, "a held flow key with another reason");
    settle_exact();

    // expiry by LIFETIME, while a refreshed flow stays held
    write_lifetime(2);
    old_flow = DIRECTED_FLOWS + 32'h500;
    kept_flow = DIRECTED_FLOWS + 32'h501;
    expect_event(0, 0, old_flow, 9'h003, VERDICT_MIRRORED, "a flow that will expire");
    expect_event(2, 1, kept_flow, 9'h003, VERDICT_MIRRORED, "a flow that will be refreshed");
    while (model_holds(old_flow, 9'h003) != CERTAIN_NO) begin
      step(3000);
      expect_event(2, 1, kept_flow, 9'h003, VERDICT_SUPPRESSED, "a flow refreshed within its lifetime");
    end
    expect_event(3, 0, old_flow, 9'h003, VERDICT_MIRRORED, "a flow after its lifetime");
    expect_event(3, 0, old_flow, 9'h003, VERDICT_SUPPRESSED, "the expired flow, written again");
    write_lifetime(LIFETIME_RESET);
    settle_exact();
  endtask

  task automatic token_cases();
    logic [31:0] before_mirrored;
    logic [31:0] before_limited;
    logic [31:0] after_mirrored;
    logic [31:0] after_limited;
    logic [31:0] id;
    longint period_written;
    longint last_sent;
    longint first_packets;
    longint refills;
    longint mirrored;

    // a single token and two lookups back to back: the second sees the first one's consume
    freeze_bucket(10, 1);
    csr_read(ADDR_MIRRORED, before_mirrored);
    csr_read(ADDR_RATE_LIMITED, before_limited);
    send_event(0, 0, fresh_flow(9'h141), 9'h141, id);
    send_event(1, 0, fresh_flow(9'h142), 9'h142, id);
    step(SETTLE_CYCLES);
    csr_read(ADDR_MIRRORED, after_mirrored);
    csr_read(ADDR_RATE_LIMITED, after_limited);
    if (after_mirrored - before_mirrored != 1 || after_limited - before_limited != 1) begin
      fail($sformatf("two lookups on one token gave %0d mirrored and %0d rate-limited", after_mirrored - before_mirrored,
                     after_limited - before_limited));
    end
    csr_expect(bucket_tokens_address(10), 32'h0, "BUCKET_TOKENS after the token was used");

    // BURST clamps the count
    freeze_bucket(11, 5);
    write_burst(11, 2);
    csr_expect(bucket_tokens_address(11), 32'h2, "BUCKET_TOKENS after BURST was lowered");

    // refill rate: one event every 10 cycles against a token every 60
    write_burst(13, 2);
    write_period(13, 60);
    period_written = cycle;
    first_packets = packets;
    for (int n = 0; n < 150; n++) begin
      logic [8:0] reason;
      reason = reason_in_bucket(13, n);
      send_event(3, 1, fresh_flow(reason), reason, id);
      last_sent = cycle;
      step(10);
    end
    step(SETTLE_CYCLES);
    mirrored = packets - first_packets;
    refills = (last_sent - period_written) / 60;
    if (mirrored < refills - 2 || mirrored > refills + 2) begin
      fail($sformatf("a bucket with a token every 60 cycles passed %0d events in %0d cycles", mirrored, last_sent - period_written));
    end
    write_period(13, 0);
    $display("tokens: %0d of 150 events passed on a bucket refilled %0d times", mirrored, refills);
  endtask

  task automatic loss_case();
    snapshot_t start;
    counter_set_t now;
    logic [31:0] id;
    take_snapshot(start);
    for (int n = 0; n < 160; n++) send_event(1, 1, fresh_flow(9'h010), 9'h010, id);
    for (int n = 0; n < 40; n++) send_event(2, 0, fresh_flow(9'h011), 9'h011, id);
    drain();
    check_conservation(start, EXPECT_ALL_MIRRORED, "loss");
    read_counters(now);
    if (now.loss[lane_of(1, 1)] == start.counters.loss[lane_of(1, 1)]) fail("an event every cycle on one source lost nothing");
  endtask

  task automatic busy_case();
    snapshot_t start;
    counter_set_t now;
    logic [31:0] id;
    take_snapshot(start);
    ready_mode = READY_NEVER;
    for (int n = 0; n < 60; n++) begin
      send_event(n % PIPES, (n / PIPES) % SOURCES, fresh_flow(9'h00C), 9'h00C, id);
      step(3);
    end
    step(100);
    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "busy");
    read_counters(now);
    if (now.busy == start.counters.busy) fail("a full output stage refused nothing");
  endtask

  task automatic counter_clear_cases();
    logic [31:0] data;
    follow_counts_t counts;
    string message;
    for (int index = 0; index < 10; index++) begin
      csr_read(moved_counter(index), data);
      if (data == 0) fail($sformatf("counter %h has not counted before its load test", moved_counter(index)));
      csr_write(moved_counter(index), 32'hDEAD_BEEF);
      csr_expect(moved_counter(index), 32'hDEAD_BEEF, "a counter after a load");
      csr_write(moved_counter(index), 32'h0);
      csr_expect(moved_counter(index), 32'h0, "a counter after its clear");
    end

    // A counter loaded while its source sends at half rate, with the bench setting the events at the load's edge and
    // the edge before. The loads, reads and events are replayed edge by edge through the model's counter.
    write_control(3, 32'h0000_0004);
    lane_counter[lane_of(3, 2)] = source_counter_address(3, OFFSET_INHIBITED, 2);
    lane_rate[lane_of(3, 2)] = 512;
    lane_fixed[lane_of(3, 2)] = 1;
    lane_flow[lane_of(3, 2)] = DIRECTED_FLOWS + 32'h600;
    lane_reason[lane_of(3, 2)] = 9'h001;
    shaped_lane = lane_of(3, 2);
    clear_counter_logs();
    counter_logging = 1;
    step(20);
    for (int n = 0; n < 8; n++) begin
      shaped_events = 2'(n);
      csr_write(source_counter_address(3, OFFSET_INHIBITED, 2), (n % 2 == 0) ? 32'h0 : random_word());
      step(n * 3);
      csr_read(source_counter_address(3, OFFSET_INHIBITED, 2), data);
    end
    lane_rate[lane_of(3, 2)] = 0;
    lane_fixed[lane_of(3, 2)] = 0;
    step(4);
    counter_logging = 0;
    shaped_lane = -1;
    shaped_load_edge = -1;
    lane_counter[lane_of(3, 2)] = '0;
    message = replay_counter(source_counter_address(3, OFFSET_INHIBITED, 2), 1, counts);
    if (message != "") fail($sformatf("INHIBITED_EGR of pipe 3 loaded in mid-traffic: %s", message));
    if (counts.loads_event_at_edge_only == 0 || counts.loads_event_before_only == 0) begin
      fail("bench: no load of INHIBITED_EGR had an event at its own edge alone, or none at the edge before alone");
    end
    write_control(3, 32'h0);
  endtask

  task automatic cycle_counter_cases();
    logic [31:0] first;
    logic [31:0] second;
    longint first_cycle;
    longint since_release;
    csr_read(ADDR_CYCLE_LO, first);
    first_cycle = ar_cycle;
    step(random_range(50, 300));
    csr_read(ADDR_CYCLE_LO, second);
    if (longint'(second - first) != ar_cycle - first_cycle) fail($sformatf("CYCLE_LO advanced %0d in %0d cycles", second - first, ar_cycle - first_cycle));
    // The counter is 0 in the cycle after edge release + 2, and a read takes it after edge AR + 4
    since_release = first_cycle - core_release;
    if (longint'(first) != since_release + 2) fail($sformatf("CYCLE_LO reads %0d with the read %0d edges after the release", first, since_release));
    csr_expect(ADDR_CYCLE_HI, 32'h0, "CYCLE_HI");
    csr_expect(ADDR_SEQUENCE, next_sequence, "SEQUENCE");
  endtask

  // The alarm follows the model's hysteresis, with the thresholds as last written
  task automatic set_temperature(int code, int wait_cycles = 240);
    thermal_sensor_stimulus_pkg::temperature_code = 10'(code);
    step(wait_cycles);
    if (sensor_enabled) alarm_expected = alarm_next(alarm_expected, 10'(code), alarm_high, alarm_low);
  endtask

  task automatic write_thresholds(int high, int low);
    csr_write(ADDR_ALARM_HIGH, 32'(high));
    csr_write(ADDR_ALARM_LOW, 32'(low));
    alarm_high = 10'(high);
    alarm_low = 10'(low);
  endtask

  task automatic expect_alarm(bit wanted, string what);
    if (alarm_expected != wanted) fail($sformatf("bench: the model's alarm is %0d %s", alarm_expected, what));
    if (thermal_alarm != wanted) fail($sformatf("thermal_alarm is %0d %s", thermal_alarm, what));
    csr_expect(ADDR_SENSOR_STATUS, 32'(wanted), $sformatf("SENSOR_STATUS %s", what));
  endtask

  task automatic sensor_cases();
    logic [31:0] codes;
    thermal_sensor_stimulus_pkg::voltage_code = 10'd700;
    set_temperature(300, 10);
    csr_read(ADDR_SENSOR_CODES, codes);
    if (codes[31]) fail("SENSOR_CODES is valid before any conversion");
    expect_alarm(0, "before any conversion");
    write_thresholds(600, 400);
    csr_write(ADDR_SENSOR_INTERVAL, 32'd24);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    sensor_enabled = 1;
    set_temperature(300);
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd700, 6'd0, 10'd300}, "SENSOR_CODES");
    expect_alarm(0, "below the low threshold");
    set_temperature(650);
    expect_alarm(1, "above the high threshold");
    set_temperature(500);
    expect_alarm(1, "between the thresholds after an alarm");
    set_temperature(400);
    expect_alarm(0, "at the low threshold");
    set_temperature(500);
    expect_alarm(0, "between the thresholds after a clear");
    set_temperature(600);
    expect_alarm(1, "at the high threshold");
    thermal_sensor_stimulus_pkg::voltage_code = 10'd655;
    set_temperature(200);
    expect_alarm(0, "far below the low threshold");
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd655, 6'd0, 10'd200}, "SENSOR_CODES after new codes");

    // codes with every bit high once and low once, since the valid flag and a code's top bit were both 1
    // in the codes above
    thermal_sensor_stimulus_pkg::voltage_code = 10'h155;
    set_temperature('h0aa);
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'h155, 6'd0, 10'h0aa}, "SENSOR_CODES with alternate bits");
    thermal_sensor_stimulus_pkg::voltage_code = 10'h2aa;
    set_temperature('h2aa);
    expect_alarm(1, "at the alternate bits' high code");
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'h2aa, 6'd0, 10'h2aa}, "SENSOR_CODES with the other alternate bits");
    thermal_sensor_stimulus_pkg::voltage_code = 10'd655;
    set_temperature(200);
    expect_alarm(0, "back far below the low threshold");
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd655, 6'd0, 10'd200}, "SENSOR_CODES after the alternate bits");

    // thresholds that overlap: a code meeting both sets the alarm
    write_thresholds(300, 500);
    set_temperature(450);
    expect_alarm(1, "with a code meeting both thresholds");

    // disabled, the controller starts no conversion
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    step(100);
    sensor_enabled = 0;
    set_temperature(100);
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd655, 6'd0, 10'd450}, "SENSOR_CODES while disabled");
    expect_alarm(1, "while disabled");

    // read-only and unmapped sensor registers ignore writes
    csr_write(ADDR_SENSOR_CODES, 32'h0);
    csr_write(ADDR_SENSOR_STATUS, 32'h0);
    csr_write(16'h0218, 32'hFFFF_FFFF);
    csr_write(16'h02FC, 32'hFFFF_FFFF);
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd655, 6'd0, 10'd450}, "SENSOR_CODES after a write");
    expect_alarm(1, "after writes to the read-only sensor registers");
    csr_expect(16'h0218, 32'h0, "unmapped sensor address after a write");
    csr_expect(16'h02FC, 32'h0, "unmapped sensor address after a write");
    csr_expect(ADDR_SENSOR_CONTROL, 32'h0, "SENSOR_CONTROL after writes to other sensor addresses");
    csr_expect(ADDR_SENSOR_INTERVAL, 32'd24, "SENSOR_INTERVAL after writes to other sensor addresses");
    csr_expect(ADDR_ALARM_HIGH, 32'd300, "ALARM_HIGH after writes to other sensor addresses");
    csr_expect(ADDR_ALARM_LOW, 32'd500, "ALARM_LOW after writes to other sensor addresses");
  endtask

  // A write to either register of a line restarts its count, so the next event of the line is kept
  task automatic downscale_event(string what);
    logic [31:0] id;
    longint packets_before;
    bit kept;
    kept = model.partitions[1].downscale.keep(9'h0E7, 0);
    packets_before = packets;
    send_event(1, 0, fresh_flow(9'h0E7), 9'h0E7, id);
    step(SETTLE_CYCLES);
    if ((packets != packets_before) != kept) begin
      if (kept) fail($sformatf("%s: event %h was downscaled, the line keeps it", what, id));
      else fail($sformatf("%s: event %h was kept, the line downscales it", what, id));
    end
  endtask

  task automatic downscale_rewrite_cases();
    write_downscale(1, 6, 1, 9'h0E7, 16'd3);
    downscale_event("the first event of a line");
    downscale_event("the second event of a line");
    write_downscale_register(1, 6, 1, 32'd3);
    downscale_event("a line whose ratio was written with its count at 2");
    downscale_event("a restarted line, second event");
    downscale_event("a restarted line, third event");
    downscale_event("a restarted line, fourth event");
    write_downscale_register(1, 6, 0, {1'b1, 22'd0, 9'h0E7});
    downscale_event("a line whose match was written with its count at 1");
    downscale_event("a line restarted by its match, second event");
    write_downscale_register(1, 6, 1, 32'd4);
    downscale_event("a line whose ratio was raised");
    downscale_event("a line whose ratio was raised, second event");
    write_downscale_register(1, 6, 1, 32'd2);
    downscale_event("a line whose ratio was lowered below its count");
    downscale_event("a line whose ratio was lowered, second event");
    downscale_event("a line whose ratio was lowered, third event");
    write_downscale(1, 6, 0, 9'h0E7, 16'd0);
  endtask

  task automatic run_functions();
    logic [31:0] status;
    logic [31:0] id;
    longint done_cycle;
    cycle_limit = 80000;
    exact_mode = 1;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    step(RESET_CYCLES + random_range(0, 7));
    release_reset(RESET_BOTH);

    // events during the table clear wait in the candidate queue
    step(RELEASE_CYCLES + 4);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS during the table clear");
    for (int source = 0; source < SOURCES; source++) begin
      expect_event(2, source, DIRECTED_FLOWS + 32'(source), 9'h011 + 9'(source), VERDICT_MIRRORED, "an event during the table clear");
    end
    csr_read(partition_address(2, OFFSET_STATUS), status);
    if (status[8:0] != 3 || status[21:16] != 3) fail($sformatf("partition STATUS reads %h with three events waiting for the clear", status));
    if (received.size() != 0) fail("an event was mirrored before the table clear finished");
    wait_clear_done(done_cycle);
    if (ar_cycle + 16 < core_release + TABLE_CLEAR_CYCLES) fail($sformatf("the table clear ended after %0d cycles", ar_cycle - core_release));
    if (done_cycle > core_release + TABLE_CLEAR_CYCLES + 80) fail($sformatf("the table clear took %0d cycles", done_cycle - core_release));
    settle_exact();
    csr_read(partition_address(2, OFFSET_STATUS), status);
    if (status != 0) fail($sformatf("partition STATUS reads %h when idle", status));

    check_register_map();
    random_single_events(160);
    suppression_cases();
    check_model_counters("suppression");

    // from here on, counts are checked by conservation rather than by the model
    exact_mode = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) write_control(pipe, 32'h0);
    token_cases();
    loss_case();
    busy_case();
    counter_clear_cases();
    drain();
    cycle_counter_cases();
    sensor_cases();
    downscale_rewrite_cases();
  endtask

  // Resets

  task automatic check_control_defaults(string what);
    csr_expect(ADDR_SENSOR_CONTROL, 32'h0, $sformatf("SENSOR_CONTROL %s", what));
    csr_expect(ADDR_SENSOR_INTERVAL, 32'(SENSOR_INTERVAL_RESET), $sformatf("SENSOR_INTERVAL %s", what));
    csr_expect(ADDR_ALARM_HIGH, 32'(ALARM_HIGH_RESET), $sformatf("ALARM_HIGH %s", what));
    csr_expect(ADDR_ALARM_LOW, 32'(ALARM_LOW_RESET), $sformatf("ALARM_LOW %s", what));
  endtask

  task automatic reset_sweep(reset_kind_e kind, bit write, int transfer_cycles);
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    target = downscale_ratio_address(3, 1);
    csr_read(target, value);
    for (int delay = 0; delay <= transfer_cycles + 1; delay++) begin
      logic [31:0] written;
      written = 32'(random_range(1, 16'hFFFF));
      fork
        begin
          if (write) axi_write(target, written, 4'hF, response, completed);
          else axi_read(target, data, response, completed);
        end
        begin
          step(delay);
          pulse_reset(kind);
        end
      join

      // first cycle after the reset
      fork
        csr_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after reset");
        csr_write(downscale_ratio_address(2, 1), 32'(delay));
      join
      csr_expect(downscale_ratio_address(2, 1), 32'(delay), "a register written in the first cycle after reset");

      if (completed && response != RESPONSE_OKAY) fail($sformatf("a transfer cut by a reset answered %b", response));
      if (!write && completed && data != value) fail($sformatf("a read completed around a reset returned %h, expected %h", data, value));
      csr_read(target, data);
      if (kind != RESET_CTRL) begin
        if (data != 0) fail($sformatf("a register reads %h after the unit reset", data));
        value = 0;
      end else if (write) begin
        if (completed && data != written) fail("a write answered before the control reset was lost");
        if (data != written && data != value) fail($sformatf("a write cut by the control reset left %h", data));
        value = data;
      end else if (data != value) begin
        fail("a read cut by the control reset changed the register");
      end
    end
  endtask

  // The alarm is high when a reset comes, so that the reset is seen to clear it. The alarm rises at a control edge,
  // so the extra cycles choose the control phase at which the reset pin then falls.
  task automatic raise_alarm(int phase);
    int waited;
    csr_write(ADDR_ALARM_HIGH, 32'd200);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    waited = 0;
    while (!thermal_alarm) begin
      step();
      waited++;
      if (waited > 400) fail("thermal_alarm did not rise with a code above ALARM_HIGH");
    end
    step(phase);
  endtask

  // Core edges from a start pulse to the alarm change of its conversion. The sensor samples start at the next control
  // edge, converts for 16 of its cycles and raises code_valid for one, and the alarm follows at the control edge
  // after that. An enable pulses start at the control edge at which the master sees its write response, and a start
  // held back by a running conversion pulses at the control edge after that conversion's alarm change.
  localparam int START_TO_ALARM = 36;

  task automatic expect_alarm_change(bit wanted, longint expected, string what);
    while (thermal_alarm != wanted && cycle < expected) step();
    if (thermal_alarm != wanted) fail($sformatf("thermal_alarm did not change to %0d at edge %0d %s", wanted, expected, what));
    if (cycle != expected) fail($sformatf("thermal_alarm changed to %0d %0d edges early %s", wanted, expected - cycle, what));
  endtask

  // Sensor enables that follow a disable. Conversion results steer the alarm, and the thresholds and codes are
  // chosen so that each expected conversion changes it.
  task automatic sensor_enable_cases();
    int first_interval;
    int second_interval;
    int offset;
    longint enabled;
    longint disabled;
    longint changed;
    longint started;

    // first enable after the reset
    first_interval = random_range(385, 475);
    thermal_sensor_stimulus_pkg::temperature_code = 10'd300;
    csr_write(ADDR_ALARM_HIGH, 32'd0);
    csr_write(ADDR_SENSOR_INTERVAL, 32'(first_interval));
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    expect_alarm_change(1, write_response_cycle + START_TO_ALARM, "after the first enable");

    // a second enable well before the interval from the first start has passed
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    step(random_range(100, 300));
    csr_write(ADDR_ALARM_HIGH, 32'h3FF);
    csr_write(ADDR_ALARM_LOW, 32'h3FF);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    expect_alarm_change(0, write_response_cycle + START_TO_ALARM, "after an enable that follows a disable");

    // disable and enable while the enable's own conversion runs
    second_interval = random_range(392, 408);
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    step(random_range(20, 60));
    csr_write(ADDR_SENSOR_INTERVAL, 32'(second_interval));
    csr_write(ADDR_ALARM_HIGH, 32'd600);
    csr_write(ADDR_ALARM_LOW, 32'd400);
    thermal_sensor_stimulus_pkg::temperature_code = 10'd650;
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    enabled = write_response_cycle;
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    disabled = write_response_cycle;
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    if (disabled - 2 < enabled || write_response_cycle - 2 >= enabled + START_TO_ALARM) begin
      fail("bench: the disable and enable did not fall within the conversion");
    end
    expect_alarm_change(1, enabled + START_TO_ALARM, "after an enable");
    changed = cycle;
    thermal_sensor_stimulus_pkg::temperature_code = 10'd300;
    expect_alarm_change(0, changed + 2 + START_TO_ALARM, "after a disable and enable during the conversion");

    // the same while a conversion runs that the interval started
    changed = cycle;
    started = changed - START_TO_ALARM + 2 * second_interval;
    thermal_sensor_stimulus_pkg::temperature_code = 10'd650;
    offset = 2 * random_range(1, 10);
    step(int'(started + offset - 8 - cycle));
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    disabled = write_response_cycle;
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    if (disabled - 2 < started || write_response_cycle - 2 >= started + START_TO_ALARM) begin
      fail("bench: the disable and enable did not fall within the conversion");
    end
    expect_alarm_change(1, started + START_TO_ALARM, "at the end of a conversion that the interval started");
    changed = cycle;
    thermal_sensor_stimulus_pkg::temperature_code = 10'd300;
    expect_alarm_change(0, changed + 2 + START_TO_ALARM, "after a disable and enable during a conversion that the interval started");
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    $display("sensor enables: every start came at once, with intervals of %0d and %0d", first_interval, second_interval);
  endtask

  // A reset at the minimum length cuts a conversion that the controller started, and the conversion ends after the
  // release. The cut conversion converts the top code, 0x3FF, which meets ALARM_HIGH's reset value too, so a code
  // that the controller wrongly takes shows at the alarm as well as in SENSOR_CODES.
  task automatic dropped_code_case(reset_kind_e kind);
    string what;
    int offset;
    longint enabled;
    longint released;
    longint done_cycle;
    logic [31:0] codes;
    case (kind)
      RESET_CTRL: what = "the control reset";
      RESET_CORE: what = "the unit reset";
      default: what = "both resets";
    endcase

    // conversion cut by the reset
    thermal_sensor_stimulus_pkg::temperature_code = 10'h3FF;
    thermal_sensor_stimulus_pkg::voltage_code = 10'd700;
    csr_write(ADDR_ALARM_HIGH, 32'd0);
    csr_write(ADDR_SENSOR_INTERVAL, 32'hFFFF);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    enabled = write_response_cycle;
    offset = random_range(4, 11);
    while (cycle < enabled + offset) step();
    pulse_reset(kind);
    released = cycle;
    if (released + SLAVE_START_EDGE > enabled + START_TO_ALARM) begin
      fail($sformatf("bench: the conversion cut by %s ends before the controller leaves reset", what));
    end

    // Wait for a whole conversion after the sensor clock restarts, since the cut conversion has ended by then.
    step(int'(released + SENSOR_START_EDGE + START_TO_ALARM - cycle) + 20);
    csr_read(ADDR_SENSOR_CODES, codes);
    if (codes[31]) fail($sformatf("SENSOR_CODES reads %h after a conversion cut by %s, its code must be dropped", codes, what));
    expect_alarm(0, $sformatf("after a conversion cut by %s", what));
    if (kind != RESET_CTRL) wait_clear_done(done_cycle);

    // next conversion taken
    thermal_sensor_stimulus_pkg::temperature_code = 10'd300;
    csr_write(ADDR_ALARM_HIGH, 32'd0);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    expect_alarm_change(1, write_response_cycle + START_TO_ALARM, $sformatf("at the first conversion after %s", what));
    csr_expect(ADDR_SENSOR_CODES, {1'b1, 5'd0, 10'd700, 6'd0, 10'd300}, $sformatf("SENSOR_CODES after the first conversion after %s", what));
    csr_expect(ADDR_SENSOR_STATUS, 32'h1, $sformatf("SENSOR_STATUS after the first conversion after %s", what));
    csr_write(ADDR_SENSOR_CONTROL, 32'h0);
    $display("sensor resets: the code of a conversion cut by %s was dropped, with the reset %0d edges after the start pulse",
             what, released - RESET_CYCLES - enabled + 1);
  endtask

  task automatic run_resets();
    snapshot_t start;
    longint done_cycle;
    longint mark;
    int read_cycles;
    int write_cycles;
    logic [31:0] data;
    cycle_limit = 120000;
    power_on_reset();

    // unit reset in mid-traffic at a random phase, three times
    for (int n = 0; n < 3; n++) begin
      start_generators(150);
      ready_mode = READY_RANDOM;
      ready_rate = 850;
      step(random_range(80, 600));
      raise_alarm(n % 2);
      reset_with_access(RESET_CORE);
      wait_clear_done(done_cycle);
      step(random_range(100, 400));
    end
    drain();
    check_conservation(zero_snapshot(), EXPECT_ANY, "after unit resets");

    // control reset alone in mid-traffic: counters and core configuration stay, the control domain restarts
    write_control(3, 32'h0000_0040);
    csr_write(bucket_burst_address(15), 32'h5A);
    csr_write(downscale_ratio_address(1, 9), 32'h1234);
    csr_write(ADDR_SENSOR_INTERVAL, 32'd77);
    csr_write(ADDR_ALARM_HIGH, 32'd500);
    csr_write(ADDR_SENSOR_CONTROL, 32'h1);
    take_snapshot(start);
    for (int n = 0; n < 3; n++) begin
      bit stop_reads;
      start_generators(150);
      ready_mode = READY_RANDOM;
      stop_reads = 0;
      fork
        begin
          logic [1:0] response;
          bit completed;
          while (!stop_reads) axi_read(ADDR_MIRRORED, data, response, completed);
        end
        begin
          step(random_range(30, 300));
          raise_alarm(n % 2);
          stop_reads = 1;
          reset_with_access(RESET_CTRL);
        end
      join
      step(random_range(100, 300));
    end
    drain();
    check_conservation(start, EXPECT_ANY, "across control resets");
    check_control_defaults("after the control reset");
    csr_expect(partition_address(3, OFFSET_CONTROL), 32'h40, "CONTROL after the control reset");
    csr_expect(bucket_burst_address(15), 32'h5A, "BUCKET_BURST after the control reset");
    csr_expect(downscale_ratio_address(1, 9), 32'h1234, "DOWNSCALE_RATIO after the control reset");

    // both resets together in mid-traffic
    csr_write(ADDR_ALARM_LOW, 32'd3);
    for (int n = 0; n < 2; n++) begin
      start_generators(150);
      ready_mode = READY_RANDOM;
      step(random_range(80, 600));
      raise_alarm(n % 2);
      reset_with_access(RESET_BOTH);
      wait_clear_done(done_cycle);
      step(random_range(100, 300));
    end
    drain();
    check_conservation(zero_snapshot(), EXPECT_ANY, "after both resets");
    check_control_defaults("after both resets");
    csr_expect(partition_address(3, OFFSET_CONTROL), 32'h0, "CONTROL after the unit reset");
    csr_expect(bucket_burst_address(15), 32'h0, "BUCKET_BURST after the unit reset");
    sensor_enable_cases();
    dropped_code_case(RESET_CTRL);
    dropped_code_case(RESET_CORE);
    dropped_code_case(RESET_BOTH);

    // resets in every core cycle of a transfer across the cfg bus
    mark = cycle;
    csr_read(downscale_ratio_address(3, 1), data);
    read_cycles = int'(cycle - mark);
    mark = cycle;
    csr_write(downscale_ratio_address(3, 1), 32'h77);
    write_cycles = int'(cycle - mark);
    $display("resets: a partition register read takes %0d cycles, a write %0d", read_cycles, write_cycles);
    reset_sweep(RESET_CTRL, 0, read_cycles);
    reset_sweep(RESET_CTRL, 1, write_cycles);
    reset_sweep(RESET_CORE, 0, read_cycles);
    reset_sweep(RESET_CORE, 1, write_cycles);
    reset_sweep(RESET_BOTH, 0, read_cycles);
    reset_sweep(RESET_BOTH, 1, write_cycles);

    // the unit works after all of them
    wait_clear_done(done_cycle);
    start_generators(100);
    ready_mode = READY_ALWAYS;
    step(800);
    drain();
    check_conservation(zero_snapshot(), EXPECT_ALL_MIRRORED, "after the reset sweep");
  endtask

  // Design review cases

  task automatic run_review();
    snapshot_t start;
    longint done_cycle;
    longint ready_again;
    logic [31:0] flow;
    logic [31:0] refused_id;
    logic [31:0] id;
    int refused_pipe;
    cycle_limit = 60000;
    power_on_reset();
    exact_mode = 1;

    // R3: a new flow dropped for want of a token is not written, so it passes once the bucket refills
    write_burst(BUCKET_FROZEN, 2);
    write_period(BUCKET_FROZEN, 16'hFFFF);
    flow = DIRECTED_FLOWS + 32'h700;
    expect_event(0, 0, flow, reason_in_bucket(BUCKET_FROZEN, 5), VERDICT_RATE_LIMITED, "a new flow with an empty bucket");
    freeze_bucket(BUCKET_FROZEN, 2);
    expect_event(0, 0, flow, reason_in_bucket(BUCKET_FROZEN, 5), VERDICT_MIRRORED, "the same flow after the refill");
    expect_event(0, 1, flow, reason_in_bucket(BUCKET_FROZEN, 5), VERDICT_SUPPRESSED, "the same flow once mirrored");
    settle_exact();
    check_model_counters("R3");

    // R5: a flow mirrored before a unit reset is mirrored again after it
    flow = DIRECTED_FLOWS + 32'h701;
    expect_event(1, 2, flow, 9'h003, VERDICT_MIRRORED, "a flow before the unit reset");
    expect_event(1, 2, flow, 9'h003, VERDICT_SUPPRESSED, "the flow again before the unit reset");
    settle_exact();
    pulse_reset(RESET_CORE, RESET_CYCLES + random_range(0, 7));
    wait_clear_done(done_cycle);
    expect_event(1, 2, flow, 9'h003, VERDICT_MIRRORED, "the flow after the unit reset");
    settle_exact();
    check_model_counters("R5");
    exact_mode = 0;

    // R3 across a stream stall: a flow refused as busy is not written
    take_snapshot(start);
    ready_mode = READY_NEVER;
    for (int n = 0; n < 48; n++) begin
      logic [8:0] reason;
      reason = generated_reason();
      send_event(n % PIPES, (n / PIPES) % SOURCES, fresh_flow(reason), reason, id);
      step(4);
    end
    step(200);
    refused_pipe = random_range(0, PIPES - 1);
    flow = fresh_flow(9'h00A);
    send_event(refused_pipe, 0, flow, 9'h00A, refused_id);
    step(SETTLE_CYCLES);
    drain();
    if (was_mirrored(refused_id)) fail("an event sent while the output stage was full was mirrored");
    check_conservation(start, EXPECT_ONLY_BUSY, "R3 stall");
    send_event(refused_pipe, 1, flow, 9'h00A, id);
    wait_for_packet(id, SETTLE_CYCLES, "R3: a flow refused as busy, sent again after the stall");

    // R4: at full load one cycle of tready low; the stream is back to a beat per cycle within 64 cycles
    drain();
    take_snapshot(start);
    ready_mode = READY_ALWAYS;
    start_generators(WORKLOAD_RATE);
    step(600);
    for (int n = 0; n < 3; n++) begin
      ready_mode = READY_NEVER;
      step();
      ready_mode = READY_ALWAYS;
      ready_again = cycle + 1;
      step(64 + 256);
      if (beat_run < cycle - (ready_again + 64)) fail($sformatf("R4: %0d cycles after one cycle of tready low the stream still has gaps", cycle - ready_again));
      step(random_range(50, 300));
    end

    // A long stall fills the macro. The stored beats leave at a beat per cycle with at most one idle cycle, and
    // grants resume 64 or 65 cycles after tready returns, by the phase of the lookup slots.
    begin
      int first_packet;
      longint resumed;
      longint beats_before;
      ready_mode = READY_NEVER;
      step(150);
      first_packet = received.size();
      ready_mode = READY_ALWAYS;
      ready_again = cycle + 1;
      beats_before = beats;
      step(150);
      if (beats - beats_before < 149) fail($sformatf("R4: %0d beats in the 150 cycles after a long stall", beats - beats_before));
      step(250);
      // The cycle counter is 0 in the cycle after edge release + 2 and is taken in lookup cycle 4, so a lookup whose
      // cycle 0 follows edge e shows e - release - 2 + 4. Grants are counted to the edge e + 1 that ends cycle 0.
      resumed = -1;
      for (int index = first_packet; index < received.size(); index++) begin
        longint lookup_edge;
        lookup_edge = longint'(received[index].cycle_time) + core_release + 2 - 4;
        if (resumed < 0 && lookup_edge >= ready_again) resumed = lookup_edge + 1 - ready_again;
      end
      if (resumed < 0) fail("R4: no packet was granted after a long stall");
      if (resumed < 64 || resumed > 65) fail($sformatf("R4: grants resumed %0d cycles after tready returned", resumed));
      if (beat_run < 200) fail("R4: the stream is not at one beat per cycle 400 cycles after a long stall");
      $display("R4: after a stall of 150 cycles grants resumed %0d cycles after tready, full rate after %0d", resumed,
               cycle - beat_run - ready_again + 1);
    end
    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "R4");

    // R1: a read and a write in the first cycle after each reset, in mid-traffic
    start_generators(150);
    step(random_range(100, 400));
    reset_with_access(RESET_CORE);
    wait_clear_done(done_cycle);
    step(random_range(100, 400));
    reset_with_access(RESET_CTRL);
    step(random_range(100, 400));
    reset_with_access(RESET_BOTH);
    wait_clear_done(done_cycle);
    step(300);
    drain();
    check_conservation(zero_snapshot(), EXPECT_ALL_MIRRORED, "R1");
  endtask

  // R2: a single-flow storm on one pipe while an older entry must expire
  task automatic run_storm();
    logic [31:0] storm_flow;
    logic [31:0] old_flow;
    logic [31:0] id;
    longint inserted;
    int storm_packets;
    cycle_limit = 40000;
    power_on_reset();
    check_slots = 0;
    write_lifetime(2);
    old_flow = DIRECTED_FLOWS + 32'h800;
    storm_flow = DIRECTED_FLOWS + 32'h801;
    send_event(1, 0, old_flow, 9'h004, id);
    wait_for_packet(id, SETTLE_CYCLES, "R2: the older flow");
    inserted = cycle;
    for (int source = 0; source < SOURCES; source++) begin
      lane_rate[lane_of(0, source)] = 1024;
      lane_fixed[lane_of(0, source)] = 1;
      lane_flow[lane_of(0, source)] = storm_flow;
      lane_reason[lane_of(0, source)] = 9'h005;
    end
    step(int'(2 * ROUND_MAX_LOADED + 200));
    send_event(1, 0, old_flow, 9'h004, id);
    wait_for_packet(id, SETTLE_CYCLES, "R2: the older flow after its lifetime, during the storm");
    storm_packets = 0;
    foreach (received[index]) begin
      if (received[index].lane < SOURCES) storm_packets++;
    end
    if (storm_packets != 1) fail($sformatf("R2: the storm flow was mirrored %0d times with LIFETIME 2", storm_packets));
    $display("storm: the older flow was mirrored again %0d cycles after it was written", cycle - inserted);
    drain();
    check_conservation(zero_snapshot(), EXPECT_ANY, "R2");
  endtask

  // Output stage

  task automatic run_output();
    snapshot_t start;
    counter_set_t now;
    longint done_cycle;
    outcome_e outcome;
    logic [31:0] id;
    cycle_limit = 60000;
    power_on_reset();
    exact_mode = 1;

    // tready low for 100 cycles while a passing event arrives every 20 cycles
    ready_mode = READY_NEVER;
    for (int n = 0; n < 5; n++) exact_event(random_range(0, PIPES - 1), random_range(0, SOURCES - 1), fresh_flow(9'h006), 9'h006, 20, outcome);
    if (received.size() != 0) fail("a packet passed while tready was low");
    ready_mode = READY_ALWAYS;
    settle_exact();
    check_model_counters("stall of 100 cycles");

    // a receiver that raises tready only after tvalid
    ready_mode = READY_AFTER_VALID;
    for (int n = 0; n < 16; n++) exact_event(n % PIPES, random_range(0, SOURCES - 1), fresh_flow(9'h007), 9'h007, 10, outcome);
    settle_exact();
    check_model_counters("late tready");
    exact_mode = 0;

    // full load into a half-rate receiver
    take_snapshot(start);
    start_generators(WORKLOAD_RATE);
    ready_mode = READY_AFTER_VALID;
    step(1500);
    ready_mode = READY_ALWAYS;
    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "half-rate receiver");
    read_counters(now);
    if (now.busy == start.counters.busy) fail("a half-rate receiver at full load refused nothing");

    // a unit reset between the two beats of a packet; the next packet is whole
    for (int n = 0; n < 4; n++) begin
      if (n % 2 == 0) begin
        ready_mode = READY_NEVER;
        send_event(random_range(0, PIPES - 1), random_range(0, SOURCES - 1), fresh_flow(9'h008), 9'h008, id);
        step(SETTLE_CYCLES);
        ready_mode = READY_ONE_BEAT;
        while (ready_mode != READY_NEVER) step();
      end else begin
        start_generators(200);
        while (!partial_valid) step();
        stop_generators();
      end
      pulse_reset(RESET_CORE, RESET_CYCLES + random_range(0, 3));
      ready_mode = READY_ALWAYS;
      wait_clear_done(done_cycle);
      exact_mode = 1;
      expect_event(random_range(0, PIPES - 1), random_range(0, SOURCES - 1), fresh_flow(9'h009), 9'h009, VERDICT_MIRRORED,
                   "the first event after a reset between beats");
      settle_exact();
      exact_mode = 0;
    end
  endtask

  // Full load with a receiver that is ready at random
  task automatic run_stalls();
    snapshot_t start;
    cycle_limit = 40000;
    power_on_reset();
    take_snapshot(start);
    start_generators(WORKLOAD_RATE);
    ready_mode = READY_RANDOM;
    ready_rate = 600;
    step(2500);
    ready_mode = READY_ALWAYS;
    step(500);
    ready_mode = READY_RANDOM;
    ready_rate = 950;
    step(2500);
    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "random tready");
  endtask

  // Every feature at once under load, with configuration written while events flow
  task automatic run_mixed();
    snapshot_t start;
    counter_set_t now;
    cycle_limit = 40000;
    power_on_reset();
    take_snapshot(start);
    write_lifetime(3);
    write_burst(2, 3);
    write_period(2, 40);
    write_burst(5, 1);
    write_period(5, 200);
    write_downscale(1, 0, 1, 9'h0A3, 16'd3);
    write_downscale(2, 4, 1, 9'h0A3, 16'd2);
    write_control(0, 32'h0000_0040);
    write_control(3, 32'h0000_0002);
    generated_buckets = 16'h00FF;
    pool_share = 512;
    pool_size = 48;
    start_generators(120);
    ready_mode = READY_RANDOM;
    ready_rate = 400;
    for (int round = 0; round < 10; round++) begin
      step(random_range(300, 700));
      case (random_range(0, 5))
        0: write_control(random_range(0, PIPES - 1), 32'(random_range(0, 7)) | (32'(random_range(0, 7)) << 4));
        1: write_downscale(random_range(0, PIPES - 1), random_range(0, 3), 1, 9'h0A0 + 9'(random_range(0, 3)), 16'(random_range(0, 4)));
        2: write_lifetime(random_range(0, 4));
        3: write_period(random_range(0, 7), random_range(0, 100));
        4: write_burst(random_range(0, 7), random_range(0, 4));
        default: ready_rate = random_range(100, 1024);
      endcase
    end
    drain();
    check_conservation(start, EXPECT_ANY, "mixed");
    read_counters(now);
    if (now.suppressed == 0 || now.rate_limited == 0 || now.busy == 0 || now.mirrored == 0) fail("mixed: a verdict never occurred");
  endtask

  // Downscale lines: every line of every pipe, its two registers and all three sources

  // Counter c of a window: loss 0-2, inhibited 3-5, accepted 6-8, downscaled 9
  function automatic logic [15:0] window_counter_address(int pipe, int counter);
    if (counter == 9) return partition_address(pipe, OFFSET_DOWNSCALED);
    return source_counter_address(pipe, 10'(OFFSET_LOSS + 10'h10 * 10'(counter / 3)), counter % 3);
  endfunction

  function automatic logic [31:0] window_load_value(int pipe, int counter);
    return 32'hFFFF_FF00 ^ 32'(16 * pipe + counter);
  endfunction

  function automatic logic [8:0] line_reason_of(int pipe, int line);
    return 9'((line * 37 + pipe * 101 + 7) % 512);
  endfunction

  task automatic check_lines(string what);
    downscale_model lines;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lines = model.partitions[pipe].downscale;
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        csr_expect(downscale_match_address(pipe, line), {lines.enable[line], 22'd0, lines.reason[line]},
                   $sformatf("DOWNSCALE_MATCH of pipe %0d line %0d %s", pipe, line, what));
        csr_expect(downscale_ratio_address(pipe, line), {16'd0, lines.ratio[line]},
                   $sformatf("DOWNSCALE_RATIO of pipe %0d line %0d %s", pipe, line, what));
      end
    end
  endtask

  task automatic line_event(int pipe, int line, int source, bit kept, string what);
    expect_event(pipe, source, fresh_flow(line_reason_of(pipe, line)), line_reason_of(pipe, line),
                 kept ? VERDICT_MIRRORED : OUTCOME_DOWNSCALED, $sformatf("pipe %0d line %0d: %s", pipe, line, what), 24);
  endtask

  task automatic run_lines();
    snapshot_t start;
    counter_set_t now;
    logic [31:0] id;
    cycle_limit = 60000;
    power_on_reset();
    exact_mode = 1;

    // MATCH then RATIO, then the other order with new values, each set read back after all 128 lines are written
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        write_downscale_register(pipe, line, 0, {1'b1, 22'h2A_AAAA, line_reason_of(pipe, line) ^ 9'h155});
        write_downscale_register(pipe, line, 1, 32'h7FFF_0300 + 32'(17 * line + 5 * pipe));
      end
    end
    check_lines("after MATCH and RATIO writes");
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        write_downscale_register(pipe, line, 1, 32'h7C00_0002);
        write_downscale_register(pipe, line, 0, {1'b1, 22'd0, line_reason_of(pipe, line)});
      end
    end
    check_lines("after RATIO and MATCH writes");

    // ratio 2 keeps every other event, so each source sees a kept and a downscaled one. Seven events leave the count at
    // 1, and a write to either register restarts it, so the next event is kept again.
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        for (int n = 0; n < 7; n++) line_event(pipe, line, n % SOURCES, n % 2 == 0, "a line of ratio 2");
        if (line % 2 == 0) write_downscale_register(pipe, line, 1, 32'd2);
        else write_downscale_register(pipe, line, 0, {1'b1, 22'd0, line_reason_of(pipe, line)});
        line_event(pipe, line, line % SOURCES, 1, "a line restarted by a register write");
      end
    end

    // every line now counts 1, except line 0, which the writes below restart; a write restarts only its own line
    for (int pipe = 0; pipe < PIPES; pipe++) write_downscale_register(pipe, 0, 1, 32'd2);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int line = 0; line < DOWNSCALE_LINES; line++) line_event(pipe, line, (line + 1) % SOURCES, line == 0, "a line after writes to others");
    end

    // ratio 10 takes every count through bit 3; downscaled events leave at the take, so they can come closer
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        write_downscale_register(pipe, line, 1, 32'd10);
        for (int n = 0; n < 11; n++) begin
          expect_event(pipe, n % SOURCES, fresh_flow(line_reason_of(pipe, line)), line_reason_of(pipe, line),
                       (n % 10 == 0) ? VERDICT_MIRRORED : OUTCOME_DOWNSCALED, $sformatf("pipe %0d line %0d of ratio 10", pipe, line),
                       (n % 10 == 0) ? 24 : 6);
        end
      end
    end
    settle_exact();
    check_model_counters("downscale lines");

    // a disabled line keeps its reason's events
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_downscale_register(pipe, 15 - pipe, 0, {1'b0, 22'd0, line_reason_of(pipe, 15 - pipe)});
      csr_expect(downscale_ratio_address(pipe, 15 - pipe), 32'd10, "DOWNSCALE_RATIO after a MATCH write");
      for (int n = 0; n < 2; n++) line_event(pipe, 15 - pipe, n, 1, "the reason of a disabled line");
    end
    settle_exact();
    check_model_counters("disabled lines");
    exact_mode = 0;

    // every counter of every pipe moves: inhibited sources, then more than 1,024 downscaled events and losses
    take_snapshot(start);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_control(pipe, 32'h0000_0007);
      for (int source = 0; source < SOURCES; source++) send_event(pipe, source, fresh_flow(9'h00C), 9'h00C, id);
    end
    step(SETTLE_CYCLES);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_control(pipe, 32'h0);
      write_downscale(pipe, 1, 1, 9'h1E3, 16'hFFFF);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 1024;
      lane_fixed[lane] = 1;
      lane_flow[lane] = fresh_flow(9'h1E3);
      lane_reason[lane] = 9'h1E3;
    end
    step(1400);
    stop_generators();
    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
    drain();
    check_conservation(start, EXPECT_ANY, "lines");
    read_counters(now);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (now.downscaled[pipe] - start.counters.downscaled[pipe] < 1100) fail($sformatf("pipe %0d downscaled only %0d events", pipe, now.downscaled[pipe] - start.counters.downscaled[pipe]));
    end

    // each counter loads on a write to its own address, and a write of 0 clears it
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int counter = 0; counter < 10; counter++) begin
        logic [31:0] data;
        csr_read(window_counter_address(pipe, counter), data);
        if (data == 0) fail($sformatf("counter %h has not counted before its load", window_counter_address(pipe, counter)));
        csr_write(window_counter_address(pipe, counter), window_load_value(pipe, counter));
      end
      for (int counter = 0; counter < 10; counter++) begin
        csr_expect(window_counter_address(pipe, counter), window_load_value(pipe, counter), "a counter after loads of its window");
        csr_write(window_counter_address(pipe, counter), ~window_load_value(pipe, counter));
      end
      for (int counter = 0; counter < 10; counter++) begin
        csr_expect(window_counter_address(pipe, counter), ~window_load_value(pipe, counter), "a counter after loads of its window");
        csr_write(window_counter_address(pipe, counter), 32'h0);
        csr_expect(window_counter_address(pipe, counter), 32'h0, "a counter after its clear");
      end
    end

    // A unit reset returns every line to the reset value of 0 in both its registers (Interface specification,
    // Registers), whatever was written before it; the lines hold non-zero reasons, enables and ratios here.
    begin
      longint done_cycle;
      int written;
      written = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int line = 0; line < DOWNSCALE_LINES; line++) begin
          if (model.partitions[pipe].downscale.reason[line] != 0) written++;
        end
      end
      if (written == 0) fail("no line holds a non-zero reason before the unit reset");
      pulse_reset(RESET_CORE);
      wait_clear_done(done_cycle);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int line = 0; line < DOWNSCALE_LINES; line++) begin
          csr_expect(downscale_match_address(pipe, line), 32'h0,
                     $sformatf("DOWNSCALE_MATCH of pipe %0d line %0d after the unit reset", pipe, line));
          csr_expect(downscale_ratio_address(pipe, line), 32'h0,
                     $sformatf("DOWNSCALE_RATIO of pipe %0d line %0d after the unit reset", pipe, line));
        end
      end
      check_lines("after the unit reset");
    end
  endtask

  // Suppression table: victim choice within one set

  task automatic expect_mirrored(int pipe, logic [31:0] flow, logic [8:0] reason, bit wanted, string what);
    logic [31:0] id;
    send_event(pipe, 0, flow, reason, id);
    step(SETTLE_CYCLES);
    if (was_mirrored(id) && !wanted) fail($sformatf("%s: flow %h was mirrored", what, flow));
    if (!was_mirrored(id) && wanted) fail($sformatf("%s: flow %h was not mirrored", what, flow));
  endtask

  // Four live flows fill a set, so a fifth replaces only the oldest, which is never the last one written
  task automatic full_set_case(logic [10:0] set);
    logic [31:0] flows [5];
    logic [8:0] reason;
    reason = 9'h00A;
    flows[0] = flow_in_set(set, reason, DIRECTED_FLOWS + 32'h2000);
    for (int n = 1; n < 5; n++) flows[n] = flow_in_set(set, reason, flows[n - 1]);
    for (int n = 0; n < 4; n++) expect_mirrored(n % PIPES, flows[n], reason, 1, "a new flow in a set with a free way");
    for (int n = 0; n < 4; n++) expect_mirrored(n % PIPES, flows[n], reason, 0, "a flow of a full set");
    expect_mirrored(1, flows[4], reason, 1, "a fifth flow in a full set");
    expect_mirrored(2, flows[3], reason, 0, "the newest flow after a fifth was inserted");
    expect_mirrored(3, flows[4], reason, 0, "the fifth flow after it was inserted");
  endtask

  // R2: a lookup that writes the entry which the sweep of its bank holds makes the sweep drop its write-back. With
  // LIFETIME 2 an entry read at age 1 would be written back expired, over the refresh that the lookup has just made.
  // Eight flows go into empty sets after the clear, so the tie origin puts two into each way. In an idle unit the
  // sweeps read set s about 2 * s cycles into each round, and each lookup shifts the sets after it, so the send
  // times (cycles after the reset release) were found on the RTL: each refresh has its cycle 0 right after the
  // sweep's read on the flow's second visit. After a drop the sweep has moved on without ageing the entry, so the
  // next visit leaves it live and only the one after clears it. Had the refresh come before the read, the next
  // visit would clear it, and had it come after the write-back, it would miss. The probe 1.5 rounds after the
  // refresh therefore hits only if the sweep dropped its write-back, which makes it the cover of the rule as well
  // as its check. When the RTL's timing changes, these times must be found again.
  localparam int SWEEP_FLOWS = 8;
  localparam longint SIGNATURE_DELAY = 6200;

  function automatic logic [10:0] sweep_set(int index);
    return 11'(512 + 160 * index);
  endfunction

  function automatic longint sweep_probe_time(int index);
    case (index)
      0: return 7167;
      1: return 7486;
      2: return 7807;
      3: return 8126;
      4: return 8449;
      5: return 8769;
      6: return 9088;
      default: return 9408;
    endcase
  endfunction

  task automatic sweep_write_back_case();
    logic [31:0] flows [SWEEP_FLOWS];
    logic [31:0] refreshes [SWEEP_FLOWS];
    logic [31:0] signatures [SWEEP_FLOWS];
    int ways [SWEEP_FLOWS];
    int covered [WAYS];
    logic [8:0] reason;
    reason = 9'h00B;
    write_lifetime(2);
    flows[0] = flow_in_set(sweep_set(0), reason, DIRECTED_FLOWS + 32'h3000);
    for (int n = 1; n < SWEEP_FLOWS; n++) flows[n] = flow_in_set(sweep_set(n), reason, flows[n - 1]);
    for (int n = 0; n < SWEEP_FLOWS; n++) begin
      bit certain;
      ways[n] = model.table_model.observed_insert(flow_hash(flow_key_of(flows[n]), reason), reason, cycle, certain);
      if (!certain) fail($sformatf("bench: the model cannot tell the way of flow %h", flows[n]));
      expect_mirrored(0, flows[n], reason, 1, "a new flow before the sweep passes its set");
    end
    for (int n = 0; n < SWEEP_FLOWS; n++) begin
      while (cycle < core_release + sweep_probe_time(n)) step();
      send_event(0, 0, flows[n], reason, refreshes[n]);
    end
    for (int n = 0; n < SWEEP_FLOWS; n++) begin
      while (cycle < core_release + sweep_probe_time(n) + SIGNATURE_DELAY) step();
      send_event(0, 0, flows[n], reason, signatures[n]);
    end
    step(SETTLE_CYCLES);
    for (int way = 0; way < WAYS; way++) covered[way] = 0;
    for (int n = 0; n < SWEEP_FLOWS; n++) begin
      if (was_mirrored(refreshes[n])) fail($sformatf("R2: flow %h expired before its refresh", flows[n]));
      if (was_mirrored(signatures[n])) begin
        fail($sformatf("R2: flow %h of way %0d expired a round early, so the sweep of its bank did not drop its write-back",
                       flows[n], ways[n]));
      end else begin
        covered[ways[n]]++;
      end
    end
    $display("R2: the sweep dropped its write-back for %0d, %0d, %0d and %0d refreshed flows in banks 0 to 3", covered[0],
             covered[1], covered[2], covered[3]);
    write_lifetime(LIFETIME_RESET);
  endtask

  task automatic run_table();
    cycle_limit = 40000;
    power_on_reset();
    sweep_write_back_case();
    full_set_case(11'h155);
    full_set_case(11'h6A3);
    drain();
    check_conservation(zero_snapshot(), EXPECT_ANY, "table");
  endtask

  // Insert-heavy load (design review, D5): every lookup a new flow at full rate, on pipes 0 to 2, first spread over
  // all sets and then narrowed to a few. Pipe 3 probes 16 tracked flows, each alone in a reserved set. With
  // LIFETIME 1 a live entry is always of age 0, so a probe that hits writes nothing and leaves the entry as it was,
  // and the first probe that misses shows that the entry's bank has swept its set. The miss inserts the flow again,
  // into the way that the model gives, so two entries of one flow in one way bracket a sweep round of that bank.

  localparam int TRACKED_FLOWS = 16;
  localparam int PROBE_PERIOD = 256;
  localparam int INSERTS_RATE = 80;
  localparam int SPREAD_CYCLES = 60000;
  localparam int NARROW_CYCLES = 20000;
  localparam int NARROW_SETS = 64;
  localparam logic [10:0] NARROW_BASE = 11'd1000;
  localparam logic [8:0] REASON_TRACKED = 9'h0F3;
  localparam int MIN_ROUND_SAMPLES = 5;

  typedef struct {
    int          flow_index;
    logic [31:0] id;
    longint      sent;
  } probe_t;

  probe_t probes [$];
  bit     probing = 0;

  function automatic logic [10:0] tracked_set(int index);
    return 11'(64 + 128 * index);
  endfunction

  // The cycle counter is 0 in the cycle after edge release + 2 and is taken in lookup cycle 4
  function automatic longint lookup_cycle(received_packet_t packet);
    return longint'(packet.cycle_time) + core_release + 2 - 4;
  endfunction

  task automatic send_probes(logic [31:0] flows [TRACKED_FLOWS]);
    while (probing) begin
      for (int index = 0; index < TRACKED_FLOWS; index++) begin
        probe_t probe;
        probe.flow_index = index;
        probe.sent = cycle;
        send_event(3, index % SOURCES, flows[index], REASON_TRACKED, probe.id);
        probes.push_back(probe);
        step(PROBE_PERIOD / TRACKED_FLOWS);
      end
    end
  endtask

  task automatic run_inserts();
    logic [31:0] flows [TRACKED_FLOWS];
    received_packet_t tracked [logic [31:0]];
    int tracked_way [logic [31:0]];
    longint latency_min;
    longint latency_max;
    longint unmirrored_probes;
    longint round_seen [WAYS];
    longint round_upper [WAYS];
    int round_samples [WAYS];
    longint life_seen [WAYS];
    longint life_upper [WAYS];
    int life_samples [WAYS];
    counter_set_t now;
    cycle_limit = 100000;
    power_on_reset();
    write_lifetime(1);
    for (int index = 0; index < TRACKED_FLOWS; index++) begin
      reserved_sets[tracked_set(index)] = 1;
      flows[index] = flow_in_set(tracked_set(index), REASON_TRACKED, DIRECTED_FLOWS + 32'h4000 + 32'(index << 12));
    end

    // load and probes
    probing = 1;
    fork
      send_probes(flows);
      begin
        start_generators(INSERTS_RATE, 4'b0111);
        step(SPREAD_CYCLES);
        narrow_sets = NARROW_SETS;
        narrow_base = NARROW_BASE;
        step(NARROW_CYCLES);
        stop_generators();
        probing = 0;
      end
    join
    narrow_sets = 0;
    drain();
    read_counters(now);
    if (now.busy != 0 || now.rate_limited != 0) fail("inserts: events were refused with unlimited tokens and a ready stream");

    // Every mirrored event inserted, in stream order, so the model follows the tie origin. A tracked flow misses
    // only when its set holds no live entry, so its way must be certain.
    foreach (received[index]) begin
      int way;
      bit certain;
      if (model.table_model.inserts != longint'(received[index].sequence_number)) fail("inserts: the model lost count of the inserts");
      way = model.table_model.observed_insert(received[index].hash, received[index].reason, lookup_cycle(received[index]), certain);
      if (received[index].lane >= lane_of(3, 0)) begin
        if (!certain) fail($sformatf("inserts: the model cannot tell the way of tracked event %h", received[index].id));
        tracked[received[index].id] = received[index];
        tracked_way[received[index].id] = way;
      end
    end

    // Probe latency from the probes that were mirrored
    latency_min = cycle_limit;
    latency_max = 0;
    unmirrored_probes = 0;
    foreach (probes[index]) begin
      if (tracked.exists(probes[index].id)) begin
        longint latency;
        latency = lookup_cycle(tracked[probes[index].id]) - probes[index].sent;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end else begin
        unmirrored_probes++;
      end
    end
    if (longint'(now.suppressed) != unmirrored_probes) begin
      fail($sformatf("inserts: %0d events were suppressed and %0d probes were not mirrored", now.suppressed, unmirrored_probes));
    end

    // Entries of each tracked flow: inserted at start, seen live up to alive, gone at end. Its lifetime lies
    // between alive - start and end - start, and a round between two entries of one way is bracketed alike.
    for (int way = 0; way < WAYS; way++) begin
      round_seen[way] = 0;
      round_upper[way] = 0;
      round_samples[way] = 0;
      life_seen[way] = 0;
      life_upper[way] = 0;
      life_samples[way] = 0;
    end
    for (int flow_index = 0; flow_index < TRACKED_FLOWS; flow_index++) begin
      bit open;
      int way;
      longint start;
      longint alive;
      int last_way;
      longint last_alive;
      longint last_end;
      open = 0;
      last_way = -1;
      foreach (probes[index]) begin
        if (probes[index].flow_index != flow_index) continue;
        if (!tracked.exists(probes[index].id)) begin
          if (!open) fail($sformatf("inserts: probe %h hit before its flow was inserted", probes[index].id));
          alive = probes[index].sent + latency_min;
          if (alive - start > ROUND_MAX_INSERTS) begin
            fail($sformatf("inserts: an entry of way %0d was live %0d cycles after its insert", way, alive - start));
          end
        end else begin
          longint finish;
          finish = lookup_cycle(tracked[probes[index].id]);
          if (open) begin
            if (alive - start > life_seen[way]) life_seen[way] = alive - start;
            if (finish - start > life_upper[way]) life_upper[way] = finish - start;
            life_samples[way]++;
            if (last_way == way) begin
              if (alive - last_end > ROUND_MAX_INSERTS) begin
                fail($sformatf("inserts: bank %0d took %0d cycles or more for a sweep round", way, alive - last_end));
              end
              if (finish - last_alive < ROUND_MIN) begin
                fail($sformatf("inserts: bank %0d swept a set twice within %0d cycles", way, finish - last_alive));
              end
              if (alive - last_end > round_seen[way]) round_seen[way] = alive - last_end;
              if (finish - last_alive > round_upper[way]) round_upper[way] = finish - last_alive;
              round_samples[way]++;
            end
            last_way = way;
            last_alive = alive;
            last_end = finish;
          end
          open = 1;
          way = tracked_way[probes[index].id];
          start = finish;
          alive = start;
        end
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      if (round_samples[way] < MIN_ROUND_SAMPLES) fail($sformatf("inserts: only %0d sweep rounds of bank %0d were bracketed", round_samples[way], way));
      $display("inserts: bank %0d, %0d rounds bracketed, the longest %0d to %0d cycles; way %0d, %0d entries, the longest live %0d to %0d cycles",
               way, round_samples[way], round_seen[way], round_upper[way], way, life_samples[way], life_seen[way], life_upper[way]);
    end
    $display("inserts: probe latency %0d to %0d cycles, bound %0d cycles for a round and for a lifetime at LIFETIME 1", latency_min,
             latency_max, ROUND_MAX_INSERTS);
    for (int way = 0; way < WAYS; way++) $display("FIGURE sweep_round_bank%0d %0d", way, round_seen[way]);
    for (int way = 0; way < WAYS; way++) $display("FIGURE lifetime_way%0d %0d", way, life_seen[way]);
    check_conservation(zero_snapshot(), EXPECT_ANY, "inserts");
  endtask

  // Counters stop at 0xFFFF_FFFF and load the written value. Each kind is loaded near its limit, driven past it and
  // loaded again, then loaded in mid-traffic. LOSS is exact only while the table is cleared after the reset, when
  // every pipe's candidate queue and holding registers stay full and every further event is lost.

  localparam logic [31:0] NEAR_LIMIT = 32'hFFFF_FFFD;
  localparam logic [31:0] LOAD_PATTERN = 32'h5A5A_A5A5;
  localparam logic [8:0] REASON_COUNTED = 9'h021;
  localparam logic [8:0] REASON_HELD = 9'h022;
  localparam logic [8:0] REASON_THINNED = 9'h1E5;
  localparam int BUCKET_LIMITED = 14;
  localparam int FOLLOWED_ROUNDS = 16;

  typedef enum int {
    CAUSE_LOSS,
    CAUSE_INHIBITED,
    CAUSE_MIRRORED,
    CAUSE_DOWNSCALED,
    CAUSE_SUPPRESSED,
    CAUSE_RATE_LIMITED,
    CAUSE_BUSY
  } cause_e;

  logic [31:0] held_flow = DIRECTED_FLOWS + 32'h5100;

  // The model follows every load
  task automatic load_counter(logic [15:0] address, logic [31:0] value);
    csr_write(address, value);
    model.load_counter(address, value);
  endtask

  // Events that each move the counter under test by one. Every task is inlined at each of its calls, so each
  // task here has one call of the event tasks.
  task automatic cause_events(cause_e cause, int pipe, int source, int count);
    logic [31:0] id;
    logic [31:0] flow;
    logic [8:0] reason;
    outcome_e wanted;
    for (int n = 0; n < count; n++) begin
      reason = REASON_COUNTED;
      flow = fresh_flow(REASON_COUNTED);
      wanted = VERDICT_MIRRORED;
      case (cause)
        CAUSE_INHIBITED: wanted = OUTCOME_INHIBITED;
        CAUSE_DOWNSCALED: begin
          reason = REASON_THINNED;
          flow = fresh_flow(reason);
          wanted = OUTCOME_DOWNSCALED;
        end
        CAUSE_SUPPRESSED: begin
          reason = REASON_HELD;
          flow = held_flow;
          wanted = VERDICT_SUPPRESSED;
        end
        CAUSE_RATE_LIMITED: begin
          reason = reason_in_bucket(BUCKET_LIMITED, n);
          flow = fresh_flow(reason);
          wanted = VERDICT_RATE_LIMITED;
        end
        default: ;
      endcase
      if (cause == CAUSE_LOSS || cause == CAUSE_BUSY) begin
        send_event(pipe, source, flow, reason, id);
        step(cause == CAUSE_LOSS ? 2 : EVENT_SPACING);
      end else begin
        expect_event(pipe, source, flow, reason, wanted, $sformatf("an event for %s", cause.name()),
                     (cause == CAUSE_INHIBITED || cause == CAUSE_DOWNSCALED) ? 8 : EVENT_SPACING);
      end
    end
  endtask

  // Steps of the sequence below: a load (or none), the events that follow it, and the value read then
  function automatic bit sequence_load(int index, output logic [31:0] value);
    case (index)
      0: value = NEAR_LIMIT;
      4: value = COUNTER_LIMIT - 1;
      5: value = 32'h0;
      7: value = LOAD_PATTERN;
      8: value = ~LOAD_PATTERN;
      default: value = 32'h0;
    endcase
    return index == 0 || index == 4 || index == 5 || index == 7 || index == 8;
  endfunction

  function automatic int sequence_events(int index);
    case (index)
      1, 2, 7: return 1;
      3: return 3;
      4, 6: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] sequence_value(int index);
    case (index)
      0: return NEAR_LIMIT;
      1: return COUNTER_LIMIT - 1;
      2, 3, 4: return COUNTER_LIMIT;
      5: return 32'h0;
      6: return 32'h2;
      7: return LOAD_PATTERN + 1;
      default: return ~LOAD_PATTERN;
    endcase
  endfunction

  function automatic string sequence_step(int index);
    case (index)
      0: return "loaded with 0xFFFF_FFFD";
      1: return "one event after a load of 0xFFFF_FFFD";
      2: return "two events after a load of 0xFFFF_FFFD";
      3: return "three events past its limit";
      4: return "two events after a load of 0xFFFF_FFFE";
      5: return "loaded with 0";
      6: return "two events after a load of 0";
      7: return "one event after a load of 0x5A5A_A5A5";
      default: return "loaded with 0xA5A5_5A5A";
    endcase
  endfunction

  // Near the limit, past it and loaded again, with every bit of the load seen at 0 and at 1
  task automatic saturation_sequence(logic [15:0] address, cause_e cause, int pipe, int source, string name);
    logic [1:0] response;
    bit completed;
    for (int index = 0; index < 9; index++) begin
      logic [31:0] value;
      if (sequence_load(index, value)) load_counter(address, value);
      cause_events(cause, pipe, source, sequence_events(index));
      csr_expect(address, sequence_value(index), $sformatf("%s %s", name, sequence_step(index)));
    end
    axi_write(address, 32'h0, 4'b0111, response, completed);
    if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write to %s with strobe 0111 answered %b", name, response));
    csr_expect(address, ~LOAD_PATTERN, $sformatf("%s after a write with a partial strobe", name));
    load_counter(address, 32'h0);
  endtask

  function automatic void clear_counter_logs();
    counter_load_log.delete();
    counter_read_log.delete();
    counter_event_log.delete();
  endfunction

  // Loads and reads of a counter whose events are logged by edge. With an event in every cycle, a load of V at edge
  // AW + 5 and a read sampled at edge AR + 4 find the partition's count at V + AR - AW - 1 with one event pending.
  // A load of 0xFFFF_FFFF - (AR - AW) therefore meets the read at 0xFFFF_FFFE plus its pending event whenever the
  // read follows the write as closely as the last time. Those rounds run the partition's lane at full rate, and
  // the others at half rate. Each round sets the lane's events at the load's edge and the edge before, so that
  // loads with an event at one of the two edges alone tell the two edges apart.
  task automatic follow_loads(logic [15:0] address, int rounds);
    longint gap;
    logic [1:0] response;
    bit completed;
    gap = 12;
    shaped_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counter[lane] == address) shaped_lane = lane;
    end
    for (int n = 0; n < rounds; n++) begin
      logic [31:0] value;
      logic [31:0] data;
      if (shaped_lane >= 0) begin
        lane_rate[shaped_lane] = (n % 4 == 0) ? 1024 : 512;
        shaped_events = (n % 4 == 0) ? {n % 8 == 4, 1'b1} : 2'(n + n / 4);
      end
      case (n % 4)
        0: value = COUNTER_LIMIT - 32'(gap);
        1: value = (n % 8 == 1) ? 32'h0 : random_word();
        2: value = COUNTER_LIMIT;
        default: value = NEAR_LIMIT;
      endcase
      csr_write(address, value);
      csr_read(address, data);
      gap = ar_cycle - aw_cycle;
      if (n == rounds / 2) begin
        axi_write(address, 32'h0, 4'b1110, response, completed);
        if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write to %h with strobe 1110 answered %b", address, response));
        csr_read(address, data);
      end
    end
    shaped_lane = -1;
    shaped_load_edge = -1;
  endtask

  // The logged loads and reads of one counter against the edge model, from its first load on
  function automatic string replay_counter(logic [15:0] address, bit registered, output follow_counts_t counts);
    bit events [longint];
    logic [31:0] loads [longint];
    logic [31:0] reads [longint];
    longint first;
    longint last;
    event_counter_model counter;
    counts = '{default: 0};
    foreach (counter_event_log[index]) begin
      if (counter_event_log[index].address == address) events[counter_event_log[index].edge_number] = 1;
    end
    foreach (counter_load_log[index]) begin
      if (counter_load_log[index].address == address) loads[counter_load_log[index].edge_number] = counter_load_log[index].value;
    end
    foreach (counter_read_log[index]) begin
      if (counter_read_log[index].address == address) reads[counter_read_log[index].edge_number] = counter_read_log[index].value;
    end
    if (loads.num() == 0 || reads.num() == 0 || events.num() == 0) return $sformatf("bench: counter %h has no load, read or event logged", address);
    void'(loads.first(first));
    void'(reads.last(last));
    counter = new(registered);
    if (registered) counter.pending = events.exists(first - 1);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      bit counted;
      counted = events.exists(edge_number);
      if (loads.exists(edge_number)) begin
        counts.loads++;
        if (counted) counts.loads_with_event++;
        if (counted && loads[edge_number] == COUNTER_LIMIT) counts.limit_loads_with_event++;
        if (events.exists(edge_number - 1)) counts.loads_after_event++;
        if (counted && !events.exists(edge_number - 1)) counts.loads_event_at_edge_only++;
        if (!counted && events.exists(edge_number - 1)) counts.loads_event_before_only++;
        counter.clock(1, loads[edge_number], counted);
      end else begin
        counter.clock(0, 32'h0, counted);
      end
      if (reads.exists(edge_number)) begin
        counts.reads++;
        if (reads[edge_number] == COUNTER_LIMIT) counts.reads_at_limit++;
        if (counter.pending && counter.count == COUNTER_LIMIT - 1) counts.reads_pending_below_limit++;
        if (counter.pending && counter.count == COUNTER_LIMIT) counts.reads_pending_at_limit++;
        if (reads[edge_number] != counter.read()) begin
          return $sformatf("counter %h read %h with the read sampled at edge %0d, the model %h", address, reads[edge_number], edge_number,
                           counter.read());
        end
      end
    end
    return "";
  endfunction

  task automatic check_followed(logic [15:0] address, bit registered, string name);
    follow_counts_t counts;
    string message;
    message = replay_counter(address, registered, counts);
    if (message != "") fail($sformatf("%s: %s", name, message));
    $display("counters: %s, %0d loads (%0d with an event at their edge, %0d at the limit with one, %0d after one, %0d only at their edge, %0d only at the edge before), %0d reads (%0d at the limit, %0d at 0xFFFF_FFFE and %0d at the limit with an event pending)",
             name, counts.loads, counts.loads_with_event, counts.limit_loads_with_event, counts.loads_after_event,
             counts.loads_event_at_edge_only, counts.loads_event_before_only, counts.reads, counts.reads_at_limit,
             counts.reads_pending_below_limit, counts.reads_pending_at_limit);
    if (counts.loads_with_event == 0 || counts.limit_loads_with_event == 0 || counts.reads_at_limit == 0) begin
      fail($sformatf("%s: bench: the loads missed a case of the rule", name));
    end

    // The top counts lookups at edges of one parity, the parity at which writes take effect, so only a partition
    // counter meets an event at the edge before a load
    if (registered && (counts.loads_after_event == 0 || counts.reads_pending_below_limit == 0 || counts.reads_pending_at_limit == 0)) begin
      fail($sformatf("%s: bench: no load came after an event, or no read with an event pending at 0xFFFF_FFFE and at the limit", name));
    end
    if (registered && (counts.loads_event_at_edge_only == 0 || counts.loads_event_before_only == 0)) begin
      fail($sformatf("%s: bench: no load had an event at its own edge alone, or none at the edge before alone", name));
    end
  endtask

  typedef struct {
    logic [15:0] address;
    cause_e      cause;
    int          pipe;
    int          source;
    string       name;
  } counter_case_t;

  // Counters whose events the model predicts, with the source that makes them
  function automatic counter_case_t exact_counter_case(int kind);
    case (kind)
      0: return '{source_counter_address(1, OFFSET_INHIBITED, 2), CAUSE_INHIBITED, 1, 2, "INHIBITED_EGR of pipe 1"};
      1: return '{source_counter_address(2, OFFSET_ACCEPTED, 0), CAUSE_MIRRORED, 2, 0, "ACCEPTED_ING of pipe 2"};
      2: return '{partition_address(3, OFFSET_DOWNSCALED), CAUSE_DOWNSCALED, 3, 1, "DOWNSCALED of pipe 3"};
      3: return '{ADDR_LOOKUPS, CAUSE_MIRRORED, 1, 0, "LOOKUPS"};
      4: return '{ADDR_MIRRORED, CAUSE_MIRRORED, 0, 1, "MIRRORED"};
      5: return '{ADDR_SUPPRESSED, CAUSE_SUPPRESSED, 2, 1, "SUPPRESSED"};
      default: return '{ADDR_RATE_LIMITED, CAUSE_RATE_LIMITED, 0, 2, "RATE_LIMITED"};
    endcase
  endfunction

  // Counters of every pipe loaded one below the limit and driven past it. They are read while events still come,
  // which shows a pending event added at the limit, and again once the events have stopped, which shows a count
  // that stopped short of it.
  task automatic past_limit(int base, int cycles, string name);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int counter = base; counter < base + 3; counter++) csr_write(window_counter_address(pipe, counter), COUNTER_LIMIT - 1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 1024;
      lane_fixed[lane] = 1;
      lane_flow[lane] = DIRECTED_FLOWS + 32'h5500 + 32'(lane);
      lane_reason[lane] = REASON_THINNED;
    end
    step(cycles);
    for (int round = 0; round < 2; round++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int counter = base; counter < base + 3; counter++) begin
          csr_expect(window_counter_address(pipe, counter), COUNTER_LIMIT, $sformatf("%s of pipe %0d past its limit", name, pipe));
        end
      end
      stop_generators();
      step(4);
    end
    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
  endtask

  // Verdict counters count a lookup at the edge that ends its cycle 3
  function automatic longint verdict_edge(received_packet_t packet);
    return lookup_cycle(packet) + 4;
  endfunction

  // Counters loaded in mid-traffic: near the limit they end at it, and from 0 they count again
  task automatic traffic_loads();
    logic [15:0] addresses [5];
    logic [31:0] data;
    logic [31:0] settled;
    addresses[0] = source_counter_address(3, OFFSET_ACCEPTED, 1);
    addresses[1] = partition_address(2, OFFSET_DOWNSCALED);
    addresses[2] = ADDR_SUPPRESSED;
    addresses[3] = ADDR_RATE_LIMITED;
    addresses[4] = ADDR_BUSY;

    // pipe 0 storms one held flow, pipe 1 sends one flow to an empty bucket, pipe 2 a reason of a line of ratio
    // 65535, and pipe 3 new flows into a slow receiver
    for (int pipe = 0; pipe < 3; pipe++) begin
      lane_rate[lane_of(pipe, 0)] = 1024;
      lane_fixed[lane_of(pipe, 0)] = 1;
    end
    lane_flow[lane_of(0, 0)] = held_flow;
    lane_reason[lane_of(0, 0)] = REASON_HELD;
    lane_flow[lane_of(1, 0)] = DIRECTED_FLOWS + 32'h5200;
    lane_reason[lane_of(1, 0)] = reason_in_bucket(BUCKET_LIMITED, 3);
    lane_flow[lane_of(2, 0)] = DIRECTED_FLOWS + 32'h5201;
    lane_reason[lane_of(2, 0)] = REASON_THINNED;
    write_downscale(2, 5, 1, REASON_THINNED, 16'hFFFF);
    for (int source = 0; source < SOURCES; source++) lane_rate[lane_of(3, source)] = 300;
    ready_mode = READY_RANDOM;
    ready_rate = 100;
    step(200);
    foreach (addresses[index]) csr_write(addresses[index], COUNTER_LIMIT - 8);
    step(800);
    foreach (addresses[index]) csr_expect(addresses[index], COUNTER_LIMIT, "a counter loaded 8 below its limit in mid-traffic");
    foreach (addresses[index]) begin
      csr_write(addresses[index], 32'h0);
      csr_read(addresses[index], data);
      if (data == COUNTER_LIMIT || longint'(data) > ar_cycle - aw_cycle) begin
        fail($sformatf("counter %h reads %h %0d cycles after a load of 0 in mid-traffic", addresses[index], data, ar_cycle - aw_cycle));
      end
    end
    step(200);
    foreach (addresses[index]) begin
      csr_read(addresses[index], data);
      if (data == 0 || data > 1000) fail($sformatf("counter %h reads %0d after 200 cycles of traffic from a load of 0", addresses[index], data));
    end
    stop_generators();
    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
    drain();
    foreach (addresses[index]) begin
      csr_read(addresses[index], settled);
      step(50);
      csr_expect(addresses[index], settled, "a counter of a drained unit");
    end
  endtask

  task automatic run_counters();
    snapshot_t start;
    snapshot_t loaded;
    counter_set_t now;
    longint done_cycle;
    logic [31:0] status;
    logic [31:0] id;
    cycle_limit = 60000;
    generated_buckets = 16'h3FFF;
    counter_logging = 1;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    step(RESET_CYCLES + random_range(0, 7));
    release_reset(RESET_BOTH);

    // LOSS while the table is cleared: fill every pipe until every further event is lost
    step(RELEASE_CYCLES + 2);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 1024;
      lane_fixed[lane] = 1;
      lane_flow[lane] = DIRECTED_FLOWS + 32'h5300 + 32'(lane);
      lane_reason[lane] = REASON_COUNTED;
    end
    step(60);
    stop_generators();
    step(4);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      csr_read(partition_address(pipe, OFFSET_STATUS), status);
      if (status[21:16] != 6'd32) fail($sformatf("bench: pipe %0d is not blocked during the table clear, STATUS %h", pipe, status));
    end
    saturation_sequence(source_counter_address(0, OFFSET_LOSS, 0), CAUSE_LOSS, 0, 0, "LOSS_ING of pipe 0");
    clear_counter_logs();
    lane_counter[lane_of(0, 2)] = source_counter_address(0, OFFSET_LOSS, 2);
    lane_rate[lane_of(0, 2)] = 1024;
    follow_loads(source_counter_address(0, OFFSET_LOSS, 2), FOLLOWED_ROUNDS);
    stop_generators();
    lane_counter[lane_of(0, 2)] = '0;
    check_followed(source_counter_address(0, OFFSET_LOSS, 2), 1, "LOSS_EGR of pipe 0 in mid-traffic");
    past_limit(0, 8, "LOSS");
    csr_read(ADDR_STATUS, status);
    if (status[0]) fail("bench: the table clear ended before the LOSS cases did");
    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
    wait_clear_done(done_cycle);
    drain();
    take_snapshot(start);
    model.adopt_counters(start.counters);
    for (int pipe = 0; pipe < PIPES; pipe++) model.partitions[pipe].write_slot = start.write_slot[pipe];

    // Every other kind from single events, which the model predicts
    exact_mode = 1;
    write_control(1, 32'h0000_0004);
    write_downscale(3, 5, 1, REASON_THINNED, 16'hFFFF);
    expect_event(3, 1, fresh_flow(REASON_THINNED), REASON_THINNED, VERDICT_MIRRORED, "the first event of a line of ratio 65535");
    expect_event(2, 2, held_flow, REASON_HELD, VERDICT_MIRRORED, "a flow to be held");
    write_burst(BUCKET_LIMITED, 0);
    write_period(BUCKET_LIMITED, 16'hFFFF);
    for (int kind = 0; kind < 7; kind++) begin
      counter_case_t counter;
      counter = exact_counter_case(kind);
      saturation_sequence(counter.address, counter.cause, counter.pipe, counter.source, counter.name);
    end
    settle_exact();
    check_model_counters("single events");
    exact_mode = 0;

    // BUSY once the output stage is full
    ready_mode = READY_NEVER;
    for (int n = 0; n < 60; n++) begin
      send_event(n % PIPES, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
      step(3);
    end
    step(100);
    saturation_sequence(ADDR_BUSY, CAUSE_BUSY, 3, 0, "BUSY");
    drain();

    // Every pipe's INHIBITED, then ACCEPTED and DOWNSCALED through a line of ratio 2
    for (int pipe = 0; pipe < PIPES; pipe++) write_control(pipe, 32'h0000_0007);
    past_limit(3, 8, "INHIBITED");
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_control(pipe, 32'h0);
      write_downscale(pipe, 5, 1, REASON_THINNED, 16'd2);
      csr_write(partition_address(pipe, OFFSET_DOWNSCALED), COUNTER_LIMIT - 1);
    end
    past_limit(6, 400, "ACCEPTED");
    step(SETTLE_CYCLES);
    for (int pipe = 0; pipe < PIPES; pipe++) csr_expect(partition_address(pipe, OFFSET_DOWNSCALED), COUNTER_LIMIT, "DOWNSCALED past its limit");
    drain();

    // The partition's counters in mid-traffic, an event at every edge
    write_control(0, 32'h0000_0004);
    lane_counter[lane_of(0, 2)] = source_counter_address(0, OFFSET_INHIBITED, 2);
    lane_rate[lane_of(0, 2)] = 1024;
    lane_fixed[lane_of(0, 2)] = 1;
    lane_flow[lane_of(0, 2)] = DIRECTED_FLOWS + 32'h5400;
    lane_reason[lane_of(0, 2)] = REASON_COUNTED;
    clear_counter_logs();
    step(10);
    follow_loads(source_counter_address(0, OFFSET_INHIBITED, 2), FOLLOWED_ROUNDS);
    stop_generators();
    lane_fixed[lane_of(0, 2)] = 0;
    lane_counter[lane_of(0, 2)] = '0;
    check_followed(source_counter_address(0, OFFSET_INHIBITED, 2), 1, "INHIBITED_EGR of pipe 0 in mid-traffic");
    write_control(0, 32'h0);

    // The top's counters in mid-traffic, a lookup every other edge and every one mirrored
    drain();
    start_generators(WORKLOAD_RATE);
    ready_mode = READY_ALWAYS;
    step(100);
    clear_counter_logs();
    follow_loads(ADDR_MIRRORED, FOLLOWED_ROUNDS);
    follow_loads(ADDR_LOOKUPS, FOLLOWED_ROUNDS);
    drain();
    foreach (received[index]) begin
      counter_event_log.push_back('{verdict_edge(received[index]), ADDR_MIRRORED, 32'h0});
      counter_event_log.push_back('{verdict_edge(received[index]), ADDR_LOOKUPS, 32'h0});
    end
    check_followed(ADDR_MIRRORED, 0, "MIRRORED in mid-traffic");
    check_followed(ADDR_LOOKUPS, 0, "LOOKUPS in mid-traffic");

    // Loads near the limit and of 0 under every kind of event at once
    take_snapshot(start);
    traffic_loads();
    check_conservation(start, EXPECT_ANY, "counters loaded in mid-traffic", 1);

    // Design review, E3: a load of ACCEPTED_ING, then six events, and six more past the limit
    for (int pipe = 0; pipe < PIPES; pipe++) write_control(pipe, 32'h0);
    take_snapshot(start);
    csr_write(source_counter_address(0, OFFSET_ACCEPTED, 0), NEAR_LIMIT);
    for (int n = 0; n < 6; n++) begin
      send_event(0, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
      step(4);
    end
    drain();
    check_conservation(start, EXPECT_ANY, "E3, across a load", 1);
    take_snapshot(start);
    for (int n = 0; n < 6; n++) begin
      send_event(0, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
      step(4);
    end
    drain();
    csr_expect(source_counter_address(0, OFFSET_ACCEPTED, 0), COUNTER_LIMIT, "ACCEPTED_ING of pipe 0 past its limit");
    check_conservation(start, EXPECT_ANY, "E3, at the limit", 1);

    // Every counter loaded high, then the counts must add up again
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int counter = 0; counter < 10; counter++) csr_write(window_counter_address(pipe, counter), 32'hFFFF_0000 + 32'(256 * counter));
    end
    csr_write(ADDR_LOOKUPS, 32'hFFFE_0000);
    csr_write(ADDR_SUPPRESSED, 32'h8000_0000);
    csr_write(ADDR_RATE_LIMITED, 32'h7FFF_FF00);
    csr_write(ADDR_BUSY, 32'hFFFF_F000);
    csr_write(ADDR_MIRRORED, 32'hFFFF_E000);
    take_snapshot(loaded);
    write_control(1, 32'h0000_0001);
    write_downscale(2, 6, 1, REASON_COUNTED, 16'd3);
    pool_share = 256;
    pool_size = 24;
    start_generators(150);
    ready_mode = READY_RANDOM;
    ready_rate = 500;
    step(1500);
    drain();
    check_conservation(loaded, EXPECT_ANY, "counters loaded high");
  endtask
