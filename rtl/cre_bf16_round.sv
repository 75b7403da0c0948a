// FP32 to BF16 rounding, nearest-even, any NaN to the canonical quiet NaN.
module cre_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        is_nan;
  logic        round_up;
  logic [14:0] magnitude;

  assign is_nan = (&value[30:23]) & (|value[22:0]);
  assign round_up = value[15] & ((|value[14:0]) | value[16]);

  // A carry out of the fraction steps the exponent, up to infinity at the top.
  assign magnitude = value[30:16] + {14'd0, round_up};

  assign rounded = is_nan ? 16'h7fc0 : {value[31], magnitude};

endmodule
