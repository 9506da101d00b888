// Register ring node.
// Every byte is passed on one ring cycle later. A packet whose header names
// ring_node_id starts a register access at byte 5 through a four-phase
// request/acknowledge crossing into the core domain, and we put the status
// into byte 11 and, for a read, the data into bytes 12 to 15. An access is not
// started while the core is seen in reset or the previous handshake is open,
// and the next request waits until the acknowledge of the last one is low.
module me_ring_node (
  input  logic        clk,
  input  logic        rst_logic_n,
  input  logic        rst_port_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [3:0]  ring_node_id,

  output logic        cross_request,
  output logic        cross_write,
  output logic [7:0]  cross_register,
  output logic [31:0] cross_write_data,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_read_data,
  input  logic        cross_error,
  input  logic        core_running
);

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h03;
  localparam logic [7:0] STATUS_LATE = 8'h04;

  // Acknowledge and core state from the core domain
  logic acknowledge;
  logic running;

  me_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_running, cross_acknowledge}),
    .q   ({running, acknowledge})
  );

  // Byte position within the packet
  logic [4:0] position_q;
  logic       header;
  logic       start_byte;
  logic       status_byte;
  logic       data_byte;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      position_q <= '0;
    end else if (!ring_in_frame) begin
      position_q <= '0;
    end else if (position_q != 5'd16) begin
      position_q <= position_q + 5'd1;
    end
  end

  assign header = ring_in_frame && position_q == 5'd0;
  assign start_byte = ring_in_frame && position_q == 5'd5;
  assign status_byte = ring_in_frame && position_q == 5'd11;
  assign data_byte = ring_in_frame && position_q >= 5'd12 && position_q <= 5'd15;

  // Header and write data
  logic        addressed_q;
  logic        write_q;
  logic [7:0]  register_q;
  logic [23:0] data_low_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      addressed_q <= 1'b0;
    end else if (header) begin
      addressed_q <= ring_in_data[7:4] == ring_node_id;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      write_q <= ring_in_data[3];
    end
    if (ring_in_frame && position_q == 5'd1) begin
      register_q <= ring_in_data;
    end
    for (int i = 0; i < 3; i++) begin
      if (ring_in_frame && position_q == 5'(i + 2)) begin
        data_low_q[8*i +: 8] <= ring_in_data;
      end
    end
  end

  // Crossing. The held fields have no reset: a ring reset must not change
  // them while the core may still be sampling an earlier request.
  logic open;
  logic start;

  assign open = cross_request || acknowledge;
  assign start = start_byte && addressed_q && running && !open;

  always_ff @(posedge clk) begin
    if (start) begin
      cross_write <= write_q;
      cross_register <= register_q;
      cross_write_data <= {ring_in_data, data_low_q};
    end
  end

  // A request that has no acknowledge by the time the status has gone out is
  // withdrawn. The core ignores a request that was already high when it left
  // reset, so without this a short core reset could leave the request high
  // for ever.
  localparam logic [2:0] WITHDRAW_AGE = 3'd7;

  logic [2:0] request_age_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      cross_request <= 1'b0;
      request_age_q <= '0;
    end else if (start) begin
      cross_request <= 1'b1;
      request_age_q <= '0;
    end else begin
      if (acknowledge || request_age_q == WITHDRAW_AGE) begin
        cross_request <= 1'b0;
      end
      if (cross_request) begin
        request_age_q <= request_age_q + 3'd1;
      end
    end
  end

  // Answer of the current packet. A late acknowledge still closes the
  // handshake but no longer changes the answer.
  logic        waiting_q;
  logic [7:0]  status_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      waiting_q <= 1'b0;
      status_q <= '0;
    end else begin
      if (start_byte && addressed_q) begin
        waiting_q <= start;
        if (!running) begin
          status_q <= STATUS_CORE_RESET;
        end else begin
          status_q <= STATUS_LATE;
        end
      end else if (!ring_in_frame || status_byte) begin
        waiting_q <= 1'b0;
      end else if (waiting_q && cross_request && acknowledge) begin
        waiting_q <= 1'b0;
        if (cross_error) begin
          status_q <= STATUS_NO_REGISTER;
        end else begin
          status_q <= STATUS_DONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_q && cross_request && acknowledge) begin
      read_data_q <= cross_read_data;
    end
  end

  // Outgoing bytes
  logic [7:0] answer;
  logic [1:0] data_index;

  assign data_index = 2'(position_q - 5'd12);

  always_comb begin
    answer = ring_in_data;
    if (addressed_q && status_byte) begin
      answer = status_q;
    end else if (addressed_q && data_byte && !write_q) begin
      if (status_q == STATUS_DONE) begin
        answer = read_data_q[8*data_index +: 8];
      end else begin
        answer = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= answer;
    end
  end

endmodule
