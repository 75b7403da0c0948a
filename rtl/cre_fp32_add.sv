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

  // SWAP
  logic [23:0] large_sig;
  logic [7:0]  large_scale;
  logic        large_sign;
  logic        eff_sub;

  assign large_sig = swap ? sig_b : sig_a;
  assign large_scale = swap ? scale_b : scale_a;
  assign large_sign = swap ? sign_b : sign_a;
  assign eff_sub = sign_a ^ sign_b;

  // FAR PATH ALIGNMENT
  // Each operand is aligned by its own difference and the swap selects
  // afterwards, so neither shifter waits for the exponent compare.
  logic [25:0] window_a;
  logic [25:0] window_b;
  logic        sticky_a;
  logic        sticky_b;
  logic [25:0] small_aligned;
  logic        sticky;

  cre_fp_align u_align_a (
    .significand (small_sig_a),
    .distance    (diff_ba),
    .window      (window_a),
    .sticky      (sticky_a)
  );

  cre_fp_align u_align_b (
    .significand (small_sig_b),
    .distance    (diff_ab),
    .window      (window_b),
    .sticky      (sticky_b)
  );

  assign small_aligned = swap ? window_a : window_b;
  assign sticky = swap ? sticky_a : sticky_b;

  // NEAR PATH DIFFERENCE
  // All near-path differences start from the raw operands and are selected at
  // the end, so none waits for the swap. With equal exponents the hidden bits
  // cancel, and the compound adder gives fa - fb as fa + ~fb + 1 or fb - fa as
  // ~(fa + ~fb). With exponents one apart both orders are computed.
  logic        odd_distance;
  logic        mixed_subnormal;
  logic [22:0] even_minus_one;
  logic        even_positive;
  logic [22:0] even_exact;
  logic        even_not_less;
  logic [22:0] even_magnitude;
  logic [24:0] odd_ab;
  logic [24:0] odd_ba;
  logic [24:0] odd_diff;
  logic [24:0] mixed_diff;
  logic [24:0] near_diff;
  logic        near_flip;
  logic        near_even;
  logic        near_odd;

  cre_compound_add #(.WIDTH(23)) u_near_even (
    .a                  (a[22:0]),
    .b                  (~b[22:0]),
    .sum                (even_minus_one),
    .sum_carry          (even_positive),
    .sum_plus_one       (even_exact),
    .sum_plus_one_carry (even_not_less)
  );

  cre_compound_add #(.WIDTH(25)) u_near_odd_ab (
    .a                  ({1'b1, a[22:0], 1'b0}),
    .b                  (~{2'b01, b[22:0]}),
    .sum                (),
    .sum_carry          (),
    .sum_plus_one       (odd_ab),
    .sum_plus_one_carry ()
  );

  cre_compound_add #(.WIDTH(25)) u_near_odd_ba (
    .a                  ({1'b1, b[22:0], 1'b0}),
    .b                  (~{2'b01, a[22:0]}),
    .sum                (),
    .sum_carry          (),
    .sum_plus_one       (odd_ba),
    .sum_plus_one_carry ()
  );

  // A subnormal against exponent 1 is distance 0 with unequal hidden bits. The
  // odd adders assume a normal smaller operand, so this case takes
  // 2^23 + fa - fb (or 2^23 + fb - fa) from the fraction adder with its carry.
  assign odd_distance = exp_a[0] ^ exp_b[0];
  assign mixed_subnormal = exp_zero_a ^ exp_zero_b;
  assign even_magnitude = even_positive ? even_exact : ~even_minus_one;
  assign odd_diff = swap ? odd_ba : odd_ab;
  assign mixed_diff = swap ? {~even_positive, ~even_minus_one, 1'b0} : {even_not_less, even_exact, 1'b0};
  assign near_diff = odd_distance ? (mixed_subnormal ? mixed_diff : odd_diff) : {1'b0, even_magnitude, 1'b0};
  assign near_flip = ~odd_distance & ~even_positive;

  assign near_even = eff_sub & (exp_a == exp_b);
  assign near_odd = eff_sub & ((diff_ab == 8'd1) | (diff_ba == 8'd1));

  // STAGE 1 REGISTERS
  logic [23:0] large_sig_q;
  logic [25:0] small_aligned_q;
  logic        sticky_q;
  logic [7:0]  large_scale_q;
  logic        large_sign_q;
  logic        eff_sub_q;
  logic [24:0] near_diff_q;
  logic        near_flip_q;
  logic        near_even_q;
  logic        near_odd_q;
  logic        special_nan_q;
  logic        special_inf_q;
  logic        special_sign_q;

  always_ff @(posedge core_clk) begin
    large_sig_q <= large_sig;
    small_aligned_q <= small_aligned;
    sticky_q <= sticky;
    large_scale_q <= large_scale;
    large_sign_q <= large_sign;
    eff_sub_q <= eff_sub;
    near_diff_q <= near_diff;
    near_flip_q <= near_flip;
    near_even_q <= near_even;
    near_odd_q <= near_odd;
    special_nan_q <= special_nan;
    special_inf_q <= special_inf;
    special_sign_q <= special_sign;
  end

  // ================================================================
  // STAGE 2
  // ================================================================

  // FAR PATH ADD
  logic [23:0] far_addend;
  logic [23:0] far_sum;
  logic        far_sum_carry;
  logic [23:0] far_inc;
  logic        far_inc_carry;

  assign far_addend = eff_sub_q ? ~small_aligned_q[25:2] : small_aligned_q[25:2];

  cre_compound_add #(.WIDTH(24)) u_far_add (
    .a                  (large_sig_q),
    .b                  (far_addend),
    .sum                (far_sum),
    .sum_carry          (far_sum_carry),
    .sum_plus_one       (far_inc),
    .sum_plus_one_carry (far_inc_carry)
  );

  // BITS BELOW THE SIGNIFICAND
  // A subtraction takes the two's complement of guard, round and sticky. It
  // borrows from the significand only when any of them is set, otherwise the
  // upper part is a + ~b + 1.
  logic        low_nonzero;
  logic        guard_bit;
  logic        round_bit;
  logic        sticky_bit;
  logic [23:0] far_base;

  assign low_nonzero = small_aligned_q[1] | small_aligned_q[0] | sticky_q;
  assign guard_bit = eff_sub_q ? small_aligned_q[1] ^ (small_aligned_q[0] | sticky_q) : small_aligned_q[1];
  assign round_bit = eff_sub_q ? small_aligned_q[0] ^ sticky_q : small_aligned_q[0];
  assign sticky_bit = sticky_q;
  assign far_base = (eff_sub_q & ~low_nonzero) ? far_inc : far_sum;

  // FAR PATH NORMALIZE AND ROUND
  // Whenever a round-up can happen, far_inc is exactly far_base + 1, so the
  // compound adder leaves only a select after the carry out.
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
  logic        far_overflow;

  assign carry_out = ~eff_sub_q & far_sum_carry;
  assign left_shift = eff_sub_q & ~far_base[23];
  assign scale_plus_one = large_scale_q + 8'd1;
  assign scale_minus_one = large_scale_q - 8'd1;
  assign scale_is_max = large_scale_q == 8'd254;

  assign round_up_carry = far_sum[0] & (far_sum[1] | guard_bit | round_bit | sticky_bit);
  assign frac_carry = round_up_carry ? far_inc[23:1] : far_sum[23:1];

  assign round_up_plain = guard_bit & (round_bit | sticky_bit | far_base[0]);
  assign rounded_plain = round_up_plain ? far_inc : far_base;
  assign frac_plain = rounded_plain[22:0];
  assign plain_overflow = ~eff_sub_q & round_up_plain & far_inc_carry;
  assign exp_plain = plain_overflow ? scale_plus_one : (rounded_plain[23] ? large_scale_q : 8'd0);

  assign round_up_left = round_bit & (sticky_bit | guard_bit);
  assign frac_left = (round_up_left & guard_bit) ? {far_inc[21:0], 1'b0} : {far_base[21:0], guard_bit | round_up_left};
  assign exp_left = (round_up_left & guard_bit & far_inc[23]) ? large_scale_q : scale_minus_one;

  assign far_frac = carry_out ? frac_carry : (left_shift ? frac_left : frac_plain);
  assign far_exp = carry_out ? scale_plus_one : (left_shift ? exp_left : exp_plain);
  assign far_overflow = scale_is_max & (carry_out | plain_overflow);

  // NEAR PATH NORMALIZE
  // A one-hot limit at the position of exponent 1 stops the count there, so a
  // result below the normal range comes out subnormal without a separate clamp.
  logic [24:0] near_limit;
  logic [4:0]  near_shift;
  logic [24:0] norm_1;
  logic [24:0] norm_2;
  logic [24:0] norm_3;
  logic [24:0] norm_4;
  logic [24:0] norm_5;
  logic        near_zero;
  logic [7:0]  near_scale;
  logic [7:0]  near_exp;
  logic        use_near;

  for (genvar index = 0; index < 25; index++) begin : g_limit
    assign near_limit[index] = large_scale_q == 8'(25 - index);
  end

  cre_lzc #(.LEVELS(5)) u_near_lzc (
    .value    ({near_diff_q | near_limit, 7'h7f}),
    .count    (near_shift),
    .all_zero ()
  );

  assign norm_1 = near_shift[0] ? {near_diff_q[23:0], 1'b0} : near_diff_q;
  assign norm_2 = near_shift[1] ? {norm_1[22:0], 2'b0} : norm_1;
  assign norm_3 = near_shift[2] ? {norm_2[20:0], 4'b0} : norm_2;
  assign norm_4 = near_shift[3] ? {norm_3[16:0], 8'b0} : norm_3;
  assign norm_5 = near_shift[4] ? {norm_4[8:0], 16'b0} : norm_4;

  assign near_zero = ~|near_diff_q;
  assign near_scale = large_scale_q - {3'b0, near_shift};
  assign near_exp = norm_5[24] ? near_scale : 8'd0;
  assign use_near = near_even_q | (near_odd_q & ~near_diff_q[24]);

  // RESULT SELECT
  logic [31:0] far_word;
  logic [31:0] near_word;
  logic [31:0] result;

  assign far_word = far_overflow ? {large_sign_q, 8'hff, 23'd0} : {large_sign_q, far_exp, far_frac};
  assign near_word = {(large_sign_q ^ near_flip_q) & ~near_zero, near_exp, norm_5[23:1]};
  assign result = special_nan_q ? 32'h7fc0_0000 : (special_inf_q ? {special_sign_q, 8'hff, 23'd0} : (use_near ? near_word : far_word));

  // STAGE 2 REGISTER
  always_ff @(posedge core_clk) begin
    sum <= result;
  end

endmodule
