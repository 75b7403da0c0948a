// Result egress register and result credit input.
module cre_egress_port (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         ready_last,      // core_ready as it stood at the pin one cycle ago

  // SPINE
  input  logic         spine_valid,
  input  logic [6:0]   spine_tag,
  input  logic [8:0]   spine_count,
  input  logic [15:0]  spine_mask,
  input  logic [7:0]   spine_order,
  input  logic [127:0] spine_data,
  output logic         spine_credit,

  // PINS
  output logic         pin_valid,
  output logic [6:0]   pin_tag,
  output logic [8:0]   pin_count,
  output logic [15:0]  pin_mask,
  output logic [7:0]   pin_order,
  output logic [127:0] pin_data,
  input  logic         pin_credit
);

  logic result_clk;
  logic credit_q;

  // RESULT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= spine_valid;
    end
  end

  cre_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    pin_tag <= spine_tag;
    pin_count <= spine_count;
    pin_mask <= spine_mask;
    pin_order <= spine_order;
    pin_data <= spine_data;
  end

  // RESULT CREDIT
  always_ff @(posedge core_clk) begin
    credit_q <= pin_credit;
  end

  assign spine_credit = credit_q & ready_last;

endmodule
