// Reference tile cache: tags, valid, pending, pins and pseudo-LRU
//
// Tags sit in two tag memories, ways 0 and 1 of a set in one word of the
// first and ways 2 and 3 in the second. Everything that decides a hit or a
// victim sits in flops, so no memory content reaches control before it has
// been written. A lookup reads one set from both memories, and three cycles
// later reports whether the tag is held, whether that way is still pending,
// and which way would be replaced. The memories have no write mask, so an
// allocation writes back the partner way's tag that the lookup returned.

module me_tile_cache (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // lookup
  input  logic        look_valid,
  input  logic [2:0]  look_index,
  input  logic [4:0]  look_set,
  input  logic [16:0] look_tag,
  output logic        found_valid,
  output logic [2:0]  found_index,
  output logic [4:0]  found_set,
  output logic        found,
  output logic        found_pending,
  output logic [1:0]  found_way,
  output logic        victim_ok,
  output logic [16:0] partner,

  // allocation
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_set,
  input  logic [1:0]  alloc_way,
  input  logic [16:0] alloc_tag,
  input  logic [16:0] alloc_partner,

  // pins of one row
  input  logic        pin_valid,
  input  logic [6:0]  pin_x,
  input  logic [5:0]  pin_y,
  input  logic [11:0] pin_ways,
  input  logic        unpin_valid,
  input  logic [6:0]  unpin_x,
  input  logic [5:0]  unpin_y,
  input  logic [11:0] unpin_ways,

  // fills
  input  logic        fill_done,
  input  logic [6:0]  fill_done_tag,
  input  logic        invalidate,
  output logic        any_pending
);

  // Tile k of a row that falls into a set, and whether the row needs it. The
  // third tile column is needed when the row starts at pixel 2 or later of its
  // tile, the second tile row when it does not start on a tile boundary.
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

  // Way fields padded to eight tiles, so that the index of an unneeded tile
  // stays in range
  logic [15:0] pin_ways_wide;
  logic [15:0] unpin_ways_wide;

  assign pin_ways_wide = {4'd0, pin_ways};
  assign unpin_ways_wide = {4'd0, unpin_ways};

  logic [127:0] valid;
  logic [127:0] pending;
  logic [127:0][2:0] pin_count;
  logic [31:0][2:0] lru;

  // Tag memories
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [4:0] sram_addr;
  logic [45:0] sram_wdata;

  // The top 12 bits of a tag word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][45:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_addr = alloc_valid ? alloc_set : look_set;
  assign sram_wdata = alloc_way[0] ? {12'd0, alloc_tag, alloc_partner} : {12'd0, alloc_partner, alloc_tag};

  for (genvar bank = 0; bank < 2; bank++) begin : g_tags
    assign sram_we[bank] = alloc_valid && alloc_way[1] == bank[0];
    assign sram_ce[bank] = look_valid || sram_we[bank];

    me_sram_32x46 u_sram (
      .clk   (core_clk),
      .ce    (sram_ce[bank]),
      .we    (sram_we[bank]),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[bank])
    );
  end

  // Lookup pipeline: memory read, read data register, compare. The way state
  // of the set is read beside the memory, and a fill that ends in either
  // cycle is applied on the way.
  logic e1_valid;
  logic [2:0] e1_index;
  logic [4:0] e1_set;
  logic [16:0] e1_tag;
  logic [3:0] e1_fill;
  logic e2_valid;
  logic [2:0] e2_index;
  logic [4:0] e2_set;
  logic [16:0] e2_tag;
  logic [3:0][16:0] e2_way_tag;
  logic [3:0] e2_fill;
  logic [3:0] e2_valid_ways;
  logic [3:0] e2_pending_ways;
  logic [3:0] e2_pinned_ways;
  logic [2:0] e2_lru;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      e1_fill[way] = fill_done && fill_done_tag == {e1_set, 2'(way)};
      e2_fill[way] = fill_done && fill_done_tag == {e2_set, 2'(way)};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= look_valid;
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    e1_index <= look_index;
    e1_set <= look_set;
    e1_tag <= look_tag;
    e2_index <= e1_index;
    e2_set <= e1_set;
    e2_tag <= e1_tag;
    e2_way_tag <= {sram_rdata[1][33:0], sram_rdata[0][33:0]};
    for (int way = 0; way < 4; way++) begin
      e2_valid_ways[way] <= valid[{e1_set, 2'(way)}] || e1_fill[way];
      e2_pending_ways[way] <= pending[{e1_set, 2'(way)}] && !e1_fill[way];
      e2_pinned_ways[way] <= pin_count[{e1_set, 2'(way)}] != 3'd0;
    end
    e2_lru <= lru[e1_set];
  end

  // Compare and victim
  logic [3:0] set_valid;
  logic [3:0] set_pending;
  logic [3:0] match;
  logic [3:0] eligible;
  logic [3:0] empty;
  logic [1:0] victim;
  logic [1:0] match_way;
  logic go_right;

  assign set_valid = e2_valid_ways | e2_fill;
  assign set_pending = e2_pending_ways & ~e2_fill;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = (set_valid[way] || set_pending[way]) && e2_way_tag[way] == e2_tag;
    end
  end

  assign eligible = ~e2_pinned_ways & ~set_pending;
  assign empty = eligible & ~set_valid;
  assign match_way = {match[3] | match[2], match[3] | match[1]};

  // Victim: an empty way first, else the pseudo-LRU choice among the ways
  // that are neither pinned nor pending
  assign go_right = (e2_lru[0] && (eligible[2] || eligible[3])) || !(eligible[0] || eligible[1]);

  always_comb begin
    if (empty[0]) begin
      victim = 2'd0;
    end else if (empty[1]) begin
      victim = 2'd1;
    end else if (empty[2]) begin
      victim = 2'd2;
    end else if (empty[3]) begin
      victim = 2'd3;
    end else if (go_right) begin
      victim = {1'b1, (e2_lru[2] && eligible[3]) || !eligible[2]};
    end else begin
      victim = {1'b0, (e2_lru[1] && eligible[1]) || !eligible[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= e2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    found_index <= e2_index;
    found_set <= e2_set;
    found <= |match;
    found_pending <= |(match & set_pending);
    found_way <= (|match) ? match_way : victim;
    victim_ok <= |eligible;
    partner <= e2_way_tag[victim ^ 2'd1];
  end

  // Pin changes are decoded into the sets they touch and registered. A late
  // unpin only hides a victim for a cycle, and a late pin lands before the
  // next lookup reads a set.
  logic [31:0] pin_touch;
  logic [31:0][1:0] pin_way;
  logic [31:0] unpin_touch;
  logic [31:0][1:0] unpin_way;

  always_ff @(posedge core_clk) begin
    for (int set = 0; set < 32; set++) begin
      logic [3:0] tile;

      tile = row_tile(5'(set), pin_x, pin_y);
      pin_touch[set] <= core_rst_n && pin_valid && tile[3];
      pin_way[set] <= pin_ways_wide[2 * tile[2:0] +: 2];
      tile = row_tile(5'(set), unpin_x, unpin_y);
      unpin_touch[set] <= core_rst_n && unpin_valid && tile[3];
      unpin_way[set] <= unpin_ways_wide[2 * tile[2:0] +: 2];
    end
  end

  // Allocations reach valid and pending a cycle after the tag write. The way
  // is pinned by then, and its fill is not yet requested.
  logic alloc_held;
  logic [6:0] alloc_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_held <= 1'b0;
    end else begin
      alloc_held <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_index <= {alloc_set, alloc_way};
  end

  // Valid, pending and pin counts
  logic [127:0] alloc_hit;
  logic [127:0] fill_hit;
  logic [127:0] pin_up;
  logic [127:0] pin_down;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      alloc_hit[index] = alloc_held && alloc_index == 7'(index);
      fill_hit[index] = fill_done && fill_done_tag == 7'(index);
      pin_up[index] = pin_touch[index / 4] && pin_way[index / 4] == 2'(index % 4);
      pin_down[index] = unpin_touch[index / 4] && unpin_way[index / 4] == 2'(index % 4);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      pending <= '0;
      pin_count <= '0;
    end else begin
      valid <= (valid & ~alloc_hit & ~{128{invalidate}}) | fill_hit;
      pending <= (pending | alloc_hit) & ~fill_hit;
      for (int index = 0; index < 128; index++) begin
        if (pin_up[index] && !pin_down[index]) begin
          pin_count[index] <= pin_count[index] + 3'd1;
        end else if (pin_down[index] && !pin_up[index]) begin
          pin_count[index] <= pin_count[index] - 3'd1;
        end
      end
    end
  end

  // Pseudo-LRU: each tree bit points to the half that was used least recently
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lru <= '0;
    end else begin
      for (int set = 0; set < 32; set++) begin
        if (pin_touch[set]) begin
          lru[set][0] <= !pin_way[set][1];
          if (pin_way[set][1]) begin
            lru[set][2] <= !pin_way[set][0];
          end else begin
            lru[set][1] <= !pin_way[set][0];
          end
        end
      end
    end
  end

  assign any_pending = |pending;

  // Checks wait for a reset, since a start state that reset has not set is not judged
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(look_valid && alloc_valid));
      if (fill_done) begin
        assert (pending[fill_done_tag]);
      end
      if (alloc_held) begin
        assert (!pending[alloc_index]);
      end
      for (int index = 0; index < 128; index++) begin
        if (pin_down[index] && !pin_up[index]) begin
          assert (pin_count[index] != 3'd0);
        end
        if (pin_up[index] && !pin_down[index]) begin
          assert (pin_count[index] != 3'd7);
        end
      end
    end
  end

endmodule
