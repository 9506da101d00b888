// Configuration and status registers.
// The ring node in the ring clock domain holds the register number and write
// data stable and raises a request level. We synchronize the request, make the
// access once, and answer with an acknowledge level while the read data and
// error flag stay stable. The acknowledge falls after the request has fallen.
// After a core reset a request is taken only once it has been seen low, so an
// access that began before the reset is never made after it.
module me_config #(
  parameter int ARRAY_UNITS = 64
) (
  input  logic         clk,
  input  logic         rst_logic_n,
  input  logic         rst_port_n,

  input  logic         cross_request,
  input  logic         cross_write,
  input  logic [7:0]   cross_register,
  input  logic [31:0]  cross_write_data,
  output logic         cross_acknowledge,
  output logic [31:0]  cross_read_data,
  output logic         cross_error,
  output logic         core_running,

  input  logic [7:0]   stat_idle,
  input  logic [7:0]   stat_array_wait,
  input  logic [7:0]   stat_array_busy,
  input  logic [31:0]  fill_stall,
  input  logic [31:0]  fill_beats,
  input  logic [15:0]  fill_latency,
  input  logic [31:0]  searches,

  output logic [63:0]  weights,
  output logic [3:0]   run_length,
  output logic         counter_clear
);

  localparam logic [31:0] DESIGN_ID = 32'h5EAC_0001;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ARRAY_UNITS = 8'h01;
  localparam logic [7:0] REG_WEIGHTS_LO = 8'h02;
  localparam logic [7:0] REG_WEIGHTS_HI = 8'h03;
  localparam logic [7:0] REG_RUN_LENGTH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h10;
  localparam logic [7:0] REG_ARRAY_BUSY = 8'h11;
  localparam logic [7:0] REG_FILL_STALL = 8'h12;
  localparam logic [7:0] REG_FILL_BEATS = 8'h13;
  localparam logic [7:0] REG_SEARCHES = 8'h14;
  localparam logic [7:0] REG_FILL_LATENCY = 8'h15;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h1F;

  // The ring side sees the core as running one cycle after the logic leaves
  // reset and as stopped one cycle before it enters reset.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Request from the ring domain
  logic request;

  me_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (cross_request),
    .q   (request)
  );

  // Engine status
  logic [7:0] idle_q;
  logic [7:0] waiting_q;
  logic [3:0] busy_sum;
  logic [3:0] busy_sum_q;

  always_comb begin
    busy_sum = '0;
    for (int e = 0; e < 8; e++) begin
      busy_sum = busy_sum + 4'(stat_array_busy[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      idle_q <= '1;
      waiting_q <= '0;
      busy_sum_q <= '0;
    end else begin
      idle_q <= stat_idle;
      waiting_q <= stat_array_wait;
      busy_sum_q <= busy_sum;
    end
  end

  // Counters kept here
  logic [31:0] cycles;
  logic [31:0] array_busy;

  me_counter #(
    .STEP_BITS (1)
  ) u_cycles (
    .clk   (clk),
    .rst_n (rst_logic_n),
    .clear (counter_clear),
    .step  (1'b1),
    .value (cycles)
  );

  me_counter #(
    .STEP_BITS (4)
  ) u_array_busy (
    .clk   (clk),
    .rst_n (rst_logic_n),
    .clear (counter_clear),
    .step  (busy_sum_q),
    .value (array_busy)
  );

  // Register decode
  logic        readable;
  logic        writable;
  logic [31:0] read_value;

  always_comb begin
    readable = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (cross_register)
      REG_ID: read_value = DESIGN_ID;
      REG_ARRAY_UNITS: read_value = 32'(ARRAY_UNITS);
      REG_WEIGHTS_LO: begin
        read_value = weights[31:0];
        writable = 1'b1;
      end
      REG_WEIGHTS_HI: begin
        read_value = weights[63:32];
        writable = 1'b1;
      end
      REG_RUN_LENGTH: begin
        read_value = 32'(run_length);
        writable = 1'b1;
      end
      REG_STATUS: read_value = {16'd0, waiting_q, ~idle_q};
      REG_CYCLES: read_value = cycles;
      REG_ARRAY_BUSY: read_value = array_busy;
      REG_FILL_STALL: read_value = fill_stall;
      REG_FILL_BEATS: read_value = fill_beats;
      REG_SEARCHES: read_value = searches;
      REG_FILL_LATENCY: read_value = 32'(fill_latency);
      REG_COUNTER_CLEAR: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      default: readable = 1'b0;
    endcase
  end

  // Access, made once per request
  logic armed_q;
  logic access;
  logic access_error;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      armed_q <= 1'b0;
    end else if (!request) begin
      armed_q <= 1'b1;
    end
  end

  assign access = armed_q && request && !cross_acknowledge;
  assign access_error = cross_write ? !writable : !readable;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      cross_acknowledge <= 1'b0;
    end else if (access) begin
      cross_acknowledge <= 1'b1;
    end else if (!request) begin
      cross_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      cross_error <= access_error;
      if (cross_write || access_error) begin
        cross_read_data <= '0;
      end else begin
        cross_read_data <= read_value;
      end
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      weights <= 64'h0101_0101_0101_0101;
      run_length <= 4'd4;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= access && cross_write && cross_register == REG_COUNTER_CLEAR;
      if (access && cross_write) begin
        case (cross_register)
          REG_WEIGHTS_LO: weights[31:0] <= cross_write_data;
          REG_WEIGHTS_HI: weights[63:32] <= cross_write_data;
          REG_RUN_LENGTH: begin
            if (cross_write_data[3:0] == 4'd0) begin
              run_length <= 4'd1;
            end else begin
              run_length <= cross_write_data[3:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
