// Current-block buffers and the pixel holding register

module me_cur_buf #(
  parameter int ARRAY_UNITS = 64
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic [255:0]          pix_data,
  input  logic [3:0]            pix_block,
  input  logic                  pix_block_valid,
  output logic                  pix_done,
  output logic                  write_wait,

  input  logic                  read_valid,
  input  logic [3:0]            read_block,
  input  logic [$clog2(256 / ARRAY_UNITS)-1:0] read_step,
  output logic [1:0][255:0]     read_data
);

  // Beat position within the block
  logic [2:0] beat;
  logic take;
  logic write;

  // An odd beat is taken only in a cycle without a buffer read, and write_wait
  // asks the sequencer for one. No beat is taken while pix_done is high,
  // because pix_block may still name the finished block then.
  assign pix_ready = pix_block_valid & ~pix_done & (~beat[0] | ~read_valid);
  assign take = pix_valid & pix_ready;
  assign write = take & beat[0];
  assign write_wait = pix_block_valid & pix_valid & beat[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat <= 3'd0;
      pix_done <= 1'b0;
    end else begin
      if (take) begin
        beat <= beat + 3'd1;
      end
      pix_done <= write & (&beat);
    end
  end

  // Holding register
  logic hold_clk;
  logic [255:0] hold_data;

  me_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (take & ~beat[0]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pix_data;
  end

  // Read group and buffers
  logic [1:0] read_group;
  logic [1:0] read_buffer;

    if (ARRAY_UNITS == 64) begin : g_four_rows
      assign read_group = read_step;
      assign read_buffer = {2{read_valid}};
    end else begin : g_two_rows
      assign read_group = read_step[2:1];
      assign read_buffer = {read_valid & read_step[0], read_valid & ~read_step[0]};
    end

  // Buffer 0 holds rows 4j and 4j+1 and buffer 1 rows 4j+2 and 4j+3 of group
  // j, at address {slot, j}.
  logic [5:0] buffer_addr;
  logic [1:0][255:0] buffer_wdata;

  assign buffer_addr = write ? {pix_block, beat[2:1]} : {read_block, read_group};
  assign buffer_wdata[0] = hold_data;
  assign buffer_wdata[1] = pix_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    me_sram_64x256 u_sram (
      .clk   (core_clk),
      .ce    (write | read_buffer[buffer]),
      .we    (write),
      .addr  (buffer_addr),
      .wdata (buffer_wdata[buffer]),
      .rdata (read_data[buffer])
    );
  end

endmodule
