// Sorted queue of up to 16 searches, slot 0 holding the head. Each slot
// compares its entry with the operand, and the thermometer codes that result
// tell every slot whether it keeps its entry, takes a neighbour's from one or
// two places away, or takes the operand. A dequeue and an insert or update
// therefore complete at one edge, using the centralized encoding of the article
// on hardware priority queues in timer systems (section 3.2).

module me_search_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ins_valid,
  input  logic        upd_valid,
  input  logic [3:0]  op_id,
  input  logic [15:0] op_bound,

  output logic        head_valid,
  output logic [3:0]  head_id,
  output logic [15:0] head_bound,
  input  logic        deq,

  output logic [15:0] present
);

  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] bound;
  } entry_t;

  localparam entry_t EMPTY = '0;

  logic   [15:0] slot_valid;
  entry_t [15:0] slot_entry;

  // Per-slot compare
  logic [15:0] same_id;
  logic [15:0] ahead;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      same_id[i] = slot_valid[i] && slot_entry[i].id == op_id;
      ahead[i] = slot_valid[i] && slot_entry[i].bound <= op_bound;
    end
  end

  // Operation decode
  // An update of the head that leaves at this edge is dropped here, because
  // the search state already holds the new bound for the next insert.
  logic head_updated;
  logic update_live;
  logic insert;
  logic [15:0] removed;

  assign head_updated = deq && same_id[0];
  assign update_live = upd_valid && |same_id && !head_updated;
  assign insert = ins_valid || update_live;
  assign removed = update_live ? same_id : '0;

  // Thermometer codes
  logic [15:0] alive;
  logic [15:0] above_removed;
  logic [15:0] pushed_back;

  assign alive = slot_valid & ~removed & ~{15'd0, deq};
  assign pushed_back = insert ? ~ahead : '0;

  assign above_removed[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_above_removed
    assign above_removed[i] = |removed[i - 1:0];
  end

  // Entry moves: an entry goes down one place for a dequeue and one for a
  // removal below it, and up one place when the operand lands below it.
  logic [15:2] down_two;
  logic [15:1] down_one;
  logic [15:0] stay;
  logic [14:0] up_one;
  logic [15:0] dequeue;

  assign dequeue = {16{deq}};
  assign down_two = alive[15:2] & dequeue[15:2] & above_removed[15:2] & ~pushed_back[15:2];
  assign down_one = alive[15:1] & ((dequeue[15:1] ^ above_removed[15:1]) & ~pushed_back[15:1] | dequeue[15:1] & above_removed[15:1] & pushed_back[15:1]);
  assign stay = alive & (~dequeue & ~above_removed & ~pushed_back | (dequeue ^ above_removed) & pushed_back);
  assign up_one = alive[14:0] & ~dequeue[14:0] & ~above_removed[14:0] & pushed_back[14:0];

  // Operand place: k is the number of entries with a bound at or below the
  // operand's, and the dequeue and the removal each take one place off it when
  // they fall among those entries.
  logic ahead_dequeued;
  logic ahead_removed;
  logic [15:0] at_k;
  logic [15:0] at_k_minus_one;
  logic [15:0] at_k_minus_two;
  logic [15:0] operand_slot;

  assign ahead_dequeued = deq && ahead[0];
  assign ahead_removed = |(removed & ahead);
  assign at_k = ~ahead & {ahead[14:0], 1'b1};
  assign at_k_minus_one = ahead & ~{1'b0, ahead[15:1]};
  assign at_k_minus_two = {1'b0, ahead[15:1]} & ~{2'b0, ahead[15:2]};

  always_comb begin
    case ({ahead_dequeued, ahead_removed})
      2'b00: operand_slot = at_k;
      2'b11: operand_slot = at_k_minus_two;
      default: operand_slot = at_k_minus_one;
    endcase
  end

  // Slot sources, all low in reset so that every slot clears
  logic [15:0] take_two_above;
  logic [15:0] take_above;
  logic [15:0] take_own;
  logic [15:0] take_below;
  logic [15:0] take_operand;

  assign take_two_above = {16{core_rst_n}} & {2'b0, down_two};
  assign take_above = {16{core_rst_n}} & {1'b0, down_one};
  assign take_own = {16{core_rst_n}} & stay;
  assign take_below = {16{core_rst_n}} & {up_one, 1'b0};
  assign take_operand = {16{core_rst_n && insert}} & operand_slot;

  entry_t [15:0] two_above;
  entry_t [15:0] above;
  entry_t [15:0] below;
  entry_t        operand;

  assign two_above = {EMPTY, EMPTY, slot_entry[15:2]};
  assign above = {EMPTY, slot_entry[15:1]};
  assign below = {slot_entry[14:0], EMPTY};
  assign operand = '{id: op_id, bound: op_bound};

  logic   [15:0] next_valid;
  entry_t [15:0] next_entry;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      next_valid[j] = take_two_above[j] || take_above[j] || take_own[j] || take_below[j] || take_operand[j];
      next_entry[j] = {$bits(entry_t){take_two_above[j]}} & two_above[j]
                    | {$bits(entry_t){take_above[j]}} & above[j]
                    | {$bits(entry_t){take_own[j]}} & slot_entry[j]
                    | {$bits(entry_t){take_below[j]}} & below[j]
                    | {$bits(entry_t){take_operand[j]}} & operand;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_valid <= next_valid;
    slot_entry <= next_entry;
  end

  // Membership by id
  logic [15:0] dequeued_id;
  logic [15:0] inserted_id;

  assign dequeued_id = deq ? 16'(1) << slot_entry[0].id : '0;
  assign inserted_id = ins_valid ? 16'(1) << op_id : '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      present <= '0;
    end else begin
      present <= present & ~dequeued_id | inserted_id;
    end
  end

  assign head_valid = slot_valid[0];
  assign head_id = slot_entry[0].id;
  assign head_bound = slot_entry[0].bound;

  // Checks wait for a reset, since a start state that reset has not set is not judged
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;

  // Operand rules
  insert_absent_id: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !ins_valid || !present[op_id])
    else $error("insert of id %0d, which is in the queue", op_id);
  insert_or_update: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !(ins_valid && upd_valid))
    else $error("insert and update at one edge");
  dequeue_nonempty: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !deq || head_valid)
    else $error("dequeue of an empty queue");

  // Queue integrity
  logic [15:0] listed_ids;
  logic        repeated_id;
  logic        out_of_order;

  always_comb begin
    listed_ids = '0;
    repeated_id = 1'b0;
    out_of_order = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (slot_valid[i]) begin
        repeated_id = repeated_id || listed_ids[slot_entry[i].id];
        listed_ids[slot_entry[i].id] = 1'b1;
      end
      if (i > 0 && slot_valid[i]) begin
        out_of_order = out_of_order || !slot_valid[i - 1] || slot_entry[i - 1].bound > slot_entry[i].bound;
      end
    end
  end

  unique_ids: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !repeated_id)
    else $error("an id is held in two slots");
  sorted_slots: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !out_of_order)
    else $error("slots out of order");
  present_matches: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) present == listed_ids)
    else $error("present %h against slots %h", present, listed_ids);

endmodule
