// Seacliff-ME cluster testbench
module seacliff_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import me_ref_pkg::*;
  import seacliff_tb_pkg::*;

  // Clocks: ring_clk starts at an odd offset so that the two clocks never line up
  real period_ns = 1.176;
  logic core_clk = 0;
  logic ring_clk = 0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle++;

  // Design
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [3:0] ring_node_id = 4'h9;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  wire cmd_valid;
  wire cmd_ready;
  wire [63:0] cmd_data;
  wire pix_valid;
  wire pix_ready;
  wire [255:0] pix_data;
  wire fab_req_valid;
  wire fab_req_ready;
  wire [63:0] fab_req_data;
  wire fab_fill_valid;
  wire fab_fill_ready;
  wire [255:0] fab_fill_data;
  wire res_valid;
  wire res_ready;
  wire [127:0] res_data;
  wire [7:0] ring_in_data;
  wire ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

`ifdef SEACLIFF_ME_64
  seacliff_me_64 dut (
`else
  seacliff_me dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (fab_req_data),
    .fab_fill_valid (fab_fill_valid),
    .fab_fill_ready (fab_fill_ready),
    .fab_fill_data  (fab_fill_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Agents
  me_tb_source #(.WIDTH(64)) u_cmd (
    .clock (core_clk),
    .valid (cmd_valid),
    .ready (cmd_ready),
    .data  (cmd_data)
  );

  me_tb_source #(.WIDTH(256)) u_pix (
    .clock (core_clk),
    .valid (pix_valid),
    .ready (pix_ready),
    .data  (pix_data)
  );

  me_tb_fabric u_fabric (
    .clock         (core_clk),
    .core_rst_n    (core_rst_n),
    .request_valid (fab_req_valid),
    .request_ready (fab_req_ready),
    .request_data  (fab_req_data),
    .fill_valid    (fab_fill_valid),
    .fill_ready    (fab_fill_ready),
    .fill_data     (fab_fill_data)
  );

  me_tb_result_sink u_sink (
    .clock (core_clk),
    .valid (res_valid),
    .ready (res_ready),
    .data  (res_data)
  );

  me_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  me_tb_port_checker u_checker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_ready      (cmd_ready),
    .pix_ready      (pix_ready),
    .fab_req_valid  (fab_req_valid),
    .fab_req_data   (fab_req_data),
    .fab_fill_ready (fab_fill_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Bench state
  string test_name = "workload";
  int unsigned seed = 1;
  me_tb_random random;
  me_tb_random ring_random;
  longint watchdog_cycles = 200000;
  int block_number = 0;
  int ref_version [4] = '{0, 0, 0, 0};
  int searches_sent = 0;
  bit revision_a = 1;
  longint busy_rows = 0;

  // Array pace, from the width that the design is built with
  localparam int ARRAY_UNITS = me_pkg::ARRAY_UNITS;
  localparam int CYCLES_PER_ROW = 16 * 256 / ARRAY_UNITS;

  // Watchdogs and wait limits are written for 32 units. Half of each is taken
  // as array time, which scales with the row, and half as ring and fabric
  // time, which does not.
  function automatic longint paced(longint cycles);
    return cycles / 2 + cycles / 2 * CYCLES_PER_ROW / (16 * 256 / 32);
  endfunction

  // Common steps

  task automatic finish_bench();
    if (u_sink.outstanding() != 0)
      fail($sformatf("%0d result beats never came", u_sink.outstanding()));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // A test may add array time that it derives from the row time itself
  longint array_watchdog_cycles = 0;

  function automatic longint watchdog_limit();
    return paced(watchdog_cycles) + array_watchdog_cycles;
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_limit()) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                     watchdog_limit()));
      finish_bench();
    end
    if (errors > error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  end

  // The test steps at rising edges and the agents at falling ones, so that no
  // step depends on the order of processes within a time step
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_wait_done();
    while (!u_ring.request_done)
      @(negedge ring_clk);
  endtask

  task automatic ring_access_node(bit write, logic [3:0] node, logic [7:0] register,
                                  logic [31:0] value, output logic [7:0] status,
                                  output logic [31:0] read_data);
    u_ring.post(RING_ACCESS, write, node, register, value, 16);
    ring_wait_done();
    status = u_ring.answer_status;
    read_data = u_ring.answer_data;
  endtask

  task automatic ring_access(bit write, logic [7:0] register, logic [31:0] value,
                             output logic [7:0] status, output logic [31:0] read_data);
    ring_access_node(write, ring_node_id, register, value, status, read_data);
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] value);
    logic [7:0] status;
    logic [31:0] read_data;
    ring_access(1, register, value, status, read_data);
    if (status !== STATUS_DONE)
      fail($sformatf("ring write of register %h gave status %h", register, status));
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value);
    logic [7:0] status;
    ring_access(0, register, 32'd0, status, value);
    if (status !== STATUS_DONE)
      fail($sformatf("ring read of register %h gave status %h", register, status));
  endtask

  task automatic ring_expect(logic [7:0] register, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(register, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, register, value, expected));
  endtask

  // Just after a core reset the node may still see the core in reset
  task automatic ring_read_after_core_reset(logic [7:0] register, output logic [31:0] value);
    logic [7:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(0, register, 32'd0, status, value);
      if (status !== STATUS_CORE_RESET)
        break;
    end
    if (status !== STATUS_DONE)
      fail($sformatf("ring read of register %h after core reset gave status %h", register,
                     status));
  endtask

  // Both resets from time 0, then the ID
  task automatic start_up();
    logic [31:0] id;

    core_rst_n = 0;
    ring_rst_n = 0;
    u_ring.node_id = ring_node_id;
    core_wait(12);
    u_sink.armed = 1;
    u_fabric.armed = 1;
    #(period_ns * 0.37);
    core_rst_n = 1;
    ring_wait(6);
    u_ring.armed = 1;
    #3.1;
    ring_rst_n = 1;
    ring_wait(6);

    ring_read_after_core_reset(REG_ID, id);
    if (id == ID_REVISION_A)
      revision_a = 1;
    else if (id == ID_REVISION_B)
      revision_a = 0;
    else
      fail($sformatf("ID reads %h", id));
  endtask

  task automatic read_array_units();
    logic [31:0] units;
    ring_read(REG_ARRAY_UNITS, units);
    if (units != 32'(ARRAY_UNITS))
      fail($sformatf("ARRAY_UNITS reads %0d, the design has %0d", units, ARRAY_UNITS));
  endtask

  // Model results and pixel beats of a block whose commands are queued
  task automatic expect_block(block_t pixels, search_t searches [4], int count);
    search_result_t result;
    int ref_index;
    for (int s = 0; s < count; s++) begin
      u_fabric.add_window(searches[s]);
      ref_index = int'(searches[s].ref_index);
      result = me_ref_model::search(pixels, ref_index, ref_version[ref_index],
                                    origin_x(searches[s]), origin_y(searches[s]),
                                    int'($signed(searches[s].centre_x)),
                                    int'($signed(searches[s].centre_y)),
                                    int'(searches[s].threshold));
      for (int k = 0; k < 3; k++)
        u_sink.expect_beat(me_ref_model::result_beat(block_number, ref_index, k,
                                                     s == count - 1, result));
      busy_rows += longint'(result.rows);
    end
    for (int b = 0; b < 8; b++)
      u_pix.push(pixel_beat(pixels, b));
    block_number = (block_number + 1) % 65536;
    searches_sent += count;
  endtask

  task automatic send_block(block_t pixels, search_t searches [4], int count);
    for (int s = 0; s < count; s++)
      u_cmd.push(search_command(searches[s], s == count - 1));
    expect_block(pixels, searches, count);
  endtask

  task automatic send_other(int kind, logic [61:0] fields);
    u_cmd.push({2'(kind), fields});
  endtask

  // Random draws go one to a statement: simulators may evaluate the arguments
  // of a call in any order, and the stimulus must not depend on it
  function automatic search_t search_near(int ref_index, int block_x, int block_y, int x, int y,
                                          int x_low, int x_high, int y_low, int y_high,
                                          int threshold);
    int dx;
    int dy;
    dx = random.range(x_low, x_high);
    dy = random.range(y_low, y_high);
    return search_at(ref_index, block_x, block_y, x + dx, y + dy, threshold);
  endfunction

  // Copy of the reference near candidate (0, 0) of a search
  function automatic block_t matched_near(search_t search, int dx_low, int dx_high, int dy_low,
                                          int dy_high, int noise_high);
    int dx;
    int dy;
    int noise;
    dx = random.range(dx_low, dx_high);
    dy = random.range(dy_low, dy_high);
    noise = random.range(0, noise_high);
    return random.matched_pixels(int'(search.ref_index), ref_version[search.ref_index],
                                 origin_x(search) + dx, origin_y(search) + dy, noise);
  endfunction

  // Threshold for early termination. Mode 1 ends the search exactly after a
  // row from `first_row` to `last_row` at which the 16x16 best falls, where
  // there is one; mode 2 sets the threshold just below the best of such a row,
  // so that the search goes on to the next row that improves it. Mode 0 gives
  // threshold 0 and mode 3 all ones, which ends the search after its first row.
  function automatic int pick_threshold(block_t pixels, search_t search, int mode,
                                        int first_row, int last_row);
    search_result_t result;
    int rows [$];
    int row;
    int count;
    int index;
    int ref_index;
    int unsigned pick;
    pick = random.next();
    ref_index = int'(search.ref_index);
    if (mode == 0)
      return 0;
    if (mode == 3)
      return THRESHOLD_ONE_ROW;
    result = me_ref_model::search(pixels, ref_index, ref_version[ref_index], origin_x(search),
                                  origin_y(search), 0, 0, 0);
    for (int r = first_row; r <= last_row; r++)
      if (r == 0 || result.row_best[r] < result.row_best[r - 1])
        if (mode == 1 || r < last_row && result.row_best[last_row] < result.row_best[r])
          rows.push_back(r);
    count = rows.size();
    index = int'(pick % 32'(count == 0 ? last_row - first_row + 1 : count));
    if (count == 0)
      row = first_row + index;
    else
      row = rows[index];
    if (count == 0 || mode == 1 || result.row_best[row] == 0)
      return int'(result.row_best[row]);
    return int'(result.row_best[row]) - 1;
  endfunction

  function automatic int pick_mode(int early_percent);
    bit early;
    int draw;
    early = random.percent(early_percent);
    draw = random.range(0, 99);
    if (!early)
      return 0;
    return draw < 70 ? 1 : draw < 85 ? 2 : 3;
  endfunction

  // Block of `count` searches around reference point (x, y), each reference
  // once. `early_percent` of the searches get a threshold that can end them
  // by row `last_row`, and `match_percent` of the blocks copy the reference.
  task automatic send_random_block(int count, int block_x, int block_y, int x, int y, int spread,
                                   int early_percent, int last_row, int match_percent);
    search_t searches [4];
    block_t pixels;
    block_t noise_pixels;
    block_t copy_pixels;
    bit match;
    int refs [4];
    int swap;
    int pick;

    for (int i = 0; i < 4; i++)
      refs[i] = i;
    for (int i = 3; i > 0; i--) begin
      pick = random.range(0, i);
      swap = refs[i];
      refs[i] = refs[pick];
      refs[pick] = swap;
    end

    for (int s = 0; s < count; s++)
      searches[s] = search_near(refs[s], block_x, block_y, x, y, -spread, spread, -spread, spread,
                                0);
    match = random.percent(match_percent);
    noise_pixels = random.pixels();
    copy_pixels = matched_near(searches[0], -8, 7, -8, 7, 6);
    pixels = match ? copy_pixels : noise_pixels;

    for (int s = 0; s < count; s++)
      searches[s].threshold = 16'(pick_threshold(pixels, searches[s], pick_mode(early_percent),
                                                 0, last_row));
    send_block(pixels, searches, count);
  endtask

  task automatic wait_drain_cycles(longint limit, string what);
    longint start;
    start = core_cycle;
    while (u_sink.outstanding() != 0 || !u_cmd.idle() || !u_pix.idle()) begin
      core_wait(1);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d result beats still missing after %0d cycles", what,
                       u_sink.outstanding(), limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_drain(int limit, string what);
    wait_drain_cycles(paced(limit), what);
  endtask

  // Waits until no search of reference `ref_index` is in flight, so that its picture can change
  task automatic rewrite_reference(int ref_index);
    wait_drain(40000, "before rewriting a reference");
    ref_version[ref_index]++;
    u_fabric.version[ref_index] = ref_version[ref_index];
  endtask

  task automatic invalidate();
    send_other(KIND_INVALIDATE, 62'd0);
  endtask

  task automatic reserved_command();
    logic [61:0] fields;
    fields[61:32] = 30'(random.next());
    fields[31:0] = random.next();
    send_other(random.range(2, 3), fields);
  endtask

  // Asserts core_rst_n away from a clock edge, loses every queued beat, and
  // holds the reset for `hold` cycles. The next traffic can be queued before
  // release, so that every port is offered a transfer in the first cycle.
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(period_ns * 0.19);
    core_rst_n = 0;
    core_wait(4);
    u_cmd.flush();
    u_pix.flush();
    u_sink.flush();
    u_fabric.clear_windows();
    block_number = 0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #(period_ns * 0.23);
    core_rst_n = 1;
  endtask

  // Counter reads with the core cycles at which the ring access started and ended
  task automatic timed_read(logic [7:0] register, output logic [31:0] value,
                            output longint started, output longint ended);
    started = core_cycle;
    ring_read(register, value);
    ended = core_cycle;
  endtask

  // Fill latency and stall counters against the specification's bound of five cycles
  task automatic check_fill_counters(output logic [31:0] stall, output logic [31:0] latency);
    ring_read(REG_FILL_STALL, stall);
    ring_read(REG_FILL_LATENCY, latency);
    if (latency[31:16] != 16'd0)
      fail($sformatf("FILL_LATENCY %h has bits above 15 set", latency));
    if (latency[15:8] > 8'd5)
      fail($sformatf("a fill beat with no held beat ahead took %0d cycles to its bank",
                     latency[15:8]));
    if (latency[15:8] == 8'd0)
      fail("FILL_LATENCY bits 15:8 read 0 although fills were written");
    if (latency[7:0] < latency[15:8])
      fail($sformatf("FILL_LATENCY worst over all beats %0d is below that of unheld beats %0d",
                     latency[7:0], latency[15:8]));
    if (revision_a) begin
      if (latency[7:0] != latency[15:8])
        fail($sformatf("revision A held a fill beat: FILL_LATENCY %h", latency));
      if (stall != 32'd0)
        fail($sformatf("revision A reports %0d fill stall cycles", stall));
    end
  endtask

  // Results are out and STATUS shows every engine free of searches and owed
  // fills, so that rows still in flight when the last result left have ended
  task automatic wait_idle(string what);
    logic [31:0] status;
    wait_drain(3000, what);
    status = 32'hFFFF;
    for (int attempt = 0; attempt < 8 && status != 32'd0; attempt++)
      ring_read(REG_STATUS, status);
    if (status != 32'd0)
      fail($sformatf("%s: STATUS still reads %h with no search left", what, status));
  endtask

  // Moves the dispatcher's run to `engine`. With RUN_LENGTH = 1 every block
  // goes to the next engine, so small blocks walk the run round to it, the
  // last one landing there, and RUN_LENGTH = 15 then keeps up to 14 more
  // blocks in that engine. Every engine is idle here, so each one has room.
  // The small blocks read two tiles of reference 3 that no test case uses.
  int run_engine = -1;

  task automatic steer_to(int engine);
    search_t searches [4];
    int count;

    ring_write(REG_RUN_LENGTH, 1);
    count = (engine - run_engine + 7) % 8 + 1;
    for (int b = 0; b < count; b++) begin
      searches[0] = search_at(3, 200, 97, 16*200 + 8, 16*97 + 8, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 1);
    end
    while (!u_cmd.idle() || !u_pix.idle())
      core_wait(1);
    ring_write(REG_RUN_LENGTH, 15);
    run_engine = engine;
    wait_idle("steering the dispatcher");
  endtask

  // Tests

  // Hit phase of the workload. The cluster holds 128 blocks at most: 16 block
  // slots in each engine, and the order FIFO has one entry for each.
  localparam int ENGINE_BLOCK_SLOTS = 16;
  localparam int CLUSTER_BLOCK_SLOTS = 8 * ENGINE_BLOCK_SLOTS;
  localparam int HIT_WINDOW_SEARCHES = 4;
  localparam int HIT_WINDOW_LEAST_HELD = CLUSTER_BLOCK_SLOTS - 8;

  bit hit_feeding = 0;
  bit hit_watching = 0;
  bit hit_in_window = 0;
  int hit_beats_before = 0;
  int hit_searches_before = 0;
  int held_now = 0;
  int held_most = 0;
  int held_least = 0;
  longint slots_full_cycle = -1;

  // Blocks in the cluster, seen at the ports. The dispatcher buffers three
  // pixel beats at most, so a block whose eighth beat the port has taken has
  // its engine, and it leaves the order FIFO with its last result beat. Every
  // block of the hit phase is one search.
  function automatic int blocks_held();
    return (u_pix.taken - hit_beats_before) / 8 - (u_sink.searches - hit_searches_before);
  endfunction

  always @(posedge core_clk)
    if (hit_watching) begin
      held_now = blocks_held();
      if (held_now > held_most)
        held_most = held_now;
      if (held_now == CLUSTER_BLOCK_SLOTS && slots_full_cycle < 0)
        slots_full_cycle = core_cycle;
      if (hit_in_window && held_now < held_least)
        held_least = held_now;
    end

  // One-search blocks on the held tiles, with two blocks waiting at the
  // pixel port, until the test stops the feed
  task automatic feed_hit_phase();
    search_t searches [4];
    int ref_index;
    while (hit_feeding) begin
      if (u_pix.backlog() < 16) begin
        ref_index = random.range(0, 3);
        searches[0] = search_near(ref_index, 40, 20, 16*40 + 8, 16*20 + 8, 0, 1, 0, 1, 0);
        send_block(random.pixels(), searches, 1);
      end else
        core_wait(1);
    end
  endtask

  // Sustained workload. In the hit phase every engine holds the 2x2 tiles of
  // each reference, and RUN_LENGTH = 1 deals one-search blocks round the
  // engines until all 128 block slots are taken. From then on a block enters
  // only when one leaves, and its pixels are written while the array reads
  // the current-block buffers, so the rate is taken over a window that starts
  // after that point. Results leave in block order and in bursts, so the rate
  // comes from ARRAY_BUSY between samples, after the phase's ARRAY_BUSY total
  // has been checked against the model.
  task automatic test_workload();
    search_t searches [4];
    int first_search;
    int requests_before;
    int beats_before;
    int offered_before;
    int beats;
    int blocks_before;
    int blocks_placed;
    int cycles_per_search;
    int cycles_per_row;
    int samples;
    longint fill_limit;
    longint window_limit;
    longint drain_limit;
    longint start;
    longint clear_start;
    longint phase_start;
    longint phase_cycles;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] cycles_now;
    logic [31:0] busy_now;
    logic [31:0] cycles_start;
    logic [31:0] busy_start;
    logic [31:0] cycles_end;
    logic [31:0] busy_end;
    logic [31:0] value;
    logic [31:0] stall;
    logic [31:0] latency;
    real rate;
    real search_cycles;
    real utilization;

    cycles_per_row = CYCLES_PER_ROW;
    cycles_per_search = 16 * cycles_per_row;

    // Hit phase limits. The dispatcher places a block in about 34 cycles
    // while the engines finish eight blocks per search time, and the limit
    // allows 48 (the slots fill in 5,400 cycles at 32 units and 6,300 at 64).
    // The drain computes the 16 blocks of each engine and those still waiting.
    fill_limit = longint'(CLUSTER_BLOCK_SLOTS) * 48 * cycles_per_search
                 / (cycles_per_search - 8 * 48);
    window_limit = (HIT_WINDOW_SEARCHES + 1) * (cycles_per_search + 8) + 2000;
    drain_limit = (ENGINE_BLOCK_SLOTS + 2) * (cycles_per_search + 8) + 2000;
    watchdog_cycles = 24000;
    array_watchdog_cycles = fill_limit + window_limit + drain_limit;

    start_up();
    read_array_units();
    u_sink.stall_percent = 10;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 60;

    // Warm-up: the first row of each search touches all four tiles
    ring_write(REG_RUN_LENGTH, 1);
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 4; r++)
        searches[r] = search_at(r, 40, 20, 16*40 + 8, 16*20 + 16, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 4);
    end
    wait_drain(6000, "warm-up");

    // A discarded second row of a warm-up search can still be in the array
    // when the last result leaves, so wait for STATUS to clear before the
    // counters are cleared, or its cycles land in the hit phase's ARRAY_BUSY.
    wait_idle("warm-up");

    // Hit phase: fill every block slot
    requests_before = u_fabric.requests;
    clear_start = core_cycle;
    ring_write(REG_COUNTER_CLEAR, 0);
    busy_rows = 0;
    first_search = searches_sent;
    hit_beats_before = u_pix.taken;
    hit_searches_before = u_sink.searches;
    hit_feeding = 1;
    hit_watching = 1;
    fork
      feed_hit_phase();
    join_none

    start = core_cycle;
    while (slots_full_cycle < 0) begin
      core_wait(1);
      if (core_cycle - start > fill_limit) begin
        fail($sformatf("hit phase: %0d of %0d block slots taken after %0d cycles", blocks_held(),
                       CLUSTER_BLOCK_SLOTS, fill_limit));
        finish_bench();
      end
    end

    // Window from the first sample after that, over four searches of each
    // engine, with every engine busy at every sample
    samples = 0;
    start = core_cycle;
    blocks_before = u_pix.taken / 8;
    do begin
      ring_read(REG_STATUS, status_before);
      ring_read(REG_CYCLES, cycles_now);
      ring_read(REG_ARRAY_BUSY, busy_now);
      ring_read(REG_STATUS, status_after);
      if (status_before[7:0] != 8'hFF || status_after[7:0] != 8'hFF)
        fail($sformatf("hit phase: STATUS reads %h and %h with every block slot taken",
                       status_before, status_after));
      if (samples == 0) begin
        cycles_start = cycles_now;
        busy_start = busy_now;
        held_least = blocks_held();
        hit_in_window = 1;
      end
      cycles_end = cycles_now;
      busy_end = busy_now;
      samples++;
      if (core_cycle - start > window_limit) begin
        fail($sformatf("hit phase: the window is still open after %0d cycles", window_limit));
        finish_bench();
      end
    end while (cycles_end - cycles_start < 32'(HIT_WINDOW_SEARCHES * cycles_per_search));
    hit_in_window = 0;
    blocks_placed = u_pix.taken / 8 - blocks_before;
    hit_feeding = 0;
    wait_drain_cycles(drain_limit, "hit phase");
    hit_watching = 0;

    // The counters cleared after clear_start, so CYCLES read at the full
    // point would have been at most slots_full_cycle - clear_start
    if (slots_full_cycle < 0 || longint'(cycles_start) <= slots_full_cycle - clear_start)
      fail($sformatf("hit phase: window from CYCLES %0d, slots full %0d cycles after the clear",
                     cycles_start, slots_full_cycle - clear_start));
    if (held_least < HIT_WINDOW_LEAST_HELD)
      fail($sformatf("hit phase: %0d blocks held in the window, at least %0d expected",
                     held_least, HIT_WINDOW_LEAST_HELD));
    if (held_most > CLUSTER_BLOCK_SLOTS)
      fail($sformatf("hit phase: %0d blocks held at once, the cluster has %0d block slots",
                     held_most, CLUSTER_BLOCK_SLOTS));
    if (u_fabric.requests != requests_before)
      fail($sformatf("hit phase: %0d tile requests over tiles that every engine holds",
                     u_fabric.requests - requests_before));
    ring_read(REG_ARRAY_BUSY, value);
    if (longint'(value) != busy_rows * longint'(cycles_per_row))
      fail($sformatf("hit phase: ARRAY_BUSY %0d, model rows give %0d", value,
                     busy_rows * longint'(cycles_per_row)));
    ring_read(REG_SEARCHES, value);
    if (int'(value) != searches_sent - first_search)
      fail($sformatf("hit phase: SEARCHES %0d, %0d searches sent", value,
                     searches_sent - first_search));

    rate = 850.0 * real'(busy_end - busy_start) / real'(cycles_per_search)
           / real'(cycles_end - cycles_start);
    search_cycles = 8.0 * real'(cycles_per_search) * real'(cycles_end - cycles_start)
                    / real'(busy_end - busy_start);
    $display("hit phase: %0d searches, block slots full %0d cycles after the clear",
             searches_sent - first_search, slots_full_cycle - clear_start);
    $display("hit phase: window of %0d cycles from CYCLES %0d with %0d array cycles, %0d samples",
             cycles_end - cycles_start, cycles_start, busy_end - busy_start, samples);
    $display("hit phase: %0d blocks placed in the window, %0d to %0d blocks held", blocks_placed,
             held_least, held_most);
    $display("hit phase: %0.2f cycles per search beyond the %0d of the candidates",
             search_cycles - real'(cycles_per_search), cycles_per_search);
    $display("FIGURE hit_cycles_per_search %0.1f", search_cycles);
    $display("FIGURE search_rate_mps %0.3f", rate);

    // Streaming phase: raster order over a picture area that no engine holds
    ring_write(REG_RUN_LENGTH, 4);
    u_fabric.ready_percent = 90;
    u_fabric.gap_percent = 5;
    u_sink.stall_percent = 20;
    ring_write(REG_COUNTER_CLEAR, 0);
    beats_before = u_fabric.fill_beats;
    offered_before = u_fabric.offered_cycles;
    busy_rows = 0;
    first_search = searches_sent;
    phase_start = core_cycle;
    for (int by = 4; by < 6; by++)
      for (int bx = 1; bx <= 16; bx++)
        send_random_block(random.range(1, 2), bx, by, 16*bx, 16*by, 6, 80, 5, 50);
    wait_drain(20000, "streaming phase");
    phase_cycles = core_cycle - phase_start;

    ring_read(REG_CYCLES, cycles_end);
    ring_read(REG_ARRAY_BUSY, busy_end);
    check_fill_counters(stall, latency);
    beats = u_fabric.fill_beats - beats_before;
    ring_read(REG_FILL_BEATS, value);
    if (int'(value) != beats)
      fail($sformatf("streaming: FILL_BEATS %0d, the fabric gave %0d beats", value, beats));
    ring_read(REG_SEARCHES, value);
    if (int'(value) != searches_sent - first_search)
      fail($sformatf("streaming: SEARCHES %0d, %0d searches sent", value,
                     searches_sent - first_search));
    if (longint'(busy_end) < busy_rows * longint'(cycles_per_row))
      fail($sformatf("streaming: ARRAY_BUSY %0d is below the %0d cycles of the rows that count",
                     busy_end, busy_rows * longint'(cycles_per_row)));
    if (longint'(busy_end) > 8 * longint'(cycles_end))
      fail($sformatf("streaming: ARRAY_BUSY %0d exceeds eight times CYCLES %0d", busy_end,
                     cycles_end));

    utilization = 100.0 * real'(busy_end) / (8.0 * real'(cycles_end));
    $display("streaming: %0d searches in %0d cycles, %0d fill beats", searches_sent - first_search,
             phase_cycles, beats);
    $display("FIGURE stream_search_rate_mps %0.3f",
             850.0 * real'(searches_sent - first_search) / real'(phase_cycles));
    $display("FIGURE fill_beat_rate %0.1f", 1024.0 * real'(beats) / real'(phase_cycles));
    $display("FIGURE fill_offered_beat_rate %0.1f",
             1024.0 * real'(beats) / real'(u_fabric.offered_cycles - offered_before));
    $display("FIGURE array_util_pct %0.2f", utilization);
    $display("FIGURE fill_stall_cycles %0d", stall);
    $display("FIGURE fill_latency_max %0d", latency[15:8]);
    $display("FIGURE fill_latency_all_max %0d", latency[7:0]);
  endtask

  // Core reset alone, twice: once with fills owed and ring accesses during the
  // reset, once short while fill beats stream in
  task automatic test_reset_core();
    logic [7:0] status;
    logic [31:0] value;
    longint started;

    watchdog_cycles = 24000;
    start_up();
    ring_write(REG_WEIGHTS_LO, 32'h04030201);
    ring_write(REG_RUN_LENGTH, 1);
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 160;
    u_sink.stall_percent = 30;
    u_cmd.gap_percent = 10;
    u_pix.gap_percent = 10;

    // Results come out of the first blocks while later ones still miss
    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 4), 2 + i, 6, 16*(2 + i) + 8, 16*6 + 8, 2, 100, 3, 50);
    while (u_sink.searches < 1 && core_cycle < paced(6000))
      core_wait(1);
    for (int i = 0; i < 3; i++)
      send_random_block(random.range(1, 4), 2 + i, 20, 16*(2 + i) + 8, 16*20 + 8, 2, 100, 3, 50);
    while (u_fabric.owed_tiles() < 1 && core_cycle < paced(6000))
      core_wait(1);
    if (u_sink.searches < 1 || u_fabric.owed_tiles() < 1) begin
      fail("reset_core: traffic never reached a point with results out and fills owed");
      finish_bench();
    end
    $display("core reset with %0d tiles owed and %0d result beats due", u_fabric.owed_tiles(),
             u_sink.outstanding());
    core_reset_assert();

    // Traffic for after the release waits on the ports through the reset
    u_fabric.ready_percent = 100;
    u_sink.force_ready = 1;
    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 2), 2 + i, 9, 16*(2 + i) + 8, 16*9 + 8, 2, 100, 3, 50);

    ring_wait(6);
    ring_access(0, REG_ID, 32'd0, status, value);
    if (status !== STATUS_CORE_RESET)
      fail($sformatf("ring read during core reset gave status %h", status));
    ring_access(1, REG_RUN_LENGTH, 32'd7, status, value);
    if (status !== STATUS_CORE_RESET)
      fail($sformatf("ring write during core reset gave status %h", status));
    core_reset_release();

    core_wait(8);
    u_sink.force_ready = 0;
    u_fabric.ready_percent = 80;
    ring_read_after_core_reset(REG_WEIGHTS_LO, value);
    if (value !== 32'h01010101)
      fail($sformatf("WEIGHTS_LO reads %h after core reset", value));
    ring_expect(REG_RUN_LENGTH, 32'd4, "RUN_LENGTH after core reset");
    ring_write(REG_RUN_LENGTH, 1);
    wait_drain(5000, "after the first core reset");

    // Short reset while fills stream in
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 30;
    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 4), 20 + i, 12, 16*(20 + i) + 8, 16*12 + 8, 2, 100, 3,
                        50);
    started = core_cycle;
    while (!(fab_fill_valid && u_sink.outstanding() > 0) && core_cycle - started < paced(3000))
      core_wait(1);
    if (!fab_fill_valid)
      fail("reset_core: no fill beat was on the port for the second reset");
    core_reset_assert();
    u_fabric.ready_percent = 100;
    u_sink.force_ready = 1;
    for (int i = 0; i < 3; i++)
      send_random_block(random.range(1, 2), 2 + i, 14, 16*(2 + i) + 8, 16*14 + 8, 2, 100, 3, 50);
    core_reset_release();
    core_wait(8);
    u_sink.force_ready = 0;
    u_fabric.ready_percent = 80;
    wait_drain(5000, "after the second core reset");

    short_resets_on_ring();
  endtask

  // Short core resets across ring reads of ID, with no core traffic. Trial t
  // (0 to 20) holds core_rst_n low for four, five or eight core cycles, four
  // being the interface's least, from 2t - 25 ns after the rising edge at
  // which the node takes byte 5, or up to one core cycle later, so that the
  // reset never changes at a core clock edge. Some resets reach the core after
  // the node has raised its request and before the core has taken it, and the
  // node may miss a reset that short. The raced read may come back done, core
  // in reset or late. The next read, repeated while the node still sees the
  // core in reset, must be done, because a request that the core never
  // answered is withdrawn after seven ring cycles (Seacliff-ME specification,
  // Ring crossing). At least one raced read must come back late, or the phase
  // never reached that case.
  task automatic short_resets_on_ring();
    logic [31:0] id;
    logic [31:0] value;
    logic [7:0] status;
    int count [3] = '{0, 0, 0};

    ring_read(REG_ID, id);
    for (int trial = 0; trial < 21; trial++) begin
      u_ring.post(RING_ACCESS, 0, ring_node_id, REG_ID, 32'd0, 16);
      // The node takes byte 2 at the rising edge where three bytes have gone
      // out, and byte 5 three ring cycles later
      while (u_ring.transmit.size() != 13)
        @(posedge ring_clk);
      #(5.0 + 2.0 * trial);
      @(negedge core_clk);
      #(period_ns * 0.19);
      core_rst_n = 0;
      repeat (trial % 3 == 2 ? 8 : trial % 3 + 4)
        @(negedge core_clk);
      #(period_ns * 0.23);
      core_rst_n = 1;
      ring_wait_done();
      status = u_ring.answer_status;
      if (status === STATUS_DONE) begin
        count[0]++;
        if (u_ring.answer_data !== id)
          fail($sformatf("short core reset %0d: ID read gave %h", trial, u_ring.answer_data));
      end else if (status === STATUS_CORE_RESET) begin
        count[1]++;
      end else if (status === STATUS_LATE) begin
        count[2]++;
      end else begin
        fail($sformatf("short core reset %0d: ID read gave status %h", trial, status));
      end
      ring_read_after_core_reset(REG_ID, value);
      if (value !== id)
        fail($sformatf("short core reset %0d: the next ID read gave %h", trial, value));
    end
    $display("short core resets: raced reads done %0d, core in reset %0d, late %0d", count[0],
             count[1], count[2]);
    if (count[2] == 0)
      fail("short core resets: no raced read came back late");
  endtask

  // Ring reset alone while core traffic and ring accesses go on
  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] cycles_before;
    logic [31:0] id;

    watchdog_cycles = 10000;
    start_up();
    id = revision_a ? ID_REVISION_A : ID_REVISION_B;
    ring_write(REG_WEIGHTS_LO, 32'h02030405);
    ring_write(REG_RUN_LENGTH, 3);
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 80;
    u_sink.stall_percent = 20;

    for (int i = 0; i < 10; i++)
      send_random_block(random.range(1, 4), 2 + i, 7, 16*(2 + i) + 8, 16*7 + 8, 4, 100, 3, 50);
    ring_read(REG_CYCLES, cycles_before);

    // Reset in the middle of a write packet
    u_ring.post(RING_ACCESS, 1, ring_node_id, REG_WEIGHTS_HI, 32'h0A0B0C0D, 16);
    while (u_ring.transmit.size() != 9)
      @(posedge ring_clk);
    #2.3;
    ring_rst_n = 0;
    ring_wait_done();
    if (u_ring.answer_status !== STATUS_ABORTED)
      fail($sformatf("a ring packet cut by ring reset came back with status %h",
                     u_ring.answer_status));

    // The next packet waits through the reset. Release just before a falling
    // edge, so that it meets the node at the first rising edge after release.
    u_ring.post(RING_ACCESS_AFTER_RESET, 0, ring_node_id, REG_ID, id, 16);
    ring_wait(6);
    @(posedge ring_clk);
    #4.0;
    ring_rst_n = 1;
    ring_wait_done();

    ring_expect(REG_WEIGHTS_LO, 32'h02030405, "WEIGHTS_LO after ring reset");
    ring_expect(REG_RUN_LENGTH, 32'd3, "RUN_LENGTH after ring reset");
    ring_read(REG_WEIGHTS_HI, value);
    if (value !== 32'h01010101 && value !== 32'h0A0B0C0D)
      fail($sformatf("WEIGHTS_HI reads %h after a write lost to ring reset", value));
    ring_read(REG_CYCLES, value);
    if (value <= cycles_before)
      fail($sformatf("CYCLES went from %0d to %0d over a ring reset", cycles_before, value));

    // Reset while an answer is on its way back
    u_ring.post(RING_ACCESS, 0, ring_node_id, REG_CYCLES, 32'd0, 16);
    while (u_ring.incoming.length != 5)
      @(posedge ring_clk);
    #1.7;
    ring_rst_n = 0;
    ring_wait_done();
    ring_wait(5);
    #2.9;
    ring_rst_n = 1;
    ring_wait(6);
    ring_expect(REG_ID, id, "ID after the second ring reset");
    ring_expect(REG_WEIGHTS_LO, 32'h02030405, "WEIGHTS_LO after the second ring reset");

    // Reset in scan mode, which bypasses the synchronizer. Raised between a
    // falling and a rising edge in mid-packet, it must clear ring_out_frame at
    // that rising edge, although the master still drives a frame byte there.
    scan_mode = 1;
    u_ring.post(RING_ACCESS, 0, ring_node_id, REG_ID, 32'd0, 16);
    while (u_ring.transmit.size() != 10)
      @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 0;
    @(posedge ring_clk);
    #1.0;
    if (ring_out_frame !== 1'b0)
      fail("ring_out_frame still high after the first edge of a ring reset in scan mode");
    ring_wait_done();
    ring_wait(4);
    #2.9;
    ring_rst_n = 1;
    ring_wait(6);
    scan_mode = 0;
    ring_expect(REG_ID, id, "ID after a ring reset in scan mode");

    wait_drain(8000, "core traffic over ring resets");
  endtask

  // Early termination with every search slot of the engines taken. With the
  // default RUN_LENGTH of 4 each engine gets four blocks of four searches at
  // once, so that all 16 slots of every engine hold a search. The blocks of
  // the second round, some of three searches, wait for room, so that slots are
  // reused while rows of the searches that ended are still in flight.
  task automatic test_early_term();
    search_t searches [4];
    block_t pixels;
    int count;
    int modes [8] = '{1, 1, 1, 1, 1, 2, 2, 3};

    watchdog_cycles = 20000;
    start_up();
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    u_sink.stall_percent = 20;

    for (int b = 0; b < 40; b++) begin
      count = b >= 32 && b % 2 == 1 ? 3 : 4;
      for (int s = 0; s < count; s++)
        searches[s] = search_near((b + s) % 4, 28 + b % 8, 10, 16*30 + 8, 16*10 + 8, 0, 1, 0, 1,
                                  0);
      pixels = matched_near(searches[0], -8, 7, -8, -5, 3);
      for (int s = 0; s < count; s++)
        searches[s].threshold = 16'(pick_threshold(pixels, searches[s], modes[random.range(0, 7)],
                                                   0, 2));
      send_block(pixels, searches, count);
    end

    // An exact copy ends a search with threshold 0 on the row of the match
    searches[0] = search_at(1, 30, 12, 16*30 + 8, 16*12 + 8, 0);
    pixels = random.matched_pixels(1, ref_version[1], 16*30 + 8 - 3, 16*12 + 8 - 7, 0);
    send_block(pixels, searches, 1);
    wait_drain(12000, "early termination");

    deep_slots_phase();
  endtask

  // Six searches at once in every engine, the sixth past candidate row 8.
  // RUN_LENGTH is 1 for the first block, which starts a new run, and 2 after
  // it, so every engine in turn takes a block of four one-row searches and a
  // block of two. The
  // pixels of the second block copy the reference of its second search at
  // candidate row 9, where that search ends with threshold 0. Every tile lies
  // in tile rows 10 and 11 and tile columns 30 and 31, which every engine
  // holds from above.
  task automatic deep_slots_phase();
    search_t searches [4];
    block_t pixels;
    int deep_ref;
    int dx;

    wait_idle("before six searches in every engine");
    ring_write(REG_RUN_LENGTH, 1);
    for (int b = 0; b < 16; b++) begin
      if (b % 2 == 0) begin
        for (int r = 0; r < 4; r++)
          searches[r] = search_near(r, 30, 10, 16*30 + 8, 16*10 + 8, 0, 1, 0, 1,
                                    THRESHOLD_ONE_ROW);
        send_block(random.pixels(), searches, 4);
      end else begin
        deep_ref = (b / 2) % 4;
        searches[0] = search_near((deep_ref + 1) % 4, 30, 10, 16*30 + 8, 16*10 + 8, 0, 1, 0, 1,
                                  THRESHOLD_ONE_ROW);
        searches[1] = search_near(deep_ref, 30, 10, 16*30 + 8, 16*10 + 8, 0, 1, 0, 1, 0);
        dx = random.range(-8, 7);
        pixels = random.matched_pixels(deep_ref, ref_version[deep_ref], origin_x(searches[1]) + dx,
                                       origin_y(searches[1]) + 1, 0);
        if (me_ref_model::search(pixels, deep_ref, ref_version[deep_ref], origin_x(searches[1]),
                                 origin_y(searches[1]), 0, 0, 0).rows != 5'd10)
          fail("bench: a deep search does not end at candidate row 9");
        send_block(pixels, searches, 2);
      end
      if (b == 0) begin
        while (!u_cmd.idle())
          core_wait(1);
        ring_write(REG_RUN_LENGTH, 2);
      end
    end
    wait_drain(8000, "six searches in every engine");
  endtask

  // Cache corner cases. RUN_LENGTH = 15 keeps the first stages in one engine.
  task automatic test_cache_corners();
    search_t searches [4];
    block_t pixels;
    logic [21:0] tiles [$];
    logic [15:0] head_bound;
    logic [31:0] status;
    int tx;
    int ty;
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    longint started;
    longint ended;
    longint elapsed;
    longint computed;
    int count;

    watchdog_cycles = 14000;
    start_up();
    ring_write(REG_RUN_LENGTH, 15);
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    u_sink.stall_percent = 10;

    // Miss at the head of the queue. The area is a zone of 4x4 cells of
    // reference 0, where a candidate one row off a match still costs far less
    // than a random one. Block W loads tile rows ty and ty+1 of every
    // reference. Block A matches on its second candidate row, so after its
    // first row (tile row ty+1 only) its bound is below those of block B and
    // it comes back to the head, to find tile row ty+2 missing. That fill is
    // held, and the array must go on with block B meanwhile.
    tx = 60;
    ty = 28;
    while (me_ref_model::zone_kind(0, ref_version[0], 16*tx, 16*ty) != ZONE_CELLS) begin
      tx += 4;
      if (tx > 200) begin
        tx = 60;
        ty += 4;
      end
    end
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, tx, ty, 16*tx + 8, 16*ty + 16, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    wait_drain(3000, "loading the tiles for the miss at the head");

    u_fabric.hold_next = 1;
    searches[0] = search_at(0, tx + 1, ty, 16*tx + 8, 16*ty + 24, 0);
    pixels = random.matched_pixels(0, ref_version[0], 16*tx + 5, 16*ty + 17, 1);
    searches[0].threshold = 16'(pick_threshold(pixels, searches[0], 1, 1, 1));
    head_bound = me_ref_model::search(pixels, 0, ref_version[0], origin_x(searches[0]),
                                      origin_y(searches[0]), 0, 0, 0).row_best[0];
    send_block(pixels, searches, 1);
    pixels = random.pixels();
    for (int r = 1; r < 4; r++) begin
      searches[r - 1] = search_at(r, tx + 2, ty, 16*tx + 8, 16*ty + 16, 0);
      searches[r - 1].threshold = 16'(pick_threshold(pixels, searches[r - 1], 1, 3, 4));
      if (me_ref_model::search(pixels, r, ref_version[r], origin_x(searches[r - 1]),
                               origin_y(searches[r - 1]), 0, 0, 0).row_best[0] <= head_bound)
        fail("bench: the search meant for the queue head does not have the lowest bound");
    end
    send_block(pixels, searches, 3);

    started = core_cycle;
    while (!u_fabric.hold_taken && core_cycle - started < paced(2000))
      core_wait(4);
    if (!u_fabric.hold_taken)
      fail("no tile was requested for the search that matched on its second row");
    else if (u_fabric.held_tile[21:20] != 2'd0 || u_fabric.held_tile[9:0] != 10'(ty + 2))
      fail($sformatf("the held request was for tile %h, not tile row %0d of reference 0",
                     u_fabric.held_tile, ty + 2));
    timed_read(REG_ARRAY_BUSY, busy_before, started, ended);
    elapsed = ended;
    core_wait(150);
    timed_read(REG_ARRAY_BUSY, busy_after, started, ended);
    elapsed = ended - elapsed;
    computed = longint'(busy_after) - longint'(busy_before);
    if (2 * computed < elapsed)
      fail($sformatf("the array computed %0d of %0d cycles while a miss at the queue head waited",
                     computed, elapsed));

    // Once block B is done the engine idles for want of the tile, and STATUS says so
    started = core_cycle;
    status = '0;
    while (status[15:8] == 8'd0 && core_cycle - started < paced(2000))
      ring_read(REG_STATUS, status);
    if (status[15:8] == 8'd0 || (status[15:8] & ~status[7:0]) != 8'd0)
      fail($sformatf("STATUS %h while a search waited for its only missing tile", status));
    u_fabric.hold_release = 1;
    wait_drain(4000, "miss at the queue head");

    // Allocations to both ways of one tag word, back to back, then hits on them
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 80, 40, 16*80 + 8, 16*40 + 8, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    pixels = random.matched_pixels(1, ref_version[1], 16*80 + 5, 16*40 + 1, 2);
    searches[0] = search_at(1, 81, 40, 16*80 + 8, 16*40 + 8, 0);
    searches[1] = search_at(0, 81, 40, 16*80 + 8, 16*40 + 8, 0);
    for (int s = 0; s < 2; s++)
      searches[s].threshold = 16'(pick_threshold(pixels, searches[s], 1, 0, 1));
    send_block(pixels, searches, 2);
    pixels = random.matched_pixels(2, ref_version[2], 16*80 + 12, 16*40 + 1, 2);
    searches[0] = search_at(3, 82, 40, 16*80 + 8, 16*40 + 8, 0);
    searches[1] = search_at(2, 82, 40, 16*80 + 8, 16*40 + 8, 0);
    for (int s = 0; s < 2; s++)
      searches[s].threshold = 16'(pick_threshold(pixels, searches[s], 1, 0, 1));
    send_block(pixels, searches, 2);
    wait_drain(4000, "allocations to one tag word");

    // Five searches of one engine on the same four cache sets: four references
    // of a block and a search of the next block 128 pixels to the right
    pixels = random.pixels();
    for (int r = 0; r < 4; r++) begin
      searches[r] = search_at(r, 100, 50, 16*100 + 8, 16*50 + 8, 0);
      searches[r].threshold = 16'(pick_threshold(pixels, searches[r], 1, 0, 2));
    end
    send_block(pixels, searches, 4);
    searches[0] = search_at(0, 101, 50, 16*100 + 8 + 128, 16*50 + 8, 0);
    searches[0].threshold = 16'(pick_threshold(pixels, searches[0], 1, 0, 2));
    send_block(pixels, searches, 1);
    wait_drain(6000, "five searches on one cache set");

    // Two engines miss on one tile: identical blocks, so both searches end on
    // the same row, and every tile that row range reads is requested twice
    ring_write(REG_RUN_LENGTH, 1);
    u_fabric.clear_log();
    pixels = random.pixels();
    searches[0] = search_at(1, 120, 60, 16*120 + 8, 16*60 + 8, 0);
    searches[0].threshold = 16'(pick_threshold(pixels, searches[0], 1, 0, 2));
    send_block(pixels, searches, 1);
    count = int'(me_ref_model::search(pixels, 1, ref_version[1], origin_x(searches[0]),
                                      origin_y(searches[0]), 8, 8,
                                      int'(searches[0].threshold)).rows);
    needed_tiles(searches[0], count, tiles);
    searches[0] = search_at(1, 121, 60, 16*120 + 8, 16*60 + 8, int'(searches[0].threshold));
    send_block(pixels, searches, 1);
    wait_drain(3000, "two engines on one tile");
    foreach (tiles[i]) begin
      count = u_fabric.count_requests(int'(tiles[i][21:20]), int'($signed(tiles[i][19:10])),
                                      int'($signed(tiles[i][9:0])));
      if (count != 2)
        fail($sformatf("tile (%0d, %0d) of reference %0d was requested %0d times by two engines",
                       $signed(tiles[i][19:10]), $signed(tiles[i][9:0]), tiles[i][21:20], count));
    end
  endtask

  // Bound updates in the queue, in engine 1. The steady search S runs on
  // cached tiles until its last row, which needs tile row 22. The falling
  // search F of the next block matches on its first row, whose tiles are held
  // until S has finished rows and re-entered the queue with a finite bound. F
  // re-enters with all ones when that row issues, and once the row has
  // computed, its bound lies far below that of S. F must then come to the head
  // and request tile row 25 for its second row before S reaches its last row.
  // If the fall never reached the queue, F would wait behind S until S parks.
  task automatic test_bound_order();
    search_t searches [4];
    search_t steady;
    search_t falling;
    block_t steady_pixels;
    block_t falling_pixels;
    search_result_t steady_result;
    search_result_t falling_result;
    logic [21:0] tile;
    int offset;
    int falling_index;
    int steady_index;
    longint started;

    watchdog_cycles = 24000;
    start_up();
    read_array_units();
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    steer_to(1);

    // Tile rows 20 and 21 of reference 1 serve rows 0 to 14 of S
    steady = search_at(1, 40, 20, 16*40 + 8, 16*20 + 10, 0);
    searches[0] = search_at(1, 40, 20, 16*40 + 8, 16*20 + 10, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 1);
    wait_drain(3000, "loading the tiles of the steady search");

    // Row 0 of F reads tile row 24 of reference 2 only
    falling = search_at(2, 44, 24, 16*44 + 8, 16*24 + 8, 0);
    offset = random.range(-8, 7);
    falling_pixels = random.matched_pixels(2, ref_version[2], 16*44 + 8 + offset, 16*24, 2);
    steady_pixels = random.pixels();
    steady_result = me_ref_model::search(steady_pixels, 1, ref_version[1], origin_x(steady),
                                         origin_y(steady), 0, 0, 0);
    falling_result = me_ref_model::search(falling_pixels, 2, ref_version[2], origin_x(falling),
                                          origin_y(falling), 0, 0, 0);
    if (steady_result.rows != 5'd16 || falling_result.rows != 5'd16
        || falling_result.row_best[0] >= steady_result.row_best[15])
      fail("bench: the searches for the bound order do not run as planned");

    u_fabric.clear_log();
    searches[0] = steady;
    send_block(steady_pixels, searches, 1);
    u_fabric.hold_next = 1;
    searches[0] = falling;
    send_block(falling_pixels, searches, 1);

    started = core_cycle;
    while (!u_fabric.hold_taken && core_cycle - started < paced(2000))
      core_wait(4);
    if (!u_fabric.hold_taken)
      fail("no tile was requested for the first row of the matching search");
    else if (u_fabric.held_tile[21:20] != 2'd2 || u_fabric.held_tile[9:0] != 10'd24)
      fail($sformatf("the held request was for tile %h, not tile row 24 of reference 2",
                     u_fabric.held_tile));

    // Four rows give S time to re-enter the queue with a finite bound, and
    // leave it about ten rows short of its last
    core_wait(4 * CYCLES_PER_ROW);
    u_fabric.hold_release = 1;
    wait_drain(8000, "bound order");

    falling_index = -1;
    steady_index = -1;
    foreach (u_fabric.log_tiles[i]) begin
      tile = u_fabric.log_tiles[i];
      if (falling_index < 0 && tile[21:20] == 2'd2 && tile[9:0] == 10'd25)
        falling_index = i;
      if (steady_index < 0 && tile[21:20] == 2'd1 && tile[9:0] == 10'd22)
        steady_index = i;
    end
    if (falling_index < 0 || steady_index < 0)
      fail($sformatf("the second row of F or the last row of S was never requested (%0d, %0d)",
                     falling_index, steady_index));
    else if (steady_index < falling_index)
      fail($sformatf("the last row of S was requested before the second row of F (%0d, %0d)",
                     steady_index, falling_index));

    // Engine 1 holds four blocks of this run so far
    pace_phase(11);
    block_wrap_phase();
    test_deferred_last_beat();
  endtask

  // Array pace in engine 1. Every block is one search of reference 1 on the
  // tiles that S left there, ended after PACE_ROWS rows, so the array has a
  // row to compute in every cycle of the window. ARRAY_BUSY may then fall
  // short of the cycles between the two reads only by the pixel writes, four
  // per block. Rows issued after a search's last are discarded and still
  // count as busy.
  //
  // The ring reads take as long at either width, so the blocks must keep the
  // array busy as long as at 32 units. At 64 units each block runs three rows
  // and copies the reference at candidate row 2. The window counts the rows
  // and one discarded row per block, which gives 1,760 cycles at both widths.
  localparam int PACE_ROWS = 2 * ARRAY_UNITS / 32 - 1;

  task automatic pace_phase(int blocks);
    search_t searches [4];
    block_t pixels;
    int dx;
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    longint first_started;
    longint first_ended;
    longint second_started;
    longint second_ended;
    longint shortest;
    longint computed;

    for (int b = 0; b < blocks; b++) begin
      searches[0] = search_at(1, 40, 20, 16*40 + 8, 16*20 + 10, THRESHOLD_ONE_ROW);
      if (PACE_ROWS == 1)
        send_block(random.pixels(), searches, 1);
      else begin
        dx = random.range(-8, 7);
        searches[0].threshold = 16'd0;
        pixels = random.matched_pixels(1, ref_version[1], origin_x(searches[0]) + dx,
                                       origin_y(searches[0]) + PACE_ROWS - 9, 0);
        if (me_ref_model::search(pixels, 1, ref_version[1], origin_x(searches[0]),
                                 origin_y(searches[0]), 0, 0, 0).rows != 5'(PACE_ROWS))
          fail($sformatf("bench: a block of the array pace does not end after row %0d",
                         PACE_ROWS - 1));
        send_block(pixels, searches, 1);
      end
    end
    while (!u_pix.idle())
      core_wait(1);

    // The window takes five eighths of the blocks' array time, counted with
    // one discarded row each, so the rows outlast both reads
    timed_read(REG_ARRAY_BUSY, busy_before, first_started, first_ended);
    core_wait(blocks * (PACE_ROWS + 1) * CYCLES_PER_ROW * 5 / 8);
    timed_read(REG_ARRAY_BUSY, busy_after, second_started, second_ended);
    if (u_sink.outstanding() < 3)
      fail("the last block of the array pace was out before the window closed");
    shortest = second_started - first_ended;
    computed = longint'(busy_after - busy_before);
    $display("array pace: %0d array cycles between reads %0d to %0d cycles apart", computed,
             shortest, second_ended - first_started);
    if (computed + 4 * blocks < shortest)
      fail($sformatf("engine 1 computed %0d array cycles in at least %0d cycles of hits",
                     computed, shortest));
    wait_drain(6000, "array pace");
  endtask

  // Engine 1 has taken 15 blocks of its run, so steering brings its sixteenth,
  // and its block slots have then all been used once. The next block must
  // still go to engine 1 and hit on the tiles of S.
  task automatic block_wrap_phase();
    search_t searches [4];
    int requests_before;

    steer_to(1);
    requests_before = u_fabric.requests;
    searches[0] = search_at(1, 40, 20, 16*40 + 8, 16*20 + 10, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 1);
    wait_drain(3000, "the seventeenth block of engine 1");
    if (u_fabric.requests != requests_before)
      fail($sformatf("the seventeenth block of engine 1 made %0d tile requests, none expected",
                     u_fabric.requests - requests_before));
  endtask

  // Deferred last beat, in engine 1. Row 0 of search P starts at pixel row 14
  // of tile T, so its first step reads the words that beat 7 of T writes, and
  // the other three tiles of the row are held already. The fabric stops before
  // that beat while P waits on T, steady search A then runs three rows on held
  // tiles, and beat 7 follows at one of two offsets around the end of A's
  // reads. At the first the beat defers four cycles in revision B with A's
  // last read in the fourth, and P starts right behind A. P matches the
  // reference at its first candidate, so a read of the stale words would show
  // in its costs. Each offset takes the next tile to the left, whose right
  // neighbour the offset before has filled.
  task automatic test_deferred_last_beat();
    search_t searches [4];
    search_t steady;
    block_t pixels;
    logic [31:0] latency;
    logic [21:0] tile;
    int release_offsets [2] = '{30, 31};
    int tx;
    int ty;
    int left;
    int full = 0;
    int short = 0;
    longint started;

    u_fabric.latency_min = 10;
    u_fabric.latency_max = 10;
    ty = 40;
    tx = 23;
    while (me_ref_model::zone_kind(0, ref_version[0], 16*(tx - 3), 16*ty) != ZONE_NOISE)
      tx += 4;

    // Tile rows 41 and 42 from column tx-4 to tx+1, and tile (tx+1, 40). A's
    // rows start at odd pixel rows, so that at 32 units every step of A reads
    // a bank of each beat, not only every other step.
    steady = search_at(0, tx - 4, ty + 1, 16*(tx - 4) + 10, 16*(ty + 1) + 9, THRESHOLD_ONE_ROW);
    searches[0] = steady;
    send_block(random.pixels(), searches, 1);
    searches[0] = search_at(0, tx - 1, ty + 1, 16*(tx - 1) + 10, 16*(ty + 1) + 9,
                            THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 1);
    searches[0] = search_at(0, tx + 1, ty, 16*(tx + 1) + 10, 16*ty + 8, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 1);
    wait_idle("loading the tiles around the deferred beat");

    foreach (release_offsets[i]) begin
      ring_write(REG_COUNTER_CLEAR, 0);
      left = 16*(tx - i);
      tile = {2'd0, 10'(tx - i), 10'(ty)};
      u_fabric.stop_at(tile, 7);
      searches[0] = search_at(0, tx - i, ty, left + 8, 16*ty + 22, THRESHOLD_ONE_ROW);
      pixels = random.matched_pixels(0, ref_version[0], left, 16*ty + 14, 1);
      send_block(pixels, searches, 1);
      started = core_cycle;
      while (!u_fabric.stop_reached && core_cycle - started < paced(2000))
        core_wait(1);
      if (!u_fabric.stop_reached) begin
        fail($sformatf("beat 7 of tile (%0d, %0d) never came up for the stop", tx - i, ty));
        u_fabric.stop_beat = 0;
        break;
      end

      searches[0] = steady;
      send_block(random.pixels(), searches, 1);
      while (!u_cmd.idle() || !u_pix.idle())
        core_wait(1);
      // A's three rows scale with the width, the offset past them does not
      core_wait(3 * CYCLES_PER_ROW + release_offsets[i]);
      u_fabric.stop_release = 1;
      wait_idle("deferred last beat");

      ring_read(REG_FILL_LATENCY, latency);
      if (revision_a && latency[7:0] != latency[15:8])
        fail($sformatf("revision A held a fill beat: FILL_LATENCY %h", latency));
      // Three cycles on the fill path and four deferrals
      if (latency[7:0] == 8'd7)
        full++;
      else
        short++;
    end

    // The offsets must straddle the end of A's reads
    if (!revision_a && (full == 0 || short == 0))
      fail($sformatf("bench: %0d of the releases of beat 7 met four deferrals, %0d fewer",
                     full, short));
  endtask

  // Picture rewrites and invalidates. Every engine holds the tiles of
  // reference 2 when its picture changes; the second invalidate comes with
  // fills owed, and invalidates and reserved kinds also come between the
  // commands of a block, where they are dropped.
  task automatic test_invalidate();
    search_t searches [4];
    search_t ordered [4];
    block_t pixels;
    int x;
    int y;

    watchdog_cycles = 12000;
    start_up();
    ring_write(REG_RUN_LENGTH, 1);
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    u_sink.stall_percent = 15;
    x = 16*50 + 8;
    y = 16*20 + 8;

    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < 8; b++) begin
        searches[0] = search_at(2, 50, 20, x + b % 3, y, THRESHOLD_ONE_ROW);
        searches[1] = search_at(0, 50, 20, x + 100 + b, y + 64, THRESHOLD_ONE_ROW);
        pixels = random.pixels();
        if (b == 3) begin
          ordered[0] = searches[1];
          ordered[1] = searches[0];
          ordered[1].threshold = 16'(pick_threshold(pixels, ordered[1], 1, 0, 2));
          u_cmd.push(search_command(ordered[0], 0));
          reserved_command();
          invalidate();
          u_cmd.push(search_command(ordered[1], 1));
          expect_block(pixels, ordered, 2);
        end else
          send_block(pixels, searches, 2);
        if (b % 4 == 2)
          reserved_command();
      end
      if (round == 3)
        break;

      rewrite_reference(2);
      if (round == 1) begin
        u_fabric.latency_min = 80;
        u_fabric.latency_max = 200;
        for (int b = 0; b < 6; b++) begin
          searches[0] = search_at(0, 90 + b, 40, 16*(90 + 2*b), 16*40, THRESHOLD_ONE_ROW);
          searches[1] = search_at(1, 90 + b, 40, 16*(90 + 2*b), 16*40 + 8, THRESHOLD_ONE_ROW);
          send_block(random.pixels(), searches, 2);
        end
      end
      invalidate();
      reserved_command();
      u_fabric.latency_min = 10;
      u_fabric.latency_max = 40;
    end
    wait_drain(6000, "searches after the last invalidate");
  endtask

  // Request channel under long runs of fab_req_ready high and random stretches
  task automatic test_fabric_ready();
    search_t searches [4];
    logic [21:0] tiles [$];
    logic [31:0] value;
    int count;
    int found;
    int requests_before;
    int beats_before;
    int pauses_before;
    int tx;
    block_t pixels;
    bit done = 0;

    watchdog_cycles = 12000;
    start_up();
    ring_write(REG_RUN_LENGTH, 1);
    u_fabric.latency_min = 6;
    u_fabric.latency_max = 30;
    u_sink.stall_percent = 10;

    fork
      while (!done) begin
        u_fabric.ready_percent = 100;
        core_wait(400);
        u_fabric.ready_percent = 35;
        core_wait(250);
        u_fabric.ready_percent = 100;
        core_wait(500);
        u_fabric.ready_percent = 8;
        core_wait(150);
      end
    join_none

    // One block at a time: every tile its first row reads is requested once,
    // and nothing outside its search windows
    for (int b = 0; b < 3; b++) begin
      u_fabric.clear_log();
      count = random.range(1, 4);
      for (int s = 0; s < count; s++)
        searches[s] = search_near(s, 10 + 4*b, 10, 16*(10 + 4*b), 16*10, 0, 9, 0, 9, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, count);
      wait_drain(2000, "single block");
      foreach (u_fabric.log_tiles[i]) begin
        found = 0;
        for (int s = 0; s < count; s++)
          found += int'(tile_in_window(searches[s], u_fabric.log_tiles[i]));
        if (found == 0)
          fail($sformatf("tile request %h lies outside the windows of the block",
                         u_fabric.log_tiles[i]));
        if (u_fabric.count_requests(int'(u_fabric.log_tiles[i][21:20]),
                                    int'($signed(u_fabric.log_tiles[i][19:10])),
                                    int'($signed(u_fabric.log_tiles[i][9:0]))) != 1)
          fail($sformatf("tile %h was requested more than once by one engine",
                         u_fabric.log_tiles[i]));
      end
      tiles.delete();
      for (int s = 0; s < count; s++)
        needed_tiles(searches[s], 1, tiles);
      foreach (tiles[i])
        if (u_fabric.count_requests(int'(tiles[i][21:20]), int'($signed(tiles[i][19:10])),
                                    int'($signed(tiles[i][9:0]))) == 0)
          fail($sformatf("tile %h was searched but never requested", tiles[i]));
    end

    // Bulk traffic: every request gets its eight beats and the cluster counts them
    ring_write(REG_COUNTER_CLEAR, 0);
    requests_before = u_fabric.requests;
    beats_before = u_fabric.fill_beats;
    for (int b = 0; b < 10; b++)
      send_random_block(random.range(1, 4), 5 + b, 30 + b % 2, 16*(5 + b) + 8,
                        16*(30 + b % 2) + 8, 2, 100, 3, 40);
    wait_drain(8000, "bulk traffic");
    done = 1;
    if (u_fabric.owed_tiles() != 0)
      fail($sformatf("%0d tiles still owed with no search left", u_fabric.owed_tiles()));
    if (u_fabric.fill_beats - beats_before != 8 * (u_fabric.requests - requests_before))
      fail($sformatf("%0d fill beats for %0d requests", u_fabric.fill_beats - beats_before,
                     u_fabric.requests - requests_before));
    ring_read(REG_FILL_BEATS, value);
    if (int'(value) != u_fabric.fill_beats - beats_before)
      fail($sformatf("FILL_BEATS %0d, the fabric gave %0d beats", value,
                     u_fabric.fill_beats - beats_before));

    // Pauses inside tiles. Each engine gets one block whose search waits on
    // two tiles of a fresh area, and the fabric pauses before one beat of
    // every tile. The search matches the reference at candidate (-5, -8),
    // which takes three columns from the right tile, so a row that started
    // before all of that tile's beats were written would read stale words.
    u_fabric.pause_percent = 100;
    u_fabric.pause_min = 40;
    u_fabric.pause_max = 60;
    pauses_before = u_fabric.pauses;
    tx = 96;
    for (int b = 0; b < 8; b++) begin
      tx += 4;
      while (me_ref_model::zone_kind(b % 4, ref_version[b % 4], 16*tx, 16*50) != ZONE_NOISE)
        tx += 4;
      searches[0] = search_at(b % 4, tx, 50, 16*tx + 8, 16*50 + 8, THRESHOLD_ONE_ROW);
      pixels = random.matched_pixels(b % 4, ref_version[b % 4], 16*tx + 3, 16*50, 1);
      send_block(pixels, searches, 1);
    end
    wait_drain(6000, "pauses inside tiles");
    u_fabric.pause_percent = 0;
    if (u_fabric.pauses - pauses_before < 16)
      fail($sformatf("the fabric paused inside %0d tiles, 16 expected",
                     u_fabric.pauses - pauses_before));
  endtask

  // Every tile of the request log was requested exactly once
  task automatic expect_single_requests(string what);
    foreach (u_fabric.log_tiles[i])
      if (u_fabric.count_requests(int'(u_fabric.log_tiles[i][21:20]),
                                  int'($signed(u_fabric.log_tiles[i][19:10])),
                                  int'($signed(u_fabric.log_tiles[i][9:0]))) != 1)
        fail($sformatf("%s: tile %h was requested more than once by one engine", what,
                       u_fabric.log_tiles[i]));
  endtask

  // One engine under load, each case in an engine of its own: the seed picks
  // the first, and the next cases take the engines that follow.
  task automatic test_one_engine();
    search_t searches [4];
    block_t pixels;
    block_t bright;
    logic [21:0] tiles [$];
    int first_engine;
    int replacement_refs [3][9] = '{'{0, 1, 2, 3, 1, 0, 2, 0, 0},
                                    '{0, 1, 2, 3, 1, 2, 0, 0, 2},
                                    '{0, 1, 2, 3, 0, 3, 1, 0, 3}};
    int replacement_x [3] = '{172, 174, 175};
    int replacement_y [3] = '{51, 50, 49};
    int count;
    int retention_columns [5] = '{244, 244, 248, 248, 244};
    int column;
    int x;
    int y;
    int tx;
    int offset;
    logic [31:0] id;

    watchdog_cycles = 34000;
    start_up();
    u_sink.stall_percent = 10;
    first_engine = int'((2 * seed) % 8);

    // Evictions with pins held. Windows 128 pixels apart fall into the same
    // six sets, so every pair of blocks replaces tiles while rows of the pair
    // before still hold their ways. The second block of a pair finds the new
    // tiles pending. The third pair waits until only the last block of the
    // second is left, so that the engine has room for it and the run stays.
    steer_to(first_engine);
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 90;
    for (int k = 0; k < 3; k++) begin
      while (k == 2 && u_sink.outstanding() > 12)
        core_wait(1);
      tx = 132 + 8*k;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 4; r++)
          searches[r] = search_at(r, tx + 1, 71, 16*tx + 16, 16*70 + 16, THRESHOLD_ONE_ROW);
        send_block(random.pixels(), searches, 4);
      end
    end
    wait_drain(8000, "evictions with pins held");

    // A tile filled last before an invalidate must be fetched again. The
    // window is tile-aligned, so rows 0 and 1 read all four of its tiles, and
    // its tile column 150 shares sets with the evictions above.
    u_fabric.clear_log();
    x = 16*150 + 8;
    y = 16*20 + 8;
    for (int round = 0; round < 2; round++) begin
      offset = random.range(-8, 7);
      pixels = random.matched_pixels(2, ref_version[2], x + offset, y - 7, 2);
      searches[0] = search_at(2, 150, 20, x, y, 0);
      searches[0].threshold = 16'(pick_threshold(pixels, searches[0], 1, 1, 1));
      send_block(pixels, searches, 1);
      if (round == 0) begin
        rewrite_reference(2);
        invalidate();
      end
    end
    wait_drain(4000, "refill after an invalidate");
    if (u_fabric.count_requests(2, 150, 20) != 2 || u_fabric.count_requests(2, 151, 21) != 2)
      fail("tiles of an invalidated picture were not requested again");

    // Tiles stay cached while their sets have room. After the invalidate
    // blocks X and Y read tile columns 244 to 246 and 248 to 250 of tile rows
    // 39 and 40 in references 0 and 1, so that sets which differ only in
    // column bit 2 hold different tags in ways 0 and 1. X comes twice while
    // its fills are owed, then Y twice, then X once more. No set takes more
    // than two tiles, so every tile is requested exactly once.
    steer_to((first_engine + 1) % 8);
    u_fabric.clear_log();
    u_fabric.latency_min = 150;
    u_fabric.latency_max = 200;
    tiles.delete();
    foreach (retention_columns[i]) begin
      column = retention_columns[i];
      for (int r = 0; r < 2; r++) begin
        searches[r] = search_at(r, column, 39, 16*column + 10, 16*39 + 12, THRESHOLD_ONE_ROW);
        needed_tiles(searches[r], 1, tiles);
      end
      send_block(random.pixels(), searches, 2);
    end
    wait_drain(3000, "tiles kept while their sets have room");
    expect_single_requests("tiles kept while their sets have room");
    foreach (tiles[i])
      if (u_fabric.count_requests(int'(tiles[i][21:20]), int'($signed(tiles[i][19:10])),
                                  int'($signed(tiles[i][9:0]))) == 0)
        fail($sformatf("tile %h was searched but never requested", tiles[i]));

    // Replacement order. One block at a time, the four references fill the
    // four ways of three sets, which are then used in three orders. A fifth
    // tile in each set must replace neither of the two tiles used last, so
    // the one used second to last is still held when it comes again.
    steer_to((first_engine + 2) % 8);
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 30;
    u_fabric.clear_log();
    for (int step = 0; step < 9; step++) begin
      for (int k = 0; k < 3; k++) begin
        tx = replacement_x[k] + (step == 7 ? 8 : 0);
        searches[k] = search_at(replacement_refs[k][step], tx, replacement_y[k], 16*tx + 8,
                                16*replacement_y[k] + 8, THRESHOLD_ONE_ROW);
      end
      send_block(random.pixels(), searches, 3);
      wait_drain(2000, "replacement order");
    end
    for (int k = 0; k < 3; k++) begin
      count = u_fabric.count_requests(replacement_refs[k][8], replacement_x[k],
                                      replacement_y[k]);
      if (count != 1)
        fail($sformatf("tile (%0d, %0d) of reference %0d requested %0d times, replaced after use",
                       replacement_x[k], replacement_y[k], replacement_refs[k][8], count));
    end

    // Deep queue. Block F misses and parks while block L runs on resident
    // tiles. F's rows issue from the miss slots and end after one row, and its
    // bright pixels leave it a bound above every search of L, so F stays in
    // the queue behind L. A second block like F follows, then block C joins
    // behind all three, and L's dequeues and updates shift up to 16 entries.
    x = 16*60 + 8;
    y = 16*40 + 8;
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 60, 40, x, y + 1, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    wait_drain(3000, "loading the tiles of the deep queue");

    u_fabric.latency_min = 150;
    u_fabric.latency_max = 200;
    for (int i = 0; i < 256; i++)
      bright[i] = 8'hFF;
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 61, 40, 16*90 + 8, 16*44 + 8, THRESHOLD_ONE_ROW);
    send_block(bright, searches, 4);
    for (int r = 0; r < 4; r++)
      searches[r] = search_at((r + 1) % 4, 62, 40, x, y, 0);
    pixels = matched_near(searches[0], -8, 7, -2, 0, 3);
    for (int r = 0; r < 4; r++)
      searches[r].threshold = 16'(pick_threshold(pixels, searches[r], 1, 4, 7));
    send_block(pixels, searches, 4);
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 63, 40, 16*100 + 8, 16*44 + 8, THRESHOLD_ONE_ROW);
    send_block(bright, searches, 4);
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 64, 40, x, y, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    wait_drain(8000, "deep queue");

    // Two searches on one tile while its fill is owed. The tiles lie above the
    // picture, so the tag's top row bits are set, and two other references
    // take the first ways of each set.
    steer_to((first_engine + 3) % 8);
    u_fabric.latency_min = 100;
    u_fabric.latency_max = 140;
    u_fabric.clear_log();
    x = 16*20 + 8;
    y = -100;
    for (int b = 0; b < 2; b++) begin
      pixels = random.pixels();
      searches[0] = search_at(0, 20 + b, 0, x, y, THRESHOLD_ONE_ROW);
      searches[1] = search_at(3, 20 + b, 0, x, y, THRESHOLD_ONE_ROW);
      searches[2] = search_at(1, 20 + b, 0, x, y, 0);
      searches[2].threshold = 16'(pick_threshold(pixels, searches[2], 1, 0, 1));
      if (b == 0)
        send_block(pixels, searches, 3);
      else begin
        searches[0] = searches[2];
        send_block(pixels, searches, 1);
      end
    end
    wait_drain(3000, "two searches on one owed tile");
    expect_single_requests("two searches on one owed tile");

    // Four ways of six sets, back in the engine of the replacement order. A
    // core reset first empties every cache and puts the run at engine 0.
    core_reset_assert();
    core_reset_release();
    core_wait(8);
    ring_read_after_core_reset(REG_ID, id);
    run_engine = -1;
    steer_to((first_engine + 2) % 8);
    full_sets_case();
  endtask

  // Four ways of six sets. The row reads tile columns 225 to 227 and tile
  // rows 59 and 60, one tile in each of sets 4, 7, 16, 19, 20 and 23. The
  // four references of one block take the four ways of all six sets, and the
  // same block then hits on every tile, so each of the 24 tiles is requested
  // exactly once.
  task automatic full_sets_case();
    search_t searches [4];
    logic [21:0] tiles [$];

    u_fabric.latency_min = 10;
    u_fabric.latency_max = 30;
    u_fabric.clear_log();
    for (int r = 0; r < 4; r++) begin
      searches[r] = search_at(r, 225, 59, 16*225 + 12, 16*60, THRESHOLD_ONE_ROW);
      needed_tiles(searches[r], 1, tiles);
    end
    send_block(random.pixels(), searches, 4);
    wait_drain(2000, "four ways of six sets");
    send_block(random.pixels(), searches, 4);
    wait_drain(2000, "hits on four ways of six sets");

    expect_single_requests("four ways of six sets");
    if (tiles.size() != 24)
      fail($sformatf("bench: the rows of four ways of six sets read %0d tiles", tiles.size()));
    foreach (tiles[i])
      if (u_fabric.count_requests(int'(tiles[i][21:20]), int'($signed(tiles[i][19:10])),
                                  int'($signed(tiles[i][9:0]))) == 0)
        fail($sformatf("tile %h was searched but never requested", tiles[i]));
  endtask

  // Configuration registers, while core traffic runs
  task automatic ring_config_test();
    logic [31:0] weights;
    logic [31:0] length;

    ring_expect(REG_WEIGHTS_LO, 32'h01010101, "WEIGHTS_LO at reset");
    ring_expect(REG_WEIGHTS_HI, 32'h01010101, "WEIGHTS_HI at reset");
    ring_expect(REG_RUN_LENGTH, 32'd4, "RUN_LENGTH at reset");

    weights = ring_random.next();
    ring_write(REG_WEIGHTS_LO, weights);
    ring_expect(REG_WEIGHTS_LO, weights, "WEIGHTS_LO written");
    weights = ring_random.next();
    ring_write(REG_WEIGHTS_HI, weights);
    ring_expect(REG_WEIGHTS_HI, weights, "WEIGHTS_HI written");
    length = ring_random.next();
    if (ring_random.percent(30))
      length[3:0] = 4'd0;
    ring_write(REG_RUN_LENGTH, length);
    ring_expect(REG_RUN_LENGTH, length[3:0] == 4'd0 ? 32'd1 : {28'd0, length[3:0]},
                "RUN_LENGTH written");

    // Weights of 0 to 2 with engine 0 at 0, which may be served only when no
    // other engine has a request
    for (int i = 0; i < 4; i++)
      weights[8*i +: 8] = 8'(ring_random.range(0, 2));
    weights[7:0] = 8'd0;
    ring_write(REG_WEIGHTS_LO, weights);
    ring_expect(REG_WEIGHTS_LO, weights, "WEIGHTS_LO written");
    for (int i = 0; i < 4; i++)
      weights[8*i +: 8] = 8'(ring_random.range(0, 2));
    ring_write(REG_WEIGHTS_HI, weights);
    ring_expect(REG_WEIGHTS_HI, weights, "WEIGHTS_HI written");

    // Short runs keep the traffic spread over the engines
    length = ring_random.next();
    length[3:0] = 4'(ring_random.range(0, 2));
    ring_write(REG_RUN_LENGTH, length);
    ring_expect(REG_RUN_LENGTH, length[3:0] == 4'd0 ? 32'd1 : {28'd0, length[3:0]},
                "RUN_LENGTH written");
  endtask

  // Register decode, packets for other nodes and cut packets, while core traffic runs
  task automatic ring_decode_test();
    logic [7:0] status;
    logic [31:0] value;
    logic [7:0] register;
    logic [7:0] unused [$];

    // Registers that do not exist
    for (int r = 5; r < 256; r++)
      if (r != 8 && !(r >= 16 && r <= 21) && r != 31)
        unused.push_back(8'(r));
    register = unused[ring_random.range(0, unused.size() - 1)];
    ring_access(0, register, 32'd0, status, value);
    if (status !== STATUS_NO_REGISTER || value !== 32'd0)
      fail($sformatf("read of missing register %h gave status %h data %h", register, status,
                     value));
    register = unused[ring_random.range(0, unused.size() - 1)];
    ring_access(1, register, ring_random.next(), status, value);
    if (status !== STATUS_NO_REGISTER)
      fail($sformatf("write of missing register %h gave status %h", register, status));
    ring_access(1, REG_ID, 32'h12345678, status, value);
    ring_expect(REG_ID, revision_a ? ID_REVISION_A : ID_REVISION_B, "ID after a write");

    // Packets for another node pass unchanged; the access itself checks that
    ring_access_node(1, ring_node_id + 4'd5, REG_RUN_LENGTH, 32'd9, status, value);
    ring_access_node(0, ring_node_id + 4'd1, REG_ID, 32'd0, status, value);

    // Cut packets: byte 5 received makes the access, one byte less does not
    u_ring.post(RING_SHORT_PACKET, 1, ring_node_id, REG_RUN_LENGTH, 32'd1, 6);
    ring_wait_done();
    ring_expect(REG_RUN_LENGTH, 32'd1, "RUN_LENGTH after a 6-byte write");
    u_ring.post(RING_SHORT_PACKET, 1, ring_node_id, REG_RUN_LENGTH, 32'd6, 5);
    ring_wait_done();
    ring_expect(REG_RUN_LENGTH, 32'd1, "RUN_LENGTH after a 5-byte write");
  endtask

  // Counters at rest, then cleared
  task automatic counter_clear_test();
    logic [31:0] value;
    longint clear_started;
    longint clear_ended;
    longint read_started;
    longint read_ended;

    ring_expect(REG_STATUS, 32'd0, "STATUS at rest");
    ring_read(REG_CYCLES, value);
    if (value == 0)
      fail("CYCLES reads 0 with the core running");
    clear_started = core_cycle;
    ring_write(REG_COUNTER_CLEAR, random.next());
    clear_ended = core_cycle;
    timed_read(REG_CYCLES, value, read_started, read_ended);
    if (longint'(value) < read_started - clear_ended
        || longint'(value) > read_ended - clear_started)
      fail($sformatf("CYCLES reads %0d, between %0d and %0d expected after a clear", value,
                     read_started - clear_ended, read_ended - clear_started));
    ring_expect(REG_SEARCHES, 32'd0, "SEARCHES after a clear");
    ring_expect(REG_FILL_BEATS, 32'd0, "FILL_BEATS after a clear");
    ring_expect(REG_ARRAY_BUSY, 32'd0, "ARRAY_BUSY after a clear");
  endtask

  // Random mixes of all traffic, with the ring register test running alongside
  task automatic test_random();
    logic [31:0] value;
    logic [31:0] stall;
    logic [31:0] latency;
    int first_search;
    int beats_before;
    int choice;
    int bx;
    int by;
    int spread;
    int picture;
    int corner;
    bit jump;
    int jump_x;
    int jump_y;
    bit ring_done;

    watchdog_cycles = 14000;
    ring_node_id = 4'(random.range(0, 15));
    start_up();

    u_cmd.gap_percent = random.range(0, 40);
    u_pix.gap_percent = random.range(0, 40);
    u_sink.stall_percent = random.range(0, 60);
    u_fabric.ready_percent = random.range(30, 100);
    u_fabric.gap_percent = random.range(0, 30);
    u_fabric.latency_min = random.range(1, 40);
    u_fabric.latency_max = u_fabric.latency_min + random.range(0, 120);
    $display("random: node %0d, gaps %0d/%0d, stalls %0d, fabric ready %0d gap %0d latency %0d-%0d",
             ring_node_id, u_cmd.gap_percent, u_pix.gap_percent, u_sink.stall_percent,
             u_fabric.ready_percent, u_fabric.gap_percent, u_fabric.latency_min,
             u_fabric.latency_max);

    ring_write(REG_COUNTER_CLEAR, 0);
    first_search = searches_sent;
    beats_before = u_fabric.fill_beats;
    ring_done = 0;
    fork
      begin
        if (seed % 2 == 1)
          ring_config_test();
        else
          ring_decode_test();
        ring_done = 1;
      end
    join_none

    // Corners of the coordinate range: negative tiles, and tiles past block 255
    corner = seed % 2 == 1 ? 0 : 255;
    send_random_block(random.range(1, 4), corner, corner, 16*corner + (corner == 0 ? -118 : 118),
                      16*corner + (corner == 0 ? -118 : 118), 2, 100, 4, 40);

    bx = random.range(0, 200);
    by = random.range(0, 200);
    for (int b = 0; b < 8; b++) begin
      choice = random.range(0, 99);
      picture = random.range(0, 3);
      jump = random.percent(30);
      jump_x = random.range(0, 255);
      jump_y = random.range(0, 255);
      if (choice < 6) begin
        rewrite_reference(picture);
        invalidate();
      end else if (choice < 12)
        reserved_command();
      if (jump) begin
        bx = jump_x;
        by = jump_y;
      end else
        bx = (bx + 1) % 256;
      spread = random.percent(15) ? 120 : 8;
      send_random_block(random.range(1, 4), bx, by, 16*bx, 16*by, spread, 100, 4, 40);
    end
    wait_drain(10000, "random traffic");
    while (!ring_done)
      ring_wait(1);

    check_fill_counters(stall, latency);
    ring_read(REG_SEARCHES, value);
    if (int'(value) != searches_sent - first_search)
      fail($sformatf("SEARCHES %0d, %0d searches sent", value, searches_sent - first_search));
    ring_read(REG_FILL_BEATS, value);
    if (int'(value) != u_fabric.fill_beats - beats_before)
      fail($sformatf("FILL_BEATS %0d, the fabric gave %0d beats", value,
                     u_fabric.fill_beats - beats_before));
    if (seed % 4 == 2)
      counter_clear_test();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 32'h10001 + 32'd77);
    ring_random = new(seed * 32'h10001 + 32'd78);
    u_cmd.seed(seed + 11);
    u_pix.seed(seed + 12);
    u_fabric.seed(seed + 13);
    u_sink.seed(seed + 14);
    u_ring.seed(seed + 15);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":      test_workload();
      "reset_core":    test_reset_core();
      "reset_ring":    test_reset_ring();
      "early_term":    test_early_term();
      "cache_corners": test_cache_corners();
      "bound_order":   test_bound_order();
      "invalidate":    test_invalidate();
      "fabric_ready":  test_fabric_ready();
      "one_engine":    test_one_engine();
      "random":        test_random();
      default:         fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
