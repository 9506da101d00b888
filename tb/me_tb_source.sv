// Valid/ready source for the command and pixel ports
module me_tb_source #(
  parameter int WIDTH = 64
) (
  input  logic             clock,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;

  logic [WIDTH-1:0] pending [$];
  me_tb_random random = new(1);
  int gap_percent = 0;
  logic presenting = 0;
  logic ready_seen = 0;
  int taken = 0;
  bit gap;

  initial begin
    valid = 0;
    data = '0;
  end

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  function automatic void push(logic [WIDTH-1:0] beat);
    pending.push_back(beat);
  endfunction

  // Drop every beat not yet taken, the one on the port included
  function automatic void flush();
    pending.delete();
    presenting = 0;
    valid = 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

  function automatic int backlog();
    return pending.size() + int'(presenting);
  endfunction

  // Inputs change at the falling edge. Ready only changes at rising edges, so
  // the value seen here is the one that decides the next rising edge.
  always @(negedge clock) begin
    gap = random.percent(gap_percent);
    if (presenting && ready_seen) begin
      presenting = 0;
      taken++;
    end
    if (!presenting && pending.size() > 0 && !gap) begin
      data = pending.pop_front();
      presenting = 1;
    end
    valid = presenting;
    ready_seen = ready;
  end

endmodule
