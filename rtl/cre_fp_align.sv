// Right alignment of the smaller significand with guard, round and sticky bits.
module cre_fp_align (
  input  logic [24:0] significand,       // already shifted by distance bit 0
  input  logic        invert,            // align the inverse for a subtraction
  input  logic [7:1]  distance,
  output logic [25:0] window,            // significand, guard, round (inverted too)
  output logic        sticky
);

  logic [3:0]  shift;                    // in steps of two bits
  logic        saturate;
  logic [25:0] align_0;
  logic [25:0] align_1;
  logic [25:0] align_2;
  logic [25:0] align_3;
  logic [25:0] align_4;
  logic [24:0] lost_mask;

  assign shift = distance[4:1];
  assign saturate = |distance[7:5];

  // BARREL SHIFTER
  // The inverse is filled with ones, so the window stays the inverse of the
  // aligned value.
  assign align_0 = {significand ^ {25{invert}}, invert};
  assign align_1 = shift[0] ? {{2{invert}}, align_0[25:2]} : align_0;
  assign align_2 = shift[1] ? {{4{invert}}, align_1[25:4]} : align_1;
  assign align_3 = shift[2] ? {{8{invert}}, align_2[25:8]} : align_2;
  assign align_4 = shift[3] ? {{16{invert}}, align_3[25:16]} : align_3;

  // STICKY
  // Bits shifted past the round position are found by a mask decoded from the
  // shift, in parallel with the shifter rather than after it.
  for (genvar index = 0; index < 25; index++) begin : g_lost
    assign lost_mask[index] = {shift, 1'b0} > 5'(index + 1);
  end

  assign window = saturate ? {26{invert}} : align_4;
  assign sticky = saturate ? |significand : |(significand & lost_mask);

endmodule
