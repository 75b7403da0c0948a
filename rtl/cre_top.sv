// Top level of the combine engine: port registers, configuration, counters and partitions.
module cre_top (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  // INGRESS
  input  logic [15:0]   ing_valid,
  input  logic [111:0]  ing_tag,
  input  logic [79:0]   ing_count,
  input  logic [2047:0] ing_data,
  output logic [15:0]   ing_credit,

  // RESULT
  output logic          res_valid,
  output logic [6:0]    res_tag,
  output logic [8:0]    res_count,
  output logic [15:0]   res_mask,
  output logic [7:0]    res_order,
  output logic [127:0]  res_data,
  input  logic          res_credit,
  output logic          core_ready,

  // AHB-LITE
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]   scan_in,      // [4:0] reach the top's own chains only after stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]   scan_out
);

  logic         core_reset_n;
  logic         ready_next;
  logic         ready_last;
  logic [2:0]   initial_cycles;
  logic         initial_credit;

  // Port-side flits and credits, global port order
  logic [15:0]  flit_valid;
  logic [111:0] flit_tag;
  logic [79:0]  flit_count;
  logic [2047:0] flit_data;
  logic [15:0]  leaf_credit;
  logic [15:0]  no_credit;

  // Leaf ports, local port order
  logic [3:0]   leaf_ing_valid [4];
  logic [27:0]  leaf_ing_tag [4];
  logic [19:0]  leaf_ing_count [4];
  logic [511:0] leaf_ing_data [4];
  logic [3:0]   leaf_ing_credit [4];
  logic         leaf_fwd_valid [4];
  logic [6:0]   leaf_fwd_tag [4];
  logic [6:0]   leaf_fwd_count [4];
  logic [3:0]   leaf_fwd_ports [4];
  logic [255:0] leaf_fwd_data [4];
  logic [3:0]   leaf_cfg_mask [4];
  logic [3:0]   leaf_cfg_busy;
  logic [1:0]   leaf_err_event [4];
  logic [3:0]   leaf_ready;
  logic [3:0]   spine_fwd_ports [4];  // global port order

  // Spine ports
  logic [3:0]   fwd_credit;
  logic [3:0]   fwd_done_valid;
  logic [6:0]   fwd_done_tag;
  logic         spine_res_valid;
  logic [6:0]   spine_res_tag;
  logic [8:0]   spine_res_count;
  logic [15:0]  spine_res_mask;
  logic [7:0]   spine_res_order;
  logic [127:0] spine_res_data;
  logic         spine_res_credit;
  logic [2:0]   spine_err_event;
  logic         spine_ready;

  // Configuration and counters
  logic         request;
  logic         request_write;
  logic         request_counter;
  logic [6:0]   request_index;
  logic [15:0]  request_data;
  logic         acknowledge;
  logic [15:0]  read_data;
  logic         cfg_valid;
  logic [6:0]   cfg_tag;
  logic [15:0]  cfg_mask;
  logic [4:0]   counter_clear;
  logic [2:0]   counter_index;
  logic [15:0]  counter_value;

  // CORE RESET
  cre_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  // CORE READY
  assign ready_next = core_reset_n & (&leaf_ready) & spine_ready;

  always_ff @(posedge core_clk) begin
    core_ready <= ready_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= core_ready;
    end
  end

  // INITIAL CREDITS
  // ready_next is core_ready one cycle early, so the four pulses line up with the first
  // four cycles of core_ready at the pins.
  assign initial_credit = ready_next & (initial_cycles != 3'd4);

  always_ff @(posedge core_clk) begin
    if (!ready_next) begin
      initial_cycles <= 3'd0;
    end else if (initial_cycles != 3'd4) begin
      initial_cycles <= initial_cycles + 3'd1;
    end
  end

  // INGRESS PORTS
  for (genvar p = 0; p < 16; p++) begin : gen_port
    cre_ingress_port u_port (
      .core_clk       (core_clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (scan_en),
      .ready_last     (ready_last),
      .initial_credit (initial_credit),
      .pin_valid      (ing_valid[p]),
      .pin_tag        (ing_tag[7*p +: 7]),
      .pin_count      (ing_count[5*p +: 5]),
      .pin_data       (ing_data[128*p +: 128]),
      .pin_credit     (ing_credit[p]),
      .leaf_valid     (flit_valid[p]),
      .leaf_tag       (flit_tag[7*p +: 7]),
      .leaf_count     (flit_count[5*p +: 5]),
      .leaf_data      (flit_data[128*p +: 128]),
      .leaf_credit    (leaf_credit[p]),
      .no_credit      (no_credit[p])
    );
  end

  // PORT TO LEAF WIRING
  // Leaves 2 and 3 are placed mirrored, so their local port 0 serves the east port.
  for (genvar l = 0; l < 4; l++) begin : gen_leaf_wiring
    for (genvar i = 0; i < 4; i++) begin : gen_local
      localparam int PORT = (l < 2) ? 4 * l + i : 4 * l + 3 - i;

      assign leaf_ing_valid[l][i] = flit_valid[PORT];
      assign leaf_ing_tag[l][7*i +: 7] = flit_tag[7*PORT +: 7];
      assign leaf_ing_count[l][5*i +: 5] = flit_count[5*PORT +: 5];
      assign leaf_ing_data[l][128*i +: 128] = flit_data[128*PORT +: 128];
      assign leaf_credit[PORT] = leaf_ing_credit[l][i];
      assign leaf_cfg_mask[l][i] = cfg_mask[PORT];
      assign spine_fwd_ports[l][PORT-4*l] = leaf_fwd_ports[l][i];
    end
  end

  // LEAVES
  cre_leaf u_leaf0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:5]),
    .scan_out       (scan_out[8:5]),
    .ing_valid      (leaf_ing_valid[0]),
    .ing_tag        (leaf_ing_tag[0]),
    .ing_count      (leaf_ing_count[0]),
    .ing_data       (leaf_ing_data[0]),
    .ing_credit     (leaf_ing_credit[0]),
    .fwd_valid      (leaf_fwd_valid[0]),
    .fwd_tag        (leaf_fwd_tag[0]),
    .fwd_count      (leaf_fwd_count[0]),
    .fwd_ports      (leaf_fwd_ports[0]),
    .fwd_data       (leaf_fwd_data[0]),
    .fwd_credit     (fwd_credit[0]),
    .fwd_done_valid (fwd_done_valid[0]),
    .fwd_done_tag   (fwd_done_tag),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (leaf_cfg_mask[0]),
    .cfg_busy       (leaf_cfg_busy[0]),
    .err_event      (leaf_err_event[0]),
    .core_ready     (leaf_ready[0])
  );

  cre_leaf u_leaf1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12:9]),
    .scan_out       (scan_out[12:9]),
    .ing_valid      (leaf_ing_valid[1]),
    .ing_tag        (leaf_ing_tag[1]),
    .ing_count      (leaf_ing_count[1]),
    .ing_data       (leaf_ing_data[1]),
    .ing_credit     (leaf_ing_credit[1]),
    .fwd_valid      (leaf_fwd_valid[1]),
    .fwd_tag        (leaf_fwd_tag[1]),
    .fwd_count      (leaf_fwd_count[1]),
    .fwd_ports      (leaf_fwd_ports[1]),
    .fwd_data       (leaf_fwd_data[1]),
    .fwd_credit     (fwd_credit[1]),
    .fwd_done_valid (fwd_done_valid[1]),
    .fwd_done_tag   (fwd_done_tag),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (leaf_cfg_mask[1]),
    .cfg_busy       (leaf_cfg_busy[1]),
    .err_event      (leaf_err_event[1]),
    .core_ready     (leaf_ready[1])
  );

  cre_leaf u_leaf2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[20:17]),
    .scan_out       (scan_out[20:17]),
    .ing_valid      (leaf_ing_valid[2]),
    .ing_tag        (leaf_ing_tag[2]),
    .ing_count      (leaf_ing_count[2]),
    .ing_data       (leaf_ing_data[2]),
    .ing_credit     (leaf_ing_credit[2]),
    .fwd_valid      (leaf_fwd_valid[2]),
    .fwd_tag        (leaf_fwd_tag[2]),
    .fwd_count      (leaf_fwd_count[2]),
    .fwd_ports      (leaf_fwd_ports[2]),
    .fwd_data       (leaf_fwd_data[2]),
    .fwd_credit     (fwd_credit[2]),
    .fwd_done_valid (fwd_done_valid[2]),
    .fwd_done_tag   (fwd_done_tag),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (leaf_cfg_mask[2]),
    .cfg_busy       (leaf_cfg_busy[2]),
    .err_event      (leaf_err_event[2]),
    .core_ready     (leaf_ready[2])
  );

  cre_leaf u_leaf3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:21]),
    .scan_out       (scan_out[24:21]),
    .ing_valid      (leaf_ing_valid[3]),
    .ing_tag        (leaf_ing_tag[3]),
    .ing_count      (leaf_ing_count[3]),
    .ing_data       (leaf_ing_data[3]),
    .ing_credit     (leaf_ing_credit[3]),
    .fwd_valid      (leaf_fwd_valid[3]),
    .fwd_tag        (leaf_fwd_tag[3]),
    .fwd_count      (leaf_fwd_count[3]),
    .fwd_ports      (leaf_fwd_ports[3]),
    .fwd_data       (leaf_fwd_data[3]),
    .fwd_credit     (fwd_credit[3]),
    .fwd_done_valid (fwd_done_valid[3]),
    .fwd_done_tag   (fwd_done_tag),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (leaf_cfg_mask[3]),
    .cfg_busy       (leaf_cfg_busy[3]),
    .err_event      (leaf_err_event[3]),
    .core_ready     (leaf_ready[3])
  );

  // SPINE
  cre_spine u_spine (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16:13]),
    .scan_out       (scan_out[16:13]),
    .fwd0_valid     (leaf_fwd_valid[0]),
    .fwd0_tag       (leaf_fwd_tag[0]),
    .fwd0_count     (leaf_fwd_count[0]),
    .fwd0_ports     (spine_fwd_ports[0]),
    .fwd0_data      (leaf_fwd_data[0]),
    .fwd0_credit    (fwd_credit[0]),
    .fwd1_valid     (leaf_fwd_valid[1]),
    .fwd1_tag       (leaf_fwd_tag[1]),
    .fwd1_count     (leaf_fwd_count[1]),
    .fwd1_ports     (spine_fwd_ports[1]),
    .fwd1_data      (leaf_fwd_data[1]),
    .fwd1_credit    (fwd_credit[1]),
    .fwd2_valid     (leaf_fwd_valid[2]),
    .fwd2_tag       (leaf_fwd_tag[2]),
    .fwd2_count     (leaf_fwd_count[2]),
    .fwd2_ports     (spine_fwd_ports[2]),
    .fwd2_data      (leaf_fwd_data[2]),
    .fwd2_credit    (fwd_credit[2]),
    .fwd3_valid     (leaf_fwd_valid[3]),
    .fwd3_tag       (leaf_fwd_tag[3]),
    .fwd3_count     (leaf_fwd_count[3]),
    .fwd3_ports     (spine_fwd_ports[3]),
    .fwd3_data      (leaf_fwd_data[3]),
    .fwd3_credit    (fwd_credit[3]),
    .fwd_done_valid (fwd_done_valid),
    .fwd_done_tag   (fwd_done_tag),
    .res_valid      (spine_res_valid),
    .res_tag        (spine_res_tag),
    .res_count      (spine_res_count),
    .res_mask       (spine_res_mask),
    .res_order      (spine_res_order),
    .res_data       (spine_res_data),
    .res_credit     (spine_res_credit),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (cfg_mask),
    .err_event      (spine_err_event),
    .core_ready     (spine_ready)
  );

  // RESULT EGRESS
  cre_egress_port u_egress (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .ready_last   (ready_last),
    .spine_valid  (spine_res_valid),
    .spine_tag    (spine_res_tag),
    .spine_count  (spine_res_count),
    .spine_mask   (spine_res_mask),
    .spine_order  (spine_res_order),
    .spine_data   (spine_res_data),
    .spine_credit (spine_res_credit),
    .pin_valid    (res_valid),
    .pin_tag      (res_tag),
    .pin_count    (res_count),
    .pin_mask     (res_mask),
    .pin_order    (res_order),
    .pin_data     (res_data),
    .pin_credit   (res_credit)
  );

  // AHB SLAVE AND CROSSING
  cre_ahb_slave u_ahb_slave (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_ready      (core_ready),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .request         (request),
    .request_write   (request_write),
    .request_counter (request_counter),
    .request_index   (request_index),
    .request_data    (request_data)
  );

  cre_config_crossing_core u_config_core (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .test_mode       (test_mode),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_counter (request_counter),
    .request_index   (request_index),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .cfg_valid       (cfg_valid),
    .cfg_tag         (cfg_tag),
    .cfg_mask        (cfg_mask),
    .cfg_busy        (|leaf_cfg_busy),
    .counter_clear   (counter_clear),
    .counter_index   (counter_index),
    .counter_value   (counter_value)
  );

  // ERROR COUNTERS
  cre_error_counters u_error_counters (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .leaf_outside_mask    ({leaf_err_event[3][0], leaf_err_event[2][0], leaf_err_event[1][0], leaf_err_event[0][0]}),
    .leaf_duplicate       ({leaf_err_event[3][1], leaf_err_event[2][1], leaf_err_event[1][1], leaf_err_event[0][1]}),
    .spine_duplicate      (spine_err_event[0]),
    .port_no_credit       (no_credit),
    .spine_result_special (spine_err_event[1]),
    .spine_mask_drop      (spine_err_event[2]),
    .clear                (counter_clear),
    .read_index           (counter_index),
    .read_value           (counter_value)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their outputs are tied off here.
  assign scan_out[4:0] = 5'b00000;

endmodule
