`timescale 1ns/1ps

module cre_leaf_tb;
  import cre_tb_fp::*;

  // LIMITS
  localparam int RESET_CYCLES = 16;
  localparam int READY_DELAY = 130;
  localparam int FIFO_DEPTH = 4;
  localparam int SPINE_ENTRIES = 2;
  localparam int HOLD_CYCLES = 40;
  localparam int TAKE_LIMIT = 12;
  localparam int DRAIN_LIMIT = 60;
  localparam real WATCHDOG_NS = 4000.0;

  // WRITE STATES
  localparam int WRITE_NONE = 0;
  localparam int WRITE_SENT = 1;
  localparam int WRITE_HELD = 2;

  typedef struct packed {
    logic [6:0]   tag;
    logic [6:0]   count;
    logic [3:0]   ports;
    logic [255:0] data;
  } partial_t;

  // DUT
  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   scan_out;
  logic [3:0]   ing_valid;
  logic [27:0]  ing_tag;
  logic [19:0]  ing_count;
  logic [511:0] ing_data;
  logic [3:0]   ing_credit;
  logic         fwd_valid;
  logic [6:0]   fwd_tag;
  logic [6:0]   fwd_count;
  logic [3:0]   fwd_ports;
  logic [255:0] fwd_data;
  logic         fwd_credit;
  logic         fwd_done_valid;
  logic [6:0]   fwd_done_tag;
  logic         cfg_valid;
  logic [6:0]   cfg_tag;
  logic [3:0]   cfg_mask;
  logic         cfg_busy;
  logic [1:0]   err_event;
  logic         core_ready;

  cre_leaf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_tag        (ing_tag),
    .ing_count      (ing_count),
    .ing_data       (ing_data),
    .ing_credit     (ing_credit),
    .fwd_valid      (fwd_valid),
    .fwd_tag        (fwd_tag),
    .fwd_count      (fwd_count),
    .fwd_ports      (fwd_ports),
    .fwd_data       (fwd_data),
    .fwd_credit     (fwd_credit),
    .fwd_done_valid (fwd_done_valid),
    .fwd_done_tag   (fwd_done_tag),
    .cfg_valid      (cfg_valid),
    .cfg_tag        (cfg_tag),
    .cfg_mask       (cfg_mask),
    .cfg_busy       (cfg_busy),
    .err_event      (err_event),
    .core_ready     (core_ready)
  );

  // BENCH STATE
  string        test_name;
  int           errors;
  int           cycle;
  bit           checks_on;
  int           release_cycle;

  logic [3:0]   mask [128];
  logic [3:0]   arrived [128];
  logic [6:0]   round_count [128];
  logic [255:0] round_sum [128];
  int           fifo_used [4];
  int           last_credit [4];
  partial_t     expected [$];
  int           forward_cycle [128];
  int           forwards_sent;
  int           credits_returned;
  int           spine_used;      // partials in the modelled spine buffer
  bit           spine_returns;
  bit           credit_last;

  int           write_state;
  int           write_cycle;     // cfg_valid at the pins
  int           busy_fall;
  bit           room_closed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [15:0] flit_value(input int tag, input int port, input int k);
    return {1'b0, 8'(120 + port + k), 7'(tag * 3 + k)};
  endfunction

  function automatic logic [127:0] flit_data(input int tag, input int port);
    logic [127:0] data;
    for (int k = 0; k < 8; k++) begin
      data[16 * k +: 16] = flit_value(tag, port, k);
    end
    return data;
  endfunction

  // PORT CHECKS
  // Outputs are sampled at the falling edge, so every value seen belongs to the cycle that the
  // rising edge before it started, on the RTL and on netlists alike.
  task automatic check_ports();
    partial_t head;

    if (!checks_on) begin
      return;
    end

    if (!core_ready && (cfg_busy || fwd_valid || ing_credit != 4'b0000 || err_event != 2'b00)) begin
      fail("an output is high while core_ready is low");
    end
    if (err_event != 2'b00) begin
      fail($sformatf("err_event %b, but no flit is outside its mask or repeated", err_event));
    end

    // Ingress credits
    for (int p = 0; p < 4; p++) begin
      if (ing_credit[p]) begin
        if (fifo_used[p] == 0) begin
          fail($sformatf("ing_credit[%0d] with no flit in its FIFO", p));
        end else begin
          fifo_used[p]--;
        end
        last_credit[p] = cycle;
      end
    end

    // Forward bus
    if (fwd_valid) begin
      forwards_sent++;
      spine_used++;
      if (forwards_sent > SPINE_ENTRIES + credits_returned) begin
        fail("fwd_valid with no forward credit held");
      end
      if (expected.size() == 0) begin
        fail($sformatf("partial of tag %0d forwarded, none expected", fwd_tag));
      end else begin
        head = expected.pop_front();
        if (fwd_tag != head.tag || fwd_count != head.count || fwd_ports != head.ports) begin
          fail($sformatf("partial tag %0d count %0d ports %b, expected tag %0d count %0d ports %b",
                         fwd_tag, fwd_count, fwd_ports, head.tag, head.count, head.ports));
        end else if (fwd_data != head.data) begin
          fail($sformatf("partial of tag %0d carries the wrong sums", fwd_tag));
        end
        forward_cycle[head.tag] = cycle;
      end
    end

    // Mask write in hand
    case (write_state)
      WRITE_NONE: begin
        if (cfg_busy) begin
          fail("cfg_busy high with no mask write in the leaf");
        end
      end
      WRITE_SENT: begin
        if (cycle < write_cycle + 2 && cfg_busy) begin
          fail("cfg_busy high before the write is pending");
        end
        if (cycle == write_cycle + 2) begin
          if (cfg_busy) begin
            write_state = WRITE_HELD;
          end else begin
            fail("cfg_busy low in the second cycle after cfg_valid");
            write_state = WRITE_NONE;
            busy_fall = cycle;
          end
        end
      end
      WRITE_HELD: begin
        if (!cfg_busy) begin
          write_state = WRITE_NONE;
          busy_fall = cycle;
          if (room_closed) begin
            fail("cfg_busy low while the leaf has no forward room for the write");
          end
        end
      end
      default: ;
    endcase
  endtask

  // CYCLE
  // Inputs are driven at the falling edge too, so the leaf registers them at the next rising edge.
  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
      cycle++;
      ing_valid = 4'b0000;
      cfg_valid = 1'b0;
      fwd_credit = 1'b0;
      check_ports();
      if (spine_returns && spine_used > 0 && !credit_last) begin
        return_credit();
      end
      credit_last = fwd_credit;
    end
  endtask

  task automatic return_credit();
    if (spine_used == 0) begin
      fail("bench returns a forward credit for no partial");
    end
    fwd_credit = 1'b1;
    spine_used--;
    credits_returned++;
  endtask

  // STIMULUS
  // A flit is summed at once in the bench's own round state, since every take order used here is
  // fixed by the pin cycle and the local port.
  task automatic send_flit(input int port, input int tag, input int count);
    logic [127:0] data;
    logic [255:0] sum;
    partial_t partial;

    if (fifo_used[port] == FIFO_DEPTH) begin
      fail($sformatf("bench sends on port %0d with its FIFO full", port));
    end
    data = flit_data(tag, port);
    ing_valid[port] = 1'b1;
    ing_tag[7 * port +: 7] = 7'(tag);
    ing_count[5 * port +: 5] = 5'(count);
    ing_data[128 * port +: 128] = data;
    fifo_used[port]++;

    for (int k = 0; k < 8; k++) begin
      sum[32 * k +: 32] = arrived[tag] == 4'b0000 ? bf16_widen(data[16 * k +: 16])
                          : fp32_add(round_sum[tag][32 * k +: 32], bf16_widen(data[16 * k +: 16]));
    end
    round_sum[tag] = sum;
    arrived[tag][port] = 1'b1;
    round_count[tag] += 7'(count);
    if ((arrived[tag] & mask[tag]) == mask[tag]) begin
      partial = '{tag: 7'(tag), count: round_count[tag], ports: arrived[tag], data: sum};
      expected.push_back(partial);
    end
  endtask

  // Only a write that closes an open round forwards, as these tests never reopen a round.
  task automatic send_write(input int tag, input logic [3:0] new_mask);
    partial_t partial;

    if (write_state != WRITE_NONE) begin
      fail("bench sends a mask write while the leaf holds another");
    end
    cfg_valid = 1'b1;
    cfg_tag = 7'(tag);
    cfg_mask = new_mask;
    write_state = WRITE_SENT;
    write_cycle = cycle;
    mask[tag] = new_mask;
    if (arrived[tag] != 4'b0000 && (arrived[tag] & new_mask) == new_mask) begin
      partial = '{tag: 7'(tag), count: round_count[tag], ports: arrived[tag], data: round_sum[tag]};
      expected.push_back(partial);
    end
  endtask

  task automatic wait_for_fall(input int limit);
    int start;

    start = cycle;
    while (write_state != WRITE_NONE && cycle < start + limit) begin
      tick();
    end
    if (write_state != WRITE_NONE) begin
      fail($sformatf("mask write of cycle %0d still held after %0d cycles", write_cycle, limit));
    end
  endtask

  // A write to an idle leaf with forward room is taken in the first cycle that it is pending.
  task automatic quick_write(input int tag, input logic [3:0] new_mask);
    send_write(tag, new_mask);
    wait_for_fall(TAKE_LIMIT);
    if (busy_fall != write_cycle + 3) begin
      fail($sformatf("cfg_busy fell in cycle %0d for a write in cycle %0d with forward room, expected %0d",
                     busy_fall, write_cycle, write_cycle + 3));
    end
  endtask

  task automatic wait_for_credits();
    int start;

    start = cycle;
    while (fifo_used.sum() != 0 && cycle < start + DRAIN_LIMIT) begin
      tick();
    end
    if (fifo_used.sum() != 0) begin
      fail($sformatf("%0d flits not taken after %0d cycles", fifo_used.sum(), DRAIN_LIMIT));
    end
  endtask

  task automatic wait_for_forwards();
    int start;

    start = cycle;
    while (expected.size() != 0 && cycle < start + DRAIN_LIMIT) begin
      tick();
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d partials not forwarded after %0d cycles", expected.size(), DRAIN_LIMIT));
    end
  endtask

  // RESET
  task automatic reset_leaf();
    core_rst_n = 1'b0;
    tick(RESET_CYCLES);
    checks_on = 1'b1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    while (!core_ready && cycle < release_cycle + READY_DELAY + 10) begin
      tick();
    end
    if (cycle != release_cycle + READY_DELAY) begin
      fail($sformatf("core_ready rose %0d cycles after reset, expected %0d", cycle - release_cycle, READY_DELAY));
    end
  endtask

  // HELD WRITES
  // Tags 1 to 4 close at their only port and take both spine entries and both queue entries, so
  // the two writes that close tags 10 and 20 must wait for forward credits.
  task automatic run_held_write();
    int first_take;
    int second_take;
    int second_flit;

    quick_write(10, 4'b0111);
    quick_write(20, 4'b0011);
    quick_write(12, 4'b0011);
    for (int t = 1; t <= 4; t++) begin
      quick_write(t, 4'(1 << (t - 1)));
    end

    // Open rounds, then fill the forward path
    send_flit(0, 10, 3);
    send_flit(2, 10, 5);
    tick();
    send_flit(0, 20, 7);
    tick();
    for (int t = 1; t <= 4; t++) begin
      send_flit(t - 1, t, t);
    end
    wait_for_credits();
    tick(10);
    if (expected.size() != 2) begin
      fail($sformatf("%0d partials wait for credits, expected 2", expected.size()));
    end

    // First write held
    room_closed = 1'b1;
    send_write(10, 4'b0101);
    tick(5);
    send_flit(1, 12, 1);
    tick(HOLD_CYCLES);
    if (write_state != WRITE_HELD) begin
      fail("first write not held while the forward path is full");
    end

    // One credit gives room for one operation
    room_closed = 1'b0;
    return_credit();
    wait_for_fall(TAKE_LIMIT);
    first_take = busy_fall - 1;

    // Second write at once, held again
    room_closed = 1'b1;
    send_write(20, 4'b0001);
    tick(HOLD_CYCLES);
    if (write_state != WRITE_HELD) begin
      fail("second write not held while the forward path is full");
    end

    // Spine drains
    room_closed = 1'b0;
    spine_returns = 1'b1;
    wait_for_fall(TAKE_LIMIT);
    second_take = busy_fall - 1;
    wait_for_forwards();
    wait_for_credits();
    second_flit = last_credit[1];
    tick(10);

    if (forward_cycle[10] >= 0 && forward_cycle[10] < first_take + 6) begin
      fail($sformatf("tag 10 forwarded in cycle %0d, before its take in %0d plus 6", forward_cycle[10], first_take));
    end
    if (forward_cycle[20] >= 0 && forward_cycle[20] < second_take + 6) begin
      fail($sformatf("tag 20 forwarded in cycle %0d, before its take in %0d plus 6", forward_cycle[20], second_take));
    end
    if (second_flit < first_take + 3) begin
      fail($sformatf("flit registered behind the first write credited in cycle %0d, before that write's take in %0d",
                     second_flit, first_take));
    end
  endtask

  // WRITE WITH ROOM
  // The closing write and a flit reach the input registers together, so the write is taken first
  // and its partial leaves six cycles after the take.
  task automatic run_free_write();
    int take;

    quick_write(30, 4'b0011);
    quick_write(31, 4'b0010);
    send_flit(0, 30, 9);
    wait_for_credits();
    tick(10);

    spine_returns = 1'b1;
    send_write(30, 4'b0001);
    send_flit(1, 31, 2);
    wait_for_fall(TAKE_LIMIT);
    take = busy_fall - 1;
    if (take != write_cycle + 2) begin
      fail($sformatf("write in cycle %0d with forward room taken in %0d, expected %0d",
                     write_cycle, take, write_cycle + 2));
    end
    wait_for_forwards();
    wait_for_credits();
    if (forward_cycle[30] != take + 6) begin
      fail($sformatf("tag 30 forwarded in cycle %0d, expected %0d", forward_cycle[30], take + 6));
    end
    if (last_credit[1] < take + 3) begin
      fail($sformatf("flit beside the write credited in cycle %0d, before the write's take in %0d plus 3",
                     last_credit[1], take));
    end

    // Back-to-back writes, each after the fall of the last
    for (int t = 40; t < 44; t++) begin
      quick_write(t, 4'b1111);
    end
    tick(10);
  endtask

  // MAIN
  initial begin
    real period_ns;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "held_write";
    end

    errors = 0;
    cycle = 0;
    checks_on = 1'b0;
    write_state = WRITE_NONE;
    room_closed = 1'b0;
    spine_returns = 1'b0;
    credit_last = 1'b0;
    forwards_sent = 0;
    credits_returned = 0;
    spine_used = 0;
    for (int t = 0; t < 128; t++) begin
      mask[t] = 4'b0000;
      arrived[t] = 4'b0000;
      round_count[t] = 7'd0;
      round_sum[t] = '0;
      forward_cycle[t] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      fifo_used[p] = 0;
      last_credit[p] = -1;
    end

    core_clk = 1'b0;
    core_rst_n = 1'b0;
    ing_valid = 4'b0000;
    ing_tag = '0;
    ing_count = '0;
    ing_data = '0;
    fwd_credit = 1'b0;
    fwd_done_valid = 1'b0;
    fwd_done_tag = 7'd0;
    cfg_valid = 1'b0;
    cfg_tag = 7'd0;
    cfg_mask = 4'b0000;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(WATCHDOG_NS * period_ns);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    reset_leaf();
    case (test_name)
      "held_write": run_held_write();
      "free_write": run_free_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (write_state != WRITE_NONE || expected.size() != 0 || fifo_used.sum() != 0) begin
      fail("run ends with a write, a partial or a flit still in the leaf");
    end
    $display("run %s: %0d cycles, %0d partials forwarded", test_name, cycle, forwards_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
