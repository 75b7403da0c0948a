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
  input  logic        cfg_busy,         // a leaf still holds the write

  // COUNTERS
  output logic [4:0]  counter_clear,
  output logic [2:0]  counter_index,
  input  logic [15:0] counter_value
);

  logic request_sync;
  logic start;
  logic mask_write;
  logic waiting;
  logic [1:0] settle;
  logic cfg_busy_q;
  logic leaves_busy;
  logic release_write;

  cre_sync u_request_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .data_in   (request),
    .data_out  (request_sync)
  );

  // HANDSHAKE
  // Requests are ignored while core_ready is low, which covers the sweep after a reset.
  assign start = request_sync & core_ready & !acknowledge & !waiting & !leaves_busy;

  // A mask write is acknowledged only once no leaf holds it, so the fabric never sends the next
  // one while a leaf waits for forward room. The leaves' busy flags reach this side three cycles
  // after cfg_valid, which settle covers. The spine takes the write in its next slot, earlier.
  // A fabric reset can drop the request of a write still in a leaf, so no new request starts
  // before the leaves are clear either.
  assign leaves_busy = settle != 2'd0 | cfg_busy_q;
  assign release_write = waiting & !leaves_busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      settle <= '0;
    end else begin
      acknowledge <= request_sync & core_ready & (acknowledge | start & !mask_write | release_write);
      waiting <= request_sync & core_ready & (mask_write | waiting & !release_write);
      settle <= mask_write ? 2'd3 : settle - 2'(settle != 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_busy_q <= cfg_busy;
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
