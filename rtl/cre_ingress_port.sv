// Ingress register and sender credit count of one switch port.
module cre_ingress_port (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         ready_last,      // core_ready as it stood at the pin one cycle ago
  input  logic         initial_credit,

  // PINS
  input  logic         pin_valid,
  input  logic [6:0]   pin_tag,
  input  logic [4:0]   pin_count,
  input  logic [127:0] pin_data,
  output logic         pin_credit,

  // LEAF
  output logic         leaf_valid,
  output logic [6:0]   leaf_tag,
  output logic [4:0]   leaf_count,
  output logic [127:0] leaf_data,
  input  logic         leaf_credit,

  output logic         no_credit
);

  logic       valid_q;
  logic       flit_clk;
  logic       credit_last;     // pin_credit one cycle ago
  logic [2:0] sender_credits;  // credits the sender holds for the flit now in valid_q
  logic       flit_seen;

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    valid_q <= pin_valid;
  end

  // The flit fields load only in cycles with valid at the pin. A clock gate does this in place
  // of a hold mux, which would put logic between the pin and the flop.
  cre_clock_gate u_flit_gate (
    .clk         (core_clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    leaf_tag <= pin_tag;
    leaf_count <= pin_count;
    leaf_data <= pin_data;
  end

  // CREDIT CHECK
  assign flit_seen = valid_q & ready_last;
  assign leaf_valid = flit_seen & (sender_credits != 3'd0);
  assign no_credit = flit_seen & (sender_credits == 3'd0);

  // A credit at the pin in cycle c pays for a flit at the pin from cycle c + 1 on, and that
  // flit is checked one cycle later from valid_q, so the count adds credit_last.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pin_credit <= 1'b0;
      credit_last <= 1'b0;
      sender_credits <= 3'd0;
    end else begin
      pin_credit <= leaf_credit | initial_credit;
      credit_last <= pin_credit;
      if (!ready_last) begin
        sender_credits <= 3'd0;
      end else begin
        sender_credits <= sender_credits + {2'b00, credit_last} - {2'b00, leaf_valid};
      end
    end
  end

endmodule
