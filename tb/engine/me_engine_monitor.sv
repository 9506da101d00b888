// Engine port rules: handshakes, block pairing, slot counts and status
module me_engine_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         asg_cmd_valid,
  input logic         asg_cmd_ready,
  input logic [63:0]  asg_cmd_data,
  input logic         asg_pix_valid,
  input logic         asg_pix_ready,
  input logic         req_valid,
  input logic         req_ready,
  input logic [63:0]  req_data,
  input logic [6:0]   req_tag,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic         res_valid,
  input logic         res_ready,
  input logic [127:0] res_data,
  input logic         cfg_invalidate,
  input logic         stat_idle,
  input logic         stat_array_wait,
  input logic         stat_array_busy,
  input logic [4:0]   stat_free_searches,
  input logic [4:0]   stat_free_blocks
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;

  // Counts since the last core reset, each taken at the rising edge after the
  // falling edge that sees the transfer
  longint edges = 0;
  longint edges_in_reset = 0;
  longint commands = 0;
  longint blocks_started = 0;
  longint blocks_ended = 0;
  longint pixel_beats = 0;
  longint result_beats = 0;
  longint searches_begun = 0;
  longint searches_out = 0;
  longint blocks_begun = 0;
  longint blocks_out = 0;
  longint requests = 0;
  longint fill_beats = 0;
  longint busy_cycles = 0;
  int block_commands = 0;
  int quiet_cycles = 0;
  int quiet_busy_cycles = 0;
  bit armed = 0;

  // Counts as they stood two edges back, since the status outputs are registered
  longint commands_past [2] = '{0, 0};
  longint blocks_past [2] = '{0, 0};
  longint requests_past [2] = '{0, 0};

  // Values at the last rising edge and at mid-cycle
  realtime rise = -1.0;
  logic [18:0] outputs_at_rise;
  logic [18:0] outputs_at_middle;
  logic res_waiting = 0;
  logic [127:0] res_data_seen = '0;

  wire [18:0] outputs = {asg_cmd_ready, asg_pix_ready, req_valid, fill_ready, res_valid,
                         stat_idle, stat_array_wait, stat_array_busy, stat_free_searches,
                         stat_free_blocks};

  function automatic string describe();
    return $sformatf("cmd_ready %b pix_ready %b req_valid %b fill_ready %b res_valid %b idle %b",
                     asg_cmd_ready, asg_pix_ready, req_valid, fill_ready, res_valid, stat_idle);
  endfunction

  always @(posedge core_clk) begin
    rise = $realtime;
    outputs_at_rise = outputs;
    if (armed && core_rst_n && edges > 1 && outputs_at_rise !== outputs_at_middle)
      fail($sformatf("engine outputs %b at the rising edge differ from %b at mid-cycle",
                     outputs_at_rise, outputs_at_middle));
  end

  always @(asg_cmd_ready or asg_pix_ready or req_valid or req_data or req_tag or fill_ready
           or res_valid or res_data or stat_idle or stat_array_wait or stat_array_busy
           or stat_free_searches or stat_free_blocks)
    if (armed && $realtime != rise)
      fail($sformatf("engine output changed %0.3f ns after the last rising edge",
                     $realtime - rise));

  // Shortly after the falling edge, once the agents have driven their inputs,
  // every value holds until the next rising edge
  always @(negedge core_clk) begin
    #0.05;
    outputs_at_middle = outputs;

    if (core_rst_n !== 1'b1) begin
      edges_in_reset++;
      if (edges_in_reset >= 2) begin
        armed = 1;
        if ({asg_cmd_ready, asg_pix_ready, req_valid, res_valid} !== 4'b0)
          fail($sformatf("%s in reset", describe()));
      end
      edges = 0;
      commands = 0;
      blocks_started = 0;
      blocks_ended = 0;
      pixel_beats = 0;
      result_beats = 0;
      searches_begun = 0;
      searches_out = 0;
      blocks_begun = 0;
      blocks_out = 0;
      requests = 0;
      fill_beats = 0;
      block_commands = 0;
      quiet_cycles = 0;
      quiet_busy_cycles = 0;
      commands_past = '{0, 0};
      blocks_past = '{0, 0};
      requests_past = '{0, 0};
      res_waiting = 0;
    end else if (armed) begin
      edges_in_reset = 0;
      edges++;
      commands_past[1] = commands_past[0];
      commands_past[0] = commands;
      blocks_past[1] = blocks_past[0];
      blocks_past[0] = blocks_started;
      requests_past[1] = requests_past[0];
      requests_past[0] = requests;

      if ($isunknown(outputs))
        fail($sformatf("%s, free %b/%b: an output is unknown after reset", describe(),
                       stat_free_searches, stat_free_blocks));
      if (req_valid === 1'b1 && $isunknown({req_data, req_tag}))
        fail("req_data unknown while req_valid is high");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid is high");

      // A result beat waits unchanged until it is taken
      if (res_waiting) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (res_data !== res_data_seen)
          fail("res_data changed while waiting for res_ready");
      end
      res_waiting = res_valid === 1'b1 && res_ready !== 1'b1;
      res_data_seen = res_data;

      // Transfers at the coming rising edge
      if (asg_cmd_valid && asg_cmd_ready) begin
        if (block_commands == 0)
          blocks_started++;
        commands++;
        block_commands++;
        if (asg_cmd_data[61] || block_commands == 4) begin
          blocks_ended++;
          block_commands = 0;
        end
      end
      if (asg_pix_valid && asg_pix_ready) begin
        pixel_beats++;
        if (pixel_beats > 8 * blocks_started)
          fail($sformatf("pixel beat %0d taken before the first command of its block",
                         pixel_beats - 1));
      end
      if (res_valid && res_ready) begin
        result_beats++;
        if (res_data[109:108] == 2'd0) begin
          searches_begun++;
          if (res_data[107])
            blocks_begun++;
        end
        if (res_data[109:108] == 2'd2) begin
          searches_out++;
          if (res_data[107])
            blocks_out++;
        end
        if (searches_begun > commands)
          fail("a result beat left for a search whose command was not taken");
        if (res_data[107] && res_data[109:108] == 2'd2 && blocks_out > blocks_ended)
          fail("a block's results ended before its last command was taken");
      end
      if (req_valid && req_ready)
        requests++;
      if (fill_valid && fill_ready)
        fill_beats++;
      if (stat_array_busy)
        busy_cycles++;
      if (stat_array_wait && stat_array_busy)
        fail("stat_array_wait high while the array computes");
      if (cfg_invalidate && !stat_idle)
        fail("bench: cfg_invalidate pulsed while the engine is not idle");

      // Slot counts: a search holds its slot from its command until its first
      // result beat has left, a block from its first command until the first
      // beat of its last search has left
      if (stat_free_searches > 5'd16 || stat_free_blocks > 5'd16)
        fail($sformatf("free counts %0d searches, %0d blocks, above 16", stat_free_searches,
                       stat_free_blocks));
      if (edges > 2) begin
        if (longint'(stat_free_searches) + commands_past[1] - searches_begun > 16)
          fail($sformatf("%0d free searches with %0d held", stat_free_searches,
                         commands_past[1] - searches_begun));
        if (longint'(stat_free_blocks) + blocks_past[1] - blocks_begun > 16)
          fail($sformatf("%0d free blocks with %0d held", stat_free_blocks,
                         blocks_past[1] - blocks_begun));
        if (stat_idle && (commands_past[1] > searches_begun || 8 * requests_past[1] > fill_beats
                          || req_valid))
          fail("stat_idle high while a search is held or a fill is owed");
      end

      // Everything out, nothing owed and no transfer for a while: the engine
      // is idle with every slot free
      if (commands == searches_out && blocks_started == blocks_ended
          && pixel_beats == 8 * blocks_ended && 8 * requests == fill_beats && !req_valid
          && !res_valid && !(asg_cmd_valid && asg_cmd_ready) && !(asg_pix_valid && asg_pix_ready))
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (quiet_cycles > 0 && !stat_idle)
        quiet_busy_cycles++;
      else
        quiet_busy_cycles = 0;
      if (quiet_cycles > 8 && stat_idle && (stat_free_searches != 5'd16 || stat_free_blocks != 5'd16))
        fail($sformatf("idle with %0d free searches and %0d free blocks", stat_free_searches,
                       stat_free_blocks));
      if (quiet_busy_cycles == 1200)
        fail($sformatf("stat_idle still low 1200 cycles after the last result and fill (%0d free searches, %0d free blocks, array wait %b)",
                       stat_free_searches, stat_free_blocks, stat_array_wait));
    end
  end

endmodule
