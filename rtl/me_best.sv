// Best candidate per partition and early termination
//
// In the cycle in which a candidate's costs arrive we read the search's bests
// through the shared port, and in the next cycle we compare the registered
// costs with them. A strictly smaller cost wins, so the first candidate in
// row-major order keeps a tie. Costs of another generation of the slot, or of
// a finished search, are dropped. At the end of a row the search finishes when
// its 16x16 best is at or below the threshold, or when the row was its last.

module me_best (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // candidate costs
  input  logic              cost_valid,
  input  logic [3:0]        cost_search,
  input  logic              cost_gen,
  input  logic [3:0]        cost_dx,
  input  logic [3:0]        cost_dy,
  input  logic              cost_row_end,
  input  logic              cost_last_row,
  input  logic [8:0][15:0]  cost_part,

  // search state read
  output logic              read_request,
  output logic [3:0]        read_search,
  input  logic              read_in_use,
  input  logic              read_gen,
  input  logic              read_fresh,
  input  logic              read_finished,
  input  logic [15:0]       read_threshold,
  input  logic [8:0][15:0]  read_cost,

  // search state write
  output logic [3:0]        write_search,
  output logic [8:0]        write_part,
  output logic [8:0][15:0]  write_cost,
  output logic [3:0]        write_dx,
  output logic [3:0]        write_dy,
  output logic              finish,
  output logic [3:0]        finish_search,
  output logic              bound_fall,
  output logic [3:0]        bound_fall_search
);

  // Candidate and search state registers
  logic candidate_valid;
  logic [3:0] candidate_search;
  logic candidate_gen;
  logic [3:0] candidate_dx;
  logic [3:0] candidate_dy;
  logic candidate_row_end;
  logic candidate_last_row;
  logic [8:0][15:0] candidate_cost;
  logic search_in_use;
  logic search_gen;
  logic search_fresh;
  logic search_finished;
  logic [15:0] search_threshold;
  logic [8:0][15:0] search_cost;

  assign read_request = cost_valid;
  assign read_search = cost_search;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= cost_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    candidate_search <= cost_search;
    candidate_gen <= cost_gen;
    candidate_dx <= cost_dx;
    candidate_dy <= cost_dy;
    candidate_row_end <= cost_row_end;
    candidate_last_row <= cost_last_row;
    candidate_cost <= cost_part;
    search_in_use <= read_in_use;
    search_gen <= read_gen;
    search_fresh <= read_fresh;
    search_finished <= read_finished;
    search_threshold <= read_threshold;
    search_cost <= read_cost;
  end

  // Compare
  logic keep;
  logic [8:0] win;
  logic new_reached;
  logic old_reached;
  logic reached;

  assign keep = candidate_valid && search_in_use && search_gen == candidate_gen && !search_finished;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      win[p] = keep && (search_fresh || candidate_cost[p] < search_cost[p]);
    end
  end

  // The threshold test of the new 16x16 best is split into two compares
  // that run beside the best compare.
  assign new_reached = candidate_cost[0] <= search_threshold;
  assign old_reached = search_cost[0] <= search_threshold;
  assign reached = win[0] ? new_reached : old_reached;

  // Writes
  assign write_search = candidate_search;
  assign write_part = win;
  assign write_cost = candidate_cost;
  assign write_dx = candidate_dx;
  assign write_dy = candidate_dy;

  // The finish is registered. The next row's first candidate is read at
  // least three cycles later and still sees it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= keep && candidate_row_end && (reached || candidate_last_row);
    end
  end

  always_ff @(posedge core_clk) begin
    finish_search <= candidate_search;
  end

  assign bound_fall = win[0];
  assign bound_fall_search = candidate_search;

  // Checks wait for a reset, since a start state that reset has not set is not judged
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;

  // A read beside a compare or a finish of the same search would miss its write.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(cost_valid && candidate_valid));
      assert (!(cost_valid && finish && finish_search == cost_search));
    end
  end

endmodule
