#!/usr/bin/env python3
# Run as: scripts/route_check.py ROUTE_DRC_REPORT FINISH_REPORT
import re
import sys
from pathlib import Path


def fail(message):
    print(f"route check: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: route_check.py ROUTE_DRC_REPORT FINISH_REPORT")
drc_path = Path(sys.argv[1])
finish_path = Path(sys.argv[2])
for path in (drc_path, finish_path):
    if not path.is_file():
        fail(f"{path} is missing")

# ROUTER VIOLATIONS
markers = sum(1 for line in drc_path.read_text().splitlines() if line.strip().startswith("violation type"))
if drc_path.stat().st_size and not markers:
    fail(f"{drc_path} is not empty but holds no marker that this check can read")

# SLACK AND DESIGN RULES
text = finish_path.read_text()
counts = {}
for name in ("setup", "hold", "max slew", "max cap", "max fanout"):
    found = re.search(rf"^{name} violation count (\d+)\s*$", text, re.M)
    if not found:
        fail(f"no '{name} violation count' line in {finish_path}")
    counts[name] = int(found.group(1))
worst = re.search(r"^worst slack max (-?[\d.]+)\s*$", text, re.M)
if not worst:
    fail(f"no 'worst slack max' line in {finish_path}")

print(f"route check: {markers} router violations, worst setup slack {worst.group(1)} ps, "
      + ", ".join(f"{name} violations {count}" for name, count in counts.items()))
if markers or any(counts.values()) or float(worst.group(1)) < 0:
    fail("the routed design has violations")
print("route check: pass")
