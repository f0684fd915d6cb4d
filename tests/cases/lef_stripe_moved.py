"""Bad input for the LEF comparison: a copy of a LEF with one M7 bus stripe moved east.

python3 tests/cases/lef_stripe_moved.py LEF OUT_LEF [STRIPE]

The stripes are the gaps between the M7 obstructions. Stripe STRIPE (from 0, west to east,
default 2) moves east by ten M7 tracks: the obstruction west of it grows and the one east of
it shrinks by as much.
"""

import sys

lef_file, out_file = sys.argv[1:3]
stripe = int(sys.argv[3]) if len(sys.argv) > 3 else 2
STEP = 10 * 0.064

with open(lef_file) as channel:
    lines = channel.read().split("\n")
try:
    obs = lines.index("  OBS")
except ValueError:
    sys.exit(f"lef_stripe_moved: no OBS in {lef_file}")
rects = []
in_m7 = False
for index in range(obs + 1, len(lines)):
    words = lines[index].split()
    if words[:1] == ["END"]:
        break
    if words[:1] == ["LAYER"]:
        in_m7 = words[1] == "M7"
        continue
    if in_m7 and words[:1] == ["RECT"]:
        rects.append((float(words[1]), index))
rects.sort()
if len(rects) < stripe + 2:
    sys.exit(f"lef_stripe_moved: {len(rects)} M7 obstructions, no stripe {stripe} between two")


def shift(index, field):
    words = lines[index].split()
    words[field] = f"{float(words[field]) + STEP:.3f}"
    lines[index] = "     " + " ".join(words)


shift(rects[stripe][1], 3)
shift(rects[stripe + 1][1], 1)
with open(out_file, "w") as channel:
    channel.write("\n".join(lines))
print(f"moved M7 stripe {stripe} east by {STEP:.3f} um in {out_file}")
