#!/usr/bin/env python3
import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfu_model  # noqa: E402
import fp32  # noqa: E402

SIZE = cfu_model.SIZE
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Fixed-point inputs: integer entries of B scaled by 2^-4, so B*B^T + 64*I is exact in FP32.
FRACTION_BITS = 4
DIAGONAL_SHIFT = 64 << (2 * FRACTION_BITS)


# TILE BUILDERS

def empty_tile():
    return [[0] * SIZE for _ in range(SIZE)]


def mirror(tile):
    for i in range(SIZE):
        for j in range(i + 1, SIZE):
            tile[i][j] = tile[j][i]
    return tile


def spd_integers(seed, magnitude=8, density=1.0, lower_only=False):
    rng = random.Random(seed)
    factor_b = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for k in range(SIZE):
            if lower_only and k > i:
                continue
            if rng.random() < density:
                factor_b[i][k] = rng.randint(-magnitude, magnitude)

    product = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(i + 1):
            total = sum(factor_b[i][k] * factor_b[j][k] for k in range(SIZE))
            if i == j:
                total += DIAGONAL_SHIFT
            product[i][j] = total
            product[j][i] = total
    return product


def spd_tile(seed, **options):
    integers = spd_integers(seed, **options)
    tile = empty_tile()
    for i in range(SIZE):
        for j in range(SIZE):
            tile[i][j] = fp32.from_scaled_integer(integers[i][j], -2 * FRACTION_BITS)
    return tile


def identity_tile():
    tile = empty_tile()
    for i in range(SIZE):
        tile[i][i] = fp32.ONE
    return tile


def wide_range_scales(seed):
    rng = random.Random(seed)
    scales = [rng.randint(-26, 27) for _ in range(SIZE)]
    rows = rng.sample(range(SIZE), 3)
    scales[rows[0]] = scales[rows[1]] = -26
    scales[rows[2]] = 27
    return scales


def wide_range_tile(base_seed, scale_seed):
    # A = D*M*D with D a diagonal of powers of two, so L = D*L(M) exactly.
    integers = spd_integers(base_seed)
    scales = wide_range_scales(scale_seed)
    tile = empty_tile()
    for i in range(SIZE):
        for j in range(SIZE):
            tile[i][j] = fp32.from_scaled_integer(integers[i][j], scales[i] + scales[j] - 2 * FRACTION_BITS)
    return tile


def signed_zero_tile(seed):
    rng = random.Random(seed)
    integers = spd_integers(seed, magnitude=8, density=0.08)
    tile = empty_tile()
    for i in range(SIZE):
        for j in range(i + 1):
            value = fp32.from_scaled_integer(integers[i][j], -2 * FRACTION_BITS)
            if value == 0 and rng.getrandbits(1):
                value = fp32.SIGN_BIT
            tile[i][j] = value
    return mirror(tile)


GARBAGE = [0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0xFFC12345, 0x7F800000, 0xFF800000, 0x00000001, 0x80000000]


def garbage_upper(tile, seed):
    rng = random.Random(seed)
    for i in range(SIZE):
        for j in range(i + 1, SIZE):
            if rng.getrandbits(1):
                tile[i][j] = rng.choice(GARBAGE)
            else:
                tile[i][j] = rng.getrandbits(32)
    return tile


def isolate_row(tile, row):
    # Zeros left of the diagonal make s(row, row) equal to A(row, row).
    for k in range(row):
        tile[row][k] = 0
        tile[k][row] = 0


def place_pivot(tile, column, pivot, seed):
    # Entries below the pivot are scaled by about sqrt(pivot), so L stays near 1/8.
    rng = random.Random(seed)
    isolate_row(tile, column)
    tile[column][column] = pivot
    half_exponent = (fp32.exponent_field(pivot) - 127) // 2
    for i in range(column + 1, SIZE):
        tile[i][column] = fp32.from_scaled_integer(rng.randint(-8, 8), half_exponent - 6)
        tile[column][i] = tile[i][column]
    return tile


def place_pivots(tile, placements, seed):
    for n, (column, pivot) in enumerate(placements):
        place_pivot(tile, column, pivot, seed + n)
    return tile


def infinite_diagonal_tile(seed):
    # Every r is +0, so every column's products vanish and every pivot stays +inf.
    rng = random.Random(seed)
    tile = empty_tile()
    for i in range(SIZE):
        tile[i][i] = fp32.POSITIVE_INFINITY
        for j in range(i):
            tile[i][j] = fp32.from_scaled_integer(rng.randint(-8, 8), -4)
    return mirror(tile)


def failing_after_minimum_tile(base_seed):
    # -0 in column 40 fails, though without its sign bit it would be the smallest pattern.
    tile = place_pivot(spd_tile(base_seed), 10, 0x3D000000, base_seed)
    isolate_row(tile, 40)
    tile[40][40] = fp32.SIGN_BIT
    return tile


def directed_product_tile():
    # L(45,9) * L(20,9) = (1 - 2^-24) * 2^-126, which flushes to zero and leaves L(45,20) = +0.
    tile = identity_tile()
    tile[45][9] = tile[9][45] = fp32.DIRECTED_PRODUCT[0]
    tile[20][9] = tile[9][20] = fp32.DIRECTED_PRODUCT[1]
    return tile


# CANCELLATION TILE
# Columns 0 to 15 are unit columns, so every row below them keeps its inputs there as L.
# The selector rows that follow hold +1, -1 and 0 in those columns, and each pair row holds
# two values x and y whose difference leaves a chosen number of leading zeros in the
# adder's 28-bit sum. A selector row j then puts x - y into one chosen adder for every
# pair row i below it, and A(i, j) = 0 lets that result reach L(i, j) unchanged.

CANCEL_BASIS = 16
CANCEL_LANES = (0, 1, 1, 0, 1, 0, 0, 1)  # x (0) or y (1) in each lane of a chunk
CANCEL_SELECTORS = [
    (1, -1, 1, -1, 1, -1, 1, -1) + (0,) * 8,         # tree level 1
    (1, 0, -1, 0, 1, 0, -1, 0) + (0,) * 8,           # tree level 2
    (1, 0, 0, 0, -1, 0, 0, 0) + (0,) * 8,            # tree level 3
    (1, 0, 0, 0, 0, 0, 0, 0) + (0, -1) + (0,) * 6,   # accumulator, x in chunk 0 and y in chunk 1
    (1,) + (0,) * 15,                                # subtractor, against A(i, j) = y
]
CANCEL_SUBTRACT_SELECTOR = 4
CANCEL_PAIR_DIAGONAL = 0x45800000  # 4096, above the pair rows' Gram matrix (largest eigenvalue 1,184)
SIGNIFICAND_LOW = 1 << 23
SIGNIFICAND_HIGH = 1 << 24


def cancelling_pair(leading_zeros, shift, rng):
    # x has exponent 0 and y has exponent -shift. With 24-bit significands X and Y, the
    # adder's sum is 8(X - Y) for shift 0 and 4(2X - Y) for shift 1.
    if leading_zeros == 0:
        x = SIGNIFICAND_LOW + rng.getrandbits(23)
        y = SIGNIFICAND_LOW + rng.getrandbits(23)
        return fp32.pack(0, 127, x), fp32.pack(1, 127, y)

    # The second bit of the difference stays clear, so x and y both fit in one binade.
    width = 24 - leading_zeros + shift
    difference = (1 << width) | rng.getrandbits(max(width - 2, 0))
    if shift == 0:
        y = rng.randrange(SIGNIFICAND_LOW, SIGNIFICAND_HIGH - difference)
        x = y + difference
    else:
        lowest = max(SIGNIFICAND_LOW, (SIGNIFICAND_LOW + difference + 1) // 2)
        highest = min(SIGNIFICAND_HIGH - 1, (SIGNIFICAND_HIGH - 1 + difference) // 2)
        x = rng.randint(lowest, highest)
        y = 2 * x - difference
    return fp32.pack(0, 127, x), fp32.pack(0, 127 - shift, y)


def cancelling_pairs(seed):
    # Counts 26 and 27 need shift 2 or more, whose difference keeps at least 2^25 in the sum.
    rng = random.Random(seed)
    plan = [(0, 0), (1, 1)] + [(count, 0) for count in range(2, 25)] + [(25, 1)]

    # deep cancellations again, one place apart
    plan += [(count, 1) for count in range(8, 25)]
    return [cancelling_pair(count, shift, rng) for count, shift in plan]


def cancellation_tile(seed):
    tile = empty_tile()
    for k in range(CANCEL_BASIS):
        tile[k][k] = fp32.ONE

    selector_rows = range(CANCEL_BASIS, CANCEL_BASIS + len(CANCEL_SELECTORS))
    for row, selector in zip(selector_rows, CANCEL_SELECTORS):
        for k, value in enumerate(selector):
            tile[row][k] = fp32.from_scaled_integer(value, 0)
        for earlier, other in zip(selector_rows, CANCEL_SELECTORS):
            if earlier < row:
                # L(row, earlier) becomes zero, so no later chunk adds to the selected sum.
                tile[row][earlier] = fp32.from_scaled_integer(sum(p * q for p, q in zip(selector, other)), 0)
        tile[row][row] = fp32.from_scaled_integer(sum(p * p for p in selector) + 1, 0)

    first_pair_row = CANCEL_BASIS + len(CANCEL_SELECTORS)
    pairs = cancelling_pairs(seed)
    if first_pair_row + len(pairs) != SIZE:
        raise RuntimeError("cancellation tile: pair rows do not fill the tile")
    for row, (x, y) in enumerate(pairs, first_pair_row):
        for k in range(CANCEL_BASIS):
            tile[row][k] = y if CANCEL_LANES[k % 8] else x
        tile[row][selector_rows[CANCEL_SUBTRACT_SELECTOR]] = y
        tile[row][row] = CANCEL_PAIR_DIAGONAL
    return mirror(tile)


# CASE LIST

def error_tile(base_seed, column, pivot=None):
    tile = spd_tile(base_seed)
    if pivot is None:
        tile[column][column] = 0
    else:
        isolate_row(tile, column)
        tile[column][column] = pivot
    return tile


def cases():
    spd_a = spd_tile(1)
    return [
        ("identity", identity_tile(), None),
        ("spd_a", spd_a, None),
        ("spd_b", spd_tile(2, magnitude=15, lower_only=True), None),
        ("wide_range", wide_range_tile(3, 4), None),
        ("signed_zeros", signed_zero_tile(5), None),
        ("upper_garbage", garbage_upper([row[:] for row in spd_a], 6), None),
        ("error_col40", error_tile(7, 40), 40),
        ("error_col3", error_tile(8, 3, 0x00000000), 3),
        ("error_col0", error_tile(9, 0, 0x80000000), 0),
        ("error_col63", error_tile(10, 63, 0x00000001), 63),
        ("error_nan", error_tile(11, 17, 0x7FC00000), 17),
        ("error_neg_one", error_tile(12, 21, 0xBF800000), 21),
        ("error_neg_inf", error_tile(13, 58, 0xFF800000), 58),
        ("pivot_min_normal", place_pivot(spd_tile(14), 5, 0x00800000, 14), None),
        ("pivot_00c00000", place_pivot(spd_tile(15), 12, 0x00C00000, 15), None),
        ("pivot_00ffffff", place_pivot(spd_tile(16), 27, 0x00FFFFFF, 16), None),
        ("pivot_infinite", place_pivot(spd_tile(17), 33, 0x7F800000, 17), None),
        ("pivot_max_normal", place_pivot(spd_tile(18), 50, 0x7F7FFFFF, 18), None),
        ("directed_product", directed_product_tile(), None),
        ("cancellation", cancellation_tile(19), None),
        ("min_pivot_tie", place_pivots(spd_tile(20), [(2, 0x3E800001), (9, 0x3E800000), (44, 0x3E800000)], 20),
         None),
        ("min_pivot_all_infinite", infinite_diagonal_tile(21), None),
        ("min_pivot_then_fail", failing_after_minimum_tile(22), 40),
    ]


# HEX FILES

def beat_lines(tile):
    lines = []
    for beat in range(SIZE * SIZE // 8):
        row = beat // 8
        group = beat % 8
        words = [tile[row][8 * group + lane] for lane in range(7, -1, -1)]
        lines.append("".join(f"{word:08x}" for word in words) + "\n")
    return "".join(lines)


def read_beats(path):
    tile = empty_tile()
    with open(path) as handle:
        lines = handle.read().split()
    for beat, line in enumerate(lines):
        row = beat // 8
        group = beat % 8
        for lane in range(8):
            tile[row][8 * group + lane] = int(line[8 * (7 - lane):8 * (8 - lane)], 16)
    return tile


def generate():
    results = []
    for name, tile, expected_error in cases():
        pivots = []
        result, error_column = cfu_model.factor(tile, pivots=pivots)
        if error_column != expected_error:
            raise RuntimeError(f"{name}: error column {error_column}, expected {expected_error}")
        smallest = cfu_model.min_pivot([pivot for pivot, _ in pivots])
        results.append((name, beat_lines(tile), beat_lines(result), error_column, smallest))
    return results


# The manifest keeps its two fields, which the engine bench reads as well, so the smallest
# pivots go in a file of their own.
def write(directory):
    os.makedirs(directory, exist_ok=True)
    manifest = []
    smallest_pivots = []
    for name, input_text, output_text, error_column, (pivot, pivot_column) in generate():
        for suffix, text in ((".in.hex", input_text), (".out.hex", output_text)):
            with open(os.path.join(directory, name + suffix), "w", newline="\n") as handle:
                handle.write(text)
        column = -1 if error_column is None else error_column
        manifest.append(f"{name} {column}\n")
        smallest_pivots.append(f"{name} {pivot:08x} {pivot_column}\n")
        checksum = zlib.crc32(output_text.encode())
        print(f"{name:22s} error {column:3d}  min pivot {pivot:08x} at {pivot_column:2d}  out crc32 {checksum:08x}")
    with open(os.path.join(directory, "manifest.txt"), "w", newline="\n") as handle:
        handle.write("".join(manifest))
    with open(os.path.join(directory, "min_pivot.txt"), "w", newline="\n") as handle:
        handle.write("".join(smallest_pivots))


def main(argv):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--output", default=CASES_DIRECTORY)
    arguments = parser.parse_args(argv)
    write(arguments.output)


if __name__ == "__main__":
    main(sys.argv[1:])
