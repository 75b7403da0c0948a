// IEEE 754 binary32 adder, nearest-even, dual path, two pipeline stages.
module cre_fp32_add (
  input  logic        core_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ================================================================
  // STAGE 1
  // ================================================================

  // UNPACK
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        exp_zero_a;
  logic        exp_zero_b;
  logic        exp_ones_a;
  logic        exp_ones_b;
  logic        frac_zero_a;
  logic        frac_zero_b;
  logic [7:0]  scale_a;                  // exponent of the LSB grid, 1 for subnormals
  logic [7:0]  scale_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_zero_a = ~|exp_a;
  assign exp_zero_b = ~|exp_b;
  assign exp_ones_a = &exp_a;
  assign exp_ones_b = &exp_b;
  assign frac_zero_a = ~|a[22:0];
  assign frac_zero_b = ~|b[22:0];
  assign scale_a = {exp_a[7:1], exp_a[0] | exp_zero_a};
  assign scale_b = {exp_b[7:1], exp_b[0] | exp_zero_b};
  assign sig_a = {~exp_zero_a, a[22:0]};
  assign sig_b = {~exp_zero_b, b[22:0]};

  // A subnormal that meets a normal operand is aligned from exponent 0 with
  // its fraction doubled. The exponent difference then starts on the raw
  // fields without waiting for the zero-exponent detect.
  logic [23:0] small_sig_a;
  logic [23:0] small_sig_b;

  assign small_sig_a = (exp_zero_a & ~exp_zero_b) ? {a[22:0], 1'b0} : sig_a;
  assign small_sig_b = (exp_zero_b & ~exp_zero_a) ? {b[22:0], 1'b0} : sig_b;

  // SPECIAL OPERANDS
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign nan_a = exp_ones_a & ~frac_zero_a;
  assign nan_b = exp_ones_b & ~frac_zero_b;
  assign inf_a = exp_ones_a & frac_zero_a;
  assign inf_b = exp_ones_b & frac_zero_b;
  assign special_nan = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
  assign special_inf = inf_a | inf_b;
  assign special_sign = inf_a ? sign_a : sign_b;

  // EXPONENT DIFFERENCE
  // Operands are ordered by exponent alone. Equal exponents leave the order
  // open, which only the near path sees, and it corrects the sign there.
  logic [7:0] diff_minus_one;            // exp_a - exp_b - 1
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic       a_exp_not_less;
  logic       swap;

  cre_compound_add #(.WIDTH(8)) u_exp_diff (
    .a                  (exp_a),
    .b                  (~exp_b),
    .sum                (diff_minus_one),
    .sum_carry          (),
    .sum_plus_one       (diff_ab),
    .sum_plus_one_carry (a_exp_not_less)
  );

  assign swap = ~a_exp_not_less;
  assign diff_ba = ~diff_minus_one;

  // SMALLER OPERAND
  // The operand that may become the smaller one is shifted by the exponent
  // parity before the swap. The parity is known early, so the far path in
  // stage 2 needs only even shifts.
  logic        eff_sub;
  logic        odd_distance;
  logic [24:0] small_term_a;
  logic [24:0] small_term_b;

  assign eff_sub = sign_a ^ sign_b;
  assign odd_distance = exp_a[0] ^ exp_b[0];
  assign small_term_a = odd_distance ? {1'b0, small_sig_a} : {small_sig_a, 1'b0};
  assign small_term_b = odd_distance ? {1'b0, small_sig_b} : {small_sig_b, 1'b0};

  // SWAP
  logic [23:0] large_sig;
  logic [24:0] small_term;
  logic [7:0]  distance;
  logic [7:0]  large_scale;
  logic        large_sign;

  assign large_sig = swap ? sig_b : sig_a;
  assign small_term = swap ? small_term_a : small_term_b;
  assign distance = swap ? diff_ba : diff_ab;
  assign large_scale = swap ? scale_b : scale_a;
  assign large_sign = swap ? sign_b : sign_a;

  // STAGE 1 REGISTERS
  // The operands reach the adder late, after the SRAM read and the bypass
  // mux, so stage 1 stops at the operand swap and both paths run in stage 2.
  logic [23:0] large_sig_q;
  logic [24:0] small_term_q;
  logic [7:0]  distance_q;
  logic [7:0]  large_scale_q;
  logic        large_sign_q;
  logic        eff_sub_q;
  logic        special_nan_q;
  logic        special_inf_q;
  logic        special_sign_q;

  always_ff @(posedge core_clk) begin
    large_sig_q <= large_sig;
    small_term_q <= small_term;
    distance_q <= distance;
    large_scale_q <= large_scale;
    large_sign_q <= large_sign;
    eff_sub_q <= eff_sub;
    special_nan_q <= special_nan;
    special_inf_q <= special_inf;
    special_sign_q <= special_sign;
  end

  // ================================================================
  // STAGE 2
  // ================================================================

  // FAR PATH ALIGNMENT
  logic [25:0] small_aligned;
  logic        sticky;

  cre_fp_align u_align (
    .significand (small_term_q),
    .invert      (eff_sub_q),
    .distance    (distance_q[7:1]),
    .window      (small_aligned),
    .sticky      (sticky)
  );

  // FAR PATH ADD
  logic [23:0] far_sum;
  logic        far_sum_carry;
  logic [23:0] far_inc;
  logic        far_inc_carry;

  cre_compound_add #(.WIDTH(24)) u_far_add (
    .a                  (large_sig_q),
    .b                  (small_aligned[25:2]),
    .sum                (far_sum),
    .sum_carry          (far_sum_carry),
    .sum_plus_one       (far_inc),
    .sum_plus_one_carry (far_inc_carry)
  );

  // BITS BELOW THE SIGNIFICAND
  // The window of a subtraction arrives inverted, so guard and round are
  // turned back first. A subtraction takes the two's complement of guard,
  // round and sticky. It borrows from the significand only when any of them
  // is set, otherwise the upper part is a + ~b + 1.
  logic        aligned_guard;
  logic        aligned_round;
  logic        low_nonzero;
  logic        base_is_inc;
  logic        guard_bit;
  logic        round_bit;
  logic        sticky_bit;
  logic [23:0] far_base;

  assign aligned_guard = small_aligned[1] ^ eff_sub_q;
  assign aligned_round = small_aligned[0] ^ eff_sub_q;
  assign low_nonzero = aligned_guard | aligned_round | sticky;
  assign base_is_inc = eff_sub_q & ~low_nonzero;
  assign guard_bit = eff_sub_q ? aligned_guard ^ (aligned_round | sticky) : aligned_guard;
  assign round_bit = eff_sub_q ? aligned_round ^ sticky : aligned_round;
  assign sticky_bit = sticky;
  assign far_base = base_is_inc ? far_inc : far_sum;

  // FAR PATH NORMALIZE AND ROUND
  // Whenever a round-up can happen, far_inc is exactly far_base + 1, so the
  // compound adder leaves only a select after the carry out. A round-up that
  // overflows leaves far_inc at zero, so only the carry case needs the
  // fraction cleared for an infinite result.
  logic        carry_out;
  logic        left_shift;
  logic        round_up_carry;
  logic        round_up_plain;
  logic        round_up_left;
  logic [7:0]  scale_plus_one;
  logic [7:0]  scale_minus_one;
  logic        scale_is_max;
  logic [22:0] frac_carry;
  logic [22:0] frac_plain;
  logic [22:0] frac_left;
  logic [23:0] rounded_plain;
  logic        plain_overflow;
  logic [7:0]  exp_plain;
  logic [7:0]  exp_left;
  logic [22:0] far_frac;
  logic [7:0]  far_exp;

  assign carry_out = ~eff_sub_q & far_sum_carry;
  assign left_shift = eff_sub_q & ~far_base[23];
  assign scale_plus_one = large_scale_q + 8'd1;
  assign scale_minus_one = large_scale_q - 8'd1;
  assign scale_is_max = large_scale_q == 8'd254;

  assign round_up_carry = far_sum[0] & (far_sum[1] | guard_bit | round_bit | sticky_bit);
  assign frac_carry = scale_is_max ? 23'd0 : (round_up_carry ? far_inc[23:1] : far_sum[23:1]);

  assign round_up_plain = guard_bit & (round_bit | sticky_bit | far_base[0]);
  assign rounded_plain = (round_up_plain | base_is_inc) ? far_inc : far_sum;
  assign frac_plain = rounded_plain[22:0];
  assign plain_overflow = ~eff_sub_q & round_up_plain & far_inc_carry;
  assign exp_plain = plain_overflow ? scale_plus_one : (rounded_plain[23] ? large_scale_q : 8'd0);

  assign round_up_left = round_bit & (sticky_bit | guard_bit);
  assign frac_left = (round_up_left & guard_bit) ? {far_inc[21:0], 1'b0} : {far_base[21:0], guard_bit | round_up_left};
  assign exp_left = (round_up_left & guard_bit & far_inc[23]) ? large_scale_q : scale_minus_one;

  assign far_frac = carry_out ? frac_carry : (left_shift ? frac_left : frac_plain);
  assign far_exp = carry_out ? scale_plus_one : (left_shift ? exp_left : exp_plain);

  // NEAR PATH DIFFERENCE
  // Exponents are equal or one apart here. With equal exponents the order is
  // still open, so a negative difference is taken as ~(large + ~small) and the
  // sign flips.
  logic [24:0] near_large;
  logic [24:0] near_addend;
  logic [24:0] near_minus_one;
  logic [24:0] near_exact;
  logic        near_not_less;
  logic [24:0] near_diff;
  logic        near_flip;

  assign near_large = {large_sig_q, 1'b0};
  assign near_addend = ~small_term_q;

  cre_compound_add #(.WIDTH(25)) u_near_sub (
    .a                  (near_large),
    .b                  (near_addend),
    .sum                (near_minus_one),
    .sum_carry          (),
    .sum_plus_one       (near_exact),
    .sum_plus_one_carry (near_not_less)
  );

  assign near_diff = near_not_less ? near_exact : ~near_minus_one;
  assign near_flip = ~near_not_less;

  // LEADING ONE ANTICIPATION
  // The leading one of the indicator is at the leading one of the difference
  // or one place above it, for either sign. Only a difference of -1 breaks
  // this, and the near path never forms one because its differences are even
  // whenever they can be negative.
  logic [24:0] lza_propagate;
  logic [24:0] lza_generate;
  logic [24:0] lza_kill;
  logic [24:0] propagate_above;
  logic [24:0] generate_below;
  logic [24:0] kill_below;
  logic [24:0] lza_indicator;

  assign lza_propagate = near_large ^ near_addend;
  assign lza_generate = near_large & near_addend;
  assign lza_kill = ~(near_large | near_addend);
  assign propagate_above = {1'b1, lza_propagate[24:1]};
  assign generate_below = {lza_generate[23:0], 1'b1};
  assign kill_below = {lza_kill[23:0], 1'b0};
  assign lza_indicator = (propagate_above & ((lza_generate & ~kill_below) | (lza_kill & ~generate_below)))
                       | (~propagate_above & ((lza_kill & ~kill_below) | (lza_generate & ~generate_below)));

  // NEAR PATH NORMALIZE
  // A one-hot limit at the position of exponent 1 stops the count there, so a
  // result below the normal range comes out subnormal without a separate clamp.
  // When the anticipated place was one too high and the indicator reaches
  // above the limit, one more left shift follows.
  logic [24:0] near_limit;
  logic [24:0] normal_mask;              // places at or above the limit
  logic [24:0] above_mask;               // places above the limit
  logic [4:0]  near_shift;
  logic [24:0] norm_1;
  logic [24:0] norm_2;
  logic [24:0] norm_3;
  logic [24:0] norm_4;
  logic [24:0] norm_5;
  logic [24:0] norm_6;
  logic        above_limit;
  logic        near_fix;
  logic        near_normal;
  logic        near_zero;
  logic [7:0]  near_scale;
  logic [7:0]  near_scale_minus_one;
  logic [7:0]  near_exp;
  logic        near_even;
  logic        near_odd;
  logic        use_near;

  for (genvar index = 0; index < 25; index++) begin : g_limit
    assign near_limit[index] = large_scale_q == 8'(25 - index);
    assign normal_mask[index] = {1'b0, large_scale_q} >= 9'(25 - index);
    assign above_mask[index] = {1'b0, large_scale_q} >= 9'(26 - index);
  end

  cre_lzc #(.LEVELS(5)) u_near_lzc (
    .value    ({lza_indicator | near_limit, 7'h7f}),
    .count    (near_shift),
    .all_zero ()
  );

  assign norm_1 = near_shift[4] ? {near_diff[8:0], 16'b0} : near_diff;
  assign norm_2 = near_shift[3] ? {norm_1[16:0], 8'b0} : norm_1;
  assign norm_3 = near_shift[2] ? {norm_2[20:0], 4'b0} : norm_2;
  assign norm_4 = near_shift[1] ? {norm_3[22:0], 2'b0} : norm_3;
  assign norm_5 = near_shift[0] ? {norm_4[23:0], 1'b0} : norm_4;

  assign above_limit = |(lza_indicator & above_mask);
  assign near_fix = above_limit & ~norm_5[24];
  assign norm_6 = near_fix ? {norm_5[23:0], 1'b0} : norm_5;

  cre_compound_add #(.WIDTH(8)) u_near_exp (
    .a                  (large_scale_q),
    .b                  (~{3'b0, near_shift}),
    .sum                (near_scale_minus_one),
    .sum_carry          (),
    .sum_plus_one       (near_scale),
    .sum_plus_one_carry ()
  );

  assign near_normal = |(near_diff & normal_mask);
  assign near_zero = ~|near_diff;
  assign near_exp = near_normal ? (near_fix ? near_scale_minus_one : near_scale) : 8'd0;
  assign near_even = eff_sub_q & (distance_q == 8'd0);
  assign near_odd = eff_sub_q & (distance_q == 8'd1);
  assign use_near = near_even | (near_odd & ~near_diff[24]);

  // RESULT SELECT
  logic [31:0] far_word;
  logic [31:0] near_word;
  logic [31:0] result;

  assign far_word = {large_sign_q, far_exp, far_frac};
  assign near_word = {(large_sign_q ^ near_flip) & ~near_zero, near_exp, norm_6[23:1]};
  assign result = special_nan_q ? 32'h7fc0_0000 : (special_inf_q ? {special_sign_q, 8'hff, 23'd0} : (use_near ? near_word : far_word));

  // STAGE 2 REGISTER
  always_ff @(posedge core_clk) begin
    sum <= result;
  end

endmodule
