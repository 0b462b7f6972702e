import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

STATE = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+x|^MAJ")
DRIVE = re.compile(r"x\d+(p\d+)?(DC)?_ASAP7_75t_\w+$")
SUM_INPUTS = {"FA": ("A", "B", "CI"), "HA": ("A", "B")}

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", re.DOTALL)
CONSTANT = re.compile(r"^(\d+)'[bB]([01xzXZ]+)$")


def fail(text):
    print(f"changed_registers: FAIL: {text}")
    sys.exit(1)


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


# Output functions of the combinational cells, compiled for bitwise evaluation
def cell_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and "IQ" not in match.group(1):
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                    functions[(cell, pin)] = compile(f"({expression}) & MASK", f"{cell}.{pin}", "eval")
    return functions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs, assigns=False):
        self.cells = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.DOTALL)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.DOTALL)
        if not body:
            fail(f"{path} has no module")

        statements = [statement.strip() for statement in body.group(1).split(";")]
        for statement in statements:
            declaration = DECLARATION.match(statement)
            if not declaration:
                continue
            kind = declaration.group(1)
            high, low = declaration.group(3), declaration.group(4)
            for name in declaration.group(5).split(","):
                name = plain(name)
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                    self.widths[name] = bits
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)

        for statement in statements:
            if not statement or DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                if assigns:
                    continue
                fail(f"assign statements are not read: {statement[:80]}")
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"cannot read '{statement[:80]}'")
            master, name = instance.group(1), plain(instance.group(2))
            pins = {}
            for pin, expression in CONNECTION.findall(instance.group(3)):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)

        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            known = outputs.get(master)
            if known is None:
                fail(f"{master} is in no LEF")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in known or pin.split("[")[0] in known:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            items = [item for item in expression.strip("{} ").split(",")]
            return [bit for item in items for bit in self.bits(item)]
        constant = CONSTANT.match(expression)
        if constant:
            width, value = int(constant.group(1)), constant.group(2).lower().rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in value[-width:]]
        name = plain(expression)
        if name in self.widths and not expression.startswith("\\"):
            return list(self.widths[name])
        return [name]

    def is_state(self, cell):
        return bool(STATE.match(self.cells[cell][0]))


# Canonical hash of a net: state outputs, ports and constants are leaves, buffers and
# inverter pairs are transparent, and symmetric inputs are sorted
class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net is None:
            return "open"
        if net.startswith("1'b"):
            return "const " + net[3:]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "port":
            return "port " + pin
        master = self.netlist.cells[cell][0]
        if TIE.match(master):
            return "const " + ("1" if master.startswith("TIEHI") else "0")
        if self.netlist.is_state(cell):
            return f"state {cell} {pin}"
        return None

    def inputs(self, net):
        cell, _ = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        outputs = {pin for pin, other in pins.items() if self.netlist.driver.get(other) == (cell, pin)}
        return [(pin, other) for pin, other in sorted(pins.items()) if pin not in outputs]

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            pending = [other for _, other in self.inputs(current) if other not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.memo[current] = self.combine(current)
        return self.memo[net]

    def combine(self, net):
        cell, out_pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        inputs = self.inputs(net)
        if TRANSPARENT.match(master) and len(inputs) == 1:
            return self.memo[inputs[0][1]]
        if INVERTER.match(master) and len(inputs) == 1 and self.leaf(inputs[0][1]) is None:
            inner, _ = self.netlist.driver[inputs[0][1]]
            inner_inputs = self.inputs(inputs[0][1])
            if INVERTER.match(self.netlist.cells[inner][0]) and len(inner_inputs) == 1:
                return self.memo[inner_inputs[0][1]]
        function = "INV" if INVERTER.match(master) else DRIVE.sub("", master)
        if SYMMETRIC.match(master):
            parts = sorted(self.memo[other] for _, other in inputs)
        elif function in SUM_INPUTS:
            symmetric = sorted(self.memo[other] for pin, other in inputs if pin in SUM_INPUTS[function])
            rest = [f"{pin}={self.memo[other]}" for pin, other in inputs if pin not in SUM_INPUTS[function]]
            parts = symmetric + rest
        else:
            parts = [f"{pin}={self.memo[other]}" for pin, other in inputs]
        text = function + "." + out_pin + "(" + ",".join(parts) + ")"
        return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


# Bitwise simulation of random patterns, the same for a leaf of the same name in both
# netlists
class Simulator:
    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.hasher = Hasher(netlist)
        self.memo = {}

    def leaf(self, net):
        text = self.hasher.leaf(net)
        if text is None:
            return None
        if text == "const 0" or text in ("open", "undriven"):
            return 0
        if text == "const 1":
            return self.mask
        key = hashlib.blake2b(f"{self.seed} {text}".encode(), digest_size=8).digest()
        return random.Random(key).getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            inputs = self.hasher.inputs(current)
            pending = [other for _, other in inputs if other not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            cell, pin = self.netlist.driver[current]
            master = self.netlist.cells[cell][0]
            function = self.functions.get((master, pin))
            if function is None:
                fail(f"no function for {master} {pin}")
            values = {name: self.memo[other] for name, other in inputs}
            values["MASK"] = self.mask
            self.memo[current] = eval(function, {}, values)
        return self.memo[net]


# BLIF lines of the cones of the given nets, with leaves as shared inputs and every
# internal signal under the prefix. Returns the lines and the signal of each net.
def blif_cones(netlist, functions, nets, leaves, prefix):
    hasher = Hasher(netlist)
    names = {}
    lines = []

    def name(net):
        if net not in names:
            text = hasher.leaf(net)
            if text is None:
                names[net] = f"{prefix}{len(names)}"
            elif text in ("const 0", "const 1", "open", "undriven"):
                names[net] = f"{prefix}{len(names)}"
                lines.append(f".names {names[net]}" + ("\n1" if text == "const 1" else ""))
            else:
                names[net] = f"leaf{leaves[text]}"
        return names[net]

    for cell in sorted(cone(netlist, nets)):
        master, pins = netlist.cells[cell]
        for out_pin, out_net in pins.items():
            if netlist.driver.get(out_net) != (cell, out_pin) or hasher.leaf(out_net) is not None:
                continue
            inputs = [(pin, net) for pin, net in sorted(pins.items()) if netlist.driver.get(net) != (cell, pin)]
            function = functions.get((master, out_pin))
            if function is None:
                fail(f"no function for {master} {out_pin}")
            rows = []
            for row in range(1 << len(inputs)):
                values = {pin: (row >> index) & 1 for index, (pin, _) in enumerate(inputs)}
                values["MASK"] = 1
                if eval(function, {}, values):
                    rows.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1")
            lines.append(".names " + " ".join(name(net) for _, net in inputs) + " " + name(out_net))
            lines.extend(rows)
    return lines, [name(net) for net in nets]


# Sinks whose next-state functions could not be proved equal: a miter of both cones for
# each, swept by ABC, whose outputs stay nonzero where the functions differ or the sweep
# gave up
def unproved(release, patched, functions, keys, work):
    release_nets, patched_nets = sink_nets(release), sink_nets(patched)
    leaves = {}
    for netlist in (release, patched):
        hasher = Hasher(netlist)
        for net in netlist.driver:
            text = hasher.leaf(net)
            if text and text.startswith(("state", "port")) and text not in leaves:
                leaves[text] = len(leaves)
    old_lines, old_names = blif_cones(release, functions, [release_nets[key] for key in keys], leaves, "a")
    new_lines, new_names = blif_cones(patched, functions, [patched_nets[key] for key in keys], leaves, "b")
    lines = [".model miter", ".inputs " + " ".join(f"leaf{index}" for index in range(len(leaves))),
             ".outputs " + " ".join(f"diff{index}" for index in range(len(keys)))]
    lines += old_lines + new_lines
    for index, (old, new) in enumerate(zip(old_names, new_names)):
        lines.append(f".names {old} {new} diff{index}\n10 1\n01 1")
    lines.append(".end")
    with open(f"{work}/miter.blif", "w") as output:
        output.write("\n".join(lines) + "\n")

    command = f"read_blif {work}/miter.blif; strash; &get -n; &fraig -x; &put; write_blif {work}/swept.blif"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(f"{work}/swept.blif"):
        fail(f"the sweep failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    with open(f"{work}/swept.blif") as swept:
        text = swept.read().replace("\\\n", " ")
    zero = set()
    for head, rows in re.findall(r"^\.names ([^\n]*)\n((?:[01-]+ [01]\n)*)", text, re.MULTILINE):
        signals = head.split()
        if len(signals) == 1 and not rows.strip():
            zero.add(signals[0])
    return [key for index, key in enumerate(keys) if f"diff{index}" not in zero]


def sink_nets(netlist):
    nets = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_state(name):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != (name, pin):
                nets[(name, pin)] = net
    for bit in netlist.outputs:
        nets[("port", bit)] = bit
    return nets


# Every input of a state element and every output port, with the hash of its net
def sinks(netlist):
    hasher = Hasher(netlist)
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_state(name):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) == (name, pin):
                continue
            found[(name, pin)] = hasher.digest(net)
    for bit in netlist.outputs:
        found[("port", bit)] = hasher.digest(bit)
    return found


# Combinational cells between the given nets and their state elements, ports or constants
def cone(netlist, nets, stop=()):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net in stop:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        cell, _ = driver
        if cell == "port" or netlist.is_state(cell):
            continue
        cells.add(cell)
        master, pins = netlist.cells[cell]
        stack.extend(other for pin, other in pins.items() if netlist.driver.get(other) != (cell, pin))
    return cells


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Registers that are new or whose next state changed, and the cells to copy")
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--database", help="netlist of the routed release, whose gates the cones may reuse")
    parser.add_argument("--plan", help="ECO plan for the layout script")
    parser.add_argument("--report", help="table of new and changed registers")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lef)
    release = Netlist(arguments.release, outputs)
    patched = Netlist(arguments.patched, outputs)
    if release.inputs != patched.inputs or release.outputs != patched.outputs:
        fail("the two netlists differ in ports")
    before = sinks(release)
    after = sinks(patched)

    new_cells = sorted({name for name, _ in after if name != "port" and name not in release.cells})
    gone_cells = sorted({name for name, _ in before if name != "port" and name not in patched.cells})
    # Sinks whose cones differ in structure are proved equal by a sweep of their miter.
    # Those left are changed, and one random pattern on which they differ is looked for.
    functions = cell_functions(arguments.liberty)
    suspects = sorted(key for key in after if key in before and before[key] != after[key])
    os.makedirs(arguments.work, exist_ok=True)
    changed = unproved(release, patched, functions, suspects, arguments.work)
    old = Simulator(release, functions, 8192, 0)
    new = Simulator(patched, functions, 8192, 0)
    release_nets, patched_nets = sink_nets(release), sink_nets(patched)
    differing = {key for key in changed if old.value(release_nets[key]) != new.value(patched_nets[key])}
    print(f"{len(after) - len(suspects)} sinks equal in structure, {len(suspects) - len(changed)} "
          f"restructured and proved equal, {len(differing)} changed and {len(changed) - len(differing)} "
          f"not proved equal, which are taken as changed")
    added_pins = sorted(key for key in after if key not in before and key[0] in release.cells)
    if gone_cells:
        fail(f"{len(gone_cells)} state elements of the release are gone, first {gone_cells[0]}")
    if added_pins:
        fail(f"{len(added_pins)} new pins on state elements of the release, first {added_pins[0]}")
    for name in new_cells:
        if not patched.cells[name][0].startswith("DFFHQN"):
            fail(f"new state element {name} is a {patched.cells[name][0]}")

    # LISTING
    changed_registers = defaultdict(list)
    for name, pin in changed:
        changed_registers[name].append(pin)
    lines = ["kind\tname\tpins"]
    lines += [f"new\t{name}\t{','.join(sorted(patched.cells[name][1]))}" for name in new_cells]
    lines += [f"changed\t{name}\t{','.join(pins)}" for name, pins in sorted(changed_registers.items())]
    print(f"{len(new_cells)} new registers, {len(changed_registers)} changed state elements or ports")
    for name, pins in sorted(changed_registers.items()):
        if name == "port":
            for pin in pins:
                print(f"  changed output port {pin}")
    groups = defaultdict(int)
    for line in lines[1:]:
        kind, name, _ = line.split("\t")
        groups[(kind, re.sub(r"\[\d+\]", "[*]", name))] += 1
    for (kind, name), count in sorted(groups.items()):
        print(f"  {kind:8s}{count:4d}  {name}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    # PLAN
    if not arguments.plan:
        return
    roots = [patched.cells[name][1][pin] if name != "port" else pin for name, pin in changed]
    roots += [net for name in new_cells for pin, net in patched.cells[name][1].items()
                  if pin not in ("CLK", "QN")]

    # A net of a new cone that a gate of the routed release computes with the same
    # structure is taken from that gate, so that the copy adds no gates and no loads on
    # registers for it. The structure is hashed in the routed netlist itself, since the
    # flow's repairs put inverter pairs into synthesized nets.
    reused = {}
    if arguments.database:
        database = Netlist(arguments.database, outputs, assigns=True)
        database_hasher = Hasher(database)
        gates = {}
        for net, (cell, pin) in database.driver.items():
            if cell == "port" or database.is_state(cell):
                continue
            master = database.cells[cell][0]
            if TIE.match(master) or TRANSPARENT.match(master):
                continue
            gates.setdefault(database_hasher.digest(net), (cell, pin))
        patched_hasher = Hasher(patched)
        for cell in cone(patched, roots):
            master, pins = patched.cells[cell]
            if TIE.match(master):
                continue
            for pin, net in pins.items():
                if patched.driver.get(net) == (cell, pin) and patched_hasher.digest(net) in gates:
                    reused[net] = gates[patched_hasher.digest(net)]
    copied = sorted(cone(patched, roots, reused))

    def reference(net):
        if net.startswith("1'b"):
            fail(f"constant {net} in a copied cone")
        if net in reused:
            return f"gate\t{database_name(reused[net][0])}\t{reused[net][1]}"
        cell, pin = patched.driver[net]
        if cell == "port":
            return f"port\t{pin}"
        if patched.is_state(cell):
            return f"state\t{database_name(cell)}\t{pin}"
        return f"net\tmin_pivot_net{net.strip('_')}"

    def cell_name(name):
        return "min_pivot_cell" + re.sub(r"\W", "_", name).strip("_")

    plan = []
    for name in new_cells:
        master, pins = patched.cells[name]
        clock = pins.get("CLK")
        if clock not in ("clk", "cfg_clk"):
            fail(f"new register {name} is clocked by {clock}, not a clock port")
        plan.append(f"flop\t{database_name(name)}\t{master}\t{clock}")
    for name in copied:
        plan.append(f"cell\t{cell_name(name)}\t{patched.cells[name][0]}")
    for name in copied:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if net is not None:
                plan.append(f"pin\t{cell_name(name)}\t{pin}\t{reference(net)}")
    for name in new_cells:
        for pin, net in sorted(patched.cells[name][1].items()):
            if pin not in ("CLK", "QN") and net is not None:
                plan.append(f"pin\t{database_name(name)}\t{pin}\t{reference(net)}")
    for name, pin in changed:
        if name == "port":
            plan.append(f"output\t{pin}\t{reference(pin)}")
        else:
            plan.append(f"pin\t{database_name(name)}\t{pin}\t{reference(patched.cells[name][1][pin])}")
    with open(arguments.plan, "w") as output:
        output.write("\n".join(plan) + "\n")
    gate_references = {line.split("\t", 3)[3] for line in plan if "\tgate\t" in line}
    print(f"plan: {len(gate_references)} nets taken from gates of the release, "
          f"{len(new_cells)} registers and {len(copied)} cells to add, "
          f"{len(changed)} state element pins or ports to reconnect")


if __name__ == "__main__":
    main()
