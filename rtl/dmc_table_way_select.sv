// Hit and victim choice over the four ways of one set, and the per-bank write enables
module dmc_table_way_select (
  input  logic [3:0][38:0] read_data,
  input  logic [20:0]      tag,
  input  logic [8:0]       reason,
  input  logic [7:0]       lifetime,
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

  // Pairwise age order, lower way wins a tie
  assign older_01 = age[0] >= age[1];
  assign older_02 = age[0] >= age[2];
  assign older_03 = age[0] >= age[3];
  assign older_12 = age[1] >= age[2];
  assign older_13 = age[1] >= age[3];
  assign older_23 = age[2] >= age[3];

  // Victim: first free way, else the oldest
  assign first_free[0] = !live[0];
  assign first_free[1] = !live[1] && live[0];
  assign first_free[2] = !live[2] && live[1] && live[0];
  assign first_free[3] = !live[3] && live[2] && live[1] && live[0];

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
