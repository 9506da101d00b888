// Bank arbitration: fill writes against array reads on the eight data banks
module me_bank_arb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic fill_valid = 0;
  logic fill_ready;
  logic [6:0] fill_tag = '0;
  logic [2:0] fill_beat = '0;
  logic [255:0] fill_data = '0;
  logic fill_done;
  logic [6:0] fill_done_tag;
  logic [7:0] read_request = '0;
  logic [7:0][7:0] read_addr = '0;
  logic read_lost;
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0][7:0] bank_addr;
  logic [255:0] bank_wdata;

  always #0.5 core_clk = ~core_clk;

  me_bank_arb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_tag      (fill_tag),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_done_tag (fill_done_tag),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_lost     (read_lost),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  int unsigned state = 32'h9e3779b9;
  int errors = 0;
  int cycle = 0;

  function automatic int unsigned draw(int unsigned span);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % span;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Beat accepted at the last edge, to be written by the banks at the next one
  bit pending = 0;
  logic [6:0] pending_tag;
  logic [2:0] pending_beat;
  logic [255:0] pending_data;
  int accepted = 0;
  int written = 0;
  int conflicts = 0;
  int clean_reads = 0;
  int tiles = 0;
  int beat_count = 0;
  logic [6:0] tile_tag;

  // Bank (p, q) of a beat is bank 4p+q: parity p from the set's top bit, and
  // q = 2(b mod 2) or 2(b mod 2)+1
  function automatic logic [7:0] beat_banks(logic [6:0] tag, logic [2:0] beat);
    logic [7:0] banks;
    banks = '0;
    banks[4 * tag[6] + 2 * beat[0]] = 1'b1;
    banks[4 * tag[6] + 2 * beat[0] + 1] = 1'b1;
    return banks;
  endfunction

  // Bank pins just before the edge after an acceptance, with the reads of that cycle
  function automatic void check_banks();
    logic [7:0] fill_banks;
    logic [7:0] address;
    fill_banks = pending ? beat_banks(pending_tag, pending_beat) : '0;
    address = {pending_tag[5:0], pending_beat[2:1]};

    for (int bank = 0; bank < 8; bank++) begin
      if (bank_we[bank] !== fill_banks[bank])
        error($sformatf("bank %0d write enable %b, expected %b", bank, bank_we[bank],
                        fill_banks[bank]));
      if (bank_we[bank] === 1'b1 && bank_ce[bank] !== 1'b1)
        error($sformatf("bank %0d written without its chip enable", bank));
      if (!fill_banks[bank] && bank_ce[bank] !== read_request[bank])
        error($sformatf("bank %0d chip enable %b with read request %b", bank, bank_ce[bank],
                        read_request[bank]));
      if (fill_banks[bank] && bank_addr[bank] !== address)
        error($sformatf("bank %0d fill address %h, expected %h", bank, bank_addr[bank], address));
      if (!fill_banks[bank] && read_request[bank] && bank_addr[bank] !== read_addr[bank])
        error($sformatf("bank %0d read address %h, expected %h", bank, bank_addr[bank],
                        read_addr[bank]));
    end
    if (pending && bank_wdata !== pending_data)
      error("fill data at the banks differs from the accepted beat");

    // The fill wins, and the whole read of that cycle is given up
    if (read_lost !== |(fill_banks & read_request))
      error($sformatf("read_lost %b with fill banks %b and read requests %b", read_lost,
                      fill_banks, read_request));
    if (pending) begin
      written++;
      if (|(fill_banks & read_request))
        conflicts++;
      else if (read_request != 0)
        clean_reads++;
    end
  endfunction

  bit offered = 0;
  logic ready_seen = 0;
  bit done_due = 0;
  logic [6:0] done_tag;

  initial begin
    repeat (3) @(negedge core_clk);
    if (fill_ready !== 1'b0)
      error("fill_ready high in reset");
    core_rst_n = 1;

    for (cycle = 0; cycle < 20000; cycle++) begin
      @(negedge core_clk);

      // Tile completion is flagged in the cycle after the write of beat 7
      if (fill_done !== done_due)
        error($sformatf("fill_done %b, expected %b", fill_done, done_due));
      else if (done_due && fill_done_tag !== done_tag)
        error($sformatf("fill_done_tag %h, expected %h", fill_done_tag, done_tag));

      // Beat taken at the last edge. In revision A fill_ready is low only in reset.
      pending = offered && ready_seen === 1'b1;
      if (pending)
        accepted++;
      if (cycle > 2 && fill_ready !== 1'b1)
        error("fill_ready low out of reset");
      pending_tag = fill_tag;
      pending_beat = fill_beat;
      pending_data = fill_data;

      // Tiles of eight beats, with gaps; reads on random banks in most cycles
      if (pending || !fill_valid) begin
        fill_valid = draw(100) < 70;
        if (fill_valid) begin
          if (beat_count == 0)
            tile_tag = 7'(draw(128));
          fill_tag = tile_tag;
          fill_beat = 3'(beat_count);
          for (int i = 0; i < 8; i++)
            fill_data[32*i +: 32] = draw(32'hFFFFFFFF);
          beat_count = (beat_count + 1) % 8;
          if (beat_count == 0)
            tiles++;
        end
      end
      offered = fill_valid;
      ready_seen = fill_ready;
      read_request = draw(4) == 0 ? 8'(draw(256)) : draw(8) == 0 ? 8'h00 : 8'hFF;
      for (int bank = 0; bank < 8; bank++)
        read_addr[bank] = 8'(draw(256));

      // The held beat is written at the coming edge
      @(posedge core_clk);
      check_banks();
      done_due = pending && pending_beat == 3'd7;
      done_tag = pending_tag;
    end

    $display("%0d beats taken, %0d written, %0d against a read, %0d beside reads, %0d tiles",
             accepted, written, conflicts, clean_reads, tiles);
    if (conflicts < 1000 || clean_reads < 100 || tiles < 100)
      error("a case that the test is meant to reach was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
