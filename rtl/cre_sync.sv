// Two-flop synchronizer, bypassed in test mode.
module cre_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset: the stages flush within the minimum reset length of the receiving domain.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = test_mode ? data_in : second_stage;

endmodule
