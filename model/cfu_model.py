#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

SIZE = 64
CHUNK = 8


# SEED TABLE

def seed_entry(parity, index):
    limit = 1 << 29 if parity == 0 else 1 << 28
    root = math.isqrt(limit // (129 + 2 * index))
    return (root + 1) // 2


SEED_TABLE = [[seed_entry(parity, index) for index in range(64)] for parity in range(2)]


def print_seed_table():
    for parity in range(2):
        print(f"parity {parity}")
        for row in range(8):
            entries = SEED_TABLE[parity][8 * row:8 * row + 8]
            print(f"  q {8 * row:2d}..{8 * row + 7:2d}: " + " ".join(f"{value:4d}" for value in entries))


# RECIPROCAL SQUARE ROOT

def seed(x):
    exponent = fp32.exponent_field(x) - 127
    parity = exponent % 2
    half_exponent = (exponent - parity) // 2
    index = fp32.fraction_field(x) >> 17
    table_value = SEED_TABLE[parity][index]
    return fp32.pack(0, 127 - half_exponent - 1, (table_value - 512) << 14)


def rsqrt(x):
    x &= 0xFFFFFFFF
    if fp32.is_nan(x) or fp32.sign_of(x) or fp32.is_zero_after_flush(x):
        return fp32.CANONICAL_NAN, True
    if fp32.is_infinity(x):
        return 0, False

    y = seed(x)
    for _ in range(2):
        a = fp32.mul(x, y)
        b = fp32.mul(a, y)
        h = fp32.mul(b, fp32.HALF)
        c = fp32.sub(fp32.ONE_AND_HALF, h)
        y = fp32.mul(y, c)
    return y, False


def ulp_error(x, r):
    # Error of r against the double 1/sqrt(x), in ulps of the FP32 result.
    reference = 1.0 / math.sqrt(fp32.to_float(x))
    exponent = math.frexp(reference)[1] - 1
    return abs(fp32.to_float(r) - reference) / 2.0 ** (exponent - 23)


def rsqrt_sweep(step=1, exponents=(0, 1), threshold=2.0):
    # Every operation scales exactly by powers of two for normal x, so the error
    # depends only on the exponent parity and the fraction.
    worst = (0.0, None)
    above = 0
    for exponent in exponents:
        for fraction in range(0, 1 << 23, step):
            x = fp32.pack(0, exponent + 127, fraction)
            r, _ = rsqrt(x)
            error = ulp_error(x, r)
            if error > threshold:
                above += 1
            if error > worst[0]:
                worst = (error, x)
    return worst[0], worst[1], above


DIRECTED_PIVOTS = [0x00800000, 0x00C00000, 0x00FFFFFF, 0x7F800000, 0x7F7FFFFF, 0x3F800000,
                   0x80000000, 0x00000000, 0x00000001, 0xBF800000, 0x7FC00000, 0xFF800000]


# FACTORIZATION

def tree(values):
    while len(values) > 1:
        values = [fp32.add(values[n], values[n + 1]) for n in range(0, len(values), 2)]
    return values[0]


def chunk_sum(products, lanes):
    if lanes == 8:
        return tree(products)
    low = tree(products[:4])
    high = tree(products[4:])
    return fp32.add(low, high)


def reduced_entry(tile, result, i, j, lanes):
    accumulator = 0
    for chunk in range(j // CHUNK + 1):
        products = []
        for lane in range(CHUNK):
            k = CHUNK * chunk + lane
            if k < j:
                products.append(fp32.mul(result[i][k], result[j][k]))
            else:
                products.append(0)
        accumulator = fp32.add(accumulator, chunk_sum(products, lanes))
    return fp32.sub(tile[i][j], accumulator)


def factor(tile, lanes=8, pivots=None):
    if lanes not in (4, 8):
        raise ValueError("lanes must be 4 or 8")
    result = [[0] * SIZE for _ in range(SIZE)]
    error_column = None

    for j in range(SIZE):
        reduced = [reduced_entry(tile, result, i, j, lanes) for i in range(j, SIZE)]
        reciprocal, error = rsqrt(reduced[0])
        if pivots is not None:
            pivots.append((reduced[0], reciprocal))
        if error and error_column is None:
            error_column = j
        for i in range(j, SIZE):
            result[i][j] = fp32.mul(reduced[i - j], reciprocal)
    return result, error_column


# SMALLEST PIVOT

def pivot_passes(x):
    x = fp32.flush_input(x & 0xFFFFFFFF)
    return fp32.sign_of(x) == 0 and not fp32.is_zero_after_flush(x) and not fp32.is_nan(x)


def min_pivot(pivots):
    # Passing patterns order like their values, so the smallest pattern wins, and only a
    # strictly smaller one replaces it.
    best = None
    for column, pivot in enumerate(pivots):
        pivot = fp32.flush_input(pivot & 0xFFFFFFFF)
        if pivot_passes(pivot) and (best is None or pivot < best[0]):
            best = (pivot, column)
    if best is None:
        return fp32.CANONICAL_NAN, 0
    return best


def tile_min_pivot(tile, lanes=8):
    pivots = []
    factor(tile, lanes, pivots)
    return min_pivot([pivot for pivot, _ in pivots])


def min_pivot_info(column, tile_number):
    return ((tile_number & 0xFFFF) << 8) | (column & 0x3F)


# COMMAND LINE

def random_positive_normal(rng):
    return fp32.pack(0, rng.randint(1, 254), rng.getrandbits(23))


def main(argv):
    parser = argparse.ArgumentParser(prog="cfu_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("table")
    sweep_parser = commands.add_parser("rsqrt-sweep")
    sweep_parser.add_argument("--step", type=int, default=64, help="1 sweeps every fraction")
    sweep_parser.add_argument("--random", type=int, default=100000)
    sweep_parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.command == "table":
        print_seed_table()
        return

    for x in DIRECTED_PIVOTS:
        r, error = rsqrt(x)
        line = f"pivot {x:08x}: r {r:08x} error {int(error)}"
        if not error and fp32.exponent_field(x) != 0xFF:
            line += f" ulp {ulp_error(x, r):.3f}"
        print(line)

    error, x, above = rsqrt_sweep(arguments.step)
    print(f"sweep of both parities, fraction step {arguments.step}: worst {error:.4f} ulp at x = {x:08x}, "
          f"{above} values above 2 ulp")

    rng = random.Random(arguments.seed)
    worst = (0.0, None)
    for _ in range(arguments.random):
        x = random_positive_normal(rng)
        error = ulp_error(x, rsqrt(x)[0])
        if error > worst[0]:
            worst = (error, x)
    print(f"{arguments.random} random normal x: worst {worst[0]:.4f} ulp at x = {worst[1]:08x}")


if __name__ == "__main__":
    main(sys.argv[1:])
