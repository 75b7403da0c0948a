// Result egress of the spine: done-tag queue, result credits, BF16 rounding and the result flit.
module cre_spine_egress (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         phase_a,
  input  logic         push_valid,
  input  logic [6:0]   push_tag,
  input  logic         result_credit,
  input  logic         drop_waiting,

  // TABLE ACCESS
  output logic         read_valid,      // meta and values 0 to 3, phase B
  output logic [6:0]   read_tag,
  output logic         upper_valid,     // values 4 to 7, phase A
  output logic [6:0]   upper_tag,
  input  logic [3:0]   read_leaves,
  input  logic [15:0]  read_ports,
  input  logic [8:0]   read_count,
  input  logic [7:0]   read_order,
  input  logic [127:0] lower_read_data,
  input  logic [127:0] upper_read_data,
  output logic         clear_valid,
  output logic [6:0]   clear_tag,

  // COMPLETION
  output logic         done_valid,
  output logic [3:0]   done_leaves,
  output logic [6:0]   done_tag,
  output logic         special,

  // RESULT PORTS
  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic [8:0]   res_count,
  output logic [15:0]  res_mask,
  output logic [7:0]   res_order,
  output logic [127:0] res_data
);

  // DONE-TAG QUEUE
  // A tag is queued once per round and stays DONE until it leaves, so 128 entries never overflow.
  logic [6:0] queue [128];
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] queue_count;
  logic       start;

  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      queue[write_pointer] <= push_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (start) begin
        read_pointer <= read_pointer + 7'd1;
      end
      queue_count <= queue_count + 8'(push_valid) - 8'(start);
    end
  end

  // RESULT CREDITS
  // The count saturates at 255; a consumer never holds more slots than that.
  logic [7:0] credits;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(result_credit && credits != 8'd255) - 8'(start);
    end
  end

  // START
  // A result starts only with a credit in hand, so the stages below never stall. It also gives
  // way to a waiting drop, whose done message needs a phase B without a result.
  assign start = phase_a && queue_count != 8'd0 && credits != 8'd0 && !drop_waiting;

  // STAGES
  logic       stage0_valid;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic [6:0] stage0_tag;
  logic [6:0] stage1_tag;
  logic [6:0] stage2_tag;
  logic [6:0] stage3_tag;
  logic [3:0] stage2_leaves;
  logic       stage2_special;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= start;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage0_tag <= queue[read_pointer];
    stage1_tag <= stage0_tag;
    stage2_tag <= stage1_tag;
    stage3_tag <= stage2_tag;
  end

  assign read_valid = stage0_valid;
  assign read_tag = stage0_tag;
  assign upper_valid = stage1_valid;
  assign upper_tag = stage1_tag;
  assign clear_valid = stage3_valid;
  assign clear_tag = stage3_tag;

  // ROUNDING
  logic [63:0] lower_rounded;
  logic [63:0] upper_rounded;
  logic [3:0]  lower_special;
  logic [3:0]  upper_special;

  for (genvar lane = 0; lane < 4; lane++) begin : g_round
    cre_bf16_round u_lower (
      .value   (lower_read_data[32 * lane +: 32]),
      .rounded (lower_rounded[16 * lane +: 16])
    );

    cre_bf16_round u_upper (
      .value   (upper_read_data[32 * lane +: 32]),
      .rounded (upper_rounded[16 * lane +: 16])
    );

    assign lower_special[lane] = &lower_rounded[16 * lane + 7 +: 8];
    assign upper_special[lane] = &upper_rounded[16 * lane + 7 +: 8];
  end

  always_ff @(posedge core_clk) begin
    stage2_leaves <= read_leaves;
    stage2_special <= |lower_special;
  end

  assign special = stage2_valid && (stage2_special || (|upper_special));
  assign done_valid = stage2_valid;
  assign done_leaves = stage2_leaves;
  assign done_tag = stage2_tag;

  // RESULT REGISTERS
  // Values 0 to 3 and the header load a cycle ahead of res_valid. They are read only while
  // res_valid is high, and the next result cannot load them before then.
  logic         lower_clk;
  logic         upper_clk;
  logic [63:0]  res_data_lower;
  logic [63:0]  res_data_upper;

  cre_clock_gate u_lower_gate (
    .clk         (core_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  cre_clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    res_tag <= stage1_tag;
    res_count <= read_count;
    res_mask <= read_ports;
    res_order <= read_order;
    res_data_lower <= lower_rounded;
  end

  always_ff @(posedge upper_clk) begin
    res_data_upper <= upper_rounded;
  end

  assign res_data = {res_data_upper, res_data_lower};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage2_valid;
    end
  end

endmodule
