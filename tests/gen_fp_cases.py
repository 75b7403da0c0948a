#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from cre_fp import fp32_add, fp32_to_bf16_rne  # noqa: E402

CORNER_MAGNITUDES = [
    0x00000000,  # zero
    0x00000001,  # smallest subnormal
    0x00000002,
    0x00400000,
    0x007FFFFF,  # largest subnormal
    0x00800000,  # smallest normal
    0x00800001,
    0x00FFFFFF,
    0x01000000,
    0x33800000,  # 2**-24, half an ulp of 1.0
    0x34000000,  # 2**-23, one ulp of 1.0
    0x3F7FFFFF,
    0x3F800000,  # 1.0
    0x3F800001,
    0x3FC00000,
    0x3FFFFFFF,
    0x40000000,
    0x4B000000,  # 2**23
    0x4B800000,  # 2**24
    0x7EFFFFFF,
    0x7F000000,
    0x7F7FFFFE,
    0x7F7FFFFF,  # largest finite
    0x7F800000,  # infinity
    0x7F800001,  # signalling NaN
    0x7FC00000,  # quiet NaN
    0x7FFFFFFF,
]

BF16_CORNERS = [
    0x00000000, 0x80000000,
    0x3F800000, 0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F808001,
    0x3F80FFFF, 0xBF818000, 0xBF808000,
    0x00008000, 0x00018000, 0x00007FFF, 0x007FFFFF, 0x807FFFFF, 0x007F8000,
    0x7F7F7FFF, 0x7F7F8000, 0x7F7FFFFF, 0x7F7E8000, 0xFF7FFFFF, 0xFF7F8000,
    0x7F800000, 0xFF800000, 0x7F800001, 0x7F80FFFF, 0x7F810000, 0x7FC00000,
    0xFFC00000, 0xFFFFFFFF, 0x7FFF8000,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def add_pairs(rng, random_count):
    pairs = []

    # Directed corners, both signs, every pair
    corners = CORNER_MAGNITUDES + [value | 0x80000000 for value in CORNER_MAGNITUDES]
    pairs += [(a, b) for a in corners for b in corners]

    share = random_count // 8

    # Any bit pattern
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(share)]

    # Equal exponents, opposite signs: cancellation in the near path
    for _ in range(share):
        exponent = rng.randint(0, 254)
        sign = rng.getrandbits(1)
        pairs.append((fp32(sign, exponent, rng.getrandbits(23)), fp32(sign ^ 1, exponent, rng.getrandbits(23))))

    # Exponents one apart, opposite signs
    for _ in range(share):
        exponent = rng.randint(1, 254)
        sign = rng.getrandbits(1)
        pairs.append((fp32(sign, exponent, rng.getrandbits(23)), fp32(sign ^ 1, exponent - 1, rng.getrandbits(23))))

    # Exponents 2 to 30 apart: far path alignment, guard, round and sticky
    for _ in range(2 * share):
        large = rng.randint(31, 254)
        small = large - rng.randint(2, 30)
        pair = (random_normal(rng, large, large), fp32(rng.getrandbits(1), small, rng.getrandbits(23)))
        pairs.append(pair if rng.getrandbits(1) else pair[::-1])

    # Subnormal and smallest normal range
    for _ in range(share):
        pairs.append((random_normal(rng, 0, 3), random_normal(rng, 0, 3)))

    # A subnormal against exponent 1, opposite signs
    for _ in range(share // 2):
        sign = rng.getrandbits(1)
        pair = (fp32(sign, 1, rng.getrandbits(23)), fp32(sign ^ 1, 0, rng.getrandbits(23)))
        pairs.append(pair if rng.getrandbits(1) else pair[::-1])

    # Near overflow
    for _ in range(share // 2):
        sign = rng.getrandbits(1)
        pairs.append((fp32(sign, rng.randint(250, 254), rng.getrandbits(23)), fp32(sign, rng.randint(240, 254), rng.getrandbits(23))))

    # Exact halfway cases: a power of two half an ulp below a random significand
    for _ in range(share // 2):
        exponent = rng.randint(26, 254)
        base = fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))
        offset = rng.choice([24, 25])
        pairs.append((base, fp32(rng.getrandbits(1), exponent - offset, 0)))

    # Nearly equal magnitudes, opposite signs
    for _ in range(share):
        base = random_normal(rng, 1, 253)
        magnitude = max(0, (base & 0x7FFFFFFF) + rng.randint(-3, 3))
        pairs.append((base, magnitude | (~base & 0x80000000)))

    return pairs


def round_values(rng, random_count):
    values = list(BF16_CORNERS)
    values += [rng.getrandbits(32) for _ in range(random_count // 2)]

    # Low half at and around the halfway point
    for _ in range(random_count // 2):
        values.append((rng.getrandbits(16) << 16) | rng.choice([0x7FFF, 0x8000, 0x8000, 0x8001]))
    return values


def write_cases(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the FP32 add and BF16 round vectors.")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=2400, help="random FP32 add vectors")
    parser.add_argument("--out-dir", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out_dir.mkdir(parents=True, exist_ok=True)
    header = f"// generated by tests/gen_fp_cases.py --seed {args.seed} --random {args.random}"

    add_lines = [f"{a:08x}_{b:08x}_{fp32_add(a, b):08x}" for a, b in add_pairs(rng, args.random)]
    write_cases(args.out_dir / "fp32_add.hex", header, add_lines)

    round_lines = [f"{value:08x}_{fp32_to_bf16_rne(value):04x}" for value in round_values(rng, args.random // 2)]
    write_cases(args.out_dir / "bf16_round.hex", header, round_lines)

    print(f"{len(add_lines)} add vectors, {len(round_lines)} round vectors in {args.out_dir}")


if __name__ == "__main__":
    main()
