// Stream stalls at full load, judged at the ports, included into dmc_tb

  localparam int STALL_LOAD_RATE = 358;
  localparam int STALL_WARMUP = 600;
  localparam int LONG_STALLS = 12;
  localparam int LONG_STALL_MIN = 400;
  localparam int LONG_STALL_MAX = 800;
  localparam int STORED_BEATS_FULL = 72;
  localparam int SHORT_STALL_IDLE = 11;
  localparam int SHORT_STALL_LONGEST = 19;
  localparam int SWEEP_LENGTHS = 33;
  localparam int SWEEP_PERIOD = 150;
  localparam int SWEEP_STALLS = 16;
  localparam int SWEEP_SETTLE = 300;
  localparam int BUSY_STALL = 2;
  localparam int BUSY_PERIOD = 100;
  localparam int BUSY_STALLS = 100;

  typedef struct packed {
    longint lookup_edge;
    longint first_edge;
    longint last_edge;
  } stream_packet_t;

  typedef struct packed {
    int     length;
    longint ready_edge;
    longint end_edge;
  } stall_window_t;

  typedef struct packed {
    int owed_beats;
    int first_grant;
    int idle_cycles;
    int idle_run;
    int stored_idle;
  } window_result_t;

  // Stream record
  bit             stream_logging = 0;
  bit             stream_partial = 0;
  longint         stream_edge = 0;
  longint         stream_first_edge = 0;
  longint         stream_lookup_edge = 0;
  stream_packet_t stream_packets [$];
  longint         stream_idle_edges [$];
  stall_window_t  stall_windows [$];

  // stream_edge counts every edge as cycle does, so it is the number of the edge being sampled. A shim carries the
  // count of its lookup's cycle 4, which reads k - 3 in the cycle after release edge k (edge 1 being core_release),
  // so the lookup's cycle 0 follows release edge count - 1, which is edge core_release + count - 2 here.
  always @(posedge core_clk) begin
    mirror_shim_t shim;
    stream_edge++;
    if (!stream_logging || !core_rst_n) begin
      stream_partial = 0;
    end else begin
      if (mirror_tready && !mirror_tvalid) stream_idle_edges.push_back(stream_edge);
      if (mirror_tvalid && mirror_tready && !mirror_tlast) begin
        shim = beat_shim(mirror_tdata);
        stream_first_edge = stream_edge;
        stream_lookup_edge = core_release + longint'(shim.cycle_time) - 2;
        stream_partial = 1;
      end
      if (mirror_tvalid && mirror_tready && mirror_tlast && stream_partial) begin
        stream_packets.push_back('{stream_lookup_edge, stream_first_edge, stream_edge});
        stream_partial = 0;
      end
    end
  end

  function automatic void clear_stream_record();
    stream_packets.delete();
    stream_idle_edges.delete();
    stall_windows.delete();
  endfunction

  // First recorded packet whose beat 1 transfers after the edge
  function automatic int packet_after(longint edge_number);
    int low;
    int high;
    low = 0;
    high = stream_packets.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (stream_packets[middle].last_edge > edge_number) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // A packet is granted in its lookup's cycle 0 and owes its beats from the edge that ends that cycle until its
  // beat 1 transfers. Packets leave in grant order, so the next one to finish is the oldest owed.
  function automatic bit beats_owed(longint edge_number);
    int index;
    index = packet_after(edge_number);
    return index < stream_packets.size() && stream_packets[index].lookup_edge < edge_number;
  endfunction

  // Stored idle cycles are those in which a packet granted before tready returned is still owed
  function automatic window_result_t judge_window(stall_window_t window);
    window_result_t result;
    longint previous;
    int run;
    result.owed_beats = 0;
    result.first_grant = -1;
    result.idle_cycles = 0;
    result.idle_run = 0;
    result.stored_idle = 0;

    // Owed beats and first grant
    foreach (stream_packets[index]) begin
      if (stream_packets[index].lookup_edge < window.ready_edge) begin
        result.owed_beats += int'(stream_packets[index].first_edge >= window.ready_edge);
        result.owed_beats += int'(stream_packets[index].last_edge >= window.ready_edge);
      end else if (result.first_grant < 0) begin
        // counted to the edge that ends cycle 0, as the interface specification counts it
        result.first_grant = int'(stream_packets[index].lookup_edge + 1 - window.ready_edge);
      end
    end

    // Idle cycles until the next stall
    previous = -1;
    run = 0;
    foreach (stream_idle_edges[index]) begin
      longint edge_number;
      edge_number = stream_idle_edges[index];
      if (edge_number >= window.ready_edge && edge_number < window.end_edge && beats_owed(edge_number)) begin
        run = edge_number == previous + 1 ? run + 1 : 1;
        previous = edge_number;
        result.idle_cycles++;
        if (run > result.idle_run) result.idle_run = run;
        if (stream_packets[packet_after(edge_number)].lookup_edge < window.ready_edge) result.stored_idle++;
      end
    end
    return result;
  endfunction

  // Stall steps

  task automatic stall_stream(input int length, output longint ready_edge);
    ready_mode = READY_NEVER;
    step(length);
    ready_mode = READY_ALWAYS;
    ready_edge = cycle + 1;
  endtask

  // A period is even, so the stalls of one series meet the lookup slots in one phase. Half-way through we wait one
  // cycle more to try the other phase.
  task automatic periodic_stalls(int length, int period, int count);
    for (int n = 0; n < count; n++) begin
      longint ready_edge;
      if (n == count / 2) step();
      if (n > 0) stall_windows[n - 1].end_edge = cycle + 1;
      stall_stream(length, ready_edge);
      stall_windows.push_back('{length, ready_edge, 0});
      step(period - length);
    end
    stall_windows[count - 1].end_edge = cycle + 1;
  endtask

  // Full load of fresh flows
  task automatic start_full_load(output snapshot_t start);
    write_lifetime(0);
    take_snapshot(start);
    ready_mode = READY_ALWAYS;
    start_generators(STALL_LOAD_RATE);
    step(STALL_WARMUP);
  endtask

  task automatic read_busy_counts(output logic [31:0] lookups, output logic [31:0] busy);
    csr_read(ADDR_LOOKUPS, lookups);
    csr_read(ADDR_BUSY, busy);
  endtask

  function automatic real percent_of(logic [31:0] part, logic [31:0] whole);
    if (whole == 0) return 0.0;
    return 100.0 * real'(part) / real'(whole);
  endfunction

  // Long stalls that fill the macro
  task automatic run_long_stalls();
    snapshot_t start;
    int resumed [2];
    int failures;
    cycle_limit = cycle + 40000;
    start_full_load(start);

    // Stalls of random length
    clear_stream_record();
    stream_logging = 1;
    for (int n = 0; n < LONG_STALLS; n++) begin
      longint ready_edge;
      int length;
      length = random_range(LONG_STALL_MIN, LONG_STALL_MAX);
      if (n > 0) stall_windows[n - 1].end_edge = cycle + 1;
      stall_stream(length, ready_edge);
      stall_windows.push_back('{length, ready_edge, 0});
      step(random_range(300, 400));
    end
    stall_windows[LONG_STALLS - 1].end_edge = cycle + 1;
    step(SWEEP_PERIOD);
    stream_logging = 0;

    // Grants resume and the stored beats leave without a gap
    resumed[0] = 0;
    resumed[1] = 0;
    failures = 0;
    foreach (stall_windows[index]) begin
      window_result_t result;
      result = judge_window(stall_windows[index]);
      $display("long stalls: stall of %0d cycles, %0d beats owed, first grant after %0d cycles, %0d idle cycles (%0d of them with stored beats owed)",
               stall_windows[index].length, result.owed_beats, result.first_grant, result.idle_cycles, result.stored_idle);
      if (result.first_grant == 64 || result.first_grant == 65) resumed[result.first_grant - 64]++;
      if (result.owed_beats < STORED_BEATS_FULL || (result.first_grant != 64 && result.first_grant != 65)
          || result.stored_idle != 0 || result.idle_cycles > 1) begin
        failures++;
      end
    end
    $display("long stalls: first grant after 64 cycles %0d times and after 65 cycles %0d times", resumed[0], resumed[1]);
    if (failures != 0) fail($sformatf("long stalls: %0d of %0d stalls failed", failures, LONG_STALLS));

    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "long stalls");
  endtask

  // Short stalls
  function automatic int sweep_length(int index);
    if (index < 30) return index + 1;
    if (index == 30) return 40;
    if (index == 31) return 60;
    return 100;
  endfunction

  // At full load every short stall leaves one more beat waiting, until the staging buffer spills into the macro and
  // the stream waits while arriving beats take the macro's port. The bounds are the figures measured here: at most
  // 11 idle cycles after a stall of up to 19 cycles, and after a longer one only the single cycle allowed before the
  // first new packet.
  task automatic run_stall_sweep();
    snapshot_t start;
    logic [31:0] lookups_before;
    logic [31:0] busy_before;
    logic [31:0] lookups_after;
    logic [31:0] busy_after;
    real busy_percent;
    int failures;
    cycle_limit = cycle + 140000;
    start_full_load(start);

    // Idle cycles by stall length
    $display("stall sweep: tready low for L cycles once every %0d cycles, %0d stalls each", SWEEP_PERIOD, SWEEP_STALLS);
    $display("stall sweep:   L  idle max  stored idle max  longest run  stalls with idle  busy %%");
    failures = 0;
    for (int index = 0; index < SWEEP_LENGTHS; index++) begin
      int length;
      int idle_max;
      int stored_max;
      int run_max;
      int stalls_idle;
      length = sweep_length(index);
      step(SWEEP_SETTLE);
      read_busy_counts(lookups_before, busy_before);
      clear_stream_record();
      stream_logging = 1;
      periodic_stalls(length, SWEEP_PERIOD, SWEEP_STALLS);
      read_busy_counts(lookups_after, busy_after);
      step(SWEEP_PERIOD);
      stream_logging = 0;

      idle_max = 0;
      stored_max = 0;
      run_max = 0;
      stalls_idle = 0;
      foreach (stall_windows[window]) begin
        window_result_t result;
        result = judge_window(stall_windows[window]);
        if (result.idle_cycles > idle_max) idle_max = result.idle_cycles;
        if (result.stored_idle > stored_max) stored_max = result.stored_idle;
        if (result.idle_run > run_max) run_max = result.idle_run;
        if (result.idle_cycles > 0) stalls_idle++;
      end
      $display("stall sweep: %3d  %8d  %15d  %11d  %16d  %6.2f", length, idle_max, stored_max, run_max, stalls_idle,
               percent_of(busy_after - busy_before, lookups_after - lookups_before));
      if (idle_max > SHORT_STALL_IDLE) failures++;
      if (length > SHORT_STALL_LONGEST && (stored_max != 0 || idle_max > 1)) failures++;
    end

    // BUSY share with tready low 2 cycles in 100
    step(SWEEP_SETTLE);
    read_busy_counts(lookups_before, busy_before);
    clear_stream_record();
    periodic_stalls(BUSY_STALL, BUSY_PERIOD, BUSY_STALLS);
    read_busy_counts(lookups_after, busy_after);
    busy_percent = percent_of(busy_after - busy_before, lookups_after - lookups_before);
    $display("stall sweep: tready low %0d cycles in %0d, %0d of %0d lookups refused as BUSY", BUSY_STALL, BUSY_PERIOD,
             busy_after - busy_before, lookups_after - lookups_before);
    $display("FIGURE busy_percent_2_in_100 %0.2f", busy_percent);
    if (failures != 0) fail($sformatf("stall sweep: %0d stall lengths left the stream idle beyond their bound", failures));

    drain();
    check_conservation(start, EXPECT_ONLY_BUSY, "stall sweep");
  endtask
