// Result beats of the oldest block
//
// When every search of the oldest block is finished, we send three beats per
// search in command order. A beat's three partitions are read from the search
// state in a cycle in which me_best leaves the read port free and held in a
// stage register, so a slot is done with as soon as its third beat is taken.
// The vectors are added up on the way from the stage to the output register.

module me_result (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // oldest block
  input  logic              block_valid,
  input  logic [1:0]        block_last,
  input  logic [3:0][3:0]   block_searches,
  input  logic [15:0]       search_finished,
  output logic              block_done,
  output logic              sent,
  output logic [3:0]        sent_search,

  // search state read
  input  logic              read_grant,
  output logic [3:0]        read_search,
  input  logic [1:0]        read_ref,
  input  logic [7:0]        read_centre_x,
  input  logic [7:0]        read_centre_y,
  input  logic [8:0][23:0]  read_best,

  // results
  output logic              res_valid,
  input  logic              res_ready,
  output logic [127:0]      res_data
);

  logic [1:0] position;
  logic [1:0] beat;
  logic all_finished;
  logic block_ready;
  logic search_ready;
  logic load;
  logic advance;

  // Searches already sent may have left their slots, so only the rest count.
  always_comb begin
    all_finished = block_valid;
    for (int k = 0; k < 4; k++) begin
      if (2'(k) >= position && 2'(k) <= block_last && !search_finished[block_searches[k]]) begin
        all_finished = 1'b0;
      end
    end
  end

  // The read index and the block test are registered, because the port also
  // feeds me_best. Both are one cycle stale after each search, which
  // search_ready covers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_ready <= 1'b0;
    end else begin
      search_ready <= !sent;
    end
  end

  always_ff @(posedge core_clk) begin
    read_search <= block_searches[position];
    block_ready <= all_finished;
  end

  // Stage register
  logic stage_valid;
  logic [1:0] stage_ref;
  logic [1:0] stage_beat;
  logic stage_last;
  logic [7:0] stage_centre_x;
  logic [7:0] stage_centre_y;
  logic [2:0][23:0] stage_entry;

  assign advance = stage_valid && (!res_valid || res_ready);
  // The stage loads only when empty, so res_ready reaches no further than
  // the output register.
  assign load = block_ready && search_ready && read_grant && !stage_valid;
  assign sent = load && beat == 2'd2;
  assign sent_search = read_search;
  assign block_done = sent && position == block_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      position <= '0;
      beat <= '0;
    end else begin
      if (load) begin
        stage_valid <= 1'b1;
      end else if (advance) begin
        stage_valid <= 1'b0;
      end
      if (load) begin
        if (beat != 2'd2) begin
          beat <= beat + 2'd1;
        end else begin
          beat <= 2'd0;
          position <= block_done ? 2'd0 : position + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      stage_ref <= read_ref;
      stage_beat <= beat;
      stage_last <= position == block_last;
      stage_centre_x <= read_centre_x;
      stage_centre_y <= read_centre_y;
      case (beat)
        2'd0: stage_entry <= read_best[2:0];
        2'd1: stage_entry <= read_best[5:3];
        default: stage_entry <= read_best[8:6];
      endcase
    end
  end

  // Partition fields: cost, then the vector as centre plus offset
  logic [2:0][33:0] field;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [8:0] vector_x;
      logic [8:0] vector_y;

      vector_x = {stage_centre_x[7], stage_centre_x} + {{6{!stage_entry[j][7]}}, stage_entry[j][6:4]};
      vector_y = {stage_centre_y[7], stage_centre_y} + {{6{!stage_entry[j][3]}}, stage_entry[j][2:0]};
      field[j] = {stage_entry[j][23:8], vector_x, vector_y};
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      res_data <= {16'd0, stage_ref, stage_beat, stage_last, 5'd0, field[0], field[1], field[2]};
    end
  end

endmodule
