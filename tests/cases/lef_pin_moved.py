"""Bad input for the LEF comparison: a copy of a LEF with one pin moved along its edge.

python3 tests/cases/lef_pin_moved.py LEF OUT_LEF PIN
"""

import sys

lef_file, out_file, name = sys.argv[1:4]

# along the edge: a pin on the west or east edge is wider than tall
STEP = 0.288

with open(lef_file) as channel:
    lines = channel.read().split("\n")
try:
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
except ValueError:
    sys.exit(f"lef_pin_moved: no pin {name} in {lef_file}")

moved = 0
for index in range(start, end):
    words = lines[index].split()
    if words[:1] != ["RECT"]:
        continue
    x0, y0, x1, y1 = (float(word) for word in words[1:5])
    if x1 - x0 > y1 - y0:
        y0, y1 = y0 + STEP, y1 + STEP
    else:
        x0, x1 = x0 + STEP, x1 + STEP
    lines[index] = f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
    moved += 1
if not moved:
    sys.exit(f"lef_pin_moved: pin {name} has no shape in {lef_file}")

with open(out_file, "w") as channel:
    channel.write("\n".join(lines))
print(f"moved {name} by {STEP} um along its edge ({moved} shapes)")
