// Candidate pops from the four partitions, one in every second cycle, in round-robin order
module dmc_candidate_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_done,
  input  logic [3:0] cand_push,
  output logic [3:0] cand_pop
);

  logic [3:0]      push_seen;
  logic [3:0][5:0] waiting;
  logic            lookup_slot;
  logic [1:0]      last_pipe;
  logic [3:0]      pop_next;
  logic            found;
  logic [1:0]      pipe;

  // Round-robin choice, starting after the last partition popped
  always_comb begin
    pop_next = '0;
    found    = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      pipe = last_pipe + 2'(offset);
      if (!found && waiting[pipe] != 6'd0) begin
        pop_next[pipe] = lookup_slot && clear_done;
        found          = 1'b1;
      end
    end
  end

  // Waiting counts
  // Six bits hold a full candidate queue, which has at most 32 entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_seen   <= '0;
      waiting     <= '0;
      lookup_slot <= 1'b0;
      last_pipe   <= 2'd3;
      cand_pop    <= '0;
    end else begin
      push_seen   <= cand_push;
      lookup_slot <= !lookup_slot;
      cand_pop    <= pop_next;
      for (int index = 0; index < 4; index++) begin
        waiting[index] <= waiting[index] + {5'd0, push_seen[index]} - {5'd0, pop_next[index]};
        if (pop_next[index]) begin
          last_pipe <= 2'(index);
        end
      end
    end
  end

endmodule
