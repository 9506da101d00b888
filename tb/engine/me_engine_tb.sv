// Engine testbench: me_engine alone, driven and checked at its own ports
module me_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import me_ref_pkg::*;
  import seacliff_tb_pkg::*;

  real period_ns = 1.176;
  logic core_clk = 0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_cycle++;

  // Design
  logic core_rst_n = 0;
  logic cfg_invalidate = 0;
  logic scan_en = 0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  wire asg_cmd_valid;
  wire asg_cmd_ready;
  wire [63:0] asg_cmd_data;
  wire asg_pix_valid;
  wire asg_pix_ready;
  wire [255:0] asg_pix_data;
  wire req_valid;
  wire req_ready;
  wire [63:0] req_data;
  wire [6:0] req_tag;
  wire fill_valid;
  wire fill_ready;
  wire [6:0] fill_tag;
  wire [2:0] fill_beat;
  wire [255:0] fill_data;
  wire res_valid;
  wire res_ready;
  wire [127:0] res_data;
  wire stat_idle;
  wire stat_array_wait;
  wire stat_array_busy;
  wire [4:0] stat_free_searches;
  wire [4:0] stat_free_blocks;

`ifdef SEACLIFF_ME_64
  me_engine_64 dut (
`else
  me_engine dut (
`endif
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .asg_cmd_valid      (asg_cmd_valid),
    .asg_cmd_ready      (asg_cmd_ready),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid),
    .asg_pix_ready      (asg_pix_ready),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .req_tag            (req_tag),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle),
    .stat_array_wait    (stat_array_wait),
    .stat_array_busy    (stat_array_busy),
    .stat_free_searches (stat_free_searches),
    .stat_free_blocks   (stat_free_blocks),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Agents
  me_tb_source #(.WIDTH(64)) u_cmd (
    .clock (core_clk),
    .valid (asg_cmd_valid),
    .ready (asg_cmd_ready),
    .data  (asg_cmd_data)
  );

  me_tb_source #(.WIDTH(256)) u_pix (
    .clock (core_clk),
    .valid (asg_pix_valid),
    .ready (asg_pix_ready),
    .data  (asg_pix_data)
  );

  me_engine_fabric u_fabric (
    .clock      (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_tag   (fill_tag),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data)
  );

  me_tb_result_sink u_sink (
    .clock (core_clk),
    .valid (res_valid),
    .ready (res_ready),
    .data  (res_data)
  );

  me_engine_monitor u_monitor (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .asg_cmd_valid      (asg_cmd_valid),
    .asg_cmd_ready      (asg_cmd_ready),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid),
    .asg_pix_ready      (asg_pix_ready),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .req_tag            (req_tag),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle),
    .stat_array_wait    (stat_array_wait),
    .stat_array_busy    (stat_array_busy),
    .stat_free_searches (stat_free_searches),
    .stat_free_blocks   (stat_free_blocks)
  );

  // Bench state
  string test_name = "workload";
  int unsigned seed = 1;
  me_tb_random random;
  longint watchdog_cycles = 100000;
  int ref_version [4] = '{0, 0, 0, 0};
  int searches_sent = 0;
  longint busy_rows = 0;

  localparam int CYCLES_PER_ROW = 16 * 256 / me_pkg::ARRAY_UNITS;

  // Watchdogs and wait limits are written for 32 units. Half of each is taken
  // as array time, which scales with the row, and half as fabric time, which
  // does not.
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

  always @(posedge core_clk) begin
    if (core_cycle > paced(watchdog_cycles)) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                     paced(watchdog_cycles)));
      finish_bench();
    end
    if (errors > error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  end

  // The test steps at rising edges and the agents at falling ones
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle)
      core_wait(1);
  endtask

  task automatic start_up();
    core_rst_n = 0;
    core_wait(6);
    u_sink.armed = 1;
    u_fabric.armed = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    core_wait(2);
  endtask

  // Model results of a block whose commands are queued, then its pixel beats
  task automatic expect_results(block_t pixels, search_t searches [4], int count);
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
        u_sink.expect_beat(me_ref_model::result_beat(0, ref_index, k, s == count - 1, result));
      busy_rows += longint'(result.rows);
    end
    searches_sent += count;
  endtask

  task automatic push_pixels(block_t pixels);
    for (int b = 0; b < 8; b++)
      u_pix.push(pixel_beat(pixels, b));
  endtask

  task automatic push_commands(search_t searches [4], int first, int count, int total);
    for (int s = first; s < first + count; s++)
      u_cmd.push(search_command(searches[s], s == total - 1));
  endtask

  task automatic send_block(block_t pixels, search_t searches [4], int count);
    push_commands(searches, 0, count, count);
    expect_results(pixels, searches, count);
    push_pixels(pixels);
  endtask

  function automatic search_t search_near(int ref_index, int block_x, int block_y, int x, int y,
                                          int low, int high, int threshold);
    int dx;
    int dy;
    dx = random.range(low, high);
    dy = random.range(low, high);
    return search_at(ref_index, block_x, block_y, x + dx, y + dy, threshold);
  endfunction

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

  // Threshold mode 1 ends the search after a row from first_row to last_row
  // at which its 16x16 best falls; mode 2 sets it just below such a row's
  // best, so that the search runs on to the next row that improves it; mode 0
  // gives 0 and mode 3 all ones (one row).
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

  // Block of `count` searches near reference point (x, y), each reference once
  task automatic make_random_block(int count, int block_x, int block_y, int x, int y, int spread,
                                   int early_percent, int last_row, int match_percent,
                                   output block_t pixels, output search_t searches [4]);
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
    for (int s = 0; s < 4; s++)
      searches[s] = search_near(refs[s], block_x, block_y, x, y, -spread, spread, 0);
    match = random.percent(match_percent);
    noise_pixels = random.pixels();
    copy_pixels = matched_near(searches[0], -8, 7, -8, 7, 6);
    pixels = match ? copy_pixels : noise_pixels;
    for (int s = 0; s < count; s++)
      searches[s].threshold = 16'(pick_threshold(pixels, searches[s], pick_mode(early_percent),
                                                 0, last_row));
  endtask

  task automatic send_random_block(int count, int block_x, int block_y, int x, int y, int spread,
                                   int early_percent, int last_row, int match_percent);
    block_t pixels;
    search_t searches [4];
    make_random_block(count, block_x, block_y, x, y, spread, early_percent, last_row,
                      match_percent, pixels, searches);
    send_block(pixels, searches, count);
  endtask

  task automatic wait_drain(int limit, string what);
    longint start;
    start = core_cycle;
    while (u_sink.outstanding() != 0 || !u_cmd.idle() || !u_pix.idle()) begin
      core_wait(1);
      if (core_cycle - start > paced(limit)) begin
        fail($sformatf("%s: %0d result beats still missing after %0d cycles", what,
                       u_sink.outstanding(), paced(limit)));
        finish_bench();
      end
    end
  endtask

  // Results out, then stat_idle with nothing owed
  task automatic wait_idle(string what);
    longint start;
    wait_drain(30000, what);
    start = core_cycle;
    @(negedge core_clk);
    while (!(stat_idle && u_fabric.owed_tiles() == 0)) begin
      @(negedge core_clk);
      if (core_cycle - start > paced(1500)) begin
        fail($sformatf("%s: stat_idle still low %0d cycles after the last result", what,
                       core_cycle - start));
        finish_bench();
      end
    end
    core_wait(12);
  endtask

  task automatic expect_free(int searches, int blocks, string what);
    @(negedge core_clk);
    if (stat_free_searches != 5'(searches) || stat_free_blocks != 5'(blocks))
      fail($sformatf("%s: %0d free searches and %0d free blocks, expected %0d and %0d", what,
                     stat_free_searches, stat_free_blocks, searches, blocks));
    @(posedge core_clk);
  endtask

  // A picture changes only while no search of it is held, and the cache is
  // then cleared with a pulse while the engine is idle
  task automatic rewrite_reference(int ref_index);
    wait_idle("before rewriting a reference");
    ref_version[ref_index]++;
    u_fabric.version[ref_index] = ref_version[ref_index];
  endtask

  task automatic invalidate();
    wait_idle("before an invalidate");
    @(negedge core_clk);
    if (!stat_idle)
      fail("bench: invalidate pulse without stat_idle");
    cfg_invalidate = 1;
    fork
      begin
        @(negedge core_clk);
        cfg_invalidate = 0;
      end
    join_none
    @(posedge core_clk);
  endtask

  // Core reset away from the bench's edges; queued beats and owed results are lost
  task automatic core_reset(int hold);
    @(negedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 0;
    core_wait(2);
    u_cmd.flush();
    u_pix.flush();
    u_sink.flush();
    u_fabric.clear_windows();
    core_wait(hold);
    @(negedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1;
  endtask

  task automatic expect_requests(int ref_index, int tx, int ty, int count, string what);
    int seen;
    seen = u_fabric.count_requests(ref_index, tx, ty);
    if (seen != count)
      fail($sformatf("%s: tile (%0d, %0d) of reference %0d requested %0d times, expected %0d",
                     what, tx, ty, ref_index, seen, count));
  endtask

  task automatic expect_single_requests(string what);
    foreach (u_fabric.log_tiles[i])
      if (u_fabric.count_requests(int'(u_fabric.log_tiles[i][21:20]),
                                  int'($signed(u_fabric.log_tiles[i][19:10])),
                                  int'($signed(u_fabric.log_tiles[i][9:0]))) != 1)
        fail($sformatf("%s: tile %h was requested more than once", what,
                       u_fabric.log_tiles[i]));
  endtask

  // Tests

  // Cycles at which engine 0 takes the first command of the hit and streaming
  // phases in the cluster workload, and the end of that run. They come from a
  // trace of engine 0's command port in the cluster run at each width.
  localparam longint HIT_PHASE_CYCLE = me_pkg::ARRAY_UNITS == 64 ? 2381 : 2670;
  localparam longint STREAM_PHASE_CYCLE = me_pkg::ARRAY_UNITS == 64 ? 8483 : 12650;
  localparam longint WORKLOAD_END_CYCLE = me_pkg::ARRAY_UNITS == 64 ? 13500 : 20800;

  // Engine 0's share of the cluster workload: a warm-up block of four
  // one-row searches that loads the 2x2 tiles of every reference, a hit phase
  // of a one-search and a three-search block, then four streaming blocks in
  // raster order with real misses. The phases start at the cycles at which
  // engine 0 sees them in the cluster run, so idle stretches match too.
  task automatic test_workload();
    search_t searches [4];
    int counts [2] = '{1, 3};
    int stream_counts [4] = '{2, 2, 1, 2};
    int requests_before;
    int beats_before;
    longint busy_before;
    longint cycle_before;
    longint first_busy;
    longint last_busy;
    longint busy_seen;
    longint hit_busy;
    longint stream_cycles;
    longint stream_busy;
    int hit_searches;
    int stream_searches;

    watchdog_cycles = 40000;
    start_up();
    u_sink.stall_percent = 10;
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 60;

    wait_until(600);
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 40, 20, 16*40 + 8, 16*20 + 16, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    wait_idle("warm-up");

    // Hit phase
    wait_until(HIT_PHASE_CYCLE);
    requests_before = u_fabric.requests;
    busy_before = u_monitor.busy_cycles;
    busy_rows = 0;
    hit_searches = searches_sent;
    first_busy = -1;
    last_busy = -1;
    busy_seen = busy_before;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < counts[b]; s++)
        searches[s] = search_near((8*b + s) % 4, 40, 20, 16*40 + 8, 16*20 + 8, 0, 1, 0);
      send_block(random.pixels(), searches, counts[b]);
    end
    while (u_sink.outstanding() > 0) begin
      core_wait(1);
      if (u_monitor.busy_cycles != busy_seen) begin
        if (first_busy < 0)
          first_busy = core_cycle;
        last_busy = core_cycle;
        busy_seen = u_monitor.busy_cycles;
      end
      if (core_cycle > paced(16000)) begin
        fail("hit phase: results still missing");
        finish_bench();
      end
    end
    wait_idle("hit phase");
    hit_busy = u_monitor.busy_cycles - busy_before;
    hit_searches = searches_sent - hit_searches;
    if (u_fabric.requests != requests_before)
      fail($sformatf("hit phase: %0d tile requests for tiles the engine holds",
                     u_fabric.requests - requests_before));
    if (hit_busy != busy_rows * CYCLES_PER_ROW)
      fail($sformatf("hit phase: array busy for %0d cycles, the model's rows give %0d", hit_busy,
                     busy_rows * CYCLES_PER_ROW));
    if (last_busy > first_busy)
      $display("FIGURE engine_search_rate_mps %0.3f",
               850.0 * real'(hit_busy) / real'(16 * CYCLES_PER_ROW)
               / real'(last_busy - first_busy + 1));

    // Streaming phase
    wait_until(STREAM_PHASE_CYCLE);
    u_fabric.ready_percent = 90;
    u_fabric.gap_percent = 5;
    u_sink.stall_percent = 20;
    beats_before = u_fabric.fill_beats;
    requests_before = u_fabric.requests;
    busy_before = u_monitor.busy_cycles;
    cycle_before = core_cycle;
    busy_rows = 0;
    stream_searches = searches_sent;
    for (int bx = 1; bx <= 4; bx++)
      send_random_block(stream_counts[bx - 1], bx, 4, 16*bx, 16*4, 6, 80, 5, 50);
    wait_idle("streaming phase");
    stream_cycles = core_cycle - cycle_before;
    stream_busy = u_monitor.busy_cycles - busy_before;
    stream_searches = searches_sent - stream_searches;
    if (stream_busy < busy_rows * CYCLES_PER_ROW)
      fail($sformatf("streaming: array busy for %0d cycles, below the %0d of the rows that count",
                     stream_busy, busy_rows * CYCLES_PER_ROW));
    if (u_fabric.fill_beats - beats_before != 8 * (u_fabric.requests - requests_before))
      fail("streaming: fill beats do not match the requests");
    wait_until(WORKLOAD_END_CYCLE);

    $display("FIGURE hit_searches %0d", hit_searches);
    $display("FIGURE stream_searches %0d", stream_searches);
    $display("FIGURE searches %0d", searches_sent);
    $display("FIGURE tile_requests %0d", u_fabric.requests);
    $display("FIGURE fill_beats %0d", u_fabric.fill_beats);
    $display("FIGURE array_busy_cycles %0d", u_monitor.busy_cycles);
    $display("FIGURE array_util_pct %0.2f", 100.0 * real'(stream_busy) / real'(stream_cycles));
  endtask

  // Command and pixel orders that the dispatcher never makes
  task automatic test_orders();
    search_t searches [4];
    block_t pixels;
    block_t blocks [16];
    search_t singles [16][4];
    int count;
    longint start;

    watchdog_cycles = 60000;
    start_up();
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 30;
    u_sink.stall_percent = 10;

    // Pixels ahead: each block's beats are offered before its commands
    u_cmd.gap_percent = 30;
    for (int b = 0; b < 12; b++) begin
      count = random.range(1, 4);
      make_random_block(count, 30 + b, 12, 16*(30 + b) + 8, 16*12 + 8, 3, 100, 2, 40, pixels,
                        searches);
      expect_results(pixels, searches, count);
      push_pixels(pixels);
      core_wait(random.range(0, 40));
      push_commands(searches, 0, count, count);
    end
    wait_idle("pixels ahead of commands");

    // The last command well after the first has finished its search, with the
    // pixels between them, for more blocks than there are block slots
    u_cmd.gap_percent = 0;
    for (int b = 0; b < 18; b++) begin
      count = random.range(2, 3);
      for (int s = 0; s < count; s++)
        searches[s] = search_near((b + s) % 4, 50 + b, 12, 16*50 + 8, 16*12 + 8, 0, 3,
                                  THRESHOLD_ONE_ROW);
      pixels = random.pixels();
      expect_results(pixels, searches, count);
      push_commands(searches, 0, count - 1, count);
      push_pixels(pixels);
      core_wait(600);
      push_commands(searches, count - 1, 1, count);
    end
    wait_idle("last command late");

    // Commands back to back across block boundaries, pixels long after
    for (int b = 0; b < 16; b++) begin
      singles[b][0] = search_near(b % 4, 70 + b, 12, 16*50 + 8, 16*12 + 8, 0, 3, 0);
      blocks[b] = matched_near(singles[b][0], -8, 7, -8, -2, 4);
      singles[b][0].threshold = 16'(pick_threshold(blocks[b], singles[b][0], 1, 0, 1));
      push_commands(singles[b], 0, 1, 1);
      expect_results(blocks[b], singles[b], 1);
    end
    start = core_cycle;
    while (!u_cmd.idle() && core_cycle - start < paced(400))
      core_wait(1);
    core_wait(150);
    for (int b = 0; b < 16; b++)
      push_pixels(blocks[b]);
    wait_idle("commands back to back");

    // Pixels between the commands of a block, and each source with gaps
    u_cmd.gap_percent = 50;
    u_pix.gap_percent = 50;
    for (int b = 0; b < 8; b++) begin
      count = random.range(2, 4);
      make_random_block(count, 90 + b, 14, 16*(90 + b) + 8, 16*14 + 8, 3, 100, 2, 40, pixels,
                        searches);
      expect_results(pixels, searches, count);
      push_commands(searches, 0, 1, count);
      push_pixels(pixels);
      core_wait(random.range(0, 30));
      push_commands(searches, 1, count - 1, count);
    end
    wait_idle("pixels between commands");
  endtask

  // Every slot taken: free counts read exactly, a full table takes no more,
  // and a released slot goes straight to a command that was waiting for it
  task automatic test_full();
    search_t searches [4];
    block_t pixels;
    block_t stale;
    longint commands_before;
    int x;
    int y;
    longint start;

    watchdog_cycles = 30000;
    start_up();
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 20;
    core_wait(10);
    expect_free(16, 16, "after reset");

    // Sixteen one-search blocks with results held back
    u_sink.armed = 0;
    for (int b = 0; b < 17; b++) begin
      searches[0] = search_near(b % 4, 20 + b, 30, 16*20 + 8, 16*30 + 8, 0, 2, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 1);
      if (b < 16) begin
        start = core_cycle;
        while (u_monitor.commands != longint'(b + 1) && core_cycle - start < paced(200))
          core_wait(1);
        core_wait(4);
        expect_free(15 - b, 15 - b, $sformatf("after block %0d of sixteen", b));
      end
    end
    core_wait(800);
    expect_free(0, 0, "with every block slot held");
    if (u_monitor.commands != 16)
      fail($sformatf("%0d commands taken with sixteen slots", u_monitor.commands));
    u_sink.armed = 1;
    wait_idle("sixteen blocks");
    expect_free(16, 16, "after sixteen blocks");

    // Four blocks of four fill the search slots with twelve block slots free
    u_sink.armed = 0;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++)
        searches[r] = search_near(r, 40 + b, 30, 16*40 + 8, 16*30 + 8, 0, 2, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 4);
    end
    core_wait(900);
    expect_free(0, 12, "with four blocks of four");
    u_sink.armed = 1;
    wait_idle("four blocks of four");

    // Release and take again. S ends after its first row, but two more rows
    // are already in flight, and it matches its reference exactly at
    // candidate (+7, -6), the last of its third row. Fifteen searches behind
    // it wait on held fills, so S's slot is the only one to come free, and F's
    // command waits on the port for it. The slot comes free at the third
    // row's last bank read, before that row's last costs leave the array, and
    // F must not take them.
    x = 16*24 + 8;
    y = 16*34 + 8;
    searches[0] = search_at(1, 24, 34, x, y, THRESHOLD_ONE_ROW);
    stale = random.matched_pixels(1, ref_version[1], x + 7, y - 6, 0);
    send_block(stale, searches, 1);
    wait_idle("loading the tiles of the released search");
    u_fabric.hold = 1;
    commands_before = u_monitor.commands;
    send_block(stale, searches, 1);
    core_wait(60);
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4 - b / 3; r++)
        searches[r] = search_at(r, 60 + b, 36, 16*(120 + 4*b), 16*60, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 4 - b / 3);
    end
    searches[0] = search_at(1, 25, 34, x, y, 0);
    pixels = random.pixels();
    u_cmd.push(search_command(searches[0], 1));
    start = core_cycle;
    while (u_monitor.commands < commands_before + 16 && core_cycle - start < paced(400))
      core_wait(1);
    core_wait(6);
    expect_free(0, 11, "with a command waiting on a full engine");
    start = core_cycle;
    while (u_monitor.commands < commands_before + 17 && core_cycle - start < paced(2000))
      core_wait(1);
    if (u_monitor.commands != commands_before + 17)
      fail("the waiting command was not taken when a slot came free");
    expect_results(pixels, searches, 1);
    push_pixels(pixels);
    core_wait(200);
    @(negedge core_clk);
    if (!stat_array_wait || stat_array_busy)
      fail("the array is not shown waiting while every search waits on a held fill");
    @(posedge core_clk);
    u_fabric.hold = 0;
    wait_idle("released slot taken again");
  endtask

  // Deep queue. Block F misses and parks while block L runs on resident
  // tiles. F's rows issue from the miss slots and end after one row, and its
  // bright pixels leave it a bound above every search of L, so F stays in the
  // queue behind L. A second block like F follows, then block C joins behind
  // all three, and L's dequeues and updates shift up to sixteen entries.
  task automatic test_deep_queue();
    search_t searches [4];
    block_t pixels;
    block_t bright;
    int x;
    int y;

    watchdog_cycles = 30000;
    start_up();
    u_sink.stall_percent = 10;
    for (int i = 0; i < 256; i++)
      bright[i] = 8'hFF;

    for (int round = 0; round < 3; round++) begin
      x = 16*(60 + 10*round) + 8;
      y = 16*40 + 8;
      u_fabric.latency_min = 10;
      u_fabric.latency_max = 30;
      for (int r = 0; r < 4; r++)
        searches[r] = search_at(r, 60, 40, x, y + 1, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 4);
      wait_idle("loading the tiles of the deep queue");

      u_fabric.latency_min = 150;
      u_fabric.latency_max = 200;
      for (int r = 0; r < 4; r++)
        searches[r] = search_at(r, 61, 40, 16*(90 + 20*round) + 8, 16*44 + 8, THRESHOLD_ONE_ROW);
      send_block(bright, searches, 4);
      for (int r = 0; r < 4; r++)
        searches[r] = search_at((r + 1 + round) % 4, 62, 40, x, y, 0);
      pixels = matched_near(searches[0], -8, 7, -2, 0, 3);
      for (int r = 0; r < 4; r++)
        searches[r].threshold = 16'(pick_threshold(pixels, searches[r], 1, 4, 7));
      send_block(pixels, searches, 4);
      for (int r = 0; r < 4; r++)
        searches[r] = search_at(r, 63, 40, 16*(100 + 20*round) + 8, 16*44 + 8, THRESHOLD_ONE_ROW);
      send_block(bright, searches, 4);
      for (int r = 0; r < 4; r++)
        searches[r] = search_at(r, 64, 40, x, y, THRESHOLD_ONE_ROW);
      send_block(random.pixels(), searches, 4);
      wait_idle("deep queue");
    end
  endtask

  // Thresholds that end searches after chosen rows, with slots reused while
  // rows are still in flight
  task automatic test_early_term();
    search_t searches [4];
    block_t pixels;
    int count;
    int modes [8] = '{1, 1, 1, 1, 1, 2, 2, 3};

    watchdog_cycles = 40000;
    start_up();
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    u_sink.stall_percent = 20;

    for (int b = 0; b < 14; b++) begin
      count = b % 3 == 2 ? 3 : 4;
      for (int s = 0; s < count; s++)
        searches[s] = search_near((b + s) % 4, 28 + b % 8, 10, 16*30 + 8, 16*10 + 8, 0, 1, 0);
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
    wait_idle("early termination");
  endtask

  // Cache cases: replacement in one set, a miss at the queue head, both ways
  // of one tag word, two searches on one owed tile at negative tile rows, and
  // tiles kept while their sets have room
  task automatic test_cache();
    search_t searches [4];
    block_t pixels;
    logic [21:0] tiles [$];
    int retention_columns [5] = '{244, 244, 248, 248, 244};
    int column;
    int tx;
    int ty;
    int x;
    int y;

    watchdog_cycles = 40000;
    start_up();
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 30;
    u_sink.stall_percent = 10;

    // Sets 7 and 11 (tile columns 8k + 2 and 8k + 4, tile rows 4k + 3) take
    // four tiles each, then four others, one search at a time, so that nothing
    // is pinned at a miss. Four misses take four different ways, so the first
    // four must all be requested again when they come back, and every way is
    // replaced once while it holds a valid tile. Fills come late, and each
    // of the second four is looked up again by a second block while its fill
    // is owed, so a row that issued before the fill would read the old tile.
    ty = 7;
    u_fabric.latency_min = 150;
    u_fabric.latency_max = 160;
    for (int column = 18; column <= 20; column += 2) begin
      u_fabric.clear_log();
      for (int step = 0; step < 12; step++) begin
        tx = column + (step / 4 == 1 ? 8 : 0);
        searches[0] = search_at(step % 4, tx, ty, 16*tx + 8, 16*ty + 16, THRESHOLD_ONE_ROW);
        send_block(random.pixels(), searches, 1);
        if (step / 4 == 1)
          send_block(random.pixels(), searches, 1);
        wait_idle("replacement in one set");
      end
      for (int r = 0; r < 4; r++) begin
        expect_requests(r, column, ty, 2, "a set after four other tiles");
        expect_requests(r, column + 8, ty, 1, "a set, second four");
      end
    end

    u_fabric.latency_min = 4;
    u_fabric.latency_max = 30;

    // Replacement order with uses between: four references fill the four
    // ways of three sets, which are used in three orders. A fifth tile must
    // replace neither of the two tiles used last.
    begin
      int replacement_refs [3][9] = '{'{0, 1, 2, 3, 1, 0, 2, 0, 0},
                                      '{0, 1, 2, 3, 1, 2, 0, 0, 2},
                                      '{0, 1, 2, 3, 0, 3, 1, 0, 3}};
      int replacement_x [3] = '{172, 174, 175};
      int replacement_y [3] = '{51, 50, 49};
      u_fabric.clear_log();
      for (int step = 0; step < 9; step++) begin
        for (int k = 0; k < 3; k++) begin
          tx = replacement_x[k] + (step == 7 ? 8 : 0);
          searches[k] = search_at(replacement_refs[k][step], tx, replacement_y[k], 16*tx + 8,
                                  16*replacement_y[k] + 8, THRESHOLD_ONE_ROW);
        end
        send_block(random.pixels(), searches, 3);
        wait_idle("replacement order");
      end
      for (int k = 0; k < 3; k++)
        expect_requests(replacement_refs[k][8], replacement_x[k], replacement_y[k], 1,
                        "replacement order");
    end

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
    wait_idle("allocations to one tag word");

    // Two searches on one tile while its fill is owed, above the picture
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
    wait_idle("two searches on one owed tile");
    expect_single_requests("two searches on one owed tile");

    // Tiles kept while their sets have room, in sets that differ only in
    // column bit 2, looked up again while their fills are owed
    u_fabric.latency_min = 150;
    u_fabric.latency_max = 200;
    u_fabric.clear_log();
    tiles.delete();
    foreach (retention_columns[i]) begin
      column = retention_columns[i];
      for (int r = 0; r < 2; r++) begin
        searches[r] = search_at(r, column, 39, 16*column + 10, 16*39 + 12, THRESHOLD_ONE_ROW);
        needed_tiles(searches[r], 1, tiles);
      end
      send_block(random.pixels(), searches, 2);
    end
    wait_idle("tiles kept while their sets have room");
    expect_single_requests("tiles kept while their sets have room");
    foreach (tiles[i])
      if (u_fabric.count_requests(int'(tiles[i][21:20]), int'($signed(tiles[i][19:10])),
                                  int'($signed(tiles[i][9:0]))) == 0)
        fail($sformatf("tile %h was searched but never requested", tiles[i]));
  endtask

  // Picture rewrites with an invalidate after each: every tile of the new
  // picture is fetched again
  task automatic test_invalidate();
    search_t searches [4];
    block_t pixels;
    int offset;
    int x;
    int y;

    watchdog_cycles = 30000;
    start_up();
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 40;
    u_sink.stall_percent = 15;
    // A tile filled last before an invalidate must be fetched again. The
    // window is tile-aligned, so rows 0 and 1 read all four of its tiles.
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
    wait_idle("refill after an invalidate");
    expect_requests(2, 150, 20, 2, "refill after an invalidate");
    expect_requests(2, 151, 21, 2, "refill after an invalidate");

    x = 16*50 + 8;
    y = 16*20 + 8;
    for (int round = 0; round < 3; round++) begin
      u_fabric.clear_log();
      for (int b = 0; b < 4; b++) begin
        searches[0] = search_at(2, 50, 20, x + b % 3, y, THRESHOLD_ONE_ROW);
        searches[1] = search_at(0, 50, 20, x + 100 + b, y + 64, THRESHOLD_ONE_ROW);
        send_block(random.pixels(), searches, 2);
      end
      wait_idle("searches before an invalidate");
      expect_requests(2, 50, 20, 1, "first use of a picture");
      rewrite_reference(2);
      if (round == 1)
        ref_version[0]++;
      u_fabric.version[0] = ref_version[0];
      invalidate();
      u_cmd.gap_percent = round == 2 ? 0 : 20;
    end
    wait_idle("searches after the last invalidate");
  endtask

  // Core resets in mid-traffic: with fills owed and results due, and short
  // while fill beats stream in; traffic waits on the ports through each
  task automatic test_reset_core();
    longint start;

    watchdog_cycles = 30000;
    start_up();
    u_fabric.latency_min = 60;
    u_fabric.latency_max = 160;
    u_sink.stall_percent = 30;
    u_cmd.gap_percent = 10;
    u_pix.gap_percent = 10;

    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 4), 2 + i, 6, 16*(2 + i) + 8, 16*6 + 8, 2, 100, 3, 50);
    start = core_cycle;
    while ((u_sink.searches < 1 || u_fabric.owed_tiles() < 1) && core_cycle - start < paced(6000))
      core_wait(1);
    if (u_sink.searches < 1 || u_fabric.owed_tiles() < 1)
      fail("reset_core: traffic never reached results out with fills owed");
    core_reset(6);
    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 2), 2 + i, 9, 16*(2 + i) + 8, 16*9 + 8, 2, 100, 3, 50);
    wait_idle("after the first core reset");
    expect_free(16, 16, "after the first core reset");

    u_fabric.latency_min = 4;
    u_fabric.latency_max = 30;
    for (int i = 0; i < 5; i++)
      send_random_block(random.range(1, 4), 20 + i, 12, 16*(20 + i) + 8, 16*12 + 8, 2, 100, 3,
                        50);
    start = core_cycle;
    while (!(fill_valid && u_sink.outstanding() > 0) && core_cycle - start < paced(3000))
      core_wait(1);
    if (!fill_valid)
      fail("reset_core: no fill beat was on the port for the second reset");
    core_reset(1);
    for (int i = 0; i < 3; i++)
      send_random_block(random.range(1, 2), 2 + i, 14, 16*(2 + i) + 8, 16*14 + 8, 2, 100, 3, 50);
    wait_idle("after the second core reset");
  endtask

  // Fill and request timing: fills from the cycle after the request, beats
  // back to back across tiles and with long gaps, and req_ready in long runs
  task automatic test_fills();
    bit done = 0;

    watchdog_cycles = 40000;
    start_up();
    u_sink.stall_percent = 10;

    fork
      while (!done) begin
        u_fabric.ready_percent = 100;
        core_wait(300);
        u_fabric.ready_percent = 0;
        core_wait(120);
        u_fabric.ready_percent = 30;
        core_wait(250);
      end
    join_none

    u_fabric.latency_min = 0;
    u_fabric.latency_max = 0;
    for (int b = 0; b < 6; b++)
      send_random_block(random.range(2, 4), 120 + 3*b, 80, 16*(120 + 3*b), 16*80, 2, 100, 2, 30);
    wait_idle("fills right behind their requests");

    u_fabric.latency_min = 0;
    u_fabric.latency_max = 60;
    u_fabric.gap_percent = 70;
    for (int b = 0; b < 6; b++)
      send_random_block(random.range(1, 4), 140 + 3*b, 84, 16*(140 + 3*b), 16*84, 2, 100, 2, 30);
    wait_idle("fills with long gaps");
    done = 1;
    if (u_fabric.fill_beats != 8 * u_fabric.requests)
      fail($sformatf("%0d fill beats for %0d requests", u_fabric.fill_beats, u_fabric.requests));
  endtask

  // Finished searches of a later block. Block A searches all sixteen rows
  // and block B one row, both on resident tiles, so they hold the window. The
  // four one-row searches of block C miss, take the four miss slots, issue
  // their rows from there and finish while C is still outside the window.
  // Once A ends, the window passes B and C in consecutive cycles, and C's
  // finished searches must still leave their slots.
  task automatic test_window_skip();
    search_t searches [4];
    int x;
    int y;

    watchdog_cycles = 20000;
    start_up();
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 40;
    x = 16*33 + 8;
    y = 16*21 + 8;
    for (int r = 0; r < 2; r++)
      searches[r] = search_at(r, 33, 21, x, y, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 2);
    wait_idle("loading the tiles of the long search");

    searches[0] = search_at(0, 33, 21, x, y, 0);
    send_block(random.pixels(), searches, 1);
    searches[0] = search_at(1, 34, 21, x, y, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 1);
    for (int r = 0; r < 4; r++)
      searches[r] = search_at(r, 40, 21, 16*(60 + 4*r) + 8, 16*30 + 8, THRESHOLD_ONE_ROW);
    send_block(random.pixels(), searches, 4);
    wait_idle("finished searches of a later block");
  endtask

  // Random mixes of orders, gaps, stalls and fill timing
  task automatic test_random();
    search_t searches [4];
    block_t pixels;
    int count;
    int choice;
    int bx;
    int by;
    int spread;
    bit jump;
    int jump_x;
    int jump_y;

    watchdog_cycles = 40000;
    start_up();
    u_cmd.gap_percent = random.range(0, 40);
    u_pix.gap_percent = random.range(0, 40);
    u_sink.stall_percent = random.range(0, 60);
    u_fabric.ready_percent = random.range(30, 100);
    u_fabric.gap_percent = random.range(0, 30);
    u_fabric.latency_min = random.range(0, 40);
    u_fabric.latency_max = u_fabric.latency_min + random.range(0, 120);
    $display("random: gaps %0d/%0d, stalls %0d, fabric ready %0d gap %0d latency %0d-%0d",
             u_cmd.gap_percent, u_pix.gap_percent, u_sink.stall_percent, u_fabric.ready_percent,
             u_fabric.gap_percent, u_fabric.latency_min, u_fabric.latency_max);

    bx = random.range(0, 200);
    by = random.range(0, 200);
    for (int b = 0; b < 16; b++) begin
      choice = random.range(0, 99);
      jump = random.percent(30);
      jump_x = random.range(0, 255);
      jump_y = random.range(0, 255);
      count = random.range(1, 4);
      spread = random.percent(15) ? 120 : 8;
      if (choice < 5) begin
        rewrite_reference(random.range(0, 3));
        invalidate();
      end
      if (jump) begin
        bx = jump_x;
        by = jump_y;
      end else
        bx = (bx + 1) % 256;
      make_random_block(count, bx, by, 16*bx, 16*by, spread, 100, 3, 40, pixels, searches);
      expect_results(pixels, searches, count);
      if (choice >= 70) begin
        push_pixels(pixels);
        core_wait(random.range(0, 20));
        push_commands(searches, 0, count, count);
      end else if (choice >= 45) begin
        push_commands(searches, 0, 1, count);
        push_pixels(pixels);
        core_wait(random.range(0, 200));
        push_commands(searches, 1, count - 1, count);
      end else begin
        push_commands(searches, 0, count, count);
        push_pixels(pixels);
      end
    end
    wait_idle("random traffic");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 32'h10001 + 32'd91);
    u_cmd.seed(seed + 21);
    u_pix.seed(seed + 22);
    u_fabric.seed(seed + 23);
    u_sink.seed(seed + 24);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    test_workload();
      "orders":      test_orders();
      "full":        test_full();
      "deep_queue":  test_deep_queue();
      "early_term":  test_early_term();
      "cache":       test_cache();
      "invalidate":  test_invalidate();
      "reset_core":  test_reset_core();
      "fills":       test_fills();
      "random":      test_random();
      "window_skip": test_window_skip();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
