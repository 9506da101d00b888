// Candidate generator: queue feeding, tile lookup, row issue and misses
//
// One lookup runs at a time. It reads the sets of the six tiles that a
// search's next candidate row can touch, and then issues the row when every
// needed tile is present, parks the search on a miss slot after allocating its
// missing tiles when a slot is free and every missing tile's set has a victim,
// or else puts the search on the wait list. A parked row is issued straight
// from its slot once its tiles have arrived. Searches reach the queue through
// an insert set and bound changes through an update set, one operation a cycle.

module me_cand_gen (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // search queue
  output logic              queue_insert,
  output logic              queue_update,
  output logic [3:0]        queue_id,
  output logic [15:0]       queue_bound,
  input  logic              queue_head_valid,
  input  logic [3:0]        queue_head_id,
  output logic              queue_dequeue,
  input  logic [15:0]       queue_present,

  // search state
  input  logic [15:0]       search_new,
  input  logic [15:0]       search_finished,
  input  logic [15:0]       search_window,
  output logic [15:0]       search_busy,
  output logic [3:0]        bound_search,
  input  logic [15:0]       bound,
  output logic [3:0]        look_search,
  input  logic [13:0]       look_base_x,
  input  logic [13:0]       look_base_y,
  input  logic [3:0]        look_row,
  input  logic [1:0]        look_ref,
  input  logic              look_gen,
  input  logic [3:0]        look_block,
  output logic              row_advance,
  output logic [3:0]        row_advance_search,
  input  logic              bound_fall,
  input  logic [3:0]        bound_fall_search,

  // tile cache
  output logic              tile_look_valid,
  output logic [2:0]        tile_look_index,
  output logic [4:0]        tile_look_set,
  output logic [16:0]       tile_look_tag,
  input  logic              found_valid,
  input  logic [2:0]        found_index,
  input  logic [4:0]        found_set,
  input  logic              found,
  input  logic              found_pending,
  input  logic [1:0]        found_way,
  input  logic              victim_ok,
  input  logic [16:0]       partner,
  output logic              alloc_valid,
  output logic [4:0]        alloc_set,
  output logic [1:0]        alloc_way,
  output logic [16:0]       alloc_tag,
  output logic [16:0]       alloc_partner,
  output logic              pin_valid,
  output logic [6:0]        pin_x,
  output logic [5:0]        pin_y,
  output logic [11:0]       pin_ways,
  output logic              unpin_valid,
  output logic [6:0]        unpin_x,
  output logic [5:0]        unpin_y,
  output logic [11:0]       unpin_ways,
  input  logic              fill_done,
  input  logic [6:0]        fill_done_tag,

  // tile requests
  output logic              req_valid,
  input  logic              req_ready,
  output logic [63:0]       req_data,
  output logic [6:0]        req_tag,

  // candidate rows
  output logic              row_valid,
  input  logic              row_ready,
  output logic [3:0]        row_search,
  output logic              row_gen,
  output logic [3:0]        row_block,
  output logic [3:0]        row_dy,
  output logic              row_last,
  output logic [13:0]       row_x,
  output logic [13:0]       row_y,
  output logic [11:0]       row_ways,
  input  logic              row_retire,

  // status
  output logic              parked,
  output logic              waiting
);

  // Rows between the output register and their retire, which with four miss
  // slots bounds a pin count at 7
  localparam int ROWS_OUT = 3;
  localparam int REQUESTS = 4;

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

  // Tile k of a row that falls into a set, and whether the row needs it
  function automatic logic [3:0] row_tile(logic [4:0] set, logic [6:0] x, logic [5:0] y);
    logic [2:0] column;
    logic [1:0] row;
    logic needed;

    column = {set[3:2], set[4]} - x[6:4];
    row = set[1:0] - y[5:4];
    needed = (column < 3'd2 || (column == 3'd2 && x[3:0] >= 4'd2))
             && (row == 2'd0 || (row == 2'd1 && y[3:0] != 4'd0));
    return needed ? {1'b1, column[1:0], row[0]} : 4'd0;
  endfunction

  // Search sets
  logic [15:0] insert_set;
  logic [15:0] update_set;
  logic [15:0] wait_set;
  logic [15:0] new_set;
  logic [15:0] circulating;
  logic [15:0] insert_add;
  logic [15:0] wait_add;
  logic [15:0] drop;
  logic [15:0] new_take;
  logic [15:0] rows_out;
  logic wake;

  // Queue operation, updates first
  logic pick_update;
  logic pick_insert;
  logic [3:0] pick_id;
  logic [15:0] pick_bit;
  logic fall_tracked;
  logic [15:0] fall_bit;

  logic [15:0] insert_open;
  logic [15:0] insert_done;

  // A search that finishes while it waits to enter the queue leaves the
  // insert set at once. Waiting for the window would strand it when the
  // window passes its all-finished block in consecutive cycles.
  assign insert_open = insert_set & search_window & ~search_finished;
  assign insert_done = insert_set & search_finished;
  assign pick_update = |update_set;
  assign pick_insert = !pick_update && |insert_open;
  assign pick_id = pick_update ? lowest(update_set) : lowest(insert_open);
  assign pick_bit = 16'd1 << pick_id;
  assign bound_search = pick_id;

  // A bound that falls while the search is on its way into the queue is
  // sent again as an update, because the insert carries the older bound.
  assign fall_tracked = queue_present[bound_fall_search]
                        || (queue_insert && queue_id == bound_fall_search)
                        || (pick_insert && pick_id == bound_fall_search);
  assign fall_bit = (bound_fall && fall_tracked) ? 16'd1 << bound_fall_search : 16'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_insert <= 1'b0;
      queue_update <= 1'b0;
    end else begin
      queue_insert <= pick_insert;
      queue_update <= pick_update;
    end
  end

  always_ff @(posedge core_clk) begin
    queue_id <= pick_id;
    queue_bound <= bound;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_set <= '0;
      update_set <= '0;
      wait_set <= '0;
      new_set <= '0;
      circulating <= '0;
    end else begin
      insert_set <= (insert_set & ~(pick_insert ? pick_bit : 16'd0) & ~insert_done) | insert_add | (wake ? wait_set : 16'd0);
      update_set <= (update_set & ~(pick_update ? pick_bit : 16'd0)) | fall_bit;
      wait_set <= wake ? 16'd0 : wait_set | wait_add;
      new_set <= (new_set & ~new_take) | search_new;
      circulating <= (circulating & ~drop) | search_new;
    end
  end

  // Lookup sequence
  typedef enum logic [2:0] {
    IDLE,
    PREP,
    OFFSET,
    READ,
    DRAIN,
    DECIDE,
    COMMIT,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    PRESENT,
    PARK,
    HOLD
  } decision_t;

  state_t state;
  decision_t decision;
  logic from_queue;
  logic wake_seen;
  logic [3:0] lookup_search;
  logic [13:0] lookup_x;
  logic [13:0] lookup_y;
  logic [3:0] lookup_row;
  logic [1:0] lookup_ref;
  logic lookup_gen;
  logic [3:0] lookup_block;
  logic [2:0] read_index;
  logic [5:0] alloc_left;
  logic lookup_finished;

  // Tile records of the lookup
  logic [5:0] tile_found;
  logic [5:0] tile_pending;
  logic [5:0][1:0] tile_way;
  logic [5:0] tile_victim;
  logic [5:0][16:0] tile_partner;
  logic [5:0] tile_pending_next;
  logic [5:0] need;
  logic [11:0] lookup_ways;

  // Miss slots
  logic [3:0] miss_valid;
  logic [3:0][3:0] miss_search;
  logic [3:0] miss_gen;
  logic [3:0][3:0] miss_block;
  logic [3:0][3:0] miss_row;
  logic [3:0][13:0] miss_x;
  logic [3:0][13:0] miss_y;
  logic [3:0][11:0] miss_ways;
  logic [3:0][5:0] miss_wait;
  logic [3:0] miss_ready;
  logic [1:0] miss_next;
  logic [1:0] miss_free;
  logic miss_chosen;
  logic miss_go;
  logic [1:0] miss_pick;
  logic miss_pick_finished;
  logic miss_issue;
  logic miss_drop;

  // Rows out and requests
  logic [1:0] out_count;
  logic [2:0] request_count;

  // Start of a lookup
  logic head_finished;
  logic head_was_finished;
  logic [3:0] head_seen;
  logic reserved;
  logic start_queue;
  logic start_new;
  logic [3:0] new_id;

  // A finished head is seen a cycle late, so that the dequeue comes from
  // flops. The id compare drops it only if it is still the head.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_was_finished <= 1'b0;
    end else begin
      head_was_finished <= queue_head_valid && search_finished[queue_head_id];
    end
  end

  always_ff @(posedge core_clk) begin
    head_seen <= queue_head_id;
  end

  assign head_finished = queue_head_valid && head_was_finished && queue_head_id == head_seen;
  assign reserved = state != IDLE && from_queue;
  assign start_queue = state == IDLE && queue_head_valid && !head_finished && !row_valid
                       && out_count < 2'(ROWS_OUT) && !(|miss_ready);
  assign start_new = state == IDLE && !start_queue && |new_set;
  assign new_id = lowest(new_set);
  assign new_take = start_new ? 16'd1 << new_id : 16'd0;
  assign queue_dequeue = state == IDLE && queue_head_valid && (head_finished || start_queue);
  assign look_search = lookup_search;

  // Tile under read, and tile under write
  logic [9:0] read_tile_x;
  logic [9:0] read_tile_y;
  logic [2:0] write_index;
  logic [9:0] write_tile_x;
  logic [9:0] write_tile_y;
  logic [4:0] write_set;

  assign read_tile_x = lookup_x[13:4] + {8'd0, read_index[2:1]};
  assign read_tile_y = lookup_y[13:4] + {9'd0, read_index[0]};
  assign tile_look_valid = state == READ;
  assign tile_look_index = read_index;
  assign tile_look_set = {read_tile_x[0], read_tile_x[2:1], read_tile_y[1:0]};
  assign tile_look_tag = {lookup_ref, read_tile_x[9:3], read_tile_y[9:2]};

  assign write_index = 3'(lowest({10'd0, alloc_left}));
  assign write_tile_x = lookup_x[13:4] + {8'd0, write_index[2:1]};
  assign write_tile_y = lookup_y[13:4] + {9'd0, write_index[0]};
  assign write_set = {write_tile_x[0], write_tile_x[2:1], write_tile_y[1:0]};

  // Tiles needed by the row
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      need[k] = (k / 2 != 2 || lookup_x[3:0] >= 4'd2) && (k % 2 == 0 || lookup_y[3:0] != 4'd0);
      lookup_ways[2 * k +: 2] = tile_way[k];
    end
  end

  // Decision
  logic [5:0] missing;
  logic [5:0] outstanding;
  logic victims;

  assign missing = need & ~tile_found;
  assign outstanding = need & tile_found & tile_pending;
  assign victims = &(~missing | tile_victim);

  // Commit
  logic commit;
  logic commit_drop;
  logic commit_issue;
  logic commit_insert;
  logic commit_park;
  logic commit_wait;
  logic lookup_last;
  logic [15:0] lookup_bit;
  logic write_step;
  logic write_end;

  assign commit = state == COMMIT;
  assign commit_drop = commit && lookup_finished;
  assign commit_issue = commit && !commit_drop && decision == PRESENT && from_queue;
  assign commit_insert = commit && !commit_drop && decision == PRESENT && !from_queue;
  assign commit_park = commit && !commit_drop && decision == PARK;
  assign commit_wait = commit && !commit_drop && decision == HOLD;
  assign lookup_last = &lookup_row;
  assign lookup_bit = 16'd1 << lookup_search;
  assign write_step = state == WRITE && request_count != 3'(REQUESTS);
  assign write_end = write_step && (alloc_left & ~(6'd1 << write_index)) == 6'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wake_seen <= 1'b0;
    end else begin
      if (state == IDLE) begin
        wake_seen <= 1'b0;
      end else if (wake) begin
        wake_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start_queue || start_new) begin
            state <= PREP;
          end
        end
        PREP: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= READ;
        end
        READ: begin
          if (read_index == 3'd5) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (found_valid && found_index == 3'd5) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= COMMIT;
        end
        COMMIT: begin
          state <= (commit_park && |alloc_left) ? WRITE : IDLE;
        end
        WRITE: begin
          if (write_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_queue) begin
      lookup_search <= queue_head_id;
    end else if (start_new) begin
      lookup_search <= new_id;
    end
    if (state == IDLE) begin
      from_queue <= start_queue;
    end
    // The row offset is added in a cycle of its own.
    if (state == PREP) begin
      lookup_x <= look_base_x;
      lookup_y <= look_base_y;
      lookup_row <= look_row;
      lookup_ref <= look_ref;
      lookup_gen <= look_gen;
      lookup_block <= look_block;
    end
    if (state == OFFSET) begin
      lookup_y <= lookup_y + {10'd0, lookup_row};
    end
    if (state == READ) begin
      read_index <= read_index + 3'd1;
    end else begin
      read_index <= 3'd0;
    end
    if (state == DECIDE) begin
      if (!(|missing) && !(|outstanding)) begin
        decision <= PRESENT;
      end else if (!(&miss_valid) && victims) begin
        decision <= PARK;
      end else begin
        decision <= HOLD;
      end
      alloc_left <= missing;
      lookup_finished <= search_finished[lookup_search];
    end else if (write_step) begin
      alloc_left <= alloc_left & ~(6'd1 << write_index);
    end
  end

  // Tile records watch the fills, so that a pending tile seen at its lookup
  // counts as present once its last beat is written.
  logic [3:0] lookup_fill;

  assign lookup_fill = row_tile(fill_done_tag[6:2], lookup_x[6:0], lookup_y[5:0]);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (found_valid && found_index == 3'(k)) begin
        tile_pending_next[k] = found_pending && !(fill_done && fill_done_tag == {found_set, found_way});
      end else begin
        tile_pending_next[k] = tile_pending[k]
                               && !(fill_done && lookup_fill[3] && lookup_fill[2:0] == 3'(k)
                                    && tile_way[k] == fill_done_tag[1:0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tile_pending <= tile_pending_next;
    for (int k = 0; k < 6; k++) begin
      if (found_valid && found_index == 3'(k)) begin
        tile_found[k] <= found;
        tile_way[k] <= found_way;
        tile_victim[k] <= victim_ok;
        tile_partner[k] <= partner;
      end
    end
  end

  // Allocation writes and tile requests, one tile a cycle
  logic [3:0][28:0] request_entry;
  logic [1:0] request_write;
  logic [1:0] request_read;
  logic request_pop;

  assign alloc_valid = write_step;
  assign alloc_set = write_set;
  assign alloc_way = tile_way[write_index];
  assign alloc_tag = {lookup_ref, write_tile_x[9:3], write_tile_y[9:2]};
  assign alloc_partner = tile_partner[write_index];
  assign request_pop = req_valid && req_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_count <= '0;
      request_write <= '0;
      request_read <= '0;
    end else begin
      request_count <= request_count + {2'd0, write_step} - {2'd0, request_pop};
      if (write_step) begin
        request_write <= request_write + 2'd1;
      end
      if (request_pop) begin
        request_read <= request_read + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_step) begin
      request_entry[request_write] <= {lookup_ref, write_tile_x, write_tile_y,
                                       write_set, tile_way[write_index]};
    end
  end

  assign req_valid = request_count != 3'd0;
  assign req_data = {2'd0, request_entry[request_read][28:7], 40'd0};
  assign req_tag = request_entry[request_read][6:0];

  // Miss slots
  logic [3:0][3:0] miss_fill;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      miss_ready[m] = miss_valid[m] && miss_wait[m] == 6'd0;
      miss_fill[m] = row_tile(fill_done_tag[6:2], miss_x[m][6:0], miss_y[m][5:0]);
    end
  end

  assign miss_free = 2'(lowest({12'd0, ~miss_valid}));

  // The slot to issue is chosen a cycle ahead and acted on if it is still
  // held, so a slot that has just left is skipped for a cycle. A search that
  // finishes in between still issues its row, whose costs are then dropped.
  assign miss_next = 2'(lowest({12'd0, miss_ready}));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      miss_chosen <= 1'b0;
    end else begin
      miss_chosen <= |miss_ready;
    end
  end

  assign miss_go = miss_chosen && miss_valid[miss_pick];

  always_ff @(posedge core_clk) begin
    miss_pick <= miss_next;
    miss_pick_finished <= search_finished[miss_search[miss_next]];
  end

  assign miss_issue = miss_go && !miss_pick_finished && !row_valid
                      && out_count < 2'(ROWS_OUT) && !reserved;

  // A finished search gives up its parked row. Its pins go back through the
  // unpin port, which a retiring row has first.
  assign miss_drop = miss_go && miss_pick_finished && !row_retire;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      miss_valid <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (commit_park && miss_free == 2'(m)) begin
          miss_valid[m] <= 1'b1;
        end else if ((miss_issue || miss_drop) && miss_pick == 2'(m)) begin
          miss_valid[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (commit_park && miss_free == 2'(m)) begin
        miss_search[m] <= lookup_search;
        miss_gen[m] <= lookup_gen;
        miss_block[m] <= lookup_block;
        miss_row[m] <= lookup_row;
        miss_x[m] <= lookup_x;
        miss_y[m] <= lookup_y;
        miss_ways[m] <= lookup_ways;
        miss_wait[m] <= alloc_left | (need & tile_found & tile_pending_next);
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (fill_done && miss_fill[m][3] && miss_fill[m][2:0] == 3'(k)
              && miss_ways[m][2 * k +: 2] == fill_done_tag[1:0]) begin
            miss_wait[m][k] <= 1'b0;
          end
        end
      end
    end
  end

  // Output register
  logic out_load;

  assign out_load = commit_issue || miss_issue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
    end else if (out_load) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_issue) begin
      row_search <= lookup_search;
      row_gen <= lookup_gen;
      row_block <= lookup_block;
      row_dy <= lookup_row;
      row_last <= lookup_last;
      row_x <= lookup_x;
      row_y <= lookup_y;
      row_ways <= lookup_ways;
    end else if (miss_issue) begin
      row_search <= miss_search[miss_pick];
      row_gen <= miss_gen[miss_pick];
      row_block <= miss_block[miss_pick];
      row_dy <= miss_row[miss_pick];
      row_last <= &miss_row[miss_pick];
      row_x <= miss_x[miss_pick];
      row_y <= miss_y[miss_pick];
      row_ways <= miss_ways[miss_pick];
    end
  end

  // Rows out, oldest first, for the pins to drop at retire
  logic [ROWS_OUT-1:0][3:0] out_search;
  logic [ROWS_OUT-1:0][6:0] out_x;
  logic [ROWS_OUT-1:0][5:0] out_y;
  logic [ROWS_OUT-1:0][11:0] out_ways;
  logic [1:0] out_slot;

  assign out_slot = out_count - {1'b0, row_retire};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + {1'b0, out_load} - {1'b0, row_retire};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ROWS_OUT; e++) begin
      if (out_load && out_slot == 2'(e)) begin
        out_search[e] <= commit_issue ? lookup_search : miss_search[miss_pick];
        out_x[e] <= commit_issue ? lookup_x[6:0] : miss_x[miss_pick][6:0];
        out_y[e] <= commit_issue ? lookup_y[5:0] : miss_y[miss_pick][5:0];
        out_ways[e] <= commit_issue ? lookup_ways : miss_ways[miss_pick];
      end else if (row_retire && e < ROWS_OUT - 1) begin
        out_search[e] <= out_search[e + 1];
        out_x[e] <= out_x[e + 1];
        out_y[e] <= out_y[e + 1];
        out_ways[e] <= out_ways[e + 1];
      end
    end
  end

  always_comb begin
    rows_out = '0;
    for (int e = 0; e < ROWS_OUT; e++) begin
      if (2'(e) < out_count) begin
        rows_out = rows_out | (16'd1 << out_search[e]);
      end
    end
  end

  // Pins
  assign pin_valid = commit_issue || commit_park;
  assign pin_x = lookup_x[6:0];
  assign pin_y = lookup_y[5:0];
  assign pin_ways = lookup_ways;
  assign unpin_valid = row_retire || miss_drop;
  assign unpin_x = row_retire ? out_x[0] : miss_x[miss_pick][6:0];
  assign unpin_y = row_retire ? out_y[0] : miss_y[miss_pick][5:0];
  assign unpin_ways = row_retire ? out_ways[0] : miss_ways[miss_pick];

  assign row_advance = commit_issue || commit_park;
  assign row_advance_search = lookup_search;

  // Searches leaving and entering circulation
  logic [15:0] miss_bit;
  logic retry;

  assign miss_bit = 16'd1 << miss_search[miss_pick];
  assign wake = row_retire || miss_issue || miss_drop;
  assign retry = wake || wake_seen;

  always_comb begin
    drop = insert_done;
    insert_add = '0;
    wait_add = '0;
    if (state == IDLE && head_finished) begin
      drop = drop | (16'd1 << queue_head_id);
    end
    if (commit_drop || (commit_issue && lookup_last)) begin
      drop = drop | lookup_bit;
    end
    if ((commit_issue && !lookup_last) || commit_insert || (commit_wait && retry)) begin
      insert_add = insert_add | lookup_bit;
    end
    if (commit_wait && !retry) begin
      wait_add = lookup_bit;
    end
    if (miss_drop || (miss_issue && &miss_row[miss_pick])) begin
      drop = drop | miss_bit;
    end
    if (miss_issue && !(&miss_row[miss_pick])) begin
      insert_add = insert_add | miss_bit;
    end
  end

  assign search_busy = circulating | rows_out;
  assign parked = |miss_valid;
  assign waiting = |wait_set;

  // Checks wait for a reset, since a start state that reset has not set is not judged
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      if (out_load) begin
        assert (!row_valid);
        assert (out_count < 2'(ROWS_OUT));
      end
      if (commit_issue) begin
        assert ((need & ~(tile_found & ~tile_pending)) == 6'd0);
      end
      if (row_retire) begin
        assert (out_count != 2'd0);
      end
      if (queue_insert) begin
        assert (!queue_present[queue_id]);
      end
      if (commit_park) begin
        assert (!(&miss_valid));
      end
    end
  end

endmodule
