// Refill arbiter.
// Engine tile requests are granted one at a time by weighted round robin, as
// in the PBPW scheduler of "Design of Spaceborne High-Speed Switching
// Algorithm Based on Improved Polling" (section 2.2). Every round gives an
// engine its weight in credit, and credit left unused carries into the next
// round, capped at one round's weight. Engines whose array waits for a tile
// are served first. A granted request travels to the middle of the spine on
// an AND-OR chain with a register at each engine column, waits in a short
// queue for the fabric port, and leaves an {engine, tag} entry that routes
// the in-order fills.
module me_refill_arb (
  input  logic         clk,
  input  logic         rst_logic_n,
  input  logic         rst_port_n,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [511:0] req_data,
  input  logic [55:0]  req_tag,
  input  logic [7:0]   stat_array_wait,
  input  logic [63:0]  weights,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [63:0]  fab_req_data,

  output logic         owed_valid,
  output logic [2:0]   owed_engine,
  output logic [6:0]   owed_tag,
  input  logic         owed_done,
  output logic         refill_idle
);

  localparam int QUEUE_DEPTH = 2;
  localparam int OWED_DEPTH = 32;
  localparam int PAYLOAD_BITS = 74;

  // Columns 1 and 2 sit next to the arbiter and columns 0 and 3 at the ends
  // of the spine. An inner column is granted one cycle later than an outer
  // one, so every request reaches the middle three cycles after its grant.
  // An engine then waits out its hold before the next grant, until its
  // req_valid after the transfer has reached requesting_q.
  localparam logic [7:0] INNER_ENGINES = 8'b0110_0110;
  localparam logic [1:0] HOLD_OUTER = 2'd2;
  localparam logic [1:0] HOLD_INNER = 2'd3;

  // Engine status
  logic [7:0] requesting_q;
  logic [7:0] waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      requesting_q <= '0;
      waiting_q <= '0;
    end else begin
      requesting_q <= req_valid;
      waiting_q <= stat_array_wait;
    end
  end

  // Credit and class selection. A grant spends its credit one cycle later,
  // which keeps the credit adders off the end of the grant decision. The
  // same engine cannot be granted in that cycle because of its hold, and
  // has_credit and credit_now already count the pending spend.
  logic [8:0] credit_q [8];
  logic [7:0] has_credit_q;
  logic [7:0] spend_q;
  logic [8:0] credit_now [8];
  logic [7:0] has_credit;
  logic [1:0] hold_q [8];
  logic [7:0] after_q;
  logic [7:0] weighted;
  logic [7:0] eligible;
  logic [7:0] candidates;
  logic       refresh;
  logic       room;
  logic [7:0] later;
  logic [7:0] pick;
  logic [7:0] grant;
  logic [1:0] queued_q;
  logic [5:0] owed_q;
  logic [7:0] grant_q;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (spend_q[e]) begin
        credit_now[e] = credit_q[e] - 9'd1;
        has_credit[e] = credit_q[e] != 9'd1;
      end else begin
        credit_now[e] = credit_q[e];
        has_credit[e] = has_credit_q[e];
      end
      eligible[e] = requesting_q[e] && (hold_q[e] == 2'd0);
    end
  end

  // Weights change only by register writes, so their zero test is registered
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      weighted[e] <= weights[8*e +: 8] != 8'd0;
    end
  end

  // A weight of 0 is served only when no weighted engine asks
  always_comb begin
    logic [7:0] first_class;
    logic [7:0] second_class;
    first_class = eligible & waiting_q & has_credit;
    second_class = eligible & has_credit;
    refresh = 1'b0;
    if (first_class != 8'd0) begin
      candidates = first_class;
    end else if (second_class != 8'd0) begin
      candidates = second_class;
    end else if ((requesting_q & weighted) == 8'd0) begin
      candidates = eligible;
    end else begin
      candidates = 8'd0;
      refresh = (requesting_q & weighted & has_credit) == 8'd0;
    end
  end

  // The reservations count a grant one cycle late, so a grant of the last
  // cycle is added here
  always_comb begin
    if (grant_q != 8'd0) begin
      room = (queued_q < 2'(QUEUE_DEPTH - 1)) && (owed_q < 6'(OWED_DEPTH - 1));
    end else begin
      room = (queued_q < 2'(QUEUE_DEPTH)) && (owed_q < 6'(OWED_DEPTH));
    end
  end

  // Round robin: the first candidate after the last grant, else the first
  function automatic logic [7:0] below(input logic [7:0] bits);
    below[0] = 1'b0;
    for (int e = 1; e < 8; e++) begin
      below[e] = below[e-1] | bits[e-1];
    end
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    lowest = bits & ~below(bits);
  endfunction

  assign later = candidates & after_q;
  assign pick = (later != 8'd0) ? lowest(later) : lowest(candidates);
  assign grant = room ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      after_q <= 8'b1111_1110;
      spend_q <= '0;
      has_credit_q <= '0;
      for (int e = 0; e < 8; e++) begin
        credit_q[e] <= '0;
        hold_q[e] <= '0;
      end
    end else begin
      if (grant != 8'd0) begin
        after_q <= below(grant);
      end
      spend_q <= grant & has_credit;
      for (int e = 0; e < 8; e++) begin
        if (grant[e]) begin
          hold_q[e] <= INNER_ENGINES[e] ? HOLD_INNER : HOLD_OUTER;
        end else if (hold_q[e] != 2'd0) begin
          hold_q[e] <= hold_q[e] - 2'd1;
        end
        if (refresh) begin
          has_credit_q[e] <= weighted[e];
          if (credit_now[e] > {1'b0, weights[8*e +: 8]}) begin
            credit_q[e] <= {1'b0, weights[8*e +: 8]} + {1'b0, weights[8*e +: 8]};
          end else begin
            credit_q[e] <= credit_now[e] + {1'b0, weights[8*e +: 8]};
          end
        end else begin
          has_credit_q[e] <= has_credit[e];
          credit_q[e] <= credit_now[e];
        end
      end
    end
  end

  // Grants towards the columns, one more register for engines 1, 2, 5 and 6
  logic [3:0] inner_grant_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      grant_q <= '0;
      inner_grant_q <= '0;
    end else begin
      grant_q <= grant;
      inner_grant_q <= {grant_q[6:5], grant_q[2:1]};
    end
  end

  assign req_ready = {grant_q[7], inner_grant_q[3:2], grant_q[4:3], inner_grant_q[1:0], grant_q[0]};

  // Merge chain, outer column then inner column on each side
  logic [PAYLOAD_BITS-1:0] column_payload [4];
  logic [3:0]              column_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_payload[c] = '0;
      column_valid[c] = 1'b0;
      for (int row = 0; row < 2; row++) begin
        if (req_ready[c + 4*row]) begin
          column_payload[c] = column_payload[c]
                              | {3'(c + 4*row), req_tag[7*(c + 4*row) +: 7], req_data[64*(c + 4*row) +: 64]};
          column_valid[c] = 1'b1;
        end
      end
    end
  end

  logic [PAYLOAD_BITS-1:0] west_outer_q;
  logic [PAYLOAD_BITS-1:0] west_inner_q;
  logic [PAYLOAD_BITS-1:0] east_outer_q;
  logic [PAYLOAD_BITS-1:0] east_inner_q;
  logic                    west_outer_valid_q;
  logic                    west_inner_valid_q;
  logic                    east_outer_valid_q;
  logic                    east_inner_valid_q;
  logic                    merged_valid;
  logic [PAYLOAD_BITS-1:0] merged;

  always_ff @(posedge clk) begin
    west_outer_q <= column_payload[0];
    west_inner_q <= west_outer_q | column_payload[1];
    east_outer_q <= column_payload[3];
    east_inner_q <= east_outer_q | column_payload[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      west_outer_valid_q <= 1'b0;
      west_inner_valid_q <= 1'b0;
      east_outer_valid_q <= 1'b0;
      east_inner_valid_q <= 1'b0;
    end else begin
      west_outer_valid_q <= column_valid[0];
      west_inner_valid_q <= west_outer_valid_q || column_valid[1];
      east_outer_valid_q <= column_valid[3];
      east_inner_valid_q <= east_outer_valid_q || column_valid[2];
    end
  end

  // Only one of the two halves holds a request in any cycle
  assign merged_valid = west_inner_valid_q || east_inner_valid_q;
  assign merged = (west_inner_valid_q ? west_inner_q : '0) | (east_inner_valid_q ? east_inner_q : '0);

  // Request queue and fabric port
  logic        port_load;
  logic [63:0] queue_head;
  logic [1:0]  queue_count;

  me_fifo #(
    .WIDTH (64),
    .DEPTH (QUEUE_DEPTH)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .push      (merged_valid),
    .push_data (merged[63:0]),
    .pop       (port_load),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign port_load = !fab_req_valid && (queue_count != 2'd0);

  // fab_req_ready arrives late in the cycle, so it meets only the last gate in
  // front of the valid flop. The data flops load only while valid is low,
  // which also keeps valid low for one cycle after every transfer.
  logic hold_valid;
  logic set_valid;

  assign hold_valid = fab_req_valid && rst_port_n;
  assign set_valid = port_load && rst_port_n;

  always_ff @(posedge clk) begin
    fab_req_valid <= (hold_valid && !fab_req_ready) || set_valid;
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      fab_req_data <= queue_head;
    end
  end

  // Outstanding tiles, in request order
  logic [9:0] owed_head;
  logic [5:0] owed_count;

  me_fifo #(
    .WIDTH (10),
    .DEPTH (OWED_DEPTH)
  ) u_owed_fifo (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .push      (merged_valid),
    .push_data (merged[73:64]),
    .pop       (owed_done),
    .head      (owed_head),
    .count     (owed_count)
  );

  assign owed_valid = owed_count != 6'd0;
  assign owed_engine = owed_head[9:7];
  assign owed_tag = owed_head[6:0];

  // Reservations for the queue and the outstanding FIFO. A tile is released
  // one cycle after its last beat left for the engine.
  logic owed_done_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      owed_done_q <= 1'b0;
      queued_q <= '0;
      owed_q <= '0;
    end else begin
      owed_done_q <= owed_done;
      queued_q <= queued_q + 2'(grant_q != 8'd0) - 2'(port_load);
      owed_q <= owed_q + 6'(grant_q != 8'd0) - 6'(owed_done_q);
    end
  end

  assign refill_idle = owed_q == 6'd0 && grant_q == 8'd0;

endmodule
