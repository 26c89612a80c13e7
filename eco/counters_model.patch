--- a/model/dmc_model_pkg.sv
+++ b/model/dmc_model_pkg.sv
@@ -21,6 +21,7 @@
   localparam int SENSOR_INTERVAL_RESET = 1000;
   localparam int ALARM_HIGH_RESET = 10'h3FF;
   localparam int ALARM_LOW_RESET = 0;
+  localparam logic [31:0] COUNTER_LIMIT = 32'hFFFF_FFFF;
 
   // Top register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -70,6 +71,16 @@
     return partition_address(pipe, base + 10'(4 * source));
   endfunction
 
+  // Event counters: the top's five and the ten of each partition window
+  function automatic bit is_counter_address(logic [15:0] address);
+    logic [9:0] offset;
+    offset = {address[9:2], 2'b00};
+    if (address[15:2] >= ADDR_LOOKUPS[15:2] && address[15:2] <= ADDR_MIRRORED[15:2]) return 1;
+    if (address[15:12] != 4'h1) return 0;
+    return (offset >= OFFSET_LOSS && offset <= OFFSET_LOSS + 10'h8) || (offset >= OFFSET_INHIBITED && offset <= OFFSET_INHIBITED + 10'h8)
+           || (offset >= OFFSET_ACCEPTED && offset <= OFFSET_ACCEPTED + 10'h8) || offset == OFFSET_DOWNSCALED;
+  endfunction
+
   function automatic logic [15:0] downscale_match_address(int pipe, int line);
     return partition_address(pipe, OFFSET_DOWNSCALE + 10'(8 * line));
   endfunction
@@ -521,6 +532,42 @@
     endfunction
   endclass
 
+  // Counters stop at their limit
+  function automatic logic [31:0] counter_step(logic [31:0] value);
+    return (value == COUNTER_LIMIT) ? value : value + 32'd1;
+  endfunction
+
+  // One event counter, edge by edge. A load takes the written value, and an event of the same edge counts on it.
+  // The partition registers each event and adds it at the next edge. Its read adds a pending event below the
+  // limit, and a load drops the pending event of the edge before. The top adds at once, and both read the same.
+  class event_counter_model;
+    bit          registered;
+    logic [31:0] count;
+    bit          pending;
+
+    function new(bit registered = 0);
+      this.registered = registered;
+      count = '0;
+      pending = 0;
+    endfunction
+
+    function void clock(bit load, logic [31:0] value, bit counted);
+      logic [31:0] base;
+      if (registered) begin
+        if (load) count = value;
+        else if (pending) count = counter_step(count);
+        pending = counted;
+      end else begin
+        base = load ? value : count;
+        count = counted ? counter_step(base) : base;
+      end
+    endfunction
+
+    function logic [31:0] read();
+      return (registered && pending) ? counter_step(count) : count;
+    endfunction
+  endclass
+
   // Capture partition: inhibit, force, downscaling, ring slots and the partition counters
   class capture_model;
     bit          inhibit[SOURCES];
@@ -567,18 +614,33 @@
       return value;
     endfunction
 
+    function void load_counter(logic [9:0] offset, logic [31:0] value);
+      int source;
+      source = int'(offset[3:2]);
+      if (offset == OFFSET_DOWNSCALED) begin
+        downscaled = value;
+        return;
+      end
+      case ({offset[9:4], 4'h0})
+        OFFSET_LOSS: loss[source] = value;
+        OFFSET_INHIBITED: inhibited[source] = value;
+        OFFSET_ACCEPTED: accepted[source] = value;
+        default: ;
+      endcase
+    endfunction
+
     // An event taken alone (its holding register was empty): inhibited, downscaled, or kept in a slot
     function outcome_e take(int source, logic [8:0] reason, output logic [7:0] slot);
       slot = write_slot;
       if (inhibit[source]) begin
-        inhibited[source]++;
+        inhibited[source] = counter_step(inhibited[source]);
         return OUTCOME_INHIBITED;
       end
       if (!downscale.keep(reason, force_source[source])) begin
-        downscaled++;
+        downscaled = counter_step(downscaled);
         return OUTCOME_DOWNSCALED;
       end
-      accepted[source]++;
+      accepted[source] = counter_step(accepted[source]);
       write_slot++;
       return VERDICT_MIRRORED;
     endfunction
@@ -663,7 +725,7 @@
         prediction.outcome = taken;
         return prediction;
       end
-      lookups++;
+      lookups = counter_step(lookups);
       token = buckets[reason_bucket(reason)].token_ok(now);
       hit = table_model.lookup(prediction.hash, reason, token == CERTAIN_YES, room_ok, now);
       if (token == UNCERTAIN && hit != CERTAIN_YES && room_ok) table_model.forget_origin();
@@ -711,13 +773,47 @@
 
     function void count(outcome_e outcome);
       case (outcome)
-        VERDICT_MIRRORED: mirrored++;
-        VERDICT_SUPPRESSED: suppressed++;
-        VERDICT_RATE_LIMITED: rate_limited++;
-        VERDICT_BUSY: busy++;
+        VERDICT_MIRRORED: mirrored = counter_step(mirrored);
+        VERDICT_SUPPRESSED: suppressed = counter_step(suppressed);
+        VERDICT_RATE_LIMITED: rate_limited = counter_step(rate_limited);
+        VERDICT_BUSY: busy = counter_step(busy);
         default: ;
       endcase
     endfunction
+
+    // A write with a full strobe to a counter address; other addresses are left to their own functions
+    function void load_counter(logic [15:0] address, logic [31:0] value);
+      if (!is_counter_address(address)) return;
+      if (address[15:12] == 4'h1) begin
+        partitions[int'(address[11:10])].load_counter({address[9:2], 2'b00}, value);
+        return;
+      end
+      case ({address[15:2], 2'b00})
+        ADDR_LOOKUPS: lookups = value;
+        ADDR_SUPPRESSED: suppressed = value;
+        ADDR_RATE_LIMITED: rate_limited = value;
+        ADDR_BUSY: busy = value;
+        default: mirrored = value;
+      endcase
+    endfunction
+
+    // Counts that the bench read after a phase the model does not follow
+    function void adopt_counters(counter_set_t counters);
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        for (int source = 0; source < SOURCES; source++) begin
+          partitions[pipe].loss[source] = counters.loss[SOURCES * pipe + source];
+          partitions[pipe].inhibited[source] = counters.inhibited[SOURCES * pipe + source];
+          partitions[pipe].accepted[source] = counters.accepted[SOURCES * pipe + source];
+        end
+        partitions[pipe].downscaled = counters.downscaled[pipe];
+      end
+      lookups = counters.lookups;
+      suppressed = counters.suppressed;
+      rate_limited = counters.rate_limited;
+      busy = counters.busy;
+      mirrored = counters.mirrored;
+      sequence_number = counters.sequence_number;
+    endfunction
   endclass
 
   // The bench's own tally of what it sent and saw
@@ -727,8 +823,11 @@
     longint       mirrored [LANES];
     longint       slot_gaps [PIPES];
     int           last_slot [PIPES];
+    bit           slot_known [PIPES];
+    logic [7:0]   write_slot [PIPES];
     longint       packets;
     logic [31:0]  next_sequence;
+    int           loads;
   } snapshot_t;
 
   typedef enum int {
@@ -750,6 +849,8 @@
       snapshot.counters.downscaled[pipe] = 0;
       snapshot.slot_gaps[pipe] = 0;
       snapshot.last_slot[pipe] = 255;
+      snapshot.slot_known[pipe] = 1;
+      snapshot.write_slot[pipe] = 0;
     end
     snapshot.counters.lookups = 0;
     snapshot.counters.suppressed = 0;
@@ -759,16 +860,36 @@
     snapshot.counters.sequence_number = 0;
     snapshot.packets = 0;
     snapshot.next_sequence = 0;
+    snapshot.loads = 0;
     return snapshot;
   endfunction
 
+  function automatic bit counters_saturated(counter_set_t counters);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (counters.loss[lane] == COUNTER_LIMIT || counters.inhibited[lane] == COUNTER_LIMIT || counters.accepted[lane] == COUNTER_LIMIT) return 1;
+    end
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      if (counters.downscaled[pipe] == COUNTER_LIMIT) return 1;
+    end
+    return counters.lookups == COUNTER_LIMIT || counters.suppressed == COUNTER_LIMIT || counters.rate_limited == COUNTER_LIMIT
+           || counters.busy == COUNTER_LIMIT || counters.mirrored == COUNTER_LIMIT;
+  endfunction
+
   // Conservation between two snapshots of a drained unit: every sampled event ends in exactly one partition
   // counter, every accepted event in exactly one verdict, every mirrored event in one packet, and the slots of
-  // the packets show as many accepted events without a packet as the counters.
+  // the packets show as many accepted events without a packet as the counters. The counts add up only between
+  // loads and below the limit.
   class event_accounts;
-    // Accepted events after the last packet of a pipe, from the slot of that packet
-    static function longint trailing(longint accepted_total, int slot);
-      return (accepted_total - 1 - longint'(slot)) & 255;
+    // Accepted events after the last packet of a pipe, from the ring's next write slot
+    static function longint trailing(logic [7:0] write_slot, int slot);
+      return (longint'(write_slot) - 1 - longint'(slot)) & 255;
+    endfunction
+
+    // Why a pair of snapshots cannot be compared, or "" when it can
+    static function string incomparable(snapshot_t start, snapshot_t now);
+      if (now.loads != start.loads) return $sformatf("%0d counter loads lie between the snapshots", now.loads - start.loads);
+      if (counters_saturated(start.counters) || counters_saturated(now.counters)) return "a counter is at its limit";
+      return "";
     endfunction
 
     static function string conservation(snapshot_t start, snapshot_t now, expectation_e expectation, bit check_slots);
@@ -780,15 +901,11 @@
         longint sent;
         longint counted;
         longint accepted;
-        longint accepted_total;
-        longint accepted_before;
         longint mirrored;
         longint unmirrored;
         sent = 0;
         counted = longint'(now.counters.downscaled[pipe] - start.counters.downscaled[pipe]);
         accepted = 0;
-        accepted_total = 0;
-        accepted_before = 0;
         mirrored = 0;
         for (int source = 0; source < SOURCES; source++) begin
           int lane;
@@ -814,17 +931,18 @@
           sent += now.sent[lane] - start.sent[lane];
           counted += lane_counted;
           accepted += lane_accepted;
-          accepted_total += longint'(now.counters.accepted[lane]);
-          accepted_before += longint'(start.counters.accepted[lane]);
           mirrored += lane_mirrored;
         end
         if (counted != sent) begin
           return $sformatf("pipe %0d was sent %0d events and counts %0d as accepted, lost, inhibited or downscaled", pipe, sent,
                            counted);
         end
+        if (check_slots && !(start.slot_known[pipe] && now.slot_known[pipe])) begin
+          return $sformatf("pipe %0d: the bench does not know the ring's write slot", pipe);
+        end
         if (check_slots) begin
-          unmirrored = now.slot_gaps[pipe] - start.slot_gaps[pipe] + trailing(accepted_total, now.last_slot[pipe])
-                       - trailing(accepted_before, start.last_slot[pipe]);
+          unmirrored = now.slot_gaps[pipe] - start.slot_gaps[pipe] + trailing(now.write_slot[pipe], now.last_slot[pipe])
+                       - trailing(start.write_slot[pipe], start.last_slot[pipe]);
           if (unmirrored != accepted - mirrored) begin
             return $sformatf("pipe %0d: the slots show %0d accepted events without a packet, the counters %0d", pipe, unmirrored,
                              accepted - mirrored);
