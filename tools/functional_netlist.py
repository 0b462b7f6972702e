#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat netlist for the functional-mode equivalence check.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", action="append", default=[], metavar="NAME",
                    help="output port that becomes an internal wire")
parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN",
                    help="cells without function, as glob patterns of the cell name")
parser.add_argument("--rename", metavar="FILE",
                    help="lines 'INSTANCE REGISTER': a spare flop that a metal-only change made a register "
                         "takes the register's name, which the checker's search reads as a hint only")
parser.add_argument("--register-names", metavar="NETLIST",
                    help="a synthesized netlist, whose instance of each renamed register (the register's "
                         "name, or it followed by '$') gives the new name")
arguments = parser.parse_args()

renamed = {}
if arguments.rename:
    with open(arguments.rename) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"error: {arguments.rename}:{number}: cannot read '{line.strip()}'")
            renamed[fields[0]] = fields[1]
if arguments.register_names:
    with open(arguments.register_names) as synthesized:
        instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", synthesized.read(), re.M))
    for spare, register in renamed.items():
        names = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(names) != 1:
            sys.exit(f"error: {arguments.register_names} has {len(names)} instances of {register}")
        renamed[spare] = names[0]
found_renamed = set()

with open(arguments.netlist) as source:
    text = source.read()

header_pattern = re.compile(r"(\bmodule\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
declaration_pattern = re.compile(r"(\s*)(input|output|inout)\b(.*?)(\S+)\s*;$", re.S)
instance_pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+\S+\s*\(")

removed_ports = set(arguments.remove_port)
found_ports = set()
dropped = collections.Counter()
statements = []

# STATEMENTS
# Escaped names in this netlist hold no semicolon, so a statement ends at each one.
for statement in re.split(r"(?<=;)", text):
    header = header_pattern.search(statement)
    if header:
        ports = [port.strip() for port in header.group(2).split(",")]
        kept = [port for port in ports if port not in removed_ports]
        found_ports.update(set(ports) & removed_ports)
        port_list = ",\n    ".join(kept)
        statement = (statement[:header.start()] + header.group(1) + port_list
                     + header.group(3) + statement[header.end():])
        statements.append(statement)
        continue

    declaration = declaration_pattern.match(statement)
    if declaration and declaration.group(4) in removed_ports:
        indent, _, width, name = declaration.groups()
        statements.append(f"{indent}wire{width}{name};")
        continue

    instance = instance_pattern.match(statement)
    if instance and any(fnmatch.fnmatchcase(instance.group(1), pattern)
                        for pattern in arguments.drop_cell):
        dropped[instance.group(1)] += 1
        continue

    named = re.match(r"(\s*[A-Za-z_]\w*\s+)(\S+)(\s*\()", statement)
    if named and named.group(2) in renamed:
        found_renamed.add(named.group(2))
        statement = (named.group(1) + "\\" + renamed[named.group(2)] + " " + named.group(3)
                     + statement[named.end():])

    statements.append(statement)

# A port or an instance that is not found means the netlist changed, so the copy is refused.
missing = removed_ports - found_ports
if missing:
    sys.exit(f"error: {arguments.netlist} has no port {', '.join(sorted(missing))}")
missing = set(renamed) - found_renamed
if missing:
    sys.exit(f"error: {arguments.netlist} has no instance {', '.join(sorted(missing))}")

with open(arguments.output, "w") as target:
    target.write("".join(statements))

# SUMMARY
print(f"ports made internal: {', '.join(sorted(removed_ports)) or 'none'}")
print(f"cells dropped: {sum(dropped.values())}")
for old_name, new_name in sorted(renamed.items()):
    print(f"instance renamed: {old_name} as {new_name}")
for cell, count in sorted(dropped.items()):
    print(f"  {cell:28} {count}")
