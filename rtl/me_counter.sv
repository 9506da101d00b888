// 32-bit event counter whose carry into the upper half is prepared a cycle ahead
module me_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  // A carry can leave the lower half only while its bits 15 to STEP_BITS are
  // all ones. We register that condition one cycle ahead, so the upper half
  // waits on a flop and a short add instead of the whole lower adder.
  logic [15:0]        low_next;
  logic [STEP_BITS:0] low_part;
  logic               low_full_q;
  logic               carry;

  assign low_part = {1'b0, value[STEP_BITS-1:0]} + {1'b0, step};
  assign carry = low_full_q && low_part[STEP_BITS];
  assign low_next = value[15:0] + 16'(step);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
      low_full_q <= 1'b0;
    end else begin
      value[15:0] <= low_next;
      value[31:16] <= value[31:16] + 16'(carry);
      low_full_q <= low_next[15:STEP_BITS] == '1;
    end
  end

endmodule
