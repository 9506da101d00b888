// Behavioural model of the kit's 32x46 single-port SRAM

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] mem [32];

  // The kit's own model ORs new data into the old word. We replace the word
  // instead, which is what the macro does, and spoil every word on an access
  // with an unknown address or write enable so that four-state runs show it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int word = 0; word < 32; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
