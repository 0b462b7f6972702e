import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")
NET = re.compile(r"\\(\S+)|([\w$]+(?:\[\d+\])?)|(\d+'[bB][01xzXZ]+)|(\{[^}]*\})")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"chains: FAIL: {text}")
    sys.exit(1)


def net_name(text):
    match = NET.fullmatch(text.strip())
    if not match:
        return None
    return match.group(1) or match.group(2) or match.group(3) or match.group(4)


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);(.*)\bendmodule", text, re.DOTALL)
        if not body:
            fail(f"{path} has no module {top}")

        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
            if assign:
                left, right = net_name(assign.group(1) + " "), net_name(assign.group(2) + " ")
                if left is None or right is None:
                    fail(f"cannot read '{statement}'")
                self.join(left, right)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"cannot read '{statement[:80]}'")
            cell, name = instance.group(1), instance.group(2).lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, expression in CONNECTION.findall(instance.group(3)):
                net = net_name(expression + " ")
                if net is None:
                    fail(f"cannot read the connection .{pin}({expression}) of {name}")
                self.pins[name][pin] = net
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    # Scan inputs and scan_out ports reached from a net through buffers and inverters,
    # each with the number of inverters on the way
    def successors(self, net, ports):
        found = []
        stack = [(self.find(net), 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", ports[current], inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_THROUGH.match(cell) and pin == "A" and "Y" in self.pins[name]:
                    stack.append((self.find(self.pins[name]["Y"]), inversions + bool(INVERTING.match(cell))))
        return found


def recorded_chains(path):
    chains = {}
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock"]:
            fail(f"{path} does not start with the chain record header")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                fail(f"{path}:{number}: position {position} of chain {chain} is out of order")
            chains[chain].append(fields[2].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cfu")
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    recorded = recorded_chains(args.chains)
    if sorted(recorded) != list(range(CHAINS)):
        fail(f"{args.chains} holds chains {sorted(recorded)}, not 0 to {CHAINS - 1}")
    ports = {netlist.find(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(CHAINS)}

    # CHAINS IN THE NETLIST
    lengths = []
    inverted = []
    chained = set()
    for chain in range(CHAINS):
        order = []
        inversions = 0
        found = netlist.successors(f"scan_in[{chain}]", ports)
        while True:
            if len(found) != 1:
                fail(f"chain {chain} forks or ends after {len(order)} flops ({len(found)} successors)")
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in chained:
                fail(f"chain {chain} loops back to {name}")
            chained.add(name)
            order.append(name)

            # SDFH has only QN, so every flop inverts.
            inversions += 1
            found = netlist.successors(netlist.pins[name].get("QN", ""), ports)
        if len(order) != len(recorded[chain]):
            fail(f"chain {chain} has {len(order)} flops in the netlist and {len(recorded[chain])} in {args.chains}")
        if order != recorded[chain]:
            position = next(index for index, (have, want) in enumerate(zip(order, recorded[chain])) if have != want)
            fail(f"chain {chain} differs from {args.chains} at position {position} ({order[position]})")
        lengths.append(len(order))
        inverted.append(inversions % 2)
        print(f"chain {chain}: {len(order)} flops, {inversions} inversions")

    # Spare flops are scan flops that stay out of the chains on purpose.
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are in no chain, such as {sorted(scan_flops - chained)[0]}")

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    print(f"chains: {len(chained)} scan flops in {CHAINS} chains, as recorded")


if __name__ == "__main__":
    main()
