// Block dispatcher.
// Commands are buffered until a whole block (one to four searches) is present,
// then the block goes to one engine as its commands followed by its eight pixel
// beats. We keep giving blocks to the current engine until RUN_LENGTH of them
// have gone there, so that horizontally adjacent blocks share reference tiles,
// and then move round robin to the next engine with room. An invalidate waits
// for every engine and the refill path to drain before it pulses the engines.
module me_dispatch (
  input  logic         clk,
  input  logic         rst_logic_n,
  input  logic         rst_port_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,

  output logic [7:0]   asg_cmd_valid,
  input  logic [7:0]   asg_cmd_ready,
  output logic [63:0]  asg_cmd_data,
  output logic [7:0]   asg_pix_valid,
  input  logic [7:0]   asg_pix_ready,
  output logic [255:0] asg_pix_data,
  output logic         cfg_invalidate,

  input  logic [7:0]   stat_idle,
  input  logic [39:0]  stat_free_searches,
  input  logic [39:0]  stat_free_blocks,
  input  logic [3:0]   run_length,
  input  logic         refill_idle,
  input  logic         fill_idle,

  output logic         order_push,
  output logic [2:0]   order_engine,
  input  logic         order_full
);

  localparam logic [1:0] KIND_SEARCH = 2'd0;
  localparam logic [1:0] KIND_INVALIDATE = 2'd1;
  localparam int LAST_BIT = 61;

  // Status of the engines takes two registers to reach us, so we wait this
  // many cycles after a block before choosing an engine again.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COMMAND,
    STATE_PIXEL,
    STATE_INVALIDATE
  } state_t;

  state_t      state_q;
  logic [2:0]  settle_q;

  // Input registers. The data flops load in every cycle, so that nothing but
  // the port stands in front of them.
  logic         command_accept;
  logic         command_in_valid_q;
  logic [63:0]  command_in_q;
  logic         pixel_accept;
  logic         pixel_in_valid_q;
  logic [255:0] pixel_in_q;

  assign command_accept = cmd_valid && cmd_ready;
  assign pixel_accept = pix_valid && pix_ready;

  always_ff @(posedge clk) begin
    command_in_q <= cmd_data;
    pixel_in_q <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      command_in_valid_q <= 1'b0;
      pixel_in_valid_q <= 1'b0;
    end else begin
      command_in_valid_q <= command_accept;
      pixel_in_valid_q <= pixel_accept;
    end
  end

  // A command of another kind inside a block is dropped at the input, so the
  // buffer only ever holds whole blocks between other commands.
  logic       input_in_block_q;
  logic [1:0] input_searches_q;
  logic       input_is_search;
  logic       command_keep;

  assign input_is_search = command_in_q[63:62] == KIND_SEARCH;
  assign command_keep = command_in_valid_q && (input_is_search || !input_in_block_q);

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      input_in_block_q <= 1'b0;
      input_searches_q <= '0;
    end else if (command_in_valid_q && input_is_search) begin
      if (command_in_q[LAST_BIT] || input_searches_q == 2'd3) begin
        input_in_block_q <= 1'b0;
        input_searches_q <= '0;
      end else begin
        input_in_block_q <= 1'b1;
        input_searches_q <= input_searches_q + 2'd1;
      end
    end
  end

  // Command buffer
  logic [63:0] command_q [4];
  logic [1:0]  command_write_q;
  logic [1:0]  command_read_q;
  logic [2:0]  command_count_q;
  logic        command_pop;
  logic [2:0]  command_count_next;

  always_comb begin
    command_count_next = command_count_q;
    if (command_keep && !command_pop) begin
      command_count_next = command_count_q + 3'd1;
    end else if (command_pop && !command_keep) begin
      command_count_next = command_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_keep) begin
      command_q[command_write_q] <= command_in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      command_write_q <= '0;
      command_read_q <= '0;
      command_count_q <= '0;
    end else begin
      if (command_keep) begin
        command_write_q <= command_write_q + 2'd1;
      end
      if (command_pop) begin
        command_read_q <= command_read_q + 2'd1;
      end
      command_count_q <= command_count_next;
    end
  end

  // Ready counts the command in the input register, so a block of four
  // always fits
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cmd_ready <= 1'b0;
    end else if (command_accept) begin
      cmd_ready <= command_count_next < 3'd3;
    end else begin
      cmd_ready <= command_count_next < 3'd4;
    end
  end

  // Pixel buffer
  logic         pixel_pop;
  logic [255:0] pixel_head;
  logic [1:0]   pixel_count;
  logic [1:0]   pixel_count_next;

  me_fifo #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_pixel_fifo (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .push      (pixel_in_valid_q),
    .push_data (pixel_in_q),
    .pop       (pixel_pop),
    .head      (pixel_head),
    .count     (pixel_count)
  );

  always_comb begin
    pixel_count_next = pixel_count;
    if (pixel_in_valid_q && !pixel_pop) begin
      pixel_count_next = pixel_count + 2'd1;
    end else if (pixel_pop && !pixel_in_valid_q) begin
      pixel_count_next = pixel_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      pix_ready <= 1'b0;
    end else if (pixel_accept) begin
      pix_ready <= pixel_count_next == 2'd0;
    end else begin
      pix_ready <= pixel_count_next != 2'd2;
    end
  end

  // Block at the head of the command buffer
  logic [1:0] head_kind [4];
  logic       head_last [4];
  logic       head_present [4];
  logic       block_complete;
  logic [1:0] block_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_kind[i] = command_q[command_read_q + 2'(i)][63:62];
      head_last[i] = command_q[command_read_q + 2'(i)][LAST_BIT];
      head_present[i] = command_count_q > 3'(i);
    end
  end

  // A block ends at its last command or at the fourth, so that a stream
  // without a last flag cannot stall us.
  always_comb begin
    logic open;
    block_complete = 1'b0;
    block_last = 2'd0;
    open = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (open && head_present[i] && head_kind[i] == KIND_SEARCH) begin
        if (head_last[i] || i == 3) begin
          block_complete = 1'b1;
          block_last = 2'(i);
          open = 1'b0;
        end
      end else begin
        open = 1'b0;
      end
    end
  end

  // The block found is registered. The head leaves between two idle cycles
  // only by a drop or an invalidate, and it was then no search, so the
  // registered value may be a cycle late but never names a block that has gone.
  logic       block_ready_q;
  logic [1:0] block_last_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      block_ready_q <= 1'b0;
      block_last_q <= '0;
    end else begin
      block_ready_q <= block_complete;
      block_last_q <= block_last;
    end
  end

  // Engine status, with the search counts already compared against the four
  // possible block sizes
  logic [3:0] covers_q [8];
  logic [7:0] block_free_q;
  logic [7:0] idle_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < 4; k++) begin
        covers_q[e][k] <= stat_free_searches[5*e +: 5] > 5'(k);
      end
      block_free_q[e] <= stat_free_blocks[5*e +: 5] != 5'd0;
    end
    idle_q <= stat_idle;
  end

  // Engine choice, all in one-hot form
  function automatic logic [7:0] below(input logic [7:0] bits);
    below[0] = 1'b0;
    for (int e = 1; e < 8; e++) begin
      below[e] = below[e-1] | bits[e-1];
    end
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    lowest = bits & ~below(bits);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = '0;
    for (int e = 0; e < 8; e++) begin
      if (one_hot[e]) begin
        encode = encode | 3'(e);
      end
    end
  endfunction

  logic [7:0] has_room;
  logic [7:0] current_q;
  logic [7:0] after_q;
  logic [3:0] run_count_q;
  logic       stay;
  logic [7:0] later;
  logic [7:0] chosen;
  logic       choose;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      has_room[e] = covers_q[e][block_last_q] && block_free_q[e];
    end
  end

  assign stay = (run_count_q < run_length) && (has_room & current_q) != 8'd0;
  assign later = has_room & after_q;

  always_comb begin
    if (stay) begin
      chosen = current_q;
    end else if (later != 8'd0) begin
      chosen = lowest(later);
    end else begin
      chosen = lowest(has_room);
    end
  end

  assign choose = (state_q == STATE_IDLE) && (settle_q == 3'd0) && block_ready_q
                  && (has_room != 8'd0) && !order_full;

  // The order entry is written one cycle after the choice, which is long
  // before the engine can have a result.
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      order_push <= 1'b0;
    end else begin
      order_push <= choose;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      order_engine <= encode(chosen);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      current_q <= 8'b0000_0001;
      after_q <= 8'b1111_1110;
      run_count_q <= '0;
    end else if (choose) begin
      current_q <= chosen;
      after_q <= below(chosen);
      if (stay) begin
        run_count_q <= run_count_q + 4'd1;
      end else begin
        run_count_q <= 4'd1;
      end
    end
  end

  // Sequencing of one block
  logic [7:0] target_q;
  logic [2:0] commands_left_q;
  logic [3:0] pixels_left_q;
  logic       command_busy;
  logic       pixel_busy;
  logic       command_load;
  logic       pixel_load;
  logic       drop;
  logic       all_idle;
  logic       invalidate_now;

  assign command_busy = asg_cmd_valid != 8'd0;
  assign pixel_busy = asg_pix_valid != 8'd0;

  assign command_load = (state_q == STATE_COMMAND) && !command_busy && (commands_left_q != 3'd0);
  assign pixel_load = (state_q == STATE_PIXEL) && !pixel_busy && (pixels_left_q != 4'd0)
                      && (pixel_count != 2'd0);
  assign pixel_pop = pixel_load;

  // Reserved kinds are dropped at the head of the buffer
  assign drop = (state_q == STATE_IDLE) && head_present[0] && head_kind[0][1];

  assign all_idle = idle_q == 8'hff;
  assign invalidate_now = (state_q == STATE_INVALIDATE) && (settle_q == 3'd0) && all_idle
                          && refill_idle && fill_idle;

  assign command_pop = command_load || drop || invalidate_now;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      state_q <= STATE_IDLE;
      settle_q <= '0;
      target_q <= '0;
      commands_left_q <= '0;
      pixels_left_q <= '0;
    end else begin
      if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
      case (state_q)
        STATE_IDLE: begin
          if (choose) begin
            state_q <= STATE_COMMAND;
            target_q <= chosen;
            commands_left_q <= 3'(block_last_q) + 3'd1;
          end else if (head_present[0] && head_kind[0] == KIND_INVALIDATE) begin
            state_q <= STATE_INVALIDATE;
          end
        end
        STATE_COMMAND: begin
          if (command_load) begin
            commands_left_q <= commands_left_q - 3'd1;
          end
          if (commands_left_q == 3'd0 && !command_busy) begin
            state_q <= STATE_PIXEL;
            pixels_left_q <= 4'd8;
          end
        end
        STATE_PIXEL: begin
          if (pixel_load) begin
            pixels_left_q <= pixels_left_q - 4'd1;
          end
          if (pixels_left_q == 4'd0 && !pixel_busy) begin
            state_q <= STATE_IDLE;
            settle_q <= SETTLE_CYCLES;
          end
        end
        STATE_INVALIDATE: begin
          if (invalidate_now) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Broadcast registers towards the engines
  always_ff @(posedge clk) begin
    if (command_load) begin
      asg_cmd_data <= command_q[command_read_q];
      if (commands_left_q == 3'd1) begin
        asg_cmd_data[LAST_BIT] <= 1'b1;
      end
    end
    if (pixel_load) begin
      asg_pix_data <= pixel_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      asg_cmd_valid <= '0;
      asg_pix_valid <= '0;
      cfg_invalidate <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (asg_cmd_valid[e]) begin
          asg_cmd_valid[e] <= !asg_cmd_ready[e];
        end else begin
          asg_cmd_valid[e] <= command_load && target_q[e];
        end
        if (asg_pix_valid[e]) begin
          asg_pix_valid[e] <= !asg_pix_ready[e];
        end else begin
          asg_pix_valid[e] <= pixel_load && target_q[e];
        end
      end
      cfg_invalidate <= invalidate_now;
    end
  end

endmodule
