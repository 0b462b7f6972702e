#!/usr/bin/env python3
import argparse
import math
import re
import sys

UTILIZATION = 0.62
ASPECT = 4.0                 # die width over die height
MARGIN = 2.16                # core to die, 8 rows and 40 sites
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
ALIGNED_STEP = 2.16          # 8 rows and 45 M4 tracks
MACRO = "fakeram_256x64"
MACRO_COUNT = 16
CHANNEL_MIN = 10.0
CHANNEL_MAX = 14.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def areas(netlist, lefs):
    sizes = lef_sizes(lefs)
    masters = netlist_masters(netlist)
    unknown = sorted(name for name in masters if name not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown[:5])}")
    if masters.get(MACRO, 0) != MACRO_COUNT:
        sys.exit(f"outline: expected {MACRO_COUNT} {MACRO}, found {masters.get(MACRO, 0)}")
    cells = sum(count * sizes[name][0] * sizes[name][1]
                for name, count in masters.items() if name != MACRO)
    macro_width, macro_height = sizes[MACRO]
    macros = MACRO_COUNT * macro_width * macro_height
    count = sum(count for name, count in masters.items() if name != MACRO)
    return count, cells, macros, macro_width


def outline(cell_area, macro_area):
    # Rows lie on a 0.27 um grid from the die origin. The macros sit flush with the core top,
    # so the core top is a multiple of 2.16 um, where the row and M4 track grids meet and
    # the macro pins land on tracks. The bottom margin takes up odd rows, and the top margin
    # sets the width in steps of two sites.
    target = (cell_area + macro_area) / UTILIZATION
    best = None
    for top_steps in range(20, 200):
        core_top = top_steps * ALIGNED_STEP
        for extra_sites in range(80):
            die_height = core_top + MARGIN + extra_sites * 2 * SITE_WIDTH / ASPECT
            die_width = ASPECT * die_height
            core_width = round((die_width - 2 * MARGIN) / SITE_WIDTH) * SITE_WIDTH
            for extra_rows in range(8):
                core_bottom = MARGIN + extra_rows * ROW_HEIGHT
                area = core_width * (core_top - core_bottom)
                if best is None or abs(area - target) < abs(best[0] - target):
                    best = (area, die_width, die_height, core_bottom, core_width, core_top)
    area, die_width, die_height, core_bottom, core_width, core_top = best
    die = (0.0, 0.0, die_width, die_height)
    core = (MARGIN, core_bottom, MARGIN + core_width, core_top)
    return target, area, die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()

    count, cells, macros, macro_width = areas(args.netlist, args.lefs)
    target, area, die, core = outline(cells, macros)
    core_width = core[2] - core[0]
    channel = min(CHANNEL_MAX, (core_width - MACRO_COUNT * macro_width) / (MACRO_COUNT // 2))
    if channel < CHANNEL_MIN:
        sys.exit(f"outline: core width {core_width:.2f} um leaves {channel:.2f} um channels, "
                 f"below {CHANNEL_MIN} um: the macro row does not fit")

    if args.report:
        print(f"cells {count}, cell area {cells:.1f} um2, macro area {macros:.1f} um2")
        print(f"core area aimed {target:.1f} um2, made {area:.1f} um2, "
              f"utilization {(cells + macros) / area:.4f}")
        print(f"die {die[2]:.3f} x {die[3]:.3f} um ({die[2] * die[3]:.1f} um2), "
              f"core {core_width:.3f} x {core[3] - core[1]:.3f} um")
        print(f"macro row {MACRO_COUNT * macro_width:.2f} um of macros, channels {channel:.2f} um")
    else:
        print(" ".join(f"{value:.3f}" for value in die + core))


if __name__ == "__main__":
    main()
