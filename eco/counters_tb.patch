--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -73,6 +73,26 @@
     logic [31:0] sequence_number;
   } expected_packet_t;
 
+  typedef struct packed {
+    longint      edge_number;
+    logic [15:0] address;
+    logic [31:0] value;
+  } counter_record_t;
+
+  // Loads and reads of a counter followed edge by edge, by case
+  typedef struct {
+    int loads;
+    int loads_with_event;
+    int loads_after_event;
+    int loads_event_at_edge_only;
+    int loads_event_before_only;
+    int limit_loads_with_event;
+    int reads;
+    int reads_at_limit;
+    int reads_pending_below_limit;
+    int reads_pending_at_limit;
+  } follow_counts_t;
+
   // Run options
   real         period_ns = 0.941;
   string       test_name = "workload";
@@ -235,6 +255,29 @@
   longint           beat_run = 0;
   bit               beat_flag = 0;
 
+  // Counter loads since the unit reset
+  int               counter_loads = 0;
+
+  // The ring's next write slot of each pipe, counted by the bench. It is 0 after the unit reset, follows the model
+  // in exact mode, and is lost with any other event until a probe's packet shows it again.
+  logic [7:0]       ring_slot [PIPES] = '{default: '0};
+  bit               ring_slot_known [PIPES] = '{default: 1'b1};
+  int               probe_pipe = -1;
+  logic [31:0]      probe_id = '0;
+
+  // Counter loads, reads and events by edge, for the counters run
+  bit               counter_logging = 0;
+  counter_record_t  counter_load_log [$];
+  counter_record_t  counter_read_log [$];
+  counter_record_t  counter_event_log [$];
+  logic [15:0]      lane_counter [LANES] = '{default: '0};
+
+  // The shaped lane has an event at a load's own edge if bit 0 of shaped_events is set, and at the edge before if
+  // bit 1 is set. Its other edges follow its rate.
+  int               shaped_lane = -1;
+  logic [1:0]       shaped_events = 2'b11;
+  longint           shaped_load_edge = -1;
+
   // AXI4-Lite observation
   bit          aw_flag = 0;
   bit          w_flag = 0;
@@ -255,6 +298,7 @@
   logic [1:0]  b_held_value = '0;
   logic [15:0] read_address = '0;
   logic [15:0] write_address = '0;
+  logic [31:0] write_data = '0;
   bit          write_partial = 0;
   int          read_edges = -1;
   int          write_edges = -1;
@@ -312,6 +356,16 @@
     return low + int'(random_word() % (high - low + 1));
   endfunction
 
+  // A generated event of a lane in the next cycle
+  function automatic bit lane_drawn(int lane);
+    bit drawn;
+    drawn = lane_rate[lane] != 0 && int'(random_word() % 1024) < lane_rate[lane];
+    if (lane != shaped_lane || shaped_load_edge < 0) return drawn;
+    if (cycle + 1 == shaped_load_edge - 1) return shaped_events[1];
+    if (cycle + 1 == shaped_load_edge) return shaped_events[0];
+    return drawn;
+  endfunction
+
   function automatic logic [127:0] flow_key_of(logic [31:0] flow);
     return {mix32(flow ^ 32'hA5A5_0001), mix32(flow ^ 32'h5A5A_0002), mix32(flow ^ 32'h3C3C_0003), flow};
   endfunction
@@ -410,7 +464,7 @@
       if (scripted[lane]) begin
         item = first[lane];
         present = 1;
-      end else if (lane_rate[lane] != 0 && int'(random_word() % 1024) < lane_rate[lane]) begin
+      end else if (lane_drawn(lane)) begin
         item.id = new_id(lane);
         if (lane_fixed[lane]) begin
           item.flow = lane_flow[lane];
@@ -476,6 +530,11 @@
     end
     packets = 0;
     next_sequence = 0;
+    counter_loads = 0;
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      ring_slot[pipe] = 0;
+      ring_slot_known[pipe] = 1;
+    end
     last_cycle_time = -1;
     partial_valid = 0;
     stream_held = 0;
@@ -515,6 +574,9 @@
         outstanding[sent.id] = sent;
         if ($test$plusargs("trace_drops")) $display("drop at %0d lane %0d id %h reason %h data %h", cycle, lane, sent.id, sent.reason, lane_data[lane][319:0]);
         sent_count[lane]++;
+        if (!exact_mode) ring_slot_known[lane / SOURCES] = 0;
+        else if (ring_slot_known[lane / SOURCES]) ring_slot[lane / SOURCES] = model.partitions[lane / SOURCES].write_slot;
+        if (counter_logging && lane_counter[lane] != 0) counter_event_log.push_back('{cycle, lane_counter[lane], 32'h0});
       end
     end
   endfunction
@@ -564,6 +626,10 @@
     if (longint'(shim.cycle_time) > cycle - core_release) fail($sformatf("cycle time %0d of event %h is in the future", shim.cycle_time, id));
     slot_gaps[pipe] += (int'(shim.slot) - last_slot[pipe] - 1) & 255;
     last_slot[pipe] = int'(shim.slot);
+    if (id == probe_id && probe_pipe == pipe) begin
+      ring_slot[pipe] = shim.slot + 8'd1;
+      ring_slot_known[pipe] = 1;
+    end
     last_cycle_time = longint'(shim.cycle_time);
     next_sequence++;
     mirrored_count[lane]++;
@@ -624,6 +690,16 @@
     return 3;
   endfunction
 
+  // A write with a full strobe to a counter loads it at the core edge after the second control edge
+  function automatic void note_counter_write();
+    logic [15:0] address;
+    address = {write_address[15:2], 2'b00};
+    if (write_partial || !is_counter_address(address)) return;
+    counter_loads++;
+    if (counter_logging) counter_load_log.push_back('{cycle + 5, address, write_data});
+    if (shaped_lane >= 0 && lane_counter[shaped_lane] == address) shaped_load_edge = cycle + 5;
+  endfunction
+
   function automatic void watch_csr();
     bit aw_handshake;
     bit w_handshake;
@@ -705,6 +781,7 @@
       r_flag = 1;
       r_data = csr_rdata;
       r_response = csr_rresp;
+      if (counter_logging && is_counter_address(read_address)) counter_read_log.push_back('{ar_cycle + 4, {read_address[15:2], 2'b00}, csr_rdata});
     end
     if (aw_handshake) begin
       aw_open++;
@@ -716,8 +793,12 @@
       w_open++;
       w_flag = 1;
       write_partial = csr_wstrb != 4'hF;
+      write_data = csr_wdata;
+    end
+    if ((aw_handshake || w_handshake) && aw_open > 0 && w_open > 0) begin
+      write_edges = 0;
+      note_counter_write();
     end
-    if ((aw_handshake || w_handshake) && aw_open > 0 && w_open > 0) write_edges = 0;
     if (b_handshake) begin
       aw_open--;
       w_open--;
@@ -1122,22 +1203,78 @@
     counters = counters_result;
   endtask
 
+  // A reason for a probe of a pipe: in a bucket without a limit and on no enabled downscale line of the pipe
+  function automatic logic [8:0] probe_reason(int pipe, int attempt);
+    int found;
+    found = 0;
+    for (int bucket = 0; bucket < 16; bucket++) begin
+      for (int low = 0; low < 32 && model.buckets[bucket].unlimited(); low++) begin
+        if (model.partitions[pipe].downscale.matching_line({4'(bucket), 5'(low)}) < 0) begin
+          if (found == attempt) return {4'(bucket), 5'(low)};
+          found++;
+        end
+      end
+    end
+    return generated_reason();
+  endfunction
+
+  // Ring slot probes: events sent one at a time into the drained unit until one is mirrored. No event is taken
+  // after it, so its slot is the last one written.
+  task automatic probe_ring_slot(int pipe);
+    int source;
+    logic [8:0] reason;
+    source = 0;
+    while (source < SOURCES - 1 && model.partitions[pipe].inhibit[source]) source++;
+    for (int attempt = 0; attempt < 8 && !ring_slot_known[pipe]; attempt++) begin
+      reason = probe_reason(pipe, attempt);
+      send_event(pipe, source, fresh_flow(reason), reason, probe_id);
+      for (int waited = 0; waited < SETTLE_CYCLES && !ring_slot_known[pipe]; waited++) step();
+    end
+    if (!ring_slot_known[pipe]) fail($sformatf("bench: no probe of the ring slot of pipe %0d was mirrored", pipe));
+  endtask
+
+  initial begin
+    forever begin
+      wait (probe_pipe >= 0);
+      probe_ring_slot(probe_pipe);
+      probe_pipe = -1;
+    end
+  end
+
+  // Probes come first, so that their events are in the snapshot
   task automatic take_snapshot(output snapshot_t snapshot);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      if (check_slots && !ring_slot_known[pipe]) begin
+        probe_pipe = pipe;
+        wait (probe_pipe < 0);
+      end
+    end
     read_counters(snapshot.counters);
     snapshot.sent = sent_count;
     snapshot.mirrored = mirrored_count;
     snapshot.slot_gaps = slot_gaps;
     snapshot.last_slot = last_slot;
+    snapshot.write_slot = ring_slot;
+    snapshot.slot_known = ring_slot_known;
     snapshot.packets = packets;
     snapshot.next_sequence = next_sequence;
+    snapshot.loads = counter_loads;
   endtask
 
-  // Every event gets exactly one fate, and the counters add up. The unit must be drained and its counters not cleared
-  // since the snapshot.
-  task automatic check_conservation(input snapshot_t start, input expectation_e expectation, input string phase);
+  // Every event gets exactly one fate, and the counters add up. The unit must be drained. A pair of snapshots with a
+  // counter load between them or a counter at its limit is skipped where the test expects it, and fails elsewhere.
+  task automatic check_conservation(input snapshot_t start, input expectation_e expectation, input string phase,
+                                    input bit skip_expected = 0);
     snapshot_t now;
     string message;
     take_snapshot(now);
+    message = event_accounts::incomparable(start, now);
+    if (message != "") begin
+      if (!skip_expected) fail($sformatf("%s: the counts cannot be compared, %s", phase, message));
+      $display("%s: conservation skipped, %s", phase, message);
+      return;
+    end
+    if (skip_expected) fail($sformatf("%s: the counts were to span a load or a counter at its limit", phase));
     message = event_accounts::conservation(start, now, expectation, check_slots);
     if (message != "") fail($sformatf("%s: %s", phase, message));
     $display("%s: %s", phase, event_accounts::summary(start, now));
@@ -1198,6 +1335,7 @@
       "lines": run_lines();
       "table": run_table();
       "inserts": run_inserts();
+      "counters": run_counters();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!failed) begin
--- a/tb/dmc_tb_tests.svh
+++ b/tb/dmc_tb_tests.svh
@@ -32,7 +32,7 @@
     endcase
   endfunction
 
-  // Counters that the functions run has moved, for the clear test
+  // Counters that the functions run has moved, for the load test
   function automatic logic [15:0] moved_counter(int index);
     case (index)
       0: return ADDR_LOOKUPS;
@@ -452,31 +452,47 @@
 
   task automatic counter_clear_cases();
     logic [31:0] data;
+    follow_counts_t counts;
+    string message;
     for (int index = 0; index < 10; index++) begin
       csr_read(moved_counter(index), data);
-      if (data == 0) fail($sformatf("counter %h has not counted before its clear test", moved_counter(index)));
+      if (data == 0) fail($sformatf("counter %h has not counted before its load test", moved_counter(index)));
       csr_write(moved_counter(index), 32'hDEAD_BEEF);
+      csr_expect(moved_counter(index), 32'hDEAD_BEEF, "a counter after a load");
+      csr_write(moved_counter(index), 32'h0);
       csr_expect(moved_counter(index), 32'h0, "a counter after its clear");
     end
 
-    // A counter cleared while it counts every cycle. The clear lands at edge AW + 5 (the core edge after the second
-    // control edge) and keeps that edge's increment, so the counter reads 1 after it; the read takes the count after
-    // edge AR + 4. The read therefore returns AR - AW, one less if the clear dropped the increment.
+    // A counter loaded while its source sends at half rate, with the bench setting the events at the load's edge and
+    // the edge before. The loads, reads and events are replayed edge by edge through the model's counter.
     write_control(3, 32'h0000_0004);
-    lane_rate[lane_of(3, 2)] = 1024;
+    lane_counter[lane_of(3, 2)] = source_counter_address(3, OFFSET_INHIBITED, 2);
+    lane_rate[lane_of(3, 2)] = 512;
     lane_fixed[lane_of(3, 2)] = 1;
     lane_flow[lane_of(3, 2)] = DIRECTED_FLOWS + 32'h600;
     lane_reason[lane_of(3, 2)] = 9'h001;
+    shaped_lane = lane_of(3, 2);
+    clear_counter_logs();
+    counter_logging = 1;
     step(20);
-    for (int n = 0; n < 4; n++) begin
-      csr_write(source_counter_address(3, OFFSET_INHIBITED, 2), 32'h0);
-      step(n * 7);
+    for (int n = 0; n < 8; n++) begin
+      shaped_events = 2'(n);
+      csr_write(source_counter_address(3, OFFSET_INHIBITED, 2), (n % 2 == 0) ? 32'h0 : random_word());
+      step(n * 3);
       csr_read(source_counter_address(3, OFFSET_INHIBITED, 2), data);
-      if (longint'(data) != ar_cycle - aw_cycle) fail($sformatf("INHIBITED reads %0d with the read %0d edges after the clear", data, ar_cycle - aw_cycle));
     end
     lane_rate[lane_of(3, 2)] = 0;
     lane_fixed[lane_of(3, 2)] = 0;
     step(4);
+    counter_logging = 0;
+    shaped_lane = -1;
+    shaped_load_edge = -1;
+    lane_counter[lane_of(3, 2)] = '0;
+    message = replay_counter(source_counter_address(3, OFFSET_INHIBITED, 2), 1, counts);
+    if (message != "") fail($sformatf("INHIBITED_EGR of pipe 3 loaded in mid-traffic: %s", message));
+    if (counts.loads_event_at_edge_only == 0 || counts.loads_event_before_only == 0) begin
+      fail("bench: no load of INHIBITED_EGR had an event at its own edge alone, or none at the edge before alone");
+    end
     write_control(3, 32'h0);
   endtask
 
@@ -1116,6 +1132,16 @@
 
   // Downscale lines: every line of every pipe, its two registers and all three sources
 
+  // Counter c of a window: loss 0-2, inhibited 3-5, accepted 6-8, downscaled 9
+  function automatic logic [15:0] window_counter_address(int pipe, int counter);
+    if (counter == 9) return partition_address(pipe, OFFSET_DOWNSCALED);
+    return source_counter_address(pipe, 10'(OFFSET_LOSS + 10'h10 * 10'(counter / 3)), counter % 3);
+  endfunction
+
+  function automatic logic [31:0] window_load_value(int pipe, int counter);
+    return 32'hFFFF_FF00 ^ 32'(16 * pipe + counter);
+  endfunction
+
   function automatic logic [8:0] line_reason_of(int pipe, int line);
     return 9'((line * 37 + pipe * 101 + 7) % 512);
   endfunction
@@ -1230,17 +1256,22 @@
       if (now.downscaled[pipe] - start.counters.downscaled[pipe] < 1100) fail($sformatf("pipe %0d downscaled only %0d events", pipe, now.downscaled[pipe] - start.counters.downscaled[pipe]));
     end
 
-    // each counter clears on a write to its own address
+    // each counter loads on a write to its own address, and a write of 0 clears it
     for (int pipe = 0; pipe < PIPES; pipe++) begin
       for (int counter = 0; counter < 10; counter++) begin
-        logic [15:0] address;
         logic [31:0] data;
-        address = counter == 9 ? partition_address(pipe, OFFSET_DOWNSCALED)
-                                : source_counter_address(pipe, 10'(OFFSET_LOSS + 10'h10 * 10'(counter / 3)), counter % 3);
-        csr_read(address, data);
-        if (data == 0) fail($sformatf("counter %h has not counted before its clear", address));
-        csr_write(address, 32'hFFFF_FFFF);
-        csr_expect(address, 32'h0, "a counter after its clear");
+        csr_read(window_counter_address(pipe, counter), data);
+        if (data == 0) fail($sformatf("counter %h has not counted before its load", window_counter_address(pipe, counter)));
+        csr_write(window_counter_address(pipe, counter), window_load_value(pipe, counter));
+      end
+      for (int counter = 0; counter < 10; counter++) begin
+        csr_expect(window_counter_address(pipe, counter), window_load_value(pipe, counter), "a counter after loads of its window");
+        csr_write(window_counter_address(pipe, counter), ~window_load_value(pipe, counter));
+      end
+      for (int counter = 0; counter < 10; counter++) begin
+        csr_expect(window_counter_address(pipe, counter), ~window_load_value(pipe, counter), "a counter after loads of its window");
+        csr_write(window_counter_address(pipe, counter), 32'h0);
+        csr_expect(window_counter_address(pipe, counter), 32'h0, "a counter after its clear");
       end
     end
   endtask
@@ -1538,3 +1569,529 @@
     for (int way = 0; way < WAYS; way++) $display("FIGURE lifetime_way%0d %0d", way, life_seen[way]);
     check_conservation(zero_snapshot(), EXPECT_ANY, "inserts");
   endtask
+
+  // Counters stop at 0xFFFF_FFFF and load the written value. Each kind is loaded near its limit, driven past it and
+  // loaded again, then loaded in mid-traffic. LOSS is exact only while the table is cleared after the reset, when
+  // every pipe's candidate queue and holding registers stay full and every further event is lost.
+
+  localparam logic [31:0] NEAR_LIMIT = 32'hFFFF_FFFD;
+  localparam logic [31:0] LOAD_PATTERN = 32'h5A5A_A5A5;
+  localparam logic [8:0] REASON_COUNTED = 9'h021;
+  localparam logic [8:0] REASON_HELD = 9'h022;
+  localparam logic [8:0] REASON_THINNED = 9'h1E5;
+  localparam int BUCKET_LIMITED = 14;
+  localparam int FOLLOWED_ROUNDS = 16;
+
+  typedef enum int {
+    CAUSE_LOSS,
+    CAUSE_INHIBITED,
+    CAUSE_MIRRORED,
+    CAUSE_DOWNSCALED,
+    CAUSE_SUPPRESSED,
+    CAUSE_RATE_LIMITED,
+    CAUSE_BUSY
+  } cause_e;
+
+  logic [31:0] held_flow = DIRECTED_FLOWS + 32'h5100;
+
+  // The model follows every load
+  task automatic load_counter(logic [15:0] address, logic [31:0] value);
+    csr_write(address, value);
+    model.load_counter(address, value);
+  endtask
+
+  // Events that each move the counter under test by one. Every task is inlined at each of its calls, so each
+  // task here has one call of the event tasks.
+  task automatic cause_events(cause_e cause, int pipe, int source, int count);
+    logic [31:0] id;
+    logic [31:0] flow;
+    logic [8:0] reason;
+    outcome_e wanted;
+    for (int n = 0; n < count; n++) begin
+      reason = REASON_COUNTED;
+      flow = fresh_flow(REASON_COUNTED);
+      wanted = VERDICT_MIRRORED;
+      case (cause)
+        CAUSE_INHIBITED: wanted = OUTCOME_INHIBITED;
+        CAUSE_DOWNSCALED: begin
+          reason = REASON_THINNED;
+          flow = fresh_flow(reason);
+          wanted = OUTCOME_DOWNSCALED;
+        end
+        CAUSE_SUPPRESSED: begin
+          reason = REASON_HELD;
+          flow = held_flow;
+          wanted = VERDICT_SUPPRESSED;
+        end
+        CAUSE_RATE_LIMITED: begin
+          reason = reason_in_bucket(BUCKET_LIMITED, n);
+          flow = fresh_flow(reason);
+          wanted = VERDICT_RATE_LIMITED;
+        end
+        default: ;
+      endcase
+      if (cause == CAUSE_LOSS || cause == CAUSE_BUSY) begin
+        send_event(pipe, source, flow, reason, id);
+        step(cause == CAUSE_LOSS ? 2 : EVENT_SPACING);
+      end else begin
+        expect_event(pipe, source, flow, reason, wanted, $sformatf("an event for %s", cause.name()),
+                     (cause == CAUSE_INHIBITED || cause == CAUSE_DOWNSCALED) ? 8 : EVENT_SPACING);
+      end
+    end
+  endtask
+
+  // Steps of the sequence below: a load (or none), the events that follow it, and the value read then
+  function automatic bit sequence_load(int index, output logic [31:0] value);
+    case (index)
+      0: value = NEAR_LIMIT;
+      4: value = COUNTER_LIMIT - 1;
+      5: value = 32'h0;
+      7: value = LOAD_PATTERN;
+      8: value = ~LOAD_PATTERN;
+      default: value = 32'h0;
+    endcase
+    return index == 0 || index == 4 || index == 5 || index == 7 || index == 8;
+  endfunction
+
+  function automatic int sequence_events(int index);
+    case (index)
+      1, 2, 7: return 1;
+      3: return 3;
+      4, 6: return 2;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] sequence_value(int index);
+    case (index)
+      0: return NEAR_LIMIT;
+      1: return COUNTER_LIMIT - 1;
+      2, 3, 4: return COUNTER_LIMIT;
+      5: return 32'h0;
+      6: return 32'h2;
+      7: return LOAD_PATTERN + 1;
+      default: return ~LOAD_PATTERN;
+    endcase
+  endfunction
+
+  function automatic string sequence_step(int index);
+    case (index)
+      0: return "loaded with 0xFFFF_FFFD";
+      1: return "one event after a load of 0xFFFF_FFFD";
+      2: return "two events after a load of 0xFFFF_FFFD";
+      3: return "three events past its limit";
+      4: return "two events after a load of 0xFFFF_FFFE";
+      5: return "loaded with 0";
+      6: return "two events after a load of 0";
+      7: return "one event after a load of 0x5A5A_A5A5";
+      default: return "loaded with 0xA5A5_5A5A";
+    endcase
+  endfunction
+
+  // Near the limit, past it and loaded again, with every bit of the load seen at 0 and at 1
+  task automatic saturation_sequence(logic [15:0] address, cause_e cause, int pipe, int source, string name);
+    logic [1:0] response;
+    bit completed;
+    for (int index = 0; index < 9; index++) begin
+      logic [31:0] value;
+      if (sequence_load(index, value)) load_counter(address, value);
+      cause_events(cause, pipe, source, sequence_events(index));
+      csr_expect(address, sequence_value(index), $sformatf("%s %s", name, sequence_step(index)));
+    end
+    axi_write(address, 32'h0, 4'b0111, response, completed);
+    if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write to %s with strobe 0111 answered %b", name, response));
+    csr_expect(address, ~LOAD_PATTERN, $sformatf("%s after a write with a partial strobe", name));
+    load_counter(address, 32'h0);
+  endtask
+
+  function automatic void clear_counter_logs();
+    counter_load_log.delete();
+    counter_read_log.delete();
+    counter_event_log.delete();
+  endfunction
+
+  // Loads and reads of a counter whose events are logged by edge. With an event in every cycle, a load of V at edge
+  // AW + 5 and a read sampled at edge AR + 4 find the partition's count at V + AR - AW - 1 with one event pending.
+  // A load of 0xFFFF_FFFF - (AR - AW) therefore meets the read at 0xFFFF_FFFE plus its pending event whenever the
+  // read follows the write as closely as the last time. Those rounds run the partition's lane at full rate, and
+  // the others at half rate. Each round sets the lane's events at the load's edge and the edge before, so that
+  // loads with an event at one of the two edges alone tell the two edges apart.
+  task automatic follow_loads(logic [15:0] address, int rounds);
+    longint gap;
+    logic [1:0] response;
+    bit completed;
+    gap = 12;
+    shaped_lane = -1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane_counter[lane] == address) shaped_lane = lane;
+    end
+    for (int n = 0; n < rounds; n++) begin
+      logic [31:0] value;
+      logic [31:0] data;
+      if (shaped_lane >= 0) begin
+        lane_rate[shaped_lane] = (n % 4 == 0) ? 1024 : 512;
+        shaped_events = (n % 4 == 0) ? {n % 8 == 4, 1'b1} : 2'(n + n / 4);
+      end
+      case (n % 4)
+        0: value = COUNTER_LIMIT - 32'(gap);
+        1: value = (n % 8 == 1) ? 32'h0 : random_word();
+        2: value = COUNTER_LIMIT;
+        default: value = NEAR_LIMIT;
+      endcase
+      csr_write(address, value);
+      csr_read(address, data);
+      gap = ar_cycle - aw_cycle;
+      if (n == rounds / 2) begin
+        axi_write(address, 32'h0, 4'b1110, response, completed);
+        if (!completed || response != RESPONSE_SLVERR) fail($sformatf("a write to %h with strobe 1110 answered %b", address, response));
+        csr_read(address, data);
+      end
+    end
+    shaped_lane = -1;
+    shaped_load_edge = -1;
+  endtask
+
+  // The logged loads and reads of one counter against the edge model, from its first load on
+  function automatic string replay_counter(logic [15:0] address, bit registered, output follow_counts_t counts);
+    bit events [longint];
+    logic [31:0] loads [longint];
+    logic [31:0] reads [longint];
+    longint first;
+    longint last;
+    event_counter_model counter;
+    counts = '{default: 0};
+    foreach (counter_event_log[index]) begin
+      if (counter_event_log[index].address == address) events[counter_event_log[index].edge_number] = 1;
+    end
+    foreach (counter_load_log[index]) begin
+      if (counter_load_log[index].address == address) loads[counter_load_log[index].edge_number] = counter_load_log[index].value;
+    end
+    foreach (counter_read_log[index]) begin
+      if (counter_read_log[index].address == address) reads[counter_read_log[index].edge_number] = counter_read_log[index].value;
+    end
+    if (loads.num() == 0 || reads.num() == 0 || events.num() == 0) return $sformatf("bench: counter %h has no load, read or event logged", address);
+    void'(loads.first(first));
+    void'(reads.last(last));
+    counter = new(registered);
+    if (registered) counter.pending = events.exists(first - 1);
+    for (longint edge_number = first; edge_number <= last; edge_number++) begin
+      bit counted;
+      counted = events.exists(edge_number);
+      if (loads.exists(edge_number)) begin
+        counts.loads++;
+        if (counted) counts.loads_with_event++;
+        if (counted && loads[edge_number] == COUNTER_LIMIT) counts.limit_loads_with_event++;
+        if (events.exists(edge_number - 1)) counts.loads_after_event++;
+        if (counted && !events.exists(edge_number - 1)) counts.loads_event_at_edge_only++;
+        if (!counted && events.exists(edge_number - 1)) counts.loads_event_before_only++;
+        counter.clock(1, loads[edge_number], counted);
+      end else begin
+        counter.clock(0, 32'h0, counted);
+      end
+      if (reads.exists(edge_number)) begin
+        counts.reads++;
+        if (reads[edge_number] == COUNTER_LIMIT) counts.reads_at_limit++;
+        if (counter.pending && counter.count == COUNTER_LIMIT - 1) counts.reads_pending_below_limit++;
+        if (counter.pending && counter.count == COUNTER_LIMIT) counts.reads_pending_at_limit++;
+        if (reads[edge_number] != counter.read()) begin
+          return $sformatf("counter %h read %h with the read sampled at edge %0d, the model %h", address, reads[edge_number], edge_number,
+                           counter.read());
+        end
+      end
+    end
+    return "";
+  endfunction
+
+  task automatic check_followed(logic [15:0] address, bit registered, string name);
+    follow_counts_t counts;
+    string message;
+    message = replay_counter(address, registered, counts);
+    if (message != "") fail($sformatf("%s: %s", name, message));
+    $display("counters: %s, %0d loads (%0d with an event at their edge, %0d at the limit with one, %0d after one, %0d only at their edge, %0d only at the edge before), %0d reads (%0d at the limit, %0d at 0xFFFF_FFFE and %0d at the limit with an event pending)",
+             name, counts.loads, counts.loads_with_event, counts.limit_loads_with_event, counts.loads_after_event,
+             counts.loads_event_at_edge_only, counts.loads_event_before_only, counts.reads, counts.reads_at_limit,
+             counts.reads_pending_below_limit, counts.reads_pending_at_limit);
+    if (counts.loads_with_event == 0 || counts.limit_loads_with_event == 0 || counts.reads_at_limit == 0) begin
+      fail($sformatf("%s: bench: the loads missed a case of the rule", name));
+    end
+
+    // The top counts lookups at edges of one parity, the parity at which writes take effect, so only a partition
+    // counter meets an event at the edge before a load
+    if (registered && (counts.loads_after_event == 0 || counts.reads_pending_below_limit == 0 || counts.reads_pending_at_limit == 0)) begin
+      fail($sformatf("%s: bench: no load came after an event, or no read with an event pending at 0xFFFF_FFFE and at the limit", name));
+    end
+    if (registered && (counts.loads_event_at_edge_only == 0 || counts.loads_event_before_only == 0)) begin
+      fail($sformatf("%s: bench: no load had an event at its own edge alone, or none at the edge before alone", name));
+    end
+  endtask
+
+  typedef struct {
+    logic [15:0] address;
+    cause_e      cause;
+    int          pipe;
+    int          source;
+    string       name;
+  } counter_case_t;
+
+  // Counters whose events the model predicts, with the source that makes them
+  function automatic counter_case_t exact_counter_case(int kind);
+    case (kind)
+      0: return '{source_counter_address(1, OFFSET_INHIBITED, 2), CAUSE_INHIBITED, 1, 2, "INHIBITED_EGR of pipe 1"};
+      1: return '{source_counter_address(2, OFFSET_ACCEPTED, 0), CAUSE_MIRRORED, 2, 0, "ACCEPTED_ING of pipe 2"};
+      2: return '{partition_address(3, OFFSET_DOWNSCALED), CAUSE_DOWNSCALED, 3, 1, "DOWNSCALED of pipe 3"};
+      3: return '{ADDR_LOOKUPS, CAUSE_MIRRORED, 1, 0, "LOOKUPS"};
+      4: return '{ADDR_MIRRORED, CAUSE_MIRRORED, 0, 1, "MIRRORED"};
+      5: return '{ADDR_SUPPRESSED, CAUSE_SUPPRESSED, 2, 1, "SUPPRESSED"};
+      default: return '{ADDR_RATE_LIMITED, CAUSE_RATE_LIMITED, 0, 2, "RATE_LIMITED"};
+    endcase
+  endfunction
+
+  // Counters of every pipe loaded one below the limit and driven past it. They are read while events still come,
+  // which shows a pending event added at the limit, and again once the events have stopped, which shows a count
+  // that stopped short of it.
+  task automatic past_limit(int base, int cycles, string name);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      for (int counter = base; counter < base + 3; counter++) csr_write(window_counter_address(pipe, counter), COUNTER_LIMIT - 1);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_rate[lane] = 1024;
+      lane_fixed[lane] = 1;
+      lane_flow[lane] = DIRECTED_FLOWS + 32'h5500 + 32'(lane);
+      lane_reason[lane] = REASON_THINNED;
+    end
+    step(cycles);
+    for (int round = 0; round < 2; round++) begin
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        for (int counter = base; counter < base + 3; counter++) begin
+          csr_expect(window_counter_address(pipe, counter), COUNTER_LIMIT, $sformatf("%s of pipe %0d past its limit", name, pipe));
+        end
+      end
+      stop_generators();
+      step(4);
+    end
+    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
+  endtask
+
+  // Verdict counters count a lookup at the edge that ends its cycle 3
+  function automatic longint verdict_edge(received_packet_t packet);
+    return lookup_cycle(packet) + 4;
+  endfunction
+
+  // Counters loaded in mid-traffic: near the limit they end at it, and from 0 they count again
+  task automatic traffic_loads();
+    logic [15:0] addresses [5];
+    logic [31:0] data;
+    logic [31:0] settled;
+    addresses[0] = source_counter_address(3, OFFSET_ACCEPTED, 1);
+    addresses[1] = partition_address(2, OFFSET_DOWNSCALED);
+    addresses[2] = ADDR_SUPPRESSED;
+    addresses[3] = ADDR_RATE_LIMITED;
+    addresses[4] = ADDR_BUSY;
+
+    // pipe 0 storms one held flow, pipe 1 sends one flow to an empty bucket, pipe 2 a reason of a line of ratio
+    // 65535, and pipe 3 new flows into a slow receiver
+    for (int pipe = 0; pipe < 3; pipe++) begin
+      lane_rate[lane_of(pipe, 0)] = 1024;
+      lane_fixed[lane_of(pipe, 0)] = 1;
+    end
+    lane_flow[lane_of(0, 0)] = held_flow;
+    lane_reason[lane_of(0, 0)] = REASON_HELD;
+    lane_flow[lane_of(1, 0)] = DIRECTED_FLOWS + 32'h5200;
+    lane_reason[lane_of(1, 0)] = reason_in_bucket(BUCKET_LIMITED, 3);
+    lane_flow[lane_of(2, 0)] = DIRECTED_FLOWS + 32'h5201;
+    lane_reason[lane_of(2, 0)] = REASON_THINNED;
+    write_downscale(2, 5, 1, REASON_THINNED, 16'hFFFF);
+    for (int source = 0; source < SOURCES; source++) lane_rate[lane_of(3, source)] = 300;
+    ready_mode = READY_RANDOM;
+    ready_rate = 100;
+    step(200);
+    foreach (addresses[index]) csr_write(addresses[index], COUNTER_LIMIT - 8);
+    step(800);
+    foreach (addresses[index]) csr_expect(addresses[index], COUNTER_LIMIT, "a counter loaded 8 below its limit in mid-traffic");
+    foreach (addresses[index]) begin
+      csr_write(addresses[index], 32'h0);
+      csr_read(addresses[index], data);
+      if (data == COUNTER_LIMIT || longint'(data) > ar_cycle - aw_cycle) begin
+        fail($sformatf("counter %h reads %h %0d cycles after a load of 0 in mid-traffic", addresses[index], data, ar_cycle - aw_cycle));
+      end
+    end
+    step(200);
+    foreach (addresses[index]) begin
+      csr_read(addresses[index], data);
+      if (data == 0 || data > 1000) fail($sformatf("counter %h reads %0d after 200 cycles of traffic from a load of 0", addresses[index], data));
+    end
+    stop_generators();
+    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
+    drain();
+    foreach (addresses[index]) begin
+      csr_read(addresses[index], settled);
+      step(50);
+      csr_expect(addresses[index], settled, "a counter of a drained unit");
+    end
+  endtask
+
+  task automatic run_counters();
+    snapshot_t start;
+    snapshot_t loaded;
+    counter_set_t now;
+    longint done_cycle;
+    logic [31:0] status;
+    logic [31:0] id;
+    cycle_limit = 60000;
+    generated_buckets = 16'h3FFF;
+    counter_logging = 1;
+    core_rst_n = 0;
+    ctrl_rst_n = 0;
+    step(RESET_CYCLES + random_range(0, 7));
+    release_reset(RESET_BOTH);
+
+    // LOSS while the table is cleared: fill every pipe until every further event is lost
+    step(RELEASE_CYCLES + 2);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_rate[lane] = 1024;
+      lane_fixed[lane] = 1;
+      lane_flow[lane] = DIRECTED_FLOWS + 32'h5300 + 32'(lane);
+      lane_reason[lane] = REASON_COUNTED;
+    end
+    step(60);
+    stop_generators();
+    step(4);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      csr_read(partition_address(pipe, OFFSET_STATUS), status);
+      if (status[21:16] != 6'd32) fail($sformatf("bench: pipe %0d is not blocked during the table clear, STATUS %h", pipe, status));
+    end
+    saturation_sequence(source_counter_address(0, OFFSET_LOSS, 0), CAUSE_LOSS, 0, 0, "LOSS_ING of pipe 0");
+    clear_counter_logs();
+    lane_counter[lane_of(0, 2)] = source_counter_address(0, OFFSET_LOSS, 2);
+    lane_rate[lane_of(0, 2)] = 1024;
+    follow_loads(source_counter_address(0, OFFSET_LOSS, 2), FOLLOWED_ROUNDS);
+    stop_generators();
+    lane_counter[lane_of(0, 2)] = '0;
+    check_followed(source_counter_address(0, OFFSET_LOSS, 2), 1, "LOSS_EGR of pipe 0 in mid-traffic");
+    past_limit(0, 8, "LOSS");
+    csr_read(ADDR_STATUS, status);
+    if (status[0]) fail("bench: the table clear ended before the LOSS cases did");
+    for (int lane = 0; lane < LANES; lane++) lane_fixed[lane] = 0;
+    wait_clear_done(done_cycle);
+    drain();
+    take_snapshot(start);
+    model.adopt_counters(start.counters);
+    for (int pipe = 0; pipe < PIPES; pipe++) model.partitions[pipe].write_slot = start.write_slot[pipe];
+
+    // Every other kind from single events, which the model predicts
+    exact_mode = 1;
+    write_control(1, 32'h0000_0004);
+    write_downscale(3, 5, 1, REASON_THINNED, 16'hFFFF);
+    expect_event(3, 1, fresh_flow(REASON_THINNED), REASON_THINNED, VERDICT_MIRRORED, "the first event of a line of ratio 65535");
+    expect_event(2, 2, held_flow, REASON_HELD, VERDICT_MIRRORED, "a flow to be held");
+    write_burst(BUCKET_LIMITED, 0);
+    write_period(BUCKET_LIMITED, 16'hFFFF);
+    for (int kind = 0; kind < 7; kind++) begin
+      counter_case_t counter;
+      counter = exact_counter_case(kind);
+      saturation_sequence(counter.address, counter.cause, counter.pipe, counter.source, counter.name);
+    end
+    settle_exact();
+    check_model_counters("single events");
+    exact_mode = 0;
+
+    // BUSY once the output stage is full
+    ready_mode = READY_NEVER;
+    for (int n = 0; n < 60; n++) begin
+      send_event(n % PIPES, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
+      step(3);
+    end
+    step(100);
+    saturation_sequence(ADDR_BUSY, CAUSE_BUSY, 3, 0, "BUSY");
+    drain();
+
+    // Every pipe's INHIBITED, then ACCEPTED and DOWNSCALED through a line of ratio 2
+    for (int pipe = 0; pipe < PIPES; pipe++) write_control(pipe, 32'h0000_0007);
+    past_limit(3, 8, "INHIBITED");
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      write_control(pipe, 32'h0);
+      write_downscale(pipe, 5, 1, REASON_THINNED, 16'd2);
+      csr_write(partition_address(pipe, OFFSET_DOWNSCALED), COUNTER_LIMIT - 1);
+    end
+    past_limit(6, 400, "ACCEPTED");
+    step(SETTLE_CYCLES);
+    for (int pipe = 0; pipe < PIPES; pipe++) csr_expect(partition_address(pipe, OFFSET_DOWNSCALED), COUNTER_LIMIT, "DOWNSCALED past its limit");
+    drain();
+
+    // The partition's counters in mid-traffic, an event at every edge
+    write_control(0, 32'h0000_0004);
+    lane_counter[lane_of(0, 2)] = source_counter_address(0, OFFSET_INHIBITED, 2);
+    lane_rate[lane_of(0, 2)] = 1024;
+    lane_fixed[lane_of(0, 2)] = 1;
+    lane_flow[lane_of(0, 2)] = DIRECTED_FLOWS + 32'h5400;
+    lane_reason[lane_of(0, 2)] = REASON_COUNTED;
+    clear_counter_logs();
+    step(10);
+    follow_loads(source_counter_address(0, OFFSET_INHIBITED, 2), FOLLOWED_ROUNDS);
+    stop_generators();
+    lane_fixed[lane_of(0, 2)] = 0;
+    lane_counter[lane_of(0, 2)] = '0;
+    check_followed(source_counter_address(0, OFFSET_INHIBITED, 2), 1, "INHIBITED_EGR of pipe 0 in mid-traffic");
+    write_control(0, 32'h0);
+
+    // The top's counters in mid-traffic, a lookup every other edge and every one mirrored
+    drain();
+    start_generators(WORKLOAD_RATE);
+    ready_mode = READY_ALWAYS;
+    step(100);
+    clear_counter_logs();
+    follow_loads(ADDR_MIRRORED, FOLLOWED_ROUNDS);
+    follow_loads(ADDR_LOOKUPS, FOLLOWED_ROUNDS);
+    drain();
+    foreach (received[index]) begin
+      counter_event_log.push_back('{verdict_edge(received[index]), ADDR_MIRRORED, 32'h0});
+      counter_event_log.push_back('{verdict_edge(received[index]), ADDR_LOOKUPS, 32'h0});
+    end
+    check_followed(ADDR_MIRRORED, 0, "MIRRORED in mid-traffic");
+    check_followed(ADDR_LOOKUPS, 0, "LOOKUPS in mid-traffic");
+
+    // Loads near the limit and of 0 under every kind of event at once
+    take_snapshot(start);
+    traffic_loads();
+    check_conservation(start, EXPECT_ANY, "counters loaded in mid-traffic", 1);
+
+    // Design review, E3: a load of ACCEPTED_ING, then six events, and six more past the limit
+    for (int pipe = 0; pipe < PIPES; pipe++) write_control(pipe, 32'h0);
+    take_snapshot(start);
+    csr_write(source_counter_address(0, OFFSET_ACCEPTED, 0), NEAR_LIMIT);
+    for (int n = 0; n < 6; n++) begin
+      send_event(0, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
+      step(4);
+    end
+    drain();
+    check_conservation(start, EXPECT_ANY, "E3, across a load", 1);
+    take_snapshot(start);
+    for (int n = 0; n < 6; n++) begin
+      send_event(0, 0, fresh_flow(REASON_COUNTED), REASON_COUNTED, id);
+      step(4);
+    end
+    drain();
+    csr_expect(source_counter_address(0, OFFSET_ACCEPTED, 0), COUNTER_LIMIT, "ACCEPTED_ING of pipe 0 past its limit");
+    check_conservation(start, EXPECT_ANY, "E3, at the limit", 1);
+
+    // Every counter loaded high, then the counts must add up again
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      for (int counter = 0; counter < 10; counter++) csr_write(window_counter_address(pipe, counter), 32'hFFFF_0000 + 32'(256 * counter));
+    end
+    csr_write(ADDR_LOOKUPS, 32'hFFFE_0000);
+    csr_write(ADDR_SUPPRESSED, 32'h8000_0000);
+    csr_write(ADDR_RATE_LIMITED, 32'h7FFF_FF00);
+    csr_write(ADDR_BUSY, 32'hFFFF_F000);
+    csr_write(ADDR_MIRRORED, 32'hFFFF_E000);
+    take_snapshot(loaded);
+    write_control(1, 32'h0000_0001);
+    write_downscale(2, 6, 1, REASON_COUNTED, 16'd3);
+    pool_share = 256;
+    pool_size = 24;
+    start_generators(150);
+    ready_mode = READY_RANDOM;
+    ready_rate = 500;
+    step(1500);
+    drain();
+    check_conservation(loaded, EXPECT_ANY, "counters loaded high");
+  endtask
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -21,6 +21,7 @@
   "+test=lines"
   "+test=table"
   "+test=inserts"
+  "+test=counters"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
