// Cluster testbench: shared types, stimulus helpers and error reporting
package seacliff_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import me_ref_pkg::*;

  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus. Draws
  // are never made in a branch, a conditional operand or a short-circuit
  // operand, because a simulator may evaluate those calls regardless.
  class me_tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = me_ref_model::mix(seed ^ 32'h2545f491);
      if (state == 0)
        state = 32'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction

    function block_t pixels();
      block_t result;
      for (int i = 0; i < 256; i++)
        result[i] = 8'(next());
      return result;
    endfunction

    // Copy of the reference at (x, y) with up to `noise` added to each pixel.
    // With noise above 0 pixel 0 always differs, so the match is never exact.
    function block_t matched_pixels(int ref_index, int version, int x, int y, int noise);
      block_t result;
      int value;
      int original;
      int offset;
      for (int i = 0; i < 256; i++) begin
        original = int'(me_ref_model::ref_pixel(ref_index, version, x + i % 16, y + i / 16));
        offset = range(-noise, noise);
        value = original + offset;
        if (i == 0 && noise > 0)
          value = original < 128 ? original + noise + 1 : original - noise - 1;
        if (value < 0)
          value = 0;
        if (value > 255)
          value = 255;
        result[i] = 8'(value);
      end
      return result;
    endfunction
  endclass

  // One search command of a block
  typedef struct packed {
    logic [1:0]  ref_index;
    logic [7:0]  block_x;
    logic [7:0]  block_y;
    logic [7:0]  centre_x;
    logic [7:0]  centre_y;
    logic [15:0] threshold;
  } search_t;

  localparam int KIND_INVALIDATE = 1;

  // A threshold of all ones ends a search after its first row
  localparam int THRESHOLD_ONE_ROW = 32'hFFFF;

  function automatic logic [63:0] search_command(search_t search, bit last);
    return {2'd0, last, search.ref_index, search.block_x, search.block_y,
            search.centre_x, search.centre_y, search.threshold, 11'd0};
  endfunction

  // Reference coordinates of candidate (0, 0)
  function automatic int origin_x(search_t search);
    return 16 * int'(search.block_x) + int'($signed(search.centre_x));
  endfunction

  function automatic int origin_y(search_t search);
    return 16 * int'(search.block_y) + int'($signed(search.centre_y));
  endfunction

  // Search whose candidate (0, 0) lies at reference (x, y), from block (block_x, block_y)
  function automatic search_t search_at(int ref_index, int block_x, int block_y, int x, int y,
                                        int threshold);
    search_t search;
    search.ref_index = 2'(ref_index);
    search.block_x = 8'(block_x);
    search.block_y = 8'(block_y);
    search.centre_x = 8'(x - 16 * block_x);
    search.centre_y = 8'(y - 16 * block_y);
    search.threshold = 16'(threshold);
    return search;
  endfunction

  // Tiles that candidate rows 0 to rows-1 of a search read, as {ref, tx, ty}
  function automatic void needed_tiles(search_t search, int rows, ref logic [21:0] tiles [$]);
    logic [21:0] tile;
    bit known;
    int top;
    int left;
    top = origin_y(search) - 8;
    left = origin_x(search) - 8;
    for (int row = 0; row < rows; row++)
      for (int ty = (top + row) >>> 4; ty <= (top + row + 15) >>> 4; ty++)
        for (int tx = left >>> 4; tx <= (left + 30) >>> 4; tx++) begin
          tile = {search.ref_index, 10'(tx), 10'(ty)};
          known = 0;
          foreach (tiles[i])
            if (tiles[i] == tile)
              known = 1;
          if (!known)
            tiles.push_back(tile);
        end
  endfunction

  // Tiles that any row of a search could look up: three columns and three rows
  function automatic bit tile_in_window(search_t search, logic [21:0] tile);
    int tx;
    int ty;
    int first_tx;
    int first_ty;
    tx = int'($signed(tile[19:10]));
    ty = int'($signed(tile[9:0]));
    first_tx = (origin_x(search) - 8) >>> 4;
    first_ty = (origin_y(search) - 8) >>> 4;
    return tile[21:20] == search.ref_index && tx >= first_tx && tx <= first_tx + 2
           && ty >= first_ty && ty <= first_ty + 2;
  endfunction

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ARRAY_UNITS = 8'h01;
  localparam logic [7:0] REG_WEIGHTS_LO = 8'h02;
  localparam logic [7:0] REG_WEIGHTS_HI = 8'h03;
  localparam logic [7:0] REG_RUN_LENGTH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h10;
  localparam logic [7:0] REG_ARRAY_BUSY = 8'h11;
  localparam logic [7:0] REG_FILL_STALL = 8'h12;
  localparam logic [7:0] REG_FILL_BEATS = 8'h13;
  localparam logic [7:0] REG_SEARCHES = 8'h14;
  localparam logic [7:0] REG_FILL_LATENCY = 8'h15;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h1F;

  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h03;
  localparam logic [7:0] STATUS_LATE = 8'h04;
  localparam logic [7:0] STATUS_ABORTED = 8'hFF;

  // Ring master requests
  localparam int RING_ACCESS = 0;
  localparam int RING_SHORT_PACKET = 1;
  localparam int RING_ACCESS_AFTER_RESET = 2;

  localparam logic [31:0] ID_REVISION_A = 32'h5EAC0001;
  localparam logic [31:0] ID_REVISION_B = 32'h5EAC0002;

endpackage
