#!/usr/bin/env python3
# Run as: scripts/check_views.py --design cfu --def 6_final.def --source 6_final.odb --tech-lef TECH.lef --views build/views
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

TOP_LAYER = "M7"                 # M8 and M9 belong to the grid of the chip
CLOCKS = ("clk", "cfg_clk")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SCAN_INPUT = re.compile(r"scan_in\[\d+\]$")
SDC_HELPERS = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "/opt/signoff")
TIME_TOLERANCE = 0.002           # ps, the rounding of the resolved delays and the tables
SUMMARY_LOAD = 5.0               # fF, the load that the ports see at the top
FAST_SHARE = 0.95                # FF arcs come out 55 to 70% of SS ones on ASAP7

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"views check: FAIL: {message}")
    sys.exit(1)


# LAYOUT

def transform(x, y, orient):
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FE": (-y, -x), "FS": (x, -y), "FW": (y, x)}
    if orient not in turns:
        stop(f"pin orientation {orient} is not known")
    return turns[orient]


def read_def(path):
    units = die = None
    pins = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS "):
                break
        else:
            stop(f"{path} has no PINS section")
        text = []
        for line in def_file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or len(die) != 4:
        stop(f"{path} lacks UNITS or a rectangular DIEAREA")

    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1]:
                    ports.append([])
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 14]
                           if re.fullmatch(r"-?\d+", value)][:4]
                ports[-1].append([words[index + 1], numbers])
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in ports[-1]:
                    corners = [transform(x1, y1, orient), transform(x2, y2, orient)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
            index += 1
        pins[name] = pin
    if not pins:
        stop(f"{path} lists no pins")
    return units, die, pins


def read_layers(path):
    layers = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            layers.append((name, words[1].rstrip(";")))
            name = None
    if not any(layer == TOP_LAYER for layer, kind in layers):
        stop(f"{path} has no layer {TOP_LAYER}")
    return layers


def read_lef(path, units, top):
    lines = Path(path).read_text().splitlines()
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [round(float(value) * units) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)][-4:]
            if in_obstruction:
                obstructions.setdefault(layer, []).append(tuple(numbers))
            elif pin is not None:
                pin["shapes"].append((layer, *numbers))
    if size is None:
        stop(f"{path} has no MACRO {top} with a SIZE")
    return size, pins, obstructions


def side_of(shape, die):
    layer, x1, y1, x2, y2 = shape
    if y2 == die[3]:
        return "north"
    if y1 == die[1]:
        return "south"
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    return "area"


def read_netlist_ports(path, top):
    ports = {}
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule|\w+_ASAP7|fakeram)", line):
                break
            elif inside:
                declared = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
                if not declared:
                    continue
                kind, high, low, name = declared.groups()
                if high is None:
                    ports[name] = kind.upper()
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind.upper()
    if not ports:
        stop(f"{path} declares no port of module {top}")
    return ports


# LIBERTY

def read_liberty(path, top):
    text = Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if not cell or cell.group(1) != top:
        stop(f"{path} has no cell {top}")
    library = re.search(r'\blibrary\s*\(\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = dict(zip(variables, indices))

    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            table = re.search(r'(cell_rise|rise_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);', group, re.S)
            if not (related and kind and table):
                continue
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', table.group(3))]
            arcs.append({"related": related.group(1), "type": kind.group(1),
                         "early": "sdf_cond" in group, "template": table.group(2), "rows": rows})
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "clock": re.search(r"\bclock\s*:\s*true", body) is not None, "arcs": arcs}
    return {"library": library.group(1) if library else None, "voltage": voltage.group(1) if voltage else None,
            "templates": templates, "pins": pins}


def at_load(arc, templates, load):
    """Clock-to-output at the smallest clock slew and the given load, linear between points."""
    template = templates.get(arc["template"], {})
    loads = template.get("total_output_net_capacitance")
    row = arc["rows"][0]
    if not loads or len(loads) != len(row):
        return row[0]
    for low, high, low_value, high_value in zip(loads, loads[1:], row, row[1:]):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return row[-1]


# CONSTRAINTS

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_sdc(path, source, source_hash):
    lines = Path(path).read_text().splitlines()
    stamp = re.fullmatch(r"# Written by make views from (\S+), sha256 ([0-9a-f]{64})", lines[0]) if lines else None
    if not stamp:
        fault(f"{path} does not begin with the layout that it was made from")
    elif stamp.group(1) != source or stamp.group(2) != source_hash:
        fault(f"{path} was made from {stamp.group(1)} ({stamp.group(2)[:12]}), the views from {source} ({source_hash[:12]})")
    commands = [line for line in lines if not line.lstrip().startswith("#")]
    for line in commands:
        if line.lstrip().startswith("source ") or any(word in line for word in SDC_HELPERS):
            fault(f"{path} still depends on the sign-off procedures: {line.strip()[:80]}")
            break
    for corner in CORNERS:
        block = f'if {{$cfu_corner eq "{corner}"}} {{'
        if block not in commands:
            fault(f"{path} has no port delays for {corner}")
            continue
        start = commands.index(block)
        end = commands.index("}", start)
        delays = [line for line in commands[start + 1:end] if re.match(r"\s*set_(input|output)_delay -clock \w+ -(max|min) -?[\d.]+ ", line)]
        if len(delays) != end - start - 1 or not delays:
            fault(f"{path}: the {corner} delays are not all plain numbers")


def read_times(path):
    """{(port, kind, edge): [values]} from a port session's table."""
    times = {}
    for line in Path(path).read_text().splitlines():
        port, kind, text = line.split("\t")
        edge = re.match(r"\((\S+ [\^v])\)", text)
        values = re.findall(r"[-\d.]+:[-\d.]+|---:[-\d.]+|[-\d.]+:---|---:---", text)
        if text != "none" and not values:
            stop(f"{path}: cannot read '{line}'")
        times[(port, kind, edge.group(1) if edge else "")] = values
    if not times:
        stop(f"{path} is empty")
    return times


def compare_times(project_path, handoff_path):
    for path in (project_path, handoff_path):
        if not path.is_file():
            fault(f"{path} is missing")
            return 0, 0.0
    project, handoff = read_times(project_path), read_times(handoff_path)
    for key in sorted(set(project) ^ set(handoff)):
        fault(f"{key[0]} ({key[2] or 'no clock'}) is timed by {'the project' if key in project else 'the hand-off'} constraints alone")
    compared = 0
    worst = 0.0
    differ = 0
    shown = 0
    for key in sorted(set(project) & set(handoff)):
        wanted = [time for pair in project[key] for time in pair.split(":")]
        found = [time for pair in handoff[key] for time in pair.split(":")]
        if len(wanted) != len(found):
            fault(f"{key[0]} {key[1]} ({key[2]}): {' '.join(project[key])} from the project, "
                  f"{' '.join(handoff[key])} from the hand-off constraints")
            continue
        gaps = []
        for one, other in zip(wanted, found):
            if one == other == "---":
                continue
            compared += 1
            gaps.append(abs(float(one) - float(other)) if "---" not in (one, other) else float("inf"))
        worst = max([worst, *gaps])
        wrong = sum(gap > TIME_TOLERANCE for gap in gaps)
        differ += wrong
        if wrong and shown < 5:
            shown += 1
            fault(f"{key[0]} {key[1]} ({key[2]}): {' '.join(project[key])} from the project, "
                  f"{' '.join(handoff[key])} from the hand-off constraints")
    if compared == 0:
        fault(f"{project_path} and {handoff_path} have no port time in common")
    elif differ:
        fault(f"{differ} of {compared} port times differ between {project_path} and {handoff_path}")
    return compared, worst


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the block's name, which every hand-off file carries")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", required=True, help="routed database that the views were written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--sessions", help="port tables of the view sessions; default VIEWS/model")
    parser.add_argument("--use", action="append", default=[], metavar="NAME=PATH",
                        help="file to check in place of the hand-off file NAME")
    args = parser.parse_args()
    top = args.design
    handoff = (f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef", f"{top}_pins.csv",
               *(f"{top}_{mode}.sdc" for mode in MODES),
               *(f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS))
    views = Path(args.views)
    sessions = Path(args.sessions) if args.sessions else views / "model"
    replaced = dict(item.split("=", 1) for item in args.use)
    for name in sorted(set(replaced) - set(handoff)):
        stop(f"--use names {name}, which is no hand-off file")

    def view(name):
        return Path(replaced.get(name, views / name))

    for name in handoff:
        path = view(name)
        if not path.is_file() or path.stat().st_size == 0:
            fault(f"{path} is missing or empty")
    if faults:
        stop("hand-off files missing")

    units, die, def_pins = read_def(args.def_path)
    layers = read_layers(args.tech_lef)
    order = [name for name, kind in layers]
    above = {name for name, kind in layers[order.index(TOP_LAYER) + 1:] if kind in ("ROUTING", "CUT")}
    routing = [name for name, kind in layers[:order.index(TOP_LAYER) + 1] if kind == "ROUTING"]
    size, lef_pins, obstructions = read_lef(view(f"{top}.lef"), units, top)

    # Outline
    if (die[0], die[1]) != (0, 0) or size != (die[2] - die[0], die[3] - die[1]):
        fault(f"abstract size {size} differs from the die {die}")

    # Pins against the layout
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"port {name} is not a pin of the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"abstract pin {name} is no port of the layout")
    moved = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        if layout["direction"] != abstract["direction"] or layout["use"] != abstract["use"]:
            fault(f"{name}: {layout['direction']} {layout['use']} in the layout, "
                  f"{abstract['direction']} {abstract['use']} in the abstract")
        if sorted(layout["shapes"]) != sorted(abstract["shapes"]):
            moved += 1
            wanted = ", ".join(f"{shape[0]} {side_of(shape, die)} {shape[1:]}" for shape in sorted(layout["shapes"])[:2])
            found = ", ".join(f"{shape[0]} {side_of(shape, die)} {shape[1:]}" for shape in sorted(abstract["shapes"])[:2])
            fault(f"{name}: layout has {wanted}, abstract has {found}")
    for name, pin in lef_pins.items():
        for shape in pin["shapes"]:
            if shape[0] in above:
                fault(f"abstract pin {name} has a shape on {shape[0]}, above {TOP_LAYER}")

    # Obstructions
    for layer in sorted(set(obstructions) & above):
        fault(f"abstract blocks {layer}, above {TOP_LAYER}")
    for layer in routing:
        if layer not in obstructions:
            fault(f"abstract has no obstruction on {layer}")
    for layer in sorted(set(obstructions) - set(order)):
        fault(f"abstract blocks {layer}, which the technology does not define")
    kinds = dict(layers)
    for layer in sorted(layer for layer in obstructions if kinds.get(layer, "ROUTING") not in ("ROUTING", "CUT")):
        fault(f"abstract blocks {layer}, a layer of type {kinds[layer]}")

    # Pin table against the layout
    with open(view(f"{top}_pins.csv")) as table_file:
        table = list(csv.DictReader(table_file))
    listed = {}
    for row in table:
        listed.setdefault(row["pin"], []).append(row)
    for name, pin in def_pins.items():
        expected = sorted((pin["direction"].lower(), side_of(shape, die), shape[0],
                           round((shape[1] + shape[3]) / 2 / units, 3), round((shape[2] + shape[4]) / 2 / units, 3))
                          for shape in pin["shapes"])
        found = sorted((row["direction"], row["side"], row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))
                       for row in listed.get(name, []))
        if expected != found:
            fault(f"pin table row of {name} is {found[:1]}, layout gives {expected[:1]}")
    for name in sorted(set(listed) - set(def_pins)):
        fault(f"pin table lists {name}, which is no port")

    # Layout file
    try:
        import klayout.db
    except ImportError:
        stop("the klayout module is needed to read the GDS")
    layout = klayout.db.Layout()
    layout.read(str(view(f"{top}.gds")))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fault(f"GDS top cells are {tops}, not {top}")
    else:
        box = layout.top_cell().dbbox()
        outline = tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
        if outline != die:
            fault(f"GDS extent {outline} differs from the die {die}")

    # Netlist
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    netlist = read_netlist_ports(view(f"{top}.v"), top)
    for name in sorted(set(signals) ^ set(netlist)):
        fault(f"{name} is a port of {'the layout' if name in signals else 'the netlist'} alone")
    for name in sorted(set(signals) & set(netlist)):
        if netlist[name] != signals[name]["direction"]:
            fault(f"netlist: {name} is {netlist[name]}")

    # Parasitics
    with open(view(f"{top}.spef")) as spef:
        head = [next(spef, "") for _ in range(20)]
    named = [line.split('"')[1] for line in head if line.startswith("*DESIGN ") and line.count('"') == 2]
    if named != [top]:
        fault(f"parasitics name the design {named or 'nowhere'}, not {top}")

    # Timing models
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{top}_{mode}_{corner}"
            model = models[(mode, corner)] = read_liberty(view(f"{name}.lib"), top)
            label = f"{mode} {corner.upper()} model"
            if model["library"] != name:
                fault(f"{label} is the library {model['library']}, not {name}")
            for port in sorted(set(signals) - set(model["pins"])):
                fault(f"{label} lacks port {port}")
            for port in sorted(set(model["pins"]) - set(signals)):
                fault(f"{label} has pin {port}, which is no signal port")
            for port in sorted(set(signals) & set(model["pins"])):
                if model["pins"][port]["direction"] != signals[port]["direction"].lower():
                    fault(f"{label}: {port} is {model['pins'][port]['direction']}")
            for clock in CLOCKS:
                if clock not in model["pins"] or not model["pins"][clock]["clock"]:
                    fault(f"{label} has no clock pin {clock}")
            for port in sorted(port for port in signals if SCAN_INPUT.match(port)):
                if not any(arc["type"].startswith("setup") for arc in model["pins"].get(port, {}).get("arcs", [])):
                    fault(f"{label} has no setup arc on {port}")

    # A fast model that carries a slow clock-to-output or minimum period shows that the
    # corners were mixed. A mixed model can also land a hair under the slow figure, so each
    # fast arc must be clearly faster.
    def corner_arcs(pin):
        return {(arc["related"], arc["type"], arc["early"]): arc for arc in pin["arcs"]
                if arc["type"].endswith("_edge") or arc["type"] == "minimum_period"}

    arcs_compared = 0
    for mode in MODES:
        slow, fast = models[(mode, "ss")], models[(mode, "ff")]
        compared = slower = 0
        for name in sorted(set(slow["pins"]) & set(fast["pins"])):
            fast_arcs = corner_arcs(fast["pins"][name])
            for key, arc in corner_arcs(slow["pins"][name]).items():
                if key not in fast_arcs:
                    continue
                compared += 1
                if fast_arcs[key]["rows"][0][0] >= FAST_SHARE * arc["rows"][0][0]:
                    slower += 1
                    if slower <= 5:
                        fault(f"{mode} {name} {key[1]} from {key[0]}: {fast_arcs[key]['rows'][0][0]} ps in the FF model, "
                              f"{arc['rows'][0][0]} ps in the SS model")
        if compared == 0:
            fault(f"no clock-to-output or minimum-period arc is in both {mode} models")
        elif slower:
            fault(f"{slower} of {compared} clock-to-output and minimum-period arcs are not "
                  f"{1 - FAST_SHARE:.0%} faster in the {mode} FF model")
        if slow["voltage"] == fast["voltage"]:
            fault(f"both {mode} models have the nominal voltage {slow['voltage']}")
        arcs_compared += compared

    # Constraints
    # Each mode's file must stand alone, name this layout, and give the port times of the
    # project's constraints at each corner.
    source_hash = file_hash(args.source)
    times_compared = 0
    worst_gap = 0.0
    for mode in MODES:
        check_sdc(view(f"{top}_{mode}.sdc"), args.source, source_hash)
        for corner in CORNERS:
            compared, worst = compare_times(sessions / f"{mode}_{corner}.project.times",
                                            sessions / f"{mode}_{corner}.handoff.times")
            times_compared += compared
            worst_gap = max(worst_gap, worst)

    # SUMMARY
    # Worst figure of each port group, at the smallest slew and, for outputs, at the load of the top.
    print(f"{'ports':<12} {'model':<9} {'setup ps':>9} {'hold ps':>9} {'out late ps':>12} {'out early ps':>13}")
    groups = sorted({re.sub(r"\[\d+\]$", "", name) for name in signals})
    for group in groups:
        for (mode, corner), model in models.items():
            arcs = [arc for name, pin in model["pins"].items() if re.sub(r"\[\d+\]$", "", name) == group for arc in pin["arcs"]]
            figures = []
            for kind in ("setup", "hold"):
                values = [arc["rows"][0][0] for arc in arcs if arc["type"].startswith(kind)]
                figures.append(f"{max(values):9.1f}" if values else f"{'':9}")
            late = [at_load(arc, model["templates"], SUMMARY_LOAD) for arc in arcs if arc["type"].endswith("_edge") and not arc["early"]]
            early = [at_load(arc, model["templates"], SUMMARY_LOAD) for arc in arcs if arc["type"].endswith("_edge") and arc["early"]]
            figures.append(f"{max(late):12.1f}" if late else f"{'':12}")
            figures.append(f"{min(early):13.1f}" if early else f"{'':13}")
            if any(figure.strip() for figure in figures):
                print(f"{group:<12} {mode + ' ' + corner.upper():<9} {' '.join(figures)}")

    print(f"{len(def_pins)} ports, {sum(len(pin['shapes']) for pin in def_pins.values())} pin shapes, "
          f"{len(table)} table rows, obstructions on {', '.join(layer for layer in order if layer in obstructions)}, "
          f"{arcs_compared} corner arcs compared, nominal {models[('func', 'ss')]['voltage']} V and "
          f"{models[('func', 'ff')]['voltage']} V, {times_compared} port times compared (largest gap {worst_gap:.4f} ps)")
    if faults:
        print(f"views check: FAIL: {len(faults)} faults, {moved} pins moved")
        sys.exit(1)
    print("views check: PASS")


if __name__ == "__main__":
    main()
