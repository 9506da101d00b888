// Fill route from the fabric port to the engines.
// Beats are captured at the north edge with no logic in front, pass a two-entry
// skid that covers the registered fab_fill_ready, and enter one spine stage that
// broadcasts the data to every engine with a valid for the engine that owns the
// oldest outstanding tile. Every stage waits for that engine's fill_ready. We
// also follow each beat's age up to its bank write for the fill counters.
module me_fill_route (
  input  logic         clk,
  input  logic         rst_logic_n,
  input  logic         rst_port_n,

  input  logic         fab_fill_valid,
  output logic         fab_fill_ready,
  input  logic [255:0] fab_fill_data,

  input  logic         owed_valid,
  input  logic [2:0]   owed_engine,
  input  logic [6:0]   owed_tag,
  output logic         owed_done,

  output logic [7:0]   fill_valid,
  input  logic [7:0]   fill_ready,
  output logic [255:0] fill_data,
  output logic [6:0]   fill_tag,
  output logic [2:0]   fill_beat,
  output logic         fill_idle,

  input  logic         counter_clear,
  output logic [31:0]  fill_beats,
  output logic [31:0]  fill_stall,
  output logic [15:0]  fill_latency
);

  // Port stage
  logic         capture_valid_q;
  logic [255:0] capture_data_q;
  logic         capture_ready_q;
  logic         arrived;

  always_ff @(posedge clk) begin
    capture_valid_q <= fab_fill_valid;
    capture_data_q <= fab_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      capture_ready_q <= 1'b0;
    end else begin
      capture_ready_q <= fab_fill_ready;
    end
  end

  assign arrived = capture_valid_q && capture_ready_q;

  // Spine stage handshake
  logic spine_valid;
  logic taken;
  logic advance;
  logic stall;

  assign spine_valid = fill_valid != 8'd0;
  assign taken = (fill_valid & fill_ready) != 8'd0;
  assign advance = !spine_valid || taken;
  assign stall = spine_valid && !taken;

  // Skid
  logic [255:0] skid_data_q [2];
  logic [7:0]   skid_age_q [2];
  logic         skid_head_q;
  logic [1:0]   skid_count_q;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic         skid_tail;

  assign skid_pop = advance && (skid_count_q != 2'd0);
  assign skid_push = arrived && !(advance && skid_count_q == 2'd0);
  assign skid_tail = skid_head_q ^ (skid_count_q != 2'd0);

  always_comb begin
    skid_count_next = skid_count_q;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count_q + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data_q[skid_tail] <= capture_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      skid_head_q <= 1'b0;
      skid_count_q <= '0;
    end else begin
      if (skid_pop) begin
        skid_head_q <= !skid_head_q;
      end
      skid_count_q <= skid_count_next;
    end
  end

  // Ready for the fabric only while the skid is empty, so that the two beats
  // that can still arrive after ready falls always find room.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      fab_fill_ready <= 1'b0;
    end else begin
      fab_fill_ready <= skid_count_next == 2'd0;
    end
  end

  // Spine stage
  logic       spine_load;
  logic [2:0] beat_q;
  logic [7:0] spine_age_q;
  logic       spine_clean_q;

  assign spine_load = advance && (skid_count_q != 2'd0 || arrived);
  assign fill_idle = !arrived && skid_count_q == 2'd0 && !spine_valid;
  assign owed_done = spine_load && owed_valid && beat_q == 3'd7;

  always_ff @(posedge clk) begin
    if (spine_load) begin
      if (skid_count_q != 2'd0) begin
        fill_data <= skid_data_q[skid_head_q];
      end else begin
        fill_data <= capture_data_q;
      end
      fill_tag <= owed_tag;
      fill_beat <= beat_q;
    end
  end

  // A beat with no outstanding tile is dropped rather than given to an engine
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      fill_valid <= '0;
      beat_q <= '0;
    end else begin
      if (spine_load) begin
        for (int e = 0; e < 8; e++) begin
          fill_valid[e] <= owed_valid && owed_engine == 3'(e);
        end
        if (owed_valid) begin
          beat_q <= beat_q + 3'd1;
        end
      end else if (taken) begin
        fill_valid <= '0;
      end
    end
  end

  // Beat ages, counted from the edge that took the beat at the port. A beat is
  // clean when nothing ahead of it was held: it never waited in the skid, its
  // spine stage never stalled, and its own engine wrote it at once.
  function automatic logic [7:0] older(input logic [7:0] age);
    older = (age == 8'hff) ? age : age + 8'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (skid_push && skid_tail == 1'(i)) begin
        skid_age_q[i] <= 8'd1;
      end else begin
        skid_age_q[i] <= older(skid_age_q[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spine_load) begin
      if (skid_count_q != 2'd0) begin
        spine_age_q <= older(skid_age_q[skid_head_q]);
        spine_clean_q <= 1'b0;
      end else begin
        spine_age_q <= 8'd1;
        spine_clean_q <= 1'b1;
      end
    end else begin
      spine_age_q <= older(spine_age_q);
      spine_clean_q <= spine_clean_q && !stall;
    end
  end

  // Beats in the engines' fill registers
  logic [7:0] held_q;
  logic [7:0] held_age_q [8];
  logic [7:0] held_clean_q;
  logic [7:0] written;

  assign written = held_q & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      held_q <= '0;
    end else begin
      held_q <= (held_q & ~fill_ready) | (fill_valid & fill_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (fill_valid[e] && fill_ready[e]) begin
        held_age_q[e] <= older(spine_age_q);
        held_clean_q[e] <= spine_clean_q;
      end else begin
        held_age_q[e] <= older(held_age_q[e]);
        held_clean_q[e] <= held_clean_q[e] && fill_ready[e];
      end
    end
  end

  // Latency of each write, then the largest over the engines in two more
  // register stages
  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    larger = (a > b) ? a : b;
  endfunction

  logic [7:0] write_latency_q [8];
  logic [7:0] write_valid_q;
  logic [7:0] write_clean_q;
  logic [7:0] pair_all_q [4];
  logic [7:0] pair_clean_q [4];
  logic [7:0] worst_all_q;
  logic [7:0] worst_clean_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      write_latency_q[e] <= older(held_age_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      write_valid_q <= '0;
      write_clean_q <= '0;
    end else begin
      write_valid_q <= written;
      write_clean_q <= written & held_clean_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_all_q[i] <= larger(write_valid_q[2*i] ? write_latency_q[2*i] : 8'd0,
                              write_valid_q[2*i+1] ? write_latency_q[2*i+1] : 8'd0);
      pair_clean_q[i] <= larger(write_clean_q[2*i] ? write_latency_q[2*i] : 8'd0,
                                write_clean_q[2*i+1] ? write_latency_q[2*i+1] : 8'd0);
    end
    worst_all_q <= larger(larger(pair_all_q[0], pair_all_q[1]), larger(pair_all_q[2], pair_all_q[3]));
    worst_clean_q <= larger(larger(pair_clean_q[0], pair_clean_q[1]), larger(pair_clean_q[2], pair_clean_q[3]));
  end

  // Counters
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  me_counter #(
    .STEP_BITS (1)
  ) u_fill_beats (
    .clk   (clk),
    .rst_n (rst_logic_n),
    .clear (counter_clear),
    .step  (arrived),
    .value (fill_beats)
  );

  me_counter #(
    .STEP_BITS (1)
  ) u_fill_stall (
    .clk   (clk),
    .rst_n (rst_logic_n),
    .clear (counter_clear),
    .step  (stall_q),
    .value (fill_stall)
  );

  // The maxima run three cycles behind the writes, so a write just before a
  // clear can still count after it.
  always_ff @(posedge clk) begin
    if (!rst_logic_n || counter_clear) begin
      fill_latency <= '0;
    end else begin
      if (worst_all_q > fill_latency[7:0]) begin
        fill_latency[7:0] <= worst_all_q;
      end
      if (worst_clean_q > fill_latency[15:8]) begin
        fill_latency[15:8] <= worst_clean_q;
      end
    end
  end

endmodule
