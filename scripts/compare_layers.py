"""XOR of every layer below M1 between two GDS files of the block.

python3 scripts/compare_layers.py A.gds B.gds

A metal-only respin must leave these layers exactly as they were. Below M1 counts every
GDS layer of the ASAP7 layer map but M1 to M9 and the vias V1 to V9 between them, each with
all its datatypes (drawing 0, label 2, net 3, blockage 4, pin 251). That leaves wells, fins,
gate and gate cut, active, the selects, the threshold implants, LIG, LISD, V0, SDT, the
cell boundary, text and the die area.
"""

import os
import re
import sys
import time

import klayout.db as db

# M1, M2 ... M9 and V1, V2 ... V9 by GDS layer number
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}
TOP_CELL = "askim_rre"
TILE_UM = 40.0
THREADS = int(os.environ.get("THREADS", "4"))

first_file, second_file = sys.argv[1:3]

# layer names from the platform's layer properties, for the report only
names = {}
properties = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
if os.path.exists(properties):
    with open(properties) as channel:
        for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", channel.read()):
            names[(int(number), int(datatype))] = name.strip()

technology = os.path.join(os.path.dirname(properties), "asap7.lyt")
if os.path.exists(technology):
    with open(technology) as channel:
        for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", channel.read()):
            names.setdefault((int(number), int(datatype)), name)

layouts = []
for path in (first_file, second_file):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None or top.name != TOP_CELL:
        sys.exit(f"FAIL {path}: top cell {top and top.name}, not {TOP_CELL}")
    print(f"read {path}: {layout.cells()} cells, dbu {layout.dbu} um, {time.time() - started:.0f} s")
    layouts.append(layout)


def below_m1(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS and info.layer not in VIA_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


compared = sorted(set(below_m1(layouts[0])) | set(below_m1(layouts[1])))
if not compared:
    sys.exit("FAIL no layer below M1 in either file")

processor = db.TilingProcessor()
processor.dbu = min(layout.dbu for layout in layouts)
processor.tile_size(TILE_UM, TILE_UM)
processor.threads = THREADS
results = {}
for number, key in enumerate(compared):
    for side, layout in zip("ab", layouts):
        index = below_m1(layout).get(key)
        if index is None:
            index = layout.layer(*key)
        processor.input(f"{side}{number}", layout, layout.top_cell().cell_index(), index)
    results[key] = db.Region()
    processor.output(f"x{number}", results[key])
    processor.queue(f"_output(x{number}, _tile & (a{number} ^ b{number}))")

started = time.time()
processor.execute("layer comparison")
print(f"compared {len(compared)} layers in {time.time() - started:.0f} s, tiles of {TILE_UM:g} um, {THREADS} threads")

different = 0
for key in compared:
    difference = results[key].merged()
    shapes = difference.count()
    area = difference.area() * processor.dbu ** 2
    absent = [path for path, layout in zip((first_file, second_file), layouts) if key not in below_m1(layout)]
    label = names.get(key, "")
    state = "differs" if shapes else "same"
    print(f"{key[0]:>4}/{key[1]:<4} {label:<24} {shapes:>8} shapes {area:>12.6f} um2  {state}"
          + (f"  (not in {', '.join(absent)})" if absent else ""))
    if shapes:
        different += 1
        box = difference.bbox()
        print(f"          differences within ({box.left * processor.dbu:.3f}, {box.bottom * processor.dbu:.3f})"
              f" to ({box.right * processor.dbu:.3f}, {box.top * processor.dbu:.3f}) um")

if different:
    print(f"LAYERS DIFFER: {different} of {len(compared)} layers below M1")
    sys.exit(1)
print(f"LAYERS SAME: all {len(compared)} layers below M1")
