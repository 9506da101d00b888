// Reset synchronizer with port and logic stages

module me_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_logic_n,
  output logic rst_stage_n
);

  logic r1;
  logic r2;
  logic r3;
  logic r4;

  // Both edges pass r1 and r2. The raw input may change at any time, so r1
  // must drive r2 alone.
  always_ff @(posedge clk) begin
    r1 <= rst_n_in;
    r2 <= r1;
    r3 <= r2;
    r4 <= r3;
  end

  // Port reset covers the logic reset by one cycle on each side, so a port
  // never takes a transfer while the logic behind it is held.
  logic port_n;

  assign port_n = r2 & r3 & r4;

  // Tester drives reset directly
  assign rst_stage_n = scan_mode ? rst_n_in : r2;
  assign rst_logic_n = scan_mode ? rst_n_in : r3;
  assign rst_port_n  = scan_mode ? rst_n_in : port_n;

endmodule
