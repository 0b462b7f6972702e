import argparse
import os
import re
import sys

from openroad import Design, Tech

MACRO = "fakeram_256x64"
LOADS_MAX = 24
SHOWN = 20
FLOP = re.compile(r"^S?DFF?\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")


def fail(text):
    print(f"fanout_check: FAIL: {text}")
    sys.exit(1)


def read_design(def_file):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for tag in ("L", "R", "SL"):
        tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    tech.readLef(os.path.join(platform, "lef", f"{MACRO}.lef"))
    design = Design(tech)
    try:
        design.readDef(def_file)
    except RuntimeError as error:
        fail(f"{def_file} could not be read ({error})")
    if design.getBlock() is None:
        fail(f"{def_file} could not be read")
    return tech, design


# A load is a gate input, macro pin or port, reached through buffers and inverters. Direct
# loads are those on the flop's own net. Scan inputs are left out of both.
def loads(net):
    direct = 0
    total = 0
    scan = 0
    places = []
    stack = [(net, True)]
    while stack:
        current, first = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                direct += first
                total += 1
                box = bterm.getBBox()
                places.append((box.xMin(), box.yMin()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                scan += 1
                continue
            direct += first
            if PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append((output.getNet(), False))
            else:
                total += 1
                places.append(inst.getLocation())
    return direct, total, scan, places


def main():
    parser = argparse.ArgumentParser(description="Run under openroad -python.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} does not exist")

    # The database goes with the Tech object, so both are kept.
    tech, design = read_design(args.def_file)
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()

    # LOADS OF EVERY FLOP OUTPUT
    rows = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not FLOP.match(master.getName()):
            continue
        flops += 1
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            direct, total, scan, places = loads(iterm.getNet())
            xs = [x for x, _ in places] or [0]
            ys = [y for _, y in places] or [0]
            span = ((max(xs) - min(xs)) / um, (max(ys) - min(ys)) / um)
            rows.append((total, direct, scan, span, f"{inst.getName()}/{iterm.getMTerm().getName()}".replace("\\", "")))
    if not flops:
        fail(f"{args.def_file} holds no flop")
    if not rows:
        fail(f"no flop output of {flops} flops drives a net")

    # WORST OUTPUTS
    rows.sort(key=lambda row: (-row[0], row[4]))
    print(f"flops {flops}, outputs {len(rows)}, scan inputs left out {sum(row[2] for row in rows)}")
    print(f"\n{'loads':>6} {'direct':>6} {'span x um':>10} {'span y um':>10}  output")
    for total, direct, scan, span, name in rows[:SHOWN]:
        print(f"{total:>6} {direct:>6} {span[0]:>10.1f} {span[1]:>10.1f}  {name}")

    over = [row for row in rows if row[0] > LOADS_MAX]
    direct_over = [row for row in rows if row[1] > LOADS_MAX]
    print(f"\noutputs over {LOADS_MAX} loads: {len(over)}, over {LOADS_MAX} on the flop's own net: {len(direct_over)}")
    if over:
        print(f"FAIL: {len(over)} flop outputs drive more than {LOADS_MAX} loads, worst {rows[0][0]} at {rows[0][4]}")
        print("fanout_check: fail")
        sys.exit(1)
    print("fanout_check: pass")


if __name__ == "__main__":
    main()
