// Result collector.
// The order FIFO names the engine that holds the next block, and we drain that
// engine one beat at a time until the beat with last set and k = 2. A beat is
// pulled with a one-cycle res_ready that travels west with a register per
// column, and comes back east on an AND-OR chain with a register per column,
// together with a token that marks the pull even when no beat was there. The
// returned beat gets the block number and leaves from the output register.
module me_collect (
  input  logic          clk,
  input  logic          rst_logic_n,
  input  logic          rst_port_n,

  input  logic          order_push,
  input  logic [2:0]    order_engine,
  output logic          order_full,

  input  logic [7:0]    engine_res_valid,
  output logic [7:0]    engine_res_ready,
  input  logic [1023:0] engine_res_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,

  input  logic          counter_clear,
  output logic [31:0]   searches
);

  localparam int ORDER_DEPTH = 128;
  localparam int BEAT_BITS = 112;

  // Order of blocks
  logic       order_pop;
  logic [2:0] order_head;
  logic [7:0] order_count;

  me_fifo #(
    .WIDTH (3),
    .DEPTH (ORDER_DEPTH)
  ) u_order_fifo (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .push      (order_push),
    .push_data (order_engine),
    .pop       (order_pop),
    .head      (order_head),
    .count     (order_count)
  );

  assign order_full = order_count == 8'(ORDER_DEPTH);

  // Engine being drained
  logic       active_q;
  logic [2:0] engine_q;
  logic [7:0] valid_seen_q;
  logic       in_flight_q;
  logic [7:0] pull_q;
  logic       pull;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      valid_seen_q <= '0;
    end else begin
      valid_seen_q <= engine_res_valid;
    end
  end

  assign pull = active_q && !in_flight_q && !res_valid && valid_seen_q[engine_q];

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      pull_q <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        pull_q[e] <= pull && engine_q == 3'(e);
      end
    end
  end

  // Pulls travel west, one register per column
  for (genvar e = 0; e < 8; e++) begin : g_pull
    localparam int DELAY = 3 - (e % 4);
    if (DELAY == 0) begin : g_east
      assign engine_res_ready[e] = pull_q[e];
    end else begin : g_west
      logic [DELAY-1:0] line_q;
      always_ff @(posedge clk) begin
        if (!rst_logic_n) begin
          line_q <= '0;
        end else begin
          line_q <= DELAY'({line_q, pull_q[e]});
        end
      end
      assign engine_res_ready[e] = line_q[DELAY-1];
    end
  end

  // Return chain, west to east
  logic [BEAT_BITS-1:0] column_data [4];
  logic [3:0]           column_valid;
  logic [3:0]           column_token;
  logic [BEAT_BITS-1:0] stage_data_q [4];
  logic [3:0]           stage_valid_q;
  logic [3:0]           stage_token_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_data[c] = '0;
      column_valid[c] = 1'b0;
      column_token[c] = 1'b0;
      for (int row = 0; row < 2; row++) begin
        if (engine_res_ready[c + 4*row]) begin
          column_data[c] = column_data[c] | engine_res_data[128*(c + 4*row) +: BEAT_BITS];
          column_valid[c] = column_valid[c] | engine_res_valid[c + 4*row];
          column_token[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data_q[0] <= column_data[0];
    for (int c = 1; c < 4; c++) begin
      stage_data_q[c] <= stage_data_q[c-1] | column_data[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      stage_valid_q <= '0;
      stage_token_q <= '0;
    end else begin
      stage_valid_q[0] <= column_valid[0];
      stage_token_q[0] <= column_token[0];
      for (int c = 1; c < 4; c++) begin
        stage_valid_q[c] <= stage_valid_q[c-1] || column_valid[c];
        stage_token_q[c] <= stage_token_q[c-1] || column_token[c];
      end
    end
  end

  // Returned beat
  logic                 returned;
  logic                 arrived;
  logic [BEAT_BITS-1:0] arrived_data;
  logic                 block_end;
  logic [15:0]          block_number_q;

  assign returned = stage_token_q[3];
  assign arrived = returned && stage_valid_q[3];
  assign arrived_data = stage_data_q[3];
  assign block_end = arrived_data[107] && arrived_data[109:108] == 2'd2;
  assign order_pop = arrived && block_end;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      active_q <= 1'b0;
      engine_q <= '0;
      in_flight_q <= 1'b0;
      block_number_q <= '0;
    end else begin
      if (!active_q && order_count != 8'd0) begin
        active_q <= 1'b1;
        engine_q <= order_head;
      end else if (arrived && block_end) begin
        active_q <= 1'b0;
      end
      if (pull) begin
        in_flight_q <= 1'b1;
      end else if (returned) begin
        in_flight_q <= 1'b0;
      end
      if (arrived && block_end) begin
        block_number_q <= block_number_q + 16'd1;
      end
    end
  end

  // Output register, loaded only while empty
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      res_valid <= 1'b0;
    end else if (res_valid) begin
      res_valid <= !res_ready;
    end else begin
      res_valid <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      res_data <= {block_number_q, arrived_data};
    end
  end

  // Search count, one per beat k = 2 that leaves
  logic search_left_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      search_left_q <= 1'b0;
    end else begin
      search_left_q <= res_valid && res_ready && res_data[109:108] == 2'd2;
    end
  end

  me_counter #(
    .STEP_BITS (1)
  ) u_searches (
    .clk   (clk),
    .rst_n (rst_logic_n),
    .clear (counter_clear),
    .step  (search_left_q),
    .value (searches)
  );

endmodule
