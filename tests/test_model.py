import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from cre_fp import bf16_to_fp32, fp32_add, fp32_is_nan, fp32_to_bf16_rne  # noqa: E402
from cre_model import (  # noqa: E402
    Contribution,
    leaf_partial,
    merge_partials,
    pack_data,
    result_is_special,
    round_result,
    unpack_data,
)
from gen_fp_cases import BF16_CORNERS, add_pairs  # noqa: E402

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
MIN_SUB = 0x00000001
MAX_SUB = 0x007FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000
MAX_FINITE = 0x7F7FFFFF
INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000


def neg(word):
    return word ^ 0x80000000


# ZEROS AND SIGNS

@pytest.mark.parametrize("a, b, expected", [
    (POS_ZERO, POS_ZERO, POS_ZERO),
    (NEG_ZERO, NEG_ZERO, NEG_ZERO),
    (POS_ZERO, NEG_ZERO, POS_ZERO),
    (NEG_ZERO, POS_ZERO, POS_ZERO),
    (ONE, neg(ONE), POS_ZERO),
    (neg(ONE), ONE, POS_ZERO),
    (MIN_SUB, neg(MIN_SUB), POS_ZERO),
    (NEG_ZERO, neg(ONE), neg(ONE)),
    (NEG_ZERO, MIN_SUB, MIN_SUB),
])
def test_zero_signs(a, b, expected):
    assert fp32_add(a, b) == expected


# SUBNORMALS

@pytest.mark.parametrize("a, b, expected", [
    (MIN_SUB, MIN_SUB, 0x00000002),
    (MAX_SUB, MIN_SUB, MIN_NORMAL),
    (MIN_NORMAL, neg(MIN_SUB), MAX_SUB),
    (MAX_SUB, MAX_SUB, 0x00FFFFFE),
    (0x00800001, neg(MIN_NORMAL), MIN_SUB),
    (0x00C00000, neg(0x00400000), MIN_NORMAL),
])
def test_subnormals(a, b, expected):
    assert fp32_add(a, b) == expected


# CANCELLATION AND CARRIES

@pytest.mark.parametrize("a, b, expected", [
    (ONE, neg(0x3F7FFFFF), 0x33800000),          # 1 - (1 - 2**-24)
    (0x3F800001, neg(ONE), 0x34000000),          # one ulp of 1.0 left
    (0x40000000, neg(0x3FFFFFFF), 0x34000000),
    (0x3FC00000, 0x3FC00000, 0x40400000),        # 1.5 + 1.5 carries into the exponent
    (0x3FFFFFFF, 0x33800000, 0x40000000),        # rounding carries into the exponent
    (0x4B7FFFFF, ONE, 0x4B800000),
])
def test_cancellation_and_carry(a, b, expected):
    assert fp32_add(a, b) == expected


# TIES TO EVEN

@pytest.mark.parametrize("a, b, expected", [
    (ONE, 0x33800000, ONE),                      # 1 + half ulp stays even
    (0x3F800001, 0x33800000, 0x3F800002),        # odd rounds up
    (ONE, 0x33800001, 0x3F800001),               # above half ulp rounds up
    (0x4B800000, ONE, 0x4B800000),               # 2**24 + 1
    (0x4B800001, ONE, 0x4B800002),
    (ONE, neg(0x33000000), ONE),                 # 1 - quarter ulp
])
def test_ties_to_even(a, b, expected):
    assert fp32_add(a, b) == expected


# OVERFLOW, INFINITY AND NAN

@pytest.mark.parametrize("a, b, expected", [
    (MAX_FINITE, MAX_FINITE, INF),
    (neg(MAX_FINITE), neg(MAX_FINITE), NEG_INF),
    (MAX_FINITE, 0x73000000, INF),               # half ulp on an odd significand
    (MAX_FINITE, 0x72FFFFFF, MAX_FINITE),
    (INF, ONE, INF),
    (NEG_INF, MAX_FINITE, NEG_INF),
    (INF, INF, INF),
    (NEG_INF, NEG_INF, NEG_INF),
    (INF, NEG_INF, QNAN),
    (NEG_INF, INF, QNAN),
    (QNAN, ONE, QNAN),
    (ONE, 0x7F800001, QNAN),                     # signalling NaN
    (0xFFC12345, NEG_ZERO, QNAN),                # payload and sign dropped
    (INF, 0x7FFFFFFF, QNAN),
])
def test_specials(a, b, expected):
    assert fp32_add(a, b) == expected


# BF16

@pytest.mark.parametrize("value, expected", [
    (0x3F808000, 0x3F80),                        # tie, even stays
    (0x3F818000, 0x3F82),                        # tie, odd rounds up
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0x7F7FFFFF, 0x7F80),                        # overflow to infinity
    (0xFF7F8000, 0xFF80),
    (0x7F7E8000, 0x7F7E),
    (0x007FFFFF, 0x0080),                        # subnormal rounds to the smallest normal
    (0x00008000, 0x0000),
    (NEG_ZERO, 0x8000),
    (INF, 0x7F80),
    (NEG_INF, 0xFF80),
    (0x7F800001, 0x7FC0),
    (0xFFFFFFFF, 0x7FC0),
])
def test_bf16_round(value, expected):
    assert fp32_to_bf16_rne(value) == expected


def test_bf16_widening_is_exact():
    for value in (0x0000, 0x8000, 0x3F80, 0x0001, 0x7F7F, 0x7F80, 0x7FC1):
        assert bf16_to_fp32(value) == value << 16
        assert fp32_to_bf16_rne(bf16_to_fp32(value)) == (0x7FC0 if fp32_is_nan(value << 16) else value)


# CROSS-CHECK AGAINST THE HOST

def host_add(a_words, b_words):
    a_values = np.array(a_words, dtype=np.uint32).view(np.float32)
    b_values = np.array(b_words, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        return (a_values + b_values).view(np.uint32)


def check_against_host(pairs):
    host = host_add([a for a, _ in pairs], [b for _, b in pairs])
    mismatches = []
    for (a, b), expected in zip(pairs, host):
        model = fp32_add(a, b)
        if fp32_is_nan(int(expected)):
            assert model == QNAN
        elif model != int(expected):
            mismatches.append((hex(a), hex(b), hex(model), hex(int(expected))))
    assert not mismatches, mismatches[:10]


def test_against_numpy_corners_and_classes():
    check_against_host(add_pairs(random.Random(11), 8000))


def test_against_numpy_random_bits():
    rng = random.Random(12)
    check_against_host([(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(20000)])


def bf16_magnitude(pattern):
    # Exponent 255 with a zero fraction reads as 2**128, the value that
    # nearest-even rounds to before it overflows to infinity.
    exponent = (pattern >> 7) & 0xFF
    fraction = pattern & 0x7F
    if exponent == 0:
        return math.ldexp(fraction, -133)
    return math.ldexp(128 + fraction, exponent - 134)


def test_bf16_against_numpy():
    rng = random.Random(13)
    words = list(BF16_CORNERS) + [rng.getrandbits(32) for _ in range(5000)]
    for word in words:
        value = float(np.array([word], dtype=np.uint32).view(np.float32)[0])
        if math.isnan(value):
            assert fp32_to_bf16_rne(word) == 0x7FC0
            continue
        if math.isinf(value):
            assert fp32_to_bf16_rne(word) == word >> 16
            continue
        lower = word >> 16
        below = bf16_magnitude(lower)
        above = bf16_magnitude(lower + 1)
        exact = abs(value)
        if exact - below < above - exact or (exact - below == above - exact and lower % 2 == 0):
            expected = lower
        else:
            expected = lower + 1
        assert fp32_to_bf16_rne(word) == expected, hex(word)


def test_vector_files_match_the_model():
    for line in (ROOT / "tests" / "cases" / "fp32_add.hex").read_text().splitlines()[1:]:
        a, b, total = (int(field, 16) for field in line.split("_"))
        assert fp32_add(a, b) == total, line
    for line in (ROOT / "tests" / "cases" / "bf16_round.hex").read_text().splitlines()[1:]:
        value, rounded = (int(field, 16) for field in line.split("_"))
        assert fp32_to_bf16_rne(value) == rounded, line


# ROUNDS

def lane0(value):
    return [value] + [0] * 7


def test_lone_contribution_keeps_its_bits():
    partial = leaf_partial(1, [Contribution(5, [0x7FC1, 0x8000, 0x0001, 0xFF80, 0, 0, 0, 0x3F80], 3)])
    assert partial.sums == (0x7FC10000, 0x80000000, 0x00010000, 0xFF800000, 0, 0, 0, 0x3F800000)
    assert partial.count == 3
    assert partial.ports == 1 << 5

    result = merge_partials([partial])
    assert result.data == (0x7FC0, 0x8000, 0x0001, 0xFF80, 0, 0, 0, 0x3F80)
    assert result.order == 1
    assert result_is_special(result)


def test_zero_signs_in_a_round():
    negative = round_result([(0, [Contribution(0, lane0(0x8000), 1), Contribution(1, lane0(0x8000), 1)])])
    mixed = round_result([(0, [Contribution(0, lane0(0x8000), 1)]), (1, [Contribution(4, lane0(0x0000), 1)])])
    assert negative.data[0] == 0x8000
    assert mixed.data[0] == 0x0000


def test_order_changes_the_sum():
    # 1 + 2**-8 + 2**-24 + 2**-24 ties twice in FP32 in one order and not in the other.
    one, small, tiny = 0x3F80, 0x3B80, 0x3380
    first = [Contribution(0, lane0(one), 1), Contribution(1, lane0(small), 1),
             Contribution(2, lane0(tiny), 1), Contribution(3, lane0(tiny), 1)]
    second = first[2:] + first[1:2] + first[:1]
    assert round_result([(0, first)]).data[0] == 0x3F80
    assert round_result([(0, second)]).data[0] == 0x3F81


def test_whole_round():
    values = {
        0: [0x3F80, 0x4000, 0xC040, 0x0000, 0x7F7F, 0x3C00, 0x0001, 0x8000],
        1: [0x3F80, 0x3F80, 0x4040, 0x8000, 0x7F7F, 0xBC00, 0x8001, 0x8000],
        9: [0x4000, 0xBF80, 0x0000, 0x8000, 0x0000, 0x3A00, 0x0000, 0x8000],
        14: [0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x7F7F, 0x3B00, 0x0002, 0x8000],
    }
    leaves = [
        (2, [Contribution(9, values[9], 7)]),
        (0, [Contribution(1, values[1], 2), Contribution(0, values[0], 1)]),
        (3, [Contribution(14, values[14], 31)]),
    ]
    result = round_result(leaves)

    # Reference sums in the same order, lane by lane
    expected = []
    for lane in range(8):
        total = bf16_to_fp32(values[9][lane])
        leaf0 = fp32_add(bf16_to_fp32(values[1][lane]), bf16_to_fp32(values[0][lane]))
        total = fp32_add(total, leaf0)
        total = fp32_add(total, bf16_to_fp32(values[14][lane]))
        expected.append(fp32_to_bf16_rne(total))

    assert result.data == tuple(expected)
    assert result.data[0] == 0x40A0                   # 2 + (1 + 1) + 1
    assert result.data[4] == 0x7F80                   # leaf 0 overflows to infinity
    assert result.data[7] == 0x8000
    assert result.count == 7 + 2 + 1 + 31
    assert result.mask == (1 << 9) | (1 << 1) | (1 << 0) | (1 << 14)
    assert result.order == 2 | (0 << 2) | (3 << 4)
    assert result_is_special(result)
    assert unpack_data(pack_data(result.data)) == list(result.data)


def test_round_rejects_bad_contributions():
    with pytest.raises(ValueError):
        leaf_partial(0, [Contribution(4, lane0(0), 1)])
    with pytest.raises(ValueError):
        leaf_partial(0, [Contribution(1, lane0(0), 1), Contribution(1, lane0(0), 1)])
    with pytest.raises(ValueError):
        round_result([(0, [Contribution(0, lane0(0), 1)]), (0, [Contribution(1, lane0(0), 1)])])
