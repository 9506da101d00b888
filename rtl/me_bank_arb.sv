// Fill register and fill-versus-read arbitration beside the data banks

module me_bank_arb (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [6:0]       fill_tag,
  input  logic [2:0]       fill_beat,
  input  logic [255:0]     fill_data,
  output logic             fill_done,
  output logic [6:0]       fill_done_tag,

  input  logic [7:0]       read_request,
  input  logic [7:0][7:0]  read_addr,
  output logic             read_lost,

  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [255:0]     bank_wdata
);

  // Fill ready
  logic ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign fill_ready = ready_q;

  // Fill register
  logic fill_load;
  logic fill_clk;
  logic fill_full;
  logic [6:0] fill_tag_q;
  logic [2:0] fill_beat_q;
  logic [255:0] fill_data_q;

  assign fill_load = fill_valid & fill_ready;

  me_clock_gate u_fill_gate (
    .clk       (core_clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag_q <= fill_tag;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  // The register empties at every edge because a held beat is always written.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_full <= 1'b0;
    end else begin
      fill_full <= fill_load;
    end
  end

  // Banks of the held beat
  logic fill_parity;
  logic [7:0] fill_bank;
  logic [7:0] fill_addr;

  assign fill_parity = fill_tag_q[6];
  assign fill_addr = {fill_tag_q[5:0], fill_beat_q[2:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      fill_bank[bank] = fill_full
                      & (bank / 4 == int'(fill_parity))
                      & ((bank % 4) / 2 == int'(fill_beat_q[0]));
    end
  end

  // A fill always takes its banks. When it meets an array read on one of
  // them, the whole read is given up and the sequencer repeats it next cycle.
  logic conflict;

  assign conflict = |(fill_bank & read_request);
  assign read_lost = conflict;

  // The other banks still read in a lost cycle, which keeps the conflict off
  // the enables of the macros. Their data is dropped.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_we[bank] = fill_bank[bank];
      bank_ce[bank] = fill_bank[bank] | read_request[bank];
      bank_addr[bank] = fill_bank[bank] ? fill_addr : read_addr[bank];
    end
  end

  assign bank_wdata = fill_data_q;

  // Tile complete
  logic last_beat;

  assign last_beat = fill_full & (&fill_beat_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= last_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (last_beat) begin
      fill_done_tag <= fill_tag_q;
    end
  end

endmodule
