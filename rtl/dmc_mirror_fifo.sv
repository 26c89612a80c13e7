// Output stage of the mirror stream. Beats enter an eight-beat staging buffer, pass to a two-beat hold
// buffer and the port register, and go through the single-port 64-beat macro only after a stall has
// backed them up. While the macro holds data, reads take its port and new packets are admitted only
// if the staging buffer alone can take them, so the macro drains at one beat per cycle once the stream
// is ready again. A beat that arrives while the staging buffer is full pushes the buffer's oldest beat into
// the macro. All port decisions use registered state and the framer's registered beat_valid, and
// mirror_tready only gates the moves into the port register and the hold buffer.
module dmc_mirror_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  input  logic         room_ahead,
  output logic         room_ok,
  input  logic         grant_commit,

  output logic         mirror_tvalid,
  output logic         mirror_tlast,
  output logic [255:0] mirror_tdata,
  input  logic         mirror_tready
);

  localparam int STAGE_DEPTH = 8;

  // State
  logic [STAGE_DEPTH-1:0] stage_write_select;
  logic [STAGE_DEPTH-1:0] stage_read_select;
  logic [3:0]             stage_count;

  logic [6:0]             memory_count;
  logic [5:0]             memory_write_address;
  logic [5:0]             memory_read_address;
  logic                   read_pending;
  logic [255:0]           memory_read_data;

  logic [1:0]             hold_count;
  logic                   hold_write_index;
  logic                   hold_read_index;

  logic                   port_valid;
  logic                   port_last;
  logic [255:0]           port_data;

  logic [6:0]             committed;
  logic [6:0]             backlog;
  logic                   room_single;
  logic                   room_double;

  // Staging buffer
  logic [STAGE_DEPTH-1:0][255:0] stage_selected;
  logic [255:0]                  stage_head;

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic [255:0] entry;
    logic         stage_enable;
    logic         stage_clk;

    assign stage_enable = beat_valid && stage_write_select[i];

    dmc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry <= beat_data;
    end

    assign stage_selected[i] = entry & {256{stage_read_select[i]}};
  end

  always_comb begin
    stage_head = '0;
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      stage_head = stage_head | stage_selected[i];
    end
  end

  // Port schedule
  logic       stage_empty;
  logic       stage_full;
  logic       memory_empty;
  logic       memory_full;
  logic [1:0] output_count;
  logic       output_room;
  logic       bypass;
  logic       write_full;
  logic       memory_read;
  logic       write_drain;
  logic       memory_write;
  logic       stage_take;

  assign stage_empty = stage_count == 4'd0;
  assign stage_full = stage_count == 4'(STAGE_DEPTH);
  assign memory_empty = memory_count == 7'd0;
  assign memory_full = memory_count == 7'd64;
  assign output_count = hold_count + {1'b0, port_valid};

  // Hold buffer and port register take three beats, so a beat sent now or read now always fits
  // whatever mirror_tready does in between.
  assign output_room = {1'b0, output_count} + {2'd0, read_pending} <= 3'd2;

  assign bypass = memory_empty && !read_pending && !stage_empty && output_count != 2'd3;
  assign write_full = beat_valid && stage_full && !memory_full && !bypass;
  assign memory_read = !write_full && !memory_empty && output_room;
  assign write_drain = !write_full && !memory_read && !stage_empty && !memory_empty && !memory_full;
  assign memory_write = write_full || write_drain;
  assign stage_take = bypass || memory_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_select <= STAGE_DEPTH'(1);
      stage_read_select <= STAGE_DEPTH'(1);
      stage_count <= 4'd0;
      memory_count <= 7'd0;
      memory_write_address <= 6'd0;
      memory_read_address <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      if (beat_valid) begin
        stage_write_select <= {stage_write_select[STAGE_DEPTH-2:0], stage_write_select[STAGE_DEPTH-1]};
      end
      if (stage_take) begin
        stage_read_select <= {stage_read_select[STAGE_DEPTH-2:0], stage_read_select[STAGE_DEPTH-1]};
      end
      stage_count <= stage_count + {3'd0, beat_valid} - {3'd0, stage_take};
      memory_count <= memory_count + {6'd0, memory_write} - {6'd0, memory_read};
      if (memory_write) begin
        memory_write_address <= memory_write_address + 6'd1;
      end
      if (memory_read) begin
        memory_read_address <= memory_read_address + 6'd1;
      end
      read_pending <= memory_read;
    end
  end

  // Macro
  dmc_sram_64x256 u_ram (
    .clk          (clk),
    .chip_enable  (memory_read || memory_write),
    .write_enable (memory_write),
    .address      (memory_read ? memory_read_address : memory_write_address),
    .write_data   (stage_head),
    .read_data    (memory_read_data)
  );

  // Arrivals at the hold buffer and port register
  logic         arrive;
  logic [255:0] arrive_data;
  logic         hold_empty;
  logic [255:0] hold_head;
  logic         pop;
  logic         port_free;
  logic         port_from_hold;
  logic         port_from_arrival;
  logic         port_load;
  logic         hold_push;

  assign arrive = bypass || read_pending;
  assign arrive_data = read_pending ? memory_read_data : stage_head;
  assign hold_empty = hold_count == 2'd0;
  assign hold_head = hold_read_index ? g_hold[1].entry : g_hold[0].entry;

  assign pop = port_valid && mirror_tready;
  assign port_free = !port_valid || pop;
  assign port_from_hold = port_free && !hold_empty;
  assign port_from_arrival = port_free && hold_empty && arrive;
  assign port_load = port_from_hold || port_from_arrival;
  assign hold_push = arrive && !port_from_arrival;

  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic [255:0] entry;
    logic         hold_enable;
    logic         hold_clk;

    assign hold_enable = hold_push && hold_write_index == i;

    dmc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      entry <= arrive_data;
    end
  end

  // Port register
  logic port_clk;

  dmc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= hold_empty ? arrive_data : hold_head;
  end

  // Every packet has two beats, so tlast is the parity of the beats sent since reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_write_index <= 1'b0;
      hold_read_index <= 1'b0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      hold_count <= hold_count + {1'b0, hold_push} - {1'b0, port_from_hold};
      if (hold_push) begin
        hold_write_index <= !hold_write_index;
      end
      if (port_from_hold) begin
        hold_read_index <= !hold_read_index;
      end
      port_valid <= port_load || (port_valid && !pop);
      if (pop) begin
        port_last <= !port_last;
      end
    end
  end

  assign mirror_tvalid = port_valid;
  assign mirror_tlast = port_last;
  assign mirror_tdata = port_data;

  // Admission
  // We count the staging buffer with the beats reserved for granted packets (committed), and every beat
  // not yet in the port register (backlog). The flags describe the next cycle. The backlog bound assumes
  // that no beat leaves the port register, which can only overstate it, so mirror_tready stays out of
  // this logic.
  logic       port_load_stalled;
  logic [6:0] committed_next;
  logic [6:0] backlog_next;
  logic [6:0] backlog_bound;
  logic       memory_idle_next;

  assign port_load_stalled = !port_valid && (!hold_empty || arrive);
  assign committed_next = committed + {5'd0, grant_commit, 1'b0} - {6'd0, stage_take};
  assign backlog_next = backlog + {5'd0, grant_commit, 1'b0} - {6'd0, port_load};
  assign backlog_bound = backlog + {5'd0, grant_commit, 1'b0} - {6'd0, port_load_stalled};
  assign memory_idle_next = memory_count + {6'd0, memory_write} <= 7'd2;

  // While the macro is idle a packet fits when the staging buffer, macro and hold buffer together have
  // room for it and for every reserved beat. Once the macro holds data, the staging buffer alone must
  // have room. The macro counts as idle from two beats down, since those are read long before a packet
  // granted now arrives, and the stream then has no gap when the macro runs empty after a stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 7'd0;
      backlog <= 7'd0;
      room_single <= 1'b1;
      room_double <= 1'b1;
    end else begin
      committed <= committed_next;
      backlog <= backlog_next;
      room_single <= memory_idle_next ? backlog_bound <= 7'd72 : committed_next <= 7'd6;
      room_double <= memory_idle_next ? backlog_bound <= 7'd70 : committed_next <= 7'd4;
    end
  end

  assign room_ok = room_ahead ? room_double : room_single;

endmodule
