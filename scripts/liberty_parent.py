#!/usr/bin/env python3
"""Write the parent of the Liberty check from the block's netlist: a flop at every port bit."""

import argparse
import re
import sys

FLOP = "DFFHQNx2_ASAP7_75t_L"


def read_ports(netlist, top):
    """Ports of module top as (direction, name, msb, lsb); msb is None for a single bit."""
    header = re.compile(r"^\s*module\s+(\S+)\s*\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$")
    ports = []
    inside = False
    names = []
    with open(netlist) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                match = header.match(line)
                if match and match.group(1) == top:
                    inside = True
                    names = re.findall(r"[A-Za-z_][\w$]*", line[match.end():])
                    listing = ");" not in line
                continue
            if listing:
                names += re.findall(r"[A-Za-z_][\w$]*", line)
                listing = ");" not in line
                continue
            if not line.strip():
                continue
            match = declaration.match(line)
            if not match:
                break
            direction, msb, lsb, name = match.groups()
            if direction == "inout":
                sys.exit(f"{netlist}:{number}: inout port {name} has no register in the parent")
            ports.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not inside:
        sys.exit(f"{netlist}: no module {top}")
    declared = {port[1] for port in ports}
    if sorted(declared) != sorted(set(names)):
        missing = sorted(set(names) - declared)
        sys.exit(f"{netlist}: ports of {top} without a declaration: {' '.join(missing) or '(none)'}")
    return ports


def bits(port):
    direction, name, msb, lsb = port
    if msb is None:
        return [(name, name)]
    step = -1 if msb >= lsb else 1
    return [(f"{name}[{index}]", f"{name}_{index}") for index in range(msb, lsb + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="askim_rre")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--ports", help="list of the block's port bits, one a line, with their direction")
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.top)
    if not any(port[1] == options.clock for port in ports):
        sys.exit(f"{options.netlist}: {options.top} has no port {options.clock}")

    # The parent's own ports feed the launch flops and take the capture flops' outputs. They
    # have no delays, so only the paths to and from the block are timed.
    header = [options.clock]
    declarations = [f"  input {options.clock};"]
    body = []
    connections = []
    listing = []
    for port in ports:
        direction, name, msb, lsb = port
        if name == options.clock:
            connections.append(f".{name}({options.clock})")
            continue
        width = "" if msb is None else f"[{msb}:{lsb}] "
        outer = f"{name}_next" if direction == "input" else f"{name}_held"
        header.append(outer)
        declarations.append(f"  {direction} {width}{outer};")
        declarations.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
        for bit, flat in bits(port):
            listing.append(f"{direction} {bit}")
            outer_bit = outer + bit[len(name):]
            if direction == "input":
                body.append(f"  {FLOP} launch_{flat} (.CLK({options.clock}), .D({outer_bit}), .QN({bit}));")
            else:
                body.append(f"  {FLOP} capture_{flat} (.CLK({options.clock}), .D({bit}), .QN({outer_bit}));")

    lines = [f"// Parent of {options.top} for the Liberty check, written by scripts/liberty_parent.py",
             f"module {options.top}_parent ({', '.join(header)});"]
    lines += declarations + [""] + body + [""]
    lines.append(f"  {options.top} {options.instance} ({', '.join(connections)});")
    lines.append("endmodule")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if options.ports:
        with open(options.ports, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    inputs = sum(1 for entry in listing if entry.startswith("input"))
    print(f"parent: {inputs} input and {len(listing) - inputs} output bits of {options.top}, clock {options.clock}")


if __name__ == "__main__":
    main()
