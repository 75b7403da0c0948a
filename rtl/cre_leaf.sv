// Leaf partition: four ingress ports summed by tag into partials for the spine.
module cre_leaf #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [3:0]   ing_valid,
  input  logic [27:0]  ing_tag,
  input  logic [19:0]  ing_count,
  input  logic [511:0] ing_data,
  output logic [3:0]   ing_credit,

  output logic         fwd_valid,
  output logic [6:0]   fwd_tag,
  output logic [6:0]   fwd_count,
  output logic [3:0]   fwd_ports,
  output logic [255:0] fwd_data,
  input  logic         fwd_credit,
  input  logic         fwd_done_valid,
  input  logic [6:0]   fwd_done_tag,

  input  logic         cfg_valid,
  input  logic [6:0]   cfg_tag,
  input  logic [3:0]   cfg_mask,
  output logic         cfg_busy,

  output logic [1:0]   err_event,
  output logic         core_ready
);

  // Scan chains are stitched after placement, and no logic here depends on test mode.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       test_mode_unused;
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_mode_unused = test_mode;
  assign scan_in_unused = scan_in;
  assign scan_out = 4'b0000;

  // ================================================================
  // INPUT REGISTERS
  // ================================================================

  logic         core_rst_n_q;
  logic [3:0]   ing_valid_q;
  logic [27:0]  ing_tag_q;
  logic [19:0]  ing_count_q;
  logic [511:0] ing_data_q;
  logic         fwd_credit_q;
  logic         fwd_done_valid_q;
  logic [6:0]   fwd_done_tag_q;
  logic         cfg_valid_q;
  logic [6:0]   cfg_tag_q;
  logic [3:0]   cfg_mask_q;

  // No reset here, so that nothing stands between a pin and its flop.
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    ing_valid_q <= ing_valid;
    ing_tag_q <= ing_tag;
    ing_count_q <= ing_count;
    ing_data_q <= ing_data;
    fwd_credit_q <= fwd_credit;
    fwd_done_valid_q <= fwd_done_valid;
    fwd_done_tag_q <= fwd_done_tag;
    cfg_valid_q <= cfg_valid;
    cfg_tag_q <= cfg_tag;
    cfg_mask_q <= cfg_mask;
  end

  logic reset;
  logic ready;
  logic [3:0] arrive;

  assign reset = !core_rst_n_q;

  // Inputs are ignored until the meta sweep is done.
  assign arrive = ing_valid_q & {4{ready}};

  // ================================================================
  // INGRESS QUEUES
  // ================================================================

  logic [3:0]   pop;
  logic [27:0]  head_tag;
  logic [19:0]  head_count;
  logic [511:0] head_data;

  for (genvar p = 0; p < 4; p++) begin : g_port
    cre_leaf_fifo u_fifo (
      .clk        (core_clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (arrive[p]),
      .push_tag   (ing_tag_q[7*p +: 7]),
      .push_count (ing_count_q[5*p +: 5]),
      .push_data  (ing_data_q[128*p +: 128]),
      .pop        (pop[p]),
      .head_tag   (head_tag[7*p +: 7]),
      .head_count (head_count[5*p +: 5]),
      .head_data  (head_data[128*p +: 128])
    );
  end

  // ================================================================
  // ARBITER
  // ================================================================

  logic         loop_busy;
  logic         forward_room;
  logic         cfg_pending;
  logic         issue_valid;
  logic         issue_cfg;
  logic [1:0]   issue_port;
  logic [6:0]   issue_tag;
  logic [4:0]   issue_count;
  logic [3:0]   issue_mask;
  logic [127:0] issue_data;

  cre_leaf_arbiter u_arbiter (
    .clk          (core_clk),
    .reset        (reset),
    .ready        (ready),
    .arrive       (arrive),
    .head_tag     (head_tag),
    .head_count   (head_count),
    .head_data    (head_data),
    .cfg_valid    (cfg_valid_q && ready),
    .cfg_tag      (cfg_tag_q),
    .cfg_mask     (cfg_mask_q),
    .loop_busy    (loop_busy),
    .forward_room (forward_room),
    .pop          (pop),
    .cfg_pending  (cfg_pending),
    .issue_valid  (issue_valid),
    .issue_cfg    (issue_cfg),
    .issue_port   (issue_port),
    .issue_tag    (issue_tag),
    .issue_count  (issue_count),
    .issue_mask   (issue_mask),
    .issue_data   (issue_data)
  );

  // The top holds the acknowledge of a mask write while any leaf still has it in hand.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= cfg_valid_q && ready || cfg_pending && !issue_cfg;
    end
  end

  // ================================================================
  // TAG LOOP
  // ================================================================

  logic         meta_read_enable;
  logic [6:0]   meta_read_address;
  logic [63:0]  meta_read_data;
  logic         meta_write_enable;
  logic [6:0]   meta_write_address;
  logic [63:0]  meta_write_data;
  logic [63:0]  meta_write_mask;
  logic [3:0]   sum_read_enable;
  logic [27:0]  sum_read_address;
  logic [255:0] sum_read_data;
  logic [3:0]   sum_write_enable;
  logic [27:0]  sum_write_address;
  logic [255:0] sum_write_data;

  logic [2:0]   forwards_in_flight;
  logic         outside_event;
  logic         duplicate_event;
  logic         partial_valid;
  logic [6:0]   partial_tag;
  logic [6:0]   partial_count;
  logic [3:0]   partial_ports;
  logic [255:0] partial_data;

  cre_leaf_tag_loop #(
    .LANES (LANES)
  ) u_tag_loop (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_cfg          (issue_cfg),
    .issue_port         (issue_port),
    .issue_tag          (issue_tag),
    .issue_count        (issue_count),
    .issue_mask         (issue_mask),
    .issue_data         (issue_data),
    .done_valid         (fwd_done_valid_q && ready),
    .done_tag           (fwd_done_tag_q),
    .ready              (ready),
    .busy               (loop_busy),
    .forwards_in_flight (forwards_in_flight),
    .outside_event      (outside_event),
    .duplicate_event    (duplicate_event),
    .partial_valid      (partial_valid),
    .partial_tag        (partial_tag),
    .partial_count      (partial_count),
    .partial_ports      (partial_ports),
    .partial_data       (partial_data),
    .meta_read_enable   (meta_read_enable),
    .meta_read_address  (meta_read_address),
    .meta_read_data     (meta_read_data),
    .meta_write_enable  (meta_write_enable),
    .meta_write_address (meta_write_address),
    .meta_write_data    (meta_write_data),
    .meta_write_mask    (meta_write_mask),
    .sum_read_enable    (sum_read_enable),
    .sum_read_address   (sum_read_address),
    .sum_read_data      (sum_read_data),
    .sum_write_enable   (sum_write_enable),
    .sum_write_address  (sum_write_address),
    .sum_write_data     (sum_write_data)
  );

  // ================================================================
  // TAG TABLE MACROS
  // ================================================================

  // Sum write masks are tied high to avoid hold buffers on 256 macro inputs.
  cre_sram_128x64 u_sum0 (
    .clk           (core_clk),
    .read_enable   (sum_read_enable[0]),
    .read_address  (sum_read_address[6:0]),
    .read_data     (sum_read_data[63:0]),
    .write_enable  (sum_write_enable[0]),
    .write_address (sum_write_address[6:0]),
    .write_data    (sum_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  cre_sram_128x64 u_sum1 (
    .clk           (core_clk),
    .read_enable   (sum_read_enable[1]),
    .read_address  (sum_read_address[13:7]),
    .read_data     (sum_read_data[127:64]),
    .write_enable  (sum_write_enable[1]),
    .write_address (sum_write_address[13:7]),
    .write_data    (sum_write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  cre_sram_128x64 u_sum2 (
    .clk           (core_clk),
    .read_enable   (sum_read_enable[2]),
    .read_address  (sum_read_address[20:14]),
    .read_data     (sum_read_data[191:128]),
    .write_enable  (sum_write_enable[2]),
    .write_address (sum_write_address[20:14]),
    .write_data    (sum_write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  cre_sram_128x64 u_sum3 (
    .clk           (core_clk),
    .read_enable   (sum_read_enable[3]),
    .read_address  (sum_read_address[27:21]),
    .read_data     (sum_read_data[255:192]),
    .write_enable  (sum_write_enable[3]),
    .write_address (sum_write_address[27:21]),
    .write_data    (sum_write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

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

  // ================================================================
  // FORWARD PATH
  // ================================================================

  cre_leaf_forward u_forward (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .partial_valid      (partial_valid),
    .partial_tag        (partial_tag),
    .partial_count      (partial_count),
    .partial_ports      (partial_ports),
    .partial_data       (partial_data),
    .forwards_in_flight (forwards_in_flight),
    .credit_return      (fwd_credit_q),
    .room               (forward_room),
    .fwd_valid          (fwd_valid),
    .fwd_tag            (fwd_tag),
    .fwd_count          (fwd_count),
    .fwd_ports          (fwd_ports),
    .fwd_data           (fwd_data)
  );

  // ================================================================
  // OUTPUT REGISTERS
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ing_credit <= 4'b0000;
      err_event <= 2'b00;
      core_ready <= 1'b0;
    end else begin
      ing_credit <= pop;
      err_event <= {duplicate_event, outside_event};
      core_ready <= ready;
    end
  end

endmodule
