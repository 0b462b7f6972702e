"""Cut the part of two netlists that the flop copies touch.

The region is every flop copy, its original, and every instance that reads an output of
either. Nets read in the region and driven outside it become inputs, and the outputs of
the region's instances become outputs, so the two regions can be compared alone. Outside
the region the two netlists must be the same instance by instance.
"""
import argparse
import re
import sys

from merge_copies import COPY, escaped, fail, read_netlist, root, write_net


def nets_of(net):
    return list(net) if isinstance(net, tuple) else ([net] if net else [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("merged")
    parser.add_argument("final_out")
    parser.add_argument("merged_out")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--outputs", default="Y,Q,QN,GCLK,rd_out", help="output pin names of the cells")
    parser.add_argument("--box", action="append", default=[], help="cell compared at its pins only")
    args = parser.parse_args()
    output_pins = set(args.outputs.split(","))
    tied = dict(item.split("=") for item in args.tie)

    _, _, _, final = read_netlist(args.final)
    _, _, _, merged = read_netlist(args.merged)
    final_by_name = {instance[1]: instance for instance in final}
    merged_by_name = {instance[1]: instance for instance in merged}

    # REGION
    copies = [name for name in final_by_name
              if COPY.match(name) and COPY.match(name).group(1) in final_by_name]
    if not copies:
        print("copy_region: no flop copy in the final netlist, nothing to compare")
    region = set(copies) | {COPY.match(name).group(1) for name in copies}
    sources = set()
    for name in region:
        for pin, net in final_by_name[name][2]:
            if pin in output_pins:
                sources.update(nets_of(net))
    for cell, name, connections in final:
        if any(pin not in output_pins and set(nets_of(net)) & sources for pin, net in connections):
            region.add(name)

    # Repair may put buffers between an original's D net and its copy's D. The buffers and
    # inverters in front of every D join the region, so that both flops reach one input.
    net_driver = {}
    for cell, name, connections in final:
        for pin, net in connections:
            if pin in output_pins and isinstance(net, str) and net:
                net_driver[net] = name
    flops = set(copies) | {COPY.match(name).group(1) for name in copies}
    for name in flops:
        net = dict(final_by_name[name][2]).get("D", "")
        while isinstance(net, str) and net in net_driver:
            cell, driver, connections = final_by_name[net_driver[net]]
            if not re.match(r"^(BUF|INV|HB)\w*_ASAP7_75t_", cell):
                break
            region.add(driver)
            net = dict(connections).get("A", "")

    # Outside the region both netlists must match.
    outside_final = {name for name in final_by_name if name not in region}
    outside_merged = {name for name in merged_by_name if name not in region}
    if outside_final != outside_merged:
        fail(f"instances outside the region differ: {sorted(outside_final ^ outside_merged)[:5]}")
    for name in outside_final:
        if final_by_name[name][:1] + [sorted(final_by_name[name][2])] != merged_by_name[name][:1] + [sorted(merged_by_name[name][2])]:
            fail(f"{name} differs outside the region")
    missing = [name for name in region if name not in merged_by_name and name not in copies]
    if missing:
        fail(f"region instances missing in the merged netlist: {missing[:5]}")

    # PORTS
    # A macro or clock gate has no model here, so a region that holds one can't be proved.
    boxed = sorted(name for name in region if final_by_name[name][0] in args.box)
    if boxed:
        fail(f"the region holds cells without a model: {boxed[:5]}")
    driven = set()
    read = set()
    for name in region:
        if name not in final_by_name:
            continue
        for pin, net in final_by_name[name][2]:
            (driven if pin in output_pins else read).update(nets_of(net))
    for name in region:
        if name in merged_by_name:
            for pin, net in merged_by_name[name][2]:
                if pin not in output_pins:
                    read.update(nets_of(net))
    copy_nets = set()
    for name in copies:
        for pin, net in final_by_name[name][2]:
            if pin in output_pins:
                copy_nets.update(nets_of(net))
    # Inputs that a tied port drives through buffers and inverters are constants too.
    drivers = {}
    for cell, name, connections in final:
        for pin, net in connections:
            if pin in output_pins and isinstance(net, str) and net:
                drivers[net] = (cell, dict(connections))
    constants = {}
    for net in read - driven:
        source, inversions = root(net, drivers)
        if source in tied and net not in tied:
            constants[net] = int(tied[source]) ^ inversions
    inputs = sorted((read - driven) - set(tied) - set(constants))
    outputs = sorted(driven - copy_nets)

    for instances, by_name, path in ((final, final_by_name, args.final_out), (merged, merged_by_name, args.merged_out)):
        names = [name for name in sorted(region) if name in by_name]
        port_names = [f"in_{index}" for index in range(len(inputs))] + [f"out_{index}" for index in range(len(outputs))]
        with open(path, "w") as out:
            out.write(f"// Written by scripts/copy_region.py\nmodule region({', '.join(port_names)});\n")
            for index, net in enumerate(inputs):
                out.write(f"  input in_{index};\n  wire {net};\n  assign {net} = in_{index};\n")
            for port, value in list(tied.items()) + list(constants.items()):
                if port in read:
                    out.write(f"  wire {port};\n  assign {port} = 1'b{value};\n")
            for net in sorted(driven | copy_nets):
                out.write(f"  wire {net};\n")
            for index, net in enumerate(outputs):
                out.write(f"  output out_{index};\n  assign out_{index} = {net};\n")
            for name in names:
                cell, _, connections = by_name[name]
                pins = ", ".join(f".{pin}({write_net(net)})" for pin, net in connections)
                out.write(f"  {cell} {escaped(name)} ({pins});\n")
            out.write("endmodule\n")
    print(f"copy_region: {len(copies)} copies, {len(region)} instances in the region, "
          f"{len(inputs)} inputs, {len(outputs)} outputs, {len(constants)} nets held by "
          f"{', '.join(sorted(tied))}")


if __name__ == "__main__":
    main()
