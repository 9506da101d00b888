// Motion-estimation engine. The 64-unit derivative's engine is a cell of its
// own name, so that its views cannot be taken for the 32-unit engine's.

`ifdef SEACLIFF_ME_64
module me_engine_64 #(
`else
module me_engine #(
`endif
  parameter int ARRAY_UNITS = me_pkg::ARRAY_UNITS
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // commands and pixels
  input  logic          asg_cmd_valid,
  output logic          asg_cmd_ready,
  input  logic [63:0]   asg_cmd_data,
  input  logic          asg_pix_valid,
  output logic          asg_pix_ready,
  input  logic [255:0]  asg_pix_data,

  // tile requests
  output logic          req_valid,
  input  logic          req_ready,
  output logic [63:0]   req_data,
  output logic [6:0]    req_tag,

  // fills
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [6:0]    fill_tag,
  input  logic [2:0]    fill_beat,
  input  logic [255:0]  fill_data,

  // results
  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,

  // configuration and status
  input  logic          cfg_invalidate,
  output logic          stat_idle,
  output logic          stat_array_wait,
  output logic          stat_array_busy,
  output logic [4:0]    stat_free_searches,
  output logic [4:0]    stat_free_blocks,

  // scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 2'd0;

  // Search state
  logic [3:0] pix_block;
  logic pix_block_valid;
  logic pix_done;
  logic [15:0] search_new;
  logic [3:0] look_search;
  logic [13:0] look_base_x;
  logic [13:0] look_base_y;
  logic [3:0] look_row;
  logic [1:0] look_ref;
  logic look_gen;
  logic [3:0] look_block;
  logic row_advance;
  logic [3:0] row_advance_search;
  logic [3:0] bound_search;
  logic [15:0] bound;
  logic [3:0] read_search;
  logic read_in_use;
  logic read_gen;
  logic read_fresh;
  logic read_finished;
  logic [15:0] read_threshold;
  logic [1:0] read_ref;
  logic [7:0] read_centre_x;
  logic [7:0] read_centre_y;
  logic [8:0][23:0] read_best;
  logic [8:0][15:0] read_cost;
  logic [3:0] write_search;
  logic [8:0] write_part;
  logic [8:0][15:0] write_cost;
  logic [3:0] write_dx;
  logic [3:0] write_dy;
  logic finish;
  logic [3:0] finish_search;
  logic result_block_valid;
  logic [1:0] result_block_last;
  logic [3:0][3:0] result_block_searches;
  logic result_block_done;
  logic result_sent;
  logic [3:0] result_sent_search;
  logic [15:0] search_busy;
  logic [15:0] search_finished;
  logic [15:0] search_window;
  logic search_any;

  // The kind field and the reserved bits of a command are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] command;
  /* verilator lint_on UNUSEDSIGNAL */

  assign command = asg_cmd_data;

  me_search_state u_search_state (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .cmd_valid             (asg_cmd_valid),
    .cmd_ready             (asg_cmd_ready),
    .cmd_fields            (command[61:11]),
    .pix_block             (pix_block),
    .pix_block_valid       (pix_block_valid),
    .pix_done              (pix_done),
    .search_new            (search_new),
    .look_search           (look_search),
    .look_base_x           (look_base_x),
    .look_base_y           (look_base_y),
    .look_row              (look_row),
    .look_ref              (look_ref),
    .look_gen              (look_gen),
    .look_block            (look_block),
    .row_advance           (row_advance),
    .row_advance_search    (row_advance_search),
    .bound_search          (bound_search),
    .bound                 (bound),
    .read_search           (read_search),
    .read_in_use           (read_in_use),
    .read_gen              (read_gen),
    .read_fresh            (read_fresh),
    .read_finished         (read_finished),
    .read_threshold        (read_threshold),
    .read_ref              (read_ref),
    .read_centre_x         (read_centre_x),
    .read_centre_y         (read_centre_y),
    .read_best             (read_best),
    .write_search          (write_search),
    .write_part            (write_part),
    .write_cost            (write_cost),
    .write_dx              (write_dx),
    .write_dy              (write_dy),
    .finish                (finish),
    .finish_search         (finish_search),
    .result_block_valid    (result_block_valid),
    .result_block_last     (result_block_last),
    .result_block_searches (result_block_searches),
    .result_block_done     (result_block_done),
    .result_sent           (result_sent),
    .result_sent_search    (result_sent_search),
    .search_busy           (search_busy),
    .search_finished       (search_finished),
    .search_window         (search_window),
    .search_any            (search_any),
    .free_searches         (stat_free_searches),
    .free_blocks           (stat_free_blocks)
  );

  // Shared read port: me_best has it in every cycle with a candidate.
  logic best_read_request;
  logic [3:0] best_read_search;
  logic [3:0] result_read_search;

  assign read_search = best_read_request ? best_read_search : result_read_search;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      read_cost[p] = read_best[p][23:8];
    end
  end

  // Search queue
  logic queue_insert;
  logic queue_update;
  logic [3:0] queue_id;
  logic [15:0] queue_bound;
  logic queue_head_valid;
  logic [3:0] queue_head_id;
  logic queue_dequeue;
  logic [15:0] queue_present;

  // The generator takes the head's bound from the search state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] queue_head_bound;
  /* verilator lint_on UNUSEDSIGNAL */

  me_search_queue u_search_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ins_valid  (queue_insert),
    .upd_valid  (queue_update),
    .op_id      (queue_id),
    .op_bound   (queue_bound),
    .head_valid (queue_head_valid),
    .head_id    (queue_head_id),
    .head_bound (queue_head_bound),
    .deq        (queue_dequeue),
    .present    (queue_present)
  );

  // Candidate generator and tile cache
  logic tile_look_valid;
  logic [2:0] tile_look_index;
  logic [4:0] tile_look_set;
  logic [16:0] tile_look_tag;
  logic found_valid;
  logic [2:0] found_index;
  logic [4:0] found_set;
  logic found;
  logic found_pending;
  logic [1:0] found_way;
  logic victim_ok;
  logic [16:0] partner;
  logic alloc_valid;
  logic [4:0] alloc_set;
  logic [1:0] alloc_way;
  logic [16:0] alloc_tag;
  logic [16:0] alloc_partner;
  logic pin_valid;
  logic [6:0] pin_x;
  logic [5:0] pin_y;
  logic [11:0] pin_ways;
  logic unpin_valid;
  logic [6:0] unpin_x;
  logic [5:0] unpin_y;
  logic [11:0] unpin_ways;
  logic fill_done;
  logic [6:0] fill_done_tag;
  logic any_pending;
  logic bound_fall;
  logic [3:0] bound_fall_search;
  logic row_valid;
  logic row_ready;
  logic [3:0] row_search;
  logic row_gen;
  logic [3:0] row_block;
  logic [3:0] row_dy;
  logic row_last;
  logic [13:0] row_x;
  logic [13:0] row_y;
  logic [11:0] row_ways;
  logic row_retire;
  logic parked;
  logic waiting;

  me_cand_gen u_cand_gen (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .queue_insert       (queue_insert),
    .queue_update       (queue_update),
    .queue_id           (queue_id),
    .queue_bound        (queue_bound),
    .queue_head_valid   (queue_head_valid),
    .queue_head_id      (queue_head_id),
    .queue_dequeue      (queue_dequeue),
    .queue_present      (queue_present),
    .search_new         (search_new),
    .search_finished    (search_finished),
    .search_window      (search_window),
    .search_busy        (search_busy),
    .bound_search       (bound_search),
    .bound              (bound),
    .look_search        (look_search),
    .look_base_x        (look_base_x),
    .look_base_y        (look_base_y),
    .look_row           (look_row),
    .look_ref           (look_ref),
    .look_gen           (look_gen),
    .look_block         (look_block),
    .row_advance        (row_advance),
    .row_advance_search (row_advance_search),
    .bound_fall         (bound_fall),
    .bound_fall_search  (bound_fall_search),
    .tile_look_valid    (tile_look_valid),
    .tile_look_index    (tile_look_index),
    .tile_look_set      (tile_look_set),
    .tile_look_tag      (tile_look_tag),
    .found_valid        (found_valid),
    .found_index        (found_index),
    .found_set          (found_set),
    .found              (found),
    .found_pending      (found_pending),
    .found_way          (found_way),
    .victim_ok          (victim_ok),
    .partner            (partner),
    .alloc_valid        (alloc_valid),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .alloc_tag          (alloc_tag),
    .alloc_partner      (alloc_partner),
    .pin_valid          (pin_valid),
    .pin_x              (pin_x),
    .pin_y              (pin_y),
    .pin_ways           (pin_ways),
    .unpin_valid        (unpin_valid),
    .unpin_x            (unpin_x),
    .unpin_y            (unpin_y),
    .unpin_ways         (unpin_ways),
    .fill_done          (fill_done),
    .fill_done_tag      (fill_done_tag),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .req_tag            (req_tag),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_search         (row_search),
    .row_gen            (row_gen),
    .row_block          (row_block),
    .row_dy             (row_dy),
    .row_last           (row_last),
    .row_x              (row_x),
    .row_y              (row_y),
    .row_ways           (row_ways),
    .row_retire         (row_retire),
    .parked             (parked),
    .waiting            (waiting)
  );

  me_tile_cache u_tile_cache (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .look_valid    (tile_look_valid),
    .look_index    (tile_look_index),
    .look_set      (tile_look_set),
    .look_tag      (tile_look_tag),
    .found_valid   (found_valid),
    .found_index   (found_index),
    .found_set     (found_set),
    .found         (found),
    .found_pending (found_pending),
    .found_way     (found_way),
    .victim_ok     (victim_ok),
    .partner       (partner),
    .alloc_valid   (alloc_valid),
    .alloc_set     (alloc_set),
    .alloc_way     (alloc_way),
    .alloc_tag     (alloc_tag),
    .alloc_partner (alloc_partner),
    .pin_valid     (pin_valid),
    .pin_x         (pin_x),
    .pin_y         (pin_y),
    .pin_ways      (pin_ways),
    .unpin_valid   (unpin_valid),
    .unpin_x       (unpin_x),
    .unpin_y       (unpin_y),
    .unpin_ways    (unpin_ways),
    .fill_done     (fill_done),
    .fill_done_tag (fill_done_tag),
    .invalidate    (cfg_invalidate),
    .any_pending   (any_pending)
  );

  // Array path
  logic cost_valid;
  logic [3:0] cost_search;
  logic cost_gen;
  logic [3:0] cost_dx;
  logic [3:0] cost_dy;
  logic cost_row_end;
  logic cost_last_row;
  logic [8:0][15:0] cost_part;
  logic array_busy;
  logic array_idle;

  me_array_path #(
    .ARRAY_UNITS (ARRAY_UNITS)
  ) u_array_path (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_search      (row_search),
    .row_gen         (row_gen),
    .row_block       (row_block),
    .row_dy          (row_dy),
    .row_last        (row_last),
    .row_x           (row_x),
    .row_y           (row_y),
    .row_ways        (row_ways),
    .row_retire      (row_retire),
    .cost_valid      (cost_valid),
    .cost_search     (cost_search),
    .cost_gen        (cost_gen),
    .cost_dx         (cost_dx),
    .cost_dy         (cost_dy),
    .cost_row_end    (cost_row_end),
    .cost_last_row   (cost_last_row),
    .cost_part       (cost_part),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .fill_done_tag   (fill_done_tag),
    .pix_valid       (asg_pix_valid),
    .pix_ready       (asg_pix_ready),
    .pix_data        (asg_pix_data),
    .pix_block       (pix_block),
    .pix_block_valid (pix_block_valid),
    .pix_done        (pix_done),
    .array_busy      (array_busy),
    .array_idle      (array_idle)
  );

  // Best per partition and results
  me_best u_best (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cost_valid        (cost_valid),
    .cost_search       (cost_search),
    .cost_gen          (cost_gen),
    .cost_dx           (cost_dx),
    .cost_dy           (cost_dy),
    .cost_row_end      (cost_row_end),
    .cost_last_row     (cost_last_row),
    .cost_part         (cost_part),
    .read_request      (best_read_request),
    .read_search       (best_read_search),
    .read_in_use       (read_in_use),
    .read_gen          (read_gen),
    .read_fresh        (read_fresh),
    .read_finished     (read_finished),
    .read_threshold    (read_threshold),
    .read_cost         (read_cost),
    .write_search      (write_search),
    .write_part        (write_part),
    .write_cost        (write_cost),
    .write_dx          (write_dx),
    .write_dy          (write_dy),
    .finish            (finish),
    .finish_search     (finish_search),
    .bound_fall        (bound_fall),
    .bound_fall_search (bound_fall_search)
  );

  me_result u_result (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .block_valid     (result_block_valid),
    .block_last      (result_block_last),
    .block_searches  (result_block_searches),
    .search_finished (search_finished),
    .block_done      (result_block_done),
    .sent            (result_sent),
    .sent_search     (result_sent_search),
    .read_grant      (!best_read_request),
    .read_search     (result_read_search),
    .read_ref        (read_ref),
    .read_centre_x   (read_centre_x),
    .read_centre_y   (read_centre_y),
    .read_best       (read_best),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_idle <= 1'b0;
      stat_array_wait <= 1'b0;
      stat_array_busy <= 1'b0;
    end else begin
      stat_idle <= !search_any && !parked && !any_pending;
      stat_array_wait <= array_idle && (parked || waiting);
      stat_array_busy <= array_busy;
    end
  end

endmodule
