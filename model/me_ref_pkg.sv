// Reference model of the motion search and of the reference pictures
package me_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Current block, pixel (row r, column c) at index 16*r + c
  typedef logic [255:0][7:0] block_t;

  // Nine partition bests, in the order of the result beats
  typedef struct packed {
    logic [8:0][15:0] cost;
    logic [8:0][8:0]  mv_x;
    logic [8:0][8:0]  mv_y;
    logic [15:0][15:0] row_best;
    logic [4:0]       rows;
  } search_result_t;

  localparam int WINDOW = 31;

  // Zones of a reference picture
  localparam int ZONE_NOISE = 0;
  localparam int ZONE_FLAT = 1;
  localparam int ZONE_CELLS = 2;

  // Pixel beat b of a current block
  function automatic logic [255:0] pixel_beat(block_t pixels, int b);
    return pixels[32*b +: 32];
  endfunction

  // Static methods, so that simulators compile each once rather than at every call
  class me_ref_model;

    static function int unsigned mix(int unsigned value);
      int unsigned h;
      h = value;
      h = h ^ (h >> 16);
      h = h * 32'h7feb352d;
      h = h ^ (h >> 15);
      h = h * 32'h846ca68b;
      h = h ^ (h >> 16);
      return h;
    endfunction

    static function int unsigned picture_seed(int ref_index, int version);
      return mix(32'(ref_index) * 32'h9e3779b1 + 32'(version) * 32'h632be5ab + 32'h1234567);
    endfunction

    static function int unsigned zone_seed(int ref_index, int version, int x, int y);
      return mix(picture_seed(ref_index, version) ^ (32'(x >>> 6) * 32'h85ebca77)
                 ^ (32'(y >>> 6) * 32'hc2b2ae3d));
    endfunction

    // Kind of the 64x64 zone that holds (x, y)
    static function int zone_kind(int ref_index, int version, int x, int y);
      int unsigned zone;
      zone = zone_seed(ref_index, version, x, y);
      return zone[2:0] == 3'd0 ? ZONE_FLAT : zone[2:0] == 3'd1 ? ZONE_CELLS : ZONE_NOISE;
    endfunction

    // Reference pixel at (x, y) of a picture version of a reference. The picture
    // is split into 64x64 zones: one in eight is flat and one in eight is made
    // of 4x4 cells, so that searches there produce cost ties.
    static function logic [7:0] ref_pixel(int ref_index, int version, int x, int y);
      int unsigned picture;
      int unsigned zone;
      int unsigned h;

      picture = picture_seed(ref_index, version);
      zone = zone_seed(ref_index, version, x, y);

      case (zone[2:0])
        3'd0: h = mix(zone ^ 32'h51ed270b);
        3'd1: h = mix(picture ^ (32'(x >>> 2) * 32'h27d4eb2f) ^ (32'(y >>> 2) * 32'h165667b1));
        default: h = mix(picture ^ (32'(x) * 32'h27d4eb2f) ^ (32'(y) * 32'h165667b1));
      endcase
      return h[7:0];
    endfunction

    // Fill beat b (tile rows 2b and 2b+1) of tile (tx, ty)
    static function logic [255:0] fill_beat(int ref_index, int version, int tx, int ty,
                                            int b);
      logic [255:0] beat;
      for (int i = 0; i < 32; i++)
        beat[8*i +: 8] = ref_pixel(ref_index, version, 16*tx + i % 16, 16*ty + 2*b + i / 16);
      return beat;
    endfunction

    // Full search of one block and reference. origin_x and origin_y are the
    // reference coordinates of candidate (0, 0); centre_x and centre_y are the
    // command's offsets, which the vectors are reported against. row_best keeps
    // the 16x16 best after each candidate row of a search without termination.
    // Loops run over whole blocks rather than rows and columns, so that the
    // simulator does not unroll them.
    static function search_result_t search(block_t pixels, int ref_index, int version,
                                           int origin_x, int origin_y,
                                           int centre_x, int centre_y, int threshold);
      search_result_t result;
      logic [7:0] window [WINDOW * WINDOW];
      int best [9];
      int cost [9];
      int quarter [4];
      int difference;
      int running;
      int dx;
      int dy;
      int r;
      int c;
      bit finished;

      for (int i = 0; i < WINDOW * WINDOW; i++)
        window[i] = ref_pixel(ref_index, version, origin_x - 8 + i % WINDOW,
                              origin_y - 8 + i / WINDOW);

      result = '0;
      for (int p = 0; p < 9; p++)
        best[p] = 32'h7fffffff;
      running = 32'h7fffffff;
      finished = 0;

      for (int candidate = 0; candidate < 256; candidate++) begin
        dy = candidate / 16 - 8;
        dx = candidate % 16 - 8;
        for (int q = 0; q < 4; q++)
          quarter[q] = 0;
        for (int i = 0; i < 256; i++) begin
          r = i / 16;
          c = i % 16;
          difference = int'(pixels[i]) - int'(window[(dy + 8 + r) * WINDOW + dx + 8 + c]);
          if (difference < 0)
            difference = -difference;
          quarter[2*(r/8) + c/8] += difference;
        end

        // Partitions: 16x16, 16x8 top and bottom, 8x16 left and right, four 8x8
        cost[0] = quarter[0] + quarter[1] + quarter[2] + quarter[3];
        cost[1] = quarter[0] + quarter[1];
        cost[2] = quarter[2] + quarter[3];
        cost[3] = quarter[0] + quarter[2];
        cost[4] = quarter[1] + quarter[3];
        for (int q = 0; q < 4; q++)
          cost[5 + q] = quarter[q];

        if (!finished)
          for (int p = 0; p < 9; p++)
            if (cost[p] < best[p]) begin
              best[p] = cost[p];
              result.cost[p] = 16'(cost[p]);
              result.mv_x[p] = 9'(centre_x + dx);
              result.mv_y[p] = 9'(centre_y + dy);
            end
        if (cost[0] < running)
          running = cost[0];

        // End of a candidate row
        if (dx == 7) begin
          result.row_best[dy + 8] = 16'(running);
          if (!finished) begin
            result.rows = 5'(dy + 9);
            if (best[0] <= threshold)
              finished = 1;
          end
        end
      end
      return result;
    endfunction

    // Result beat k of a search
    static function logic [127:0] result_beat(int block_number, int ref_index, int k, bit last,
                                              search_result_t result);
      logic [127:0] beat;
      int p;
      beat = '0;
      beat[127:112] = 16'(block_number);
      beat[111:110] = 2'(ref_index);
      beat[109:108] = 2'(k);
      beat[107] = last;
      for (int j = 0; j < 3; j++) begin
        p = 3*k + j;
        beat[68 - 34*j +: 34] = {result.cost[p], result.mv_x[p], result.mv_y[p]};
      end
      return beat;
    endfunction

  endclass

endpackage
