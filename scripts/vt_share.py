import argparse
import os
import re
import sys

SLVT_SHARE_MAX = 0.25
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")  # no logic: taps, fillers and decaps
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(text):
    print(f"vt_share: FAIL: {text}")
    sys.exit(1)


def components(def_file):
    declared = None
    entries = []
    entry = []
    inside = False
    with open(def_file) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        fail(f"{def_file}:{number}: cannot read the COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break

            # An entry may run over several lines up to its semicolon.
            if not entry and words and words[0] != "-":
                fail(f"{def_file}:{number}: cannot read '{line.strip()}'")
            entry += words
            if entry and entry[-1] == ";":
                if len(entry) < 3:
                    fail(f"{def_file}:{number}: component without a master")
                entries.append((entry[1], entry[2]))
                entry = []
        else:
            fail(f"{def_file} has no complete COMPONENTS section")
    if entry:
        fail(f"{def_file}: component {entry[1] if len(entry) > 1 else ''} has no closing semicolon")
    if declared != len(entries):
        fail(f"{def_file} declares {declared} components and lists {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} does not exist")

    # CELLS BY VT
    counts = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    macros = 0
    for name, master in components(args.def_file):
        if MACRO.match(master):
            macros += 1
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            fail(f"{name} is a {master}, which is neither an ASAP7 standard cell nor a macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[VT_NAMES[match.group(2)]] += 1
    cells = sum(counts.values())
    if not cells:
        fail(f"{args.def_file} holds no standard cell with logic")

    print(f"macros {macros}, taps, fillers and decaps {physical}, logic cells {cells}")
    print(f"\n{'Vt':<6} {'cells':>8} {'share':>7}")
    for vt, count in counts.items():
        print(f"{vt:<6} {count:>8} {count / cells:>7.1%}")

    share = counts["SLVT"] / cells
    if share > SLVT_SHARE_MAX:
        print(f"FAIL: SLVT is {share:.1%} of the logic cells, more than {SLVT_SHARE_MAX:.0%}")
        print("vt_share: fail")
        sys.exit(1)
    print(f"vt_share: pass, SLVT {share:.1%} of {SLVT_SHARE_MAX:.0%} allowed")


if __name__ == "__main__":
    main()
