`timescale 1ns/1ps

module cre_tb;
  import cre_tb_fp::*;

  // SIZES AND LIMITS
  localparam int PORTS = 16;
  localparam int TAGS = 128;
  localparam int VALUES = 8;
  localparam int PORT_CREDITS = 4;
  localparam int CONSUMER_DEPTH = 4;
  localparam int CONSUMER_MAX_SLOTS = 255;
  localparam int MAX_FLITS = 32768;
  localparam int MAX_AHB = 8192;
  localparam int REQUEST_DEPTH = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int READY_FALL_LIMIT = 3;
  localparam int READY_RISE_LIMIT = 140;
  localparam int LATENCY_LIMIT = 24;
  localparam int THROUGHPUT_GOAL = 1980;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int CROSSING_WAITS_MIN = 2;
  localparam int CROSSING_WAITS_MAX = 10;
  localparam int CROSSING_WAITS_AFTER_RESET = 16;
  // A MASK write is acknowledged only once every leaf has taken it. A leaf waiting for forward
  // room takes it after the spine has taken one of its partials, which waits at most behind six
  // older partials, the write's own spine slot and one drop. Those 8 slots and the credit's way
  // back take about 20 core cycles, so such a write may wait 6 fabric cycles longer.
  localparam int HELD_WRITE_WAITS = 16;
  localparam real WATCHDOG_NS = 20000.0;

  // ERROR COUNTERS
  localparam int CNT_OUTSIDE_MASK = 0;
  localparam int CNT_DUPLICATE = 1;
  localparam int CNT_NO_CREDIT = 2;
  localparam int CNT_RESULT_SPECIAL = 3;
  localparam int CNT_MASK_DROP = 4;
  localparam int COUNTERS = 5;
  localparam int NO_COUNTER = 7;

  // FLIT FATES
  localparam int FATE_SUM = 0;       // in the next result of its tag
  localparam int FATE_MAYBE = 1;     // summed or dropped, either allowed
  localparam int FATE_DROP = 2;      // never summed
  localparam int FATE_LATE = 3;      // sent again near its tag's result, settled by its credit cycle

  // FLIT STATES
  localparam int FLIT_LIVE = 0;
  localparam int FLIT_SUMMED = 1;
  localparam int FLIT_DROPPED = 2;
  localparam int FLIT_CANCELLED = 3;
  localparam int FLIT_HELD = 4;      // open, but for the round after its tag's next result

  // DATA STYLES
  localparam int STYLE_NORMAL = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_PLANNED = 2;
  localparam int STYLE_SPECIAL = 3;

  // AHB
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;
  localparam int VIEW_LOW = 0;
  localparam int VIEW_HIGH = 1;
  localparam int VIEW_EITHER = 2;
  localparam int AHB_QUEUED = 0;
  localparam int AHB_ACTIVE = 1;
  localparam int AHB_DONE = 2;
  localparam int AHB_ABORTED = 3;
  localparam int TARGET_NONE = 0;
  localparam int TARGET_TRANSFER = 1;
  localparam int TARGET_IDLE = 2;
  localparam int TARGET_OTHER = 3;
  localparam logic [11:0] COUNTER_BASE = 12'h200;

  // DUT
  logic          core_clk;
  logic          core_rst_n;
  logic          fab_clk;
  logic          fab_rst_n;
  logic [15:0]   ing_valid;
  logic [111:0]  ing_tag;
  logic [79:0]   ing_count;
  logic [2047:0] ing_data;
  logic [15:0]   ing_credit;
  logic          res_valid;
  logic [6:0]    res_tag;
  logic [8:0]    res_count;
  logic [15:0]   res_mask;
  logic [7:0]    res_order;
  logic [127:0]  res_data;
  logic          res_credit;
  logic          core_ready;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          test_mode;
  logic          scan_en;
  logic [24:0]   scan_in;
  logic [24:0]   scan_out;

  cre_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ing_valid     (ing_valid),
    .ing_tag       (ing_tag),
    .ing_count     (ing_count),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_count     (res_count),
    .res_mask      (res_mask),
    .res_order     (res_order),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .core_ready    (core_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench's state and procedures are kept in a class because Verilator compiles class methods
  // once, where it would inline module tasks at every call and build for a very long time.
  class cre_bench;

    // RUN STATE
    string        test_name;
    int           errors;
    bit           random_start;

    // CORE SIDE
    int           cycle;
    int           core_reset_left;
    int           core_reset_start;
    int           core_release;
    int           first_release;
    bit           core_checks;
    bit           ready_q;
    bit           ready_fall_pending;
    int           ready_high_count;
    int           ready_rise_cycle;
    int           ready_fall_cycle;
    bit           junk_on;

    // SENDERS
    int           credit [PORTS];
    int           pend_id [PORTS][8];
    int           pend_head [PORTS];
    int           pend_count [PORTS];
    int           pending_total;
    int           leaf_seq [4];
    int           leaf_last_credit [4];
    int           last_result_cycle;
    int           shrink_id [TAGS];
    int           last_sent_id [PORTS];
    int           accepted_flits;
    int           maybe_summed;
    int           maybe_dropped;
    int           late_after_write;
    int           rogue_sent;

    logic [127:0] request_data [PORTS][REQUEST_DEPTH];
    logic [6:0]   request_tag [PORTS][REQUEST_DEPTH];
    logic [4:0]   request_count [PORTS][REQUEST_DEPTH];
    int           request_fate [PORTS][REQUEST_DEPTH];
    int           request_counter [PORTS][REQUEST_DEPTH];
    int           request_not_before [PORTS][REQUEST_DEPTH];
    bit           request_rogue [PORTS][REQUEST_DEPTH];
    int           request_head [PORTS];
    int           request_size [PORTS];
    int           requests_total;

    bit           auto_on [PORTS];
    int           auto_ring [PORTS][TAGS];
    int           auto_head [PORTS];
    int           auto_size [PORTS];
    logic [15:0]  auto_mask [TAGS];
    bit           auto_tag_on [TAGS];
    int           auto_style;
    int           auto_send_percent;

    // FLIT RECORDS
    logic [127:0] flit_data [MAX_FLITS];
    logic [6:0]   flit_tag [MAX_FLITS];
    logic [4:0]   flit_count [MAX_FLITS];
    int           flit_port [MAX_FLITS];
    int           flit_fate [MAX_FLITS];
    int           flit_state [MAX_FLITS];
    bit           flit_taken [MAX_FLITS];
    int           flit_sent [MAX_FLITS];
    int           flit_seq [MAX_FLITS];
    int           flit_credit_cycle [MAX_FLITS];
    int           flit_results_seen [MAX_FLITS];
    int           flit_total;

    // OPEN CONTRIBUTIONS PER TAG AND PORT
    int           open_id [TAGS][PORTS][4];
    int           open_size [TAGS][PORTS];
    int           live_sum;

    // RESULTS AND CONSUMER
    int           result_count [TAGS];
    int           result_cycle [TAGS];
    int           results_checked;
    int           consumer_used;
    int           consumer_owed;
    int           consumer_block_credits;
    logic         consumer_credit_last;
    int           consumer_slots;
    bit           consumer_stall;
    bit           consumer_hold;         // owed credits kept back
    int           consumer_drain_percent;

    // EXPECTED COUNTER RANGES
    int           counter_low [COUNTERS];
    int           counter_high [COUNTERS];

    // THROUGHPUT WINDOW
    bit           window_on;
    int           window_flits;

    // SOFTWARE VIEW OF THE MASKS
    logic [15:0]  tag_mask [TAGS];
    bit           order_check [TAGS];    // merge order follows the credit cycles

    // PLANNED DATA
    bit           plan_valid [TAGS];
    logic [15:0]  plan_large [TAGS][VALUES];
    logic [15:0]  plan_plus [TAGS][VALUES];
    logic [15:0]  plan_minus [TAGS][VALUES];
    bit           plan_near_tie [TAGS][VALUES];

    // AHB MASTER
    logic [1:0]   ahb_cmd_trans [MAX_AHB];
    logic         ahb_cmd_sel [MAX_AHB];
    logic [11:0]  ahb_cmd_addr [MAX_AHB];
    logic         ahb_cmd_write [MAX_AHB];
    logic [2:0]   ahb_cmd_size [MAX_AHB];
    logic [31:0]  ahb_cmd_wdata [MAX_AHB];
    int           ahb_cmd_expect [MAX_AHB];
    bit           ahb_cmd_check [MAX_AHB];
    int           ahb_cmd_low [MAX_AHB];
    int           ahb_cmd_high [MAX_AHB];
    int           ahb_cmd_reset_at [MAX_AHB];   // fab cycles after its address phase, or -1
    bit           ahb_cmd_reset_fab [MAX_AHB];
    bit           ahb_cmd_reset_core [MAX_AHB];
    int           ahb_cmd_state [MAX_AHB];
    int           ahb_cmd_resp [MAX_AHB];
    logic [31:0]  ahb_cmd_rdata [MAX_AHB];
    int           ahb_cmd_waits [MAX_AHB];
    int           ahb_cmd_drive_fab [MAX_AHB];
    int           ahb_cmd_addr_core [MAX_AHB];
    int           ahb_cmd_done_core [MAX_AHB];
    int           ahb_cmd_addr_fab [MAX_AHB];
    int           ahb_cmd_view [MAX_AHB];
    bit           ahb_cmd_held [MAX_AHB];        // a MASK write that a leaf may hold
    int           ahb_total;
    int           ahb_fifo [MAX_AHB];
    int           ahb_fifo_head;
    int           ahb_fifo_size;
    int           fab_cycle;
    int           fab_reset_left;
    int           fab_reset_start;
    bit           fab_in_reset;
    bit           fab_checks;
    int           address_id;
    int           address_target;
    int           data_id;
    int           data_target;
    bit           error_first;
    int           other_wait;
    int           fab_reset_age;
    logic         ready_fab_seen;
    int           ready_fab_edges;
    int           ready_fall_fab;
    int           core_reset_request_fab;
    int           fab_cycle_after_reset;

    // PIN DRIVES FOR THE NEXT CYCLE
    logic [15:0]   valid_next;
    logic [111:0]  tag_next;
    logic [79:0]   count_next;
    logic [2047:0] data_next;
    logic          res_credit_next;
    logic          core_rst_next;
    logic          fab_rst_next;
    logic          hsel_next;
    logic [11:0]   haddr_next;
    logic [1:0]    htrans_next;
    logic          hwrite_next;
    logic [2:0]    hsize_next;
    logic [31:0]   hwdata_next;
    logic          other_selected_next;
    logic          other_ready_next;

    // COMMON TASKS
    function automatic int leaf_of(input int port);
      return port / 4;
    endfunction

    function automatic int local_of(input int port);
      return (port < 8) ? port % 4 : 3 - port % 4;
    endfunction

    function automatic int ones16(input logic [15:0] value);
      int total;
      total = 0;
      for (int i = 0; i < 16; i++) begin
        total += int'(value[i]);
      end
      return total;
    endfunction

    function automatic logic [3:0] leaves_of(input logic [15:0] ports);
      logic [3:0] leaves;
      for (int l = 0; l < 4; l++) begin
        leaves[l] = ports[4 * l +: 4] != 4'd0;
      end
      return leaves;
    endfunction

    function automatic string choose(input bit condition, input string when_true, input string when_false);
      return condition ? when_true : when_false;
    endfunction

    function automatic string counter_name(input int index);
      case (index)
        CNT_OUTSIDE_MASK: return "OUTSIDE_MASK";
        CNT_DUPLICATE: return "DUPLICATE";
        CNT_NO_CREDIT: return "NO_CREDIT";
        CNT_RESULT_SPECIAL: return "RESULT_SPECIAL";
        default: return "MASK_DROP";
      endcase
    endfunction

    function automatic logic [15:0] random_value(input int style);
      logic [15:0] value;
      int          pick;

      value = 16'($urandom);
      pick = $urandom_range(0, 63);
      if (style == STYLE_SPECIAL) begin
        case (pick % 8)
          0: value[14:7] = 8'hFF;
          1: value[14:0] = 15'h7F80;
          2: value[14:0] = 15'h7F7F;
          3: value[14:7] = 8'd0;
          4: value[14:0] = 15'd0;
          5: value[14:7] = 8'hFF ^ (8'h01 << $urandom_range(0, 7));
          default: value[14:7] = 8'($urandom_range(100, 160));
        endcase
      end else if (style == STYLE_WIDE) begin
        case (pick % 8)
          0: value[14:7] = 8'd0;
          1: value[14:7] = 8'($urandom_range(1, 3));
          2: value[14:7] = 8'($urandom_range(248, 254));
          3: value[14:0] = 15'd0;
          default: value[14:7] = 8'($urandom_range(112, 140));
        endcase
      end else if (pick == 0) begin
        value[14:7] = 8'd0;
      end else if (pick == 1) begin
        value[14:0] = 15'd0;
      end else begin
        value[14:7] = 8'($urandom_range(120, 134));
      end
      return value;
    endfunction

    // One port's values for the current round of a tag, planned per value in one of two ways so that
    // the BF16 result shows both the order of the additions and the last bits of each FP32 sum.
    //  - Cancelling pairs: a few ports carry large values that cancel in pairs, the others small ones.
    //  - Near a tie: one port carries a (even last bit) and another a / 256, so that their FP32 sum ends
    //    in 0x8000, a BF16 tie. The others carry values near the FP32 rounding bits of that sum, so
    //    the guard, round and sticky handling of every add decides the BF16 result.
    function automatic logic [127:0] planned_data(input int port, input int tag, input logic [15:0] ports);
      logic [127:0] data;
      int           order [PORTS];
      int           members;
      int           pairs;
      int           pick;
      int           swap;
      int           exponent;
      logic         sign;

      if (!plan_valid[tag]) begin
        members = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p]) begin
            order[members] = p;
            members++;
          end
        end
        for (int k = 0; k < VALUES; k++) begin
          for (int i = members - 1; i > 0; i--) begin
            pick = $urandom_range(0, i);
            swap = order[i];
            order[i] = order[pick];
            order[pick] = swap;
          end
          plan_near_tie[tag][k] = 1'($urandom_range(0, 1));
          plan_plus[tag][k] = 16'd0;
          plan_minus[tag][k] = 16'd0;
          if (plan_near_tie[tag][k]) begin
            plan_large[tag][k] = {1'($urandom), 8'($urandom_range(9, 250)), 6'($urandom), 1'b0};
            plan_plus[tag][k][order[0]] = 1'b1;
            if (members >= 2) begin
              plan_minus[tag][k][order[1]] = 1'b1;
            end
          end else begin
            plan_large[tag][k] = {1'b0, 8'($urandom_range(140, 160)), 7'($urandom)};
            pairs = $urandom_range((members >= 2) ? 1 : 0, (members / 2 < 3) ? members / 2 : 3);
            for (int i = 0; i < pairs; i++) begin
              plan_plus[tag][k][order[2 * i]] = 1'b1;
              plan_minus[tag][k][order[2 * i + 1]] = 1'b1;
            end
          end
        end
        plan_valid[tag] = 1'b1;
      end

      for (int k = 0; k < VALUES; k++) begin
        exponent = int'(plan_large[tag][k][14:7]);
        sign = plan_large[tag][k][15];
        if (plan_plus[tag][k][port]) begin
          data[16 * k +: 16] = plan_large[tag][k];
        end else if (plan_minus[tag][k][port]) begin
          data[16 * k +: 16] = plan_near_tie[tag][k] ? {sign, 8'(exponent - 8), 7'd0} : plan_large[tag][k] | 16'h8000;
        end else if (plan_near_tie[tag][k]) begin
          exponent = exponent - 20 - $urandom_range(0, 14);
          data[16 * k +: 16] = {1'($urandom), 8'((exponent < 0) ? 0 : exponent), 7'($urandom)};
        end else begin
          exponent = exponent - $urandom_range(6, 30);
          data[16 * k +: 16] = {1'($urandom), 8'(exponent), 7'($urandom)};
        end
      end
      return data;
    endfunction

    // Three of the four ports of a leaf
    function automatic logic [15:0] three_ports(input int leaf);
      return (16'h000F & ~(16'h0001 << $urandom_range(0, 3))) << (4 * leaf);
    endfunction

    function automatic logic [127:0] random_data(input int style);
      logic [127:0] data;
      for (int k = 0; k < VALUES; k++) begin
        data[16 * k +: 16] = random_value(style);
      end
      return data;
    endfunction

    task automatic fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
      end
    endtask

    task automatic note(input string message);
      $display("NOTE %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
    endtask

    // INITIAL STATE
    task automatic init_state();
      errors = 0;
      random_start = 1'b0;
      cycle = 0;
      core_reset_left = CORE_RESET_CYCLES;
      core_rst_next = 1'b0;
      core_reset_start = 0;
      core_release = -1;
      first_release = -1;
      core_checks = 1'b0;
      ready_q = 1'b0;
      ready_fall_pending = 1'b0;
      ready_high_count = 0;
      ready_rise_cycle = -1;
      ready_fall_cycle = -1;
      junk_on = 1'b0;
      pending_total = 0;
      requests_total = 0;
      accepted_flits = 0;
      maybe_summed = 0;
      maybe_dropped = 0;
      late_after_write = 0;
      rogue_sent = 0;
      auto_style = STYLE_PLANNED;
      auto_send_percent = 100;
      for (int p = 0; p < PORTS; p++) begin
        credit[p] = 0;
        pend_head[p] = 0;
        pend_count[p] = 0;
        request_head[p] = 0;
        request_size[p] = 0;
        auto_on[p] = 1'b0;
        auto_head[p] = 0;
        auto_size[p] = 0;
        last_sent_id[p] = -1;
      end
      for (int l = 0; l < 4; l++) begin
        leaf_seq[l] = 0;
        leaf_last_credit[l] = -10;
      end
      last_result_cycle = -10;
      flit_total = 0;
      live_sum = 0;
      for (int t = 0; t < TAGS; t++) begin
        auto_mask[t] = 16'd0;
        auto_tag_on[t] = 1'b0;
        plan_valid[t] = 1'b0;
        shrink_id[t] = -1;
        result_count[t] = 0;
        result_cycle[t] = -1;
        tag_mask[t] = 16'd0;
        order_check[t] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          open_size[t][p] = 0;
        end
      end
      results_checked = 0;
      consumer_used = 0;
      consumer_owed = 0;
      consumer_block_credits = 0;
      consumer_credit_last = 1'b0;
      consumer_slots = CONSUMER_DEPTH;
      consumer_stall = 1'b0;
      consumer_hold = 1'b0;
      consumer_drain_percent = 100;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
      window_on = 1'b0;
      window_flits = 0;
      ahb_total = 0;
      ahb_fifo_head = 0;
      ahb_fifo_size = 0;
      fab_cycle = 0;
      fab_reset_left = FAB_RESET_CYCLES;
      fab_reset_start = -1;
      fab_in_reset = 1'b1;
      fab_checks = 1'b0;
      address_id = -1;
      address_target = TARGET_NONE;
      data_id = -1;
      data_target = TARGET_NONE;
      error_first = 1'b0;
      other_wait = 0;
      fab_reset_age = 0;
      ready_fab_seen = 1'b0;
      ready_fab_edges = 8;
      ready_fall_fab = -100;
      core_reset_request_fab = -1;
      fab_cycle_after_reset = -1;

      core_rst_next = 1'b0;
      fab_rst_next = 1'b0;
      valid_next = 16'd0;
      tag_next = '0;
      count_next = '0;
      data_next = '0;
      res_credit_next = 1'b0;
      hsel_next = 1'b0;
      haddr_next = 12'd0;
      htrans_next = HTRANS_IDLE;
      hwrite_next = 1'b0;
      hsize_next = HSIZE_WORD;
      hwdata_next = 32'd0;
      other_selected_next = 1'b0;
      other_ready_next = 1'b1;
    endtask

    task automatic randomize_inputs();
      valid_next = 16'($urandom);
      for (int i = 0; i < 4; i++) begin
        tag_next[32 * i +: 32] = $urandom;
      end
      tag_next[111:96] = 16'($urandom);
      count_next[31:0] = $urandom;
      count_next[63:32] = $urandom;
      count_next[79:64] = 16'($urandom);
      for (int i = 0; i < 64; i++) begin
        data_next[32 * i +: 32] = $urandom;
      end
      res_credit_next = 1'($urandom);
      hsel_next = 1'($urandom);
      haddr_next = 12'($urandom);
      htrans_next = 2'($urandom);
      hwrite_next = 1'($urandom);
      hsize_next = 3'($urandom);
      hwdata_next = $urandom;
    endtask

    // CORE DOMAIN: SENDERS, CREDITS, RESULTS AND CONSUMER

    function automatic int new_flit(input int port, input logic [6:0] tag, input logic [4:0] count,
                                    input logic [127:0] data, input int fate);
      int id;
      id = flit_total;
      if (flit_total < MAX_FLITS - 1) begin
        flit_total++;
      end
      flit_port[id] = port;
      flit_tag[id] = tag;
      flit_count[id] = count;
      flit_data[id] = data;
      flit_fate[id] = fate;
      flit_state[id] = FLIT_LIVE;
      flit_taken[id] = 1'b0;
      flit_sent[id] = cycle;
      flit_seq[id] = -1;
      flit_credit_cycle[id] = -1;
      flit_results_seen[id] = result_count[tag];
      return id;
    endfunction

    task automatic open_remove(input int tag, input int port, input int id);
      int kept;
      kept = 0;
      for (int j = 0; j < open_size[tag][port]; j++) begin
        if (open_id[tag][port][j] != id) begin
          open_id[tag][port][kept] = open_id[tag][port][j];
          kept++;
        end
      end
      open_size[tag][port] = kept;
    endtask

    // One flit onto the pins in this cycle
    task automatic put_flit(input int port, input logic [6:0] tag, input logic [4:0] count,
                            input logic [127:0] data, input int fate, input int counter_index,
                            input bit rogue);
      int id;

      id = new_flit(port, tag, count, data, fate);
      last_sent_id[port] = id;
      valid_next[port] = 1'b1;
      tag_next[7 * port +: 7] = tag;
      count_next[5 * port +: 5] = count;
      data_next[128 * port +: 128] = data;

      if (rogue) begin
        flit_state[id] = FLIT_DROPPED;
        rogue_sent++;
        counter_low[CNT_NO_CREDIT]++;
        counter_high[CNT_NO_CREDIT]++;
        return;
      end

      // A flit on the pins after a shrinking write has completed is ordered after it
      if (fate == FATE_MAYBE && shrink_id[tag] >= 0 && ahb_cmd_state[shrink_id[tag]] == AHB_DONE) begin
        fate = FATE_DROP;
        flit_fate[id] = FATE_DROP;
        counter_index = CNT_OUTSIDE_MASK;
        late_after_write++;
      end

      credit[port]--;
      accepted_flits++;
      if (window_on) begin
        window_flits++;
      end
      pend_id[port][(pend_head[port] + pend_count[port]) % 8] = id;
      pend_count[port]++;
      pending_total++;

      if (counter_index != NO_COUNTER) begin
        counter_low[counter_index]++;
        counter_high[counter_index]++;
      end
      if (fate == FATE_MAYBE) begin
        counter_high[CNT_OUTSIDE_MASK]++;
        counter_high[CNT_MASK_DROP]++;
      end
      if (fate == FATE_LATE) begin
        return;
      end
      if (fate == FATE_SUM || fate == FATE_MAYBE) begin
        if (open_size[tag][port] >= 4) begin
          fail($sformatf("bench: too many open contributions of port %0d for tag %0d", port, tag));
        end else begin
          open_id[tag][port][open_size[tag][port]] = id;
          open_size[tag][port]++;
        end
        if (fate == FATE_SUM) begin
          live_sum++;
        end
      end else begin
        flit_state[id] = FLIT_DROPPED;
      end
    endtask

    // Credit pulse of one port, seen at the pins in cycle when
    task automatic take_credit(input int port, input int when);
      int id;
      int leaf;
      int other;
      int head;

      credit[port]++;
      if (credit[port] > PORT_CREDITS) begin
        fail($sformatf("ing_credit[%0d] pulse takes the sender to %0d credits", port, credit[port]));
      end
      if (pend_count[port] == 0) begin
        fail($sformatf("ing_credit[%0d] pulse with no flit outstanding", port));
        return;
      end
      id = pend_id[port][pend_head[port]];
      pend_head[port] = (pend_head[port] + 1) % 8;
      pend_count[port]--;
      pending_total--;

      // Oldest first by pin cycle, ties to the lower local port
      leaf = leaf_of(port);
      for (int i = 0; i < 4; i++) begin
        other = 4 * leaf + i;
        if (other != port && pend_count[other] > 0) begin
          head = pend_id[other][pend_head[other]];
          if (flit_sent[head] < flit_sent[id] ||
              (flit_sent[head] == flit_sent[id] && local_of(other) < local_of(port))) begin
            fail($sformatf("leaf %0d took port %0d (pin cycle %0d) before port %0d (pin cycle %0d)",
                           leaf, port, flit_sent[id], other, flit_sent[head]));
          end
        end
      end

      if (when < flit_sent[id] + 5) begin
        fail($sformatf("ing_credit[%0d] in cycle %0d for a flit on the pins in cycle %0d", port, when, flit_sent[id]));
      end
      if (when == leaf_last_credit[leaf] + 1) begin
        fail($sformatf("leaf %0d returns credits in cycles %0d and %0d", leaf, when - 1, when));
      end
      leaf_last_credit[leaf] = when;

      flit_taken[id] = 1'b1;
      flit_seq[id] = leaf_seq[leaf];
      leaf_seq[leaf]++;
      flit_credit_cycle[id] = when;
      if (flit_fate[id] == FATE_LATE) begin
        settle_late(id, when);
      end
    endtask

    // A second contribution near its tag's result: dropped if its credit pulse is no later than the
    // result, the port's contribution to the next round from one cycle after it
    task automatic settle_late(input int id, input int when);
      int tag;
      int port;
      int after;

      tag = int'(flit_tag[id]);
      port = flit_port[id];
      after = (result_count[tag] > flit_results_seen[id]) ? when - result_cycle[tag] : -100;
      if (after <= 0) begin
        flit_fate[id] = FATE_DROP;
        flit_state[id] = FLIT_DROPPED;
        counter_low[CNT_DUPLICATE]++;
        counter_high[CNT_DUPLICATE]++;
      end else begin
        flit_fate[id] = FATE_SUM;
        if (flit_fate[id] == FATE_SUM) begin
          live_sum++;
        end else begin
          counter_high[CNT_DUPLICATE]++;
          counter_high[CNT_OUTSIDE_MASK]++;
          counter_high[CNT_MASK_DROP]++;
        end
        open_id[tag][port][open_size[tag][port]] = id;
        open_size[tag][port]++;
      end
      $display("second contribution of port %0d to tag %0d (pin cycle %0d, count %0d): credit %s, %s", port, tag,
               flit_sent[id], flit_count[id],
               choose(after == -100, "before the result", $sformatf("%0d cycles after the result", after)),
               choose(after <= 0, "dropped", "next round"));
    endtask

    // Everything the senders hold is lost when core_ready falls
    task automatic cancel_all();
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < pend_count[p]; j++) begin
          flit_state[pend_id[p][(pend_head[p] + j) % 8]] = FLIT_CANCELLED;
        end
        credit[p] = 0;
        pend_count[p] = 0;
        request_size[p] = 0;
        auto_on[p] = 1'b0;
        auto_size[p] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int j = 0; j < open_size[t][p]; j++) begin
            flit_state[open_id[t][p][j]] = FLIT_CANCELLED;
          end
          open_size[t][p] = 0;
        end
        auto_tag_on[t] = 1'b0;
        tag_mask[t] = 16'd0;
      end
      pending_total = 0;
      requests_total = 0;
      live_sum = 0;
      consumer_owed = 0;
      consumer_block_credits = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
    endtask

    // Reference sum of one result and its checks
    task automatic check_result(input int when);
      int           tag;
      logic [15:0]  ports;
      logic [7:0]   order;
      logic [3:0]   leaves;
      logic [3:0]   placed;
      int           merged;
      int           leaf;
      bit           order_ok;
      bit           ports_ok;
      int           chosen [PORTS];
      int           members [4];
      int           member_count;
      int           swap;
      int           id;
      int           count_sum;
      bit           special;
      int           closing [4];
      logic [31:0]  partial [VALUES];
      logic [31:0]  total [VALUES];
      logic [15:0]  expected [VALUES];
      logic [127:0] expected_data;

      tag = int'(res_tag);
      ports = res_mask;
      order = res_order;
      results_checked++;
      result_count[tag]++;
      result_cycle[tag] = when;
      plan_valid[tag] = 1'b0;

      // Consumer slot and credit
      if (consumer_used >= consumer_slots) begin
        fail($sformatf("result for tag %0d arrives with every consumer slot full", tag));
      end else begin
        consumer_used++;
      end
      if (when == last_result_cycle + 1) begin
        fail($sformatf("res_valid in cycles %0d and %0d", when - 1, when));
      end
      last_result_cycle = when;
      if (consumer_block_credits - int'(consumer_credit_last) <= 0) begin
        fail($sformatf("result for tag %0d sent without a result credit from an earlier cycle", tag));
      end else begin
        consumer_block_credits--;
      end

      // Contributions named by res_mask
      ports_ok = 1'b1;
      if (ports == 16'd0) begin
        fail($sformatf("result for tag %0d has an empty res_mask", tag));
        ports_ok = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        chosen[p] = -1;
        for (int j = 0; j < open_size[tag][p]; j++) begin
          if (chosen[p] < 0 && flit_state[open_id[tag][p][j]] == FLIT_LIVE) begin
            chosen[p] = open_id[tag][p][j];
          end
        end
        if (ports[p]) begin
          if (chosen[p] < 0) begin
            fail($sformatf("result for tag %0d: res_mask %04h holds port %0d, which has no open contribution",
                           tag, ports, p));
            ports_ok = 1'b0;
          end else if (!flit_taken[chosen[p]]) begin
            fail($sformatf("result for tag %0d: port %0d is in res_mask before its credit returned", tag, p));
            ports_ok = 1'b0;
          end
        end else if (chosen[p] >= 0 && flit_fate[chosen[p]] == FATE_SUM) begin
          fail($sformatf("result for tag %0d: res_mask %04h lacks port %0d, whose contribution must be summed",
                         tag, ports, p));
          ports_ok = 1'b0;
        end
      end

      // Merge order
      leaves = leaves_of(ports);
      merged = ones16({12'd0, leaves});
      placed = 4'd0;
      order_ok = 1'b1;
      for (int i = 0; i < 4; i++) begin
        leaf = int'(order[2 * i +: 2]);
        if (i < merged) begin
          if (!leaves[leaf] || placed[leaf]) begin
            order_ok = 1'b0;
          end
          placed[leaf] = 1'b1;
        end else if (leaf != 0) begin
          order_ok = 1'b0;
        end
      end
      if (!order_ok) begin
        fail($sformatf("result for tag %0d: res_order %02h is not an order of the leaves of res_mask %04h",
                       tag, order, ports));
      end

      // Reference data
      if (ports_ok && order_ok) begin
        count_sum = 0;
        for (int i = 0; i < merged; i++) begin
          leaf = int'(order[2 * i +: 2]);
          member_count = 0;
          for (int q = 4 * leaf; q < 4 * leaf + 4; q++) begin
            if (ports[q]) begin
              members[member_count] = chosen[q];
              member_count++;
            end
          end
          for (int a = 1; a < member_count; a++) begin
            for (int b = a; b > 0 && flit_seq[members[b]] < flit_seq[members[b - 1]]; b--) begin
              swap = members[b];
              members[b] = members[b - 1];
              members[b - 1] = swap;
            end
          end
          closing[leaf] = flit_credit_cycle[members[member_count - 1]];
          for (int j = 0; j < member_count; j++) begin
            id = members[j];
            count_sum += int'(flit_count[id]);
            for (int k = 0; k < VALUES; k++) begin
              if (j == 0) begin
                partial[k] = bf16_widen(flit_data[id][16 * k +: 16]);
              end else begin
                partial[k] = fp32_add(partial[k], bf16_widen(flit_data[id][16 * k +: 16]));
              end
            end
          end
          for (int k = 0; k < VALUES; k++) begin
            total[k] = (i == 0) ? partial[k] : fp32_add(total[k], partial[k]);
          end
        end
        // A leaf that holds a forward credit forwards a fixed time after the credit pulse of its
        // closing flit, and the spine takes partials in the order they reach its input buffers
        if (order_check[tag]) begin
          for (int i = 1; i < merged; i++) begin
            leaf = int'(order[2 * i +: 2]);
            swap = int'(order[2 * i - 2 +: 2]);
            if (closing[swap] > closing[leaf] || (closing[swap] == closing[leaf] && swap > leaf)) begin
              fail($sformatf("result for tag %0d: res_order %02h merges leaf %0d (closing credit in cycle %0d) before leaf %0d (cycle %0d)",
                             tag, order, swap, closing[swap], leaf, closing[leaf]));
            end
          end
        end

        special = 1'b0;
        for (int k = 0; k < VALUES; k++) begin
          expected[k] = bf16_round(total[k]);
          expected_data[16 * k +: 16] = expected[k];
          special |= bf16_is_special(expected[k]);
        end
        if (res_data != expected_data) begin
          for (int k = 0; k < VALUES; k++) begin
            if (res_data[16 * k +: 16] != expected[k]) begin
              fail($sformatf("result for tag %0d value %0d: got %04h, expected %04h (FP32 sum %08h, res_mask %04h, res_order %02h)",
                             tag, k, res_data[16 * k +: 16], expected[k], total[k], ports, order));
            end
          end
        end
        if (int'(res_count) != count_sum) begin
          fail($sformatf("result for tag %0d: res_count %0d, expected %0d", tag, res_count, count_sum));
        end
        if (res_data != expected_data || int'(res_count) != count_sum) begin
          for (int p = 0; p < PORTS; p++) begin
            if (ports[p]) begin
              $display("  summed: port %0d, pin cycle %0d, credit cycle %0d, count %0d", p, flit_sent[chosen[p]],
                       flit_credit_cycle[chosen[p]], flit_count[chosen[p]]);
            end
          end
        end
        if (special) begin
          counter_low[CNT_RESULT_SPECIAL]++;
          counter_high[CNT_RESULT_SPECIAL]++;
        end
      end

      // Retire the round
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && chosen[p] >= 0) begin
          flit_state[chosen[p]] = FLIT_SUMMED;
          if (flit_fate[chosen[p]] == FATE_SUM) begin
            live_sum--;
          end else begin
            counter_high[CNT_OUTSIDE_MASK]--;
            counter_high[CNT_MASK_DROP]--;
            maybe_summed++;
          end
          open_remove(tag, p, chosen[p]);
        end else if (chosen[p] >= 0) begin
          // The round closed without it, so it is dropped
          for (int j = 0; j < open_size[tag][p]; j++) begin
            id = open_id[tag][p][j];
            if (flit_fate[id] == FATE_SUM) begin
              live_sum--;
            end else begin
              maybe_dropped++;
            end
            flit_state[id] = FLIT_DROPPED;
          end
          open_size[tag][p] = 0;
        end
      end

      // Next round for the generators
      if (auto_tag_on[tag]) begin
        for (int p = 0; p < PORTS; p++) begin
          if (auto_mask[tag][p]) begin
            auto_ring[p][(auto_head[p] + auto_size[p]) % TAGS] = tag;
            auto_size[p]++;
          end
        end
      end
    endtask

    // One core edge: samples belong to the cycle that just ended
    task automatic core_edge();
      logic        ready_now;
      logic [15:0] credit_now;
      int          pulses;
      int          seen;
      int          head;
      int          tag;

      cycle++;
      seen = cycle - 1;
      ready_now = core_ready;
      credit_now = ing_credit;

      // CORE RESET
      if (core_reset_left > 0) begin
        if (core_rst_next) begin
          core_reset_start = cycle;
          ready_fall_pending = 1'b1;
        end
        core_rst_next = 1'b0;
        core_reset_left--;
      end else begin
        if (!core_rst_next) begin
          core_release = cycle;
          if (first_release < 0) begin
            first_release = cycle;
          end
        end
        core_rst_next = 1'b1;
      end
      if (!core_checks && first_release >= 0 && seen >= first_release) begin
        core_checks = 1'b1;
        ready_fall_pending = 1'b0;
        if (ready_now) begin
          fail("core_ready is high when the first core reset ends");
        end
      end

      // READY
      if (core_checks) begin
        if (ready_now && !ready_q) begin
          ready_rise_cycle = seen;
          ready_high_count = 0;
          if (!core_rst_next) begin
            fail("core_ready rose while core_rst_n is low");
          end else if (seen - core_release > READY_RISE_LIMIT) begin
            fail($sformatf("core_ready rose %0d cycles after core_rst_n rose", seen - core_release));
          end
          consumer_owed = consumer_slots - consumer_used;
        end
        if (!ready_now && ready_q) begin
          ready_fall_cycle = seen;
          if (!ready_fall_pending) begin
            fail("core_ready fell with no core reset");
          end else if (seen < core_reset_start + READY_FALL_LIMIT) begin
            fail($sformatf("core_ready fell %0d cycles after core_rst_n, before the reset passed its synchronizer",
                           seen - core_reset_start));
          end
          cancel_all();
        end
        if (ready_fall_pending && ready_q && ready_now && seen >= core_reset_start + READY_FALL_LIMIT) begin
          fail($sformatf("core_ready still high %0d cycles after core_rst_n fell", seen - core_reset_start));
          ready_fall_pending = 1'b0;
        end
        if (!ready_now) begin
          ready_fall_pending = 1'b0;
        end
        ready_q = ready_now;
      end

      // CREDITS
      if (core_checks && ready_q) begin
        ready_high_count++;
        if (ready_high_count <= 4) begin
          if (credit_now != 16'hFFFF) begin
            fail($sformatf("initial credit cycle %0d after core_ready rose: ing_credit %04h",
                           ready_high_count, credit_now));
          end
          for (int p = 0; p < PORTS; p++) begin
            if (credit_now[p]) begin
              credit[p]++;
            end
          end
        end else begin
          for (int l = 0; l < 4; l++) begin
            pulses = ones16({12'd0, credit_now[4 * l +: 4]});
            if (pulses > 1) begin
              fail($sformatf("leaf %0d returns %0d credits in one cycle (ing_credit %04h)", l, pulses, credit_now));
            end
          end
          for (int p = 0; p < PORTS; p++) begin
            if (credit_now[p]) begin
              take_credit(p, seen);
            end
          end
        end
      end else if (core_checks) begin
        if (credit_now != 16'd0) begin
          fail($sformatf("ing_credit %04h while core_ready is low", credit_now));
        end
        if (res_valid) begin
          fail($sformatf("res_valid for tag %0d while core_ready is low", res_tag));
        end
      end

      // RESULTS
      if (core_checks && ready_q && res_valid) begin
        check_result(seen);
      end

      // CONSUMER
      res_credit_next = 1'b0;
      consumer_credit_last = 1'b0;
      if (consumer_used > 0 && !consumer_stall && $urandom_range(0, 99) < consumer_drain_percent) begin
        consumer_used--;
        if (ready_q) begin
          consumer_owed++;
        end
      end
      if (ready_q && consumer_owed > 0 && !consumer_hold) begin
        res_credit_next = 1'b1;
        consumer_credit_last = 1'b1;
        consumer_owed--;
        consumer_block_credits++;
      end else if (!ready_q && (junk_on || (random_start && !core_checks))) begin
        res_credit_next = 1'($urandom);
      end

      // SENDERS
      valid_next = 16'd0;
      tag_next = ing_tag;
      count_next = ing_count;
      data_next = ing_data;
      for (int p = 0; p < PORTS; p++) begin
        if (ready_q) begin
          if (request_size[p] > 0) begin
            head = request_head[p];
            if ((request_rogue[p][head] ? credit[p] == 0 : credit[p] > 0) && cycle >= request_not_before[p][head]) begin
              put_flit(p, request_tag[p][head], request_count[p][head], request_data[p][head],
                       request_fate[p][head], request_counter[p][head], request_rogue[p][head]);
              request_head[p] = (head + 1) % REQUEST_DEPTH;
              request_size[p]--;
              requests_total--;
            end
          end else if (auto_on[p] && auto_size[p] > 0 && credit[p] > 0 &&
                       $urandom_range(0, 99) < auto_send_percent) begin
            tag = auto_ring[p][auto_head[p]];
            auto_head[p] = (auto_head[p] + 1) % TAGS;
            auto_size[p]--;
            put_flit(p, 7'(tag), 5'($urandom),
                     (auto_style == STYLE_PLANNED) ? planned_data(p, tag, auto_mask[tag]) : random_data(auto_style),
                     FATE_SUM, NO_COUNTER, 1'b0);
          end
        end else if (junk_on || (random_start && !core_checks)) begin
          // Stimulus that the block must ignore while core_ready is low
          valid_next[p] = 1'($urandom);
          tag_next[7 * p +: 7] = 7'($urandom);
          count_next[5 * p +: 5] = 5'($urandom);
          data_next[128 * p +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    endtask

    // ===========================================================================
    // FABRIC DOMAIN: AHB-LITE MASTER AND A SECOND SLAVE
    // ===========================================================================

    function automatic int target_of(input int id);
      if (id < 0) begin
        return TARGET_NONE;
      end
      if (!ahb_cmd_sel[id]) begin
        return (ahb_cmd_trans[id] == HTRANS_NONSEQ || ahb_cmd_trans[id] == HTRANS_SEQ) ? TARGET_OTHER : TARGET_NONE;
      end
      return (ahb_cmd_trans[id] == HTRANS_NONSEQ || ahb_cmd_trans[id] == HTRANS_SEQ) ? TARGET_TRANSFER : TARGET_IDLE;
    endfunction

    function automatic bit decode_ok(input int id);
      return ahb_cmd_size[id] == HSIZE_WORD && ahb_cmd_addr[id][1:0] == 2'b00 && ahb_cmd_addr[id] <= COUNTER_BASE + 12'h10;
    endfunction

    function automatic bit counter_read(input int id);
      return decode_ok(id) && !ahb_cmd_write[id] && ahb_cmd_addr[id] >= COUNTER_BASE;
    endfunction

    // Response rules of the slave, then what the run asked for
    task automatic ahb_complete(input int id, input int resp, input logic [31:0] rdata);
      int    waits;
      bit    legal;
      bit    crossing;
      bit    ready_fell;
      int    limit;
      string what;

      ahb_cmd_state[id] = AHB_DONE;
      ahb_cmd_resp[id] = resp;
      ahb_cmd_rdata[id] = rdata;
      ahb_cmd_done_core[id] = cycle;
      waits = ahb_cmd_waits[id];
      what = $sformatf("AHB %s 0x%03h size %0d", choose(ahb_cmd_write[id], "write", "read"), ahb_cmd_addr[id], ahb_cmd_size[id]);

      if (ahb_cmd_sel[id] && (ahb_cmd_trans[id] == HTRANS_NONSEQ || ahb_cmd_trans[id] == HTRANS_SEQ)) begin
        legal = decode_ok(id);
        crossing = legal && (ahb_cmd_write[id] || ahb_cmd_addr[id] >= COUNTER_BASE);
        ready_fell = ready_fall_fab >= ahb_cmd_addr_fab[id] - 3 && ready_fall_fab <= fab_cycle;
        if (!legal || ahb_cmd_view[id] == VIEW_LOW) begin
          if (resp != RESP_ERROR || waits != 0) begin
            fail($sformatf("%s: %s after %0d wait states, expected ERROR at once (%s)", what,
                           choose(resp == RESP_OKAY, "OKAY", "ERROR"), waits, choose(legal, "core_ready low", "not decoded")));
          end
        end else if (resp == RESP_ERROR) begin
          if (waits != 0 && !ready_fell) begin
            fail($sformatf("%s: ERROR after %0d wait states with core_ready high", what, waits));
          end else if (ahb_cmd_view[id] == VIEW_HIGH && !ready_fell) begin
            fail($sformatf("%s: ERROR while the slave sees core_ready high", what));
          end
        end else begin
          limit = (ahb_cmd_addr_fab[id] <= fab_cycle_after_reset + 12) ? CROSSING_WAITS_AFTER_RESET : CROSSING_WAITS_MAX;
          if (ahb_cmd_held[id] && limit < HELD_WRITE_WAITS) begin
            limit = HELD_WRITE_WAITS;
          end
          if (!crossing && waits != 0) begin
            fail($sformatf("%s: MASK read with %0d wait states", what, waits));
          end
          if (crossing && !ready_fell && (waits < CROSSING_WAITS_MIN || waits > limit)) begin
            fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, waits, CROSSING_WAITS_MIN, limit));
          end
          if (!ahb_cmd_write[id] && !crossing && rdata != 32'd0) begin
            fail($sformatf("%s: MASK read returns %08h", what, rdata));
          end
          if (counter_read(id) && rdata[31:16] != 16'd0) begin
            fail($sformatf("%s: counter read returns %08h, upper half not zero", what, rdata));
          end
        end
      end

      if (ahb_cmd_expect[id] == RESP_OKAY && resp != RESP_OKAY) begin
        fail($sformatf("%s: ERROR, expected OKAY", what));
      end
      if (ahb_cmd_expect[id] == RESP_ERROR && resp != RESP_ERROR) begin
        fail($sformatf("%s: OKAY, expected ERROR", what));
      end
      if (resp == RESP_OKAY && ahb_cmd_check[id] && !ahb_cmd_write[id] &&
          (int'(rdata) < ahb_cmd_low[id] || int'(rdata) > ahb_cmd_high[id])) begin
        fail($sformatf("AHB read 0x%03h: data %0d, expected %0d to %0d", ahb_cmd_addr[id], rdata,
                       ahb_cmd_low[id], ahb_cmd_high[id]));
      end
    endtask

    // Response of the data phase in the fab cycle that just ended
    task automatic check_data_phase(input logic hready_seen, input logic readyout_seen, input logic resp_seen,
                                    input logic [31:0] rdata_seen);
      bit rdata_allowed;

      rdata_allowed = data_target == TARGET_TRANSFER && readyout_seen && !resp_seen && counter_read(data_id);
      if (rdata_seen != 32'd0 && !rdata_allowed) begin
        fail($sformatf("ahb_hrdata %08h outside the last cycle of a counter read (%s)", rdata_seen,
                       (data_target == TARGET_TRANSFER) ? $sformatf("data phase of 0x%03h, hreadyout %0d, hresp %0d",
                       ahb_cmd_addr[data_id], readyout_seen, resp_seen) : "no transfer in its data phase"));
      end

      case (data_target)
        TARGET_TRANSFER, TARGET_IDLE: begin
          if (resp_seen && !readyout_seen) begin
            if (error_first) begin
              fail("AHB ERROR response holds its first cycle twice");
            end
            error_first = 1'b1;
          end else if (resp_seen && readyout_seen) begin
            if (!error_first) begin
              fail("AHB ERROR response without its first cycle");
            end
            if (data_target == TARGET_IDLE) begin
              fail("AHB IDLE or BUSY transfer gets ERROR");
            end
            error_first = 1'b0;
            ahb_complete(data_id, RESP_ERROR, rdata_seen);
            data_target = TARGET_NONE;
          end else if (readyout_seen) begin
            if (error_first) begin
              fail("AHB ERROR response lacks its second cycle");
            end
            error_first = 1'b0;
            ahb_complete(data_id, RESP_OKAY, rdata_seen);
            data_target = TARGET_NONE;
          end else begin
            if (error_first) begin
              fail("AHB wait state after the first cycle of an ERROR response");
            end
            if (data_target == TARGET_IDLE) begin
              fail("AHB IDLE or BUSY transfer gets a wait state");
            end
            ahb_cmd_waits[data_id]++;
            if (ahb_cmd_waits[data_id] == AHB_WAIT_LIMIT) begin
              fail($sformatf("AHB transfer to 0x%03h waits %0d cycles", ahb_cmd_addr[data_id], AHB_WAIT_LIMIT));
            end
          end
        end
        TARGET_OTHER: begin
          if (resp_seen) begin
            fail("ahb_hresp high while another slave has the data phase");
          end
          if (hready_seen) begin
            ahb_complete(data_id, RESP_OKAY, 32'd0);
            data_target = TARGET_NONE;
          end
        end
        default: begin
          if (resp_seen || !readyout_seen) begin
            fail($sformatf("AHB slave not ready and OKAY with no transfer (hreadyout %0d, hresp %0d)",
                           readyout_seen, resp_seen));
          end
        end
      endcase
    endtask

    task automatic abort_phases();
      if (address_id >= 0) begin
        ahb_cmd_state[address_id] = AHB_ABORTED;
      end
      if (data_id >= 0 && data_target != TARGET_NONE) begin
        ahb_cmd_state[data_id] = AHB_ABORTED;
      end
      address_id = -1;
      address_target = TARGET_NONE;
      data_id = -1;
      data_target = TARGET_NONE;
      error_first = 1'b0;
      other_wait = 0;
    endtask

    task automatic fab_edge();
      logic        hready_seen;
      logic        readyout_seen;
      logic        resp_seen;
      logic [31:0] rdata_seen;
      int          id;
      int          loaded;

      fab_cycle++;
      hready_seen = ahb_hready;
      readyout_seen = ahb_hreadyout;
      resp_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;
      hsel_next = 1'b0;
      haddr_next = ahb_haddr;
      htrans_next = HTRANS_IDLE;
      hwrite_next = ahb_hwrite;
      hsize_next = ahb_hsize;
      hwdata_next = ahb_hwdata;
      other_selected_next = 1'b0;
      other_ready_next = 1'b1;
      loaded = -1;

      // core_ready as the slave sees it, by fab edges since it changed at the pin
      if (core_ready != ready_fab_seen) begin
        ready_fab_edges = 1;
        if (!core_ready) begin
          ready_fall_fab = fab_cycle;
        end
      end else if (ready_fab_edges < 8) begin
        ready_fab_edges++;
      end
      ready_fab_seen = core_ready;

      // Data phase of the cycle that just ended
      if (!fab_in_reset && fab_checks) begin
        check_data_phase(hready_seen, readyout_seen, resp_seen, rdata_seen);
      end else if (fab_in_reset && fab_reset_age >= 2 && (!readyout_seen || resp_seen || rdata_seen != 32'd0)) begin
        fail($sformatf("AHB slave in reset drives hreadyout %0d, hresp %0d, hrdata %08h", readyout_seen, resp_seen,
                       rdata_seen));
      end

      // Phases move on
      if (fab_in_reset && fab_reset_left == 0) begin
        // First cycle after the reset: the slave has no phase open
        fab_in_reset = 1'b0;
        fab_checks = 1'b1;
        fab_cycle_after_reset = fab_cycle;
      end else if (!fab_in_reset && hready_seen) begin
        if (data_target != TARGET_NONE) begin
          fail("bench: AHB data phase still open when hready rose");
        end
        data_id = address_id;
        data_target = address_target;
        error_first = 1'b0;
        if (data_id >= 0) begin
          ahb_cmd_addr_core[data_id] = cycle;
          ahb_cmd_addr_fab[data_id] = fab_cycle;
          if (ready_fab_edges >= 4) begin
            ahb_cmd_view[data_id] = ready_fab_seen ? VIEW_HIGH : VIEW_LOW;
          end else if (ready_fab_edges <= 2) begin
            ahb_cmd_view[data_id] = ready_fab_seen ? VIEW_LOW : VIEW_HIGH;
          end else begin
            ahb_cmd_view[data_id] = VIEW_EITHER;
          end
          if (data_target == TARGET_NONE) begin
            ahb_cmd_state[data_id] = AHB_DONE;
            ahb_cmd_resp[data_id] = RESP_OKAY;
          end
        end
        if (data_target == TARGET_OTHER) begin
          other_wait = $urandom_range(0, 3);
        end
        address_id = -1;
        address_target = TARGET_NONE;
      end else if (!fab_in_reset && data_target == TARGET_OTHER && other_wait > 0) begin
        other_wait--;
      end

      // Next address phase
      if (!fab_in_reset && address_id < 0 && ahb_fifo_size > 0) begin
        id = ahb_fifo[ahb_fifo_head];
        ahb_fifo_head = (ahb_fifo_head + 1) % MAX_AHB;
        ahb_fifo_size--;
        address_id = id;
        address_target = target_of(id);
        ahb_cmd_state[id] = AHB_ACTIVE;
        ahb_cmd_drive_fab[id] = fab_cycle;
        loaded = id;
        if (ahb_cmd_reset_at[id] >= 0) begin
          if (ahb_cmd_reset_fab[id]) begin
            fab_reset_start = fab_cycle + ahb_cmd_reset_at[id];
          end
          if (ahb_cmd_reset_core[id]) begin
            core_reset_request_fab = fab_cycle + ahb_cmd_reset_at[id];
          end
        end
      end
      if (address_id >= 0) begin
        hsel_next = ahb_cmd_sel[address_id];
        haddr_next = ahb_cmd_addr[address_id];
        htrans_next = ahb_cmd_trans[address_id];
        hwrite_next = ahb_cmd_write[address_id];
        hsize_next = ahb_cmd_size[address_id];
      end
      if (data_id >= 0 && data_target != TARGET_NONE) begin
        hwdata_next = ahb_cmd_wdata[data_id];
      end
      if (data_target == TARGET_OTHER) begin
        other_selected_next = 1'b1;
        other_ready_next = (other_wait == 0);
      end

      // Core reset that starts together with this fab cycle
      if (core_reset_request_fab == fab_cycle) begin
        core_reset_left = CORE_RESET_CYCLES;
        core_reset_request_fab = -1;
      end

      // FABRIC RESET
      if (fab_reset_start == fab_cycle) begin
        fab_reset_left = FAB_RESET_CYCLES;
        fab_reset_start = -1;
      end
      if (fab_reset_left > 0) begin
        if (!fab_in_reset) begin
          fab_reset_age = 0;
        end
        fab_reset_age++;
        fab_reset_left--;
        fab_rst_next = 1'b0;
        fab_in_reset = 1'b1;
        abort_phases();
        if (loaded < 0) begin
          // The master drives IDLE in reset, except for an address phase that meets the reset's first cycle
          hsel_next = 1'b0;
          htrans_next = HTRANS_IDLE;
        end
        if (random_start && !fab_checks) begin
          hsel_next = 1'($urandom);
          haddr_next = 12'($urandom);
          htrans_next = 2'($urandom);
          hwrite_next = 1'($urandom);
          hsize_next = 3'($urandom);
          hwdata_next = $urandom;
        end
        other_selected_next = 1'b0;
        other_ready_next = 1'b1;
      end else begin
        fab_rst_next = 1'b1;
      end
    endtask

    // SEQUENCER PRIMITIVES

    task automatic wait_cycles(input int count);
      repeat (count) @(core_tick);
    endtask

    task automatic wait_fab(input int count);
      repeat (count) @(fab_tick);
    endtask

    function automatic int ahb_command(input logic sel, input logic [1:0] trans, input logic [11:0] addr,
                                       input logic write, input logic [2:0] size, input logic [31:0] wdata,
                                       input int expect_resp);
      int id;
      id = ahb_total;
      if (ahb_total < MAX_AHB - 1) begin
        ahb_total++;
      end
      ahb_cmd_sel[id] = sel;
      ahb_cmd_trans[id] = trans;
      ahb_cmd_addr[id] = addr;
      ahb_cmd_write[id] = write;
      ahb_cmd_size[id] = size;
      ahb_cmd_wdata[id] = wdata;
      ahb_cmd_expect[id] = expect_resp;
      ahb_cmd_check[id] = 1'b0;
      ahb_cmd_low[id] = 0;
      ahb_cmd_high[id] = 0;
      ahb_cmd_reset_at[id] = -1;
      ahb_cmd_reset_fab[id] = 1'b0;
      ahb_cmd_reset_core[id] = 1'b0;
      ahb_cmd_state[id] = AHB_QUEUED;
      ahb_cmd_resp[id] = -1;
      ahb_cmd_rdata[id] = 32'd0;
      ahb_cmd_waits[id] = 0;
      ahb_cmd_drive_fab[id] = -1;
      ahb_cmd_addr_core[id] = -1;
      ahb_cmd_done_core[id] = -1;
      ahb_cmd_addr_fab[id] = -1;
      ahb_cmd_view[id] = VIEW_EITHER;
      ahb_cmd_held[id] = 1'b0;
      return id;
    endfunction

    function automatic void ahb_push(input int id);
      ahb_fifo[(ahb_fifo_head + ahb_fifo_size) % MAX_AHB] = id;
      ahb_fifo_size++;
    endfunction

    function automatic int queue_write(input logic [11:0] addr, input logic [31:0] data, input int expect_resp);
      int id;
      id = ahb_command(1'b1, HTRANS_NONSEQ, addr, 1'b1, HSIZE_WORD, data, expect_resp);
      ahb_push(id);
      return id;
    endfunction

    function automatic int queue_read(input logic [11:0] addr, input int expect_resp, input int low, input int high);
      int id;
      id = ahb_command(1'b1, HTRANS_NONSEQ, addr, 1'b0, HSIZE_WORD, 32'd0, expect_resp);
      ahb_cmd_check[id] = (low >= 0);
      ahb_cmd_low[id] = low;
      ahb_cmd_high[id] = high;
      ahb_push(id);
      return id;
    endfunction

    task automatic ahb_wait(input int id);
      int spent;
      spent = 0;
      while (ahb_cmd_state[id] == AHB_QUEUED || ahb_cmd_state[id] == AHB_ACTIVE) begin
        @(fab_tick);
        spent++;
        if (spent == 400) begin
          fail($sformatf("bench: AHB transfer to 0x%03h never completes", ahb_cmd_addr[id]));
          return;
        end
      end
    endtask

    task automatic ahb_wait_all();
      int spent;
      spent = 0;
      while (ahb_fifo_size > 0 || address_id >= 0 || data_target != TARGET_NONE) begin
        @(fab_tick);
        spent++;
        if (spent == 4000) begin
          fail("bench: AHB queue never drains");
          return;
        end
      end
    endtask

    task automatic write_mask(input int tag, input logic [15:0] mask);
      int id;
      id = queue_write(12'(4 * tag), {16'd0, mask}, RESP_OKAY);
      ahb_wait(id);
      tag_mask[tag] = mask;
    endtask

    task automatic write_masks(input int first, input int last, input logic [15:0] mask);
      int id;
      for (int t = first; t <= last; t++) begin
        id = queue_write(12'(4 * t), {16'd0, mask}, RESP_OKAY);
        tag_mask[t] = mask;
      end
      ahb_wait_all();
    endtask

    task automatic clear_counter(input int index);
      int id;
      id = queue_write(COUNTER_BASE + 12'(4 * index), 32'd0, RESP_OKAY);
      ahb_wait(id);
      counter_low[index] = 0;
      counter_high[index] = 0;
    endtask

    task automatic read_counter(input int index, output logic [31:0] value);
      int id;
      id = queue_read(COUNTER_BASE + 12'(4 * index), RESP_OKAY, -1, 0);
      ahb_wait(id);
      value = ahb_cmd_rdata[id];
    endtask

    task automatic check_counters(input string where);
      int id [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) begin
        id[i] = queue_read(COUNTER_BASE + 12'(4 * i), RESP_OKAY, counter_low[i], counter_high[i]);
      end
      ahb_wait_all();
      for (int i = 0; i < COUNTERS; i++) begin
        $display("counter %-14s %0d (expected %0d to %0d) %s", counter_name(i), ahb_cmd_rdata[id[i]],
                 counter_low[i], counter_high[i], where);
      end
    endtask

    // Directed contribution, sent when the port holds a credit
    task automatic send_data(input int port, input int tag, input int fate, input int counter_index,
                             input logic [127:0] data, input logic [4:0] count);
      int slot;
      if (request_size[port] >= REQUEST_DEPTH) begin
        fail("bench: request queue full");
        return;
      end
      slot = (request_head[port] + request_size[port]) % REQUEST_DEPTH;
      request_tag[port][slot] = 7'(tag);
      request_count[port][slot] = count;
      request_data[port][slot] = data;
      request_fate[port][slot] = fate;
      request_counter[port][slot] = counter_index;
      request_rogue[port][slot] = 1'b0;
      request_not_before[port][slot] = 0;
      request_size[port]++;
      requests_total++;
    endtask

    task automatic send_at(input int port, input int tag, input int fate, input int when);
      send(port, tag, fate, NO_COUNTER);
      request_not_before[port][(request_head[port] + request_size[port] - 1) % REQUEST_DEPTH] = when;
    endtask

    task automatic send(input int port, input int tag, input int fate, input int counter_index);
      send_data(port, tag, fate, counter_index,
                tag_mask[tag][port] ? planned_data(port, tag, tag_mask[tag]) : random_data(STYLE_WIDE), 5'($urandom));
    endtask

    // Flit sent in a cycle in which the port holds no credit
    task automatic send_rogue(input int port, input int tag);
      int slot;
      slot = (request_head[port] + request_size[port]) % REQUEST_DEPTH;
      request_tag[port][slot] = 7'(tag);
      request_count[port][slot] = 5'($urandom);
      request_data[port][slot] = random_data(STYLE_WIDE);
      request_fate[port][slot] = FATE_DROP;
      request_counter[port][slot] = NO_COUNTER;
      request_rogue[port][slot] = 1'b1;
      request_not_before[port][slot] = 0;
      request_size[port]++;
      requests_total++;
    endtask

    task automatic send_round(input int tag, input logic [15:0] ports);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          send(p, tag, FATE_SUM, NO_COUNTER);
        end
      end
    endtask

    task automatic expect_counter(input int index, input int count);
      counter_low[index] += count;
      counter_high[index] += count;
    endtask

    // Every directed flit is on the pins and every credit is back
    task automatic wait_sent(input int limit);
      int spent;
      spent = 0;
      while (requests_total > 0 || pending_total > 0) begin
        @(core_tick);
        spent++;
        if (spent == limit) begin
          fail($sformatf("flits still waiting for credits after %0d cycles (%0d queued, %0d without credit)",
                         limit, requests_total, pending_total));
          return;
        end
      end
    endtask

    task automatic wait_result(input int tag, input int count, input int limit);
      int spent;
      spent = 0;
      while (result_count[tag] < count) begin
        @(core_tick);
        spent++;
        if (spent == limit) begin
          fail($sformatf("no result for tag %0d after %0d cycles", tag, limit));
          return;
        end
      end
    endtask

    // Every round that must close has closed and every result has been taken
    task automatic wait_quiet(input int limit);
      int spent;
      int shown;
      spent = 0;
      while (requests_total > 0 || pending_total > 0 || live_sum > 0 || generators_busy()) begin
        @(core_tick);
        spent++;
        if (spent == limit) begin
          fail($sformatf("rounds still open after %0d cycles (%0d flits queued, %0d without credit, %0d unsummed)",
                         limit, requests_total, pending_total, live_sum));
          shown = 0;
          for (int t = 0; t < TAGS; t++) begin
            for (int p = 0; p < PORTS; p++) begin
              if (open_size[t][p] > 0 && shown < 8) begin
                $display("  open: tag %0d port %0d (%0d flits)", t, p, open_size[t][p]);
                shown++;
              end
            end
          end
          return;
        end
      end
    endtask

    function automatic bit generators_busy();
      for (int p = 0; p < PORTS; p++) begin
        if (auto_on[p] && auto_size[p] > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task automatic wait_consumer_empty(input int limit);
      int spent;
      spent = 0;
      while (consumer_used > 0) begin
        @(core_tick);
        spent++;
        if (spent == limit) begin
          fail("consumer never drains");
          return;
        end
      end
    endtask

    task automatic wait_ready(input int limit);
      int spent;
      spent = 0;
      while (!(ready_q && ready_high_count >= 4)) begin
        @(core_tick);
        spent++;
        if (spent == limit) begin
          fail($sformatf("core_ready not up after %0d cycles", limit));
          return;
        end
      end
    endtask

    task automatic power_on();
      wait_ready(400);
      while (!fab_checks) begin
        @(fab_tick);
      end
    endtask

    // Traffic generators: every port in a tag's mask sends once per round
    task automatic start_traffic(input int first, input int last, input logic [15:0] ports);
      for (int t = first; t <= last; t++) begin
        auto_mask[t] = ports;
        auto_tag_on[t] = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          for (int t = first; t <= last; t++) begin
            auto_ring[p][(auto_head[p] + auto_size[p]) % TAGS] = t;
            auto_size[p]++;
          end
          auto_on[p] = 1'b1;
        end
      end
    endtask

    // Open rounds finish and no new round starts
    task automatic stop_traffic();
      for (int t = 0; t < TAGS; t++) begin
        auto_tag_on[t] = 1'b0;
      end
    endtask

    task automatic finish_run();
      $display("run %s: %0d core cycles, %0d fab cycles, %0d flits accepted, %0d results checked, %0d AHB transfers",
               test_name, cycle, fab_cycle, accepted_flits, results_checked, ahb_total);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // RUNS

    // WORKLOAD
    task automatic run_workload();
      real start_ns;
      real end_ns;
      int  rate;

      power_on();
      write_masks(0, 31, 16'hFFFF);
      consumer_drain_percent = 100;
      start_traffic(0, 31, 16'hFFFF);
      wait_cycles(400);

      // Steady-state window
      start_ns = $realtime;
      window_flits = 0;
      window_on = 1'b1;
      wait_cycles(2000);
      window_on = 1'b0;
      end_ns = $realtime;
      rate = window_flits / 2;
      $display("FIGURE ingress_flits_per_kcycle %0d", rate);
      $display("FIGURE workload_start_ns %0d", int'(start_ns));
      $display("FIGURE workload_end_ns %0d", int'(end_ns));
      if (rate < THROUGHPUT_GOAL) begin
        note($sformatf("ingress rate %0d flits per 1,000 cycles is under the goal of %0d", rate, THROUGHPUT_GOAL));
      end

      stop_traffic();
      wait_quiet(2000);
      wait_consumer_empty(200);
      check_counters("after the workload");
    endtask

    // IDLE LATENCY
    // All ports but one contribute, and the last one comes alone once the rest has settled.
    task automatic measure_round(input int tag, input logic [15:0] early_ports, input int last_port,
                                 output int latency);
      int results_before;

      results_before = result_count[tag];
      send_round(tag, early_ports);
      wait_sent(200);
      wait_cycles(40);
      send(last_port, tag, FATE_SUM, NO_COUNTER);
      wait_result(tag, results_before + 1, 200);
      latency = result_cycle[tag] - flit_sent[last_sent_id[last_port]];
    endtask

    task automatic run_idle_latency();
      int latency;
      int worst;
      int burst;
      int first_cycle;
      int rounds_before;

      power_on();
      write_mask(1, 16'hFFFF);
      write_mask(2, 16'h0020);
      write_mask(3, 16'hFFFF);
      write_mask(4, 16'h2000);
      write_mask(5, 16'hFFFF);
      write_mask(6, 16'h0100);
      consumer_drain_percent = 100;
      worst = 0;

      measure_round(1, 16'hFFFE, 0, latency);
      $display("latency, 16-port mask, port 0 last: %0d cycles", latency);
      worst = (latency > worst) ? latency : worst;
      measure_round(3, 16'h7FFF, 15, latency);
      $display("latency, 16-port mask, port 15 last: %0d cycles", latency);
      worst = (latency > worst) ? latency : worst;
      measure_round(2, 16'h0000, 5, latency);
      $display("latency, one-port mask on port 5: %0d cycles", latency);
      worst = (latency > worst) ? latency : worst;
      measure_round(4, 16'h0000, 13, latency);
      $display("latency, one-port mask on port 13: %0d cycles", latency);
      worst = (latency > worst) ? latency : worst;
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > LATENCY_LIMIT) begin
        fail($sformatf("idle latency %0d cycles is over the bound of %0d", worst, LATENCY_LIMIT));
      end

      // Sixteen ports in one cycle, so each leaf serializes four flits
      wait_quiet(200);
      send_round(5, 16'hFFFF);
      wait_result(5, 1, 200);
      first_cycle = flit_sent[last_sent_id[0]];
      for (int p = 1; p < PORTS; p++) begin
        if (flit_sent[last_sent_id[p]] != first_cycle) begin
          note("the sixteen contributions of tag 5 did not share one cycle");
        end
      end
      burst = result_cycle[5] - first_cycle;
      $display("latency, sixteen ports in one cycle: %0d cycles", burst);

      // Back-to-back rounds of one port, each sent as soon as the result is seen
      rounds_before = result_count[6];
      first_cycle = cycle;
      start_traffic(6, 6, 16'h0100);
      wait_result(6, rounds_before + 20, 1000);
      stop_traffic();
      $display("twenty rounds of one tag back to back: %0d cycles", cycle - first_cycle);

      // Partials of one tag from leaves that forward within a few cycles
      spine_burst_rounds();

      wait_quiet(500);
      check_counters("after the latency rounds");
    endtask

    // MASKS
    task automatic run_masks();
      power_on();
      consumer_drain_percent = 50;

      // Partial masks and masks that miss whole leaves
      write_mask(10, 16'h8421);
      write_mask(11, 16'h0006);
      write_mask(12, 16'h6100);
      write_mask(13, 16'h0010);
      write_mask(14, 16'hF00F);
      for (int round = 1; round <= 3; round++) begin
        for (int t = 10; t <= 14; t++) begin
          send_round(t, tag_mask[t]);
        end
        for (int t = 10; t <= 14; t++) begin
          wait_result(t, round, 300);
        end
      end

      // Zero mask
      send(3, 15, FATE_DROP, CNT_OUTSIDE_MASK);
      send(9, 15, FATE_DROP, CNT_OUTSIDE_MASK);
      send(14, 15, FATE_DROP, CNT_OUTSIDE_MASK);
      wait_sent(200);

      // Shrink during an open round: the arrived set then covers the mask
      write_mask(20, 16'h0033);
      send(0, 20, FATE_SUM, NO_COUNTER);
      send(1, 20, FATE_SUM, NO_COUNTER);
      send(4, 20, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      if (result_count[20] != 0) begin
        fail("tag 20 closed before its mask shrank");
      end
      write_mask(20, 16'h0013);
      wait_result(20, 1, 300);

      // Shrink that removes a port which has already contributed
      write_mask(21, 16'h0007);
      send(0, 21, FATE_SUM, NO_COUNTER);
      send(1, 21, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      write_mask(21, 16'h0005);
      wait_cycles(30);
      if (result_count[21] != 0) begin
        fail("tag 21 closed without port 2");
      end
      send(2, 21, FATE_SUM, NO_COUNTER);
      wait_result(21, 1, 300);

      // Shrink that removes a leaf which has not contributed
      write_mask(22, 16'h0011);
      send(0, 22, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      write_mask(22, 16'h0001);
      wait_result(22, 1, 300);

      // Shrink that removes a leaf whose partial is merged
      write_mask(23, 16'h0011);
      send(4, 23, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      write_mask(23, 16'h0001);
      wait_cycles(30);
      if (result_count[23] != 0) begin
        fail("tag 23 closed without port 0");
      end
      send(0, 23, FATE_SUM, NO_COUNTER);
      wait_result(23, 1, 300);

      // Clear with one leaf merged at the spine: the round closes, the other partial is dropped
      write_mask(24, 16'h0013);
      send(0, 24, FATE_DROP, NO_COUNTER);
      send(4, 24, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      expect_counter(CNT_MASK_DROP, 1);
      write_mask(24, 16'h0000);
      wait_result(24, 1, 300);

      // Clear with nothing merged: the partial is dropped and no result leaves
      write_mask(25, 16'h0003);
      send(0, 25, FATE_DROP, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      expect_counter(CNT_MASK_DROP, 1);
      write_mask(25, 16'h0000);
      wait_cycles(60);

      // A result waits for egress while its mask shrinks
      wait_quiet(300);
      wait_consumer_empty(200);
      consumer_stall = 1'b1;
      write_mask(30, 16'h0008);
      write_mask(31, 16'h0080);
      write_mask(32, 16'h0800);
      write_mask(33, 16'h8000);
      for (int t = 30; t <= 33; t++) begin
        send_round(t, tag_mask[t]);
      end
      for (int t = 30; t <= 33; t++) begin
        wait_result(t, 1, 300);
      end
      write_mask(26, 16'h4264);
      send_round(26, 16'h4264);
      wait_sent(200);
      wait_cycles(60);
      if (result_count[26] != 0) begin
        fail("tag 26 left with every consumer slot full");
      end
      write_mask(26, 16'h0004);
      wait_cycles(20);
      consumer_stall = 1'b0;
      wait_result(26, 1, 300);

      // Grow only while the tag is idle
      wait_quiet(300);
      send(2, 26, FATE_SUM, NO_COUNTER);
      wait_result(26, 2, 300);
      write_mask(26, 16'h00CC);
      send_round(26, 16'h00CC);
      wait_result(26, 3, 300);

      mask_write_mid_round();

      wait_quiet(300);
      wait_consumer_empty(200);
      check_counters("after the mask cases");
    endtask

    // A mask write adds -0 to the stored sums of an open round. These sums have low halves that the
    // final rounding shows, and exponents one bit short of all ones, which must not pass for a NaN.
    task automatic mask_write_mid_round();
      logic [127:0] data [4][3];
      int           ports [4][3];
      logic [15:0]  full [4];
      logic [15:0]  kept [4];
      int           count;
      int           tag;
      logic [7:0]   exponent;
      logic         sign;

      for (int rotation = 0; rotation < 4; rotation++) begin
        for (int leaf = 0; leaf < 4; leaf++) begin
          tag = 70 + leaf;
          full[leaf] = three_ports(leaf);
          count = 0;
          for (int p = 4 * leaf; p < 4 * leaf + 4; p++) begin
            if (full[leaf][p]) begin
              ports[leaf][count] = p;
              count++;
            end
          end
          kept[leaf] = full[leaf] & ~(16'h0001 << ports[leaf][2]);
          for (int k = 0; k < VALUES; k++) begin
            exponent = 8'hFF ^ (8'h01 << ((k + rotation + leaf) % 8));
            sign = 1'($urandom);
            data[leaf][0][16 * k +: 16] = {sign, exponent, 7'($urandom_range(0, 126))};
            data[leaf][1][16 * k +: 16] = {sign, exponent - 8'd8, 1'b1, 6'($urandom)};
            data[leaf][2][16 * k +: 16] = {1'($urandom), exponent - 8'd30, 7'($urandom)};
          end
          tag_mask[tag] = full[leaf];
          void'(queue_write(12'(4 * tag), {16'd0, full[leaf]}, RESP_OKAY));
        end
        ahb_wait_all();

        for (int leaf = 0; leaf < 4; leaf++) begin
          for (int j = 0; j < 2; j++) begin
            send_data(ports[leaf][j], 70 + leaf, FATE_SUM, NO_COUNTER, data[leaf][j], 5'($urandom));
          end
        end
        wait_sent(200);
        wait_cycles(10);

        // Even rotations write the same mask, odd ones remove the third port so that the write forwards
        for (int leaf = 0; leaf < 4; leaf++) begin
          tag_mask[70 + leaf] = (rotation % 2 == 0) ? full[leaf] : kept[leaf];
          void'(queue_write(12'(4 * (70 + leaf)), {16'd0, tag_mask[70 + leaf]}, RESP_OKAY));
        end
        ahb_wait_all();
        if (rotation % 2 == 0) begin
          for (int leaf = 0; leaf < 4; leaf++) begin
            send_data(ports[leaf][2], 70 + leaf, FATE_SUM, NO_COUNTER, data[leaf][2], 5'($urandom));
          end
        end
        for (int leaf = 0; leaf < 4; leaf++) begin
          wait_result(70 + leaf, rotation + 1, 300);
        end
      end
    endtask

    // ERRORS
    task automatic run_errors();
      logic [127:0] data;
      logic [31:0]  value;
      logic [31:0]  previous;
      int           clear_id;
      int           first_stream;
      int           last_stream;
      int           low;
      int           high;
      int           reads [4];
      int           latency;
      int           parity;
      int           first;
      int           second;
      int           tag;
      logic [15:0]  mask;
      int           offset;
      int           start;

      power_on();
      consumer_drain_percent = 70;

      // Outside the mask
      write_mask(40, 16'h0003);
      send(2, 40, FATE_DROP, CNT_OUTSIDE_MASK);
      send(0, 40, FATE_SUM, NO_COUNTER);
      send(1, 40, FATE_SUM, NO_COUNTER);
      wait_result(40, 1, 300);

      // Duplicate before the leaf forwards
      write_mask(41, 16'h0003);
      send(0, 41, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      send(0, 41, FATE_DROP, CNT_DUPLICATE);
      wait_sent(200);
      send(1, 41, FATE_SUM, NO_COUNTER);
      wait_result(41, 1, 300);

      // Duplicate after the leaf forwarded, the round still open at the spine
      write_mask(42, 16'h0013);
      send(0, 42, FATE_SUM, NO_COUNTER);
      send(1, 42, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      send(0, 42, FATE_DROP, CNT_DUPLICATE);
      wait_sent(200);
      wait_cycles(20);
      if (result_count[42] != 0) begin
        fail("tag 42 closed without port 4");
      end
      send(4, 42, FATE_SUM, NO_COUNTER);
      wait_result(42, 1, 300);
      send_round(42, 16'h0013);
      wait_result(42, 2, 300);

      // The same on a mirrored leaf
      write_mask(43, 16'h3100);
      send(12, 43, FATE_SUM, NO_COUNTER);
      send(13, 43, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      send(13, 43, FATE_DROP, CNT_DUPLICATE);
      wait_sent(200);
      wait_cycles(20);
      send(8, 43, FATE_SUM, NO_COUNTER);
      wait_result(43, 1, 300);
      send_round(43, 16'h3100);
      wait_result(43, 2, 300);

      // Duplicate before the leaf forwards, on each leaf
      for (int leaf = 0; leaf < 4; leaf++) begin
        first = 4 * leaf + $urandom_range(0, 3);
        second = 4 * leaf + (first + 1 + $urandom_range(0, 2)) % 4;
        write_mask(52 + leaf, (16'h0001 << first) | (16'h0001 << second));
        send(first, 52 + leaf, FATE_SUM, NO_COUNTER);
        wait_sent(200);
        send(first, 52 + leaf, FATE_DROP, CNT_DUPLICATE);
        wait_sent(200);
        send(second, 52 + leaf, FATE_SUM, NO_COUNTER);
        wait_result(52 + leaf, 1, 300);
      end

      // NaN, infinity, largest finite, zeros and subnormals in every value, lone and summed
      for (int round = 0; round < 24; round++) begin
        tag = 56 + round % 8;
        mask = (round < 8) ? 16'h0001 << $urandom_range(0, 15) : 16'($urandom);
        if (mask == 16'd0) begin
          mask = 16'h8001;
        end
        write_mask(tag, mask);
        for (int p = 0; p < PORTS; p++) begin
          if (mask[p]) begin
            send_data(p, tag, FATE_SUM, NO_COUNTER, random_data(STYLE_SPECIAL), 5'($urandom));
          end
        end
        wait_quiet(300);
      end

      // A second contribution timed by its credit pulse around the round's result. Every send keeps
      // the cycle parity of the first round, so that the two-cycle slots give the same latency.
      write_mask(51, 16'h0011);
      send(0, 51, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(10);
      send(4, 51, FATE_SUM, NO_COUNTER);
      wait_result(51, 1, 300);
      latency = result_cycle[51] - flit_sent[last_sent_id[4]];
      parity = flit_sent[last_sent_id[4]] % 2;
      for (int step = 0; step < 4; step++) begin
        offset = step - 1;
        if (step < 3) begin
          wait_quiet(200);
          wait_cycles(10);
          send(0, 51, FATE_SUM, NO_COUNTER);
        end
        wait_sent(200);
        wait_cycles(10);
        start = cycle + 2 + ((cycle + 2) % 2 != parity ? 1 : 0);
        send_at(4, 51, FATE_SUM, start);
        if (step < 3) begin
          send_at(0, 51, FATE_LATE, start + latency - 5 + offset);
        end
        wait_result(51, step + 2, 300);
        wait_sent(200);
      end

      // No credit held: four flits back to back, then two more at once on four ports
      wait_sent(200);
      for (int p = 7; p <= 10; p++) begin
        for (int j = 0; j < 4; j++) begin
          send(p, 44, FATE_DROP, CNT_OUTSIDE_MASK);
        end
        send_rogue(p, 44);
        send_rogue(p, 44);
      end
      wait_sent(300);
      if (rogue_sent != 8) begin
        fail($sformatf("bench: %0d flits sent without a credit, 8 planned", rogue_sent));
      end

      // NaN and infinity
      write_mask(45, 16'h0011);
      write_mask(46, 16'h0002);
      write_mask(47, 16'h000C);
      write_mask(48, 16'h1100);
      write_mask(49, 16'h0060);
      write_mask(50, 16'h000F);

      data = random_data(STYLE_NORMAL);
      data[15:0] = 16'h7FC1;
      send_data(0, 45, FATE_SUM, NO_COUNTER, data, 5'd3);
      send_data(4, 45, FATE_SUM, NO_COUNTER, random_data(STYLE_NORMAL), 5'd4);

      data = random_data(STYLE_NORMAL);
      data[15:0] = 16'hFF81;
      data[31:16] = 16'h8000;
      data[47:32] = 16'h0001;
      data[63:48] = 16'hFF80;
      send_data(1, 46, FATE_SUM, NO_COUNTER, data, 5'd31);

      data = random_data(STYLE_NORMAL);
      data[15:0] = 16'h7F7F;
      data[31:16] = 16'hFF7F;
      send_data(2, 47, FATE_SUM, NO_COUNTER, data, 5'd0);
      send_data(3, 47, FATE_SUM, NO_COUNTER, data, 5'd1);

      data = random_data(STYLE_NORMAL);
      data[15:0] = 16'h7F80;
      data[31:16] = 16'h7F80;
      send_data(8, 48, FATE_SUM, NO_COUNTER, data, 5'd2);
      data[15:0] = 16'hFF80;
      send_data(12, 48, FATE_SUM, NO_COUNTER, data, 5'd2);

      data = random_data(STYLE_NORMAL);
      data[15:0] = 16'h7F7F;
      data[31:16] = 16'h7F7F;
      send_data(5, 49, FATE_SUM, NO_COUNTER, data, 5'd5);
      data[15:0] = 16'h7B00;
      data[31:16] = 16'h7A80;
      send_data(6, 49, FATE_SUM, NO_COUNTER, data, 5'd6);

      // Zeros and subnormals, no special result
      data = {16'h3380, 16'h0080, 16'h0001, 16'h8000, 16'h0000, 16'h3F80, 16'h8001, 16'h8000};
      send_data(0, 50, FATE_SUM, NO_COUNTER, data, 5'd1);
      data = {16'h3380, 16'h8001, 16'h8001, 16'h8000, 16'h8000, 16'h3380, 16'h0001, 16'h0000};
      send_data(1, 50, FATE_SUM, NO_COUNTER, data, 5'd1);
      data = {16'hB380, 16'h807F, 16'h0001, 16'h8000, 16'h0000, 16'h3380, 16'h0001, 16'h8000};
      send_data(2, 50, FATE_SUM, NO_COUNTER, data, 5'd1);
      data = {16'h3380, 16'h0001, 16'h0001, 16'h8000, 16'h8000, 16'h3380, 16'h8001, 16'h0000};
      send_data(3, 50, FATE_SUM, NO_COUNTER, data, 5'd1);
      for (int t = 45; t <= 50; t++) begin
        wait_result(t, 1, 300);
      end
      wait_quiet(300);

      infinity_pairs();
      merge_sticky_rounds();
      left_shift_rounds();
      spine_cancel_rounds();
      spine_subnormal_tails();

      // Every counter read back, then cleared
      check_counters("before the clears");
      for (int i = 0; i < COUNTERS; i++) begin
        clear_counter(i);
      end
      check_counters("after the clears");

      // A clear meets a stream of events
      first_stream = flit_total;
      for (int j = 0; j < 30; j++) begin
        for (int p = 0; p < PORTS; p += 4) begin
          send(p, 44, FATE_DROP, NO_COUNTER);
          send(p + 1, 44, FATE_DROP, NO_COUNTER);
        end
      end
      wait_cycles(20);
      reads[0] = queue_read(COUNTER_BASE + 12'(4 * CNT_OUTSIDE_MASK), RESP_OKAY, -1, 0);
      ahb_wait(reads[0]);
      wait_cycles(10);
      clear_id = queue_write(COUNTER_BASE + 12'(4 * CNT_OUTSIDE_MASK), 32'd0, RESP_OKAY);
      ahb_wait(clear_id);
      for (int r = 1; r < 4; r++) begin
        reads[r] = queue_read(COUNTER_BASE + 12'(4 * CNT_OUTSIDE_MASK), RESP_OKAY, -1, 0);
        ahb_wait(reads[r]);
      end
      wait_sent(600);
      last_stream = flit_total;
      for (int r = 2; r < 4; r++) begin
        if (ahb_cmd_rdata[reads[r]] < ahb_cmd_rdata[reads[r - 1]]) begin
          fail($sformatf("OUTSIDE_MASK went down from %0d to %0d with no clear between",
                         ahb_cmd_rdata[reads[r - 1]], ahb_cmd_rdata[reads[r]]));
        end
      end

      // Events are timed by their credit pulses, which leave two cycles after the leaf takes the flit
      low = 0;
      high = 0;
      for (int id = first_stream; id < last_stream; id++) begin
        if (flit_credit_cycle[id] > ahb_cmd_done_core[clear_id] + 4) begin
          low++;
        end
        if (flit_credit_cycle[id] >= ahb_cmd_addr_core[clear_id] - 4) begin
          high++;
        end
      end
      counter_low[CNT_OUTSIDE_MASK] = low;
      counter_high[CNT_OUTSIDE_MASK] = high;
      $display("clear of OUTSIDE_MASK: address phase at core cycle %0d, done at %0d, %0d stream events",
               ahb_cmd_addr_core[clear_id], ahb_cmd_done_core[clear_id], last_stream - first_stream);
      check_counters("after a clear during events");
    endtask

    // Two infinities meet in a leaf's adder. Each lane gets one pair of equal signs (infinity) and
    // one of opposite signs (NaN) over its two chunks, on every leaf.
    task automatic infinity_pairs();
      logic [7:0]   first_signs;
      logic [7:0]   second_signs;
      logic [127:0] first;
      logic [127:0] second;
      logic [15:0]  mask;
      int           ports [4][2];

      first_signs = 8'b1010_1010;
      second_signs = 8'b1001_0110;
      for (int k = 0; k < VALUES; k++) begin
        first[16 * k +: 16] = {first_signs[k], 15'h7F80};
        second[16 * k +: 16] = {second_signs[k], 15'h7F80};
      end
      for (int leaf = 0; leaf < 4; leaf++) begin
        ports[leaf][0] = 4 * leaf + leaf;
        ports[leaf][1] = 4 * leaf + (leaf + 2) % 4;
        mask = (16'h0001 << ports[leaf][0]) | (16'h0001 << ports[leaf][1]);
        tag_mask[64 + leaf] = mask;
        void'(queue_write(12'(4 * (64 + leaf)), {16'd0, mask}, RESP_OKAY));
      end
      ahb_wait_all();

      for (int leaf = 0; leaf < 4; leaf++) begin
        send_data(ports[leaf][0], 64 + leaf, FATE_SUM, NO_COUNTER, first, 5'($urandom));
        send_data(ports[leaf][1], 64 + leaf, FATE_SUM, NO_COUNTER, second, 5'($urandom));
      end
      for (int leaf = 0; leaf < 4; leaf++) begin
        wait_result(64 + leaf, 1, 300);
      end
    endtask

    // The spine merges a large partial with one 16 to 24 places below it. The smaller one has a bit
    // on the half-ulp place and one more far below, so only the sticky bit keeps the sum off a tie.
    // Over the three batches the far bit of each lane takes every sticky place from 0 to 22.
    task automatic merge_sticky_rounds();
      logic [127:0] data [4][6];
      logic [15:0]  share [4][2];
      int           role;
      int           exponent;
      int           distance;
      int           place;
      int           below;
      logic         sign;
      logic [6:0]   mantissa;

      for (int batch = 0; batch < 3; batch++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < VALUES; k++) begin
            exponent = $urandom_range(60, 200);
            place = (8 * batch + 2 * i + k / 4) % 23;
            if (place == 0) begin
              distance = 2 * $urandom_range(8, 11) + 1;
            end else begin
              distance = $urandom_range((place + 2 > 16) ? place + 2 : 16, 24);
              if (distance % 2 == 1 && distance < place + 3) begin
                distance++;
              end
            end
            below = distance - place - distance % 2;
            sign = 1'($urandom);
            mantissa = {6'($urandom), 1'b1};
            if (mantissa == 7'h7F) begin
              mantissa = 7'h7D;
            end
            data[i][0][16 * k +: 16] = {sign, 8'(exponent), mantissa};
            data[i][1][16 * k +: 16] = {sign, 8'(exponent - 8), 7'd0};
            data[i][2][16 * k +: 16] = (distance < 24) ? {sign, 8'(exponent - distance), 7'd0} : 16'h8000;
            data[i][3][16 * k +: 16] = (distance < 24) ? {!sign, 8'(exponent - distance), 7'd0} : 16'h8000;
            data[i][4][16 * k +: 16] = {!sign, 8'(exponent - 24), 7'd0};
            data[i][5][16 * k +: 16] = {!sign, 8'(exponent - 24 - below), 7'd0};
          end
          share[i][0] = three_ports(i);
          share[i][1] = three_ports((i + 1 + batch) % 4);
          tag_mask[74 + i] = share[i][0] | share[i][1];
          void'(queue_write(12'(4 * (74 + i)), {16'd0, tag_mask[74 + i]}, RESP_OKAY));
        end
        ahb_wait_all();

        for (int i = 0; i < 4; i++) begin
          for (int side = 0; side < 2; side++) begin
            role = 3 * side;
            for (int p = 0; p < PORTS; p++) begin
              if (share[i][side][p]) begin
                send_data(p, 74 + i, FATE_SUM, NO_COUNTER, data[i][role], 5'($urandom));
                role++;
              end
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          wait_result(74 + i, batch + 1, 300);
        end
      end
    endtask

    // Far-path subtractions that lose the leading bit and round up. A third contribution takes the
    // large value back out, so the rounded low bits of the difference reach the BF16 result.
    task automatic left_shift_rounds();
      logic [127:0] data [4][3];
      logic [15:0]  mask [4];
      int           role;
      int           exponent;
      int           shift;
      logic         sign;

      for (int batch = 0; batch < 2; batch++) begin
        for (int leaf = 0; leaf < 4; leaf++) begin
          for (int k = 0; k < VALUES; k++) begin
            exponent = $urandom_range(40, 200);
            shift = $urandom_range(0, 5);
            sign = 1'($urandom);
            data[leaf][0][16 * k +: 16] = {sign, 8'(exponent), 7'd0};
            data[leaf][1][16 * k +: 16] = {!sign, 8'(exponent - 18 - shift), (7'($urandom) << (shift + 2)) | (7'd1 << shift)};
            data[leaf][2][16 * k +: 16] = {!sign, 8'(exponent), 7'd0};
          end
          mask[leaf] = three_ports(leaf);
          tag_mask[78 + leaf] = mask[leaf];
          void'(queue_write(12'(4 * (78 + leaf)), {16'd0, mask[leaf]}, RESP_OKAY));
        end
        ahb_wait_all();

        for (int step = 0; step < 2; step++) begin
          for (int leaf = 0; leaf < 4; leaf++) begin
            role = 0;
            for (int p = 4 * leaf; p < 4 * leaf + 4; p++) begin
              if (mask[leaf][p]) begin
                if ((step == 0) == (role < 2)) begin
                  send_data(p, 78 + leaf, FATE_SUM, NO_COUNTER, data[leaf][role], 5'($urandom));
                end
                role++;
              end
            end
          end
          wait_sent(200);
        end
        for (int leaf = 0; leaf < 4; leaf++) begin
          wait_result(78 + leaf, batch + 1, 300);
        end
      end
    endtask

    // The spine subtracts a small partial from a large one, and a third leaf then takes the large
    // one back out, so the FP32 rounding of the difference reaches the BF16 result. The small value
    // covers the last place, guard, round and sticky of the difference in all 32 patterns on every
    // lane, half of them against a power of two that loses its leading bit.
    task automatic spine_cancel_rounds();
      logic [127:0] data [4][3];
      logic [15:0]  mask [4];
      int           pattern;
      int           exponent;
      int           leaf;
      logic         sign;
      logic         shift;
      logic [6:0]   large_mantissa;
      logic [6:0]   small_mantissa;

      for (int batch = 0; batch < 4; batch++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < VALUES; k++) begin
            pattern = 8 * batch + 2 * i + k / 4;
            shift = pattern[4];
            exponent = $urandom_range(60, 200);
            sign = 1'($urandom);
            large_mantissa = shift ? 7'd0 : {6'($urandom), 1'b1};
            small_mantissa = {2'($urandom), 1'(pattern[3]), 1'(pattern[0]), 1'(pattern[1]), 1'(pattern[2]),
                     1'(pattern[2]) & 1'($urandom)};
            data[i][0][16 * k +: 16] = {sign, 8'(exponent), large_mantissa};
            data[i][1][16 * k +: 16] = {!sign, 8'(exponent - 20 - int'(shift)), small_mantissa};
            data[i][2][16 * k +: 16] = {!sign, 8'(exponent), large_mantissa};
          end
          mask[i] = 16'd0;
          for (int step = 0; step < 3; step++) begin
            mask[i][4 * ((i + step) % 4) + i] = 1'b1;
          end
          tag_mask[100 + i] = mask[i];
          void'(queue_write(12'(4 * (100 + i)), {16'd0, mask[i]}, RESP_OKAY));
        end
        ahb_wait_all();

        // One leaf at a time, so the spine merges them in this order
        for (int step = 0; step < 3; step++) begin
          for (int i = 0; i < 4; i++) begin
            leaf = (i + step) % 4;
            send_data(4 * leaf + i, 100 + i, FATE_SUM, NO_COUNTER, data[i][step], 5'($urandom));
          end
          wait_sent(200);
          wait_cycles(16);
        end
        for (int i = 0; i < 4; i++) begin
          wait_result(100 + i, batch + 1, 300);
        end
      end

      // Two partials of nearly equal size below exponent 16, whose difference is subnormal, from
      // equal exponents and from exponents one apart
      for (int batch = 0; batch < 2; batch++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < VALUES; k++) begin
            sign = 1'($urandom);
            if ((batch + i + k) % 2 == 0) begin
              exponent = $urandom_range(1, 7);
              large_mantissa = 7'($urandom);
              pattern = $urandom_range(1, (1 << (8 - exponent)) - 1);
              small_mantissa = (int'(large_mantissa) + pattern <= 127) ? 7'(int'(large_mantissa) + pattern) : 7'(int'(large_mantissa) - pattern);
              data[i][0][16 * k +: 16] = {sign, 8'(exponent), large_mantissa};
              data[i][1][16 * k +: 16] = {!sign, 8'(exponent), small_mantissa};
            end else begin
              exponent = $urandom_range(2, 8);
              pattern = $urandom_range(1, ((1 << (9 - exponent)) - 1 < 127) ? (1 << (9 - exponent)) - 1 : 127);
              data[i][0][16 * k +: 16] = {sign, 8'(exponent), 7'd0};
              data[i][1][16 * k +: 16] = {!sign, 8'(exponent - 1), 7'(128 - pattern)};
            end
          end
          mask[i] = (16'h0001 << (4 * i + batch)) | (16'h0001 << (4 * ((i + 1 + 2 * batch) % 4) + 2 + batch));
          tag_mask[104 + i] = mask[i];
          void'(queue_write(12'(4 * (104 + i)), {16'd0, mask[i]}, RESP_OKAY));
        end
        ahb_wait_all();
        for (int i = 0; i < 4; i++) begin
          send_data(4 * i + batch, 104 + i, FATE_SUM, NO_COUNTER, data[i][0], 5'($urandom));
          send_data(4 * ((i + 1 + 2 * batch) % 4) + 2 + batch, 104 + i, FATE_SUM, NO_COUNTER, data[i][1],
                    5'($urandom));
        end
        for (int i = 0; i < 4; i++) begin
          wait_result(104 + i, batch + 1, 300);
        end
      end
    endtask

    // A leaf adds a tiny value to x and another leaf sends -x, with x below exponent 15. The spine's
    // near path then leaves only the tiny value, a subnormal whose leading bit lies 13 or 14 places
    // under the significand's top, so the normalize shift must stop at the subnormal limit.
    task automatic spine_subnormal_tails();
      logic [127:0] data [4][3];
      logic [15:0]  mask [4];
      int           first [4];
      int           second [4];
      int           exponent;
      int           place;
      logic         sign;
      logic [6:0]   mantissa;

      for (int batch = 0; batch < 2; batch++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < VALUES; k++) begin
            exponent = 8 + (4 * batch + i + k) % 7;
            place = exponent - 141 - (batch + i + k) % 2;
            if (place < -133) begin
              place = -133;
            end
            sign = 1'($urandom);
            mantissa = 7'($urandom_range(0, 126));
            data[i][0][16 * k +: 16] = {sign, 8'(exponent), mantissa};
            data[i][1][16 * k +: 16] = (place < -126) ? {sign, 8'd0, 7'd1 << (place + 133)} : {sign, 8'(place + 127), 7'd0};
            data[i][2][16 * k +: 16] = {!sign, 8'(exponent), mantissa};
          end
          first[i] = i;
          second[i] = (i + 1 + batch) % 4;
          mask[i] = (16'h0003 << (4 * first[i])) | (16'h0004 << (4 * second[i]));
          tag_mask[84 + i] = mask[i];
          void'(queue_write(12'(4 * (84 + i)), {16'd0, mask[i]}, RESP_OKAY));
        end
        ahb_wait_all();

        for (int i = 0; i < 4; i++) begin
          send_data(4 * first[i], 84 + i, FATE_SUM, NO_COUNTER, data[i][0], 5'($urandom));
          send_data(4 * first[i] + 1, 84 + i, FATE_SUM, NO_COUNTER, data[i][1], 5'($urandom));
          send_data(4 * second[i] + 2, 84 + i, FATE_SUM, NO_COUNTER, data[i][2], 5'($urandom));
        end
        for (int i = 0; i < 4; i++) begin
          wait_result(84 + i, batch + 1, 300);
        end
      end
    endtask

    // Bursts of eight partials within a few cycles: each leaf forwards two and each tag merges two
    // leaves. Every leaf holds both forward credits at the start, so each partial reaches its input
    // buffer a fixed time after the credit pulse of its flit, and the merge order is checked.
    task automatic spine_burst_rounds();
      int          leaves [4];
      int          pick;
      int          swap;
      int          first;
      int          second;
      int          start;
      int          results_before [4];
      logic [15:0] mask;

      for (int burst = 0; burst < 12; burst++) begin
        wait_quiet(300);
        wait_cycles(20);
        for (int l = 0; l < 4; l++) begin
          leaves[l] = l;
        end
        for (int l = 3; l > 0; l--) begin
          pick = $urandom_range(0, l);
          swap = leaves[l];
          leaves[l] = leaves[pick];
          leaves[pick] = swap;
        end
        for (int j = 0; j < 4; j++) begin
          first = leaves[j];
          second = leaves[(j + 1) % 4];
          mask = (16'h0001 << (4 * first + j)) | (16'h0001 << (4 * second + j));
          tag_mask[110 + j] = mask;
          order_check[110 + j] = 1'b1;
          results_before[j] = result_count[110 + j];
          void'(queue_write(12'(4 * (110 + j)), {16'd0, mask}, RESP_OKAY));
        end
        ahb_wait_all();

        // One leaf in turn sends a few cycles after the others, so its partials meet older ones
        start = cycle + 4;
        for (int j = 0; j < 4; j++) begin
          for (int p = 0; p < PORTS; p++) begin
            if (tag_mask[110 + j][p]) begin
              send_at(p, 110 + j, FATE_SUM, start + ((leaf_of(p) == burst % 4) ? $urandom_range(2, 6) : $urandom_range(0, 2)));
            end
          end
        end
        for (int j = 0; j < 4; j++) begin
          wait_result(110 + j, results_before[j] + 1, 300);
        end
      end
      for (int j = 0; j < 4; j++) begin
        order_check[110 + j] = 1'b0;
      end
    endtask

    // STALL
    task automatic run_stall();
      logic [15:0] mask;
      int          spent;
      int          delivered;

      power_on();
      consumer_drain_percent = 100;
      for (int t = 0; t < 64; t++) begin
        mask = (t % 4 == 0) ? 16'hFFFF : 16'($urandom);
        if (mask == 16'd0) begin
          mask = 16'h0001 << (t % 16);
        end
        tag_mask[t] = mask;
        void'(queue_write(12'(4 * t), {16'd0, mask}, RESP_OKAY));
      end
      ahb_wait_all();
      wait_consumer_empty(100);
      wait_cycles(10);

      // One round of every tag while the consumer takes nothing
      consumer_stall = 1'b1;
      for (int t = 0; t < 64; t++) begin
        start_traffic(t, t, tag_mask[t]);
      end
      stop_traffic();
      spent = 0;
      while (generators_busy() || pending_total > 0) begin
        @(core_tick);
        spent++;
        if (spent == 3000) begin
          fail($sformatf("ingress stopped while the consumer was stalled (%0d flits without credit)", pending_total));
          break;
        end
      end
      wait_cycles(100);
      delivered = results_checked;
      $display("stall: %0d flits taken in %0d cycles, %0d results delivered, consumer stalled",
               accepted_flits, spent, delivered);
      if (delivered > CONSUMER_DEPTH) begin
        fail($sformatf("%0d results delivered to a stalled consumer with %0d slots", delivered, CONSUMER_DEPTH));
      end

      // Drain
      consumer_stall = 1'b0;
      wait_quiet(3000);
      wait_consumer_empty(200);
      for (int t = 0; t < 64; t++) begin
        if (result_count[t] != 1) begin
          fail($sformatf("tag %0d delivered %0d results, expected one", t, result_count[t]));
        end
      end

      // A second round against a slow consumer
      consumer_drain_percent = 10;
      auto_send_percent = 70;
      for (int t = 0; t < 64; t++) begin
        start_traffic(t, t, tag_mask[t]);
      end
      stop_traffic();
      wait_quiet(8000);
      consumer_drain_percent = 100;
      wait_consumer_empty(200);
      for (int t = 0; t < 64; t++) begin
        if (result_count[t] != 2) begin
          fail($sformatf("tag %0d delivered %0d results, expected two", t, result_count[t]));
        end
      end
      check_counters("after the stall");
    endtask

    // AHB
    task automatic ahb_error_then_good(input logic [11:0] addr, input logic write, input logic [2:0] size);
      int id;
      id = ahb_command(1'b1, HTRANS_NONSEQ, addr, write, size, 32'h0000_0000, RESP_ERROR);
      ahb_push(id);
      void'(queue_read(COUNTER_BASE, RESP_OKAY, 0, 0));
    endtask

    task automatic run_ahb();
      logic [15:0] masks [10];
      int          id;
      int          pick;

      power_on();
      write_masks(0, 15, 16'hFFFF);
      consumer_drain_percent = 80;
      auto_send_percent = 70;
      start_traffic(0, 15, 16'hFFFF);

      // Back-to-back reads: mask registers read as zero, counters cross the clocks
      for (int i = 0; i < 8; i++) begin
        void'(queue_read(12'(4 * i), RESP_OKAY, 0, 0));
        void'(queue_read(COUNTER_BASE + 12'(4 * (i % COUNTERS)), RESP_OKAY, 0, 0));
      end
      ahb_wait_all();

      // Back-to-back writes
      for (int i = 0; i < 10; i++) begin
        masks[i] = 16'($urandom) | (16'h0001 << i);
        tag_mask[100 + i] = masks[i];
        void'(queue_write(12'(4 * (100 + i)), {16'($urandom), masks[i]}, RESP_OKAY));
      end
      for (int i = 0; i < COUNTERS; i++) begin
        void'(queue_write(COUNTER_BASE + 12'(4 * i), $urandom, RESP_OKAY));
      end
      ahb_wait_all();

      // Writes and reads alternate
      for (int i = 0; i < 8; i++) begin
        void'(queue_write(12'(4 * i), 32'h0000_FFFF, RESP_OKAY));
        void'(queue_read(COUNTER_BASE + 12'(4 * (i % COUNTERS)), RESP_OKAY, 0, 0));
      end
      ahb_wait_all();

      // IDLE, and BUSY inside a burst, with the slave selected
      id = ahb_command(1'b1, HTRANS_IDLE, COUNTER_BASE, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_push(id);
      void'(queue_read(COUNTER_BASE, RESP_OKAY, 0, 0));
      id = ahb_command(1'b1, HTRANS_BUSY, COUNTER_BASE + 12'h4, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_push(id);
      id = ahb_command(1'b1, HTRANS_SEQ, COUNTER_BASE + 12'h4, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_cmd_check[id] = 1'b1;
      ahb_push(id);
      id = ahb_command(1'b1, HTRANS_BUSY, COUNTER_BASE + 12'h8, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_push(id);
      id = ahb_command(1'b1, HTRANS_BUSY, COUNTER_BASE + 12'h8, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_push(id);
      id = ahb_command(1'b1, HTRANS_SEQ, COUNTER_BASE + 12'h8, 1'b0, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_cmd_check[id] = 1'b1;
      ahb_push(id);
      id = ahb_command(1'b1, HTRANS_IDLE, 12'h004, 1'b1, HSIZE_WORD, 32'd0, RESP_OKAY);
      ahb_push(id);
      ahb_wait_all();

      // ERROR responses, each followed at once by a good transfer
      ahb_error_then_good(COUNTER_BASE, 1'b0, 3'd0);
      ahb_error_then_good(COUNTER_BASE + 12'h4, 1'b0, 3'd1);
      ahb_error_then_good(COUNTER_BASE + 12'h8, 1'b1, 3'd3);
      ahb_error_then_good(12'(4 * 100), 1'b1, 3'd0);
      ahb_error_then_good(12'(4 * 101), 1'b1, 3'd1);
      ahb_error_then_good(COUNTER_BASE + 12'h2, 1'b0, HSIZE_WORD);
      ahb_error_then_good(12'(4 * 102 + 1), 1'b1, HSIZE_WORD);
      ahb_error_then_good(12'(4 * 103 + 3), 1'b1, HSIZE_WORD);
      ahb_error_then_good(12'h214, 1'b0, HSIZE_WORD);
      ahb_error_then_good(12'h214, 1'b1, HSIZE_WORD);
      ahb_error_then_good(12'h300, 1'b1, HSIZE_WORD);
      ahb_error_then_good(12'h3FC, 1'b0, HSIZE_WORD);
      ahb_error_then_good(12'h800, 1'b0, HSIZE_WORD);
      ahb_error_then_good(12'hFFC, 1'b1, HSIZE_WORD);
      ahb_wait_all();

      // Random mix with a second slave that inserts wait states
      for (int i = 0; i < 160; i++) begin
        pick = $urandom_range(0, 9);
        case (pick)
          0, 1: begin
            id = ahb_command(1'b0, HTRANS_NONSEQ, 12'($urandom), 1'($urandom), HSIZE_WORD, $urandom, RESP_OKAY);
            ahb_push(id);
          end
          2: void'(queue_read(12'(4 * $urandom_range(0, 127)), RESP_OKAY, 0, 0));
          3, 4: void'(queue_read(COUNTER_BASE + 12'(4 * $urandom_range(0, COUNTERS - 1)), RESP_OKAY, 0, 0));
          5: void'(queue_write(12'(4 * $urandom_range(0, 15)), 32'h0000_FFFF, RESP_OKAY));
          6: void'(queue_write(COUNTER_BASE + 12'(4 * $urandom_range(0, COUNTERS - 1)), $urandom, RESP_OKAY));
          7: begin
            id = ahb_command(1'($urandom), HTRANS_IDLE, 12'($urandom), 1'($urandom), HSIZE_WORD, 32'd0, RESP_OKAY);
            ahb_push(id);
          end
          8: ahb_error_then_good(12'h200 + 12'(4 * $urandom_range(5, 127)), 1'($urandom), HSIZE_WORD);
          default: ahb_error_then_good(12'(4 * $urandom_range(0, 127)), 1'b1, 3'($urandom_range(0, 1)));
        endcase
        if ($urandom_range(0, 3) == 0) begin
          ahb_wait_all();
          wait_fab($urandom_range(0, 3));
        end
      end
      ahb_wait_all();

      // The masks written over AHB hold
      stop_traffic();
      wait_quiet(1000);
      for (int i = 0; i < 10; i++) begin
        send_round(100 + i, masks[i]);
      end
      for (int i = 0; i < 10; i++) begin
        wait_result(100 + i, 1, 400);
      end
      wait_quiet(400);
      check_counters("after the AHB traffic");
    endtask

    // RESET_CORE
    // An AHB transfer meets a core reset, which starts offset core cycles after the transfer's address is driven.
    task automatic core_reset_against_transfer(input int offset, input int expect_resp, input int tag, output int id);
      id = queue_write(12'(4 * tag), 32'h0000_0001, expect_resp);
      while (ahb_cmd_state[id] == AHB_QUEUED) begin
        @(fab_tick);
      end
      wait_cycles(offset);
      core_reset_left = CORE_RESET_CYCLES;
    endtask

    task automatic report_cut(input int offset, input int id);
      ahb_wait(id);
      $display("core reset %0d cycles after the address of a mask write: %s after %0d wait states", offset,
               choose(ahb_cmd_resp[id] == RESP_OKAY, "OKAY", "ERROR"), ahb_cmd_waits[id]);
    endtask

    task automatic run_reset_core();
      int error_ids [6];
      int probe_ids [40];
      int probes;
      int last_error;
      int first_okay;
      int cut_id;
      int first_id;
      int read_id;

      power_on();
      write_masks(0, 15, 16'h7FFF);
      consumer_drain_percent = 100;
      start_traffic(0, 15, 16'h7FFF);
      wait_cycles(200);

      // Counters hold events from before the reset
      send(15, 60, FATE_DROP, CNT_OUTSIDE_MASK);
      send(15, 60, FATE_DROP, CNT_OUTSIDE_MASK);
      wait_cycles(60);

      // Core reset in mid-traffic, against a mask write waiting for its acknowledge
      core_reset_against_transfer(0, RESP_ERROR, 61, cut_id);
      junk_on = 1'b1;
      while (core_rst_next) begin
        @(core_tick);
      end
      while (!core_rst_next) begin
        @(core_tick);
      end

      // An access in the first cycle after core_rst_n rises
      first_id = queue_read(COUNTER_BASE, RESP_ERROR, -1, 0);
      report_cut(0, cut_id);
      ahb_wait(first_id);
      $display("core_ready fell %0d cycles after core_rst_n", ready_fall_cycle - core_reset_start);

      // AHB during the reset and sweep
      wait_cycles(24);
      for (int i = 0; i < 6; i++) begin
        error_ids[i] = (i % 2 == 0) ? queue_read(COUNTER_BASE + 12'(4 * i), RESP_ERROR, -1, 0)
                                    : queue_write(12'(4 * i), 32'h0000_FFFF, RESP_ERROR);
      end
      ahb_wait_all();

      // Transfers and credits in the first cycle after core_ready rises
      send(0, 5, FATE_DROP, CNT_OUTSIDE_MASK);
      for (int j = 0; j < 4; j++) begin
        send(15, 62, FATE_DROP, CNT_OUTSIDE_MASK);
      end
      probes = 0;
      while (!ready_q && probes < 40) begin
        probe_ids[probes] = queue_read(COUNTER_BASE, RESP_EITHER, -1, 0);
        ahb_wait(probe_ids[probes]);
        probes++;
      end
      junk_on = 1'b0;
      for (int i = 0; i < 8 && probes < 40; i++) begin
        probe_ids[probes] = queue_read(COUNTER_BASE, RESP_EITHER, -1, 0);
        ahb_wait(probe_ids[probes]);
        probes++;
      end
      wait_sent(100);
      if (flit_sent[last_sent_id[0]] != ready_rise_cycle + 1) begin
        fail($sformatf("port 0 sent in cycle %0d, core_ready rose in cycle %0d", flit_sent[last_sent_id[0]],
                       ready_rise_cycle));
      end

      // The fabric side answers ERROR until it sees core_ready, then OKAY
      last_error = -1;
      first_okay = -1;
      for (int i = 0; i < probes; i++) begin
        if (ahb_cmd_resp[probe_ids[i]] == RESP_ERROR) begin
          last_error = ahb_cmd_addr_core[probe_ids[i]];
          if (first_okay >= 0) begin
            fail("AHB answers ERROR after an OKAY while core_ready stays high");
          end
        end else if (first_okay < 0) begin
          first_okay = ahb_cmd_addr_core[probe_ids[i]];
        end
      end
      $display("around the rise of core_ready (cycle %0d): last ERROR at %0d, first OKAY at %0d", ready_rise_cycle,
               last_error, first_okay);
      if (first_okay < 0 || first_okay < ready_rise_cycle - 2 || last_error > ready_rise_cycle + 16) begin
        fail("AHB responses do not follow core_ready");
      end

      // Masks are zero until software writes them again
      send(1, 61, FATE_DROP, CNT_OUTSIDE_MASK);
      send(2, 3, FATE_DROP, CNT_OUTSIDE_MASK);
      wait_sent(100);
      write_masks(0, 15, 16'h7FFF);
      start_traffic(0, 15, 16'h7FFF);
      wait_cycles(300);

      // Two more resets at other offsets from a waiting transfer
      core_reset_against_transfer(2, RESP_EITHER, 63, cut_id);
      report_cut(2, cut_id);
      wait_ready(400);
      write_masks(0, 15, 16'hFFFF);
      start_traffic(0, 15, 16'hFFFF);
      wait_cycles(200);

      // The last reset meets a half-open round and a consumer with results in three of its four slots
      stop_traffic();
      write_mask(92, 16'h0011);
      fill_consumer(3);
      send(0, 92, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      core_reset_against_transfer(5, RESP_EITHER, 63, cut_id);
      while (ready_q) begin
        @(core_tick);
      end
      send(4, 92, FATE_DROP, CNT_OUTSIDE_MASK);
      send(0, 63, FATE_DROP, CNT_OUTSIDE_MASK);
      report_cut(5, cut_id);
      wait_ready(400);
      wait_sent(100);
      write_masks(0, 15, 16'hFFFF);
      write_mask(92, 16'h0011);
      round_and_wait(92, 16'h0011);
      consumer_stall = 1'b0;
      start_traffic(0, 15, 16'hFFFF);
      wait_cycles(200);

      stop_traffic();
      wait_quiet(1000);
      wait_consumer_empty(200);

      // Resets that cut a counter read and meet a leaf 2 flit in each stage of the tag loop
      write_masks(16, 23, 16'h00FF);
      start_traffic(16, 23, 16'h00FF);
      for (int offset = 0; offset < 8; offset++) begin
        write_mask(66, 16'h0600);
        read_id = queue_read(COUNTER_BASE + 12'(4 * (offset % COUNTERS)), RESP_EITHER, -1, 0);
        while (ahb_cmd_state[read_id] == AHB_QUEUED) begin
          @(fab_tick);
        end
        wait_fab(offset % 3);
        send(9 + offset % 2, 66, FATE_SUM, NO_COUNTER);
        wait_cycles(offset);
        core_reset_left = CORE_RESET_CYCLES;
        ahb_wait(read_id);
        $display("core reset %0d cycles after a leaf 2 flit: counter read %s after %0d wait states", offset,
                 choose(ahb_cmd_resp[read_id] == RESP_OKAY, "OKAY", "ERROR"), ahb_cmd_waits[read_id]);
        wait_ready(400);
        wait_fab(6);
        write_mask(0, 16'h0F00);
        write_mask(66, 16'h0600);
        round_and_wait(0, 16'h0F00);
        round_and_wait(66, 16'h0600);
        write_masks(16, 23, 16'h00FF);
        start_traffic(16, 23, 16'h00FF);
      end

      stop_traffic();
      wait_quiet(1000);
      wait_consumer_empty(200);
      check_counters("after the core resets");
    endtask

    // RESET_FAB
    task automatic fab_reset_against_transfer(input int offset, input bit write, input int tag_after);
      int id;
      int first_id;
      int second_id;

      if (write) begin
        id = ahb_command(1'b1, HTRANS_NONSEQ, 12'(4 * 64), 1'b1, HSIZE_WORD, 32'h0000_0001, RESP_EITHER);
      end else begin
        id = ahb_command(1'b1, HTRANS_NONSEQ, COUNTER_BASE, 1'b0, HSIZE_WORD, 32'd0, RESP_EITHER);
      end
      ahb_cmd_reset_at[id] = offset;
      ahb_cmd_reset_fab[id] = 1'b1;
      ahb_push(id);
      while (!fab_in_reset) begin
        @(fab_tick);
      end

      // A write and a read from the first cycle after the reset
      if (offset % 2 == 0) begin
        first_id = queue_write(12'(4 * tag_after), {16'd0, tag_mask[tag_after]}, RESP_OKAY);
        second_id = queue_read(COUNTER_BASE + 12'(4 * (offset % COUNTERS)), RESP_OKAY, 0, 0);
      end else begin
        first_id = queue_read(COUNTER_BASE + 12'(4 * (offset % COUNTERS)), RESP_OKAY, 0, 0);
        second_id = queue_write(12'(4 * tag_after), {16'd0, tag_mask[tag_after]}, RESP_OKAY);
      end
      ahb_wait(second_id);
      if (ahb_cmd_drive_fab[first_id] != fab_cycle_after_reset) begin
        fail($sformatf("bench: first transfer after the fab reset driven in fab cycle %0d, reset ended in %0d",
                       ahb_cmd_drive_fab[first_id], fab_cycle_after_reset));
      end
      $display("fab reset %0d cycles after the address of a %s: %s", offset, choose(write, "mask write", "counter read"),
               choose(ahb_cmd_state[id] == AHB_ABORTED, "cut", "completed before it"));
    endtask

    task automatic measure_crossing(output int length);
      int id;
      id = queue_read(COUNTER_BASE, RESP_OKAY, -1, 0);
      ahb_wait(id);
      length = ahb_cmd_waits[id] + 2;
      $display("one counter read takes %0d fab cycles from its address phase", length);
    endtask

    task automatic run_reset_fab();
      int length;
      int tag;

      power_on();
      write_masks(0, 15, 16'hFFFF);
      write_mask(64, 16'h0001);
      consumer_drain_percent = 80;
      auto_send_percent = 70;
      start_traffic(0, 15, 16'hFFFF);
      measure_crossing(length);

      for (int offset = 0; offset <= length + 1; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          tag = 80 + 2 * offset + kind;
          tag_mask[tag] = (16'h0001 << (tag % 16)) | (16'h0001 << ((tag + 5) % 16));
          fab_reset_against_transfer(offset, kind == 1, tag);
          wait_cycles($urandom_range(5, 40));
        end
      end

      // Core traffic went on, and the masks written after each reset hold
      stop_traffic();
      wait_quiet(1000);
      for (int t = 80; t < 80 + 2 * (length + 2); t++) begin
        send_round(t, tag_mask[t]);
      end
      send(0, 64, FATE_SUM, NO_COUNTER);
      for (int t = 80; t < 80 + 2 * (length + 2); t++) begin
        wait_result(t, 1, 400);
      end
      wait_result(64, 1, 400);
      wait_quiet(400);
      check_counters("after the fabric resets");
    endtask

    // RESET_BOTH
    task automatic run_reset_both();
      int length;
      int id;
      int error_id;
      int port;

      // Both resets from time zero; an access in the first fab cycle after fab_rst_n rises
      error_id = queue_read(COUNTER_BASE, RESP_ERROR, -1, 0);
      send(3, 0, FATE_DROP, CNT_OUTSIDE_MASK);
      power_on();
      ahb_wait(error_id);
      if (ahb_cmd_drive_fab[error_id] != fab_cycle_after_reset) begin
        fail($sformatf("bench: first transfer driven in fab cycle %0d", ahb_cmd_drive_fab[error_id]));
      end
      if (flit_sent[last_sent_id[3]] != ready_rise_cycle + 1) begin
        fail("bench: first flit not in the first cycle after core_ready rose");
      end
      wait_fab(6);
      write_masks(0, 7, 16'hFFFF);
      auto_send_percent = 70;
      consumer_drain_percent = 90;
      start_traffic(0, 7, 16'hFFFF);
      measure_crossing(length);

      // Both resets in each cycle of a crossing transfer
      for (int offset = 0; offset <= length + 1; offset++) begin
        wait_cycles($urandom_range(20, 60));
        id = ahb_command(1'b1, HTRANS_NONSEQ, 12'(4 * 70), 1'b1, HSIZE_WORD, 32'h0000_0002, RESP_EITHER);
        ahb_cmd_reset_at[id] = offset;
        ahb_cmd_reset_fab[id] = 1'b1;
        ahb_cmd_reset_core[id] = 1'b1;
        ahb_push(id);
        while (!fab_in_reset) begin
          @(fab_tick);
        end
        error_id = queue_read(COUNTER_BASE + 12'(4 * (offset % COUNTERS)), RESP_ERROR, -1, 0);
        ahb_wait(error_id);
        if (ahb_cmd_drive_fab[error_id] != fab_cycle_after_reset) begin
          fail("bench: access after the fab reset not in its first cycle");
        end
        while (ready_q) begin
          @(core_tick);
        end
        port = offset % PORTS;
        send(port, 70, FATE_DROP, CNT_OUTSIDE_MASK);
        wait_ready(400);
        if (flit_sent[last_sent_id[port]] != ready_rise_cycle + 1) begin
          fail("bench: flit not in the first cycle after core_ready rose");
        end
        wait_fab(6);
        write_masks(0, 7, 16'hFFFF);
        start_traffic(0, 7, 16'hFFFF);
      end

      wait_cycles(100);
      stop_traffic();
      wait_quiet(1000);
      wait_consumer_empty(200);
      check_counters("after the resets");
    endtask

    // MASK_RACE
    task automatic run_mask_race();
      logic [15:0] full [8];
      logic [15:0] reduced [8];
      int          send_at [8][PORTS];
      int          write_at [8];
      int          tag;
      int          base;

      power_on();
      consumer_drain_percent = 60;

      for (int batch = 0; batch < 6; batch++) begin
        base = 8 * (batch % 3);

        // Full masks while the tags are idle
        for (int i = 0; i < 8; i++) begin
          full[i] = (i == 0) ? 16'hFFFF : 16'($urandom);
          while (ones16(full[i]) < 2) begin
            full[i] = 16'($urandom);
          end
          reduced[i] = full[i] & 16'($urandom);
          if (reduced[i] == 16'd0 && $urandom_range(0, 2) != 0) begin
            reduced[i] = full[i] & -full[i];
          end
          tag_mask[base + i] = full[i];
          void'(queue_write(12'(4 * (base + i)), {16'd0, full[i]}, RESP_OKAY));
        end
        ahb_wait_all();

        // Contributions spread over 160 cycles, and one shrinking write per tag among them
        for (int i = 0; i < 8; i++) begin
          for (int p = 0; p < PORTS; p++) begin
            send_at[i][p] = $urandom_range(0, 159);
          end
          write_at[i] = $urandom_range(0, 139);
        end
        for (int now = 0; now < 160; now++) begin
          for (int i = 0; i < 8; i++) begin
            tag = base + i;
            for (int p = 0; p < PORTS; p++) begin
              if (full[i][p] && send_at[i][p] == now) begin
                send(p, tag, reduced[i][p] ? FATE_SUM : FATE_MAYBE, NO_COUNTER);
              end
            end
            if (write_at[i] == now) begin
              shrink_id[tag] = queue_write(12'(4 * tag), {16'd0, reduced[i]}, RESP_OKAY);
              tag_mask[tag] = reduced[i];
            end
          end
          @(core_tick);
        end
        ahb_wait_all();

        // Every round with ports left closes, and a cleared one may close or vanish
        wait_quiet(600);
        wait_cycles(60);
        for (int i = 0; i < 8; i++) begin
          drop_open(base + i);
          shrink_id[base + i] = -1;
        end
      end

      wait_consumer_empty(200);
      $display("mask races: %0d contributions of removed ports summed, %0d dropped, %0d sent after the write",
               maybe_summed, maybe_dropped, late_after_write);
      check_counters("after the mask races");
    endtask

    // Contributions that no result took are dropped
    task automatic drop_open(input int tag);
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < open_size[tag][p]; j++) begin
          if (flit_fate[open_id[tag][p][j]] == FATE_SUM) begin
            fail($sformatf("tag %0d: contribution of port %0d never summed", tag, p));
            live_sum--;
          end else begin
            maybe_dropped++;
          end
          flit_state[open_id[tag][p][j]] = FLIT_DROPPED;
        end
        open_size[tag][p] = 0;
      end
    endtask

    // MODEL_CASES
    task automatic round_and_wait(input int tag, input logic [15:0] ports);
      int results_before;
      results_before = result_count[tag];
      send_round(tag, ports);
      wait_result(tag, results_before + 1, 300);
    endtask

    // Stall the consumer with results in the given number of its slots, one-port tags 30 to 33
    task automatic fill_consumer(input int slots);
      wait_quiet(300);
      wait_consumer_empty(200);
      consumer_stall = 1'b1;
      for (int t = 30; t < 30 + slots; t++) begin
        if (tag_mask[t] == 16'd0) begin
          write_mask(t, 16'h0001 << (4 * (t - 30) + 2));
        end
        round_and_wait(t, tag_mask[t]);
      end
    endtask

    // Every port answers each result of the tag in the cycle after res_valid
    task automatic answer_at_once(input int tag, input logic [15:0] ports, input int rounds);
      int results_before;

      write_mask(tag, ports);
      results_before = result_count[tag];
      start_traffic(tag, tag, ports);
      for (int round = 1; round <= rounds; round++) begin
        wait_result(tag, results_before + round, 300);
        if (round == rounds - 1) begin
          stop_traffic();
        end
        for (int p = 0; p < PORTS; p++) begin
          if (round < rounds && ports[p] && flit_sent[last_sent_id[p]] != result_cycle[tag] + 1) begin
            fail($sformatf("bench: port %0d sent tag %0d in cycle %0d, the result was in cycle %0d", p, tag,
                           flit_sent[last_sent_id[p]], result_cycle[tag]));
          end
        end
      end
      wait_quiet(200);
    endtask

    // Late partials meet a stream of results, which takes every done slot, so the drops' done
    // messages queue up and the spine must stop taking partials at four. The late tags' results are
    // held back until every partial has been dropped, and their next rounds then show that leaf 1
    // got each done message.
    task automatic late_partials_against_results();
      int stream;
      int results_before;
      int spent;

      stream = 16;
      fill_consumer(4);
      for (int t = 100; t < 100 + stream; t++) begin
        tag_mask[t] = 16'h0001 << (8 + t % 8);
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      for (int t = 80; t < 88; t++) begin
        tag_mask[t] = 16'h0001;
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      ahb_wait_all();
      for (int t = 100; t < 100 + stream; t++) begin
        send_round(t, tag_mask[t]);
      end
      wait_sent(400);
      wait_cycles(40);
      for (int t = 80; t < 88; t++) begin
        send(0, t, FATE_SUM, NO_COUNTER);
      end
      wait_sent(200);
      wait_cycles(40);

      // Port 4 joins the late tags while their results wait
      for (int t = 80; t < 88; t++) begin
        tag_mask[t] = 16'h0011;
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      ahb_wait_all();

      // The four held results and all but four of the stream return credits, so the whole stream
      // leaves and the late tags' results stay
      results_before = results_checked;
      for (int t = 80; t < 88; t++) begin
        send(4, t, FATE_DROP, CNT_DUPLICATE);
      end
      consumer_stall = 1'b0;
      spent = 0;
      while (results_checked < results_before + stream - CONSUMER_DEPTH && spent < 300) begin
        @(core_tick);
        spent++;
      end
      consumer_stall = 1'b1;
      wait_sent(300);
      wait_cycles(60);
      if (results_checked != results_before + stream) begin
        fail($sformatf("%0d results in the stream, %0d planned", results_checked - results_before, stream));
      end

      consumer_stall = 1'b0;
      for (int t = 80; t < 88; t++) begin
        wait_result(t, 1, 300);
      end
      for (int t = 80; t < 88; t++) begin
        send_round(t, 16'h0011);
      end
      for (int t = 80; t < 88; t++) begin
        wait_result(t, 2, 300);
      end
      wait_quiet(200);
    endtask

    task automatic run_model_cases();
      int results_before;
      int held;
      int held_id;

      power_on();
      consumer_drain_percent = 100;

      // The done message lands before a contribution sent in the cycle after the result
      answer_at_once(5, 16'h0001, 8);
      answer_at_once(5, 16'h0003, 8);
      answer_at_once(5, 16'h2011, 6);
      check_counters("after the answers in the first cycle");

      // A result held by the consumer across a core reset answers no later contribution
      wait_consumer_empty(200);
      consumer_stall = 1'b1;
      write_mask(9, 16'h0001);
      round_and_wait(9, 16'h0001);
      held = result_count[9];
      core_reset_left = CORE_RESET_CYCLES;
      while (ready_q) begin
        @(core_tick);
      end
      wait_ready(400);
      if (consumer_used != 1) begin
        fail($sformatf("bench: consumer holds %0d results across the reset, 1 planned", consumer_used));
      end
      wait_fab(6);
      write_mask(9, 16'h0001);
      send(0, 9, FATE_SUM, NO_COUNTER);
      wait_result(9, held + 1, 300);
      wait_cycles(60);
      if (result_count[9] != held + 1) begin
        fail($sformatf("tag 9 delivered %0d results for one contribution after the reset", result_count[9] - held));
      end

      // Three credits came when core_ready rose, so two more results fill the consumer and a third waits
      for (int t = 30; t <= 32; t++) begin
        write_mask(t, 16'h0001 << (4 * (t - 30) + 2));
      end
      round_and_wait(30, tag_mask[30]);
      round_and_wait(31, tag_mask[31]);
      results_before = result_count[32];
      send_round(32, tag_mask[32]);
      wait_sent(200);
      wait_cycles(60);
      if (result_count[32] != results_before) begin
        fail("a result left with no consumer credit after the reset");
      end
      consumer_stall = 1'b0;
      wait_result(32, results_before + 1, 300);
      wait_quiet(300);
      wait_consumer_empty(200);

      // Ports are added only while the tag is idle
      write_mask(90, 16'h0011);
      round_and_wait(90, 16'h0011);
      wait_quiet(200);
      write_mask(90, 16'h0013);
      round_and_wait(90, 16'h0013);

      // A result waits for egress while a port leaves the mask, then a new mask applies
      fill_consumer(4);
      write_mask(91, 16'h0011);
      send_round(91, 16'h0011);
      wait_sent(200);
      wait_cycles(40);
      write_mask(91, 16'h0010);
      wait_cycles(20);
      consumer_stall = 1'b0;
      wait_result(91, 1, 300);
      wait_quiet(200);
      write_mask(91, 16'h0030);
      round_and_wait(91, 16'h0030);

      // A port added while the result waits: its partial is dropped at the spine
      fill_consumer(4);
      write_mask(96, 16'h0001);
      send(0, 96, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(40);
      write_mask(96, 16'h0010);
      send(4, 96, FATE_DROP, CNT_DUPLICATE);
      wait_sent(200);
      wait_cycles(40);
      consumer_stall = 1'b0;
      wait_result(96, 1, 300);
      wait_quiet(200);
      round_and_wait(96, 16'h0010);

      // A core reset with a half-open round and three results in the consumer's four slots
      write_mask(92, 16'h0011);
      fill_consumer(3);
      send(0, 92, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      if (consumer_used != 3) begin
        fail($sformatf("bench: consumer holds %0d results before the reset, 3 planned", consumer_used));
      end
      core_reset_left = CORE_RESET_CYCLES;
      while (ready_q) begin
        @(core_tick);
      end
      send(4, 92, FATE_DROP, CNT_OUTSIDE_MASK);
      wait_ready(400);
      wait_sent(100);
      wait_fab(6);
      write_mask(92, 16'h0011);
      write_mask(30, 16'h0004);
      round_and_wait(30, 16'h0004);
      consumer_stall = 1'b0;
      round_and_wait(92, 16'h0011);

      // The consumer returned one credit when core_ready rose and one per slot after that
      wait_consumer_empty(200);
      for (int t = 31; t <= 33; t++) begin
        write_mask(t, 16'h0001 << (4 * (t - 30) + 2));
      end
      consumer_stall = 1'b1;
      for (int t = 30; t <= 33; t++) begin
        round_and_wait(t, tag_mask[t]);
      end
      consumer_stall = 1'b0;

      // A duplicate after the leaf forwarded leaves the next round intact
      write_mask(93, 16'h0013);
      send(0, 93, FATE_SUM, NO_COUNTER);
      send(1, 93, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      send(0, 93, FATE_DROP, CNT_DUPLICATE);
      wait_sent(200);
      send(4, 93, FATE_SUM, NO_COUNTER);
      wait_result(93, 1, 300);
      round_and_wait(93, 16'h0013);

      // A summed contribution stays when its port or its leaf leaves the mask
      write_mask(94, 16'h0007);
      send(0, 94, FATE_SUM, NO_COUNTER);
      send(1, 94, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(20);
      write_mask(94, 16'h0005);
      send(2, 94, FATE_SUM, NO_COUNTER);
      wait_result(94, 1, 300);
      write_mask(95, 16'h0011);
      send(4, 95, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(30);
      write_mask(95, 16'h0001);
      results_before = result_count[95];
      send(0, 95, FATE_SUM, NO_COUNTER);
      wait_result(95, results_before + 1, 300);

      // A port of another leaf added while the result waits, and that leaf's round still open when
      // the result leaves. The done message goes only to the merged leaf, so the open round keeps
      // its first contribution and closes with the second.
      fill_consumer(4);
      write_mask(97, 16'h0001);
      send(0, 97, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      wait_cycles(40);
      write_mask(97, 16'h3000);
      send(12, 97, FATE_SUM, NO_COUNTER);
      wait_sent(200);
      held_id = last_sent_id[12];
      flit_state[held_id] = FLIT_HELD;
      live_sum--;
      wait_cycles(20);
      consumer_stall = 1'b0;
      wait_result(97, 1, 300);
      flit_state[held_id] = FLIT_LIVE;
      live_sum++;
      wait_cycles(10);
      send(13, 97, FATE_SUM, NO_COUNTER);
      wait_result(97, 2, 300);
      wait_quiet(200);

      late_partials_against_results();

      wait_quiet(300);
      wait_consumer_empty(200);
      check_counters("after the model cases");
    endtask

    // RESULT_BACKLOG
    // In every sequence results wait for a consumer that holds back its credits, and then get 255
    // credits one per cycle, so that they leave back to back while software changes masks. In the
    // third every leaf also forwards on every take.
    task automatic run_result_backlog();
      consumer_slots = CONSUMER_MAX_SLOTS;
      consumer_hold = 1'b1;
      consumer_stall = 1'b1;
      power_on();
      mask_held_leaf();

      // A core reset takes the spine's result credits back to zero
      consumer_stall = 1'b0;
      wait_consumer_empty(400);
      consumer_hold = 1'b1;
      consumer_stall = 1'b1;
      core_reset_left = CORE_RESET_CYCLES;
      while (ready_q) begin
        @(core_tick);
      end
      wait_ready(400);
      wait_fab(6);
      drop_readd();

      // Again from zero result credits, with a consumer that frees its slots
      consumer_stall = 1'b0;
      wait_consumer_empty(400);
      consumer_hold = 1'b1;
      core_reset_left = CORE_RESET_CYCLES;
      while (ready_q) begin
        @(core_tick);
      end
      wait_ready(400);
      wait_fab(6);
      writes_at_full_spine();
    endtask

    // Mask writes close rounds in leaves 1 to 3 while the backlog leaves, so the spine drops their
    // partials. Leaf 0 forwards for every write and for every flit of port 2, so it may wait for
    // forward room with a write in hand, and the next write must not overwrite it.
    task automatic mask_held_leaf();
      int write_done [8];
      int backlog [8];

      for (int t = 0; t < 60; t++) begin
        tag_mask[t] = 16'h0010 << (t % 12);
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      for (int t = 60; t < 80; t++) begin
        tag_mask[t] = 16'h0004;
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      for (int t = 100; t < 108; t++) begin
        tag_mask[t] = 16'h3333;
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      ahb_wait_all();

      // Sixty results wait, and tags 100 to 107 stay open in all four leaves
      for (int t = 0; t < 60; t++) begin
        send(4 + t % 12, t, FATE_SUM, NO_COUNTER);
      end
      for (int t = 100; t < 108; t++) begin
        send(0, t, FATE_SUM, NO_COUNTER);
        for (int p = 4; p < PORTS; p += 4) begin
          send(p, t, FATE_DROP, CNT_MASK_DROP);
        end
      end
      wait_cycles(400);
      wait_sent(100);
      if (results_checked != 0) begin
        fail($sformatf("bench: %0d results left with no result credit", results_checked));
      end

      // Credits return while port 2 sends and the masks shrink to port 0, one write after another
      consumer_hold = 1'b0;
      for (int t = 60; t < 80; t++) begin
        send(2, t, FATE_SUM, NO_COUNTER);
      end
      for (int i = 0; i < 8; i++) begin
        write_mask(100 + i, 16'h0001);
        write_done[i] = cycle;
        backlog[i] = 0;
        for (int t = 0; t < 60; t++) begin
          backlog[i] += int'(result_count[t] == 0);
        end
      end
      $display("mask writes to tags 100 to 107 done in core cycles %0d %0d %0d %0d %0d %0d %0d %0d",
               write_done[0], write_done[1], write_done[2], write_done[3], write_done[4], write_done[5],
               write_done[6], write_done[7]);
      $display("results of tags 0 to 59 still waiting then: %0d %0d %0d %0d %0d %0d %0d %0d",
               backlog[0], backlog[1], backlog[2], backlog[3], backlog[4], backlog[5], backlog[6], backlog[7]);
      if (backlog[3] == 0) begin
        fail("bench: the backlog of results drained before the fourth mask write");
      end

      for (int t = 0; t < 108; t++) begin
        if (t < 80 || t >= 100) begin
          wait_result(t, 1, 400);
        end
      end
      wait_cycles(100);
      for (int t = 100; t < 108; t++) begin
        if (result_count[t] != 1) begin
          fail($sformatf("tag %0d delivered %0d results, expected one", t, result_count[t]));
        end
      end

      // Every partition holds the new masks, so port 0 alone closes the next round
      for (int t = 100; t < 108; t++) begin
        send(0, t, FATE_SUM, NO_COUNTER);
        for (int p = 1; p < PORTS; p += 4) begin
          send(p, t, FATE_DROP, CNT_OUTSIDE_MASK);
        end
      end
      for (int t = 100; t < 108; t++) begin
        wait_result(t, 2, 400);
      end
      wait_quiet(300);
      check_counters("after the held mask writes");
    endtask

    // Port 4 leaves tag 120 while the backlog leaves, and software adds it again as soon as it has
    // seen the partial dropped. The port's next flit must open a new round.
    task automatic drop_readd();
      logic [31:0] value;
      int          results_before [TAGS];
      int          checked_before;
      int          reads;
      int          drop_seen;
      int          write_id;

      for (int t = 0; t < TAGS; t++) begin
        results_before[t] = result_count[t];
      end
      checked_before = results_checked;
      for (int t = 0; t < 100; t++) begin
        tag_mask[t] = 16'h0001 << (t % 16);
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      tag_mask[120] = 16'h0030;
      void'(queue_write(12'(4 * 120), {16'd0, tag_mask[120]}, RESP_OKAY));
      ahb_wait_all();

      // A hundred results wait, and leaf 1 holds an open round of tag 120
      for (int t = 0; t < 100; t++) begin
        send(t % 16, t, FATE_SUM, NO_COUNTER);
      end
      send(4, 120, FATE_DROP, CNT_MASK_DROP);
      wait_cycles(400);
      wait_sent(100);
      if (results_checked != checked_before) begin
        fail($sformatf("bench: %0d results left with no result credit", results_checked - checked_before));
      end

      // Port 4 leaves once results stream out, and returns when the drop has been counted
      consumer_hold = 1'b0;
      while (results_checked == checked_before) begin
        @(core_tick);
      end
      write_mask(120, 16'h0000);
      reads = 0;
      value = 32'd0;
      while (value == 32'd0 && reads < 20) begin
        read_counter(CNT_MASK_DROP, value);
        reads++;
      end
      if (value != 32'd1) begin
        fail($sformatf("MASK_DROP reads %0d after %0d reads, expected 1", value, reads));
      end
      drop_seen = cycle;
      write_id = queue_write(12'(4 * 120), 32'h0000_0010, RESP_OKAY);
      ahb_wait(write_id);
      tag_mask[120] = 16'h0010;
      send_at(4, 120, FATE_SUM, ahb_cmd_done_core[write_id] + 1);
      wait_sent(100);
      $display("MASK_DROP read %0d after %0d reads in core cycle %0d, port 4 sent tag 120 in cycle %0d with %0d results waiting",
               value, reads, drop_seen, flit_sent[last_sent_id[4]], 100 - (results_checked - checked_before));
      if (results_checked - checked_before >= 100) begin
        fail("bench: the backlog of results drained before port 4 sent again");
      end

      wait_result(120, results_before[120] + 1, 400);
      for (int t = 0; t < 100; t++) begin
        wait_result(t, results_before[t] + 1, 400);
      end
      wait_cycles(100);
      if (result_count[120] != results_before[120] + 1) begin
        fail($sformatf("tag 120 delivered %0d results, expected one", result_count[120] - results_before[120]));
      end
      wait_quiet(300);
      check_counters("after port 4 rejoined tag 120");
    endtask

    // Results of single-port rounds on every port wait for egress while rounds of twelve tags are
    // open in all four leaves. Credits then return, and while the results leave and every leaf
    // forwards on every take again, software shrinks the twelve masks one write after another. A
    // leaf may hold each write while it waits for forward room, and the next write must not
    // overwrite it. Two of the writes are cut by a fabric reset after the core side has seen them,
    // and the next write follows in the first fabric cycle after the reset.
    task automatic writes_at_full_spine();
      int write_id;
      int cut_id;
      int cut_tag;
      int most_waits;
      int backlog;
      int checked_before;
      int results_before [TAGS];

      for (int t = 0; t < 96; t++) begin
        tag_mask[t] = 16'h0001 << (t % 16);
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      for (int t = 96; t < 108; t++) begin
        tag_mask[t] = 16'h3333;
        void'(queue_write(12'(4 * t), {16'd0, tag_mask[t]}, RESP_OKAY));
      end
      ahb_wait_all();
      for (int t = 0; t < TAGS; t++) begin
        results_before[t] = result_count[t];
      end
      checked_before = results_checked;

      // Twelve rounds open in every leaf, and 96 results waiting
      for (int t = 96; t < 108; t++) begin
        send(0, t, FATE_SUM, NO_COUNTER);
        for (int p = 4; p < PORTS; p += 4) begin
          send(p, t, FATE_DROP, CNT_MASK_DROP);
        end
      end
      for (int t = 0; t < 96; t++) begin
        start_traffic(t, t, tag_mask[t]);
      end
      wait_cycles(400);
      wait_sent(100);
      if (results_checked != checked_before) begin
        fail($sformatf("bench: %0d results left with no result credit", results_checked - checked_before));
      end

      // Eight writes, each issued after the previous one's OKAY
      consumer_hold = 1'b0;
      most_waits = 0;
      for (int t = 96; t < 104; t++) begin
        write_id = queue_write(12'(4 * t), 32'h0000_0001, RESP_OKAY);
        ahb_cmd_held[write_id] = 1'b1;
        ahb_wait(write_id);
        tag_mask[t] = 16'h0001;
        if (ahb_cmd_waits[write_id] > most_waits) begin
          most_waits = ahb_cmd_waits[write_id];
        end
        if (t == 99) begin
          backlog = 96 - (results_checked - checked_before);
        end
      end
      if (backlog <= 0) begin
        fail("bench: the results drained before the fourth mask write");
      end

      // Fabric reset three and four cycles after a write's address phase, once the core side has
      // seen the write and before its acknowledge, so the write must still take effect
      for (int k = 0; k < 2; k++) begin
        cut_tag = 104 + 2 * k;
        cut_id = ahb_command(1'b1, HTRANS_NONSEQ, 12'(4 * cut_tag), 1'b1, HSIZE_WORD, 32'h0000_0001, RESP_EITHER);
        ahb_cmd_held[cut_id] = 1'b1;
        ahb_cmd_reset_at[cut_id] = 3 + k;
        ahb_cmd_reset_fab[cut_id] = 1'b1;
        ahb_push(cut_id);
        while (!fab_in_reset) begin
          @(fab_tick);
        end
        tag_mask[cut_tag] = 16'h0001;
        write_id = queue_write(12'(4 * (cut_tag + 1)), 32'h0000_0001, RESP_OKAY);
        ahb_cmd_held[write_id] = 1'b1;
        ahb_wait(write_id);
        tag_mask[cut_tag + 1] = 16'h0001;
        if (ahb_cmd_state[cut_id] != AHB_ABORTED) begin
          fail($sformatf("bench: the write to tag %0d was not cut by the fabric reset", cut_tag));
        end
        if (ahb_cmd_drive_fab[write_id] != fab_cycle_after_reset) begin
          fail($sformatf("bench: write after the fab reset driven in fab cycle %0d, reset ended in %0d",
                         ahb_cmd_drive_fab[write_id], fab_cycle_after_reset));
        end
        if (ahb_cmd_waits[write_id] > most_waits) begin
          most_waits = ahb_cmd_waits[write_id];
        end
      end
      stop_traffic();

      // Each write closed its round in leaf 0, in the order of the writes
      for (int t = 96; t < 108; t++) begin
        wait_result(t, results_before[t] + 1, 400);
      end
      $display("mask writes at a full spine: at most %0d wait states (limit %0d), %0d results waiting at the fourth",
               most_waits, HELD_WRITE_WAITS, backlog);
      $display("results of tags 96 to 107 in core cycles %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               result_cycle[96], result_cycle[97], result_cycle[98], result_cycle[99], result_cycle[100],
               result_cycle[101], result_cycle[102], result_cycle[103], result_cycle[104], result_cycle[105],
               result_cycle[106], result_cycle[107]);
      for (int t = 97; t < 108; t++) begin
        if (result_cycle[t] <= result_cycle[t - 1]) begin
          fail($sformatf("result for tag %0d in cycle %0d, not after tag %0d's in cycle %0d, though its write came later",
                         t, result_cycle[t], t - 1, result_cycle[t - 1]));
        end
      end
      wait_quiet(1000);
      for (int t = 96; t < 108; t++) begin
        if (result_count[t] != results_before[t] + 1) begin
          fail($sformatf("tag %0d delivered %0d results, expected one", t, result_count[t] - results_before[t]));
        end
      end

      // Every partition holds the new masks, so port 0 alone closes the next round
      for (int t = 96; t < 108; t++) begin
        send(0, t, FATE_SUM, NO_COUNTER);
        for (int p = 1; p < PORTS; p += 4) begin
          send(p, t, FATE_DROP, CNT_OUTSIDE_MASK);
        end
      end
      for (int t = 96; t < 108; t++) begin
        wait_result(t, results_before[t] + 2, 400);
      end
      wait_quiet(300);
      check_counters("after the writes at a full spine");
    endtask

  endclass

  event     core_tick;
  event     fab_tick;
  logic     other_selected_q;
  logic     other_ready_q;
  cre_bench bench;

  assign ahb_hready = other_selected_q ? other_ready_q : ahb_hreadyout;

  always @(posedge core_clk) begin
    bench.core_edge();
    core_rst_n <= bench.core_rst_next;
    ing_valid <= bench.valid_next;
    ing_tag <= bench.tag_next;
    ing_count <= bench.count_next;
    ing_data <= bench.data_next;
    res_credit <= bench.res_credit_next;
    -> core_tick;
  end

  always @(posedge fab_clk) begin
    bench.fab_edge();
    fab_rst_n <= bench.fab_rst_next;
    ahb_hsel <= bench.hsel_next;
    ahb_haddr <= bench.haddr_next;
    ahb_htrans <= bench.htrans_next;
    ahb_hwrite <= bench.hwrite_next;
    ahb_hsize <= bench.hsize_next;
    ahb_hwdata <= bench.hwdata_next;
    other_selected_q <= bench.other_selected_next;
    other_ready_q <= bench.other_ready_next;
    -> fab_tick;
  end

  // MAIN
  initial begin
    string name;
    real   phase;

    bench = new;
    bench.init_state();
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    bench.test_name = name;
    phase = 0.3;
    if (name == "reset_both") begin
      // Random stimulus and clock phase until the first resets have acted
      bench.random_start = 1'b1;
      phase = 0.1 * real'($urandom_range(1, 4)) + 0.5 * real'($urandom_range(0, 1)) + 0.05;
      bench.randomize_inputs();
    end
    core_clk = 1'b0;
    fab_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 25'd0;
    core_rst_n <= 1'b0;
    fab_rst_n <= 1'b0;
    ing_valid <= bench.valid_next;
    ing_tag <= bench.tag_next;
    ing_count <= bench.count_next;
    ing_data <= bench.data_next;
    res_credit <= bench.res_credit_next;
    ahb_hsel <= bench.hsel_next;
    ahb_haddr <= bench.haddr_next;
    ahb_htrans <= bench.htrans_next;
    ahb_hwrite <= bench.hwrite_next;
    ahb_hsize <= bench.hsize_next;
    ahb_hwdata <= bench.hwdata_next;
    other_selected_q <= 1'b0;
    other_ready_q <= 1'b1;

    fork
      forever #0.5 core_clk = ~core_clk;
      begin
        #(phase);
        forever #2.0 fab_clk = ~fab_clk;
      end
      begin
        #(WATCHDOG_NS);
        bench.fail("watchdog: run did not finish");
        bench.finish_run();
      end
    join_none

    case (name)
      "workload": bench.run_workload();
      "idle_latency": bench.run_idle_latency();
      "masks": bench.run_masks();
      "errors": bench.run_errors();
      "stall": bench.run_stall();
      "ahb": bench.run_ahb();
      "reset_core": bench.run_reset_core();
      "reset_fab": bench.run_reset_fab();
      "reset_both": bench.run_reset_both();
      "mask_race": bench.run_mask_race();
      "model_cases": bench.run_model_cases();
      "result_backlog": bench.run_result_backlog();
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
    bench.finish_run();
  end

endmodule
