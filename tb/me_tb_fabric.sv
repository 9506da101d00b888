// Fabric stop: takes tile requests and returns eight fill beats each, in order
module me_tb_fabric (
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [63:0]  request_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;
  import me_ref_pkg::*;

  typedef struct packed {
    logic [1:0]  ref_index;
    logic [9:0]  tx;
    logic [9:0]  ty;
    logic [31:0] due;
    logic        held;
  } request_t;

  me_tb_random random = new(3);
  me_tb_random pause_random = new(4);
  int version [4] = '{0, 0, 0, 0};

  // Settings. Nothing is taken or checked before the bench arms the model,
  // since the design's outputs mean nothing before its first reset.
  bit armed = 0;
  int ready_percent = 100;
  int latency_min = 8;
  int latency_max = 40;
  int gap_percent = 0;
  bit hold_next = 0;
  bit hold_release = 0;
  bit hold_taken = 0;
  logic [21:0] held_tile = '0;

  // Pauses inside a tile. With pause_percent, a tile pauses before one of its
  // beats 1 to 7 for pause_min to pause_max cycles. A stop holds beat
  // stop_beat of stop_tile until the bench sets stop_release. The pause draws
  // come from a generator of their own, so that runs which leave pauses off
  // keep their stimulus.
  int pause_percent = 0;
  int pause_min = 20;
  int pause_max = 60;
  logic [21:0] stop_tile = '0;
  int stop_beat = 0;
  bit stop_reached = 0;
  bit stop_release = 0;
  int pauses = 0;

  // Searches sent since the last core reset; every request must lie in the
  // window of one of them
  search_t windows [$];

  // State and counts
  request_t owed [$];
  logic [21:0] log_tiles [$];
  int beat = 0;
  int requests = 0;
  int fill_beats = 0;
  int offered_cycles = 0;
  longint cycle = 0;
  logic presenting = 0;
  logic request_valid_seen = 0;
  logic [63:0] request_data_seen = '0;
  logic fill_ready_seen = 0;
  bit gap;

  // Pause of the tile being sent
  bit pause_draw;
  int pause_beat_draw;
  int pause_length_draw;
  int pause_beat = 0;
  int pause_length = 0;
  longint pause_end = 0;

  // The fabric stop synchronizes core_rst_n with two flip-flops of its own, so
  // it may still offer a beat in the first cycles of a core reset
  logic [1:0] reset_sync = '0;
  wire read_channel_reset_n = reset_sync[1];

  always @(posedge clock)
    reset_sync <= {reset_sync[0], core_rst_n};

  initial begin
    request_ready = 0;
    fill_valid = 0;
    fill_data = '0;
  end

  function automatic void seed(int unsigned value);
    random = new(value);
    pause_random = new(value + 32'h100);
  endfunction

  function automatic int owed_tiles();
    return owed.size();
  endfunction

  function automatic bit held();
    return owed.size() > 0 && owed[0].held && !hold_release;
  endfunction

  function automatic bit stopped();
    return stop_beat != 0 && beat == stop_beat && owed.size() > 0 && !stop_release
           && {owed[0].ref_index, owed[0].tx, owed[0].ty} == stop_tile;
  endfunction

  function automatic void stop_at(logic [21:0] tile, int beat_number);
    stop_tile = tile;
    stop_beat = beat_number;
    stop_reached = 0;
    stop_release = 0;
  endfunction

  // Requests seen for tile (ref, tx, ty) since the log was cleared
  function automatic int count_requests(int ref_index, int tx, int ty);
    int count = 0;
    foreach (log_tiles[i])
      if (log_tiles[i] == {2'(ref_index), 10'(tx), 10'(ty)})
        count++;
    return count;
  endfunction

  function automatic void clear_log();
    log_tiles.delete();
  endfunction

  function automatic void add_window(search_t search);
    windows.push_back(search);
  endfunction

  function automatic void clear_windows();
    windows.delete();
  endfunction

  function automatic bit requested_by_search(logic [21:0] tile);
    foreach (windows[i])
      if (tile_in_window(windows[i], tile))
        return 1;
    return 0;
  endfunction

  function automatic void accept(logic [63:0] request);
    request_t entry;
    if (request[63:62] != 2'd0 || request[39:0] != 40'd0)
      fail($sformatf("tile request %h has non-zero reserved bits", request));
    entry.ref_index = request[61:60];
    entry.tx = request[59:50];
    entry.ty = request[49:40];
    entry.due = 32'(cycle + longint'(random.range(latency_min, latency_max)));
    entry.held = hold_next;
    if (hold_next) begin
      hold_taken = 1;
      held_tile = {entry.ref_index, entry.tx, entry.ty};
    end
    hold_next = 0;
    if (!requested_by_search({entry.ref_index, entry.tx, entry.ty}))
      fail($sformatf("tile request %h lies outside the window of every search sent", request));
    owed.push_back(entry);
    log_tiles.push_back({entry.ref_index, entry.tx, entry.ty});
    requests++;
  endfunction

  // The fabric stop's read channel is reset with core_rst_n, so owed fills are
  // dropped. Requests are still answered in reset, to show that none is made.
  // The gap is drawn in every cycle, used or not, so that the sequence of draws
  // does not depend on how a simulator treats conditional calls.
  always @(negedge clock) begin
    cycle++;
    gap = random.percent(gap_percent);
    pause_draw = pause_random.percent(pause_percent);
    pause_beat_draw = pause_random.range(1, 7);
    pause_length_draw = pause_random.range(pause_min, pause_max);

    if (request_valid_seen && request_ready) begin
      accept(request_data_seen);
      if (request_valid === 1'b1)
        fail("fab_req_valid is high in the cycle after a transfer");
    end else if (request_valid_seen && core_rst_n && request_valid !== 1'b1)
      fail("fab_req_valid fell before its request was taken");
    else if (request_valid_seen && core_rst_n && request_data !== request_data_seen)
      fail("fab_req_data changed while waiting for fab_req_ready");

    if (!read_channel_reset_n) begin
      owed.delete();
      beat = 0;
      presenting = 0;
      hold_next = 0;
      pause_beat = 0;
    end else begin
      if (presenting && fill_ready_seen) begin
        fill_beats++;
        presenting = 0;
        beat++;
        if (beat == pause_beat) begin
          pause_end = cycle + longint'(pause_length);
          pauses++;
        end
        if (beat == 8) begin
          void'(owed.pop_front());
          beat = 0;
        end
      end
      if (stopped())
        stop_reached = 1;
      if (!presenting && owed.size() > 0 && longint'(owed[0].due) <= cycle && !held() && !gap
          && !stopped() && !(beat != 0 && beat == pause_beat && cycle < pause_end)) begin
        if (owed[0].held) begin
          owed[0].held = 0;
          hold_release = 0;
        end
        if (beat == 0) begin
          pause_beat = pause_draw ? pause_beat_draw : 0;
          pause_length = pause_length_draw;
        end
        if (stop_reached && beat == stop_beat && stop_release) begin
          stop_beat = 0;
          stop_release = 0;
        end
        fill_data = me_ref_model::fill_beat(int'(owed[0].ref_index),
                                            version[owed[0].ref_index],
                                            int'($signed(owed[0].tx)),
                                            int'($signed(owed[0].ty)), beat);
        presenting = 1;
      end
    end
    fill_valid = presenting;
    if (presenting)
      offered_cycles++;

    request_ready = random.percent(ready_percent) && armed;
    request_valid_seen = armed && request_valid === 1'b1;
    request_data_seen = request_data;
    fill_ready_seen = fill_ready === 1'b1;
  end

endmodule
