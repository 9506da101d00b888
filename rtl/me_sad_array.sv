// The shifter lines up the reference rows of each step with the current
// block, and the absolute differences are summed per column half into the four
// 8x8 quarters, from which the nine partition costs are formed. The shifter
// puts the two tiles of a row side by side and cuts out the candidate's 16
// pixels, in two stages. At four rows a step the reference rows stay in bank
// phase order and we rotate the current rows to match, which is half as wide.

module me_sad_array #(
  parameter int ARRAY_UNITS = 64
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // step whose bank data arrives in this cycle
  input  logic                   step_valid,
  input  logic [3:0]             step_offset,
  input  logic                   step_left_parity,
  input  logic [1:0]             step_rotate,
  input  logic [$clog2(256 / ARRAY_UNITS)-1:0] step_index,
  input  logic [3:0]             step_search,
  input  logic                   step_gen,
  input  logic [3:0]             step_dx,
  input  logic [3:0]             step_dy,
  input  logic                   step_last_row,

  // bank (p, q) at index 4p+q, buffers two cycles after the banks
  input  logic [7:0][127:0]      bank_data,
  input  logic [1:0][255:0]      cur_data,

  output logic                   array_busy,
  output logic                   pipe_busy,

  output logic                   cost_valid,
  output logic [3:0]             cost_search,
  output logic                   cost_gen,
  output logic [3:0]             cost_dx,
  output logic [3:0]             cost_dy,
  output logic                   cost_row_end,
  output logic                   cost_last_row,
  output logic [8:0][15:0]       cost_part
);

  localparam int ROWS = ARRAY_UNITS / 16;
  localparam int STEPS = 16 / ROWS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int TAG_BITS = 14;

  typedef logic [STEP_BITS-1:0] step_t;

  // Stage A: bank outputs
  logic a_valid;
  step_t a_step;
  logic [TAG_BITS-1:0] a_tag;
  logic [1:0] a_fine;
  logic [1:0] a_rotate;
  logic [7:0][127:0] a_bank;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= step_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    a_step <= step_index;
    a_tag <= {step_search, step_gen, step_dx, step_dy, step_last_row};
    a_fine <= step_offset[1:0];
    a_rotate <= step_rotate;
    a_bank <= bank_data;
  end

  // Each select drives a whole row of multiplexers, so we decode the selects
  // a cycle early and keep one registered copy per row. At two rows a step
  // only two phases are read, and the reference rows are picked by phase.
  logic [ROWS-1:0][7:0] low_select;
  logic [ROWS-1:0][7:0] high_select;
  logic [ROWS-1:0][3:0] coarse_select;
  logic [ROWS-1:0][7:0] a_low_select;
  logic [ROWS-1:0][7:0] a_high_select;
  logic [ROWS-1:0][3:0] a_coarse_select;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0] phase;

      phase = (ROWS == 4) ? 2'(row) : step_rotate + 2'(row);
      for (int bank = 0; bank < 8; bank++) begin
        low_select[row][bank] = (bank % 4 == int'(phase)) & (bank / 4 == int'(step_left_parity));
        high_select[row][bank] = (bank % 4 == int'(phase)) & (bank / 4 != int'(step_left_parity));
      end
      for (int shift = 0; shift < 4; shift++) begin
        coarse_select[row][shift] = (step_offset[3:2] == 2'(shift));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    a_low_select <= low_select;
    a_high_select <= high_select;
    a_coarse_select <= coarse_select;
  end

  // Tile order and shift by 8 and 4 pixels
  logic [ROWS-1:0][151:0] coarse;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [127:0] low;
      logic [127:0] high;
      logic [255:0] line;

      low = '0;
      high = '0;
      for (int bank = 0; bank < 8; bank++) begin
        low = low | ({128{a_low_select[row][bank]}} & a_bank[bank]);
        high = high | ({128{a_high_select[row][bank]}} & a_bank[bank]);
      end
      line = {high, low};
      coarse[row] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        coarse[row] = coarse[row] | ({152{a_coarse_select[row][shift]}} & line[32 * shift +: 152]);
      end
    end
  end

  // Order of the current rows. The buffer pair gives rows 4j to 4j+3 of the
  // block, and each reference row is compared with its own one of them.
  logic [ROWS-1:0][3:0] cur_select;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0] index;

      if (ROWS == 4) begin
        index = 2'(row) - a_rotate;
      end else begin
        index = {a_step[0], 1'(row)};
      end
      for (int source = 0; source < 4; source++) begin
        cur_select[row][source] = (index == 2'(source));
      end
    end
  end

  // Stage B
  logic b_valid;
  step_t b_step;
  logic [TAG_BITS-1:0] b_tag;
  logic [ROWS-1:0][3:0] b_fine_select;
  logic [ROWS-1:0][3:0] b_cur_select;
  logic [ROWS-1:0][151:0] b_coarse;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b_step <= a_step;
    b_tag <= a_tag;
    b_coarse <= coarse;
    for (int row = 0; row < ROWS; row++) begin
      for (int shift = 0; shift < 4; shift++) begin
        b_fine_select[row][shift] <= (a_fine == 2'(shift));
      end
    end
    b_cur_select <= cur_select;
  end

  // Shift by 2 and 1 pixels
  logic [ROWS-1:0][127:0] fine;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      fine[row] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        fine[row] = fine[row] | ({128{b_fine_select[row][shift]}} & b_coarse[row][8 * shift +: 128]);
      end
    end
  end

  // Current rows of the step
  logic [3:0][127:0] cur_group;
  logic [ROWS-1:0][127:0] cur_rows;

  assign cur_group = cur_data;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      cur_rows[row] = '0;
      for (int source = 0; source < 4; source++) begin
        cur_rows[row] = cur_rows[row] | ({128{b_cur_select[row][source]}} & cur_group[source]);
      end
    end
  end

  // Stage C: aligned reference and current rows
  logic c_valid;
  step_t c_step;
  logic [TAG_BITS-1:0] c_tag;
  logic [ROWS-1:0][127:0] c_ref;
  logic [ROWS-1:0][127:0] c_cur;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    c_step <= b_step;
    c_tag <= b_tag;
    c_ref <= fine;
    c_cur <= cur_rows;
  end

  assign array_busy = c_valid;

  // Absolute differences, summed in horizontal pairs
  function automatic logic [7:0] absolute(logic [7:0] a, logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;

    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
  endfunction

  logic [ROWS-1:0][7:0][8:0] pair;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 8; column++) begin
        logic [7:0] ref_left;
        logic [7:0] ref_right;
        logic [7:0] cur_left;
        logic [7:0] cur_right;
        logic [7:0] diff_left;
        logic [7:0] diff_right;

        ref_left = c_ref[row][16 * column +: 8];
        ref_right = c_ref[row][16 * column + 8 +: 8];
        cur_left = c_cur[row][16 * column +: 8];
        cur_right = c_cur[row][16 * column + 8 +: 8];
        diff_left = absolute(ref_left, cur_left);
        diff_right = absolute(ref_right, cur_right);
        pair[row][column] = {1'b0, diff_left} + {1'b0, diff_right};
      end
    end
  end

  // Stage D
  logic d_valid;
  step_t d_step;
  logic [TAG_BITS-1:0] d_tag;
  logic [ROWS-1:0][7:0][8:0] d_pair;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d_step <= c_step;
    d_tag <= c_tag;
    d_pair <= pair;
  end

  // Column-half sums into the quarters
  logic lower_rows;
  logic restart;
  logic [13:0] left_sum;
  logic [13:0] right_sum;
  logic [13:0] quarter_top_left;
  logic [13:0] quarter_top_right;
  logic [13:0] quarter_bottom_left;
  logic [13:0] quarter_bottom_right;
  logic [13:0] left_base;
  logic [13:0] right_base;

  assign lower_rows = d_step[STEP_BITS-1];
  assign restart = (d_step[STEP_BITS-2:0] == '0);
  assign left_base = restart ? 14'd0 : (lower_rows ? quarter_bottom_left : quarter_top_left);
  assign right_base = restart ? 14'd0 : (lower_rows ? quarter_bottom_right : quarter_top_right);

  always_comb begin
    left_sum = left_base;
    right_sum = right_base;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 4; column++) begin
        left_sum = left_sum + 14'(d_pair[row][column]);
        right_sum = right_sum + 14'(d_pair[row][column + 4]);
      end
    end
  end

  // Stage E: quarters
  logic e_done;
  logic [TAG_BITS-1:0] e_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      e_done <= 1'b0;
    end else begin
      e_done <= d_valid & (&d_step);
    end
  end

  always_ff @(posedge core_clk) begin
    if (d_valid) begin
      e_tag <= d_tag;
      if (lower_rows) begin
        quarter_bottom_left <= left_sum;
        quarter_bottom_right <= right_sum;
      end else begin
        quarter_top_left <= left_sum;
        quarter_top_right <= right_sum;
      end
    end
  end

  // Partition costs
  logic [14:0] top_half;
  logic [14:0] bottom_half;
  logic [14:0] left_half;
  logic [14:0] right_half;
  logic [8:0][15:0] part;

  assign top_half = {1'b0, quarter_top_left} + {1'b0, quarter_top_right};
  assign bottom_half = {1'b0, quarter_bottom_left} + {1'b0, quarter_bottom_right};
  assign left_half = {1'b0, quarter_top_left} + {1'b0, quarter_bottom_left};
  assign right_half = {1'b0, quarter_top_right} + {1'b0, quarter_bottom_right};

  assign part[0] = {1'b0, top_half} + {1'b0, bottom_half};
  assign part[1] = {1'b0, top_half};
  assign part[2] = {1'b0, bottom_half};
  assign part[3] = {1'b0, left_half};
  assign part[4] = {1'b0, right_half};
  assign part[5] = {2'b0, quarter_top_left};
  assign part[6] = {2'b0, quarter_top_right};
  assign part[7] = {2'b0, quarter_bottom_left};
  assign part[8] = {2'b0, quarter_bottom_right};

  // Stage F: outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= e_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (e_done) begin
      {cost_search, cost_gen, cost_dx, cost_dy, cost_last_row} <= e_tag;
      cost_row_end <= &e_tag[8:5];
      cost_part <= part;
    end
  end

  assign pipe_busy = a_valid | b_valid | c_valid | d_valid | e_done;

endmodule
