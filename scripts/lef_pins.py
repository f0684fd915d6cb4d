#!/usr/bin/env python3
"""Write the pins of a block's LEF as place_pin commands, so that another layout of the
block puts every pin where this LEF has it. Usage: lef_pins.py BLOCK.lef OUT.tcl NOTE"""
import hashlib
import re
import sys

lef_path, out_path, note = sys.argv[1:4]
text = open(lef_path).read()
digest = hashlib.sha256(text.encode()).hexdigest()

pins = []
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    name, body = match.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
    if len(shapes) != 1:
        sys.exit(f"pin {name}: {len(shapes)} shapes, one expected")
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    pins.append((name, layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
if not pins:
    sys.exit(f"no signal pin in {lef_path}")

with open(out_path, "w") as out:
    out.write(f"# Pins of {note}, one place_pin each.\n")
    out.write(f"# Written by scripts/lef_pins.py from a LEF of sha256 {digest[:16]}; do not edit.\n")
    for name, layer, x, y, width, height in pins:
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                  f"-pin_size {{{width:.4f} {height:.4f}}}\n")
print(f"{len(pins)} pins written to {out_path}")
