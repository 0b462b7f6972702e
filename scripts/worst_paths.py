#!/usr/bin/env python3
"""List the worst paths of a timing report, for the run records."""
import argparse
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def unit(name):
    parts = REGISTER_SUFFIX.sub("", name).split(".")
    if len(parts) == 1:
        return "port"
    units = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(units[:3]) if units else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    blocks = text.count("Startpoint:")
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(text)]
    if not paths or len(paths) != blocks:
        sys.exit(f"{args.report}: {blocks} paths, {len(paths)} read with their slack")

    print(f"{args.report}: {len(paths)} paths")
    for slack, start, end in sorted(paths)[:args.count]:
        print(f"{slack * 1000:8.1f} ps  {start} -> {end}  [{unit(start)} -> {unit(end)}]")


if __name__ == "__main__":
    main()
