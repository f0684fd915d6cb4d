"""Bad inputs for the LEF check, each with one fault, written from a good LEF.

python3 tests/cases/lef_faults.py LEF OUT_DIR

pin_on_east_edge.lef   hw_tdata[0] moved from the north edge to the east edge
m7_closed.lef          one M7 obstruction over the whole outline, stripes included
supply_on_m8.lef       the VDD pin's shapes on M8 in place of M9
"""

import os
import re
import sys

lef_file, out_dir = sys.argv[1:3]
with open(lef_file) as channel:
    lines = channel.read().split("\n")
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(lines)).groups())


def write(name, new_lines):
    with open(os.path.join(out_dir, name), "w") as channel:
        channel.write("\n".join(new_lines))


def pin_block(name):
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    return start, end


# hw_tdata[0] on the east edge, halfway up, on M4
start, end = pin_block("hw_tdata[0]")
moved = list(lines)
for index in range(start, end):
    if moved[index].split()[:1] == ["RECT"]:
        moved[index] = f"        RECT  {width - 0.084:.3f} {height / 2:.3f} {width:.3f} {height / 2 + 0.024:.3f} ;"
    elif "LAYER" in moved[index]:
        moved[index] = "      LAYER M4 ;"
write("pin_on_east_edge.lef", moved)

# M7 obstructed over the whole outline
closed = []
layer = None
in_obs = False
for line in lines:
    in_obs = (in_obs or line.strip() == "OBS") and line.strip() != "END"
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    if in_obs and layer == "M7" and line.split()[:1] == ["RECT"]:
        continue
    closed.append(line)
    if in_obs and found and layer == "M7":
        closed.append(f"     RECT  0 0 {width:g} {height:g} ;")
write("m7_closed.lef", closed)

# VDD on M8
start, end = pin_block("VDD")
supply = list(lines)
for index in range(start, end):
    supply[index] = supply[index].replace("LAYER M9 ;", "LAYER M8 ;")
write("supply_on_m8.lef", supply)
