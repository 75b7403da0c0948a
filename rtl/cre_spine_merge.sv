// Tag loop of the spine: meta and sum reads, same-tag bypass, FP32 merge and write-back.
module cre_spine_merge (
  input  logic              core_clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              swept,

  // ISSUE
  input  logic              issue_valid,
  input  logic              issue_mask_write,
  input  logic [1:0]        issue_leaf,
  input  logic              issue_slot,
  input  logic [6:0]        issue_tag,
  input  logic [6:0]        issue_count,
  input  logic [3:0]        issue_ports,
  input  logic [15:0]       issue_mask,
  input  logic [7:0][255:0] entry_data,          // buffer entry 2 * leaf + slot

  // EGRESS ACCESS
  input  logic              egress_read_valid,   // meta and values 0 to 3
  input  logic [6:0]        egress_read_tag,
  input  logic              egress_upper_valid,  // values 4 to 7
  input  logic [6:0]        egress_upper_tag,
  input  logic              clear_valid,
  input  logic [6:0]        clear_tag,
  output logic [3:0]        read_leaves,
  output logic [15:0]       read_ports,
  output logic [8:0]        read_count,
  output logic [7:0]        read_order,

  // MACROS
  output logic              meta_read_enable,
  output logic [6:0]        meta_read_address,
  input  logic [63:0]       meta_read_data,
  output logic              meta_write_enable,
  output logic [6:0]        meta_write_address,
  output logic [63:0]       meta_write_data,
  output logic [63:0]       meta_write_mask,
  output logic              lower_read_enable,
  output logic [6:0]        lower_read_address,
  input  logic [127:0]      lower_read_data,
  output logic              lower_write_enable,
  output logic [6:0]        lower_write_address,
  output logic [127:0]      lower_write_data,
  output logic              upper_read_enable,
  output logic [6:0]        upper_read_address,
  input  logic [127:0]      upper_read_data,
  output logic              upper_write_enable,
  output logic [6:0]        upper_write_address,
  output logic [127:0]      upper_write_data,

  // OUTCOMES
  output logic              outside_mask,
  output logic              late,
  output logic              drop_valid,
  output logic [1:0]        drop_leaf,
  output logic [6:0]        drop_tag,
  output logic              partial_in_flight,
  output logic              done_valid,
  output logic [6:0]        done_tag
);

  // META WORD
  typedef struct packed {
    logic [8:0]  spare;
    logic [1:0]  state;
    logic [7:0]  order;   // merged leaves, first at [1:0]
    logic [8:0]  count;
    logic [15:0] ports;
    logic [3:0]  leaves;
    logic [15:0] mask;
  } meta_t;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  // Every field but the mask
  localparam logic [63:0] ROUND_FIELDS = {9'd0, 2'b11, 8'hff, 9'h1ff, 16'hffff, 4'hf, 16'h0000};

  typedef struct packed {
    logic        mask_write;
    logic [1:0]  leaf;
    logic [6:0]  tag;
    logic [6:0]  count;
    logic [3:0]  ports;
    logic [15:0] mask;
  } operation_t;

  function automatic logic [3:0] leaf_set(input logic [15:0] mask);
    for (int leaf = 0; leaf < 4; leaf++) begin
      leaf_set[leaf] = |mask[4 * leaf +: 4];
    end
  endfunction

  // SWEEP
  logic [6:0] sweep_address;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweep_address <= '0;
      swept <= 1'b0;
    end else if (!swept) begin
      sweep_address <= sweep_address + 7'd1;
      swept <= sweep_address == 7'd127;
    end
  end

  // STAGES
  // An op enters stage 0 in phase A and moves on every cycle. Stage 0 reads the meta word and
  // values 0 to 3, stage 1 reads values 4 to 7 and adds values 0 to 3, stage 2 decides and adds
  // values 4 to 7, stage 3 writes meta and values 0 to 3, stage 4 writes values 4 to 7.
  operation_t issue_operation;
  logic       stage0_valid;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  operation_t stage0_operation;
  operation_t stage1_operation;
  operation_t stage2_operation;
  logic       stage0_slot;
  logic       stage1_slot;

  always_comb begin
    issue_operation.mask_write = issue_mask_write;
    issue_operation.leaf = issue_leaf;
    issue_operation.tag = issue_tag;
    issue_operation.count = issue_count;
    issue_operation.ports = issue_ports;
    issue_operation.mask = issue_mask;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage0_operation <= issue_operation;
    stage1_operation <= stage0_operation;
    stage2_operation <= stage1_operation;
    stage0_slot <= issue_slot;
    stage1_slot <= stage0_slot;
  end

  // DECISION
  meta_t      stage2_meta;
  meta_t      next_meta;
  logic [3:0] leaf_bit;
  logic [3:0] current_set;
  logic [3:0] new_set;
  logic [3:0] merged_leaves;
  logic [1:0] position;
  logic       outside;
  logic       late_partial;
  logic       accept;
  logic       first;
  logic       closes;

  always_comb begin
    leaf_bit = 4'b0001 << stage2_operation.leaf;
    current_set = leaf_set(stage2_meta.mask);
    new_set = leaf_set(stage2_operation.mask);
    merged_leaves = stage2_meta.leaves | leaf_bit;
    position = 2'(stage2_meta.leaves[0]) + 2'(stage2_meta.leaves[1])
             + 2'(stage2_meta.leaves[2]) + 2'(stage2_meta.leaves[3]);

    outside = !stage2_operation.mask_write && (current_set & leaf_bit) == 4'b0;
    late_partial = !stage2_operation.mask_write && !outside
                 && (stage2_meta.state == DONE || (stage2_meta.leaves & leaf_bit) != 4'b0);
    accept = stage2_valid && !stage2_operation.mask_write && !outside && !late_partial;
    first = stage2_meta.state == IDLE;

    next_meta = stage2_meta;
    closes = 1'b0;
    if (stage2_operation.mask_write) begin
      next_meta.mask = stage2_operation.mask;
      closes = stage2_meta.state == OPEN && (new_set & ~stage2_meta.leaves) == 4'b0;
    end else if (accept) begin
      next_meta.leaves = merged_leaves;
      next_meta.ports = stage2_meta.ports | (16'(stage2_operation.ports) << (4 * stage2_operation.leaf));
      next_meta.count = stage2_meta.count + 9'(stage2_operation.count);
      next_meta.order = stage2_meta.order | (8'(stage2_operation.leaf) << (2 * position));
      next_meta.state = OPEN;
      closes = (current_set & ~merged_leaves) == 4'b0;
    end
    if (closes) begin
      next_meta.state = DONE;
    end

    // The egress clear lands in this cycle's write slot, ahead of this op's write-back, so this
    // op is ordered before the clear and must not write the old round back.
    if (clear_valid && clear_tag == stage2_operation.tag) begin
      next_meta = next_meta & ~ROUND_FIELDS;
    end
  end

  assign outside_mask = stage2_valid && outside;
  assign late = stage2_valid && late_partial;
  assign drop_valid = outside_mask || late;
  assign drop_leaf = stage2_operation.leaf;
  assign drop_tag = stage2_operation.tag;
  assign partial_in_flight = stage1_valid && !stage1_operation.mask_write;

  // SAME-TAG FLAGS
  // The op one slot ahead sits in stage 2 while this one is in stage 0, and its outcome is
  // already known. The selects for this op's meta word and adder operands are registered now,
  // so only a short AND-OR sits between the macro outputs and the adders.
  logic follows;
  logic previous_writes;
  logic stage1_meta_bypass;
  logic stage1_clear;
  logic stage1_use_sum;
  logic stage1_use_partial;

  assign follows = stage0_valid && stage2_valid && stage0_operation.tag == stage2_operation.tag;
  assign previous_writes = follows && accept;

  always_ff @(posedge core_clk) begin
    stage1_meta_bypass <= follows;
    stage1_clear <= stage0_valid && clear_valid && clear_tag == stage0_operation.tag;
    stage1_use_sum <= previous_writes && !first;
    stage1_use_partial <= previous_writes && first;
  end

  // META READ
  // The read in stage 0 shares its clock edge with the previous op's write and with a clear,
  // so both are applied here.
  meta_t stage3_meta;
  meta_t meta_source;

  assign meta_source = stage1_meta_bypass ? stage3_meta : meta_t'(meta_read_data);

  always_ff @(posedge core_clk) begin
    stage2_meta <= stage1_clear ? meta_source & ~ROUND_FIELDS : meta_source;
  end

  // OPERAND SELECTS
  logic        select_lower;
  logic        select_upper;
  logic        select_sum;
  logic        select_partial;
  logic [15:0] next_half_select;
  logic [15:0] half_select;              // bit 2 * entry + half

  always_comb begin
    next_half_select = '0;
    if (stage0_valid) begin
      next_half_select[{stage0_operation.leaf, stage0_slot, 1'b0}] = 1'b1;
    end
    if (stage1_valid) begin
      next_half_select[{stage1_operation.leaf, stage1_slot, 1'b1}] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    select_lower <= stage0_valid && !previous_writes;
    select_upper <= stage1_valid && !stage1_use_sum && !stage1_use_partial;
    select_sum <= (previous_writes && !first) || (stage1_valid && stage1_use_sum);
    select_partial <= (previous_writes && first) || (stage1_valid && stage1_use_partial);
    half_select <= next_half_select;
  end

  // PARTIAL VALUES
  // The buffer entry is released when the arbiter takes it, but its data is read here in
  // stages 1 and 2. Through the port registers of both partitions a new partial reaches the
  // entry four cycles after the credit pulse at the earliest, so the data is still intact.
  logic [15:0][127:0] half_candidate;
  logic [127:0]       partial_half;

  for (genvar index = 0; index < 16; index++) begin : g_half
    assign half_candidate[index] = {128{half_select[index]}} & entry_data[index / 2][128 * (index % 2) +: 128];
  end

  always_comb begin
    partial_half = '0;
    for (int index = 0; index < 16; index++) begin
      partial_half = partial_half | half_candidate[index];
    end
  end

  // ALIGNED COPY
  // A first partial is written as it is, so its values travel beside the adders.
  logic         delay_clk;
  logic [127:0] partial_delayed;
  logic [127:0] partial_aligned;

  cre_clock_gate u_delay_gate (
    .clk         (core_clk),
    .enable      (stage1_valid || stage2_valid || stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    partial_delayed <= partial_half;
    partial_aligned <= partial_delayed;
  end

  // ADDERS
  logic [127:0] lane_sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] bypass;
    logic [31:0] running;

    // Both bypass sources are flops, so they are merged first and the late macro data meets
    // them in one AND-OR gate.
    assign bypass = ({32{select_sum}} & lane_sum[32 * lane +: 32])
                  | ({32{select_partial}} & partial_aligned[32 * lane +: 32]);
    assign running = ({32{select_lower}} & lower_read_data[32 * lane +: 32])
                   | ({32{select_upper}} & upper_read_data[32 * lane +: 32])
                   | bypass;

    cre_fp32_add u_add (
      .core_clk (core_clk),
      .a        (running),
      .b        (partial_half[32 * lane +: 32]),
      .sum      (lane_sum[32 * lane +: 32])
    );
  end

  // WRITE-BACK
  logic       stage3_accept;
  logic       stage3_first;
  logic [6:0] stage3_tag;
  logic       stage4_accept;
  logic       stage4_first;
  logic [6:0] stage4_tag;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage3_accept <= 1'b0;
      stage4_accept <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      stage3_accept <= accept;
      stage4_accept <= stage3_accept;
      done_valid <= stage2_valid && closes;
    end
  end

  always_ff @(posedge core_clk) begin
    stage3_meta <= next_meta;
    stage3_first <= first;
    stage3_tag <= stage2_operation.tag;
    stage4_first <= stage3_first;
    stage4_tag <= stage3_tag;
  end

  assign done_tag = stage3_tag;

  // META MACRO PORTS
  // Ops read in phase A and write in phase B. The egress reads in phase B and clears in
  // phase A, so no two users meet on a port.
  assign meta_read_enable = stage0_valid || egress_read_valid;
  assign meta_read_address = stage0_valid ? stage0_operation.tag : egress_read_tag;

  always_comb begin
    meta_write_enable = 1'b1;
    meta_write_address = sweep_address;
    meta_write_data = '0;
    meta_write_mask = '1;
    if (stage3_valid) begin
      meta_write_address = stage3_tag;
      meta_write_data = stage3_meta;
    end else if (clear_valid) begin
      meta_write_address = clear_tag;
      meta_write_mask = ROUND_FIELDS;
    end else begin
      meta_write_enable = !swept && !reset;
    end
  end

  // SUM MACRO PORTS
  assign lower_read_enable = stage0_valid || egress_read_valid;
  assign lower_read_address = stage0_valid ? stage0_operation.tag : egress_read_tag;
  assign lower_write_enable = stage3_accept;
  assign lower_write_address = stage3_tag;
  assign lower_write_data = stage3_first ? partial_aligned : lane_sum;

  assign upper_read_enable = stage1_valid || egress_upper_valid;
  assign upper_read_address = stage1_valid ? stage1_operation.tag : egress_upper_tag;
  assign upper_write_enable = stage4_accept;
  assign upper_write_address = stage4_tag;
  assign upper_write_data = stage4_first ? partial_aligned : lane_sum;

  // EGRESS FIELDS
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t read_meta;                      // the egress needs no mask or state
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_meta = meta_read_data;
  assign read_leaves = read_meta.leaves;
  assign read_ports = read_meta.ports;
  assign read_count = read_meta.count;
  assign read_order = read_meta.order;

endmodule
