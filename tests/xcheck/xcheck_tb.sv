// Four-state reset check of the control outputs of cre_top.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int READY_LIMIT = 140;     // core cycles from core_rst_n rising
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int OUTPUTS = 6;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // CONTROL INPUTS, IDLE
  logic [15:0] ing_valid = '0;
  logic        res_credit = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  // PAYLOAD INPUTS
  // These stay unknown throughout, as they would be on an idle bus before the first transfer.
  // Every one is qualified by ing_valid, ahb_htrans or test_mode, so none may reach a control output.
  logic [111:0]  ing_tag = 'x;
  logic [79:0]   ing_count = 'x;
  logic [2047:0] ing_data = 'x;
  logic [11:0]   ahb_haddr = 'x;
  logic          ahb_hwrite = 1'bx;
  logic [2:0]    ahb_hsize = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic [24:0]   scan_in = 'x;

  // OUTPUTS
  logic [15:0]  ing_credit;
  logic         res_valid;
  logic         core_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Result fields may be unknown until the first result, because their register is clock-gated
  // by res_valid and has no reset. They are connected but not judged.
  logic [6:0]   res_tag;
  logic [8:0]   res_count;
  logic [15:0]  res_mask;
  logic [7:0]   res_order;
  logic [127:0] res_data;
  logic [24:0]  scan_out;

  // CHECK STATE
  logic     core_checking = 1'b0;
  logic     fab_checking = 1'b0;
  int       core_cycles = 0;
  int       fab_cycles = 0;
  int       wrong_values = 0;
  int       failures = 0;
  int       unknown_cycles [OUTPUTS];
  realtime  first_unknown [OUTPUTS];
  string    output_names [OUTPUTS] = '{"ing_credit", "res_valid", "core_ready", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};

  cre_top u_top (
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

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  // The fabric edges are offset by 0.75 ns so that they never coincide with a core edge.
  initial begin
    #0.75;
    forever #2.0 fab_clk = ~fab_clk;
  end

  // JUDGING
  task automatic judge(input int index, input logic unknown);
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_cycles[index]++;
    end
  endtask

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (!$isunknown(actual) && actual !== expected) begin
      wrong_values++;
      if (wrong_values <= REPORT_LIMIT) begin
        $display("xcheck: %s is %0h at %0.3f ns, expected %0h", name, actual, $realtime, expected);
      end
    end
  endtask

  // Outputs are sampled on falling edges, half a cycle clear of the flops that drive them.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      judge(0, $isunknown(ing_credit));
      judge(1, $isunknown(res_valid));
      judge(2, $isunknown(core_ready));
      if (core_ready !== 1'b1) begin
        expect_value("ing_credit", 32'(ing_credit), 32'h0);
        expect_value("core_ready", 32'(core_ready), 32'h0);
      end
      expect_value("res_valid", 32'(res_valid), 32'h0);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_cycles++;
      judge(3, $isunknown(ahb_hreadyout));
      judge(4, $isunknown(ahb_hresp));
      judge(5, $isunknown(ahb_hrdata));
      expect_value("ahb_hreadyout", 32'(ahb_hreadyout), 32'h1);
      expect_value("ahb_hresp", 32'(ahb_hresp), 32'h0);
      expect_value("ahb_hrdata", ahb_hrdata, 32'h0);
    end
  end

  // SEQUENCE
  initial begin
    int ready_cycles;
    int unknown_outputs;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end

    // Each reset is held for exactly its minimum length. Judging starts in the last cycle of
    // each reset, when every control output must already have its reset value.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        fab_checking = 1'b1;
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join

    // MEMORY SWEEP
    ready_cycles = 0;
    while (core_ready !== 1'b1 && ready_cycles < READY_LIMIT) begin
      @(negedge core_clk);
      ready_cycles++;
    end
    if (core_ready === 1'b1) begin
      $display("xcheck: core_ready rose %0d cycles after core_rst_n", ready_cycles);
    end else begin
      $display("xcheck: core_ready still %b %0d cycles after core_rst_n", core_ready, READY_LIMIT);
      failures++;
    end

    // IDLE TRAFFIC
    repeat (IDLE_CYCLES) @(negedge core_clk);
    core_checking = 1'b0;
    fab_checking = 1'b0;

    // REPORT
    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        unknown_outputs++;
        $display("xcheck: %s unknown in %0d cycles, first at %0.3f ns", output_names[i], unknown_cycles[i], first_unknown[i]);
      end
    end
    if (wrong_values != 0) begin
      $display("xcheck: %0d known control outputs with a wrong reset or idle value", wrong_values);
      failures++;
    end
    $display("xcheck: %0d core and %0d fabric cycles", core_cycles, fab_cycles);
    $display("xcheck: %0d cycles checked, %0d unknown control outputs", core_cycles + fab_cycles, unknown_outputs);
    if (unknown_outputs != 0 || failures != 0) begin
      $fatal(1, "xcheck failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10us;
    $display("xcheck: simulation time limit reached");
    $fatal(1, "xcheck failed");
  end

endmodule
