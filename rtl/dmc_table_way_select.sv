// Hit and victim choice over the four ways of one set, and the per-bank write enables
module dmc_table_way_select (
  input  logic [3:0][38:0] read_data,
  input  logic [20:0]      tag,
  input  logic [8:0]       reason,
  input  logic [7:0]       lifetime,
  input  logic [1:0]       tie_origin,
  input  logic             lookup,
  input  logic             insert_allowed,
  output logic             hit,
  output logic [3:0]       write_enable
);

  logic [3:0][7:0] age;
  logic [3:0]      live;
  logic [3:0]      same_key;
  logic [3:0]      other_flow;
  logic [3:0]      refresh_ready;
  logic [3:0]      insert_ready;
  logic            miss;
  logic [3:0]      first_free;
  logic [3:0]      oldest;
  logic [3:0]      victim;
  logic            before_01;
  logic            before_02;
  logic            before_03;
  logic            before_12;
  logic            before_13;
  logic            before_23;
  logic            older_01;
  logic            older_02;
  logic            older_03;
  logic            older_12;
  logic            older_13;
  logic            older_23;

  // Entry state
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign age[way]           = read_data[way][37:30];
    assign live[way]          = read_data[way][38] && age[way] < lifetime;
    assign same_key[way]      = read_data[way][29:0] == {reason, tag};
    assign refresh_ready[way] = lookup && live[way] && age[way] != 8'd0;
  end

  // Tie order
  // Ties go to the first way counted from tie_origin upwards. before_ij says that way i comes before way j,
  // and it is decoded from the register alone, so it is settled long before the read data arrive.
  assign before_01 = tie_origin != 2'd1;
  assign before_02 = tie_origin != 2'd1 && tie_origin != 2'd2;
  assign before_03 = tie_origin == 2'd0;
  assign before_12 = tie_origin != 2'd2;
  assign before_13 = tie_origin != 2'd2 && tie_origin != 2'd3;
  assign before_23 = tie_origin != 2'd3;

  // Pairwise age order
  // The tie bit is the compare's lowest bit, where it acts as a carry-in and adds no depth to the loop.
  assign older_01 = {age[0], before_01} >= {age[1], 1'b1};
  assign older_02 = {age[0], before_02} >= {age[2], 1'b1};
  assign older_03 = {age[0], before_03} >= {age[3], 1'b1};
  assign older_12 = {age[1], before_12} >= {age[2], 1'b1};
  assign older_13 = {age[1], before_13} >= {age[3], 1'b1};
  assign older_23 = {age[2], before_23} >= {age[3], 1'b1};

  // Victim: first free way in tie order, else the oldest
  assign first_free[0] = !live[0] && (live[1] || before_01) && (live[2] || before_02) && (live[3] || before_03);
  assign first_free[1] = !live[1] && (live[0] || !before_01) && (live[2] || before_12) && (live[3] || before_13);
  assign first_free[2] = !live[2] && (live[0] || !before_02) && (live[1] || !before_12) && (live[3] || before_23);
  assign first_free[3] = !live[3] && (live[0] || !before_03) && (live[1] || !before_13) && (live[2] || !before_23);

  assign oldest[0] = older_01 && older_02 && older_03;
  assign oldest[1] = !older_01 && older_12 && older_13;
  assign oldest[2] = !older_02 && !older_12 && older_23;
  assign oldest[3] = !older_03 && !older_13 && !older_23;

  assign victim = first_free | ({4{&live}} & oldest);

  // Write enables
  // The tag compare is the slowest term, so everything else is prepared without it and it enters last.
  // A hit rewrites its way only when the age is not already zero, which leaves the bank to the sweep.
  assign insert_ready = {4{lookup && insert_allowed}} & victim;
  assign other_flow   = ~(live & same_key);
  assign miss         = &other_flow;
  assign hit          = !miss;
  assign write_enable = (refresh_ready & same_key) | (insert_ready & {4{miss}});

endmodule
