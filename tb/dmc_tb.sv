`timescale 1ns/1ps
// Self-checking top-level testbench of the drop-event mirror capture unit
module dmc_tb;
  import dmc_model_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam int SETTLED_EDGES = 8;

  // Edges at which outputs fall or rise after a reset pin changes, edge 1 being the first that samples the pin.
  // Where the control phase matters the later edge is given.
  localparam int STREAM_FALL_EDGE = 4;
  localparam int SLAVE_FALL_EDGE_UNIT = 5;
  localparam int SLAVE_FALL_EDGE_CTRL = 5;
  localparam int ALARM_FALL_EDGE_UNIT = 6;
  localparam int ALARM_FALL_EDGE_CTRL = 7;
  localparam int CLKEN_EDGE = 3;
  localparam int SENSOR_STOP_EDGE = 4;
  localparam int SENSOR_START_EDGE = 5;
  localparam int SLAVE_START_EDGE = 7;
  localparam int AXI_TIMEOUT = 4000;
  localparam int EVENT_SPACING = 40;
  localparam int SETTLE_CYCLES = 80;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] DIRECTED_FLOWS = 32'h0001_0000;
  localparam logic [31:0] GENERATED_FLOWS = 32'h8000_0000;

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_AFTER_VALID,
    READY_ONE_BEAT
  } ready_mode_e;

  typedef enum int {
    RESET_CORE,
    RESET_CTRL,
    RESET_BOTH
  } reset_kind_e;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] flow;
    logic [8:0]  reason;
  } scripted_event_t;

  typedef struct packed {
    logic [3:0]      lane;
    scripted_event_t item;
  } script_entry_t;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] flow;
    logic [8:0]  reason;
    bit          forced;
    bit          force_known;
  } sent_event_t;

  typedef struct packed {
    logic [31:0] id;
    int          lane;
    logic [7:0]  slot;
    logic [31:0] sequence_number;
    logic [63:0] cycle_time;
    logic [31:0] hash;
    logic [8:0]  reason;
  } received_packet_t;

  typedef struct packed {
    logic [31:0] id;
    logic [7:0]  slot;
    logic [31:0] sequence_number;
  } expected_packet_t;

  typedef struct packed {
    longint      edge_number;
    logic [15:0] address;
    logic [31:0] value;
  } counter_record_t;

  // Loads and reads of a counter followed edge by edge, by case
  typedef struct {
    int loads;
    int loads_with_event;
    int loads_after_event;
    int loads_event_at_edge_only;
    int loads_event_before_only;
    int limit_loads_with_event;
    int reads;
    int reads_at_limit;
    int reads_pending_below_limit;
    int reads_pending_at_limit;
  } follow_counts_t;

  // Run options
  real         period_ns = 0.941;
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  longint      cycle_limit = 400000;
  bit          failed = 0;

  // Clocks, resets and scan
  logic        core_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Drop sources, lane = 3 * pipe + source
  logic         lane_valid [LANES] = '{default: 1'b0};
  logic [447:0] lane_data [LANES] = '{default: '0};

  // Mirror stream
  logic         mirror_tvalid;
  logic         mirror_tlast;
  logic [255:0] mirror_tdata;
  logic         mirror_tready = 0;

  // AXI4-Lite
  logic [15:0] csr_awaddr = '0;
  logic        csr_awvalid = 0;
  logic        csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_wvalid = 0;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_bready = 0;
  logic [15:0] csr_araddr = '0;
  logic        csr_arvalid = 0;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rready = 0;
  logic        thermal_alarm;
  logic        ctrl_clken;

  dmc_top dut (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .drop0_ing_valid (lane_valid[0]),
    .drop0_ing_data  (lane_data[0]),
    .drop0_adm_valid (lane_valid[1]),
    .drop0_adm_data  (lane_data[1]),
    .drop0_egr_valid (lane_valid[2]),
    .drop0_egr_data  (lane_data[2]),
    .drop1_ing_valid (lane_valid[3]),
    .drop1_ing_data  (lane_data[3]),
    .drop1_adm_valid (lane_valid[4]),
    .drop1_adm_data  (lane_data[4]),
    .drop1_egr_valid (lane_valid[5]),
    .drop1_egr_data  (lane_data[5]),
    .drop2_ing_valid (lane_valid[6]),
    .drop2_ing_data  (lane_data[6]),
    .drop2_adm_valid (lane_valid[7]),
    .drop2_adm_data  (lane_data[7]),
    .drop2_egr_valid (lane_valid[8]),
    .drop2_egr_data  (lane_data[8]),
    .drop3_ing_valid (lane_valid[9]),
    .drop3_ing_data  (lane_data[9]),
    .drop3_adm_valid (lane_valid[10]),
    .drop3_adm_data  (lane_data[10]),
    .drop3_egr_valid (lane_valid[11]),
    .drop3_egr_data  (lane_data[11]),
    .mirror_tvalid   (mirror_tvalid),
    .mirror_tdata    (mirror_tdata),
    .mirror_tlast    (mirror_tlast),
    .mirror_tready   (mirror_tready),
    .csr_awaddr      (csr_awaddr),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bvalid      (csr_bvalid),
    .csr_bresp       (csr_bresp),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_rvalid      (csr_rvalid),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rready      (csr_rready),
    .thermal_alarm   (thermal_alarm),
    .ctrl_clken      (ctrl_clken)
  );

  // Bench state
  unit_model model;
  longint cycle = 0;
  longint core_low = 0;
  longint core_high = 0;
  longint core_release = 0;
  longint ctrl_low = 0;
  longint ctrl_high = 0;
  bit     judged = 0;
  bit     clken_seen = 0;
  logic   clken_before = 0;

  // Control outputs of the cycle before, and the sensor clock's edges
  bit          outputs_seen = 0;
  logic [41:0] outputs_before = '0;
  int unsigned sensor_edges_counted = 0;
  bit          sensor_edge_before = 0;

  // Stimulus
  script_entry_t   script [$];
  scripted_event_t lane_pending [LANES];
  int unsigned lane_count [LANES] = '{default: 0};
  int          lane_rate [LANES] = '{default: 0};
  bit          lane_fixed [LANES] = '{default: 1'b0};
  logic [31:0] lane_flow [LANES] = '{default: '0};
  logic [8:0]  lane_reason [LANES] = '{default: '0};
  logic [15:0] generated_buckets = 16'hFFFF;
  int          pool_share = 0;
  int          pool_size = 1;
  logic [31:0] pool_base = DIRECTED_FLOWS + 32'h0010_0000;
  bit          force_unsettled = 0;
  logic [31:0] next_flow = GENERATED_FLOWS;
  bit          used_hash [logic [40:0]];
  bit          reserved_sets [SETS] = '{default: 1'b0};
  int          narrow_sets = 0;
  logic [10:0] narrow_base = '0;
  ready_mode_e ready_mode = READY_ALWAYS;
  int          ready_rate = 1024;

  // Scoreboard
  sent_event_t      outstanding [logic [31:0]];
  int unsigned      next_unresolved [LANES] = '{default: 0};
  received_packet_t received [$];
  expected_packet_t expected [$];
  bit               exact_mode = 0;
  bit               check_slots = 1;
  longint           sent_count [LANES] = '{default: 0};
  longint           mirrored_count [LANES] = '{default: 0};
  longint           slot_gaps [PIPES] = '{default: 0};
  int               last_slot [PIPES] = '{default: 255};
  longint           packets = 0;
  logic [31:0]      next_sequence = 0;
  longint           last_cycle_time = -1;
  bit               partial_valid = 0;
  logic [255:0]     partial_beat = '0;
  bit               stream_held = 0;
  logic [256:0]     stream_held_beat = '0;
  longint           beats = 0;
  longint           beat_run = 0;
  bit               beat_flag = 0;

  // Counter loads since the unit reset
  int               counter_loads = 0;

  // The ring's next write slot of each pipe, counted by the bench. It is 0 after the unit reset, follows the model
  // in exact mode, and is lost with any other event until a probe's packet shows it again.
  logic [7:0]       ring_slot [PIPES] = '{default: '0};
  bit               ring_slot_known [PIPES] = '{default: 1'b1};
  int               probe_pipe = -1;
  logic [31:0]      probe_id = '0;

  // Counter loads, reads and events by edge, for the counters run
  bit               counter_logging = 0;
  counter_record_t  counter_load_log [$];
  counter_record_t  counter_read_log [$];
  counter_record_t  counter_event_log [$];
  logic [15:0]      lane_counter [LANES] = '{default: '0};

  // The shaped lane has an event at a load's own edge if bit 0 of shaped_events is set, and at the edge before if
  // bit 1 is set. Its other edges follow its rate.
  int               shaped_lane = -1;
  logic [1:0]       shaped_events = 2'b11;
  longint           shaped_load_edge = -1;

  // AXI4-Lite observation
  bit          aw_flag = 0;
  bit          w_flag = 0;
  bit          b_flag = 0;
  bit          ar_flag = 0;
  bit          r_flag = 0;
  logic [1:0]  b_response = '0;
  logic [1:0]  r_response = '0;
  logic [31:0] r_data = '0;
  longint      ar_cycle = 0;
  longint      aw_cycle = 0;
  int          reads_open = 0;
  int          aw_open = 0;
  int          w_open = 0;
  bit          r_held = 0;
  bit          b_held = 0;
  logic [33:0] r_held_value = '0;
  logic [1:0]  b_held_value = '0;
  logic [15:0] read_address = '0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  bit          write_partial = 0;
  int          read_edges = -1;
  int          write_edges = -1;
  bit          read_ready_due = 0;
  bit          write_ready_due = 0;
  longint      write_response_cycle = 0;

  // Counter reads requested by the tests
  int           counters_requested = 0;
  int           counters_served = 0;
  counter_set_t counters_result;

  // AXI4-Lite requests from the tests
  int          read_requested = 0;
  int          read_served = 0;
  logic [15:0] read_address_requested = '0;
  logic [31:0] read_result_data = '0;
  logic [1:0]  read_result_response = '0;
  bit          read_result_completed = 0;
  int          write_requested = 0;
  int          write_served = 0;
  logic [15:0] write_address_requested = '0;
  logic [31:0] write_data_requested = '0;
  logic [3:0]  write_strobe_requested = '0;
  logic [1:0]  write_result_response = '0;
  bit          write_result_completed = 0;

  // Helpers

  // The simulation ends with the time step, so a run that failed must not go on to print its pass
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, test %s)", message, cycle, test_name);
    failed = 1;
    $finish;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // A generated event of a lane in the next cycle
  function automatic bit lane_drawn(int lane);
    bit drawn;
    drawn = lane_rate[lane] != 0 && int'(random_word() % 1024) < lane_rate[lane];
    if (lane != shaped_lane || shaped_load_edge < 0) return drawn;
    if (cycle + 1 == shaped_load_edge - 1) return shaped_events[1];
    if (cycle + 1 == shaped_load_edge) return shaped_events[0];
    return drawn;
  endfunction

  function automatic logic [127:0] flow_key_of(logic [31:0] flow);
    return {mix32(flow ^ 32'hA5A5_0001), mix32(flow ^ 32'h5A5A_0002), mix32(flow ^ 32'h3C3C_0003), flow};
  endfunction

  function automatic drop_event_t make_event(logic [31:0] id, logic [31:0] flow, logic [8:0] reason);
    drop_event_t drop_event;
    logic [63:0] fields;
    drop_event.header[31:0] = id;
    for (int word = 1; word < 8; word++) begin
      drop_event.header[32 * word +: 32] = mix32(id ^ (32'h9E37_79B9 * word));
    end
    fields = {mix32(id ^ 32'h0D15_C0DE), mix32(id ^ 32'hC0DE_D15C)};
    drop_event.descriptor = make_descriptor(reason, fields[17:9], fields[26:18], fields[31:27], fields[45:32], fields[63:46]);
    drop_event.flow_key = flow_key_of(flow);
    return drop_event;
  endfunction

  function automatic int lane_of(int pipe, int source);
    return SOURCES * pipe + source;
  endfunction

  function automatic logic [31:0] new_id(int lane);
    logic [31:0] id;
    id = {4'(lane), 28'(lane_count[lane])};
    lane_count[lane]++;
    return id;
  endfunction

  function automatic logic [8:0] generated_reason();
    logic [3:0] bucket;
    do begin
      bucket = 4'(random_word());
    end while (!generated_buckets[bucket]);
    return {bucket, 5'(random_word())};
  endfunction

  // Flows of the pool repeat, each with a reason of its own among the generated buckets
  function automatic logic [8:0] pool_reason(logic [31:0] flow);
    logic [3:0] bucket;
    bucket = 4'(mix32(flow));
    while (!generated_buckets[bucket]) bucket++;
    return {bucket, 5'(mix32(flow ^ 32'h7777))};
  endfunction

  // Sets open to fresh flows: all but the reserved ones, or only the narrow_sets sets from narrow_base on
  function automatic bit set_open(logic [10:0] set);
    if (reserved_sets[set]) return 0;
    return narrow_sets == 0 || int'(11'(set - narrow_base)) < narrow_sets;
  endfunction

  // A fresh flow never shares hash and reason with an earlier one, so it always misses
  function automatic logic [31:0] fresh_flow(logic [8:0] reason);
    logic [31:0] hash;
    do begin
      next_flow++;
      hash = flow_hash(flow_key_of(next_flow), reason);
    end while (used_hash.exists({reason, hash}) || !set_open(hash_set(hash)));
    used_hash[{reason, hash}] = 1;
    return next_flow;
  endfunction

  // Clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Drivers act just after the falling edge, so they see what the test changed at that edge

  // Scripted events of all lanes share one queue, from which each lane takes its oldest entry, because pop_front() on
  // a queue that is an element of an array loses the element in this release of Verilator (5.046).
  always @(negedge core_clk) begin
    bit              scripted [LANES];
    scripted_event_t first [LANES];
    script_entry_t   later [$];
    #0.01;
    for (int lane = 0; lane < LANES; lane++) scripted[lane] = 0;
    later.delete();
    foreach (script[index]) begin
      if (!scripted[script[index].lane]) begin
        scripted[script[index].lane] = 1;
        first[script[index].lane] = script[index].item;
      end else begin
        later.push_back(script[index]);
      end
    end
    script = later;
    for (int lane = 0; lane < LANES; lane++) begin
      scripted_event_t item;
      bit present;
      present = 0;
      if (scripted[lane]) begin
        item = first[lane];
        present = 1;
      end else if (lane_drawn(lane)) begin
        item.id = new_id(lane);
        if (lane_fixed[lane]) begin
          item.flow = lane_flow[lane];
          item.reason = lane_reason[lane];
        end else if (int'(random_word() % 1024) < pool_share) begin
          item.flow = pool_base + 32'(random_word() % pool_size);
          item.reason = pool_reason(item.flow);
        end else begin
          item.reason = generated_reason();
          item.flow = fresh_flow(item.reason);
        end
        present = 1;
      end
      if (present) begin
        lane_pending[lane] = item;
        lane_valid[lane] = 1;
        lane_data[lane] = make_event(item.id, item.flow, item.reason);
      end else begin
        lane_valid[lane] = 0;
        lane_data[lane] = {14{32'(cycle)}};
      end
    end

    case (ready_mode)
      READY_ALWAYS: mirror_tready = 1;
      READY_NEVER: mirror_tready = 0;
      READY_RANDOM: mirror_tready = int'(random_word() % 1024) < ready_rate;
      READY_AFTER_VALID: mirror_tready = mirror_tvalid && !mirror_tready;
      READY_ONE_BEAT: begin
        if (beat_flag) begin
          ready_mode = READY_NEVER;
          mirror_tready = 0;
        end else begin
          mirror_tready = 1;
        end
      end
      default: mirror_tready = 1;
    endcase
  end

  // Monitors, on the rising edge, where they see what the design samples

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) fail("watchdog: the run did not finish in time");
    track_resets();
    record_drops();
    watch_stream();
    watch_csr();
    check_outputs();
  end

  function automatic void flush_epoch();
    outstanding.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      next_unresolved[lane] = lane_count[lane];
      sent_count[lane] = 0;
      mirrored_count[lane] = 0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      slot_gaps[pipe] = 0;
      last_slot[pipe] = 255;
    end
    packets = 0;
    next_sequence = 0;
    counter_loads = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      ring_slot[pipe] = 0;
      ring_slot_known[pipe] = 1;
    end
    last_cycle_time = -1;
    partial_valid = 0;
    stream_held = 0;
    expected.delete();
  endfunction

  function automatic void track_resets();
    if (!core_rst_n) begin
      if (core_low == 0) flush_epoch();
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0) core_release = cycle;
      core_high++;
      core_low = 0;
    end
    if (!ctrl_rst_n) begin
      ctrl_low++;
      ctrl_high = 0;
    end else begin
      ctrl_high++;
      ctrl_low = 0;
    end
    if (core_low >= SETTLED_EDGES && ctrl_low >= SETTLED_EDGES) judged = 1;
  endfunction

  // The partitions leave reset at edge 5 after the release, and events sampled before are ignored
  function automatic void record_drops();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && core_rst_n && core_high > RELEASE_CYCLES) begin
        sent_event_t sent;
        sent.id = lane_pending[lane].id;
        sent.flow = lane_pending[lane].flow;
        sent.reason = lane_pending[lane].reason;
        sent.forced = model.partitions[lane / SOURCES].force_source[lane % SOURCES];
        sent.force_known = !force_unsettled;
        outstanding[sent.id] = sent;
        if ($test$plusargs("trace_drops")) $display("drop at %0d lane %0d id %h reason %h data %h", cycle, lane, sent.id, sent.reason, lane_data[lane][319:0]);
        sent_count[lane]++;
        if (!exact_mode) ring_slot_known[lane / SOURCES] = 0;
        else if (ring_slot_known[lane / SOURCES]) ring_slot[lane / SOURCES] = model.partitions[lane / SOURCES].write_slot;
        if (counter_logging && lane_counter[lane] != 0) counter_event_log.push_back('{cycle, lane_counter[lane], 32'h0});
      end
    end
  endfunction

  function automatic void check_packet(logic [255:0] first, logic [255:0] last);
    mirror_shim_t shim;
    sent_event_t sent;
    drop_event_t drop_event;
    received_packet_t packet;
    logic [31:0] id;
    int lane;
    int pipe;
    shim = beat_shim(first);
    id = last[31:0];
    if ($test$plusargs("trace_packets")) $display("packet at %0d: beat0 %h beat1 %h", cycle, first, last);
    lane = int'(id[31:28]);
    pipe = int'(shim.pipe);
    if (shim.source > 2) fail($sformatf("shim source %0d is not a source", shim.source));
    if (lane != lane_of(pipe, int'(shim.source))) begin
      fail($sformatf("shim pipe %0d source %0d does not match event %h", shim.pipe, shim.source, id));
    end
    // events of one source leave in the order they came; those skipped got no packet
    if (id[27:0] < 28'(next_unresolved[lane]) || !outstanding.exists(id)) begin
      fail($sformatf("mirrored event %h was not sent, or is out of order or repeated", id));
    end
    sent = outstanding[id];
    for (int unsigned count = next_unresolved[lane]; count <= int'(id[27:0]); count++) outstanding.delete({4'(lane), 28'(count)});
    next_unresolved[lane] = int'(id[27:0]) + 1;
    drop_event = make_event(id, sent.flow, sent.reason);
    if (last != drop_event.header) fail($sformatf("header of event %h differs: %h", id, last));
    if (beat_descriptor(first) != drop_event.descriptor) fail($sformatf("descriptor of event %h differs", id));
    if (shim.reason != sent.reason) fail($sformatf("shim reason %h of event %h, expected %h", shim.reason, id, sent.reason));
    if (shim.hash != flow_hash(drop_event.flow_key, sent.reason)) fail($sformatf("shim hash %h of event %h", shim.hash, id));
    if (sent.force_known && shim.forced != sent.forced) fail($sformatf("shim force bit %0d of event %h", shim.forced, id));
    if (shim.zero != '0) fail($sformatf("shim bits [191:150] of event %h are not zero", id));
    if (first != first_beat(make_shim(pipe, int'(shim.source), sent.forced, sent.reason, shim.slot, flow_hash(drop_event.flow_key, sent.reason),
                                      next_sequence, shim.cycle_time), drop_event.descriptor) && sent.force_known) begin
      fail($sformatf("beat 0 of event %h is not its shim and descriptor", id));
    end
    if (last != last_beat(drop_event.header)) fail($sformatf("beat 1 of event %h is not its header", id));
    if (shim.sequence_number != next_sequence) begin
      fail($sformatf("sequence number %0d of event %h, expected %0d", shim.sequence_number, id, next_sequence));
    end
    if (last_cycle_time >= 0 && longint'(shim.cycle_time) < last_cycle_time + 2) begin
      fail($sformatf("cycle time %0d of event %h is less than two after %0d", shim.cycle_time, id, last_cycle_time));
    end
    if (longint'(shim.cycle_time) > cycle - core_release) fail($sformatf("cycle time %0d of event %h is in the future", shim.cycle_time, id));
    slot_gaps[pipe] += (int'(shim.slot) - last_slot[pipe] - 1) & 255;
    last_slot[pipe] = int'(shim.slot);
    if (id == probe_id && probe_pipe == pipe) begin
      ring_slot[pipe] = shim.slot + 8'd1;
      ring_slot_known[pipe] = 1;
    end
    last_cycle_time = longint'(shim.cycle_time);
    next_sequence++;
    mirrored_count[lane]++;
    packets++;
    packet.id = id;
    packet.lane = lane;
    packet.slot = shim.slot;
    packet.sequence_number = shim.sequence_number;
    packet.cycle_time = shim.cycle_time;
    packet.hash = shim.hash;
    packet.reason = shim.reason;
    received.push_back(packet);
    if (exact_mode) begin
      expected_packet_t wanted;
      if (expected.size() == 0) fail($sformatf("event %h was mirrored, but the model expects no packet", id));
      wanted = expected.pop_front();
      if (wanted.id != id) fail($sformatf("event %h was mirrored, the model expects event %h next", id, wanted.id));
      if (wanted.slot != shim.slot) fail($sformatf("event %h came from slot %0d, the model expects %0d", id, shim.slot, wanted.slot));
      if (wanted.sequence_number != shim.sequence_number) fail($sformatf("event %h sequence differs from the model", id));
    end
  endfunction

  function automatic void watch_stream();
    bit handshake;
    beat_flag = 0;
    if (!core_rst_n) begin
      partial_valid = 0;
      stream_held = 0;
      beat_run = 0;
      return;
    end
    if (stream_held && (!mirror_tvalid || {mirror_tlast, mirror_tdata} != stream_held_beat)) begin
      fail("mirror beat changed or was withdrawn before tready");
    end
    handshake = mirror_tvalid && mirror_tready;
    stream_held = mirror_tvalid && !mirror_tready;
    stream_held_beat = {mirror_tlast, mirror_tdata};
    beat_run = handshake ? beat_run + 1 : 0;
    if (!handshake) return;
    beat_flag = 1;
    beats++;
    if (!partial_valid) begin
      if (mirror_tlast) fail("first beat of a mirror packet has tlast set");
      partial_beat = mirror_tdata;
      partial_valid = 1;
    end else begin
      if (!mirror_tlast) fail("second beat of a mirror packet lacks tlast");
      partial_valid = 0;
      check_packet(partial_beat, mirror_tdata);
    end
  endfunction

  // Control cycles from the address handshake to the edge at which the response rises; the monitor sees it one
  // control edge later
  function automatic int response_latency(logic [15:0] address, bit partial);
    if (partial || address[15:2] == 0) return 1;
    if (address[15:8] == 8'h02) return 2;
    return 3;
  endfunction

  // A write with a full strobe to a counter loads it at the core edge after the second control edge
  function automatic void note_counter_write();
    logic [15:0] address;
    address = {write_address[15:2], 2'b00};
    if (write_partial || !is_counter_address(address)) return;
    counter_loads++;
    if (counter_logging) counter_load_log.push_back('{cycle + 5, address, write_data});
    if (shaped_lane >= 0 && lane_counter[shaped_lane] == address) shaped_load_edge = cycle + 5;
  endfunction

  function automatic void watch_csr();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit slave_idle;
    aw_flag = 0;
    w_flag = 0;
    b_flag = 0;
    ar_flag = 0;
    r_flag = 0;
    if (!core_rst_n || !ctrl_rst_n) begin
      reads_open = 0;
      aw_open = 0;
      w_open = 0;
      r_held = 0;
      b_held = 0;
      read_edges = -1;
      write_edges = -1;
      read_ready_due = 0;
      write_ready_due = 0;
      return;
    end
    if (!ctrl_clken) return;
    aw_handshake = csr_awvalid && csr_awready;
    w_handshake = csr_wvalid && csr_wready;
    b_handshake = csr_bvalid && csr_bready;
    ar_handshake = csr_arvalid && csr_arready;
    r_handshake = csr_rvalid && csr_rready;
    if (r_held && (!csr_rvalid || {csr_rresp, csr_rdata} != r_held_value)) fail("read response changed before rready");
    if (b_held && (!csr_bvalid || csr_bresp != b_held_value)) fail("write response changed before bready");
    if (csr_rvalid && reads_open == 0) fail("read response without an open read");
    if (csr_bvalid && (aw_open == 0 || w_open == 0)) fail("write response without an open write");
    if (csr_bvalid && !b_held) write_response_cycle = cycle;
    r_held = csr_rvalid && !csr_rready;
    r_held_value = {csr_rresp, csr_rdata};
    b_held = csr_bvalid && !csr_bready;
    b_held_value = csr_bresp;

    // an idle slave raises ready one control cycle after it sees a lone request
    if (read_ready_due && !csr_arready) fail("arready did not rise one control cycle after arvalid");
    if (write_ready_due && !(csr_awready && csr_wready)) fail("awready and wready did not rise one control cycle after the write");
    slave_idle = reads_open == 0 && aw_open == 0 && w_open == 0 && ctrl_high >= SLAVE_START_EDGE
                 && core_high >= SLAVE_START_EDGE;
    read_ready_due = slave_idle && csr_arvalid && !csr_arready && !csr_awvalid && !csr_wvalid;
    write_ready_due = slave_idle && csr_awvalid && csr_wvalid && !csr_awready && !csr_wready && !csr_arvalid;

    // response latency
    if (read_edges >= 0) begin
      read_edges++;
      if (csr_rvalid) begin
        if (read_edges != response_latency(read_address, 0) + 1) begin
          fail($sformatf("read of %h answered after %0d control cycles, expected %0d", read_address, read_edges - 1,
                         response_latency(read_address, 0)));
        end
        read_edges = -1;
      end
    end
    if (write_edges >= 0) begin
      write_edges++;
      if (csr_bvalid) begin
        if (write_edges != response_latency(write_address, write_partial) + 1) begin
          fail($sformatf("write to %h answered after %0d control cycles, expected %0d", write_address, write_edges - 1,
                         response_latency(write_address, write_partial)));
        end
        write_edges = -1;
      end
    end

    if (ar_handshake) begin
      reads_open++;
      ar_flag = 1;
      ar_cycle = cycle;
      read_address = csr_araddr;
      read_edges = 0;
    end
    if (r_handshake) begin
      reads_open--;
      r_flag = 1;
      r_data = csr_rdata;
      r_response = csr_rresp;
      if (counter_logging && is_counter_address(read_address)) counter_read_log.push_back('{ar_cycle + 4, {read_address[15:2], 2'b00}, csr_rdata});
    end
    if (aw_handshake) begin
      aw_open++;
      aw_flag = 1;
      aw_cycle = cycle;
      write_address = csr_awaddr;
    end
    if (w_handshake) begin
      w_open++;
      w_flag = 1;
      write_partial = csr_wstrb != 4'hF;
      write_data = csr_wdata;
    end
    if ((aw_handshake || w_handshake) && aw_open > 0 && w_open > 0) begin
      write_edges = 0;
      note_counter_write();
    end
    if (b_handshake) begin
      aw_open--;
      w_open--;
      b_flag = 1;
      b_response = csr_bresp;
    end
  endfunction

  function automatic void check_outputs();
    bit stream_reset;
    bit slave_reset;
    bit alarm_reset;
    bit clken_alternates;
    logic [41:0] outputs;
    string where;
    if (!judged) return;
    if ($isunknown({mirror_tvalid, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, thermal_alarm, ctrl_clken})) begin
      fail("a control output is unknown after reset");
    end
    if (mirror_tvalid && $isunknown({mirror_tlast, mirror_tdata})) fail("mirror beat is unknown");
    if (csr_rvalid && $isunknown({csr_rdata, csr_rresp})) fail("read data is unknown");
    if (csr_bvalid && $isunknown(csr_bresp)) fail("write response is unknown");

    // The monitor at edge k sees the cycle before it, so an output that falls at edge F is checked from edge F + 1
    // on, and a transfer may still complete at edge F.
    stream_reset = core_low > STREAM_FALL_EDGE;
    slave_reset = core_low > SLAVE_FALL_EDGE_UNIT || ctrl_low > SLAVE_FALL_EDGE_CTRL;
    alarm_reset = core_low > ALARM_FALL_EDGE_UNIT || ctrl_low > ALARM_FALL_EDGE_CTRL;
    if (stream_reset && mirror_tvalid) fail("mirror_tvalid is high after the fourth edge that sampled core_rst_n low");
    if (slave_reset && (csr_awready || csr_wready || csr_arready)) fail("an AXI4-Lite ready is high after the edge at which a reset clears it");
    if (slave_reset && (csr_bvalid || csr_rvalid)) fail("an AXI4-Lite response is valid after the edge at which a reset clears it");
    if (alarm_reset && thermal_alarm) fail("thermal_alarm is high after the edge at which a reset clears it");
    if (core_low > CLKEN_EDGE && ctrl_clken) fail("ctrl_clken is high during the unit reset");

    // ctrl_clken alternates up to the cycle that ends at edge 3 of the unit reset. After the release it is low in the
    // cycle after edge 3 and alternates from there.
    clken_alternates = core_high > CLKEN_EDGE + 1 || (core_low > 0 && core_low <= CLKEN_EDGE);
    if (core_high == CLKEN_EDGE + 1 && ctrl_clken) fail("ctrl_clken is high in the cycle after edge 3 of the release");
    if (clken_alternates && clken_seen && ctrl_clken == clken_before) fail("ctrl_clken does not alternate");
    clken_seen = core_high > CLKEN_EDGE || (core_low > 0 && core_low < CLKEN_EDGE);
    clken_before = ctrl_clken;

    // A control output may change only at an edge followed by a cycle with ctrl_clken low, so that a receiver on the
    // core clock never samples a value launched one core cycle before
    outputs = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_bresp, csr_rresp, csr_rdata, thermal_alarm};
    if (outputs_seen && outputs != outputs_before && ctrl_clken) begin
      where = core_low > 1 ? $sformatf(", edge %0d of the unit reset,", core_low - 1) : "";
      fail($sformatf("a control output changed at edge %0d%s with ctrl_clken high in the cycle after it (ready, valid, responses, data and alarm %h, then %h)",
                     cycle - 1, where, outputs_before, outputs));
    end
    outputs_seen = 1;
    outputs_before = outputs;
  endfunction

  // The sensor model counts its clock's rising edges. They are read at the falling edge, when every edge of the
  // rising one has been counted.
  always @(negedge core_clk) begin
    int unsigned edges;
    edges = thermal_sensor_stimulus_pkg::clock_edges - sensor_edges_counted;
    sensor_edges_counted = thermal_sensor_stimulus_pkg::clock_edges;
    if (judged && edges != 0) begin
      if (edges > 1) fail("the sensor clock rose more than once in a core cycle");
      if (sensor_edge_before) fail("the sensor clock rose at two consecutive core edges");
      if (core_low >= SENSOR_STOP_EDGE) fail($sformatf("the sensor clock rose at edge %0d of the unit reset", core_low));
      if (core_high > 0 && core_high < SENSOR_START_EDGE) fail($sformatf("the sensor clock rose at edge %0d of the release", core_high));
    end
    sensor_edge_before = edges != 0;
  end

  // Cycle steps and resets

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic assert_reset(reset_kind_e kind);
    if (kind != RESET_CTRL) core_rst_n = 0;
    if (kind != RESET_CORE) ctrl_rst_n = 0;
  endtask

  task automatic release_reset(reset_kind_e kind);
    if (kind != RESET_CTRL) begin
      core_rst_n = 1;
      model.reset(cycle + 1);
    end
    if (kind != RESET_CORE) ctrl_rst_n = 1;
  endtask

  task automatic pulse_reset(reset_kind_e kind, int length = RESET_CYCLES);
    assert_reset(kind);
    step(length);
    release_reset(kind);
  endtask

  // AXI4-Lite master on the control clock, through ctrl_clken. Both reset pins end a transfer, as they do in the
  // master's own domain.

  task automatic axi_write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output logic [1:0] response, output bit completed);
    int waited;
    int ready_delay;
    completed = 0;
    response = 2'bxx;
    waited = 0;
    ready_delay = random_range(0, 3);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_bready = ready_delay == 0;
    forever begin
      step();
      if (aw_flag) csr_awvalid = 0;
      if (w_flag) csr_wvalid = 0;
      if (b_flag) begin
        response = b_response;
        completed = 1;
        break;
      end
      if (!core_rst_n || !ctrl_rst_n) break;
      if (!csr_awvalid && !csr_wvalid && ctrl_clken) begin
        if (ready_delay > 0) ready_delay--;
        csr_bready = ready_delay == 0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI4-Lite write to %h did not complete", address));
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
  endtask

  task automatic axi_read_transfer(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                   output bit completed);
    int waited;
    int ready_delay;
    completed = 0;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    ready_delay = random_range(0, 3);
    csr_araddr = address;
    csr_arvalid = 1;
    csr_rready = ready_delay == 0;
    forever begin
      step();
      if (ar_flag) csr_arvalid = 0;
      if (r_flag) begin
        data = r_data;
        response = r_response;
        completed = 1;
        break;
      end
      if (!core_rst_n || !ctrl_rst_n) break;
      if (!csr_arvalid && ctrl_clken) begin
        if (ready_delay > 0) ready_delay--;
        csr_rready = ready_delay == 0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI4-Lite read of %h did not complete", address));
    end
    csr_arvalid = 0;
    csr_rready = 0;
  endtask

  // The transfers run in processes of their own, which the tests call through a request and a count. Every task is
  // inlined at each of its calls, and the transfer code would otherwise be copied into each of them.

  initial begin
    forever begin
      wait (read_requested != read_served);
      axi_read_transfer(read_address_requested, read_result_data, read_result_response, read_result_completed);
      read_served++;
    end
  end

  initial begin
    forever begin
      wait (write_requested != write_served);
      axi_write_transfer(write_address_requested, write_data_requested, write_strobe_requested, write_result_response,
                         write_result_completed);
      write_served++;
    end
  end

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    read_address_requested = address;
    read_requested++;
    wait (read_served == read_requested);
    data = read_result_data;
    response = read_result_response;
    completed = read_result_completed;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    write_address_requested = address;
    write_data_requested = data;
    write_strobe_requested = strobe;
    write_requested++;
    wait (write_served == write_requested);
    response = write_result_response;
    completed = write_result_completed;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 4'hF, response, completed);
    if (!completed) fail($sformatf("write to %h was cut by a reset", address));
    if (response != RESPONSE_OKAY) fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed) fail($sformatf("read of %h was cut by a reset", address));
    if (response != RESPONSE_OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, value));
  endtask

  // Register writes that the model follows

  // Events sampled while the write is on its way may be marked by either value
  task automatic write_control(int pipe, logic [31:0] value);
    force_unsettled = 1;
    csr_write(partition_address(pipe, OFFSET_CONTROL), value);
    model.partitions[pipe].write_control(value);
    force_unsettled = 0;
  endtask

  task automatic write_downscale(int pipe, int line, bit enable, logic [8:0] reason, logic [15:0] ratio);
    csr_write(downscale_match_address(pipe, line), {enable, 22'd0, reason});
    csr_write(downscale_ratio_address(pipe, line), {16'd0, ratio});
    model.partitions[pipe].downscale.write_line(line, enable, reason, ratio);
  endtask

  // One register of a line; either restarts the line's counter
  task automatic write_downscale_register(int pipe, int line, bit ratio_register, logic [31:0] value);
    downscale_model lines;
    lines = model.partitions[pipe].downscale;
    if (ratio_register) begin
      csr_write(downscale_ratio_address(pipe, line), value);
      lines.write_line(line, lines.enable[line], lines.reason[line], value[15:0]);
    end else begin
      csr_write(downscale_match_address(pipe, line), value);
      lines.write_line(line, value[31], value[8:0], lines.ratio[line]);
    end
  endtask

  task automatic write_lifetime(int value);
    csr_write(ADDR_LIFETIME, 32'(value));
    model.table_model.write_lifetime(value);
  endtask

  task automatic write_period(int bucket, int value);
    csr_write(bucket_period_address(bucket), 32'(value));
    model.buckets[bucket].write_period(value, cycle);
  endtask

  task automatic write_burst(int bucket, int value);
    csr_write(bucket_burst_address(bucket), 32'(value));
    model.buckets[bucket].write_burst(value, cycle);
  endtask

  // Give a bucket a known count and stop its refill for the rest of the run
  task automatic freeze_bucket(int bucket, int tokens);
    write_burst(bucket, tokens);
    write_period(bucket, 1);
    step(2 * tokens + 8);
    write_period(bucket, 16'hFFFF);
    if (model.buckets[bucket].tokens_low != tokens || model.buckets[bucket].tokens_high != tokens) begin
      fail($sformatf("bench: bucket %0d is not known after its refill", bucket));
    end
    csr_expect(bucket_tokens_address(bucket), 32'(tokens), "BUCKET_TOKENS");
  endtask

  // Events

  task automatic send_event(int pipe, int source, logic [31:0] flow, logic [8:0] reason, output logic [31:0] id);
    scripted_event_t item;
    int lane;
    lane = lane_of(pipe, source);
    id = new_id(lane);
    item.id = id;
    item.flow = flow;
    item.reason = reason;
    script.push_back({4'(lane), item});
  endtask

  // One event into an idle unit, with the model's verdict checked by the stream monitor
  task automatic exact_event(input int pipe, input int source, input logic [31:0] flow, input logic [8:0] reason,
                             input int spacing, output outcome_e outcome);
    logic [31:0] id;
    prediction_t prediction;
    send_event(pipe, source, flow, reason, id);
    prediction = model.offer(pipe, source, make_event(id, flow, reason), 1, cycle + 12);
    if (!prediction.certain) fail($sformatf("bench: the model cannot tell the verdict of flow %h", flow));
    if (prediction.outcome == VERDICT_MIRRORED) begin
      expected_packet_t wanted;
      wanted.id = id;
      wanted.slot = prediction.slot;
      wanted.sequence_number = prediction.sequence_number;
      expected.push_back(wanted);
    end
    outcome = prediction.outcome;
    step(spacing);
  endtask

  task automatic expect_event(input int pipe, input int source, input logic [31:0] flow, input logic [8:0] reason,
                              input outcome_e wanted, input string what, input int spacing = EVENT_SPACING);
    outcome_e outcome;
    exact_event(pipe, source, flow, reason, spacing, outcome);
    if (outcome != wanted) fail($sformatf("bench: the model gives %s for %s, the test wants %s", outcome.name(), what, wanted.name()));
  endtask

  task automatic settle_exact();
    step(SETTLE_CYCLES);
    if (expected.size() != 0) fail($sformatf("event %h should have been mirrored and was not", expected[0].id));
  endtask

  task automatic start_generators(int rate, int pipes_mask = 4'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = pipes_mask[lane / SOURCES] ? rate : 0;
      lane_fixed[lane] = 0;
    end
  endtask

  task automatic stop_generators();
    for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = 0;
  endtask

  // Wait until every event has had its verdict and the stream is empty
  task automatic drain();
    int quiet;
    int rounds;
    logic [31:0] status;
    bit busy_left;
    stop_generators();
    ready_mode = READY_ALWAYS;
    rounds = 0;
    do begin
      quiet = 0;
      while (quiet < 400) begin
        bit scripted;
        step();
        scripted = 0;
        scripted = script.size() != 0;
        for (int lane = 0; lane < LANES; lane++) scripted |= lane_valid[lane];
        quiet = (mirror_tvalid || scripted) ? 0 : quiet + 1;
      end
      busy_left = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        csr_read(partition_address(pipe, OFFSET_STATUS), status);
        if (status[8:0] != 0 || status[21:16] != 0) busy_left = 1;
      end
      rounds++;
      if (rounds > 20) fail("the unit does not drain: a partition still holds events");
    end while (busy_left);
  endtask

  task automatic wait_clear_done(output longint done_cycle);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      csr_read(ADDR_STATUS, status);
      if (cycle - core_release > TABLE_CLEAR_CYCLES + 400) fail("the table clear does not finish");
    end while (!status[0]);
    done_cycle = cycle;
  endtask

  // Counter reads are served by one process, for the same reason as the transfers
  initial begin
    forever begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      int index;
      wait (counters_requested != counters_served);
      addresses.delete();
      values.delete();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int source = 0; source < SOURCES; source++) begin
          addresses.push_back(source_counter_address(pipe, OFFSET_LOSS, source));
          addresses.push_back(source_counter_address(pipe, OFFSET_INHIBITED, source));
          addresses.push_back(source_counter_address(pipe, OFFSET_ACCEPTED, source));
        end
        addresses.push_back(partition_address(pipe, OFFSET_DOWNSCALED));
      end
      addresses.push_back(ADDR_LOOKUPS);
      addresses.push_back(ADDR_SUPPRESSED);
      addresses.push_back(ADDR_RATE_LIMITED);
      addresses.push_back(ADDR_BUSY);
      addresses.push_back(ADDR_MIRRORED);
      addresses.push_back(ADDR_SEQUENCE);
      foreach (addresses[position]) begin
        logic [31:0] data;
        csr_read(addresses[position], data);
        values.push_back(data);
      end
      index = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int source = 0; source < SOURCES; source++) begin
          counters_result.loss[lane_of(pipe, source)] = values[index];
          counters_result.inhibited[lane_of(pipe, source)] = values[index + 1];
          counters_result.accepted[lane_of(pipe, source)] = values[index + 2];
          index += 3;
        end
        counters_result.downscaled[pipe] = values[index];
        index++;
      end
      counters_result.lookups = values[index];
      counters_result.suppressed = values[index + 1];
      counters_result.rate_limited = values[index + 2];
      counters_result.busy = values[index + 3];
      counters_result.mirrored = values[index + 4];
      counters_result.sequence_number = values[index + 5];
      counters_served++;
    end
  end

  task automatic read_counters(output counter_set_t counters);
    counters_requested++;
    wait (counters_served == counters_requested);
    counters = counters_result;
  endtask

  // A reason for a probe of a pipe: in a bucket without a limit and on no enabled downscale line of the pipe
  function automatic logic [8:0] probe_reason(int pipe, int attempt);
    int found;
    found = 0;
    for (int bucket = 0; bucket < 16; bucket++) begin
      for (int low = 0; low < 32 && model.buckets[bucket].unlimited(); low++) begin
        if (model.partitions[pipe].downscale.matching_line({4'(bucket), 5'(low)}) < 0) begin
          if (found == attempt) return {4'(bucket), 5'(low)};
          found++;
        end
      end
    end
    return generated_reason();
  endfunction

  // Ring slot probes: events sent one at a time into the drained unit until one is mirrored. No event is taken
  // after it, so its slot is the last one written.
  task automatic probe_ring_slot(int pipe);
    int source;
    logic [8:0] reason;
    source = 0;
    while (source < SOURCES - 1 && model.partitions[pipe].inhibit[source]) source++;
    for (int attempt = 0; attempt < 8 && !ring_slot_known[pipe]; attempt++) begin
      reason = probe_reason(pipe, attempt);
      send_event(pipe, source, fresh_flow(reason), reason, probe_id);
      for (int waited = 0; waited < SETTLE_CYCLES && !ring_slot_known[pipe]; waited++) step();
    end
    if (!ring_slot_known[pipe]) fail($sformatf("bench: no probe of the ring slot of pipe %0d was mirrored", pipe));
  endtask

  initial begin
    forever begin
      wait (probe_pipe >= 0);
      probe_ring_slot(probe_pipe);
      probe_pipe = -1;
    end
  end

  // Probes come first, so that their events are in the snapshot
  task automatic take_snapshot(output snapshot_t snapshot);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (check_slots && !ring_slot_known[pipe]) begin
        probe_pipe = pipe;
        wait (probe_pipe < 0);
      end
    end
    read_counters(snapshot.counters);
    snapshot.sent = sent_count;
    snapshot.mirrored = mirrored_count;
    snapshot.slot_gaps = slot_gaps;
    snapshot.last_slot = last_slot;
    snapshot.write_slot = ring_slot;
    snapshot.slot_known = ring_slot_known;
    snapshot.packets = packets;
    snapshot.next_sequence = next_sequence;
    snapshot.loads = counter_loads;
  endtask

  // Every event gets exactly one fate, and the counters add up. The unit must be drained. A pair of snapshots with a
  // counter load between them or a counter at its limit is skipped where the test expects it, and fails elsewhere.
  task automatic check_conservation(input snapshot_t start, input expectation_e expectation, input string phase,
                                    input bit skip_expected = 0);
    snapshot_t now;
    string message;
    take_snapshot(now);
    message = event_accounts::incomparable(start, now);
    if (message != "") begin
      if (!skip_expected) fail($sformatf("%s: the counts cannot be compared, %s", phase, message));
      $display("%s: conservation skipped, %s", phase, message);
      return;
    end
    if (skip_expected) fail($sformatf("%s: the counts were to span a load or a counter at its limit", phase));
    message = event_accounts::conservation(start, now, expectation, check_slots);
    if (message != "") fail($sformatf("%s: %s", phase, message));
    $display("%s: %s", phase, event_accounts::summary(start, now));
  endtask

  // Counters against the model, for phases of single events
  task automatic check_model_counters(input string phase);
    counter_set_t now;
    string message;
    read_counters(now);
    message = model.compare_counters(now);
    if (message != "") fail($sformatf("%s: %s", phase, message));
  endtask

  // Flows whose hashes share one set, found by search
  function automatic logic [31:0] flow_in_set(logic [10:0] set, logic [8:0] reason, logic [31:0] after);
    logic [31:0] flow;
    flow = after;
    do begin
      flow++;
    end while (hash_set(flow_hash(flow_key_of(flow), reason)) != set);
    return flow;
  endfunction

  // Start: both resets from time 0, then the table clear

  task automatic power_on_reset();
    longint done_cycle;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    step(RESET_CYCLES + random_range(0, 15));
    release_reset(RESET_BOTH);
    wait_clear_done(done_cycle);
  endtask

  // Tests

  `include "dmc_tb_tests.svh"
  `include "dmc_tb_stall_tests.svh"

  initial begin
    int unsigned run_seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", run_seed)) seed = run_seed;
    random_state = mix32(seed ^ 32'h2545_F491) | 32'h1;
    model = new();
    thermal_sensor_stimulus_pkg::temperature_code = 10'd300;
    thermal_sensor_stimulus_pkg::voltage_code = 10'd700;
    if (!crc32_self_test()) fail("the CRC-32 model does not give the standard check value");
    case (test_name)
      "workload": run_workload();
      "functions": run_functions();
      "resets": run_resets();
      "review": run_review();
      "storm": run_storm();
      "output": run_output();
      "stalls": begin
        run_stalls();
        run_long_stalls();
        run_stall_sweep();
      end
      "mixed": run_mixed();
      "lines": run_lines();
      "table": run_table();
      "inserts": run_inserts();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
