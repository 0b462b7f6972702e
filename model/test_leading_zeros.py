import collections
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfu_model  # noqa: E402
import fp32  # noqa: E402
import gen_cases  # noqa: E402

ADDERS = ["level1[0]", "level1[1]", "level1[2]", "level1[3]", "level2[0]", "level2[1]", "level3",
          "accumulator", "subtract"]

# A sum of zero counts as 28. Counts 26 and 27 would need an alignment shift of two or
# more, after which the difference keeps at least 2^25 in the sum.
REACHABLE = list(range(26)) + [28]


# ADDER DATAPATH

def leading_zeros(a, b):
    # Leading zeros of the adder's 28-bit sum: a hidden bit, 23 fraction bits, guard,
    # round and sticky below, and a carry bit above. None for an infinite or NaN operand.
    a = fp32.flush_input(a & 0xFFFFFFFF)
    b = fp32.flush_input(b & 0xFFFFFFFF)
    if fp32.exponent_field(a) == 0xFF or fp32.exponent_field(b) == 0xFF:
        return None
    if (b & 0x7FFFFFFF) > (a & 0x7FFFFFFF):
        a, b = b, a

    def significand(x):
        return 0 if fp32.exponent_field(x) == 0 else (1 << 23) | fp32.fraction_field(x)

    shift = min(fp32.exponent_field(a) - fp32.exponent_field(b), 26)
    shifted = (significand(b) << 26) >> shift
    aligned = ((shifted >> 24) << 1) | (1 if shifted & 0xFFFFFF else 0)
    large = significand(a) << 3
    total = large - aligned if fp32.sign_of(a) != fp32.sign_of(b) else large + aligned
    return 28 - total.bit_length()


# TRACED FACTORIZATION

def traced_reductions(tile, result):
    # Replays every add of the factorization on the model's own L and counts the leading
    # zeros that each adder of the eight-lane tree sees.
    counts = {adder: collections.Counter() for adder in ADDERS}

    def add(adder, a, b):
        counts[adder][leading_zeros(a, b)] += 1
        return fp32.add(a, b)

    reduced = {}
    for j in range(cfu_model.SIZE):
        for i in range(j, cfu_model.SIZE):
            accumulator = 0
            for chunk in range(j // 8 + 1):
                products = [fp32.mul(result[i][k], result[j][k]) if k < j else 0
                            for k in range(8 * chunk, 8 * chunk + 8)]
                level1 = [add(f"level1[{m}]", products[2 * m], products[2 * m + 1]) for m in range(4)]
                level2 = [add(f"level2[{m}]", level1[2 * m], level1[2 * m + 1]) for m in range(2)]
                total = add("level3", level2[0], level2[1])
                accumulator = add("accumulator", accumulator, total)
            reduced[i, j] = add("subtract", tile[i][j], fp32.negate(accumulator))
    return counts, reduced


def coverage(tile):
    pivots = []
    result, error = cfu_model.factor(tile, pivots=pivots)
    counts, reduced = traced_reductions(tile, result)
    for (i, j), value in reduced.items():
        if fp32.mul(value, pivots[j][1]) != result[i][j]:
            raise AssertionError(f"traced L({i},{j}) differs from the model")
    return counts, error


def missing(counts):
    return {adder: [n for n in REACHABLE if counts[adder][n] == 0] for adder in ADDERS}


def table(counts):
    lines = ["adder        " + " ".join(f"{n:>4d}" for n in REACHABLE)]
    for adder in ADDERS:
        lines.append(f"{adder:12s} " + " ".join(f"{min(counts[adder][n], 9999):>4d}" for n in REACHABLE))
    return "\n".join(lines)


# TESTS

def test_leading_zeros_match_the_rounded_exponent():
    rng = random.Random(3)
    for _ in range(20000):
        a = fp32.random_normal(rng, 100, 150)
        if rng.getrandbits(1):
            b = fp32.negate(a) ^ rng.getrandbits(rng.randint(1, 23))
        else:
            b = fp32.random_normal(rng, 100, 150)
        count = leading_zeros(a, b)
        y = fp32.add(a, b)
        if fp32.is_zero_after_flush(y):
            assert count == 28 or fp32.exponent_field(y) == 0
            continue
        large = max(fp32.exponent_field(a), fp32.exponent_field(b))
        carry = fp32.exponent_field(y) - (large + 1 - count)
        assert carry == 0 or (carry == 1 and fp32.fraction_field(y) == 0)


def test_leading_zeros_of_known_sums():
    assert leading_zeros(0x3FC00000, 0x3FC00000) == 0
    assert leading_zeros(fp32.ONE, 0) == 1
    assert leading_zeros(fp32.ONE, 0xBF7FFFFF) == 25
    assert leading_zeros(0x3F800001, 0xBF800000) == 24
    assert leading_zeros(fp32.ONE, 0xBF800000) == 28
    assert leading_zeros(fp32.ONE, fp32.POSITIVE_INFINITY) is None


@pytest.fixture(scope="module")
def cancellation_coverage():
    return coverage(gen_cases.cancellation_tile(19))


def test_cancellation_tile_reaches_every_count(cancellation_coverage):
    counts, error = cancellation_coverage
    assert error is None
    assert all(not gaps for gaps in missing(counts).values()), missing(counts)


def test_cancellation_tile_at_four_lanes():
    tile = gen_cases.cancellation_tile(19)
    assert cfu_model.factor(tile, lanes=4) == cfu_model.factor(tile, lanes=8)


def test_coverage_check_sees_a_gap():
    counts, _ = coverage(gen_cases.identity_tile())
    assert missing(counts)["level1[2]"]


if __name__ == "__main__":
    names = sys.argv[1:] or ["cancellation"]
    tiles = {name: tile for name, tile, _ in gen_cases.cases()}
    for name in names:
        counts, error = coverage(tiles[name])
        print(f"{name}: error column {error}")
        print(table(counts))
        for adder, gaps in missing(counts).items():
            if gaps:
                print(f"  {adder} misses {gaps}")
