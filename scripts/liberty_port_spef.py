#!/usr/bin/env python3
"""Write the parent's SPEF of the block's port nets, each joined to its parent flop."""

import argparse
import re
import sys


def flat_name(bit):
    return bit.replace("[", "_").replace("]", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="the block's SPEF")
    parser.add_argument("ports", help="port bits of the block, from the parent's generator")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--parent", default="askim_rre_parent")
    options = parser.parse_args()

    directions = {}
    for line in open(options.ports):
        direction, bit = line.split()
        directions[bit] = direction
    # The parent's pin that takes the place of each port node
    parent_pin = {bit: (f"launch_{flat_name(bit)}:QN O" if direction == "input" else f"capture_{flat_name(bit)}:D I")
                  for bit, direction in directions.items()}

    header = []
    names = {}
    nets = []
    section = "header"
    current = None
    with open(options.spef) as handle:
        for line in handle:
            stripped = line.strip()
            if section == "header":
                if stripped == "*NAME_MAP":
                    section = "names"
                    continue
                if stripped.startswith("*DESIGN ") and not stripped.startswith("*DESIGN_FLOW"):
                    line = f'*DESIGN "{options.parent}"\n'
                header.append(line)
                continue
            if section == "names":
                match = re.match(r"^(\*\d+)\s+(\S+)$", stripped)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if stripped and not stripped.startswith("*"):
                    sys.exit(f"{options.spef}: cannot parse name map line '{stripped}'")
                section = "body" if stripped.startswith("*D_NET") else "ports"
            if section == "ports":
                if stripped.startswith("*D_NET"):
                    section = "body"
                else:
                    continue
            if stripped.startswith("*D_NET"):
                current = [line]
                continue
            if current is None:
                continue
            current.append(line)
            if stripped == "*END":
                if any(entry.startswith("*P ") for entry in current):
                    nets.append(current)
                current = None

    used = set()
    net_names = {}
    out_nets = []
    joined = set()
    for lines in nets:
        net_token = lines[0].split()[1]
        net_name = names.get(net_token, net_token)
        port_entries = [entry.split()[1] for entry in lines if entry.startswith("*P ")]
        if len(port_entries) != 1:
            sys.exit(f"{options.spef}: net {net_name} meets ports {' '.join(port_entries)}; one port is expected")
        port = port_entries[0]
        # In the parent the net is the wire of the port's own name.
        net_names[net_token] = port
        if port == options.clock:
            # The parent's flops stay ideal on the clock, so its net keeps the block's own.
            continue
        if port not in parent_pin:
            sys.exit(f"{options.spef}: port {port} is not in {options.ports}")
        joined.add(port)
        text = []
        for entry in lines:
            if entry.startswith("*P "):
                text.append(f"*I {parent_pin[port]}\n")
                continue
            fields = entry.split()
            for index, field in enumerate(fields):
                if field in parent_pin:
                    # a port node, of this net or of a coupled one
                    fields[index] = parent_pin[field].split()[0]
                elif field.startswith("*"):
                    token = field.split(":")[0]
                    if token in names:
                        used.add(token)
            text.append(" ".join(fields) + "\n")
        out_nets.append(text)

    missing = sorted(set(parent_pin) - joined)
    with open(options.output, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        for token in sorted(used, key=lambda token: int(token[1:])):
            name = net_names.get(token, f"{options.instance}/{names[token]}")
            out.write(f"{token} {name}\n")
        out.write("\n")
        for text in out_nets:
            out.writelines(text)
            out.write("\n")
    print(f"port nets: {len(out_nets)} joined to the parent flops")
    if missing:
        sys.exit(f"{options.spef}: no net at {len(missing)} ports: {' '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}")


if __name__ == "__main__":
    main()
