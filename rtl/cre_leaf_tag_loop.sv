// Read-modify-write pipeline of the tag table, with the same-tag bypass and the FP32 lanes.
module cre_leaf_tag_loop #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic         issue_cfg,
  input  logic [1:0]   issue_port,
  input  logic [6:0]   issue_tag,
  input  logic [4:0]   issue_count,
  input  logic [3:0]   issue_mask,
  input  logic [127:0] issue_data,

  input  logic         done_valid,
  input  logic [6:0]   done_tag,

  output logic         ready,
  output logic         busy,
  output logic [2:0]   forwards_in_flight,
  output logic         outside_event,
  output logic         duplicate_event,

  output logic         partial_valid,
  output logic [6:0]   partial_tag,
  output logic [6:0]   partial_count,
  output logic [3:0]   partial_ports,
  output logic [255:0] partial_data,

  output logic         meta_read_enable,
  output logic [6:0]   meta_read_address,
  input  logic [63:0]  meta_read_data,
  output logic         meta_write_enable,
  output logic [6:0]   meta_write_address,
  output logic [63:0]  meta_write_data,
  output logic [63:0]  meta_write_mask,

  output logic [3:0]   sum_read_enable,
  output logic [27:0]  sum_read_address,
  input  logic [255:0] sum_read_data,
  output logic [3:0]   sum_write_enable,
  output logic [27:0]  sum_write_address,
  output logic [255:0] sum_write_data
);

  localparam int CHUNKS = 8 / LANES;
  localparam int CHUNK_VALUE_BITS = 16 * LANES;
  localparam int CHUNK_SUM_BITS = 32 * LANES;
  localparam int REST_BITS = 128 - CHUNK_VALUE_BITS;
  localparam int MACROS_PER_CHUNK = LANES / 2;
  localparam logic [1:0] LAST_CHUNK = 2'(CHUNKS - 1);
  localparam logic [15:0] NEGATIVE_ZERO = 16'h8000;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("cre_leaf_tag_loop supports LANES 2 and 4 only");
  end

  // ================================================================
  // META SWEEP
  // ================================================================

  logic       sweep_active;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign ready = !sweep_active;

  // ================================================================
  // DECLARATIONS SHARED BY THE STAGES
  // ================================================================

  logic                      done_pending;
  logic [6:0]                done_pending_tag;
  logic                      done_write;

  logic                      s2_valid;
  logic [6:0]                s2_tag;
  logic                      s2_write;
  logic                      s2_accept;
  logic                      s2_first;
  logic                      s2_forward;
  logic [6:0]                s2_count;
  logic [3:0]                s2_ports;
  logic [15:0]               meta_new;              // meta word of the last decided operation

  logic                      out_active;
  logic [1:0]                out_chunk;
  logic [6:0]                out_tag;
  logic                      out_accept;
  logic                      out_first;
  logic                      out_forward;
  logic [6:0]                out_count;
  logic [3:0]                out_ports;

  logic [CHUNK_SUM_BITS-1:0] result;
  logic [CHUNK_SUM_BITS-1:0] history [CHUNKS-1];    // results of the previous cycles, newest first

  // ================================================================
  // OPERATION REGISTER (S0)
  // ================================================================

  logic         op_valid;
  logic         op_cfg;
  logic [1:0]   op_port;
  logic [6:0]   op_tag;
  logic [4:0]   op_count;
  logic [3:0]   op_mask;
  logic [127:0] op_data;
  logic         op_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  cre_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_cfg <= issue_cfg;
    op_port <= issue_port;
    op_tag <= issue_tag;
    op_count <= issue_count;
    op_mask <= issue_mask;
    op_data <= issue_data;
  end

  // SAME-TAG COMPARE
  // Matches are taken here, a cycle ahead, so that only the data mux follows the macro outputs.
  // The operation two cycles older is still in the adder, and the one three cycles older is
  // being written while this one reads. Older ones are already in the macros.
  logic match_recent;
  logic match_older;
  logic meta_recent;
  logic done_hit_op;

  assign match_recent = s2_valid && s2_accept && s2_tag == op_tag;
  assign match_older = out_active && out_chunk == 2'd0 && out_accept && out_tag == op_tag;
  assign meta_recent = s2_valid && s2_tag == op_tag;
  assign done_hit_op = done_write && done_pending_tag == op_tag;

  // ================================================================
  // META DECISION (S1)
  // ================================================================

  logic       s1_valid;
  logic       s1_cfg;
  logic [3:0] s1_port;
  logic [6:0] s1_tag;
  logic [4:0] s1_count;
  logic [3:0] s1_mask;
  logic       s1_meta_recent;
  logic       s1_done_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_cfg <= op_cfg;
    s1_port <= 4'b0001 << op_port;
    s1_tag <= op_tag;
    s1_count <= op_count;
    s1_mask <= op_mask;
    s1_meta_recent <= meta_recent;
    s1_done_hit <= done_hit_op;
  end

  // META BYPASS AND DONE CLEAR
  // A done message written while this operation is between its read and its write clears the
  // round fields of its copy too, so the write-back cannot bring them back.
  logic [15:0] meta_current;
  logic        clear_round;
  logic [15:0] meta_in;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] meta_read_unused;       // the upper bits of the meta word are never written
  /* verilator lint_on UNUSEDSIGNAL */

  assign meta_read_unused = meta_read_data[63:16];

  assign meta_current = s1_meta_recent ? meta_new : meta_read_data[15:0];
  assign clear_round = s1_done_hit || (done_write && done_pending_tag == s1_tag);
  assign meta_in = clear_round ? {12'h000, meta_current[3:0]} : meta_current;

  logic [15:0] update_meta;
  logic        update_write;
  logic        update_accept;
  logic        update_first;
  logic        update_forward;
  logic        update_outside;
  logic        update_duplicate;
  logic [6:0]  update_count;
  logic [3:0]  update_ports;

  cre_leaf_meta_update u_update (
    .meta_in       (meta_in),
    .cfg           (s1_cfg),
    .port          (s1_port),
    .count         (s1_count),
    .new_mask      (s1_mask),
    .meta_out      (update_meta),
    .write         (update_write),
    .accept        (update_accept),
    .first         (update_first),
    .forward       (update_forward),
    .outside       (update_outside),
    .duplicate     (update_duplicate),
    .forward_count (update_count),
    .forward_ports (update_ports)
  );

  assign outside_event = s1_valid && update_outside;
  assign duplicate_event = s1_valid && update_duplicate;

  // ================================================================
  // DECIDED OPERATION (S2), META WRITE-BACK
  // ================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag <= s1_tag;
      s2_write <= update_write;
      s2_accept <= update_accept;
      s2_first <= update_first;
      s2_forward <= update_forward;
      s2_count <= update_count;
      s2_ports <= update_ports;
      meta_new <= update_meta;
    end
  end

  // DONE MESSAGE
  // It takes the meta write port in any cycle that the loop leaves free.
  logic loop_meta_write;

  assign loop_meta_write = s2_valid && s2_write;
  assign done_write = done_pending && !loop_meta_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
    end else if (done_valid) begin
      done_pending <= 1'b1;
    end else if (done_write) begin
      done_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      done_pending_tag <= done_tag;
    end
  end

  // META MACRO
  assign meta_read_enable = op_valid;
  assign meta_read_address = op_tag;
  assign meta_write_enable = sweep_active || loop_meta_write || done_write;
  assign meta_write_address = sweep_active ? sweep_address : (loop_meta_write ? s2_tag : done_pending_tag);
  assign meta_write_data = {48'h0, loop_meta_write ? meta_new : 16'h0000};
  assign meta_write_mask = {48'h0, 12'hFFF, {4{!done_write}}};

  // ================================================================
  // ADDER INPUT STAGE
  // ================================================================

  logic                      st1_active;
  logic [1:0]                st1_chunk;
  logic [6:0]                st1_tag;
  logic                      st1_cfg;
  logic                      st1_recent;
  logic                      st1_older;

  logic                      st1_active_next;
  logic [1:0]                st1_chunk_next;
  logic                      st1_recent_next;
  logic                      st1_older_next;
  logic                      first_next;            // first flag of the operation at the adder output next cycle

  assign first_next = s2_valid ? s2_first : out_first;

  // CHUNK SEQUENCE
  always_comb begin
    st1_active_next = 1'b0;
    st1_chunk_next = st1_chunk + 2'd1;
    st1_recent_next = st1_recent;
    st1_older_next = st1_older;
    if (op_valid) begin
      st1_active_next = 1'b1;
      st1_chunk_next = 2'd0;
      st1_recent_next = match_recent;
      st1_older_next = match_older;
    end else if (st1_active && st1_chunk != LAST_CHUNK) begin
      st1_active_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      st1_active <= 1'b0;
    end else begin
      st1_active <= st1_active_next;
    end
  end

  always_ff @(posedge clk) begin
    st1_chunk <= st1_chunk_next;
    st1_recent <= st1_recent_next;
    st1_older <= st1_older_next;
    if (op_valid) begin
      st1_tag <= op_tag;
      st1_cfg <= op_cfg;
    end
  end

  // NEW VALUES
  // A mask write adds -0 to every stored sum, which leaves every number unchanged.
  logic [CHUNK_VALUE_BITS-1:0] lane_value;
  logic [REST_BITS-1:0]        rest_value;
  logic [REST_BITS-1:0]        rest_shifted;
  logic                        operand_clk;

  cre_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid || st1_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (op_valid) begin
      lane_value <= op_cfg ? {LANES{NEGATIVE_ZERO}} : op_data[CHUNK_VALUE_BITS-1:0];
      rest_value <= op_cfg ? {(REST_BITS/16){NEGATIVE_ZERO}} : op_data[127:CHUNK_VALUE_BITS];
    end else begin
      lane_value <= rest_value[CHUNK_VALUE_BITS-1:0];
      rest_value <= rest_shifted;
    end
  end

  if (CHUNKS > 2) begin : g_rest_shift
    assign rest_shifted = {{CHUNK_VALUE_BITS{1'b0}}, rest_value[REST_BITS-1:CHUNK_VALUE_BITS]};
  end else begin : g_rest_hold
    assign rest_shifted = rest_value;
  end

  // ================================================================
  // FP32 LANES
  // ================================================================

  // The first contribution of a round keeps its exact bits, so its BF16 value runs beside the
  // adder and replaces the sum. A mask write keeps a stored NaN the same way, which works
  // because every NaN in the table has a zero low half (a widened value or the quiet NaN).
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [CHUNKS-1:0] select_stored;
    logic              select_older;
    logic              select_recent_sum;
    logic              select_recent_kept;
    logic              output_kept;
    logic              output_kept_next;
    logic [31:0]       lane_b;
    logic              lane_b_nan;
    logic [31:0]       lane_sum;
    logic [15:0]       side1_value;
    logic              side1_keep;
    logic [15:0]       side2_value;

    // OPERAND SELECT
    // Every select is a flop of its own lane, so that one AND-OR level follows the macro outputs.
    // A bypass source is always an accepted contribution, so its first flag alone tells
    // whether it carries the kept value or the sum.
    always_ff @(posedge clk) begin
      if (reset) begin
        select_stored <= '0;
        select_older <= 1'b0;
        select_recent_sum <= 1'b0;
        select_recent_kept <= 1'b0;
      end else begin
        for (int c = 0; c < CHUNKS; c++) begin
          select_stored[c] <= st1_active_next && st1_chunk_next == 2'(c) && !st1_recent_next && !st1_older_next;
        end
        select_older <= st1_active_next && st1_older_next;
        select_recent_sum <= st1_active_next && st1_recent_next && !first_next;
        select_recent_kept <= st1_active_next && st1_recent_next && first_next;
      end
    end

    always_comb begin
      lane_b = ({32{select_recent_sum}} & lane_sum) | ({32{select_recent_kept}} & {side2_value, 16'h0000});
      lane_b = lane_b | ({32{select_older}} & history[0][32*l +: 32]);
      for (int c = 0; c < CHUNKS; c++) begin
        lane_b = lane_b | ({32{select_stored[c]}} & sum_read_data[c*CHUNK_SUM_BITS + 32*l +: 32]);
      end
    end

    assign lane_b_nan = &lane_b[30:23] && |lane_b[22:0];

    cre_fp32_add u_add (
      .core_clk (clk),
      .a        ({lane_value[16*l +: 16], 16'h0000}),
      .b        (lane_b),
      .sum      (lane_sum)
    );

    always_ff @(posedge clk) begin
      side1_value <= st1_cfg ? lane_b[31:16] : lane_value[16*l +: 16];
      side1_keep <= st1_cfg && lane_b_nan;
      side2_value <= side1_value;
      output_kept <= output_kept_next;
    end

    assign output_kept_next = side1_keep || first_next;
    assign result[32*l +: 32] = output_kept ? {side2_value, 16'h0000} : lane_sum;
  end

  // ================================================================
  // ADDER OUTPUT STAGE
  // ================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      out_active <= 1'b0;
    end else if (s2_valid) begin
      out_active <= 1'b1;
    end else if (out_chunk == LAST_CHUNK) begin
      out_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      out_chunk <= 2'd0;
      out_tag <= s2_tag;
      out_accept <= s2_accept;
      out_first <= s2_first;
      out_forward <= s2_forward;
      out_count <= s2_count;
      out_ports <= s2_ports;
    end else if (out_active) begin
      out_chunk <= out_chunk + 2'd1;
    end
  end

  // HISTORY
  logic history_clk;

  cre_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (out_active),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= result;
    for (int k = 1; k < CHUNKS - 1; k++) begin
      history[k] <= history[k-1];
    end
  end

  // ================================================================
  // SUM MACROS
  // ================================================================

  for (genvar m = 0; m < 4; m++) begin : g_sum
    localparam int CHUNK = m / MACROS_PER_CHUNK;
    localparam int SLICE = m % MACROS_PER_CHUNK;

    if (CHUNK == 0) begin : g_read_first
      assign sum_read_enable[m] = op_valid;
      assign sum_read_address[7*m +: 7] = op_tag;
    end else begin : g_read_later
      assign sum_read_enable[m] = st1_active && st1_chunk == 2'(CHUNK - 1);
      assign sum_read_address[7*m +: 7] = st1_tag;
    end

    assign sum_write_enable[m] = out_active && out_accept && out_chunk == 2'(CHUNK);
    assign sum_write_address[7*m +: 7] = out_tag;
    assign sum_write_data[64*m +: 64] = result[64*SLICE +: 64];
  end

  // ================================================================
  // PARTIAL AND FLOW STATUS
  // ================================================================

  assign partial_valid = out_active && out_forward && out_chunk == LAST_CHUNK;
  assign partial_tag = out_tag;
  assign partial_count = out_count;
  assign partial_ports = out_ports;

  for (genvar c = 0; c < CHUNKS - 1; c++) begin : g_partial
    assign partial_data[c*CHUNK_SUM_BITS +: CHUNK_SUM_BITS] = history[CHUNKS-2-c];
  end
  assign partial_data[255 -: CHUNK_SUM_BITS] = result;

  // The next operation may start once the previous one has moved its last chunk into the adder.
  assign busy = op_valid || (CHUNKS > 2 && (s1_valid || s2_valid));

  // Undecided operations count as forwards.
  assign forwards_in_flight = 3'(op_valid) + 3'(s1_valid) + 3'(s2_valid && s2_forward) + 3'(out_active && out_forward);

endmodule
