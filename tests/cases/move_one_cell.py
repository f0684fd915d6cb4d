"""Bad input for the layer comparison: the GDS with one standard cell moved by one site.

python3 tests/cases/move_one_cell.py IN.gds OUT.gds

The cell taken is the logic cell nearest the middle of the die. It moves one placement site
(0.054 um) east.
"""

import sys

import klayout.db as db

SITE_UM = 0.054
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

in_file, out_file = sys.argv[1:3]
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
middle = top.bbox().center()

chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) or name.startswith(PHYSICAL):
        continue
    distance = instance.bbox().center().distance(middle)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    sys.exit(f"{in_file}: no standard cell in {top.name}")

instance = chosen[1]
before = instance.bbox()
instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
print(f"moved {instance.cell.name} from ({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f})"
      f" to ({instance.bbox().left * layout.dbu:.3f}, {instance.bbox().bottom * layout.dbu:.3f}) um")
layout.write(out_file)
