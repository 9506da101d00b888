// Result sink and scoreboard: every beat is compared with the model's, in release order
module me_tb_result_sink (
  input  logic         clock,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;

  logic [127:0] expected [$];
  me_tb_random random = new(2);
  int stall_percent = 0;
  bit force_ready = 0;
  bit armed = 0;
  int beats = 0;
  int searches = 0;
  logic valid_seen = 0;
  logic [127:0] data_seen = '0;
  bit stall;

  initial ready = 0;

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  function automatic void expect_beat(logic [127:0] beat);
    expected.push_back(beat);
  endfunction

  function automatic void flush();
    expected.delete();
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic string describe(logic [127:0] beat);
    string text;
    text = $sformatf("block %0d ref %0d k %0d last %0d", beat[127:112], beat[111:110],
                     beat[109:108], beat[107]);
    for (int j = 0; j < 3; j++)
      text = {text, $sformatf(" | p%0d cost %0d mv (%0d,%0d)", 3*beat[109:108] + j,
                              beat[68 - 34*j + 18 +: 16],
                              $signed(beat[68 - 34*j + 9 +: 9]),
                              $signed(beat[68 - 34*j +: 9]))};
    return text;
  endfunction

  function automatic void check(logic [127:0] beat);
    logic [127:0] wanted;
    if (expected.size() == 0) begin
      fail($sformatf("result beat with none expected: %s", describe(beat)));
      return;
    end
    wanted = expected.pop_front();
    if (beat !== wanted)
      fail($sformatf("result beat %0d differs\n    seen     %s\n    expected %s",
                     beats, describe(beat), describe(wanted)));
    beats++;
    if (beat[109:108] == 2'd2)
      searches++;
  endfunction

  always @(negedge clock) begin
    if (valid_seen && ready)
      check(data_seen);
    stall = random.percent(stall_percent);
    ready = armed && (force_ready || !stall);
    valid_seen = valid;
    data_seen = data;
  end

endmodule
