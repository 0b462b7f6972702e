--- a/model/cfu_model.py
+++ b/model/cfu_model.py
@@ -136,6 +136,36 @@
     return result, error_column
 
 
+# SMALLEST PIVOT
+
+def pivot_passes(x):
+    x = fp32.flush_input(x & 0xFFFFFFFF)
+    return fp32.sign_of(x) == 0 and not fp32.is_zero_after_flush(x) and not fp32.is_nan(x)
+
+
+def min_pivot(pivots):
+    # Passing patterns order like their values, so the smallest pattern wins, and only a
+    # strictly smaller one replaces it.
+    best = None
+    for column, pivot in enumerate(pivots):
+        pivot = fp32.flush_input(pivot & 0xFFFFFFFF)
+        if pivot_passes(pivot) and (best is None or pivot < best[0]):
+            best = (pivot, column)
+    if best is None:
+        return fp32.CANONICAL_NAN, 0
+    return best
+
+
+def tile_min_pivot(tile, lanes=8):
+    pivots = []
+    factor(tile, lanes, pivots)
+    return min_pivot([pivot for pivot, _ in pivots])
+
+
+def min_pivot_info(column, tile_number):
+    return ((tile_number & 0xFFFF) << 8) | (column & 0x3F)
+
+
 # COMMAND LINE
 
 def random_positive_normal(rng):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -134,6 +134,31 @@
     return tile
 
 
+def place_pivots(tile, placements, seed):
+    for n, (column, pivot) in enumerate(placements):
+        place_pivot(tile, column, pivot, seed + n)
+    return tile
+
+
+def infinite_diagonal_tile(seed):
+    # Every r is +0, so every column's products vanish and every pivot stays +inf.
+    rng = random.Random(seed)
+    tile = empty_tile()
+    for i in range(SIZE):
+        tile[i][i] = fp32.POSITIVE_INFINITY
+        for j in range(i):
+            tile[i][j] = fp32.from_scaled_integer(rng.randint(-8, 8), -4)
+    return mirror(tile)
+
+
+def failing_after_minimum_tile(base_seed):
+    # -0 in column 40 fails, though without its sign bit it would be the smallest pattern.
+    tile = place_pivot(spd_tile(base_seed), 10, 0x3D000000, base_seed)
+    isolate_row(tile, 40)
+    tile[40][40] = fp32.SIGN_BIT
+    return tile
+
+
 def directed_product_tile():
     # L(45,9) * L(20,9) = (1 - 2^-24) * 2^-126, which flushes to zero and leaves L(45,20) = +0.
     tile = identity_tile()
@@ -258,6 +283,10 @@
         ("pivot_max_normal", place_pivot(spd_tile(18), 50, 0x7F7FFFFF, 18), None),
         ("directed_product", directed_product_tile(), None),
         ("cancellation", cancellation_tile(19), None),
+        ("min_pivot_tie", place_pivots(spd_tile(20), [(2, 0x3E800001), (9, 0x3E800000), (44, 0x3E800000)], 20),
+         None),
+        ("min_pivot_all_infinite", infinite_diagonal_tile(21), None),
+        ("min_pivot_then_fail", failing_after_minimum_tile(22), 40),
     ]
 
 
@@ -288,26 +317,34 @@
 def generate():
     results = []
     for name, tile, expected_error in cases():
-        result, error_column = cfu_model.factor(tile)
+        pivots = []
+        result, error_column = cfu_model.factor(tile, pivots=pivots)
         if error_column != expected_error:
             raise RuntimeError(f"{name}: error column {error_column}, expected {expected_error}")
-        results.append((name, beat_lines(tile), beat_lines(result), error_column))
+        smallest = cfu_model.min_pivot([pivot for pivot, _ in pivots])
+        results.append((name, beat_lines(tile), beat_lines(result), error_column, smallest))
     return results
 
 
+# The manifest keeps its two fields, which the engine bench reads as well, so the smallest
+# pivots go in a file of their own.
 def write(directory):
     os.makedirs(directory, exist_ok=True)
     manifest = []
-    for name, input_text, output_text, error_column in generate():
+    smallest_pivots = []
+    for name, input_text, output_text, error_column, (pivot, pivot_column) in generate():
         for suffix, text in ((".in.hex", input_text), (".out.hex", output_text)):
             with open(os.path.join(directory, name + suffix), "w", newline="\n") as handle:
                 handle.write(text)
         column = -1 if error_column is None else error_column
         manifest.append(f"{name} {column}\n")
+        smallest_pivots.append(f"{name} {pivot:08x} {pivot_column}\n")
         checksum = zlib.crc32(output_text.encode())
-        print(f"{name:18s} error {column:3d}  out crc32 {checksum:08x}")
+        print(f"{name:22s} error {column:3d}  min pivot {pivot:08x} at {pivot_column:2d}  out crc32 {checksum:08x}")
     with open(os.path.join(directory, "manifest.txt"), "w", newline="\n") as handle:
         handle.write("".join(manifest))
+    with open(os.path.join(directory, "min_pivot.txt"), "w", newline="\n") as handle:
+        handle.write("".join(smallest_pivots))
 
 
 def main(argv):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -324,6 +324,92 @@
                 assert not fp32.is_nan(result[i][j])
 
 
+# SMALLEST PIVOT
+
+def test_pivot_passes_exactly_where_rsqrt_does_not_fail():
+    rng = random.Random(23)
+    values = cfu_model.DIRECTED_PIVOTS + [0x007FFFFF, 0x807FFFFF, 0x80800000, 0x7F800001, 0xFFFFFFFF, 0x7FFFFFFF]
+    values += [rng.getrandbits(32) for _ in range(20000)]
+    for x in values:
+        assert cfu_model.pivot_passes(x) == (not cfu_model.rsqrt(x)[1]), f"{x:08x}"
+
+
+@pytest.mark.parametrize("pivots, expected", [
+    ([0x40000000, 0x3F800000, 0x3F800000, 0x3F800001], (0x3F800000, 1)),   # lowest column of a tie
+    ([0x3F800001, 0x3F800000], (0x3F800000, 1)),
+    ([0x7F800000, 0x7F800000], (0x7F800000, 0)),                             # +inf passes
+    ([0x7F800000, 0x7F7FFFFF], (0x7F7FFFFF, 1)),
+    ([0x00800000, 0x00C00000, 0x00FFFFFF], (0x00800000, 0)),
+    ([0x00FFFFFF, 0x00C00000], (0x00C00000, 1)),
+    ([0x00000001, 0x007FFFFF, 0x3F800000], (0x3F800000, 2)),                 # subnormals flush and fail
+    ([0x80000000, 0x00000000, 0xBF800000, 0xFF800000, 0x7FC00000, 0x7F800001], (0x7FC00000, 0)),
+    ([0x80000000, 0x40000000], (0x40000000, 1)),
+    ([], (0x7FC00000, 0)),
+])
+def test_min_pivot_rules(pivots, expected):
+    assert cfu_model.min_pivot(pivots) == expected
+
+
+@pytest.mark.parametrize("name, expected", [
+    ("error_col0", (0x7FC00000, 0)),
+    ("min_pivot_tie", (0x3E800000, 9)),
+    ("identity", (fp32.ONE, 0)),
+    ("min_pivot_all_infinite", (0x7F800000, 0)),
+    ("pivot_min_normal", (0x00800000, 5)),
+    ("pivot_00c00000", (0x00C00000, 12)),
+    ("pivot_00ffffff", (0x00FFFFFF, 27)),
+    ("min_pivot_then_fail", (0x3D000000, 10)),
+])
+def test_min_pivot_of_directed_cases(case_list, name, expected):
+    assert cfu_model.tile_min_pivot(case_list[name][0]) == expected
+
+
+def test_min_pivot_stops_at_the_first_failure(case_list):
+    # Columns after the failure have NaN pivots, so the minimum comes from the columns before it.
+    for name in ("error_col40", "min_pivot_then_fail"):
+        pivots = []
+        cfu_model.factor(case_list[name][0], pivots=pivots)
+        values = [pivot for pivot, _ in pivots]
+        assert not cfu_model.pivot_passes(values[40])
+        assert all(value == fp32.CANONICAL_NAN for value in values[41:])
+        passing = [(value, column) for column, value in enumerate(values[:40]) if cfu_model.pivot_passes(value)]
+        assert len(passing) == 40
+        assert cfu_model.min_pivot(values) == min(passing)
+        assert cfu_model.min_pivot(values)[1] < 40
+
+
+def test_infinite_pivot_is_kept_only_when_nothing_is_smaller(case_list):
+    pivots = []
+    cfu_model.factor(case_list["pivot_infinite"][0], pivots=pivots)
+    assert pivots[33][0] == fp32.POSITIVE_INFINITY
+    assert cfu_model.min_pivot([pivot for pivot, _ in pivots])[1] != 33
+    pivots = []
+    cfu_model.factor(case_list["min_pivot_all_infinite"][0], pivots=pivots)
+    assert all(pivot == fp32.POSITIVE_INFINITY for pivot, _ in pivots)
+
+
+def test_min_pivot_is_the_same_at_both_lane_counts(case_list):
+    for name in ("spd_a", "wide_range", "signed_zeros", "error_col40", "min_pivot_tie"):
+        tile = case_list[name][0]
+        assert cfu_model.tile_min_pivot(tile, lanes=4) == cfu_model.tile_min_pivot(tile, lanes=8)
+
+
+def test_min_pivot_info_fields():
+    assert cfu_model.min_pivot_info(9, 0) == 0x00000009
+    assert cfu_model.min_pivot_info(63, 0xABCD) == 0x00ABCD3F
+    assert cfu_model.min_pivot_info(0, 0x12345) == 0x00234500
+
+
+def test_min_pivot_file_matches_the_model(case_list):
+    with open(os.path.join(gen_cases.CASES_DIRECTORY, "min_pivot.txt")) as handle:
+        lines = [line.split() for line in handle.read().splitlines()]
+    with open(os.path.join(gen_cases.CASES_DIRECTORY, "manifest.txt")) as handle:
+        names = [line.split()[0] for line in handle.read().splitlines()]
+    assert [line[0] for line in lines] == names
+    for name, value, column in lines:
+        assert (int(value, 16), int(column)) == cfu_model.tile_min_pivot(case_list[name][0]), name
+
+
 # CASE FILES
 
 def test_cases_regenerate_identically(tmp_path):
