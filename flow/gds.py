"""Stream the final DEF to GDS with the kit's cell layouts.

python3 flow/gds.py DEF GDS
"""

import mmap
import os
import struct
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]

# Cells take their drawn layout from the kit; the RAMs have none and stay empty.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "SL")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "askim_rre":
    sys.exit(f"{def_file}: the top cell is {top and top.name}, not askim_rre")

empty = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
        empty.append(cell.name)
unknown = [name for name in empty if not name.startswith(("fakeram_", "fakeregfile_"))]
if unknown:
    sys.exit(f"cells without a layout: {', '.join(sorted(unknown))}")

# No write time in the library and structure headers, so that a rebuild gives the same bytes.
# KLayout then writes zeros, which we set to the Unix epoch, 1970-01-01 00:00:00.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)

EPOCH = struct.pack(">6H", 1970, 1, 1, 0, 0, 0) * 2
with open(gds_file, "r+b") as channel:
    stream = mmap.mmap(channel.fileno(), 0)
    offset = 0
    headers = 0
    while offset < len(stream):
        length, kind = struct.unpack_from(">HH", stream, offset)
        if length < 4:
            sys.exit(f"{gds_file}: record of {length} bytes at offset {offset}")
        if kind in (0x0102, 0x0502):
            if length != 28:
                sys.exit(f"{gds_file}: header record of {length} bytes at offset {offset}")
            stream[offset + 4:offset + 28] = EPOCH
            headers += 1
        if kind == 0x0400:
            break
        offset += length
    stream.flush()
    stream.close()
print(f"{gds_file}: {layout.cells()} cells, {headers} headers dated 1970-01-01, empty: {', '.join(sorted(empty)) or 'none'}")
