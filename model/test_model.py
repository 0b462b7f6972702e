import io
import math
import os
import random
import sys
from contextlib import redirect_stdout

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfu_model  # noqa: E402
import fp32  # noqa: E402
import gen_cases  # noqa: E402
import schedule  # noqa: E402

MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


# FP32 KNOWN VALUES

@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24 ties to even
    (0x3F800001, 0x33800000, 0x3F800002),  # tie rounds up to even
    (0x3F800000, 0x34400000, 0x3F800002),  # 1 + 1.5 ulp
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),  # exact below the binade
    (0x40490FDB, 0xC0490FDB, 0x00000000),
    (0xC0490FDB, 0x40490FDB, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000001, 0x3F800000, 0x3F800000),
    (0x80000001, 0x80400000, 0x80000000),
    (0x80000001, 0x00400000, 0x00000000),
    (0x00C00000, 0x80800000, 0x00000000),  # 2^-127 flushes
    (0x80C00000, 0x00800000, 0x80000000),
    (0x00C00000, 0x80A00000, 0x00000000),  # 2^-128 flushes
    (0x01000000, 0x80800000, 0x00800000),
    (MAX_NORMAL, MAX_NORMAL, 0x7F800000),
    (MAX_NORMAL | 0x80000000, 0xF3000000, 0xFF800000),  # half ulp above max rounds to infinity
    (MAX_NORMAL, 0x72FFFFFF, MAX_NORMAL),
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0xFFFFFFFF, 0x7F800000, 0x7FC00000),
    (0x3F800000, 0xFFC12345, 0x7FC00000),
])
def test_add_known_values(a, b, expected):
    assert fp32.add(a, b) == expected
    assert fp32.add(b, a) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x00000000, 0x80000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x7F800000, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0xFF800000, 0x7F800000),
    (0x40000000, 0x3F800000, 0x3F800000),
    (0x3FC00000, 0x3F000000, 0x3F800000),
])
def test_sub_known_values(a, b, expected):
    assert fp32.sub(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x40000000, 0x40400000, 0x40C00000),
    (0x3F800001, 0x3F800001, 0x3F800002),
    (0x3F800800, 0x3F800800, 0x3F801000),  # (1 + 2^-12)^2 ties to even
    (0x3F800001, 0x3F7FFFFF, 0x3F800000),
    (0x20000800, 0x1FFFF000, 0x00000000),  # (1 - 2^-24) * 2^-126 flushes
    (0xA0000800, 0x1FFFF000, 0x80000000),
    (0x20000400, 0x1FFFF800, 0x00800000),  # (1 - 2^-26) * 2^-126 rounds up to the normal 2^-126
    (0x00800000, 0x3F000000, 0x00000000),
    (0x00800000, 0x3F800000, 0x00800000),
    (0x00FFFFFF, 0x3F000000, 0x00000000),
    (MAX_NORMAL, 0x40000000, 0x7F800000),
    (MAX_NORMAL, 0xBF800000, MAX_NORMAL | 0x80000000),
    (0x80000000, 0x40A00000, 0x80000000),
    (0x80000000, 0xC0A00000, 0x00000000),
    (0x00000001, 0xC0A00000, 0x80000000),
    (0x7F800000, 0x00000000, 0x7FC00000),
    (0x7F800000, 0x80000001, 0x7FC00000),
    (0xFF800000, 0x40000000, 0xFF800000),
    (0xFF800000, 0xFF800000, 0x7F800000),
    (0x7FC00000, 0x00000000, 0x7FC00000),
    (0x7F800001, 0x7F800000, 0x7FC00000),
    (0xFFC12345, 0x3F800000, 0x7FC00000),
])
def test_mul_known_values(a, b, expected):
    assert fp32.mul(a, b) == expected
    assert fp32.mul(b, a) == expected


def host_result(operation, a, b):
    x, y = fp32.to_float(a), fp32.to_float(b)
    if operation == "add":
        return x + y
    if operation == "sub":
        return x - y
    return x * y


@pytest.mark.parametrize("operation", ["add", "sub", "mul"])
def test_against_host_floats(operation):
    # Double arithmetic then one rounding to FP32 is exact here; flushing is kept out.
    function = {"add": fp32.add, "sub": fp32.sub, "mul": fp32.mul}[operation]
    checked = 0
    for a, b, y in fp32.vectors(operation, 6000, 11):
        assert function(a, b) == y
        if fp32.exponent_field(a) in (0, 0xFF) or fp32.exponent_field(b) in (0, 0xFF):
            continue
        value = host_result(operation, a, b)
        if value != 0 and abs(value) < 2.0 ** -125:
            continue
        assert fp32.from_float(value) == y, f"{a:08x} {b:08x}"
        checked += 1
    assert checked > 2000


def test_vector_mix():
    products = fp32.vectors("mul", 3000, 5)
    assert products[0] == (0x20000800, 0x1FFFF000, 0x00000000)
    sums = fp32.vectors("add", 3000, 5)
    for vectors in (products, sums):
        results = [y for _, _, y in vectors]
        operands = [x for a, b, _ in vectors for x in (a, b)]
        assert any(y == fp32.CANONICAL_NAN for y in results)
        assert any(fp32.is_infinity(y) for y in results)
        assert any(y == fp32.SIGN_BIT for y in results)
        assert any(fp32.exponent_field(y) == 1 for y in results)
        assert any(fp32.exponent_field(x) == 0 and fp32.fraction_field(x) for x in operands)
        flushed = [(a, b) for a, b, y in vectors if fp32.exponent_field(y) == 0 and fp32.exponent_field(a) not in (0, 0xFF)
                   and fp32.exponent_field(b) not in (0, 0xFF)]
        assert len(flushed) > 20
    assert fp32.vectors("add", 200, 5) == sums[:200]
    assert fp32.vectors("mul", 200, 5) == products[:200]
    assert fp32.vectors("mul", 200, 6) != products[:200]


def test_vector_command_line():
    output = io.StringIO()
    with redirect_stdout(output):
        fp32.main(["vectors", "--op", "mul", "--count", "5", "--seed", "2"])
    lines = output.getvalue().splitlines()
    assert lines[0] == "20000800 1ffff000 00000000"
    assert len(lines) == 5
    for line in lines:
        a, b, y = (int(field, 16) for field in line.split())
        assert fp32.mul(a, b) == y


# SEED TABLE AND RECIPROCAL SQUARE ROOT

def test_seed_table():
    for parity in range(2):
        for index in range(64):
            value = cfu_model.SEED_TABLE[parity][index]
            assert 512 <= value <= 1023
            limit = 1 << (29 - parity)
            assert (2 * value - 1) ** 2 * (129 + 2 * index) <= limit < (2 * value + 1) ** 2 * (129 + 2 * index)
            midpoint = (129 + 2 * index) / (128 if parity == 0 else 64)
            assert value == round(1024 / math.sqrt(midpoint))
    assert cfu_model.SEED_TABLE[0][0] == 1020
    assert cfu_model.SEED_TABLE[1][63] == 513


@pytest.mark.parametrize("x, expected, error", [
    (0x00800000, 0x5F000000, False),
    (0x00C00000, 0x5ED105EC, False),
    (0x00FFFFFF, 0x5EB504F3, False),
    (0x7F800000, 0x00000000, False),
    (0x7F7FFFFF, 0x1F800000, False),
    (0x3F800000, 0x3F800000, False),
    (0x40800000, 0x3F000000, False),
    (0x80000000, 0x7FC00000, True),
    (0x00000000, 0x7FC00000, True),
    (0x00000001, 0x7FC00000, True),
    (0xBF800000, 0x7FC00000, True),
    (0x7FC00000, 0x7FC00000, True),
    (0xFFC12345, 0x7FC00000, True),
    (0xFF800000, 0x7FC00000, True),
])
def test_rsqrt_directed(x, expected, error):
    assert cfu_model.rsqrt(x) == (expected, error)


def test_rsqrt_accuracy():
    for x in cfu_model.DIRECTED_PIVOTS:
        r, error = cfu_model.rsqrt(x)
        if not error and not fp32.is_infinity(x):
            assert cfu_model.ulp_error(x, r) < 2.0
    # The full sweep of every fraction peaks at 2.163 ulp, just above 1.0.
    worst, _, _ = cfu_model.rsqrt_sweep(step=8191)
    assert worst < 2.17
    assert 2.16 < cfu_model.ulp_error(0x3F83C06F, cfu_model.rsqrt(0x3F83C06F)[0]) < 2.17
    rng = random.Random(3)
    for _ in range(2000):
        x = cfu_model.random_positive_normal(rng)
        assert cfu_model.ulp_error(x, cfu_model.rsqrt(x)[0]) < 2.17


def test_rsqrt_scales_exactly():
    # rsqrt(x * 4^e) = rsqrt(x) / 2^e for every normal x, so a sweep of two binades covers all.
    rng = random.Random(4)
    for _ in range(300):
        fraction = rng.getrandbits(23)
        parity = rng.getrandbits(1)
        base = cfu_model.rsqrt(fp32.pack(0, 127 + parity, fraction))[0]
        for shift in range(-63, 64):
            field = 127 + parity + 2 * shift
            if 1 <= field <= 254:
                r = cfu_model.rsqrt(fp32.pack(0, field, fraction))[0]
                assert r == base - (shift << 23)


# FACTORIZATION

@pytest.fixture(scope="module")
def case_list():
    return {name: (tile, error) for name, tile, error in gen_cases.cases()}


@pytest.fixture(scope="module")
def spd_result(case_list):
    return cfu_model.factor(case_list["spd_a"][0])


def test_identity(case_list):
    tile = case_list["identity"][0]
    assert cfu_model.factor(tile) == (tile, None)


def test_factor_is_cholesky(case_list, spd_result):
    tile = case_list["spd_a"][0]
    result, error = spd_result
    assert error is None
    values = [[fp32.to_float(x) for x in row] for row in result]
    for i in range(cfu_model.SIZE):
        for j in range(i + 1, cfu_model.SIZE):
            assert result[i][j] == 0
        for j in range(i + 1):
            product = sum(values[i][k] * values[j][k] for k in range(j + 1))
            assert abs(product - fp32.to_float(tile[i][j])) < 1e-5 * fp32.to_float(tile[i][i])


def test_lanes_give_identical_results(case_list, spd_result):
    assert cfu_model.factor(case_list["spd_a"][0], lanes=4) == spd_result
    tile = case_list["signed_zeros"][0]
    assert cfu_model.factor(tile, lanes=4) == cfu_model.factor(tile, lanes=8)
    with pytest.raises(ValueError):
        cfu_model.factor(tile, lanes=6)


def test_summation_order_matters(case_list, spd_result, monkeypatch):
    # Half-chunk sums added straight into the accumulator round differently.
    def split_accumulation(tile, result, i, j, lanes):
        accumulator = 0
        for chunk in range(j // 8 + 1):
            products = [fp32.mul(result[i][k], result[j][k]) if k < j else 0 for k in range(8 * chunk, 8 * chunk + 8)]
            accumulator = fp32.add(accumulator, cfu_model.tree(products[:4]))
            accumulator = fp32.add(accumulator, cfu_model.tree(products[4:]))
        return fp32.sub(tile[i][j], accumulator)

    monkeypatch.setattr(cfu_model, "reduced_entry", split_accumulation)
    assert cfu_model.factor(case_list["spd_a"][0]) != spd_result


def test_upper_triangle_ignored(case_list, spd_result):
    assert cfu_model.factor(case_list["upper_garbage"][0]) == spd_result


def test_wide_range_scales_exactly(case_list):
    base, _ = cfu_model.factor(gen_cases.spd_tile(3))
    result, error = cfu_model.factor(case_list["wide_range"][0])
    scales = gen_cases.wide_range_scales(4)
    assert error is None
    for i in range(cfu_model.SIZE):
        for j in range(i + 1):
            assert result[i][j] == base[i][j] + (scales[i] << 23)


def test_directed_product(case_list):
    result, error = cfu_model.factor(case_list["directed_product"][0])
    assert error is None
    assert (result[45][9], result[20][9], result[20][20]) == (0x20000800, 0x1FFFF000, fp32.ONE)
    assert result[45][20] == 0x00000000


@pytest.mark.parametrize("name, column, pivot, reciprocal", [
    ("pivot_min_normal", 5, 0x00800000, 0x5F000000),
    ("pivot_00c00000", 12, 0x00C00000, 0x5ED105EC),
    ("pivot_00ffffff", 27, 0x00FFFFFF, 0x5EB504F3),
    ("pivot_infinite", 33, 0x7F800000, 0x00000000),
    ("pivot_max_normal", 50, 0x7F7FFFFF, 0x1F800000),
])
def test_directed_pivots_reach_their_column(case_list, name, column, pivot, reciprocal):
    pivots = []
    result, error = cfu_model.factor(case_list[name][0], pivots=pivots)
    assert error is None
    assert pivots[column] == (pivot, reciprocal)
    nan_entries = [(i, j) for i in range(64) for j in range(i + 1) if fp32.is_nan(result[i][j])]
    # An infinite pivot has r = +0, so only L(j,j) = inf * 0 is a NaN.
    assert nan_entries == ([(column, column)] if pivot == 0x7F800000 else [])


def test_error_columns(case_list):
    for name, (tile, expected) in case_list.items():
        if not name.startswith("error"):
            continue
        result, error = cfu_model.factor(tile)
        assert error == expected
        for i in range(expected, 64):
            for j in range(expected, i + 1):
                assert result[i][j] == fp32.CANONICAL_NAN
        for i in range(64):
            for j in range(min(i + 1, expected)):
                assert not fp32.is_nan(result[i][j])


# SMALLEST PIVOT

def test_pivot_passes_exactly_where_rsqrt_does_not_fail():
    rng = random.Random(23)
    values = cfu_model.DIRECTED_PIVOTS + [0x007FFFFF, 0x807FFFFF, 0x80800000, 0x7F800001, 0xFFFFFFFF, 0x7FFFFFFF]
    values += [rng.getrandbits(32) for _ in range(20000)]
    for x in values:
        assert cfu_model.pivot_passes(x) == (not cfu_model.rsqrt(x)[1]), f"{x:08x}"


@pytest.mark.parametrize("pivots, expected", [
    ([0x40000000, 0x3F800000, 0x3F800000, 0x3F800001], (0x3F800000, 1)),   # lowest column of a tie
    ([0x3F800001, 0x3F800000], (0x3F800000, 1)),
    ([0x7F800000, 0x7F800000], (0x7F800000, 0)),                             # +inf passes
    ([0x7F800000, 0x7F7FFFFF], (0x7F7FFFFF, 1)),
    ([0x00800000, 0x00C00000, 0x00FFFFFF], (0x00800000, 0)),
    ([0x00FFFFFF, 0x00C00000], (0x00C00000, 1)),
    ([0x00000001, 0x007FFFFF, 0x3F800000], (0x3F800000, 2)),                 # subnormals flush and fail
    ([0x80000000, 0x00000000, 0xBF800000, 0xFF800000, 0x7FC00000, 0x7F800001], (0x7FC00000, 0)),
    ([0x80000000, 0x40000000], (0x40000000, 1)),
    ([], (0x7FC00000, 0)),
])
def test_min_pivot_rules(pivots, expected):
    assert cfu_model.min_pivot(pivots) == expected


@pytest.mark.parametrize("name, expected", [
    ("error_col0", (0x7FC00000, 0)),
    ("min_pivot_tie", (0x3E800000, 9)),
    ("identity", (fp32.ONE, 0)),
    ("min_pivot_all_infinite", (0x7F800000, 0)),
    ("pivot_min_normal", (0x00800000, 5)),
    ("pivot_00c00000", (0x00C00000, 12)),
    ("pivot_00ffffff", (0x00FFFFFF, 27)),
    ("min_pivot_then_fail", (0x3D000000, 10)),
])
def test_min_pivot_of_directed_cases(case_list, name, expected):
    assert cfu_model.tile_min_pivot(case_list[name][0]) == expected


def test_min_pivot_stops_at_the_first_failure(case_list):
    # Columns after the failure have NaN pivots, so the minimum comes from the columns before it.
    for name in ("error_col40", "min_pivot_then_fail"):
        pivots = []
        cfu_model.factor(case_list[name][0], pivots=pivots)
        values = [pivot for pivot, _ in pivots]
        assert not cfu_model.pivot_passes(values[40])
        assert all(value == fp32.CANONICAL_NAN for value in values[41:])
        passing = [(value, column) for column, value in enumerate(values[:40]) if cfu_model.pivot_passes(value)]
        assert len(passing) == 40
        assert cfu_model.min_pivot(values) == min(passing)
        assert cfu_model.min_pivot(values)[1] < 40


def test_infinite_pivot_is_kept_only_when_nothing_is_smaller(case_list):
    pivots = []
    cfu_model.factor(case_list["pivot_infinite"][0], pivots=pivots)
    assert pivots[33][0] == fp32.POSITIVE_INFINITY
    assert cfu_model.min_pivot([pivot for pivot, _ in pivots])[1] != 33
    pivots = []
    cfu_model.factor(case_list["min_pivot_all_infinite"][0], pivots=pivots)
    assert all(pivot == fp32.POSITIVE_INFINITY for pivot, _ in pivots)


def test_min_pivot_is_the_same_at_both_lane_counts(case_list):
    for name in ("spd_a", "wide_range", "signed_zeros", "error_col40", "min_pivot_tie"):
        tile = case_list[name][0]
        assert cfu_model.tile_min_pivot(tile, lanes=4) == cfu_model.tile_min_pivot(tile, lanes=8)


def test_min_pivot_info_fields():
    assert cfu_model.min_pivot_info(9, 0) == 0x00000009
    assert cfu_model.min_pivot_info(63, 0xABCD) == 0x00ABCD3F
    assert cfu_model.min_pivot_info(0, 0x12345) == 0x00234500


def test_min_pivot_file_matches_the_model(case_list):
    with open(os.path.join(gen_cases.CASES_DIRECTORY, "min_pivot.txt")) as handle:
        lines = [line.split() for line in handle.read().splitlines()]
    with open(os.path.join(gen_cases.CASES_DIRECTORY, "manifest.txt")) as handle:
        names = [line.split()[0] for line in handle.read().splitlines()]
    assert [line[0] for line in lines] == names
    for name, value, column in lines:
        assert (int(value, 16), int(column)) == cfu_model.tile_min_pivot(case_list[name][0]), name


# CASE FILES

def test_cases_regenerate_identically(tmp_path):
    with redirect_stdout(io.StringIO()):
        gen_cases.write(str(tmp_path))
    committed = gen_cases.CASES_DIRECTORY
    generated = sorted(os.listdir(tmp_path))
    assert generated == sorted(os.listdir(committed))
    for name in generated:
        with open(os.path.join(committed, name), "rb") as handle:
            expected = handle.read()
        with open(os.path.join(tmp_path, name), "rb") as handle:
            assert handle.read() == expected, name


def test_case_file_format():
    with open(os.path.join(gen_cases.CASES_DIRECTORY, "manifest.txt")) as handle:
        manifest = [line.split() for line in handle.read().splitlines()]
    assert 15 <= len(manifest) <= 25
    for name, column in manifest:
        assert -1 <= int(column) <= 63
        for suffix in (".in.hex", ".out.hex"):
            with open(os.path.join(gen_cases.CASES_DIRECTORY, name + suffix), newline="") as handle:
                text = handle.read()
            lines = text.split("\n")
            assert lines[-1] == "" and len(lines) == 513
            assert all(len(line) == 64 and int(line, 16) >= 0 for line in lines[:-1])
    identity = gen_cases.read_beats(os.path.join(gen_cases.CASES_DIRECTORY, "identity.in.hex"))
    assert identity == gen_cases.identity_tile()
    with open(os.path.join(gen_cases.CASES_DIRECTORY, "spd_a.in.hex")) as handle:
        first_line = handle.readline().strip()
    tile = gen_cases.spd_tile(1)
    assert first_line[:8] == f"{tile[0][7]:08x}" and first_line[-8:] == f"{tile[0][0]:08x}"


# SCHEDULE

@pytest.mark.parametrize("lanes", [8, 4])
def test_schedule_bounds(lanes):
    plan = schedule.Schedule(schedule.LEFT[lanes], lanes)
    problems = schedule.check(plan)
    assert all(not found for found in problems.values()), problems
    assert max(plan.turnarounds()) <= schedule.TURNAROUND_TARGET
    assert min(plan.turnarounds()) >= schedule.ROW_LATENCY + schedule.RSQRT_LEAD
    if lanes == 8:
        assert plan.tile_time() <= 7800
    else:
        assert plan.tile_time() <= 2 * 7800


def test_schedule_calibration():
    left, (time, worst) = schedule.calibrate(8)
    assert left == schedule.LEFT[8]
    assert worst <= schedule.TURNAROUND_TARGET
    assert time == schedule.Schedule(left, 8).tile_time()


class EarlyRows(schedule.Schedule):
    def pair_ready(self, t, item):
        return None


class EarlyDiagonal(schedule.Schedule):
    def diagonal_ready(self, t, jd, row_column, next_pair, streams):
        return None


def test_schedule_checks_catch_broken_rules():
    problems = schedule.check(EarlyRows(schedule.LEFT[8], 8))
    assert problems["rsqrt"]
    problems = schedule.check(EarlyDiagonal(schedule.LEFT[8], 8))
    assert problems["read after write"] and problems["turnaround"]


def test_schedule_even_row_latency_collides_with_reads(monkeypatch):
    monkeypatch.setattr(schedule, "ROW_LATENCY", schedule.ROW_LATENCY - 1)
    problems = schedule.check(schedule.Schedule(schedule.LEFT[8], 8))
    assert "write on an even cycle" in problems["slots"]
