import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config  # noqa: E402

REACH = 30.0            # um, Manhattan, centre to centre
REGISTER_REACH = 40.0   # um from the core's west edge to a register-block centre
TIE_LOADS = 8
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
# Master, then the count in an ordinary, a register-block and a west strip cluster
KINDS = {
    "sdfh": ("SDFHx1_ASAP7_75t_L", 4, 6, 4),
    "inv": ("INVx1_ASAP7_75t_L", 3, 5, 3),
    "invs": ("INVx2_ASAP7_75t_L", 1, 1, 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2, 2, 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2, 2, 2),
    "and2": ("AND2x2_ASAP7_75t_L", 2, 2, 2),
    "or2": ("OR2x2_ASAP7_75t_L", 2, 2, 2),
    "ao32": ("AO32x1_ASAP7_75t_L", 2, 4, 2),
    "ao332": ("AO332x1_ASAP7_75t_L", 1, 1, 1),
    "ao22": ("AO22x1_ASAP7_75t_L", 1, 1, 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1, 1, 1),
    "ao21": ("AO21x1_ASAP7_75t_L", 1, 1, 1),
    "oa21": ("OA21x2_ASAP7_75t_L", 1, 1, 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1, 1, 1),
    "buf": ("BUFx2_ASAP7_75t_L", 2, 2, 2),
    "bufs": ("BUFx4_ASAP7_75t_L", 1, 1, 1),
}
CLUSTER_KINDS = ("ordinary", "register", "strip")
CFG_FLOPS = {"ordinary": 0, "register": 4, "strip": 2}   # sdfh_0 upwards
REVISION_BITS = 4
REVISION_SPREAD = 3.0   # um between the two cells of a bit, centre to centre
REVISION_CELLS = {"u_high": "TIEHIx1_ASAP7_75t_L", "u_low": "TIELOx1_ASAP7_75t_L"}
RECORD_HEADER = ["name", "kind", "master", "x_um", "y_um", "orientation", "cluster",
                 "centre_x_um", "centre_y_um", "inputs"]
CHANGE_HEADER = ["cell", "master", "pin", "before", "after"]
SPARE = re.compile(r"^spare_c(\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)\w*_ASAP7_75t_")

failures = []


def fail(text):
    failures.append(text)


def stop(text):
    print(f"check_spares: FAIL: {text}")
    sys.exit(1)


def read_design(def_file, macro_lef):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for tag in ("L", "R", "SL"):
        tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    tech.readLef(os.path.join(platform, "lef", macro_lef))
    design = Design(tech)
    try:
        design.readDef(def_file)
    except RuntimeError as error:
        stop(f"{def_file} could not be read ({error})")
    if design.getBlock() is None:
        stop(f"{def_file} could not be read")
    return tech, design


def read_record(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    rows = {}
    with open(path) as record:
        if record.readline().rstrip("\n").split("\t") != RECORD_HEADER:
            stop(f"{path} does not start with the spare record header")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(RECORD_HEADER):
                stop(f"{path}:{number}: cannot read '{line.strip()}'")
            row = dict(zip(RECORD_HEADER, fields))
            try:
                for key in ("x_um", "y_um", "centre_x_um", "centre_y_um"):
                    row[key] = float(row[key])
                row["cluster"] = int(row["cluster"])
            except ValueError:
                stop(f"{path}:{number}: cannot read '{line.strip()}'")
            pins = {}
            if row["inputs"] != "-":
                for item in row["inputs"].split():
                    pin, _, source = item.partition("=")
                    if not source:
                        stop(f"{path}:{number}: cannot read the input '{item}'")
                    pins[pin] = source
            row["inputs"] = pins
            if row["name"] in rows:
                stop(f"{path}:{number}: {row['name']} is recorded twice")
            rows[row["name"]] = row
    if not rows:
        stop(f"{path} records no spare cell")
    return rows


# A metal-only change's record: each pin that the change connected, in order, with its net
# before and after ('-' for none). The last row of a pin gives its net now.
def read_change(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    pins = {}
    with open(path) as record:
        if record.readline().rstrip("\n").split("\t") != CHANGE_HEADER:
            stop(f"{path} does not start with the change record header")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CHANGE_HEADER):
                stop(f"{path}:{number}: cannot read '{line.strip()}'")
            row = dict(zip(CHANGE_HEADER, fields))
            pins.setdefault(row["cell"], {"master": row["master"], "pins": {}})
            if pins[row["cell"]]["master"] != row["master"]:
                stop(f"{path}:{number}: {row['cell']} is recorded as two masters")
            pins[row["cell"]]["pins"][row["pin"]] = row["after"]
    if not pins:
        stop(f"{path} records no change")
    return pins


def check_changed(block, change):
    for name, entry in sorted(change.items()):
        inst = block.findInst(name)
        if inst is None:
            fail(f"{name}, changed by the record, is missing")
            continue
        if inst.getMaster().getName() != entry["master"]:
            fail(f"{name} is a {inst.getMaster().getName()}, the change record gives {entry['master']}")
        for pin, after in sorted(entry["pins"].items()):
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm else None
            now = net.getName() if net else "-"
            if now != after:
                fail(f"{name}/{pin} is on {now}, the change record gives {after}")
    print(f"changed cells: {len(change)} checked against the change record")


# Cluster centres by the rule, from the core, the macros and their halo: the logic region
# under the macro row and every gap along the row that holds rows, each with an nx x ny
# grid of the smallest nx * ny for which w / 2nx + h / 2ny stays within the reach. Each
# centre comes with its cluster kind.
def cluster_centres(block, halo):
    core = block.getCoreArea()
    um = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    keep_bottom = min([box.yMin() for box in macros], default=core.yMax()) - (halo[1] if macros else 0)
    rectangles = [("logic", core.xMin(), core.yMin(), core.xMax(), keep_bottom)]
    edge = core.xMin()
    for low, high in sorted((box.xMin() - halo[0], box.xMax() + halo[0]) for box in macros):
        if low > edge:
            rectangles.append(("west" if edge == core.xMin() else "channel", edge, keep_bottom, low, core.yMax()))
        edge = max(edge, high)
    if macros and edge < core.xMax():
        rectangles.append(("east", edge, keep_bottom, core.xMax(), core.yMax()))

    def kind(region, x):
        if region == "logic" and x - core.xMin() <= REGISTER_REACH * um:
            return "register"
        return "strip" if region == "west" else "ordinary"

    rows = [row.getBBox() for row in block.getRows()]
    centres = []
    for region, x0, y0, x1, y1 in rectangles:
        if not any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0 for box in rows):
            continue
        width, height = (x1 - x0) / um, (y1 - y0) / um
        best = None
        ny = 1
        while best is None or ny < best[0] * best[1]:
            left = REACH - height / (2.0 * ny)
            if left > 0:
                nx = max(1, math.ceil(width / (2.0 * left)))
                if best is None or nx * ny < best[0] * best[1]:
                    best = (nx, ny)
            ny += 1
        nx, ny = best
        # Halves round up, as in the flow's Tcl.
        for i in range(nx):
            x = math.floor(x0 + (i + 0.5) * (x1 - x0) / nx + 0.5)
            centres += [(x, math.floor(y0 + (j + 0.5) * (y1 - y0) / ny + 0.5), kind(region, x)) for j in range(ny)]
    return sorted(centres)


# Root port of a clock pin's net through the tree's buffers, and the inversions on the way
def clock_root(net):
    inversions = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inversions
        inst = drivers[0].getInst()
        if not CLOCK_BUFFER.match(inst.getMaster().getName()):
            return None, inversions
        inversions += inst.getMaster().getName().startswith(("INV", "CKINV"))
        source = inst.findITerm("A")
        net = source.getNet() if source else None
    return None, inversions


def pin_name(term):
    if hasattr(term, "getInst"):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def loads_of(iterm):
    net = iterm.getNet()
    if net is None:
        return []
    return [other for other in net.getITerms() if other.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def check_supplies(inst):
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")


def check_revision(block):
    um = block.getDbUnitsPerMicron()
    bare = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    for bit in range(REVISION_BITS):
        loaded = []
        centres = []
        for cell, master in REVISION_CELLS.items():
            name = f"u_regs.u_revision.g_bit[{bit}].{cell}"
            inst = bare.get(name)
            if inst is None:
                fail(f"revision tie cell {name} is missing")
                continue
            if inst.getMaster().getName() != master:
                fail(f"revision tie cell {name} is a {inst.getMaster().getName()}, not a {master}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"revision tie cell {name} is {inst.getPlacementStatus()}, not FIXED")
            check_supplies(inst)
            output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if output and loads_of(output[0]):
                loaded.append(cell)
            box = inst.getBBox()
            centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        if len(loaded) != 1:
            fail(f"revision bit {bit} has {len(loaded)} tie cells with loads, expected one")
        if len(centres) == 2:
            apart = (abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])) / um
            if apart > REVISION_SPREAD:
                fail(f"revision bit {bit} has its tie cells {apart:.2f} um apart, more than {REVISION_SPREAD:.0f} um")
    print(f"revision tie cells: {2 * REVISION_BITS} checked")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Run under openroad -python.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="spare cell record written by the floorplan")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--change", help="record of a metal-only change, whose spares it holds to that record")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        stop(f"{args.def_file} does not exist")

    record = read_record(args.record)
    change = read_change(args.change) if args.change else {}
    settings = read_config(args.config)
    tech, design = read_design(args.def_file, "fakeram_256x64.lef")
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()
    halo = (round(float(settings.get("MACRO_ROWS_HALO_X", 0)) * um), round(float(settings.get("MACRO_ROWS_HALO_Y", 0)) * um))
    core = block.getCoreArea()

    # CLUSTERS BY THE RULE
    centres = cluster_centres(block, halo)
    clusters = {}
    for row in record.values():
        clusters.setdefault(row["cluster"], set()).add((round(row["centre_x_um"] * um), round(row["centre_y_um"] * um)))
    if sorted(clusters) != list(range(len(centres))):
        fail(f"the record has clusters {min(clusters)} to {max(clusters)} ({len(clusters)}), the rule gives {len(centres)}")
    for cluster, places in sorted(clusters.items()):
        if cluster < len(centres) and places != {centres[cluster][:2]}:
            fail(f"cluster {cluster} is centred at {sorted(places)} in the record, "
                 f"at {centres[cluster][:2]} by the rule")

    # SPARES AGAINST THE RECORD
    spares = {inst.getName(): inst for inst in block.getInsts() if SPARE.match(inst.getName())}
    for name in sorted(set(spares) - set(record)):
        fail(f"{name} is not in the record")
    kinds = {}
    area = 0.0
    for name, row in sorted(record.items()):
        match = SPARE.match(name)
        if not match or int(match.group(1)) != row["cluster"]:
            fail(f"{name} does not name its cluster {row['cluster']}")
        kinds.setdefault(row["cluster"], {}).setdefault(row["kind"], []).append(name)
        inst = spares.get(name)
        if inst is None:
            fail(f"{name} was removed")
            continue
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / um / um
        if master.getName() != row["master"]:
            fail(f"{name} is a {master.getName()}, recorded as a {row['master']}")
        x, y = inst.getLocation()
        if (x, y) != (round(row["x_um"] * um), round(row["y_um"] * um)) or inst.getOrient() != row["orientation"]:
            fail(f"{name} moved from ({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orientation']} "
                 f"to ({x / um:.3f}, {y / um:.3f}) {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"{name} is {inst.getPlacementStatus()}, not FIXED")

    # COUNTS
    for cluster in sorted(kinds):
        cluster_kind = centres[cluster][2] if cluster < len(centres) else "ordinary"
        for kind, (master, *counts) in KINDS.items():
            count = counts[CLUSTER_KINDS.index(cluster_kind)]
            names = kinds[cluster].get(kind, [])
            if len(names) != count:
                fail(f"cluster {cluster} ({cluster_kind}) has {len(names)} {kind}, the plan gives {count}")
            for name in names:
                if record[name]["master"] != master:
                    fail(f"{name} is recorded as a {record[name]['master']}, the plan gives {master}")
        for kind in set(kinds[cluster]) - set(KINDS) - {"tie"}:
            fail(f"cluster {cluster} has the unplanned kind {kind}")
        for name in kinds[cluster].get("tie", []):
            if record[name]["master"] != TIE_MASTER:
                fail(f"{name} is recorded as a {record[name]['master']}, not a {TIE_MASTER}")

    # INPUTS AND OUTPUTS
    # Once the tree stands, every clock pin of the domain hangs on a leaf net.
    tree_built = any(net.getName().startswith("clknet_") for net in block.getNets())
    flops = {}
    for name, row in sorted(record.items()):
        inst = spares.get(name)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = mterm.getName()
            if pin in change.get(name, {}).get("pins", {}):
                continue
            if iterm.isOutputSignal():
                if row["kind"] == "tie":
                    continue
                for load in loads_of(iterm):
                    fail(f"{name}/{pin} is loaded by {pin_name(load)}")
                continue
            net = iterm.getNet()
            source = row["inputs"].get(pin)
            if source is None:
                fail(f"{name}/{pin} has no source in the record")
                continue
            if net is None:
                fail(f"{name}/{pin} is open")
                continue
            if mterm.getSigType() == "CLOCK":
                index = int(name.rsplit("_", 1)[1])
                cluster_kind = centres[row["cluster"]][2] if row["cluster"] < len(centres) else "ordinary"
                domain = "cfg_clk" if index < CFG_FLOPS[cluster_kind] else "clk"
                port, inversions = clock_root(net)
                if source != domain:
                    fail(f"{name}/{pin} is recorded on {source}, the plan gives {domain}")
                if port != domain or inversions % 2:
                    fail(f"{name}/{pin} is clocked from {port or 'no clock port'}"
                         f"{' inverted' if inversions % 2 else ''}, the plan gives {domain}")
                on_root = any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())
                if tree_built and on_root:
                    fail(f"{name}/{pin} is on the root net {net.getName()} after the clock tree")
                elif not tree_built and not on_root:
                    fail(f"{name}/{pin} is on {net.getName()}, not on the root net of {domain}")
                flops.setdefault(row["cluster"], []).append(port)
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            driver = drivers[0].getInst().getName() if len(drivers) == 1 else None
            if driver != source:
                fail(f"{name}/{pin} is driven by {driver or 'no single cell'}, recorded as {source}")
            elif source not in record or record[source]["kind"] != "tie" or record[source]["cluster"] != row["cluster"]:
                fail(f"{name}/{pin} is tied by {source}, which is no tie cell of cluster {row['cluster']}")
    for name, row in record.items():
        if row["kind"] == "tie" and name in spares:
            output = spares[name].findITerm("L")
            loads = loads_of(output) if output else []
            if len(loads) > TIE_LOADS:
                fail(f"{name} ties {len(loads)} inputs, more than {TIE_LOADS}")
            if any(not hasattr(load, "getInst") or not SPARE.match(load.getInst().getName()) for load in loads):
                fail(f"{name} ties an input that is no spare cell's")

    # CLOCK DOMAINS
    for cluster, (_, _, cluster_kind) in enumerate(centres):
        have = flops.get(cluster, []).count("cfg_clk")
        if cluster in kinds and have != CFG_FLOPS[cluster_kind]:
            fail(f"cluster {cluster} ({cluster_kind}) has {have} flops on cfg_clk, the plan gives {CFG_FLOPS[cluster_kind]}")

    # SUPPLIES
    for name in sorted(set(record) & set(spares)):
        check_supplies(spares[name])

    # DISTANCE RULE
    worst = (0, None)
    standard_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        standard_area += master.getWidth() * master.getHeight() / um / um
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy, _ in centres), default=math.inf)
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
    if worst[0] > REACH * um:
        fail(f"{worst[1]} lies {worst[0] / um:.2f} um from the nearest cluster centre, more than {REACH:.0f} um")

    check_revision(block)
    if change:
        check_changed(block, change)

    # FIGURES
    counts = {}
    for row in record.values():
        counts[row["kind"]] = counts.get(row["kind"], 0) + 1
    print(f"clusters {len(centres)} by the rule ({', '.join(f'{sum(c[2] == k for c in centres)} {k}' for k in CLUSTER_KINDS)}), "
          f"{len(kinds)} recorded, spare cells {len(record)}")
    print(f"spare flops on cfg_clk {sum(f.count('cfg_clk') for f in flops.values())}, "
          f"on clk {sum(f.count('clk') for f in flops.values())}, on {'leaf' if tree_built else 'root'} nets")
    print("cells by kind: " + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in list(KINDS) + ["tie"]))
    print(f"spare area {area:.1f} um2, {area / standard_area:.2%} of {standard_area:.1f} um2 of standard cells")
    print(f"worst distance to a cluster centre {worst[0] / um:.2f} um ({worst[1]})")

    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        print(f"check_spares: {len(failures)} failures")
        sys.exit(1)
    print("check_spares: pass")


if __name__ == "__main__":
    main()
