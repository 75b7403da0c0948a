// Right alignment of a 24-bit significand with guard, round and sticky bits.
module cre_fp_align (
  input  logic [23:0] significand,
  input  logic [7:0]  distance,
  output logic [25:0] window,            // significand, guard, round
  output logic        sticky
);

  logic [4:0]  shift;
  logic        saturate;
  logic [25:0] align_0;
  logic [25:0] align_1;
  logic [25:0] align_2;
  logic [25:0] align_3;
  logic [25:0] align_4;
  logic [25:0] align_5;
  logic [23:0] lost_mask;

  assign shift = distance[4:0];
  assign saturate = |distance[7:5];

  // BARREL SHIFTER
  assign align_0 = {significand, 2'b00};
  assign align_1 = shift[0] ? {1'b0, align_0[25:1]} : align_0;
  assign align_2 = shift[1] ? {2'b0, align_1[25:2]} : align_1;
  assign align_3 = shift[2] ? {4'b0, align_2[25:4]} : align_2;
  assign align_4 = shift[3] ? {8'b0, align_3[25:8]} : align_3;
  assign align_5 = shift[4] ? {16'b0, align_4[25:16]} : align_4;

  // STICKY
  // Bits shifted past the round position are found by a mask decoded from the
  // shift, in parallel with the shifter rather than after it.
  for (genvar index = 0; index < 24; index++) begin : g_lost
    assign lost_mask[index] = shift > 5'(index + 2);
  end

  assign window = saturate ? 26'd0 : align_5;
  assign sticky = saturate ? |significand : |(significand & lost_mask);

endmodule
