// Seacliff-ME cluster top: eight search engines and the spine that feeds them.
// With SEACLIFF_ME_64 defined it is the 64-unit derivative's top, whose
// engines are the 64-unit engine cell.

`ifdef SEACLIFF_ME_64
`define SEACLIFF_ME_ENGINE me_engine_64
module seacliff_me_64 (
`else
`define SEACLIFF_ME_ENGINE me_engine
module seacliff_me (
`endif
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [63:0]  fab_req_data,
  input  logic         fab_fill_valid,
  output logic         fab_fill_ready,
  input  logic [255:0] fab_fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic [3:0]   ring_node_id,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains 16 to 18 belong to the top and are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  // Resets
  logic       core_rst_port_n;
  logic       core_rst_logic_n;
  logic       core_rst_stage_n;
  logic       ring_rst_port_n;
  logic       ring_rst_logic_n;
  logic [7:0] engine_rst_n_q;

  me_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_port_n  (core_rst_port_n),
    .rst_logic_n (core_rst_logic_n),
    .rst_stage_n (core_rst_stage_n)
  );

  me_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_port_n  (ring_rst_port_n),
    .rst_logic_n (ring_rst_logic_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_stage_n ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Every engine gets its own copy of the core reset, one register after the
  // staging flop, so that it releases together with the spine logic.
  always_ff @(posedge core_clk) begin
    engine_rst_n_q <= {8{core_rst_stage_n}};
  end

  // Engine side of the spine
  logic [7:0]    asg_cmd_valid;
  logic [7:0]    asg_cmd_ready;
  logic [63:0]   asg_cmd_data;
  logic [7:0]    asg_pix_valid;
  logic [7:0]    asg_pix_ready;
  logic [255:0]  asg_pix_data;
  logic [7:0]    req_valid;
  logic [7:0]    req_ready;
  logic [511:0]  req_data;
  logic [55:0]   req_tag;
  logic [7:0]    fill_valid;
  logic [7:0]    fill_ready;
  logic [6:0]    fill_tag;
  logic [2:0]    fill_beat;
  logic [255:0]  fill_data;
  logic [7:0]    engine_res_valid;
  logic [7:0]    engine_res_ready;
  logic [1023:0] engine_res_data;
  logic          cfg_invalidate;
  logic [7:0]    stat_idle;
  logic [7:0]    stat_array_wait;
  logic [7:0]    stat_array_busy;
  logic [39:0]   stat_free_searches;
  logic [39:0]   stat_free_blocks;

  // Spine units
  logic         refill_idle;
  logic         fill_idle;
  logic         order_push;
  logic [2:0]   order_engine;
  logic         order_full;
  logic         owed_valid;
  logic [2:0]   owed_engine;
  logic [6:0]   owed_tag;
  logic         owed_done;
  logic [63:0]  weights;
  logic [3:0]   run_length;
  logic         counter_clear;
  logic [31:0]  fill_beats;
  logic [31:0]  fill_stall;
  logic [15:0]  fill_latency;
  logic [31:0]  searches;

  me_dispatch u_dispatch (
    .clk                (core_clk),
    .rst_logic_n        (core_rst_logic_n),
    .rst_port_n         (core_rst_port_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .asg_cmd_valid      (asg_cmd_valid),
    .asg_cmd_ready      (asg_cmd_ready),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid),
    .asg_pix_ready      (asg_pix_ready),
    .asg_pix_data       (asg_pix_data),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle),
    .stat_free_searches (stat_free_searches),
    .stat_free_blocks   (stat_free_blocks),
    .run_length         (run_length),
    .refill_idle        (refill_idle),
    .fill_idle          (fill_idle),
    .order_push         (order_push),
    .order_engine       (order_engine),
    .order_full         (order_full)
  );

  me_refill_arb u_refill_arb (
    .clk             (core_clk),
    .rst_logic_n     (core_rst_logic_n),
    .rst_port_n      (core_rst_port_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .req_tag         (req_tag),
    .stat_array_wait (stat_array_wait),
    .weights         (weights),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_data    (fab_req_data),
    .owed_valid      (owed_valid),
    .owed_engine     (owed_engine),
    .owed_tag        (owed_tag),
    .owed_done       (owed_done),
    .refill_idle     (refill_idle)
  );

  me_fill_route u_fill_route (
    .clk            (core_clk),
    .rst_logic_n    (core_rst_logic_n),
    .rst_port_n     (core_rst_port_n),
    .fab_fill_valid (fab_fill_valid),
    .fab_fill_ready (fab_fill_ready),
    .fab_fill_data  (fab_fill_data),
    .owed_valid     (owed_valid),
    .owed_engine    (owed_engine),
    .owed_tag       (owed_tag),
    .owed_done      (owed_done),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_tag       (fill_tag),
    .fill_beat      (fill_beat),
    .fill_idle      (fill_idle),
    .counter_clear  (counter_clear),
    .fill_beats     (fill_beats),
    .fill_stall     (fill_stall),
    .fill_latency   (fill_latency)
  );

  me_collect u_collect (
    .clk              (core_clk),
    .rst_logic_n      (core_rst_logic_n),
    .rst_port_n       (core_rst_port_n),
    .order_push       (order_push),
    .order_engine     (order_engine),
    .order_full       (order_full),
    .engine_res_valid (engine_res_valid),
    .engine_res_ready (engine_res_ready),
    .engine_res_data  (engine_res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .counter_clear    (counter_clear),
    .searches         (searches)
  );

  // Register ring and its crossing
  logic        cross_request;
  logic        cross_write;
  logic [7:0]  cross_register;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge;
  logic [31:0] cross_read_data;
  logic        cross_error;
  logic        core_running;

  me_config #(
    .ARRAY_UNITS (me_pkg::ARRAY_UNITS)
  ) u_config (
    .clk               (core_clk),
    .rst_logic_n       (core_rst_logic_n),
    .rst_port_n        (core_rst_port_n),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_register    (cross_register),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .cross_error       (cross_error),
    .core_running      (core_running),
    .stat_idle         (stat_idle),
    .stat_array_wait   (stat_array_wait),
    .stat_array_busy   (stat_array_busy),
    .fill_stall        (fill_stall),
    .fill_beats        (fill_beats),
    .fill_latency      (fill_latency),
    .searches          (searches),
    .weights           (weights),
    .run_length        (run_length),
    .counter_clear     (counter_clear)
  );

  me_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_logic_n       (ring_rst_logic_n),
    .rst_port_n        (ring_rst_port_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ring_node_id      (ring_node_id),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_register    (cross_register),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .cross_error       (cross_error),
    .core_running      (core_running)
  );

  // Engines: 0 to 3 form the top row and 4 to 7 the bottom row, west to east.
  // Their scan chains go straight to the ports.
  `SEACLIFF_ME_ENGINE u_engine0 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[0]),
    .asg_cmd_valid      (asg_cmd_valid[0]),
    .asg_cmd_ready      (asg_cmd_ready[0]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[0]),
    .asg_pix_ready      (asg_pix_ready[0]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[0]),
    .req_ready          (req_ready[0]),
    .req_data           (req_data[63:0]),
    .req_tag            (req_tag[6:0]),
    .fill_valid         (fill_valid[0]),
    .fill_ready         (fill_ready[0]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[0]),
    .res_ready          (engine_res_ready[0]),
    .res_data           (engine_res_data[127:0]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[0]),
    .stat_array_wait    (stat_array_wait[0]),
    .stat_array_busy    (stat_array_busy[0]),
    .stat_free_searches (stat_free_searches[4:0]),
    .stat_free_blocks   (stat_free_blocks[4:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  `SEACLIFF_ME_ENGINE u_engine1 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[1]),
    .asg_cmd_valid      (asg_cmd_valid[1]),
    .asg_cmd_ready      (asg_cmd_ready[1]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[1]),
    .asg_pix_ready      (asg_pix_ready[1]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[1]),
    .req_ready          (req_ready[1]),
    .req_data           (req_data[127:64]),
    .req_tag            (req_tag[13:7]),
    .fill_valid         (fill_valid[1]),
    .fill_ready         (fill_ready[1]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[1]),
    .res_ready          (engine_res_ready[1]),
    .res_data           (engine_res_data[255:128]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[1]),
    .stat_array_wait    (stat_array_wait[1]),
    .stat_array_busy    (stat_array_busy[1]),
    .stat_free_searches (stat_free_searches[9:5]),
    .stat_free_blocks   (stat_free_blocks[9:5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  `SEACLIFF_ME_ENGINE u_engine2 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[2]),
    .asg_cmd_valid      (asg_cmd_valid[2]),
    .asg_cmd_ready      (asg_cmd_ready[2]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[2]),
    .asg_pix_ready      (asg_pix_ready[2]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[2]),
    .req_ready          (req_ready[2]),
    .req_data           (req_data[191:128]),
    .req_tag            (req_tag[20:14]),
    .fill_valid         (fill_valid[2]),
    .fill_ready         (fill_ready[2]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[2]),
    .res_ready          (engine_res_ready[2]),
    .res_data           (engine_res_data[383:256]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[2]),
    .stat_array_wait    (stat_array_wait[2]),
    .stat_array_busy    (stat_array_busy[2]),
    .stat_free_searches (stat_free_searches[14:10]),
    .stat_free_blocks   (stat_free_blocks[14:10]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  `SEACLIFF_ME_ENGINE u_engine3 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[3]),
    .asg_cmd_valid      (asg_cmd_valid[3]),
    .asg_cmd_ready      (asg_cmd_ready[3]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[3]),
    .asg_pix_ready      (asg_pix_ready[3]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[3]),
    .req_ready          (req_ready[3]),
    .req_data           (req_data[255:192]),
    .req_tag            (req_tag[27:21]),
    .fill_valid         (fill_valid[3]),
    .fill_ready         (fill_ready[3]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[3]),
    .res_ready          (engine_res_ready[3]),
    .res_data           (engine_res_data[511:384]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[3]),
    .stat_array_wait    (stat_array_wait[3]),
    .stat_array_busy    (stat_array_busy[3]),
    .stat_free_searches (stat_free_searches[19:15]),
    .stat_free_blocks   (stat_free_blocks[19:15]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  `SEACLIFF_ME_ENGINE u_engine4 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[4]),
    .asg_cmd_valid      (asg_cmd_valid[4]),
    .asg_cmd_ready      (asg_cmd_ready[4]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[4]),
    .asg_pix_ready      (asg_pix_ready[4]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[4]),
    .req_ready          (req_ready[4]),
    .req_data           (req_data[319:256]),
    .req_tag            (req_tag[34:28]),
    .fill_valid         (fill_valid[4]),
    .fill_ready         (fill_ready[4]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[4]),
    .res_ready          (engine_res_ready[4]),
    .res_data           (engine_res_data[639:512]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[4]),
    .stat_array_wait    (stat_array_wait[4]),
    .stat_array_busy    (stat_array_busy[4]),
    .stat_free_searches (stat_free_searches[24:20]),
    .stat_free_blocks   (stat_free_blocks[24:20]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8])
  );

  `SEACLIFF_ME_ENGINE u_engine5 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[5]),
    .asg_cmd_valid      (asg_cmd_valid[5]),
    .asg_cmd_ready      (asg_cmd_ready[5]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[5]),
    .asg_pix_ready      (asg_pix_ready[5]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[5]),
    .req_ready          (req_ready[5]),
    .req_data           (req_data[383:320]),
    .req_tag            (req_tag[41:35]),
    .fill_valid         (fill_valid[5]),
    .fill_ready         (fill_ready[5]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[5]),
    .res_ready          (engine_res_ready[5]),
    .res_data           (engine_res_data[767:640]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[5]),
    .stat_array_wait    (stat_array_wait[5]),
    .stat_array_busy    (stat_array_busy[5]),
    .stat_free_searches (stat_free_searches[29:25]),
    .stat_free_blocks   (stat_free_blocks[29:25]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10])
  );

  `SEACLIFF_ME_ENGINE u_engine6 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[6]),
    .asg_cmd_valid      (asg_cmd_valid[6]),
    .asg_cmd_ready      (asg_cmd_ready[6]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[6]),
    .asg_pix_ready      (asg_pix_ready[6]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[6]),
    .req_ready          (req_ready[6]),
    .req_data           (req_data[447:384]),
    .req_tag            (req_tag[48:42]),
    .fill_valid         (fill_valid[6]),
    .fill_ready         (fill_ready[6]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[6]),
    .res_ready          (engine_res_ready[6]),
    .res_data           (engine_res_data[895:768]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[6]),
    .stat_array_wait    (stat_array_wait[6]),
    .stat_array_busy    (stat_array_busy[6]),
    .stat_free_searches (stat_free_searches[34:30]),
    .stat_free_blocks   (stat_free_blocks[34:30]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12])
  );

  `SEACLIFF_ME_ENGINE u_engine7 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n_q[7]),
    .asg_cmd_valid      (asg_cmd_valid[7]),
    .asg_cmd_ready      (asg_cmd_ready[7]),
    .asg_cmd_data       (asg_cmd_data),
    .asg_pix_valid      (asg_pix_valid[7]),
    .asg_pix_ready      (asg_pix_ready[7]),
    .asg_pix_data       (asg_pix_data),
    .req_valid          (req_valid[7]),
    .req_ready          (req_ready[7]),
    .req_data           (req_data[511:448]),
    .req_tag            (req_tag[55:49]),
    .fill_valid         (fill_valid[7]),
    .fill_ready         (fill_ready[7]),
    .fill_tag           (fill_tag),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .res_valid          (engine_res_valid[7]),
    .res_ready          (engine_res_ready[7]),
    .res_data           (engine_res_data[1023:896]),
    .cfg_invalidate     (cfg_invalidate),
    .stat_idle          (stat_idle[7]),
    .stat_array_wait    (stat_array_wait[7]),
    .stat_array_busy    (stat_array_busy[7]),
    .stat_free_searches (stat_free_searches[39:35]),
    .stat_free_blocks   (stat_free_blocks[39:35]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14])
  );

  assign scan_out[18:16] = 3'b000;

endmodule

`undef SEACLIFF_ME_ENGINE
