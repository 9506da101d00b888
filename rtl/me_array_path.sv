// The engine's array side walks each candidate row through the data banks,
// the current-block buffers and the difference array. A row is taken
// candidate by candidate, and each candidate in 256/ARRAY_UNITS steps of
// ARRAY_UNITS/16 reference rows. We compute the eight bank addresses of a step
// one cycle ahead and let the step flow on with a valid bit, so nothing behind
// the sequencer stalls. A fill that takes the banks, or a pixel write that
// needs the buffers, only delays the next issue by a cycle.

module me_array_path #(
  parameter int ARRAY_UNITS = 64
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // row record
  input  logic              row_valid,
  output logic              row_ready,
  input  logic [3:0]        row_search,
  input  logic              row_gen,
  input  logic [3:0]        row_block,
  input  logic [3:0]        row_dy,
  input  logic              row_last,
  // Set and row phase repeat every 128 columns and 64 rows, so only the low
  // bits of the position are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]       row_x,
  input  logic [13:0]       row_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]       row_ways,
  output logic              row_retire,

  // candidate costs
  output logic              cost_valid,
  output logic [3:0]        cost_search,
  output logic              cost_gen,
  output logic [3:0]        cost_dx,
  output logic [3:0]        cost_dy,
  output logic              cost_row_end,
  output logic              cost_last_row,
  output logic [8:0][15:0]  cost_part,

  // fills
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [6:0]        fill_tag,
  input  logic [2:0]        fill_beat,
  input  logic [255:0]      fill_data,
  output logic              fill_done,
  output logic [6:0]        fill_done_tag,

  // current pixels
  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic [255:0]      pix_data,
  input  logic [3:0]        pix_block,
  input  logic              pix_block_valid,
  output logic              pix_done,

  // status
  output logic              array_busy,
  output logic              array_idle
);

  localparam int ROWS = ARRAY_UNITS / 16;
  localparam int STEPS = 16 / ROWS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int RECORD_BITS = 39;

  typedef logic [STEP_BITS-1:0] step_t;

  // Row records. The next record is taken while the active one is read, so
  // that its first step can issue right behind the last step of the active one.
  logic active_valid;
  logic next_valid;
  logic [RECORD_BITS-1:0] active_record;
  logic [RECORD_BITS-1:0] next_record;
  logic [RECORD_BITS-1:0] row_record;
  logic row_take;
  logic active_free;

  assign row_record = {row_search, row_gen, row_block, row_dy, row_last,
                       row_x[6:0], row_y[5:0], row_ways};

  logic [3:0] active_search;
  logic active_gen;
  logic [3:0] active_block;
  logic [3:0] active_dy;
  logic active_last;
  logic [6:0] active_x;
  logic [5:0] active_y;
  logic [11:0] active_ways;

  assign {active_search, active_gen, active_block, active_dy, active_last,
          active_x, active_y, active_ways} = active_record;

  assign row_ready = ~next_valid;
  assign row_take = row_valid & row_ready;

  // Issue control
  logic read_lost;
  logic write_wait;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic hold;
  logic make_room;
  logic issue;
  logic [STEP_BITS+3:0] position;
  logic row_finish;

  // A step whose read was lost to a fill stays in P1 and is read again. An odd
  // pixel beat needs a cycle with no buffer read, and we leave one out of the
  // issue only when no bubble is already on its way to the buffer stage.
  assign hold = p1_valid & read_lost;
  assign make_room = write_wait & p3_valid & p2_valid & p1_valid & ~read_lost;
  assign issue = active_valid & ~hold & ~make_room;
  assign row_finish = issue & (&position);
  assign active_free = ~active_valid | row_finish;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_valid <= 1'b0;
      next_valid <= 1'b0;
      position <= '0;
    end else begin
      if (active_free) begin
        active_valid <= next_valid | row_take;
        next_valid <= 1'b0;
      end else if (row_take) begin
        next_valid <= 1'b1;
      end
      if (issue) begin
        position <= position + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (row_take) begin
      next_record <= row_record;
    end
    if (active_free) begin
      active_record <= next_valid ? next_record : row_record;
    end
  end

  // Step geometry
  logic [3:0] candidate;
  step_t step;
  logic [4:0] column;
  logic [3:0] offset;
  logic left_parity;
  logic [1:0] rotate;
  logic [1:0][2:0] tile_x;
  logic [1:0][1:0] tile_column;
  logic [3:0][4:0] line;
  logic [3:0][1:0] tile_y;
  logic [3:0] tile_row;
  logic [7:0] read_mask;
  logic [7:0][7:0] read_addr;

  assign {candidate, step} = position;
  assign column = {1'b0, active_x[3:0]} + {1'b0, candidate};
  assign offset = column[3:0];
  assign left_parity = active_x[4] ^ column[4];
  assign rotate = active_y[1:0] + 2'(ROWS * int'(step));

  // The candidate spans record tile columns column[4] and column[4]+1, one of
  // each parity.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      tile_column[parity] = {1'b0, column[4]} + {1'b0, left_parity ^ parity[0]};
      tile_x[parity] = active_x[6:4] + {1'b0, tile_column[parity]};
    end
  end

  // Bank phase q holds row m = (q - rotate) mod 4 of the step.
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      logic [1:0] row;

      row = 2'(phase) - rotate;
      line[phase] = {1'b0, active_y[3:0]} + 5'(ROWS * int'(step)) + {3'b0, row};
      tile_row[phase] = line[phase][4];
      tile_y[phase] = active_y[5:4] + {1'b0, tile_row[phase]};
      for (int parity = 0; parity < 2; parity++) begin
        read_mask[4 * parity + phase] = (int'(row) < ROWS);
      end
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = 0; phase < 4; phase++) begin
        logic [2:0] tile;
        logic [1:0] way;

        tile = {tile_column[parity], 1'b0} + {2'b0, tile_row[phase]};
        way = active_ways[2 * tile +: 2];
        read_addr[4 * parity + phase] = {tile_x[parity][2:1], tile_y[phase], way,
                                         line[phase][3:2]};
      end
    end
  end

  // P1: bank read
  logic [7:0] p1_mask;
  logic [7:0][7:0] p1_addr;
  logic [3:0] p1_offset;
  logic p1_left_parity;
  logic [1:0] p1_rotate;
  logic [3:0] p1_block;
  logic [3:0] p1_candidate;
  step_t p1_step;
  logic [9:0] p1_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
    end else if (!hold) begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hold) begin
      p1_mask <= read_mask;
      p1_addr <= read_addr;
      p1_offset <= offset;
      p1_left_parity <= left_parity;
      p1_rotate <= rotate;
      p1_block <= active_block;
      p1_candidate <= candidate;
      p1_step <= step;
      p1_tag <= {active_search, active_gen, active_dy, active_last};
    end
  end

  // Fill register and bank ports
  logic [7:0] read_request;
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0][7:0] bank_addr;
  logic [255:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  assign read_request = p1_mask & {8{p1_valid}};

  me_bank_arb u_bank_arb (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_tag      (fill_tag),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_done_tag (fill_done_tag),
    .read_request  (read_request),
    .read_addr     (p1_addr),
    .read_lost     (read_lost),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  // Data banks, bank (p, q) at index 4p+q. Even row phases take tile row 2b
  // of fill beat b, odd phases tile row 2b+1.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    me_sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[128 * (bank % 2) +: 128]),
      .rdata (bank_rdata[bank])
    );
  end

  // Row retire after the last read of the row
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_retire <= 1'b0;
    end else begin
      row_retire <= p1_valid & ~read_lost & (&p1_candidate) & (&p1_step);
    end
  end

  // P2: bank data on the macro outputs
  logic [3:0] p2_offset;
  logic p2_left_parity;
  logic [1:0] p2_rotate;
  logic [3:0] p2_block;
  logic [3:0] p2_candidate;
  step_t p2_step;
  logic [9:0] p2_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & ~read_lost;
    end
  end

  always_ff @(posedge core_clk) begin
    p2_offset <= p1_offset;
    p2_left_parity <= p1_left_parity;
    p2_rotate <= p1_rotate;
    p2_block <= p1_block;
    p2_candidate <= p1_candidate;
    p2_step <= p1_step;
    p2_tag <= p1_tag;
  end

  // P3: current-block buffer read
  logic [3:0] p3_block;
  step_t p3_step;
  logic [1:0][255:0] cur_rdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    p3_block <= p2_block;
    p3_step <= p2_step;
  end

  me_cur_buf #(
    .ARRAY_UNITS (ARRAY_UNITS)
  ) u_cur_buf (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_block       (pix_block),
    .pix_block_valid (pix_block_valid),
    .pix_done        (pix_done),
    .write_wait      (write_wait),
    .read_valid      (p3_valid),
    .read_block      (p3_block),
    .read_step       (p3_step),
    .read_data       (cur_rdata)
  );

  // Shifter, differences and sums
  logic pipe_busy;

  me_sad_array #(
    .ARRAY_UNITS (ARRAY_UNITS)
  ) u_sad_array (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .step_valid       (p2_valid),
    .step_offset      (p2_offset),
    .step_left_parity (p2_left_parity),
    .step_rotate      (p2_rotate),
    .step_index       (p2_step),
    .step_search      (p2_tag[9:6]),
    .step_gen         (p2_tag[5]),
    .step_dx          (p2_candidate),
    .step_dy          (p2_tag[4:1]),
    .step_last_row    (p2_tag[0]),
    .bank_data        (bank_rdata),
    .cur_data         (cur_rdata),
    .array_busy       (array_busy),
    .pipe_busy        (pipe_busy),
    .cost_valid       (cost_valid),
    .cost_search      (cost_search),
    .cost_gen         (cost_gen),
    .cost_dx          (cost_dx),
    .cost_dy          (cost_dy),
    .cost_row_end     (cost_row_end),
    .cost_last_row    (cost_last_row),
    .cost_part        (cost_part)
  );

  assign array_idle = ~active_valid & ~p1_valid & ~p2_valid & ~pipe_busy;

endmodule
