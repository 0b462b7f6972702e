import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

MACRO = "fakeram_256x64"
UTILIZATION_MAX = 0.75
ASPECT = 4.0
CHANNEL_MIN = 10.0
CHANNEL_MAX = 14.0
CHAINS = 16
CONFIG_CHAIN = 15
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}
TOP_LAYER = 7
M4_PITCH = 0.048
SYNCHRONIZER = re.compile(r"\.u_\w+_sync\.(first|second|third)_q")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_FLOP = re.compile(r"^spare_c\d+_sdfh_")

failures = []


def fail(text):
    failures.append(text)


def read_config(path, settings=None):
    # A derivative's configuration includes the shared one by its own folder's name.
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            include = re.match(r"^\s*include\s+(.+?)\s*$", line)
            if include:
                folder = os.path.dirname(os.path.abspath(path)) + os.sep
                read_config(include.group(1).replace("$(dir $(DESIGN_CONFIG))", folder), settings)
                continue
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_level(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def expand_bus(word):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def macro_index(inst):
    match = re.search(r"g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]", inst.getName())
    return (int(match.group(1)), int(match.group(2))) if match else None


# The outline is fixed at RTL freeze, so die and core must equal the flow configuration's.
def check_outline(block, um, settings):
    die, core = block.getDieArea(), block.getCoreArea()
    for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        have = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        try:
            want = [round(float(value) * um) for value in settings[key].split()]
        except (KeyError, ValueError):
            fail(f"{key} of the flow configuration cannot be read")
            continue
        text = " ".join(f"{value / um:.3f}" for value in have)
        print(f"{key.lower().replace('_', ' ')} {text} um")
        if len(want) != 4 or want != have:
            fail(f"{key.lower().replace('_', ' ')} is {text} um, the flow configuration gives {settings[key]}")
    width, height = die.dx() / um, die.dy() / um
    if abs(width / height - ASPECT) > 0.001:
        fail(f"die is {width:.3f} x {height:.3f} um, not a 4:1 rectangle with long edges north and south")
    return die


def report_netlist(block, um, netlist, lefs, root):
    sys.path.insert(0, os.path.join(root, "flow"))
    import outline
    count, cells, macros, _ = outline.areas(netlist, lefs)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    print(f"synthesized cells {count}, {cells:.1f} um2, with the macros {(cells + macros) / core_area:.4f} of the fixed core")


def check_utilization(block, um):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight() / um / um
    utilization = used / core_area
    print(f"utilization {utilization:.3f} of a core of {core_area:.1f} um2")
    if utilization > UTILIZATION_MAX:
        fail(f"utilization {utilization:.3f} is over {UTILIZATION_MAX}")


def check_macros(block, um, halo, pair_order):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            index = macro_index(inst)
            if index is None:
                fail(f"macro {inst.getName()} names no buffer and bank")
            else:
                macros[index] = inst
    if len(macros) != 16 or any((buffer, bank) not in macros for buffer in (0, 1) for bank in range(8)):
        fail(f"found {len(macros)} macros, expected two buffers of eight banks")
        return {}

    for (buffer, bank), inst in sorted(macros.items()):
        want = "MY" if buffer == 0 else "R0"
        if inst.getOrient() != want:
            fail(f"macro of buffer {buffer} bank {bank} is {inst.getOrient()}, expected {want}")
        if inst.getBBox().yMax() != core.yMax():
            fail(f"macro of buffer {buffer} bank {bank} is not flush with the north core edge")
        if inst.getBBox().yMin() % round(M4_PITCH * um):
            fail(f"macro of buffer {buffer} bank {bank} has its pins off the M4 tracks")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro of buffer {buffer} bank {bank} is not fixed ({inst.getPlacementStatus()})")

    for bank in range(8):
        west, east = macros[(0, bank)].getBBox(), macros[(1, bank)].getBBox()
        channel = (east.xMin() - west.xMax()) / um
        if not CHANNEL_MIN <= channel <= CHANNEL_MAX:
            fail(f"channel of bank {bank} is {channel:.3f} um wide, not 10 to 14 um")

    # Pairs from west to east in the given order, back to back
    placed = sorted(range(8), key=lambda bank: macros[(0, bank)].getBBox().xMin())
    print(f"macro pairs from west to east: {' '.join(map(str, placed))}")
    if placed != pair_order:
        fail(f"macro pairs run {' '.join(map(str, placed))} from west to east, "
             f"expected {' '.join(map(str, pair_order))}")
    for west_bank, east_bank in zip(pair_order, pair_order[1:]):
        if macros[(1, west_bank)].getBBox().xMax() != macros[(0, east_bank)].getBBox().xMin():
            fail(f"pairs of banks {west_bank} and {east_bank} do not abut")

    # Keep-outs: no cell within the row halo of a macro
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros.values():
            keep = macro.getBBox()
            if (box.xMax() > keep.xMin() - halo[0] and box.xMin() < keep.xMax() + halo[0]
                    and box.yMax() > keep.yMin() - halo[1] and box.yMin() < keep.yMax() + halo[1]):
                fail(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
                break
    return macros


def check_pins(block, um, die, macros, pin_order):
    row_bottom = min(inst.getBBox().yMin() for inst in macros.values()) if macros else die.yMax()
    spans = {}
    for bank in range(8):
        if macros:
            spans[f"channel{bank}"] = (macros[(0, bank)].getBBox().xMax(), macros[(1, bank)].getBBox().xMin())
            spans[f"pair{bank}"] = (macros[(0, bank)].getBBox().xMin(), macros[(1, bank)].getBBox().xMax())
    middle = (die.xMin() + die.xMax()) // 2
    spans["middle"] = (middle - 5 * um, middle + 5 * um)
    spans["logic"] = (die.yMin(), row_bottom)

    named = set()
    with open(pin_order) as order:
        for line in order:
            words = line.split("#")[0].split()
            if not words:
                continue
            edge, anchor = words[0], words[1]
            ports = [bit for word in words[2:] for bit in expand_bus(word)]
            previous = None
            for port in ports:
                named.add(port)
                bterm = block.findBTerm(port)
                if bterm is None or not bterm.getBPins():
                    fail(f"{port} has no pin")
                    continue
                box = bterm.getBPins()[0].getBoxes()[0]
                layer = box.getTechLayer().getName()
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                           "west": box.xMin() == die.xMin()}[edge]
                if not on_edge:
                    fail(f"{port} is not on the {edge} edge")
                if layer not in EDGE_LAYERS[edge]:
                    fail(f"{port} is on {layer}, not {' or '.join(sorted(EDGE_LAYERS[edge]))}")
                along = y if edge == "west" else x
                low, high = spans.get(anchor, (None, None))
                if low is None or not low <= along <= high:
                    fail(f"{port} lies outside {anchor} on the {edge} edge")
                if previous is not None and along <= previous:
                    fail(f"{port} is out of the order of the pin order file")
                previous = along
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in named:
            fail(f"{bterm.getName()} is not in the pin order file")


# Layers of a routed net's wires and of the top of its vias
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    names = set()
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return names
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            names.add(decoder.getLayer().getName())
        elif step == odb.dbWireDecoder.TECH_VIA:
            names.add(decoder.getTechVia().getTopLayer().getName())
        elif step == odb.dbWireDecoder.VIA:
            names.add(decoder.getVia().getTopLayer().getName())


def check_layers(block, settings):
    top = layer_level(settings.get("MAX_ROUTING_LAYER"))
    if top is None or top > TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, above M7")
    bottom = layer_level(settings.get("MIN_ROUTING_LAYER"))
    if bottom is None or bottom < 1:
        fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and (layer_level(layer.getName()) or 0) > TOP_LAYER:
                    fail(f"supply net {net.getName()} has wires on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            for name in wire_layers(wire):
                if (layer_level(name) or 0) > TOP_LAYER:
                    fail(f"net {net.getName()} is routed on {name}")
                    break


def clock_root(net, cache):
    seen = []
    root = None
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    for name in seen:
        cache[name] = root
    return root


def next_in_chain(net, scan_flops):
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in scan_flops and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append(output.getNet())
    return found


def check_chains(block, chain_file, used_spares=()):
    # Spare flops are scan flops that must stay out of the chains.
    scan_flops = {}
    spare_flops = set()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan_flops[inst.getName()] = inst
            if SPARE_FLOP.match(inst.getName()):
                spare_flops.add(inst.getName())
            if SYNCHRONIZER.search(inst.getName()):
                fail(f"synchronizer flop {inst.getName()} is a scan flop")
    cache = {}
    chained = set()
    orders = {}
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] drives nothing")
            continue
        order, domains = [], set()
        found = next_in_chain(port.getNet(), scan_flops)
        while True:
            if len(found) != 1:
                fail(f"chain {chain} forks or ends after {len(order)} flops ({len(found)} successors)")
                break
            step = found[0]
            if isinstance(step, str):
                if step != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {step}")
                break
            if step.getName() in chained:
                fail(f"chain {chain} loops back to {step.getName()}")
                break
            if step.getName() in spare_flops:
                fail(f"spare flop {step.getName()} is on chain {chain}")
                break
            chained.add(step.getName())
            order.append(step.getName())
            domains.add(clock_root(step.findITerm("CLK").getNet(), cache))
            found = next_in_chain(step.findITerm("QN").getNet(), scan_flops)
        orders[chain] = order
        want = "cfg_clk" if chain == CONFIG_CHAIN else "clk"
        if domains != {want}:
            fail(f"chain {chain} has flops clocked by {', '.join(sorted(map(str, domains)))}, expected {want} alone")
        print(f"chain {chain}: {len(order)} flops on {', '.join(sorted(map(str, domains)))}")
    missing = set(scan_flops) - chained - spare_flops
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    # A spare flop that a metal-only change made a register drives its logic, but stays
    # on no chain.
    for name in sorted(spare_flops - set(used_spares)):
        output = scan_flops[name].findITerm("QN")
        if output is not None and output.getNet() is not None:
            fail(f"spare flop {name} drives {output.getNet().getName()}")
    print(f"spare flops on no chain: {len(spare_flops - chained)} of {len(spare_flops)}")

    if chain_file:
        recorded = {}
        with open(chain_file) as record:
            next(record)
            for line in record:
                chain, position, name, _ = line.rstrip("\n").split("\t")
                recorded.setdefault(int(chain), []).append(name)
        for chain, order in orders.items():
            if recorded.get(chain) != order:
                fail(f"chain {chain} differs from the order in {chain_file}")


def check_taps(block):
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append(box.xMin())
    rows = block.getRows()
    bare = 0
    for row in rows:
        box = row.getBBox()
        if not any(box.xMin() <= x < box.xMax() for x in taps.get(box.yMin(), [])):
            bare += 1
    print(f"{sum(map(len, taps.values()))} taps in {len(rows)} row pieces")
    if bare:
        fail(f"{bare} of {len(rows)} row pieces have no tap")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Run under openroad -python.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(root, "flow", "pin_order.cfg"))
    parser.add_argument("--chains", help="scan chain order written by the stitching")
    parser.add_argument("--netlist", help="synthesized netlist, whose utilization at the fixed outline is printed")
    parser.add_argument("--pair-order", default="0,1,2,3,4,5,6,7",
                        help="banks of the macro pairs from west to east")
    parser.add_argument("--change", help="record of a metal-only change, whose spare cells may drive logic")
    args = parser.parse_args()
    used_spares = set()
    if args.change:
        with open(args.change) as record:
            used_spares = {line.split("\t")[0] for line in record.readlines()[1:] if line.startswith("spare_c")}
        if not used_spares:
            sys.exit(f"check_floorplan: {args.change} names no spare cell")

    settings = read_config(args.config)
    pair_order = [int(bank) for bank in args.pair_order.split(",")]
    if sorted(pair_order) != list(range(8)):
        sys.exit(f"check_floorplan: --pair-order {args.pair_order} does not name each bank 0 to 7 once")
    configured = [int(bank) for bank in settings.get("MACRO_PAIR_ORDER", "0 1 2 3 4 5 6 7").split()]
    if configured != pair_order:
        fail(f"MACRO_PAIR_ORDER is {' '.join(map(str, configured))}, expected {' '.join(map(str, pair_order))}")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    vts = [vt[:-2] for vt in settings.get("ASAP7_USE_VT", "LVT").split()]
    lefs = [os.path.join(platform, "lef", name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts] + [f"{MACRO}.lef"]]
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        sys.exit(f"check_floorplan: {args.def_file} could not be read")
    um = block.getDbUnitsPerMicron()
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)) * um, float(settings.get("MACRO_ROWS_HALO_Y", 0)) * um)

    die = check_outline(block, um, settings)
    if args.netlist:
        report_netlist(block, um, args.netlist, lefs[1:], root)
    check_utilization(block, um)
    macros = check_macros(block, um, halo, pair_order)
    check_pins(block, um, die, macros, args.pin_order)
    check_layers(block, settings)
    check_chains(block, args.chains, used_spares)
    check_taps(block)

    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
