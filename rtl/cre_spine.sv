// Spine partition: merges the leaves' FP32 partials by tag and sends the BF16 result flit.
module cre_spine #(
  parameter int LANES = 4
) (
  // CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,     // no synchronizer or bypass in the spine
  input  logic [3:0]   scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [3:0]   scan_out,

  // FORWARD, LEAF 0
  input  logic         fwd0_valid,
  input  logic [6:0]   fwd0_tag,
  input  logic [6:0]   fwd0_count,
  input  logic [3:0]   fwd0_ports,
  input  logic [255:0] fwd0_data,
  output logic         fwd0_credit,

  // FORWARD, LEAF 1
  input  logic         fwd1_valid,
  input  logic [6:0]   fwd1_tag,
  input  logic [6:0]   fwd1_count,
  input  logic [3:0]   fwd1_ports,
  input  logic [255:0] fwd1_data,
  output logic         fwd1_credit,

  // FORWARD, LEAF 2
  input  logic         fwd2_valid,
  input  logic [6:0]   fwd2_tag,
  input  logic [6:0]   fwd2_count,
  input  logic [3:0]   fwd2_ports,
  input  logic [255:0] fwd2_data,
  output logic         fwd2_credit,

  // FORWARD, LEAF 3
  input  logic         fwd3_valid,
  input  logic [6:0]   fwd3_tag,
  input  logic [6:0]   fwd3_count,
  input  logic [3:0]   fwd3_ports,
  input  logic [255:0] fwd3_data,
  output logic         fwd3_credit,

  // DONE
  output logic [3:0]   fwd_done_valid,
  output logic [6:0]   fwd_done_tag,

  // RESULT
  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic [8:0]   res_count,
  output logic [15:0]  res_mask,
  output logic [7:0]   res_order,
  output logic [127:0] res_data,
  input  logic         res_credit,

  // CONFIGURATION AND STATUS
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_tag,
  input  logic [15:0]  cfg_mask,
  output logic [2:0]   err_event,
  output logic         core_ready
);

  if (LANES != 4) begin : g_lanes_check
    $error("cre_spine is built for LANES = 4 only");
  end

  assign scan_out = '0;

  // INPUT PORT REGISTERS
  logic                core_rst_n_q;
  logic [3:0]          fwd_valid_q;
  logic [3:0][6:0]     fwd_tag_q;
  logic [3:0][6:0]     fwd_count_q;
  logic [3:0][3:0]     fwd_ports_q;
  logic [3:0][255:0]   fwd_data_q;
  logic                res_credit_q;
  logic                cfg_valid_q;
  logic [6:0]          cfg_tag_q;
  logic [15:0]         cfg_mask_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    fwd_valid_q <= {fwd3_valid, fwd2_valid, fwd1_valid, fwd0_valid};
    fwd_tag_q <= {fwd3_tag, fwd2_tag, fwd1_tag, fwd0_tag};
    fwd_count_q <= {fwd3_count, fwd2_count, fwd1_count, fwd0_count};
    fwd_ports_q <= {fwd3_ports, fwd2_ports, fwd1_ports, fwd0_ports};
    fwd_data_q <= {fwd3_data, fwd2_data, fwd1_data, fwd0_data};
    res_credit_q <= res_credit;
    cfg_valid_q <= cfg_valid;
    cfg_tag_q <= cfg_tag;
    cfg_mask_q <= cfg_mask;
  end

  // RESET, READY AND PHASE
  // Slots are two cycles long. Ops start in phase A, egress reads start in phase B.
  logic reset;
  logic swept;
  logic phase_a;

  assign reset = !core_rst_n_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      phase_a <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      phase_a <= !phase_a;
      core_ready <= swept;
    end
  end

  // INPUT BUFFERS
  logic [3:0]               take;
  logic [3:0]               write_valid;
  logic [3:0]               write_slot;
  logic [3:0]               head_valid;
  logic [3:0]               head_slot;
  logic [3:0][6:0]          head_tag;
  logic [3:0][6:0]          head_count;
  logic [3:0][3:0]          head_ports;
  logic [3:0][1:0][255:0]   entry_data;

  for (genvar leaf = 0; leaf < 4; leaf++) begin : g_buffer
    cre_spine_buffer u_buffer (
      .core_clk    (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .push        (fwd_valid_q[leaf] && swept),
      .push_tag    (fwd_tag_q[leaf]),
      .push_count  (fwd_count_q[leaf]),
      .push_ports  (fwd_ports_q[leaf]),
      .push_data   (fwd_data_q[leaf]),
      .take        (take[leaf]),
      .write_valid (write_valid[leaf]),
      .write_slot  (write_slot[leaf]),
      .head_valid  (head_valid[leaf]),
      .head_slot   (head_slot[leaf]),
      .head_tag    (head_tag[leaf]),
      .head_count  (head_count[leaf]),
      .head_ports  (head_ports[leaf]),
      .entry_data  (entry_data[leaf])
    );
  end

  // ARBITER
  logic        partial_room;
  logic        issue_valid;
  logic        issue_mask_write;
  logic [1:0]  issue_leaf;
  logic        issue_slot;
  logic [6:0]  issue_tag;
  logic [6:0]  issue_count;
  logic [3:0]  issue_ports;
  logic [15:0] issue_mask;

  cre_spine_arbiter u_arbiter (
    .core_clk         (core_clk),
    .reset            (reset),
    .decide           (swept && !phase_a),
    .partial_room     (partial_room),
    .cfg_valid        (cfg_valid_q && swept),
    .cfg_tag          (cfg_tag_q),
    .cfg_mask         (cfg_mask_q),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_tag         (head_tag),
    .head_count       (head_count),
    .head_ports       (head_ports),
    .take             (take),
    .issue_valid      (issue_valid),
    .issue_mask_write (issue_mask_write),
    .issue_leaf       (issue_leaf),
    .issue_slot       (issue_slot),
    .issue_tag        (issue_tag),
    .issue_count      (issue_count),
    .issue_ports      (issue_ports),
    .issue_mask       (issue_mask)
  );

  // FORWARD CREDITS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      {fwd3_credit, fwd2_credit, fwd1_credit, fwd0_credit} <= '0;
    end else begin
      {fwd3_credit, fwd2_credit, fwd1_credit, fwd0_credit} <= take;
    end
  end

  // TABLES
  logic         meta_read_enable;
  logic [6:0]   meta_read_address;
  logic [63:0]  meta_read_data;
  logic         meta_write_enable;
  logic [6:0]   meta_write_address;
  logic [63:0]  meta_write_data;
  logic [63:0]  meta_write_mask;
  logic         lower_read_enable;
  logic [6:0]   lower_read_address;
  logic [127:0] lower_read_data;
  logic         lower_write_enable;
  logic [6:0]   lower_write_address;
  logic [127:0] lower_write_data;
  logic         upper_read_enable;
  logic [6:0]   upper_read_address;
  logic [127:0] upper_read_data;
  logic         upper_write_enable;
  logic [6:0]   upper_write_address;
  logic [127:0] upper_write_data;

  cre_sram_128x64 u_meta (
    .clk           (core_clk),
    .read_enable   (meta_read_enable),
    .read_address  (meta_read_address),
    .read_data     (meta_read_data),
    .write_enable  (meta_write_enable),
    .write_address (meta_write_address),
    .write_data    (meta_write_data),
    .write_mask    (meta_write_mask)
  );

  // Values 0 and 1 in u_sum0, 2 and 3 in u_sum1
  cre_sram_128x64 u_sum0 (
    .clk           (core_clk),
    .read_enable   (lower_read_enable),
    .read_address  (lower_read_address),
    .read_data     (lower_read_data[63:0]),
    .write_enable  (lower_write_enable),
    .write_address (lower_write_address),
    .write_data    (lower_write_data[63:0]),
    .write_mask    ('1)
  );

  cre_sram_128x64 u_sum1 (
    .clk           (core_clk),
    .read_enable   (lower_read_enable),
    .read_address  (lower_read_address),
    .read_data     (lower_read_data[127:64]),
    .write_enable  (lower_write_enable),
    .write_address (lower_write_address),
    .write_data    (lower_write_data[127:64]),
    .write_mask    ('1)
  );

  // Values 4 and 5 in u_sum2, 6 and 7 in u_sum3
  cre_sram_128x64 u_sum2 (
    .clk           (core_clk),
    .read_enable   (upper_read_enable),
    .read_address  (upper_read_address),
    .read_data     (upper_read_data[63:0]),
    .write_enable  (upper_write_enable),
    .write_address (upper_write_address),
    .write_data    (upper_write_data[63:0]),
    .write_mask    ('1)
  );

  cre_sram_128x64 u_sum3 (
    .clk           (core_clk),
    .read_enable   (upper_read_enable),
    .read_address  (upper_read_address),
    .read_data     (upper_read_data[127:64]),
    .write_enable  (upper_write_enable),
    .write_address (upper_write_address),
    .write_data    (upper_write_data[127:64]),
    .write_mask    ('1)
  );

  // MERGE
  logic        egress_read_valid;
  logic [6:0]  egress_read_tag;
  logic        egress_upper_valid;
  logic [6:0]  egress_upper_tag;
  logic        clear_valid;
  logic [6:0]  clear_tag;
  logic [3:0]  read_leaves;
  logic [15:0] read_ports;
  logic [8:0]  read_count;
  logic [7:0]  read_order;
  logic        outside_mask;
  logic        late;
  logic        drop_valid;
  logic [1:0]  drop_leaf;
  logic [6:0]  drop_tag;
  logic        partial_in_flight;
  logic        merge_done_valid;
  logic [6:0]  merge_done_tag;

  cre_spine_merge u_merge (
    .core_clk            (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .swept               (swept),
    .issue_valid         (issue_valid),
    .issue_mask_write    (issue_mask_write),
    .issue_leaf          (issue_leaf),
    .issue_slot          (issue_slot),
    .issue_tag           (issue_tag),
    .issue_count         (issue_count),
    .issue_ports         (issue_ports),
    .issue_mask          (issue_mask),
    .entry_data          (entry_data),
    .egress_read_valid   (egress_read_valid),
    .egress_read_tag     (egress_read_tag),
    .egress_upper_valid  (egress_upper_valid),
    .egress_upper_tag    (egress_upper_tag),
    .clear_valid         (clear_valid),
    .clear_tag           (clear_tag),
    .read_leaves         (read_leaves),
    .read_ports          (read_ports),
    .read_count          (read_count),
    .read_order          (read_order),
    .meta_read_enable    (meta_read_enable),
    .meta_read_address   (meta_read_address),
    .meta_read_data      (meta_read_data),
    .meta_write_enable   (meta_write_enable),
    .meta_write_address  (meta_write_address),
    .meta_write_data     (meta_write_data),
    .meta_write_mask     (meta_write_mask),
    .lower_read_enable   (lower_read_enable),
    .lower_read_address  (lower_read_address),
    .lower_read_data     (lower_read_data),
    .lower_write_enable  (lower_write_enable),
    .lower_write_address (lower_write_address),
    .lower_write_data    (lower_write_data),
    .upper_read_enable   (upper_read_enable),
    .upper_read_address  (upper_read_address),
    .upper_read_data     (upper_read_data),
    .upper_write_enable  (upper_write_enable),
    .upper_write_address (upper_write_address),
    .upper_write_data    (upper_write_data),
    .outside_mask        (outside_mask),
    .late                (late),
    .drop_valid          (drop_valid),
    .drop_leaf           (drop_leaf),
    .drop_tag            (drop_tag),
    .partial_in_flight   (partial_in_flight),
    .done_valid          (merge_done_valid),
    .done_tag            (merge_done_tag)
  );

  // EGRESS
  logic       egress_done_valid;
  logic       drop_waiting;
  logic [3:0] egress_done_leaves;
  logic [6:0] egress_done_tag;
  logic       special;

  cre_spine_egress u_egress (
    .core_clk        (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .phase_a         (phase_a),
    .push_valid      (merge_done_valid),
    .push_tag        (merge_done_tag),
    .result_credit   (res_credit_q && swept),
    .drop_waiting    (drop_waiting),
    .read_valid      (egress_read_valid),
    .read_tag        (egress_read_tag),
    .upper_valid     (egress_upper_valid),
    .upper_tag       (egress_upper_tag),
    .read_leaves     (read_leaves),
    .read_ports      (read_ports),
    .read_count      (read_count),
    .read_order      (read_order),
    .lower_read_data (lower_read_data),
    .upper_read_data (upper_read_data),
    .clear_valid     (clear_valid),
    .clear_tag       (clear_tag),
    .done_valid      (egress_done_valid),
    .done_leaves     (egress_done_leaves),
    .done_tag        (egress_done_tag),
    .special         (special),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_count       (res_count),
    .res_mask        (res_mask),
    .res_order       (res_order),
    .res_data        (res_data)
  );

  // DONE CHANNEL
  cre_spine_done u_done (
    .core_clk          (core_clk),
    .reset             (reset),
    .phase_a           (phase_a),
    .drop_valid        (drop_valid),
    .drop_leaf         (drop_leaf),
    .drop_tag          (drop_tag),
    .partial_in_flight (partial_in_flight),
    .egress_valid      (egress_done_valid),
    .egress_leaves     (egress_done_leaves),
    .egress_tag        (egress_done_tag),
    .partial_room      (partial_room),
    .drop_waiting      (drop_waiting),
    .fwd_done_valid    (fwd_done_valid),
    .fwd_done_tag      (fwd_done_tag)
  );

  // ERROR EVENTS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      err_event <= '0;
    end else begin
      err_event <= {outside_mask, special, late};
    end
  end

endmodule
