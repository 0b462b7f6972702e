"""Merge the flow's flop copies back into their originals in a flat netlist.

Each instance NAME_copyN whose original NAME exists is removed, and the nets that its
outputs drove move to the original's outputs. With --cut, every instance of the named
cells is also taken out and its pins become ports of the module (outputs of the cell as
inputs, inputs as outputs), so that two netlists cut alike can be compared without
models of those cells.
"""
import argparse
import gzip
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)\s*(,|$)")
ELEMENT = re.compile(r"\s*(\\\S+\s|[^,\s]+)\s*(,|$)")
COPY = re.compile(r"^(.*)_copy\d+$")


def fail(text):
    print(f"merge_copies: FAIL: {text}")
    sys.exit(1)


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Nets keep their written form, so that bus bits stay bit selects.
def net_text(net):
    net = net.strip()
    return f"{net} " if net.startswith("\\") else net


# A concatenation is kept as a tuple of its nets.
def read_net(text):
    text = text.strip()
    if not text.startswith("{"):
        return net_text(text)
    inner = text[1:-1]
    nets = []
    position = 0
    while position < len(inner.rstrip()):
        element = ELEMENT.match(inner, position)
        if not element:
            fail(f"unparsed concatenation {text[:80]}")
        nets.append(net_text(element.group(1)))
        position = element.end()
    return tuple(nets)


def rename(net, renamed):
    if isinstance(net, tuple):
        return tuple(renamed.get(part, part) for part in net)
    return renamed.get(net, net)


def write_net(net):
    return "{" + ", ".join(net) + "}" if isinstance(net, tuple) else net


def read_netlist(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} holds no module")
    top, header, body = match.groups()
    declarations = []
    instances = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire", "assign"):
            declarations.append(statement.strip() + " ;")
            continue
        parsed = STATEMENT.match(statement + ";")
        if not parsed:
            fail(f"unparsed statement in {path}: {statement.strip()[:120]}")
        cell, name, pins = parsed.groups()
        connections = []
        position = 0
        while position < len(pins.rstrip()):
            pin = PIN.match(pins, position)
            if not pin:
                fail(f"unparsed pins of {name.strip()} in {path}: {pins[position:position + 80]}")
            connections.append((pin.group(1), read_net(pin.group(2))))
            position = pin.end()
        instances.append([cell, bare(name), connections])
    return top, header, declarations, instances


# Pin directions of every cell in a Liberty file, buses by bit
def pin_directions(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    directions = {}
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
        cell = cell_match.group(1)
        end = text.find("\n  cell", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
            directions[(cell, pin.group(2))] = pin.group(4)
    if not directions:
        fail(f"no pin found in {path}")
    return directions


# Source of a net back through buffers and inverters, with the count of inversions
def root(net, drivers):
    inversions = 0
    while net in drivers:
        cell, pins = drivers[net]
        if not re.match(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_", cell):
            break
        inversions += cell.startswith(("INV", "CKINV"))
        net = pins.get("A", "")
    return (net, inversions % 2)


def output_pins(cell):
    # Flop outputs of the kit's cells
    return {"Q", "QN"} if re.match(r"^S?DFF?\w*_ASAP7_75t_", cell) else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--keep-copies", action="store_true", help="cut cells only")
    parser.add_argument("--cut", action="append", default=[], help="cell name pattern, as a regular expression")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file with the cut cells' pins")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0 or PORT=1: the input becomes a constant")
    args = parser.parse_args()

    top, header, declarations, instances = read_netlist(args.netlist)
    by_name = {instance[1]: instance for instance in instances}
    drivers = {}
    for cell, name, connections in instances:
        for pin, net in connections:
            if pin in ("Y", "GCLK", "Q", "QN") and isinstance(net, str) and net:
                drivers[net] = (cell, dict(connections))

    # COPIES
    renamed = {}
    removed = set()
    if not args.keep_copies:
        for cell, name, connections in instances:
            match = COPY.match(name)
            if not match or match.group(1) not in by_name:
                continue
            original = by_name[match.group(1)]
            if original[0] != cell:
                fail(f"{name} is a {cell} and its original a {original[0]}")
            original_pins = dict(original[2])
            copy_pins = dict(connections)
            for pin in ("CLK", "SE"):
                if pin in original_pins and root(copy_pins.get(pin, ""), drivers) != root(original_pins[pin], drivers):
                    fail(f"{name} and {match.group(1)} differ in the source of {pin}: "
                         f"{root(copy_pins.get(pin, ''), drivers)} and {root(original_pins[pin], drivers)}")
            for pin, net in connections:
                if pin in output_pins(cell) and net:
                    if pin not in original_pins or not original_pins[pin]:
                        fail(f"{match.group(1)} has no net on {pin}")
                    renamed[net] = original_pins[pin]
            removed.add(name)

        # A copy of a copy goes back to the first original.
        for net in renamed:
            target = renamed[net]
            while target in renamed:
                target = renamed[target]
            renamed[net] = target

    # CUT CELLS
    directions = {}
    if args.cut and not args.liberty:
        fail("--cut needs --liberty")
    for path in args.liberty:
        directions.update(pin_directions(path))
    new_ports = []
    kept = []
    for instance in instances:
        cell, name, connections = instance
        if name in removed:
            continue
        if any(re.fullmatch(pattern, cell) for pattern in args.cut):
            for pin, net in connections:
                if not net:
                    continue
                if (cell, pin) not in directions:
                    fail(f"no direction for {cell}/{pin}")
                port = f"cut.{name}.{pin}"
                if directions[(cell, pin)] == "output":
                    new_ports.append(("input", port, net))
                else:
                    new_ports.append(("output", port, rename(net, renamed)))
            continue
        kept.append([cell, name, [(pin, rename(net, renamed)) for pin, net in connections]])

    # TIED INPUTS
    tied = {}
    for item in args.tie:
        port, value = item.split("=")
        tied[port] = value
    ports = [port.strip() for port in header.split(",")]
    for port in tied:
        if port not in ports:
            fail(f"{port} is not a port of {top}")
    ports = [port for port in ports if port not in tied]
    for index, declaration in enumerate(declarations):
        words = declaration.rstrip(" ;").split()
        if words[0] == "input" and words[-1] in tied:
            declarations[index] = f"wire {words[-1]} ;\n  assign {words[-1]} = 1'b{tied[words[-1]]};"

    # OUTPUT
    with open(args.output, "w") as out:
        out.write(f"// Written by scripts/merge_copies.py from {args.netlist}\n")
        names = ", ".join(ports)
        extra = "".join(f", {escaped(port)}" for _, port, _ in new_ports)
        out.write(f"module {top}({names}{extra});\n")
        dropped = set(renamed)
        for declaration in declarations:
            words = declaration.rstrip(";").split()
            if words[0] == "wire" and net_text(words[-1]) in dropped:
                continue
            out.write(f"  {declaration}\n")
        for direction, port, net in new_ports:
            width = f"[{len(net) - 1}:0] " if isinstance(net, tuple) else ""
            out.write(f"  {direction} {width}{escaped(port)};\n")
            if direction == "input":
                out.write(f"  assign {write_net(net)} = {escaped(port)};\n")
            else:
                out.write(f"  assign {escaped(port)} = {write_net(net)};\n")
        for cell, name, connections in kept:
            pins = ", ".join(f".{pin}({write_net(net)})" for pin, net in connections)
            out.write(f"  {cell} {escaped(name)} ({pins});\n")
        out.write("endmodule\n")
    print(f"merge_copies: {len(removed)} copies merged, {len(renamed)} nets moved, "
          f"{len(new_ports)} cut pins, {len(kept)} instances written to {args.output}")


if __name__ == "__main__":
    main()
