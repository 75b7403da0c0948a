// Synchronizer for the asynchronous core reset pin, bypassed in test mode.
module cre_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
