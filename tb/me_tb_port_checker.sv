// Port rules: outputs move only at rising edges, nothing moves in reset, no X after reset
module me_tb_port_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         cmd_ready,
  input logic         pix_ready,
  input logic         fab_req_valid,
  input logic [63:0]  fab_req_data,
  input logic         fab_fill_ready,
  input logic         res_valid,
  input logic         res_ready,
  input logic [127:0] res_data,
  input logic [7:0]   ring_out_data,
  input logic         ring_out_frame
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;

  realtime core_rise = -1.0;
  realtime ring_rise = -1.0;
  int core_edges_low = 0;
  int core_edges_high = 0;
  int ring_edges_low = 0;
  int ring_edges_high = 0;
  bit core_armed = 0;
  bit ring_armed = 0;
  logic [4:0] core_before;
  logic [4:0] core_middle;
  logic ring_before;
  logic ring_middle;
  logic res_valid_seen = 0;
  logic res_taken = 0;
  logic [127:0] res_data_seen;

  wire [4:0] core_outputs = {cmd_ready, pix_ready, fab_req_valid, fab_fill_ready, res_valid};

  // Count edges since each reset port last changed, the first edge that sees
  // the new level being edge 1. Ready and valid outputs must be low after edge
  // 3 of an assertion, and may rise only after edge 5 of a release.
  always @(posedge core_clk) begin
    core_rise = $realtime;
    core_before = core_outputs;
    res_taken = res_valid_seen && res_ready === 1'b1;
    if (core_armed && core_before !== core_middle)
      fail($sformatf("core outputs %b at the rising edge differ from %b at mid-cycle",
                     core_before, core_middle));
    if (!core_rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
    end else begin
      core_edges_high++;
      core_edges_low = 0;
    end
    if (core_edges_low >= 3)
      core_armed = 1;
  end

  always @(posedge ring_clk) begin
    ring_rise = $realtime;
    ring_before = ring_out_frame;
    if (ring_armed && ring_before !== ring_middle)
      fail("ring_out_frame at the rising edge differs from its mid-cycle value");
    if (!ring_rst_n) begin
      ring_edges_low++;
      ring_edges_high = 0;
    end else begin
      ring_edges_high++;
      ring_edges_low = 0;
    end
    if (ring_edges_low >= 3)
      ring_armed = 1;
  end

  function automatic bit core_quiet();
    return !core_rst_n ? core_edges_low >= 3 : core_edges_high <= 4;
  endfunction

  function automatic bit ring_quiet();
    return !ring_rst_n ? ring_edges_low >= 3 : ring_edges_high <= 4;
  endfunction

  function automatic string describe();
    return $sformatf("cmd_ready %b pix_ready %b fab_req_valid %b fab_fill_ready %b res_valid %b",
                     cmd_ready, pix_ready, fab_req_valid, fab_fill_ready, res_valid);
  endfunction

  // Any change away from a rising edge
  always @(cmd_ready or pix_ready or fab_req_valid or fab_req_data or fab_fill_ready
           or res_valid or res_data)
    if (core_armed && $realtime != core_rise)
      fail($sformatf("core output changed %0.3f ns after the last core_clk rising edge",
                     $realtime - core_rise));

  always @(ring_out_frame or ring_out_data)
    if (ring_armed && $realtime != ring_rise)
      fail($sformatf("ring output changed %0.3f ns after the last ring_clk rising edge",
                     $realtime - ring_rise));

  always @(negedge core_clk) begin
    core_middle = core_outputs;
    if (core_armed) begin
      if ($isunknown(core_outputs))
        fail($sformatf("%s unknown after reset", describe()));
      if (fab_req_valid === 1'b1 && $isunknown(fab_req_data))
        fail("fab_req_data unknown while fab_req_valid is high");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid is high");
      if (core_quiet() && core_outputs !== 5'b0)
        fail($sformatf("%s inside the core reset window", describe()));

      // A result beat waits with its data unchanged until it is taken
      if (res_valid_seen && !res_taken && core_rst_n && core_edges_high > 0) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (res_data !== res_data_seen)
          fail("res_data changed while waiting for res_ready");
      end
    end
    res_valid_seen = res_valid === 1'b1;
    res_data_seen = res_data;
  end

  always @(negedge ring_clk) begin
    ring_middle = ring_out_frame;
    if (ring_armed) begin
      if ($isunknown(ring_out_frame))
        fail("ring_out_frame unknown after reset");
      if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data unknown while ring_out_frame is high");
      if (ring_quiet() && ring_out_frame !== 1'b0)
        fail("ring_out_frame high inside the ring reset window");
    end
  end

endmodule
