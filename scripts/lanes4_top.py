#!/usr/bin/env python3
"""Write the four-lane top from rtl/cfu.sv: another module name and LANES fixed at 4."""
import argparse
import re
import sys

HEADER = re.compile(r"module cfu #\(\n  parameter int LANES = 8\n\) \(\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    first, rest = text.split("\n", 1)
    if not first.startswith("// "):
        sys.exit(f"{args.source}: the first line is not the module's comment")
    if len(HEADER.findall(rest)) != 1:
        sys.exit(f"{args.source}: no single 'module cfu #(parameter int LANES = 8)' header")
    rest = HEADER.sub("module cfu_lanes4 (\n", rest)
    ports_end = rest.find("\n);\n")
    if ports_end < 0:
        sys.exit(f"{args.source}: the port list has no end")
    ports_end += len("\n);\n")
    rest = rest[:ports_end] + "\n  localparam int LANES = 4;\n" + rest[ports_end:]

    with open(args.output, "w") as handle:
        handle.write("// Cholesky tile factorization unit with four lanes, written by "
                     "scripts/lanes4_top.py from rtl/cfu.sv.\n")
        handle.write(rest)


if __name__ == "__main__":
    main()
