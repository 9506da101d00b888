// Four-state reset check: no control output of the cluster is unknown once its reset has acted
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets. Both resets are held well past their four cycles
  // and released between edges, so the edge that samples each release is
  // never in doubt.
  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;
  localparam real CORE_RELEASE_NS = 12.3;
  localparam real RING_RELEASE_NS = 73.7;
  localparam int RING_CYCLES_AFTER = 60;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial #(CORE_RELEASE_NS) core_rst_n = 1;
  initial #(RING_RELEASE_NS) ring_rst_n = 1;

  // Idle sources and sinks
  wire cmd_ready;
  wire pix_ready;
  wire fab_req_valid;
  wire [63:0] fab_req_data;
  wire fab_fill_ready;
  wire res_valid;
  wire [127:0] res_data;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [18:0] scan_out;

`ifdef SEACLIFF_ME_64
  seacliff_me_64 dut (
`else
  seacliff_me dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .pix_valid      (1'b0),
    .pix_ready      (pix_ready),
    .pix_data       (256'd0),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (1'b1),
    .fab_req_data   (fab_req_data),
    .fab_fill_valid (1'b0),
    .fab_fill_ready (fab_fill_ready),
    .fab_fill_data  (256'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (4'h9),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // Output groups by clock. Chains 0 to 17 shift on core_clk, 18 on ring_clk.
  wire [4:0] core_handshakes = {cmd_ready, pix_ready, fab_req_valid, fab_fill_ready, res_valid};
  wire [22:0] core_controls = {core_handshakes, scan_out[17:0]};
  wire [9:0] ring_controls = {ring_out_frame, ring_out_data, scan_out[18]};

  int unsigned unknown_samples = 0;
  int unsigned early_handshakes = 0;
  int unsigned core_samples = 0;
  int unsigned ring_samples = 0;

  // Edges are counted from the first one that samples the asserted reset.
  // Outputs are sampled on the falling edge, half a cycle after each rising one.
  int core_edges = 0;
  int core_release_edge = 0;
  int ring_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n && core_release_edge == 0)
      core_release_edge = core_edges;
  end

  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("reset_x: unknown core output at %0.3f ns: handshakes %b scan_out[17:0] %b",
                   $realtime, core_handshakes, scan_out[17:0]);
      end
      // The handshakes stay low until the fifth edge after the release
      if ((core_release_edge == 0 || core_edges < core_release_edge + 4) && core_handshakes !== 5'b0) begin
        early_handshakes++;
        if (early_handshakes <= 10)
          $display("reset_x: handshake output not low in reset at %0.3f ns: %b", $realtime, core_handshakes);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3) begin
      ring_samples++;
      if ($isunknown(ring_controls)) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("reset_x: unknown ring output at %0.3f ns: frame %b data %b scan_out[18] %b",
                   $realtime, ring_out_frame, ring_out_data, scan_out[18]);
      end
    end
  end

  // Verdict
  initial begin
    #(RING_RELEASE_NS);
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    #1;
    if (unknown_samples == 0 && early_handshakes == 0) begin
      $display("reset_x PASS: 0 unknown control outputs in %0d core and %0d ring cycles after reset",
               core_samples, ring_samples);
    end else begin
      $display("reset_x FAIL: %0d unknown samples and %0d handshakes high in reset over %0d core and %0d ring cycles",
               unknown_samples, early_handshakes, core_samples, ring_samples);
      $error("control outputs unknown after reset, or handshakes high in reset");
    end
    $finish;
  end

endmodule
