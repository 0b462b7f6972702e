#!/usr/bin/env python3
# Run as: scripts/handoff_sdc.py --design cfu --mode func --constraints constraints/cfu_func.sdc
#   --source 6_final.odb --sessions build/views/model -o build/views/cfu_func.sdc
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
SECTION = "# PORT BUDGETS"
NEXT_SECTION = re.compile(r"^# [A-Z][A-Z ]+$", re.M)
HELPER_WORDS = ("source ", "at_mean_arrival", "mean_clock_arrival", "reference_pin", "_budget",
                "set_input_delay", "set_output_delay")


def stop(message):
    print(f"hand-off SDC: FAIL: {message}")
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CONSTRAINTS AS READ

def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        pin, clock, early, late = line.split("\t")
        arrivals[(pin, clock)] = (float(early), float(late))
    return arrivals


def read_delays(path, arrivals):
    """{(command, clock, port): {side: plain delay}} from write_sdc's output."""
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay ", "set_output_delay ")):
            continue
        objects = re.findall(r"\[get_(\w+) \{([^}]*)\}\]", line)
        words = re.sub(r"\[get_\w+ \{[^}]*\}\]", " ", line).split()
        command, value, flags = words[0], float(words[1]), words[2:]
        unknown = set(flags) - {"-clock", "-reference_pin", "-min", "-max", "-add_delay"}
        if unknown or [kind for kind, name in objects][-1] != "ports":
            stop(f"{path}:{number}: cannot resolve {' '.join(sorted(unknown)) or line}")
        found = dict((kind, name) for kind, name in objects[:-1])
        clock = found.get("clocks")
        if clock is None:
            stop(f"{path}:{number}: delay without a clock")
        sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        early = late = 0.0
        if "pins" in found:
            if (found["pins"], clock) not in arrivals:
                stop(f"{path}:{number}: no arrival of {clock} at {found['pins']}")
            early, late = arrivals[(found["pins"], clock)]
        for side in sides:
            # Inputs launch at the reference register, outputs are captured there.
            if command == "set_input_delay":
                plain = value + (late if side == "max" else early)
            else:
                plain = value - (early if side == "max" else late)
            for port in objects[-1][1].split():
                key = (command, clock, port)
                if side in delays.setdefault(key, {}):
                    stop(f"{path}:{number}: second {side} delay of {port} on {clock}")
                delays[key][side] = plain
    if not delays:
        stop(f"{path} sets no port delay")
    return delays


# WRITING

def port_order(name):
    base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
    return base, int(bit) if bit else -1


def compress(ports, buses):
    """Port names, with a whole bus as name[*]."""
    names = []
    by_base = {}
    for port in sorted(ports, key=port_order):
        base, bit = port_order(port)
        by_base.setdefault(base, []).append(port)
    for base, members in by_base.items():
        if base in buses and len(members) == buses[base]:
            names.append(f"{base}[*]")
        else:
            names.extend(members)
    return " ".join(names)


def corner_lines(delays, clocks, buses):
    clocks_of = {}
    for command, clock, port in delays:
        clocks_of.setdefault(port, set()).add(clock)
    groups = {}
    for (command, clock, port), sides in delays.items():
        add = len(clocks_of[port]) > 1
        values = tuple((side, round(sides[side], 4)) for side in ("max", "min") if side in sides)
        groups.setdefault((command, clock, add, values), []).append(port)
    order = sorted(groups, key=lambda key: (clocks.index(key[1]) if key[1] in clocks else len(clocks),
                                            key[0], min(map(port_order, groups[key]))))
    lines = []
    for command, clock, add, values in order:
        ports = compress(groups[(command, clock, add, values)], buses)
        for side, value in values:
            extra = " -add_delay" if add else ""
            lines.append(f"  {command} -clock {clock} -{side} {value:.4f}{extra} [get_ports {{{ports}}}]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the block's name, which the error message gives")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--source", required=True, help="layout that the sessions read")
    parser.add_argument("--sessions", required=True, help="folder of the port sessions' files")
    parser.add_argument("-o", dest="out", required=True)
    args = parser.parse_args()
    sessions = Path(args.sessions)

    text = Path(args.constraints).read_text()
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        stop(f"{args.constraints} has no section {SECTION}")
    following = NEXT_SECTION.search(text, start + len(SECTION) + 2)
    if not following:
        stop(f"{args.constraints} has no section after {SECTION}")
    head, tail = text[:start + 1], text[following.start():]
    commands = "\n".join(line for line in (head + tail).splitlines() if not line.lstrip().startswith("#"))
    for word in HELPER_WORDS:
        if word in commands:
            stop(f"{args.constraints} uses '{word.strip()}' outside {SECTION}")
    clocks = re.findall(r"create_clock -name (\w+)", text)

    # Every bus width comes from the port table, which lists every port.
    ports = {line.split("\t")[0] for line in
             (sessions / f"{args.mode}_{CORNERS[0]}.project.times").read_text().splitlines()}
    buses = {}
    for port in ports:
        base, bit = port_order(port)
        if bit >= 0:
            buses[base] = buses.get(base, 0) + 1

    blocks = []
    notes = []
    covered = None
    for corner in CORNERS:
        stem = sessions / f"{args.mode}_{corner}.project"
        arrivals = read_arrivals(f"{stem}.arrivals")
        delays = read_delays(f"{stem}.sdc", arrivals)
        if covered is not None and set(delays) != covered:
            stop(f"the {corner} session sets delays on other ports or clocks than the {CORNERS[0]} session")
        covered = set(delays)
        for (pin, clock), (early, late) in sorted(arrivals.items(), key=lambda item: item[0][1]):
            notes.append(f"#   {corner}  {clock:<8} {early:8.3f} {late:8.3f}  {pin}")
        blocks.append(f'if {{$cfu_corner eq "{corner}"}} {{')
        blocks.extend(corner_lines(delays, clocks, buses))
        blocks.append("}\n")

    source = Path(args.source)
    out = [f"# Written by make views from {args.source}, sha256 {file_hash(source)}", head.rstrip("\n"), "",
           SECTION,
           "# Each budget counts from the clock arrival at the register of its domain that lies",
           "# nearest the mean. The delays below are the budgets with that arrival of this layout",
           "# added (inputs) or taken off (outputs). The arrival differs by corner, so cfu_corner",
           "# must be set to ss or ff before the file is read.",
           "#",
           "#   corner clock       early     late  register (rising arrival, ps)",
           *notes,
           'if {![info exists cfu_corner] || $cfu_corner ni {ss ff}} {',
           f'  error "set cfu_corner to ss or ff before reading the constraints of {args.design}"',
           "}",
           "",
           *blocks,
           tail.rstrip("\n"), ""]
    Path(args.out).write_text("\n".join(out))
    print(f"hand-off SDC: {args.out}: {len(covered)} port delays by clock at {', '.join(CORNERS)}")


if __name__ == "__main__":
    main()
