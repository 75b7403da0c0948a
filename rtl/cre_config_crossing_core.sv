// Core side of the configuration handshake: mask writes, counter clears and counter reads.
module cre_config_crossing_core (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        core_ready,

  // FABRIC SIDE
  input  logic        request,          // fabric clock domain
  input  logic        request_write,    // fabric flops, stable while request is high
  input  logic        request_counter,
  input  logic [6:0]  request_index,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [15:0] read_data,        // stable while acknowledge is high

  // CONFIGURATION
  output logic        cfg_valid,
  output logic [6:0]  cfg_tag,
  output logic [15:0] cfg_mask,

  // COUNTERS
  output logic [4:0]  counter_clear,
  output logic [2:0]  counter_index,
  input  logic [15:0] counter_value
);

  logic request_sync;
  logic start;
  logic mask_write;

  cre_sync u_request_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .data_in   (request),
    .data_out  (request_sync)
  );

  // HANDSHAKE
  // Requests are ignored while core_ready is low, which covers the sweep after a reset.
  assign start = request_sync & core_ready & !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & core_ready;
    end
  end

  // MASK WRITE
  assign mask_write = start & request_write & !request_counter;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= mask_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mask_write) begin
      cfg_tag <= request_index;
      cfg_mask <= request_data;
    end
  end

  // COUNTER CLEAR AND READ
  assign counter_index = request_index[2:0];

  for (genvar n = 0; n < 5; n++) begin : gen_clear
    assign counter_clear[n] = start & request_write & request_counter & (counter_index == 3'(n));
  end

  always_ff @(posedge core_clk) begin
    if (start & !request_write) begin
      read_data <= counter_value;
    end
  end

endmodule
