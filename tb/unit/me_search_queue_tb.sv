// Search queue against a reference queue, one insert or update and one dequeue every cycle
module me_search_queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ins_valid = 0;
  logic upd_valid = 0;
  logic [3:0] op_id = '0;
  logic [15:0] op_bound = '0;
  logic deq = 0;
  logic head_valid;
  logic [3:0] head_id;
  logic [15:0] head_bound;
  logic [15:0] present;

  always #0.5 core_clk = ~core_clk;

  me_search_queue dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ins_valid  (ins_valid),
    .upd_valid  (upd_valid),
    .op_id      (op_id),
    .op_bound   (op_bound),
    .head_valid (head_valid),
    .head_id    (head_id),
    .head_bound (head_bound),
    .deq        (deq),
    .present    (present)
  );

  // Reference queue: entries {id, bound} in service order
  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] bound;
  } entry_t;

  entry_t model [$];
  int unsigned state = 32'h1234567;
  int errors = 0;
  int cycle = 0;

  // Cases that must have been seen
  int inserts = 0;
  int updates = 0;
  int missed_updates = 0;
  int head_updates = 0;
  int equal_inserts = 0;
  int dequeues = 0;
  int full_cycles = 0;
  int both = 0;

  function automatic int unsigned draw(int unsigned span);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % span;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int find(logic [3:0] id);
    foreach (model[i])
      if (model[i].id == id)
        return i;
    return -1;
  endfunction

  // Behind every entry whose bound is at or below the new one
  function automatic void place(entry_t entry);
    int position;
    position = 0;
    while (position < model.size() && model[position].bound <= entry.bound)
      position++;
    if (position > 0 && model[position - 1].bound == entry.bound)
      equal_inserts++;
    model.insert(position, entry);
  endfunction

  // One edge of the reference queue
  function automatic void apply(bit do_deq, bit do_ins, bit do_upd, logic [3:0] id,
                                logic [15:0] bound);
    int position;
    bit head_leaves;
    head_leaves = do_deq && model.size() > 0 && model[0].id == id;
    if (do_deq)
      void'(model.pop_front());
    if (do_ins)
      place('{id: id, bound: bound});
    if (do_upd) begin
      position = find(id);
      if (head_leaves)
        head_updates++;
      else if (position < 0)
        missed_updates++;
      else begin
        model.delete(position);
        place('{id: id, bound: bound});
      end
    end
  endfunction

  function automatic void compare();
    logic [15:0] ids;
    ids = '0;
    foreach (model[i]) begin
      if (ids[model[i].id])
        error($sformatf("bench queue holds id %0d twice", model[i].id));
      ids[model[i].id] = 1'b1;
    end
    if (head_valid !== (model.size() > 0))
      error($sformatf("head_valid %b with %0d entries queued", head_valid, model.size()));
    else if (model.size() > 0 && (head_id !== model[0].id || head_bound !== model[0].bound))
      error($sformatf("head is id %0d bound %0d, expected id %0d bound %0d", head_id, head_bound,
                      model[0].id, model[0].bound));
    if (present !== ids)
      error($sformatf("present %h, expected %h", present, ids));
  endfunction

  // Bounds come from a few values most of the time, so that equal bounds are common
  function automatic logic [15:0] pick_bound();
    if (draw(4) != 0)
      return 16'(100 * draw(5));
    return 16'(draw(65536));
  endfunction

  bit do_deq;
  bit do_ins;
  bit do_upd;
  int choice;
  logic [3:0] id;
  logic [15:0] bound;
  logic [15:0] free;

  initial begin
    do_deq = 0;
    do_ins = 0;
    do_upd = 0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;

    for (cycle = 0; cycle < 30000; cycle++) begin
      @(negedge core_clk);
      if (core_rst_n)
        apply(do_deq, do_ins, do_upd, op_id, op_bound);
      else
        model.delete();
      compare();

      // A reset now and then, which must empty the queue
      if (cycle % 9000 == 8990) begin
        core_rst_n = 0;
        do_deq = 0;
        do_ins = 0;
        do_upd = 0;
        deq = 0;
        ins_valid = 0;
        upd_valid = 0;
        continue;
      end
      core_rst_n = 1;

      free = ~present;
      if (model.size() == 16)
        full_cycles++;
      do_deq = head_valid && draw(100) < (model.size() > 12 ? 70 : 35);
      choice = draw(100);
      do_ins = 0;
      do_upd = 0;
      bound = pick_bound();
      if (choice < 45 && free != 0) begin
        do
          id = 4'(draw(16));
        while (!free[id]);
        do_ins = 1;
        inserts++;
      end else if (choice < 90) begin
        // Mostly ids in the queue, the head among them, and some that are not
        if (do_deq && draw(4) == 0)
          id = head_id;
        else if (model.size() > 0 && draw(5) != 0)
          id = model[draw(model.size())].id;
        else
          id = 4'(draw(16));
        do_upd = 1;
        updates++;
      end else
        id = 4'(draw(16));
      dequeues += int'(do_deq);
      both += int'(do_deq && (do_ins || do_upd));

      deq = do_deq;
      ins_valid = do_ins;
      upd_valid = do_upd;
      op_id = id;
      op_bound = bound;
    end

    $display("inserts %0d, updates %0d (%0d of absent ids, %0d of the leaving head), dequeues %0d",
             inserts, updates, missed_updates, head_updates, dequeues);
    $display("inserts behind an equal bound %0d, cycles full %0d, cycles with two operations %0d",
             equal_inserts, full_cycles, both);
    if (head_updates == 0 || missed_updates == 0 || equal_inserts < 100 || full_cycles < 100
        || both < 1000)
      error("a case that the test is meant to reach was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
