#!/usr/bin/env python3
"""Routed length of each port's net in a layout's DEF, and the pin-to-register distance.

python3 scripts/port_routes.py DEF [--top N]

Prints the N longest port nets (routed wire length in um, summed over their segments) with
the port's pin place, for the ports of the three streams (hw_, mbr_, eg_).
"""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()

units = None
pins = {}
lengths = {}
section = None
net = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
with open(args.def_file) as channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            elif "PLACED" in words:
                index = words.index("PLACED")
                pins[pin] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                lengths.setdefault(net, 0.0) if re.match(r"(hw|mbr|eg)_", net) else None
            elif net in lengths and ("ROUTED" in words or "NEW" in words):
                coords = point.findall(line)
                previous = None
                for x, y in coords:
                    if previous is not None:
                        px, py = previous
                        x = px if x == "*" else x
                        y = py if y == "*" else y
                        lengths[net] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
                    else:
                        x = "0" if x == "*" else x
                        y = "0" if y == "*" else y
                    previous = (x, y)
if units is None or not lengths:
    raise SystemExit("port_routes: no units or no port nets in " + args.def_file)
ranked = sorted(lengths.items(), key=lambda item: -item[1])
print(f"{len(lengths)} port nets, routed length from {ranked[-1][1]:.1f} to {ranked[0][1]:.1f} um")
for name, length in ranked[:args.top]:
    place = pins.get(name)
    where = f"pin at ({place[0]:.1f}, {place[1]:.1f})" if place else "net name differs from its port"
    print(f"{name:24s} {length:8.1f} um  {where}")
