// Vector testbench for cre_fp32_add and cre_bf16_round.

module fp_unit_tb;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int LATENCY = 2;
  localparam int REPORT_LIMIT = 10;

  // All ones marks the end of the loaded vectors. It cannot be a real vector
  // because a NaN operand always gives 7fc00000 (7fc0 for the rounder).
  localparam logic [95:0] ADD_END = '1;
  localparam logic [47:0] ROUND_END = '1;

  logic        core_clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] value;
  logic [15:0] rounded;

  logic [95:0] add_vectors [MAX_VECTORS];
  logic [47:0] round_vectors [MAX_VECTORS];

  int add_count;
  int round_count;
  int passed;
  int failed;

  cre_fp32_add u_add (
    .core_clk (core_clk),
    .a        (a),
    .b        (b),
    .sum      (sum)
  );

  cre_bf16_round u_round (
    .value   (value),
    .rounded (rounded)
  );

  initial core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  // CHECK ONE RESULT
  task automatic check(input string unit, input int index, input logic [31:0] operand_a, input logic [31:0] operand_b, input logic [31:0] expected, input logic [31:0] actual);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s vector %0d: %08h %08h expected %08h got %08h", unit, index, operand_a, operand_b, expected, actual);
      end
    end
  endtask

  initial begin
    string add_file;
    string round_file;

    if (!$value$plusargs("add_vectors=%s", add_file)) add_file = "tests/cases/fp32_add.hex";
    if (!$value$plusargs("round_vectors=%s", round_file)) round_file = "tests/cases/bf16_round.hex";

    // LOAD
    for (int index = 0; index < MAX_VECTORS; index++) begin
      add_vectors[index] = ADD_END;
      round_vectors[index] = ROUND_END;
    end
    $readmemh(add_file, add_vectors);
    $readmemh(round_file, round_vectors);
    add_count = 0;
    while (add_count < MAX_VECTORS && add_vectors[add_count] !== ADD_END) add_count++;
    round_count = 0;
    while (round_count < MAX_VECTORS && round_vectors[round_count] !== ROUND_END) round_count++;
    $display("%0d add vectors from %s, %0d round vectors from %s", add_count, add_file, round_count, round_file);
    if (add_count == 0 || round_count == 0) $fatal(1, "no vectors loaded");

    passed = 0;
    failed = 0;
    a = '0;
    b = '0;
    value = '0;

    // ADDER, ONE VECTOR PER CYCLE
    // Operands change after the falling edge. The sum of vector i is read
    // after the rising edges of cycles i+1 and i+2.
    for (int cycle = 0; cycle < add_count + LATENCY; cycle++) begin
      @(negedge core_clk);
      if (cycle >= LATENCY) begin
        check("fp32_add", cycle - LATENCY, add_vectors[cycle-LATENCY][95:64], add_vectors[cycle-LATENCY][63:32], add_vectors[cycle-LATENCY][31:0], sum);
      end
      if (cycle < add_count) begin
        a = add_vectors[cycle][95:64];
        b = add_vectors[cycle][63:32];
      end
    end

    // ROUNDER
    for (int index = 0; index < round_count; index++) begin
      value = round_vectors[index][47:16];
      #0.1;
      check("bf16_round", index, value, 32'd0, {16'd0, round_vectors[index][15:0]}, {16'd0, rounded});
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "arithmetic unit vectors failed");
    $finish;
  end

endmodule
