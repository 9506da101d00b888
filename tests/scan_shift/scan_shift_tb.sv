// Scan shift through every chain of one level, checked at each scan output
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam int PATTERN_BITS = 256;

  // The tester drives both clocks at the shift rate, with scan_en and
  // scan_mode high and both resets held
  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  if (TOP_LEVEL) begin : g_top
`ifdef SEACLIFF_ME_64
    seacliff_me_64 dut (
`else
    seacliff_me dut (
`endif
      .core_clk       (clk),
      .core_rst_n     (1'b0),
      .cmd_valid      (1'b0),
      .cmd_ready      (),
      .cmd_data       (64'd0),
      .pix_valid      (1'b0),
      .pix_ready      (),
      .pix_data       (256'd0),
      .fab_req_valid  (),
      .fab_req_ready  (1'b0),
      .fab_req_data   (),
      .fab_fill_valid (1'b0),
      .fab_fill_ready (),
      .fab_fill_data  (256'd0),
      .res_valid      (),
      .res_ready      (1'b0),
      .res_data       (),
      .ring_clk       (clk),
      .ring_rst_n     (1'b0),
      .ring_in_data   (8'd0),
      .ring_in_frame  (1'b0),
      .ring_out_data  (),
      .ring_out_frame (),
      .ring_node_id   (4'h0),
      .scan_en        (1'b1),
      .scan_mode      (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_engine
`ifdef SEACLIFF_ME_64
    me_engine_64 dut (
`else
    me_engine dut (
`endif
      .core_clk           (clk),
      .core_rst_n         (1'b0),
      .asg_cmd_valid      (1'b0),
      .asg_cmd_ready      (),
      .asg_cmd_data       (64'd0),
      .asg_pix_valid      (1'b0),
      .asg_pix_ready      (),
      .asg_pix_data       (256'd0),
      .req_valid          (),
      .req_ready          (1'b0),
      .req_data           (),
      .req_tag            (),
      .fill_valid         (1'b0),
      .fill_ready         (),
      .fill_tag           (7'd0),
      .fill_beat          (3'd0),
      .fill_data          (256'd0),
      .res_valid          (),
      .res_ready          (1'b0),
      .res_data           (),
      .cfg_invalidate     (1'b0),
      .stat_idle          (),
      .stat_array_wait    (),
      .stat_array_busy    (),
      .stat_free_searches (),
      .stat_free_blocks   (),
      .scan_en            (1'b1),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );
  end

  // Each chain gets its own pseudo-random stream, so a chain that is one
  // flop short or long, or crossed with another, shows as a mismatch.
  bit sent [CHAINS][$];
  int shifts = 0;
  int longest = 0;
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic void present_next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    sent[chain].push_back(lfsr[chain][0]);
    scan_in[chain] = lfsr[chain][0];
  endfunction

  // The first bit is presented before the first rising edge
  initial begin
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      present_next_bit(chain);
    end
  end

  always @(posedge clk)
    shifts++;

  // Sample on the falling edge, then present the next bit
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int position = shifts - LENGTH[chain];
      if (position >= 0 && position < PATTERN_BITS) begin
        if (scan_out[chain] !== (sent[chain][position] ^ INVERTED[chain])) begin
          if (wrong[chain] == 0)
            first_wrong[chain] = shifts;
          wrong[chain]++;
        end
      end
      present_next_bit(chain);
    end
  end

  // Verdict
  initial begin
    int bad_chains;
    int lengths_min;
    @(posedge clk);
    wait (shifts == longest + PATTERN_BITS);
    @(negedge clk);
    #1;
    bad_chains = 0;
    lengths_min = longest;
    foreach (LENGTH[chain]) begin
      lengths_min = LENGTH[chain] < lengths_min ? LENGTH[chain] : lengths_min;
      if (wrong[chain] != 0) begin
        bad_chains++;
        $display("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong, first at shift %0d",
                 chain, LENGTH[chain], wrong[chain], PATTERN_BITS, first_wrong[chain]);
      end
    end
    if (bad_chains == 0) begin
      $display("scan_shift PASS: %s, %0d chains of %0d to %0d flops, %0d bits through each",
               LEVEL, CHAINS, lengths_min, longest, PATTERN_BITS);
    end else begin
      $display("scan_shift FAIL: %s, %0d of %0d chains lost the pattern", LEVEL, bad_chains, CHAINS);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
