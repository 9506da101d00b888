// Flop FIFO with a registered occupancy count
module me_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic                    do_push;
  logic                    do_pop;

  // A push into a full FIFO is ignored unless the same cycle pops
  assign do_pop = pop && (count != '0);
  assign do_push = push && ((count != COUNT_BITS'(DEPTH)) || do_pop);

  assign head = entry_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (do_push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (do_pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
