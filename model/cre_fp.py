FP32_QUIET_NAN = 0x7FC00000
BF16_QUIET_NAN = 0x7FC0

_FRAC_BITS = 23
_FRAC_MASK = (1 << _FRAC_BITS) - 1
_HIDDEN = 1 << _FRAC_BITS
_EXP_MAX = 0xFF


def _fields(word):
    return (word >> 31) & 1, (word >> _FRAC_BITS) & _EXP_MAX, word & _FRAC_MASK


def fp32_is_nan(word):
    _, exponent, fraction = _fields(word)
    return exponent == _EXP_MAX and fraction != 0


def fp32_is_inf(word):
    _, exponent, fraction = _fields(word)
    return exponent == _EXP_MAX and fraction == 0


def _significand(exponent, fraction):
    # Subnormals sit on the grid of exponent 1 without the hidden bit.
    if exponent == 0:
        return 1, fraction
    return exponent, _HIDDEN | fraction


def _round_pack(sign, magnitude, lsb_exponent):
    """Round sign * magnitude * 2**(lsb_exponent - 150) to binary32, nearest-even."""
    width = magnitude.bit_length()
    drop = max(width - 24, 1 - lsb_exponent)

    # Round away the low bits
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -drop
    exponent = lsb_exponent + drop

    # Carry out of the significand
    if kept >> 24:
        kept >>= 1
        exponent += 1

    if kept < _HIDDEN:
        return (sign << 31) | kept
    if exponent >= _EXP_MAX:
        return (sign << 31) | (_EXP_MAX << _FRAC_BITS)
    return (sign << 31) | (exponent << _FRAC_BITS) | (kept & _FRAC_MASK)


def fp32_add(a, b):
    """IEEE 754 binary32 a + b, nearest-even, subnormals kept, one quiet NaN."""
    sign_a, exp_a, frac_a = _fields(a)
    sign_b, exp_b, frac_b = _fields(b)

    # Specials
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QUIET_NAN
    if exp_a == _EXP_MAX and exp_b == _EXP_MAX:
        return a if sign_a == sign_b else FP32_QUIET_NAN
    if exp_a == _EXP_MAX:
        return a
    if exp_b == _EXP_MAX:
        return b

    # Exact sum on the grid of the smaller exponent
    scale_a, sig_a = _significand(exp_a, frac_a)
    scale_b, sig_b = _significand(exp_b, frac_b)
    base = min(scale_a, scale_b)
    value_a = sig_a << (scale_a - base)
    value_b = sig_b << (scale_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    # An exact zero is +0 unless both operands are -0
    if total == 0:
        return (sign_a & sign_b) << 31

    sign = 1 if total < 0 else 0
    return _round_pack(sign, abs(total), base)


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def fp32_to_bf16_rne(word):
    if fp32_is_nan(word):
        return BF16_QUIET_NAN
    upper = word >> 16
    lower = word & 0xFFFF

    # Overflow carries into the exponent and gives infinity
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper
