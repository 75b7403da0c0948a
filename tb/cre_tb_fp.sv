`timescale 1ns/1ps

package cre_tb_fp;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  function automatic logic fp32_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  function automatic logic bf16_is_special(input logic [15:0] x);
    return x[14:7] == 8'hFF;
  endfunction

  function automatic logic [31:0] bf16_widen(input logic [15:0] x);
    return {x, 16'h0000};
  endfunction

  // IEEE 754 binary32 addition, round to nearest-even, subnormals kept.
  // Significands carry three extra bits (guard, round, sticky), which is
  // enough for a correctly rounded sum in both the near and the far case.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic        sign_a;
    logic        sign_b;
    logic        sign_larger;
    logic        sign_smaller;
    int          exp_a;
    int          exp_b;
    int          exp_larger;
    int          exp_smaller;
    int          distance;
    int          exponent;
    logic [26:0] sig_a;
    logic [26:0] sig_b;
    logic [26:0] larger;
    logic [26:0] smaller;
    logic [26:0] lost;
    logic [27:0] total;
    logic [26:0] norm;
    logic [24:0] mantissa;
    logic        round_up;

    // SPECIAL OPERANDS
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QNAN;
    end
    if (fp32_is_inf(a) && fp32_is_inf(b)) begin
      return (a[31] == b[31]) ? a : FP32_QNAN;
    end
    if (fp32_is_inf(a)) begin
      return a;
    end
    if (fp32_is_inf(b)) begin
      return b;
    end

    // UNPACK
    sign_a = a[31];
    sign_b = b[31];
    exp_a = (a[30:23] == 8'd0) ? 1 : int'(a[30:23]);
    exp_b = (b[30:23] == 8'd0) ? 1 : int'(b[30:23]);
    sig_a = {(a[30:23] != 8'd0), a[22:0], 3'b000};
    sig_b = {(b[30:23] != 8'd0), b[22:0], 3'b000};

    // ZEROS
    if (sig_a == 27'd0 && sig_b == 27'd0) begin
      return {sign_a & sign_b, 31'd0};
    end
    if (sig_b == 27'd0) begin
      return a;
    end
    if (sig_a == 27'd0) begin
      return b;
    end

    // ORDER BY MAGNITUDE
    if (exp_a > exp_b || (exp_a == exp_b && sig_a >= sig_b)) begin
      sign_larger = sign_a;
      exp_larger = exp_a;
      larger = sig_a;
      sign_smaller = sign_b;
      exp_smaller = exp_b;
      smaller = sig_b;
    end else begin
      sign_larger = sign_b;
      exp_larger = exp_b;
      larger = sig_b;
      sign_smaller = sign_a;
      exp_smaller = exp_a;
      smaller = sig_a;
    end

    // ALIGN
    distance = exp_larger - exp_smaller;
    if (distance > 26) begin
      smaller = {26'd0, (smaller != 27'd0)};
    end else if (distance > 0) begin
      lost = smaller & ((27'd1 << distance) - 27'd1);
      smaller = (smaller >> distance) | {26'd0, (lost != 27'd0)};
    end

    // ADD OR SUBTRACT
    exponent = exp_larger;
    if (sign_larger == sign_smaller) begin
      total = {1'b0, larger} + {1'b0, smaller};
      if (total[27]) begin
        norm = total[27:1] | {26'd0, total[0]};
        exponent = exponent + 1;
      end else begin
        norm = total[26:0];
      end
    end else begin
      norm = larger - smaller;
      if (norm == 27'd0) begin
        return 32'd0;
      end
      while (!norm[26] && exponent > 1) begin
        norm = norm << 1;
        exponent = exponent - 1;
      end
    end

    // ROUND TO NEAREST EVEN
    mantissa = {1'b0, norm[26:3]};
    round_up = norm[2] && (norm[1] || norm[0] || norm[3]);
    if (round_up) begin
      mantissa = mantissa + 25'd1;
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end

    // PACK
    if (exponent >= 255) begin
      return {sign_larger, 8'hFF, 23'd0};
    end
    if (!mantissa[23]) begin
      return {sign_larger, 8'd0, mantissa[22:0]};
    end
    return {sign_larger, exponent[7:0], mantissa[22:0]};
  endfunction

  function automatic logic [15:0] bf16_round(input logic [31:0] x);
    logic [15:0] upper;

    if (fp32_is_nan(x)) begin
      return BF16_QNAN;
    end
    upper = x[31:16];
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && upper[0])) begin
      upper = upper + 16'd1;
    end
    return upper;
  endfunction

endpackage
