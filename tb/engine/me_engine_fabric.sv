// Engine-side fabric: takes tile requests and returns their fills in request order
module me_engine_fabric (
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  input  logic [6:0]   req_tag,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [6:0]   fill_tag,
  output logic [2:0]   fill_beat,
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
    logic [6:0]  tag;
    logic [31:0] due;
  } request_t;

  me_tb_random random = new(3);
  int version [4] = '{0, 0, 0, 0};

  // Settings
  bit armed = 0;
  int ready_percent = 100;
  int latency_min = 8;
  int latency_max = 40;
  int gap_percent = 0;
  bit hold = 0;

  // Searches sent since the last core reset; every request must lie in the
  // window of one of them
  search_t windows [$];

  // State and counts
  request_t owed [$];
  logic [21:0] log_tiles [$];
  int beat = 0;
  int requests = 0;
  int fill_beats = 0;
  longint cycle = 0;
  logic presenting = 0;
  logic req_valid_seen = 0;
  logic [63:0] req_data_seen = '0;
  logic [6:0] req_tag_seen = '0;
  logic fill_ready_seen = 0;
  int high_cycles = 0;
  bit gap;
  int latency;

  initial begin
    req_ready = 0;
    fill_valid = 0;
    fill_tag = '0;
    fill_beat = '0;
    fill_data = '0;
  end

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  function automatic int owed_tiles();
    return owed.size();
  endfunction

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

  // Set of a tile: {tx[0], tx[2:1], ty[1:0]}
  function automatic logic [4:0] tile_set(logic [9:0] tx, logic [9:0] ty);
    return {tx[0], tx[2:1], ty[1:0]};
  endfunction

  function automatic void accept(logic [63:0] request, logic [6:0] tag);
    request_t entry;
    if (request[63:62] != 2'd0 || request[39:0] != 40'd0)
      fail($sformatf("tile request %h has non-zero reserved bits", request));
    entry.ref_index = request[61:60];
    entry.tx = request[59:50];
    entry.ty = request[49:40];
    entry.tag = tag;
    entry.due = 32'(cycle + longint'(latency));
    if (tag[6:2] != tile_set(entry.tx, entry.ty))
      fail($sformatf("request %h carries req_tag %h, whose set is not the tile's set %0d",
                     request, tag, tile_set(entry.tx, entry.ty)));
    foreach (owed[i])
      if (owed[i].tag == tag)
        fail($sformatf("request %h names way %h, whose fill is still owed", request, tag));
    if (!requested_by_search({entry.ref_index, entry.tx, entry.ty}))
      fail($sformatf("tile request %h lies outside the window of every search sent", request));
    owed.push_back(entry);
    log_tiles.push_back({entry.ref_index, entry.tx, entry.ty});
    requests++;
  endfunction

  // Owed fills are dropped in reset, as the fabric stop's read channel is reset with the core
  always @(negedge clock) begin
    cycle++;
    gap = random.percent(gap_percent);
    latency = random.range(latency_min, latency_max);

    if (req_valid_seen && req_ready) begin
      accept(req_data_seen, req_tag_seen);
    end else if (req_valid_seen && core_rst_n && req_valid !== 1'b1)
      fail("req_valid fell before its request was taken");
    else if (req_valid_seen && core_rst_n && {req_data, req_tag} !== {req_data_seen, req_tag_seen})
      fail("req_data or req_tag changed while waiting for req_ready");

    if (!core_rst_n) begin
      owed.delete();
      beat = 0;
      presenting = 0;
      high_cycles = 0;
    end else begin
      high_cycles++;
      if (high_cycles > 2 && fill_ready !== 1'b1)
        fail("fill_ready is low outside reset");
      if (presenting && fill_ready_seen) begin
        fill_beats++;
        presenting = 0;
        beat++;
        if (beat == 8) begin
          void'(owed.pop_front());
          beat = 0;
        end
      end
      if (!presenting && owed.size() > 0 && longint'(owed[0].due) <= cycle && !hold && !gap) begin
        fill_data = me_ref_model::fill_beat(int'(owed[0].ref_index), version[owed[0].ref_index],
                                            int'($signed(owed[0].tx)), int'($signed(owed[0].ty)),
                                            beat);
        fill_tag = owed[0].tag;
        fill_beat = 3'(beat);
        presenting = 1;
      end
    end
    fill_valid = presenting;

    req_ready = random.percent(ready_percent) && armed;
    req_valid_seen = armed && req_valid === 1'b1;
    req_data_seen = req_data;
    req_tag_seen = req_tag;
    fill_ready_seen = fill_ready === 1'b1;
  end

endmodule
