// Reference model of the drop-event mirror capture unit, used by the testbench as its scoreboard logic
package dmc_model_pkg;

  localparam int PIPES = 4;
  localparam int SOURCES = 3;
  localparam int SETS = 2048;
  localparam int WAYS = 4;
  localparam int BUCKETS = 16;
  localparam int DOWNSCALE_LINES = 16;
  localparam int RING_SLOTS = 256;
  localparam int TABLE_CLEAR_CYCLES = 2048;

  // Sweep round: at least two cycles per entry. At most four per valid entry while the lookups write the bank
  // rarely, which covers single events and a storm of one flow. When every lookup inserts, a bank that takes at
  // most 30% of the inserts needs 4 * SETS / 0.7 cycles, rounded up.
  localparam longint ROUND_MIN = 2 * SETS;
  localparam longint ROUND_MAX_LOADED = 4 * SETS + 64;
  localparam longint ROUND_MAX_INSERTS = 11703;
  localparam logic [31:0] ID_VALUE = 32'h444D_4301;
  localparam int LIFETIME_RESET = 16;
  localparam int SENSOR_INTERVAL_RESET = 1000;
  localparam int ALARM_HIGH_RESET = 10'h3FF;
  localparam int ALARM_LOW_RESET = 0;
  localparam logic [31:0] COUNTER_LIMIT = 32'hFFFF_FFFF;

  // Top register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_LIFETIME = 16'h0008;
  localparam logic [15:0] ADDR_LOOKUPS = 16'h0010;
  localparam logic [15:0] ADDR_SUPPRESSED = 16'h0014;
  localparam logic [15:0] ADDR_RATE_LIMITED = 16'h0018;
  localparam logic [15:0] ADDR_BUSY = 16'h001C;
  localparam logic [15:0] ADDR_MIRRORED = 16'h0020;
  localparam logic [15:0] ADDR_SEQUENCE = 16'h0024;
  localparam logic [15:0] ADDR_CYCLE_LO = 16'h0028;
  localparam logic [15:0] ADDR_CYCLE_HI = 16'h002C;
  localparam logic [15:0] ADDR_SENSOR_CONTROL = 16'h0200;
  localparam logic [15:0] ADDR_SENSOR_INTERVAL = 16'h0204;
  localparam logic [15:0] ADDR_ALARM_HIGH = 16'h0208;
  localparam logic [15:0] ADDR_ALARM_LOW = 16'h020C;
  localparam logic [15:0] ADDR_SENSOR_CODES = 16'h0210;
  localparam logic [15:0] ADDR_SENSOR_STATUS = 16'h0214;

  // Partition register offsets
  localparam logic [9:0] OFFSET_CONTROL = 10'h000;
  localparam logic [9:0] OFFSET_STATUS = 10'h004;
  localparam logic [9:0] OFFSET_LOSS = 10'h010;
  localparam logic [9:0] OFFSET_INHIBITED = 10'h020;
  localparam logic [9:0] OFFSET_ACCEPTED = 10'h030;
  localparam logic [9:0] OFFSET_DOWNSCALED = 10'h03C;
  localparam logic [9:0] OFFSET_DOWNSCALE = 10'h100;

  function automatic logic [15:0] bucket_period_address(int bucket);
    return 16'h0100 + 16'(8 * bucket);
  endfunction

  function automatic logic [15:0] bucket_burst_address(int bucket);
    return 16'h0104 + 16'(8 * bucket);
  endfunction

  function automatic logic [15:0] bucket_tokens_address(int bucket);
    return 16'h0180 + 16'(4 * bucket);
  endfunction

  function automatic logic [15:0] partition_address(int pipe, logic [9:0] offset);
    return 16'h1000 + 16'(16'h0400 * pipe) + 16'(offset);
  endfunction

  function automatic logic [15:0] source_counter_address(int pipe, logic [9:0] base, int source);
    return partition_address(pipe, base + 10'(4 * source));
  endfunction

  // Event counters: the top's five and the ten of each partition window
  function automatic bit is_counter_address(logic [15:0] address);
    logic [9:0] offset;
    offset = {address[9:2], 2'b00};
    if (address[15:2] >= ADDR_LOOKUPS[15:2] && address[15:2] <= ADDR_MIRRORED[15:2]) return 1;
    if (address[15:12] != 4'h1) return 0;
    return (offset >= OFFSET_LOSS && offset <= OFFSET_LOSS + 10'h8) || (offset >= OFFSET_INHIBITED && offset <= OFFSET_INHIBITED + 10'h8)
           || (offset >= OFFSET_ACCEPTED && offset <= OFFSET_ACCEPTED + 10'h8) || offset == OFFSET_DOWNSCALED;
  endfunction

  function automatic logic [15:0] downscale_match_address(int pipe, int line);
    return partition_address(pipe, OFFSET_DOWNSCALE + 10'(8 * line));
  endfunction

  function automatic logic [15:0] downscale_ratio_address(int pipe, int line);
    return partition_address(pipe, OFFSET_DOWNSCALE + 10'(8 * line + 4));
  endfunction

  // Event and descriptor layout
  typedef struct packed {
    logic [127:0] flow_key;
    logic [63:0]  descriptor;
    logic [255:0] header;
  } drop_event_t;

  function automatic logic [63:0] make_descriptor(logic [8:0] reason, logic [8:0] ingress_port, logic [8:0] egress_port,
                                                  logic [4:0] queue, logic [13:0] length, logic [17:0] timestamp);
    return {timestamp, length, queue, egress_port, ingress_port, reason};
  endfunction

  function automatic logic [8:0] descriptor_reason(logic [63:0] descriptor);
    return descriptor[8:0];
  endfunction

  function automatic logic [3:0] reason_bucket(logic [8:0] reason);
    return reason[8:5];
  endfunction

  // Flow hash: bit-serial CRC-32 (IEEE 802.3, reflected), flow key bit 0 first, then reason bit 0 to 8
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic message_bit);
    logic feedback;
    feedback = crc[0] ^ message_bit;
    return (crc >> 1) ^ (feedback ? 32'hEDB8_8320 : 32'h0);
  endfunction

  function automatic logic [31:0] flow_hash(logic [127:0] flow_key, logic [8:0] reason);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 128; i++) begin
      crc = crc32_step(crc, flow_key[i]);
    end
    for (int i = 0; i < 9; i++) begin
      crc = crc32_step(crc, reason[i]);
    end
    return ~crc;
  endfunction

  // Standard check value of CRC-32 over the bytes "123456789"
  function automatic bit crc32_self_test();
    logic [31:0] crc;
    logic [71:0] message;
    message = "987654321";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 72; i++) begin
      crc = crc32_step(crc, message[i]);
    end
    return ~crc == 32'hCBF4_3926;
  endfunction

  function automatic logic [10:0] hash_set(logic [31:0] hash);
    return hash[10:0];
  endfunction

  function automatic logic [20:0] hash_tag(logic [31:0] hash);
    return hash[31:11];
  endfunction

  // Mirror packet: shim and the two beats
  typedef struct packed {
    logic [41:0] zero;
    logic [63:0] cycle_time;
    logic [31:0] sequence_number;
    logic [31:0] hash;
    logic [7:0]  slot;
    logic [8:0]  reason;
    logic        forced;
    logic [1:0]  source;
    logic [1:0]  pipe;
  } mirror_shim_t;

  function automatic mirror_shim_t make_shim(int pipe, int source, bit forced, logic [8:0] reason, logic [7:0] slot,
                                             logic [31:0] hash, logic [31:0] sequence_number, logic [63:0] cycle_time);
    mirror_shim_t shim;
    shim.zero = '0;
    shim.cycle_time = cycle_time;
    shim.sequence_number = sequence_number;
    shim.hash = hash;
    shim.slot = slot;
    shim.reason = reason;
    shim.forced = forced;
    shim.source = 2'(source);
    shim.pipe = 2'(pipe);
    return shim;
  endfunction

  function automatic logic [255:0] first_beat(mirror_shim_t shim, logic [63:0] descriptor);
    return {descriptor, shim};
  endfunction

  function automatic logic [255:0] last_beat(logic [255:0] header);
    return header;
  endfunction

  function automatic mirror_shim_t beat_shim(logic [255:0] beat);
    return mirror_shim_t'(beat[191:0]);
  endfunction

  function automatic logic [63:0] beat_descriptor(logic [255:0] beat);
    return beat[255:192];
  endfunction

  // Verdict rules
  typedef enum int {
    VERDICT_MIRRORED,
    VERDICT_SUPPRESSED,
    VERDICT_RATE_LIMITED,
    VERDICT_BUSY,
    OUTCOME_INHIBITED,
    OUTCOME_DOWNSCALED,
    OUTCOME_LOST,
    OUTCOME_UNKNOWN
  } outcome_e;

  function automatic outcome_e verdict_rule(bit hit, bit forced, bit token_ok, bit room_ok);
    if (hit && !forced) return VERDICT_SUPPRESSED;
    if (!token_ok) return VERDICT_RATE_LIMITED;
    if (!room_ok) return VERDICT_BUSY;
    return VERDICT_MIRRORED;
  endfunction

  typedef enum int {
    CERTAIN_NO,
    CERTAIN_YES,
    UNCERTAIN
  } certainty_e;

  // Suppression table: four ways of 2,048 sets. The sweep's timing is not visible at the ports, so an entry's age is
  // known only as bounds: after its last write it stays valid for at least LIFETIME - 1 shortest rounds and is gone
  // after LIFETIME longest rounds. Lookups between those bounds are reported as uncertain. So is every entry that
  // the sweep may have cleared while LIFETIME was 0, and every entry of a set whose victim could not be told.
  // Ties go to the first way counted from the tie origin, which moves on with every insert. Once the model cannot
  // tell whether a lookup inserted, it no longer knows the origin, and every later victim is uncertain.
  class suppression_table_model;
    typedef struct {
      bit          valid;
      logic [20:0] tag;
      logic [8:0]  reason;
      longint      written_at;
      bit          doubtful;
    } entry_t;

    entry_t entries[SETS][WAYS];
    bit     doubtful[SETS];
    int     lifetime;
    longint round_min;
    longint round_max;
    longint inserts;
    bit     origin_known;

    function new(longint round_min = ROUND_MIN, longint round_max = ROUND_MAX_LOADED);
      this.round_min = round_min;
      this.round_max = round_max;
      reset();
    endfunction

    function void reset();
      lifetime = LIFETIME_RESET;
      inserts = 0;
      origin_known = 1;
      clear();
    endfunction

    function int tie_origin();
      return int'(inserts % WAYS);
    endfunction

    function void forget_origin();
      origin_known = 0;
    endfunction

    function void write_lifetime(int value);
      if (lifetime == 0 && value != 0) begin
        foreach (entries[set, way]) begin
          if (entries[set][way].valid) entries[set][way].doubtful = 1;
        end
      end
      lifetime = value & 8'hFF;
    endfunction

    function bit set_empty(int set);
      for (int way = 0; way < WAYS; way++) begin
        if (entries[set][way].valid) return 0;
      end
      return !doubtful[set];
    endfunction

    function void clear();
      foreach (entries[set, way]) begin
        entries[set][way].valid = 0;
        entries[set][way].tag = '0;
        entries[set][way].reason = '0;
        entries[set][way].written_at = 0;
        entries[set][way].doubtful = 0;
      end
      foreach (doubtful[set]) doubtful[set] = 0;
    endfunction

    function certainty_e entry_valid(int set, int way, longint now);
      entry_t entry;
      entry = entries[set][way];
      if (!entry.valid || lifetime == 0) return CERTAIN_NO;
      if (entry.doubtful) return UNCERTAIN;
      if (now - entry.written_at < longint'(lifetime - 1) * round_min) return CERTAIN_YES;
      if (now - entry.written_at > longint'(lifetime) * round_max) return CERTAIN_NO;
      return UNCERTAIN;
    endfunction

    function certainty_e probe(logic [31:0] hash, logic [8:0] reason, longint now, output int way_found);
      int set;
      certainty_e found;
      set = int'(hash_set(hash));
      found = (doubtful[set] && lifetime != 0) ? UNCERTAIN : CERTAIN_NO;
      way_found = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (entries[set][way].valid && entries[set][way].tag == hash_tag(hash) && entries[set][way].reason == reason) begin
          certainty_e state;
          state = entry_valid(set, way, now);
          if (state != CERTAIN_NO) begin
            found = state;
            way_found = way;
          end
        end
      end
      return found;
    endfunction

    // First way that is not live, else the oldest, both counted from the tie origin. When the choice is not
    // certain, every entry that the table may have replaced instead is put in doubt.
    function int victim(int set, longint now, output bit certain);
      int chosen;
      int oldest;
      certain = !doubtful[set] && origin_known;
      chosen = -1;
      for (int step = 0; step < WAYS && chosen < 0; step++) begin
        int way;
        certainty_e state;
        way = (tie_origin() + step) % WAYS;
        state = entry_valid(set, way, now);
        if (state == CERTAIN_NO) chosen = way;
        if (state == UNCERTAIN) certain = 0;
      end
      oldest = tie_origin();
      for (int step = 1; step < WAYS; step++) begin
        int way;
        way = (tie_origin() + step) % WAYS;
        if (entries[set][way].written_at < entries[set][oldest].written_at) oldest = way;
      end
      if (chosen < 0) begin
        chosen = oldest;
        for (int way = 0; way < WAYS; way++) begin
          if (way != oldest && entries[set][way].written_at - entries[set][oldest].written_at < round_max) certain = 0;
        end
      end
      if (!certain) begin
        doubtful[set] = 1;
        for (int way = 0; way < WAYS; way++) begin
          bit maybe_free;
          bit maybe_oldest;
          maybe_free = entry_valid(set, way, now) == UNCERTAIN;
          maybe_oldest = entry_valid(set, chosen, now) != CERTAIN_NO
                         && entries[set][way].written_at - entries[set][oldest].written_at < round_max;
          if (maybe_free || maybe_oldest) entries[set][way].doubtful = 1;
        end
      end
      return chosen;
    endfunction

    function void write_entry(int set, int way, logic [31:0] hash, logic [8:0] reason, longint now);
      entries[set][way].valid = 1;
      entries[set][way].tag = hash_tag(hash);
      entries[set][way].reason = reason;
      entries[set][way].written_at = now;
      entries[set][way].doubtful = 0;
      inserts++;
    endfunction

    // One lookup with its write-back; the result is what the table holds for the flow
    function certainty_e lookup(logic [31:0] hash, logic [8:0] reason, bit token_ok, bit room_ok, longint now);
      int way;
      int set;
      bit certain;
      certainty_e hit;
      set = int'(hash_set(hash));
      hit = probe(hash, reason, now, way);
      if (hit == CERTAIN_YES) begin
        entries[set][way].written_at = now;
      end
      if (hit != CERTAIN_YES && token_ok && room_ok) begin
        // An entry that may have expired is rewritten where it was, and whether the table inserted stays open
        if (hit == UNCERTAIN) forget_origin();
        if (way < 0) begin
          way = victim(set, now, certain);
        end else begin
          doubtful[set] = 1;
        end
        write_entry(set, way, hash, reason, now);
      end
      return hit;
    endfunction

    // A lookup seen to miss and insert, from a mirrored packet of an unforced event. Its flow was not live, so the
    // victim is chosen as if any entry of the flow were gone. Returns the way and whether it is certain.
    function int observed_insert(logic [31:0] hash, logic [8:0] reason, longint now, output bit certain);
      int set;
      int way;
      set = int'(hash_set(hash));
      for (int index = 0; index < WAYS; index++) begin
        if (entries[set][index].tag == hash_tag(hash) && entries[set][index].reason == reason) entries[set][index].valid = 0;
      end
      way = victim(set, now, certain);
      write_entry(set, way, hash, reason, now);
      return way;
    endfunction
  endclass

  // Token bucket: a token every PERIOD core cycles up to BURST; PERIOD 0 means unlimited. The refill phase is known
  // only to a few cycles, so the count is kept as bounds.
  class token_bucket_model;
    localparam longint PHASE_SLACK = 3;

    int     period;
    int     burst;
    int     tokens_low;
    int     tokens_high;
    longint period_written_at;
    longint counted_to;

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      period = 0;
      burst = 0;
      tokens_low = 0;
      tokens_high = 0;
      period_written_at = now;
      counted_to = now;
    endfunction

    function longint refills_by(longint time_point, longint slack);
      longint elapsed;
      elapsed = time_point - period_written_at + slack;
      return (elapsed < 0) ? 0 : elapsed / period;
    endfunction

    function void advance(longint now);
      longint gain_low;
      longint gain_high;
      if (period != 0 && now > counted_to) begin
        gain_low = refills_by(now, -PHASE_SLACK) - refills_by(counted_to, PHASE_SLACK);
        gain_high = refills_by(now, PHASE_SLACK) - refills_by(counted_to, -PHASE_SLACK);
        if (gain_low < 0) gain_low = 0;
        tokens_low = int'((tokens_low + gain_low > burst) ? burst : tokens_low + gain_low);
        tokens_high = int'((tokens_high + gain_high > burst) ? burst : tokens_high + gain_high);
      end
      if (now > counted_to) counted_to = now;
    endfunction

    function void write_period(int value, longint now);
      advance(now);
      period = value & 16'hFFFF;
      period_written_at = now;
      counted_to = now;
    endfunction

    function void write_burst(int value, longint now);
      advance(now);
      burst = value & 8'hFF;
      if (tokens_low > burst) tokens_low = burst;
      if (tokens_high > burst) tokens_high = burst;
    endfunction

    function bit unlimited();
      return period == 0;
    endfunction

    function certainty_e token_ok(longint now);
      advance(now);
      if (unlimited()) return CERTAIN_YES;
      if (tokens_low > 0) return CERTAIN_YES;
      if (tokens_high == 0) return CERTAIN_NO;
      return UNCERTAIN;
    endfunction

    function void consume();
      if (unlimited()) return;
      if (tokens_low > 0) tokens_low--;
      if (tokens_high > 0) tokens_high--;
    endfunction
  endclass

  // Downscale lines of one partition
  class downscale_model;
    bit          enable[DOWNSCALE_LINES];
    logic [8:0]  reason[DOWNSCALE_LINES];
    logic [15:0] ratio[DOWNSCALE_LINES];
    int          count[DOWNSCALE_LINES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        enable[line] = 0;
        reason[line] = '0;
        ratio[line] = '0;
        count[line] = 0;
      end
    endfunction

    // A write to either register of a line restarts its counter
    function void write_line(int line, bit line_enable, logic [8:0] line_reason, logic [15:0] line_ratio);
      enable[line] = line_enable;
      reason[line] = line_reason;
      ratio[line] = line_ratio;
      count[line] = 0;
    endfunction

    function int matching_line(logic [8:0] event_reason);
      for (int line = 0; line < DOWNSCALE_LINES; line++) begin
        if (enable[line] && reason[line] == event_reason) return line;
      end
      return -1;
    endfunction

    // Whether a taken event is kept; forced events bypass the lines and leave the counters alone
    function bit keep(logic [8:0] event_reason, bit forced);
      int line;
      bit kept;
      if (forced) return 1;
      line = matching_line(event_reason);
      if (line < 0) return 1;
      if (ratio[line] <= 1) return 1;
      kept = count[line] == 0;
      count[line] = (count[line] >= int'(ratio[line]) - 1) ? 0 : count[line] + 1;
      return kept;
    endfunction
  endclass

  // Counters stop at their limit
  function automatic logic [31:0] counter_step(logic [31:0] value);
    return (value == COUNTER_LIMIT) ? value : value + 32'd1;
  endfunction

  // One event counter, edge by edge. A load takes the written value, and an event of the same edge counts on it.
  // The partition registers each event and adds it at the next edge. Its read adds a pending event below the
  // limit, and a load drops the pending event of the edge before. The top adds at once, and both read the same.
  class event_counter_model;
    bit          registered;
    logic [31:0] count;
    bit          pending;

    function new(bit registered = 0);
      this.registered = registered;
      count = '0;
      pending = 0;
    endfunction

    function void clock(bit load, logic [31:0] value, bit counted);
      logic [31:0] base;
      if (registered) begin
        if (load) count = value;
        else if (pending) count = counter_step(count);
        pending = counted;
      end else begin
        base = load ? value : count;
        count = counted ? counter_step(base) : base;
      end
    endfunction

    function logic [31:0] read();
      return (registered && pending) ? counter_step(count) : count;
    endfunction
  endclass

  // Capture partition: inhibit, force, downscaling, ring slots and the partition counters
  class capture_model;
    bit          inhibit[SOURCES];
    bit          force_source[SOURCES];
    downscale_model downscale;
    logic [7:0]  write_slot;
    logic [31:0] loss[SOURCES];
    logic [31:0] inhibited[SOURCES];
    logic [31:0] accepted[SOURCES];
    logic [31:0] downscaled;

    function new();
      downscale = new();
      reset();
    endfunction

    function void reset();
      for (int source = 0; source < SOURCES; source++) begin
        inhibit[source] = 0;
        force_source[source] = 0;
        loss[source] = 0;
        inhibited[source] = 0;
        accepted[source] = 0;
      end
      downscaled = 0;
      write_slot = 0;
      downscale.reset();
    endfunction

    function void write_control(logic [31:0] value);
      for (int source = 0; source < SOURCES; source++) begin
        inhibit[source] = value[source];
        force_source[source] = value[4 + source];
      end
    endfunction

    function logic [31:0] control();
      logic [31:0] value;
      value = '0;
      for (int source = 0; source < SOURCES; source++) begin
        value[source] = inhibit[source];
        value[4 + source] = force_source[source];
      end
      return value;
    endfunction

    function void load_counter(logic [9:0] offset, logic [31:0] value);
      int source;
      source = int'(offset[3:2]);
      if (offset == OFFSET_DOWNSCALED) begin
        downscaled = value;
        return;
      end
      case ({offset[9:4], 4'h0})
        OFFSET_LOSS: loss[source] = value;
        OFFSET_INHIBITED: inhibited[source] = value;
        OFFSET_ACCEPTED: accepted[source] = value;
        default: ;
      endcase
    endfunction

    // An event taken alone (its holding register was empty): inhibited, downscaled, or kept in a slot
    function outcome_e take(int source, logic [8:0] reason, output logic [7:0] slot);
      slot = write_slot;
      if (inhibit[source]) begin
        inhibited[source] = counter_step(inhibited[source]);
        return OUTCOME_INHIBITED;
      end
      if (!downscale.keep(reason, force_source[source])) begin
        downscaled = counter_step(downscaled);
        return OUTCOME_DOWNSCALED;
      end
      accepted[source] = counter_step(accepted[source]);
      write_slot++;
      return VERDICT_MIRRORED;
    endfunction
  endclass

  // Counters of the unit
  localparam int LANES = PIPES * SOURCES;

  typedef struct {
    logic [31:0] loss [LANES];
    logic [31:0] inhibited [LANES];
    logic [31:0] accepted [LANES];
    logic [31:0] downscaled [PIPES];
    logic [31:0] lookups;
    logic [31:0] suppressed;
    logic [31:0] rate_limited;
    logic [31:0] busy;
    logic [31:0] mirrored;
    logic [31:0] sequence_number;
  } counter_set_t;

  // Prediction for one event sent alone into an idle unit
  typedef struct {
    outcome_e    outcome;
    bit          certain;
    int          pipe;
    int          source;
    bit          forced;
    logic [8:0]  reason;
    logic [7:0]  slot;
    logic [31:0] hash;
    logic [31:0] sequence_number;
  } prediction_t;

  // The whole unit, for events that each finish before the next one is taken
  class unit_model;
    capture_model partitions[PIPES];
    suppression_table_model table_model;
    token_bucket_model buckets[BUCKETS];
    logic [31:0] lookups;
    logic [31:0] suppressed;
    logic [31:0] rate_limited;
    logic [31:0] busy;
    logic [31:0] mirrored;
    logic [31:0] sequence_number;

    function new(longint round_min = ROUND_MIN, longint round_max = ROUND_MAX_LOADED);
      for (int pipe = 0; pipe < PIPES; pipe++) partitions[pipe] = new();
      for (int bucket = 0; bucket < BUCKETS; bucket++) buckets[bucket] = new();
      table_model = new(round_min, round_max);
      reset();
    endfunction

    function void reset(longint now = 0);
      for (int pipe = 0; pipe < PIPES; pipe++) partitions[pipe].reset();
      for (int bucket = 0; bucket < BUCKETS; bucket++) buckets[bucket].reset(now);
      table_model.reset();
      lookups = 0;
      suppressed = 0;
      rate_limited = 0;
      busy = 0;
      mirrored = 0;
      sequence_number = 0;
    endfunction

    function prediction_t offer(int pipe, int source, drop_event_t drop_event, bit room_ok, longint now);
      prediction_t prediction;
      outcome_e taken;
      certainty_e hit;
      certainty_e token;
      logic [8:0] reason;
      reason = descriptor_reason(drop_event.descriptor);
      prediction.pipe = pipe;
      prediction.source = source;
      prediction.reason = reason;
      prediction.forced = partitions[pipe].force_source[source];
      prediction.hash = flow_hash(drop_event.flow_key, reason);
      prediction.sequence_number = sequence_number;
      prediction.certain = 1;
      taken = partitions[pipe].take(source, reason, prediction.slot);
      if (taken != VERDICT_MIRRORED) begin
        prediction.outcome = taken;
        return prediction;
      end
      lookups = counter_step(lookups);
      token = buckets[reason_bucket(reason)].token_ok(now);
      hit = table_model.lookup(prediction.hash, reason, token == CERTAIN_YES, room_ok, now);
      if (token == UNCERTAIN && hit != CERTAIN_YES && room_ok) table_model.forget_origin();
      if (hit == UNCERTAIN && !prediction.forced) prediction.certain = 0;
      if (token == UNCERTAIN && (hit != CERTAIN_YES || prediction.forced)) prediction.certain = 0;
      prediction.outcome = verdict_rule(hit == CERTAIN_YES, prediction.forced, token == CERTAIN_YES, room_ok);
      count(prediction.outcome);
      if (prediction.outcome == VERDICT_MIRRORED) begin
        buckets[reason_bucket(reason)].consume();
        sequence_number++;
      end
      return prediction;
    endfunction

    function string compare_counters(counter_set_t counters);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int source = 0; source < SOURCES; source++) begin
          int lane;
          lane = SOURCES * pipe + source;
          if (counters.accepted[lane] != partitions[pipe].accepted[source]) begin
            return $sformatf("ACCEPTED of pipe %0d source %0d reads %0d, model %0d", pipe, source, counters.accepted[lane],
                             partitions[pipe].accepted[source]);
          end
          if (counters.inhibited[lane] != partitions[pipe].inhibited[source]) begin
            return $sformatf("INHIBITED of pipe %0d source %0d reads %0d, model %0d", pipe, source, counters.inhibited[lane],
                             partitions[pipe].inhibited[source]);
          end
          if (counters.loss[lane] != partitions[pipe].loss[source]) begin
            return $sformatf("LOSS of pipe %0d source %0d reads %0d, model %0d", pipe, source, counters.loss[lane],
                             partitions[pipe].loss[source]);
          end
        end
        if (counters.downscaled[pipe] != partitions[pipe].downscaled) begin
          return $sformatf("DOWNSCALED of pipe %0d reads %0d, model %0d", pipe, counters.downscaled[pipe], partitions[pipe].downscaled);
        end
      end
      if (counters.lookups != lookups) return $sformatf("LOOKUPS reads %0d, model %0d", counters.lookups, lookups);
      if (counters.suppressed != suppressed) return $sformatf("SUPPRESSED reads %0d, model %0d", counters.suppressed, suppressed);
      if (counters.rate_limited != rate_limited) return $sformatf("RATE_LIMITED reads %0d, model %0d", counters.rate_limited, rate_limited);
      if (counters.busy != busy) return $sformatf("BUSY reads %0d, model %0d", counters.busy, busy);
      if (counters.mirrored != mirrored) return $sformatf("MIRRORED reads %0d, model %0d", counters.mirrored, mirrored);
      if (counters.sequence_number != sequence_number) return $sformatf("SEQUENCE reads %0d, model %0d", counters.sequence_number, sequence_number);
      return "";
    endfunction

    function void count(outcome_e outcome);
      case (outcome)
        VERDICT_MIRRORED: mirrored = counter_step(mirrored);
        VERDICT_SUPPRESSED: suppressed = counter_step(suppressed);
        VERDICT_RATE_LIMITED: rate_limited = counter_step(rate_limited);
        VERDICT_BUSY: busy = counter_step(busy);
        default: ;
      endcase
    endfunction

    // A write with a full strobe to a counter address; other addresses are left to their own functions
    function void load_counter(logic [15:0] address, logic [31:0] value);
      if (!is_counter_address(address)) return;
      if (address[15:12] == 4'h1) begin
        partitions[int'(address[11:10])].load_counter({address[9:2], 2'b00}, value);
        return;
      end
      case ({address[15:2], 2'b00})
        ADDR_LOOKUPS: lookups = value;
        ADDR_SUPPRESSED: suppressed = value;
        ADDR_RATE_LIMITED: rate_limited = value;
        ADDR_BUSY: busy = value;
        default: mirrored = value;
      endcase
    endfunction

    // Counts that the bench read after a phase the model does not follow
    function void adopt_counters(counter_set_t counters);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int source = 0; source < SOURCES; source++) begin
          partitions[pipe].loss[source] = counters.loss[SOURCES * pipe + source];
          partitions[pipe].inhibited[source] = counters.inhibited[SOURCES * pipe + source];
          partitions[pipe].accepted[source] = counters.accepted[SOURCES * pipe + source];
        end
        partitions[pipe].downscaled = counters.downscaled[pipe];
      end
      lookups = counters.lookups;
      suppressed = counters.suppressed;
      rate_limited = counters.rate_limited;
      busy = counters.busy;
      mirrored = counters.mirrored;
      sequence_number = counters.sequence_number;
    endfunction
  endclass

  // The bench's own tally of what it sent and saw
  typedef struct {
    counter_set_t counters;
    longint       sent [LANES];
    longint       mirrored [LANES];
    longint       slot_gaps [PIPES];
    int           last_slot [PIPES];
    bit           slot_known [PIPES];
    logic [7:0]   write_slot [PIPES];
    longint       packets;
    logic [31:0]  next_sequence;
    int           loads;
  } snapshot_t;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_ALL_MIRRORED,
    EXPECT_ONLY_BUSY
  } expectation_e;

  function automatic snapshot_t zero_snapshot();
    snapshot_t snapshot;
    for (int lane = 0; lane < LANES; lane++) begin
      snapshot.counters.loss[lane] = 0;
      snapshot.counters.inhibited[lane] = 0;
      snapshot.counters.accepted[lane] = 0;
      snapshot.sent[lane] = 0;
      snapshot.mirrored[lane] = 0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      snapshot.counters.downscaled[pipe] = 0;
      snapshot.slot_gaps[pipe] = 0;
      snapshot.last_slot[pipe] = 255;
      snapshot.slot_known[pipe] = 1;
      snapshot.write_slot[pipe] = 0;
    end
    snapshot.counters.lookups = 0;
    snapshot.counters.suppressed = 0;
    snapshot.counters.rate_limited = 0;
    snapshot.counters.busy = 0;
    snapshot.counters.mirrored = 0;
    snapshot.counters.sequence_number = 0;
    snapshot.packets = 0;
    snapshot.next_sequence = 0;
    snapshot.loads = 0;
    return snapshot;
  endfunction

  function automatic bit counters_saturated(counter_set_t counters);
    for (int lane = 0; lane < LANES; lane++) begin
      if (counters.loss[lane] == COUNTER_LIMIT || counters.inhibited[lane] == COUNTER_LIMIT || counters.accepted[lane] == COUNTER_LIMIT) return 1;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (counters.downscaled[pipe] == COUNTER_LIMIT) return 1;
    end
    return counters.lookups == COUNTER_LIMIT || counters.suppressed == COUNTER_LIMIT || counters.rate_limited == COUNTER_LIMIT
           || counters.busy == COUNTER_LIMIT || counters.mirrored == COUNTER_LIMIT;
  endfunction

  // Conservation between two snapshots of a drained unit: every sampled event ends in exactly one partition
  // counter, every accepted event in exactly one verdict, every mirrored event in one packet, and the slots of
  // the packets show as many accepted events without a packet as the counters. The counts add up only between
  // loads and below the limit.
  class event_accounts;
    // Accepted events after the last packet of a pipe, from the ring's next write slot
    static function longint trailing(logic [7:0] write_slot, int slot);
      return (longint'(write_slot) - 1 - longint'(slot)) & 255;
    endfunction

    // Why a pair of snapshots cannot be compared, or "" when it can
    static function string incomparable(snapshot_t start, snapshot_t now);
      if (now.loads != start.loads) return $sformatf("%0d counter loads lie between the snapshots", now.loads - start.loads);
      if (counters_saturated(start.counters) || counters_saturated(now.counters)) return "a counter is at its limit";
      return "";
    endfunction

    static function string conservation(snapshot_t start, snapshot_t now, expectation_e expectation, bit check_slots);
      longint accepted_all;
      logic [31:0] lookups;
      logic [31:0] verdicts;
      accepted_all = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        longint sent;
        longint counted;
        longint accepted;
        longint mirrored;
        longint unmirrored;
        sent = 0;
        counted = longint'(now.counters.downscaled[pipe] - start.counters.downscaled[pipe]);
        accepted = 0;
        mirrored = 0;
        for (int source = 0; source < SOURCES; source++) begin
          int lane;
          longint lane_counted;
          longint lane_accepted;
          longint lane_mirrored;
          lane = SOURCES * pipe + source;
          lane_accepted = longint'(now.counters.accepted[lane] - start.counters.accepted[lane]);
          lane_mirrored = now.mirrored[lane] - start.mirrored[lane];
          lane_counted = lane_accepted + longint'(now.counters.loss[lane] - start.counters.loss[lane])
                         + longint'(now.counters.inhibited[lane] - start.counters.inhibited[lane]);
          // downscaled events are counted per pipe, so a source alone can only be bounded
          if (lane_counted > now.sent[lane] - start.sent[lane]) begin
            return $sformatf("pipe %0d source %0d counts %0d events, more than the %0d sent", pipe, source, lane_counted,
                             now.sent[lane] - start.sent[lane]);
          end
          if (lane_mirrored > lane_accepted) begin
            return $sformatf("pipe %0d source %0d mirrored %0d events and accepted %0d", pipe, source, lane_mirrored, lane_accepted);
          end
          if (expectation == EXPECT_ALL_MIRRORED && lane_mirrored != lane_accepted) begin
            return $sformatf("pipe %0d source %0d accepted %0d events and mirrored %0d", pipe, source, lane_accepted, lane_mirrored);
          end
          sent += now.sent[lane] - start.sent[lane];
          counted += lane_counted;
          accepted += lane_accepted;
          mirrored += lane_mirrored;
        end
        if (counted != sent) begin
          return $sformatf("pipe %0d was sent %0d events and counts %0d as accepted, lost, inhibited or downscaled", pipe, sent,
                           counted);
        end
        if (check_slots && !(start.slot_known[pipe] && now.slot_known[pipe])) begin
          return $sformatf("pipe %0d: the bench does not know the ring's write slot", pipe);
        end
        if (check_slots) begin
          unmirrored = now.slot_gaps[pipe] - start.slot_gaps[pipe] + trailing(now.write_slot[pipe], now.last_slot[pipe])
                       - trailing(start.write_slot[pipe], start.last_slot[pipe]);
          if (unmirrored != accepted - mirrored) begin
            return $sformatf("pipe %0d: the slots show %0d accepted events without a packet, the counters %0d", pipe, unmirrored,
                             accepted - mirrored);
          end
        end
        accepted_all += accepted;
      end
      lookups = now.counters.lookups - start.counters.lookups;
      verdicts = (now.counters.suppressed - start.counters.suppressed) + (now.counters.rate_limited - start.counters.rate_limited)
                 + (now.counters.busy - start.counters.busy) + (now.counters.mirrored - start.counters.mirrored);
      if (longint'(lookups) != accepted_all) return $sformatf("LOOKUPS grew by %0d, the partitions accepted %0d", lookups, accepted_all);
      if (verdicts != lookups) return $sformatf("the verdict counters grew by %0d, LOOKUPS by %0d", verdicts, lookups);
      if (longint'(now.counters.mirrored - start.counters.mirrored) != now.packets - start.packets) begin
        return $sformatf("MIRRORED grew by %0d, the stream carried %0d packets", now.counters.mirrored - start.counters.mirrored,
                         now.packets - start.packets);
      end
      if (now.counters.sequence_number != now.next_sequence) begin
        return $sformatf("SEQUENCE reads %0d, the next packet is number %0d", now.counters.sequence_number, now.next_sequence);
      end
      if (expectation != EXPECT_ANY && (now.counters.suppressed != start.counters.suppressed
                                        || now.counters.rate_limited != start.counters.rate_limited)) begin
        return "events were suppressed or rate-limited where every event is a new flow with unlimited tokens";
      end
      if (expectation == EXPECT_ALL_MIRRORED && now.counters.busy != start.counters.busy) return "events were refused as busy";
      return "";
    endfunction

    static function string summary(snapshot_t start, snapshot_t now);
      return $sformatf("%0d lookups, %0d mirrored, %0d busy, %0d suppressed, %0d rate-limited", now.counters.lookups - start.counters.lookups,
                       now.counters.mirrored - start.counters.mirrored, now.counters.busy - start.counters.busy,
                       now.counters.suppressed - start.counters.suppressed, now.counters.rate_limited - start.counters.rate_limited);
    endfunction
  endclass

  // Sensor alarm with hysteresis: set at or above the high threshold, cleared at or below the low one, set wins
  function automatic bit alarm_next(bit alarm, logic [9:0] temperature, logic [9:0] high, logic [9:0] low);
    if (temperature >= high) return 1;
    if (temperature <= low) return 0;
    return alarm;
  endfunction

endpackage
