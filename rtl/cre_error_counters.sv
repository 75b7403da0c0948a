// Saturating error counters read and cleared over the configuration crossing.
module cre_error_counters (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // EVENTS
  input  logic [3:0]  leaf_outside_mask,
  input  logic [3:0]  leaf_duplicate,
  input  logic        spine_duplicate,
  input  logic [15:0] port_no_credit,
  input  logic        spine_result_special,
  input  logic        spine_mask_drop,

  // ACCESS
  input  logic [4:0]  clear,
  input  logic [2:0]  read_index,
  output logic [15:0] read_value
);

  localparam int COUNTERS = 5;
  localparam int OUTSIDE_MASK = 0;
  localparam int DUPLICATE = 1;
  localparam int NO_CREDIT = 2;
  localparam int RESULT_SPECIAL = 3;
  localparam int MASK_DROP = 4;

  logic [3:0]  outside_mask_q;
  logic [4:0]  duplicate_q;
  logic [15:0] no_credit_q;
  logic        result_special_q;
  logic        mask_drop_q;
  logic [4:0]  events [COUNTERS];
  logic [4:0]  increment [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic        counter_clk;
  logic        counter_enable;

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'b0000, bits[i]};
    end
    return total;
  endfunction

  // EVENT REGISTERS
  // Events are registered before they are added up because they arrive from the partitions
  // and from the ingress ports along the south edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      outside_mask_q <= '0;
      duplicate_q <= '0;
      no_credit_q <= '0;
      result_special_q <= 1'b0;
      mask_drop_q <= 1'b0;
    end else begin
      outside_mask_q <= leaf_outside_mask;
      duplicate_q <= {spine_duplicate, leaf_duplicate};
      no_credit_q <= port_no_credit;
      result_special_q <= spine_result_special;
      mask_drop_q <= spine_mask_drop;
    end
  end

  // EVENTS PER CYCLE
  // The count is registered because the sixteen-input count and the saturating add together
  // miss 1.0 ns at SS.
  assign events[OUTSIDE_MASK] = ones({12'b0, outside_mask_q});
  assign events[DUPLICATE] = ones({11'b0, duplicate_q});
  assign events[NO_CREDIT] = ones(no_credit_q);
  assign events[RESULT_SPECIAL] = {4'b0000, result_special_q};
  assign events[MASK_DROP] = {4'b0000, mask_drop_q};

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_increment
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        increment[n] <= 5'd0;
      end else begin
        increment[n] <= events[n];
      end
    end
  end

  // COUNTERS
  // The gate must stay open during reset, or the counters would keep their old values.
  assign counter_enable = !core_reset_n
                        | (|increment[OUTSIDE_MASK])
                        | (|increment[DUPLICATE])
                        | (|increment[NO_CREDIT])
                        | increment[RESULT_SPECIAL][0]
                        | increment[MASK_DROP][0]
                        | (|clear);

  cre_clock_gate u_counter_gate (
    .clk         (core_clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_counter
    logic [16:0] sum;

    assign sum = {1'b0, count[n]} + {12'b0, increment[n]};

    // A clear and an event in one cycle leave the count of that cycle's events.
    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        count[n] <= '0;
      end else if (clear[n]) begin
        count[n] <= {11'b0, increment[n]};
      end else if (sum[16]) begin
        count[n] <= 16'hFFFF;
      end else begin
        count[n] <= sum[15:0];
      end
    end
  end

  // READ
  always_comb begin
    case (read_index)
      3'd0: read_value = count[OUTSIDE_MASK];
      3'd1: read_value = count[DUPLICATE];
      3'd2: read_value = count[NO_CREDIT];
      3'd3: read_value = count[RESULT_SPECIAL];
      3'd4: read_value = count[MASK_DROP];
      default: read_value = 16'h0000;
    endcase
  end

endmodule
