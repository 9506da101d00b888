// Search and block slots
//
// Every search command takes the lowest free of 16 search slots, and the
// first command of a block also takes the next of 16 block slots. Block slots
// are used round in order, because blocks leave in the order in which they
// came. A search slot holds the command's fields, the next candidate row and
// the best cost and candidate of each partition. The bests load behind one clock
// gate per slot and partition and are read through one port that me_best and
// me_result share.

module me_search_state (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // commands
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [50:0]       cmd_fields,

  // pixels
  output logic [3:0]        pix_block,
  output logic              pix_block_valid,
  input  logic              pix_done,
  output logic [15:0]       search_new,

  // lookup port
  input  logic [3:0]        look_search,
  output logic [13:0]       look_base_x,
  output logic [13:0]       look_base_y,
  output logic [3:0]        look_row,
  output logic [1:0]        look_ref,
  output logic              look_gen,
  output logic [3:0]        look_block,
  input  logic              row_advance,
  input  logic [3:0]        row_advance_search,

  // bound port
  input  logic [3:0]        bound_search,
  output logic [15:0]       bound,

  // best port
  input  logic [3:0]        read_search,
  output logic              read_in_use,
  output logic              read_gen,
  output logic              read_fresh,
  output logic              read_finished,
  output logic [15:0]       read_threshold,
  output logic [1:0]        read_ref,
  output logic [7:0]        read_centre_x,
  output logic [7:0]        read_centre_y,
  output logic [8:0][23:0]  read_best,

  // best writes
  input  logic [3:0]        write_search,
  input  logic [8:0]        write_part,
  input  logic [8:0][15:0]  write_cost,
  input  logic [3:0]        write_dx,
  input  logic [3:0]        write_dy,
  input  logic              finish,
  input  logic [3:0]        finish_search,

  // oldest block
  output logic              result_block_valid,
  output logic [1:0]        result_block_last,
  output logic [3:0][3:0]   result_block_searches,
  input  logic              result_block_done,
  input  logic              result_sent,
  input  logic [3:0]        result_sent_search,

  // slot status
  input  logic [15:0]       search_busy,
  output logic [15:0]       search_finished,
  output logic [15:0]       search_window,
  output logic              search_any,
  output logic [4:0]        free_searches,
  output logic [4:0]        free_blocks
);

  function automatic logic [3:0] lowest(logic [15:0] request);
    logic [3:0] index;

    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (request[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_ones(logic [15:0] bits);
    logic [4:0] count;

    count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      count = count + {4'd0, bits[i]};
    end
    return count;
  endfunction

  // Search slot control
  logic [15:0] in_use;
  logic [15:0] gen;
  logic [15:0] fresh;
  logic [15:0] finished;
  logic [15:0] sent;
  logic [15:0] wants_pixels;
  logic [15:0][3:0] row;
  logic [15:0][3:0] block;

  // Block slots
  logic [4:0] alloc_pointer;
  logic [4:0] pix_pointer;
  logic [4:0] result_pointer;
  logic [3:0] open_block;
  logic [1:0] open_position;
  logic expect_first;
  logic [15:0] block_complete;
  logic [15:0] block_pixels;
  logic [15:0][1:0] block_last;
  logic [15:0][3:0][3:0] block_searches;

  // Command acceptance
  logic [4:0] blocks_used;
  logic [15:0] free;
  logic [3:0] new_search;
  logic [3:0] new_block;
  logic [1:0] new_position;
  logic accept;
  logic command_last;
  logic [15:0] release_slot;
  logic [15:0] in_use_next;
  logic [4:0] alloc_pointer_next;
  logic [4:0] result_pointer_next;
  logic expect_first_next;
  logic [4:0] pix_pointer_next;

  assign free = ~in_use;
  assign blocks_used = alloc_pointer - result_pointer;
  assign accept = cmd_valid && cmd_ready;
  assign command_last = cmd_fields[50];
  assign new_search = lowest(free);
  assign new_block = expect_first ? alloc_pointer[3:0] : open_block;
  assign new_position = expect_first ? 2'd0 : open_position;
  assign release_slot = in_use & sent & ~search_busy;
  assign in_use_next = (in_use & ~release_slot) | (accept ? 16'd1 << new_search : 16'd0);
  assign alloc_pointer_next = alloc_pointer + {4'd0, accept && expect_first};
  assign result_pointer_next = result_pointer + {4'd0, result_block_done};
  assign expect_first_next = accept ? command_last : expect_first;
  assign pix_pointer_next = pix_pointer + {4'd0, pix_done};

  // Ready is a register. Both outcomes of this cycle's command are prepared,
  // so that the handshake only selects between them, and slots and blocks
  // freed in this cycle count from the next one.
  logic ready_taken;
  logic ready_idle;

  assign ready_idle = !(&in_use) && (!expect_first || blocks_used != 5'd16);
  assign ready_taken = !(&(in_use | 16'd1 << new_search))
                       && (!command_last || blocks_used + {4'd0, expect_first} != 5'd16);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ready <= 1'b0;
      pix_block_valid <= 1'b0;
    end else begin
      cmd_ready <= accept ? ready_taken : ready_idle;
      pix_block_valid <= pix_pointer_next != alloc_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_pointer <= '0;
      pix_pointer <= '0;
      result_pointer <= '0;
      expect_first <= 1'b1;
      open_block <= '0;
      open_position <= '0;
      block_complete <= '0;
      block_pixels <= '0;
      block_last <= '0;
    end else begin
      alloc_pointer <= alloc_pointer_next;
      result_pointer <= result_pointer_next;
      expect_first <= expect_first_next;
      if (accept) begin
        open_block <= new_block;
        open_position <= new_position + 2'd1;
        block_complete[new_block] <= command_last;
        block_last[new_block] <= new_position;
        if (expect_first) begin
          block_pixels[new_block] <= 1'b0;
        end
      end
      pix_pointer <= pix_pointer_next;
      if (pix_done) begin
        block_pixels[pix_pointer[3:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      block_searches[new_block][new_position] <= new_search;
    end
  end

  // A search can start once its block's pixels are written.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      search_new[s] = wants_pixels[s] && block_pixels[block[s]];
    end
  end

  // Per-slot control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_use <= '0;
      gen <= '0;
      fresh <= '0;
      finished <= '0;
      sent <= '0;
      wants_pixels <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        in_use[s] <= in_use_next[s];
        if (accept && new_search == 4'(s)) begin
          gen[s] <= !gen[s];
          fresh[s] <= 1'b1;
          finished[s] <= 1'b0;
          sent[s] <= 1'b0;
          wants_pixels[s] <= 1'b1;
        end else begin
          if (search_new[s]) begin
            wants_pixels[s] <= 1'b0;
          end
          if (write_search == 4'(s) && |write_part) begin
            fresh[s] <= 1'b0;
          end
          if (finish && finish_search == 4'(s)) begin
            finished[s] <= 1'b1;
          end
          if (result_sent && result_sent_search == 4'(s)) begin
            sent[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (accept && new_search == 4'(s)) begin
        row[s] <= 4'd0;
        block[s] <= new_block;
      end else if (row_advance && row_advance_search == 4'(s)) begin
        row[s] <= row[s] + 4'd1;
      end
    end
  end

  // Command fields, written into the slot in the cycle after acceptance
  logic command_held;
  logic [3:0] command_search;
  logic [49:0] command;
  logic [1:0] command_ref;
  logic [7:0] command_block_x;
  logic [7:0] command_block_y;
  logic [7:0] command_centre_x;
  logic [7:0] command_centre_y;
  logic [15:0] command_threshold;
  logic [13:0] command_base_x;
  logic [13:0] command_base_y;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_held <= 1'b0;
    end else begin
      command_held <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      command <= cmd_fields[49:0];
      command_search <= new_search;
    end
  end

  assign {command_ref, command_block_x, command_block_y, command_centre_x, command_centre_y,
          command_threshold} = command;

  // Reference position of candidate (-8, -8)
  assign command_base_x = {2'd0, command_block_x, 4'd0}
                          + {{6{command_centre_x[7]}}, command_centre_x} - 14'd8;
  assign command_base_y = {2'd0, command_block_y, 4'd0}
                          + {{6{command_centre_y[7]}}, command_centre_y} - 14'd8;

  // Slot fields and bests, behind clock gates
  logic [15:0][1:0] ref_index;
  logic [15:0][7:0] centre_x;
  logic [15:0][7:0] centre_y;
  logic [15:0][15:0] threshold;
  logic [15:0][13:0] base_x;
  logic [15:0][13:0] base_y;
  logic [15:0][8:0][23:0] best;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic fields_clk;
    logic [1:0] slot_ref;
    logic [7:0] slot_centre_x;
    logic [7:0] slot_centre_y;
    logic [15:0] slot_threshold;
    logic [13:0] slot_base_x;
    logic [13:0] slot_base_y;

    me_clock_gate u_fields_gate (
      .clk       (core_clk),
      .enable    (command_held && command_search == 4'(s)),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      slot_ref <= command_ref;
      slot_centre_x <= command_centre_x;
      slot_centre_y <= command_centre_y;
      slot_threshold <= command_threshold;
      slot_base_x <= command_base_x;
      slot_base_y <= command_base_y;
    end

    assign ref_index[s] = slot_ref;
    assign centre_x[s] = slot_centre_x;
    assign centre_y[s] = slot_centre_y;
    assign threshold[s] = slot_threshold;
    assign base_x[s] = slot_base_x;
    assign base_y[s] = slot_base_y;

    for (genvar p = 0; p < 9; p++) begin : g_part
      logic best_clk;
      logic [23:0] slot_best;

      me_clock_gate u_best_gate (
        .clk       (core_clk),
        .enable    (write_part[p] && write_search == 4'(s)),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
      );

      always_ff @(posedge best_clk) begin
        slot_best <= {write_cost[p], write_dx, write_dy};
      end

      assign best[s][p] = slot_best;
    end
  end

  // Read ports
  assign look_base_x = base_x[look_search];
  assign look_base_y = base_y[look_search];
  assign look_row = row[look_search];
  assign look_ref = ref_index[look_search];
  assign look_gen = gen[look_search];
  assign look_block = block[look_search];

  // A search without a candidate yet has a bound of all ones.
  assign bound = fresh[bound_search] ? 16'hffff : best[bound_search][0][23:8];

  assign read_in_use = in_use[read_search];
  assign read_gen = gen[read_search];
  assign read_fresh = fresh[read_search];
  assign read_finished = finished[read_search];
  assign read_threshold = threshold[read_search];
  assign read_ref = ref_index[read_search];
  assign read_centre_x = centre_x[read_search];
  assign read_centre_y = centre_y[read_search];
  assign read_best = best[read_search];

  // Oldest block and status
  assign pix_block = pix_pointer[3:0];
  assign result_block_valid = result_pointer != alloc_pointer && block_complete[result_pointer[3:0]];
  assign result_block_last = block_last[result_pointer[3:0]];
  assign result_block_searches = block_searches[result_pointer[3:0]];
  assign search_finished = finished;
  assign search_any = |in_use;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_searches <= '0;
      free_blocks <= '0;
    end else begin
      free_searches <= count_ones(free);
      free_blocks <= 5'd16 - blocks_used;
    end
  end

  // Search window
  // Only searches of the two oldest blocks still searching may join the
  // queue. The queue orders by bound alone, which would spread the work over
  // every block held and often finish the oldest block last, while results
  // leave in block order and hold their slots until then.
  localparam int WINDOW_BLOCKS = 2;

  logic [4:0] window_pointer;
  logic [3:0] window_block;
  logic window_block_done;

  assign window_block = window_pointer[3:0];

  always_comb begin
    window_block_done = block_complete[window_block];
    for (int j = 0; j < 4; j++) begin
      if (2'(j) <= block_last[window_block]) begin
        window_block_done = window_block_done && finished[block_searches[window_block][j]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_pointer <= '0;
    end else if (window_pointer != alloc_pointer && window_block_done) begin
      window_pointer <= window_pointer + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      search_window[s] <= 4'(block[s] - window_block) < 4'(WINDOW_BLOCKS);
    end
  end

  // Checks wait for a reset, since a start state that reset has not set is not judged
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (5'(window_pointer - result_pointer) <= blocks_used);
      if (accept && !expect_first) begin
        assert (open_position != 2'd0);
      end
      if (pix_done) begin
        assert (pix_block_valid);
      end
      if (result_block_done) begin
        assert (result_block_valid);
      end
    end
  end

endmodule
