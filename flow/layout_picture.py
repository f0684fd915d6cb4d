"""Picture of a layout with its cells coloured by unit.

python3 flow/layout_picture.py DEF TITLE PNG:WIDTH [PNG:WIDTH ...]
"""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, title = sys.argv[1:3]
outputs = [(name, int(width)) for name, width in (argument.rsplit(":", 1) for argument in sys.argv[3:])]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]

# Units by instance name prefix, first match wins, with their colours
UNITS = [
    ("host ingress", "#1f6fd1", ("u_hw_ingress.", "u_host_reset_sync.")),
    ("member ingress, config decoder", "#f08c00", ("u_mbr_ingress.", "u_cfg_decoder.", "u_status_reserved.")),
    ("stripe tracker", "#2f9e44", ("u_tracker.",)),
    ("bank allocator", "#e03131", ("u_alloc.", "u_member_first.")),
    ("CRC", "#f2d600", ("u_egress.u_crc.",)),
    ("accumulator banks", "#9c6ade", ("g_bank[", "u_bank_")),
    ("egress", "#0fb5ae", ("u_egress.",)),
    ("spares", "#f783ac", ("spare_",)),
    ("clock tree buffers", "#111111", ("clkbuf_", "clock_")),
    ("other", "#8c8c8c", ()),
]
UNIT_NAMES = [unit[0] for unit in UNITS]
PIN_GROUPS = [
    ("member port", "#f08c00", "mbr_"),
    ("egress port", "#0fb5ae", "eg_"),
    ("host-write port", "#1f6fd1", "hw_"),
    ("clock, reset, scan", "#111111", ""),
]
# Clock and scan pins join every unit, so they give no unit away.
SKIPPED_PINS = {"CLK", "SE", "SI"}
LARGEST_NET = 48


def unit_of(name):
    for unit, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


# Cell sizes and output pins from the LEF
sizes = {}
outputs_of = collections.defaultdict(set)
classes = {}
for path in lef_files:
    macro = pin = None
    with open(path) as channel:
        for line in channel:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs_of[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

# Layout: die, components, pins, M7 reservation and net connections
units_per_micron = 1000.0
die = None
components = {}
pins = []
reserved = []
nets = []
section = None
statement = []
connecting = False
with open(def_file) as channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = db.DBox(*(number / units_per_micron for number in numbers[:4]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # A net's connections stand before its first '+', on one line or more.
        if section == "NETS":
            if words[0] == "-":
                nets.append((words[1], []))
                words = words[2:]
                connecting = True
            if not connecting:
                continue
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    connecting = False
                    break
                if word == "(" and index + 2 < len(words):
                    nets[-1][1].append((words[index + 1].replace("\\", ""), words[index + 2]))
            continue

        if words[0] == "-":
            statement = []
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, master = statement[1].replace("\\", ""), statement[2]
            for status in ("PLACED", "FIXED"):
                if status in statement:
                    at = statement.index(status)
                    x, y = int(statement[at + 2]) / units_per_micron, int(statement[at + 3]) / units_per_micron
                    components[name] = (master, x, y, statement[at + 5])
        elif section == "PINS":
            text = " ".join(statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if layer and placed and "+ SPECIAL" not in text:
                x = (int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / units_per_micron
                y = (int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / units_per_micron
                pins.append((statement[1].replace("\\", ""), layer.group(1), x, y))
        elif section == "BLOCKAGES" and statement[1:3] == ["LAYER", "M7"]:
            numbers = [int(word) / units_per_micron for word in re.findall(r"-?\d+", " ".join(statement).split("RECT", 1)[1])]
            reserved.append(db.DBox(*numbers[:4]))
if die is None or not components:
    sys.exit(f"{def_file}: no die or no components")

# Units: by name, then from the loads of each net back to its driver, then forward
logic = {name: master for name, (master, *_) in components.items()
         if not master.startswith(("FILLER", "TAPCELL", "DECAP")) and "SPACER" not in classes.get(master, "")}
unit = {name: unit_of(name) for name in logic}
drivers = {}
loads = collections.defaultdict(list)
for net, connections in nets:
    if len(connections) > LARGEST_NET or net.startswith(("clk", "clknet", "clock")):
        continue
    driver = [inst for inst, pin in connections if inst in logic and pin in outputs_of[logic[inst]]]
    sinks = [inst for inst, pin in connections if inst in logic and pin not in outputs_of[logic[inst]] and pin not in SKIPPED_PINS]
    if len(driver) == 1:
        for sink in sinks:
            drivers.setdefault(sink, []).append(driver[0])
            loads[driver[0]].append(sink)
queue = collections.deque(name for name, value in unit.items() if value)
while queue:
    name = queue.popleft()
    for driver in drivers.get(name, []):
        if unit[driver] is None:
            unit[driver] = unit[name]
            queue.append(driver)
queue = collections.deque(name for name, value in unit.items() if value)
while queue:
    name = queue.popleft()
    for sink in loads.get(name, []):
        if unit[sink] is None:
            unit[sink] = unit[name]
            queue.append(sink)
counts = collections.Counter(value or "other" for value in unit.values())

# Geometry, in microns
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {name: layout.layer(index + 1, 0) for index, name in enumerate(UNIT_NAMES)}
macro_layer = layout.layer(20, 0)
stripe_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
pin_layers = {group: layout.layer(30 + index, 0) for index, (group, _, _) in enumerate(PIN_GROUPS)}
legend_layers = {name: layout.layer(40 + index, 0) for index, name in enumerate(UNIT_NAMES + ["macro", "stripe"])}

for name, master in logic.items():
    _, x, y, orientation = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master.startswith("fake"):
        frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.6, -0.6).to_itype(layout.dbu))
        top.shapes(macro_layer).insert(frame)
    else:
        top.shapes(layer_of[unit[name] or "other"]).insert(box)
for stripe in reserved:
    top.shapes(stripe_layer).insert(stripe)
top.shapes(die_layer).insert(db.Region(die.to_itype(layout.dbu)) - db.Region(die.enlarged(-0.3, -0.3).to_itype(layout.dbu)))


def pin_group(name):
    for group, _, prefix in PIN_GROUPS:
        if prefix and name.startswith(prefix):
            return group
    return PIN_GROUPS[-1][0]


generator = db.TextGenerator.default_generator()


def text(string, x, y, size, rotate=False):
    """Text of cap height size at x, y (lower left), as polygons."""
    region = generator.text(string, layout.dbu, size / 0.7)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
        region.move(-region.bbox().left, -region.bbox().bottom)
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    return region


def text_width(string, size):
    return generator.text(string, layout.dbu, size / 0.7).bbox().width() * layout.dbu


def draw(size):
    """Pins, labels and legend for a text height of size microns; returns the picture's box."""
    shapes = [top.shapes(layer) for layer in [text_layer, *pin_layers.values(), *legend_layers.values()]]
    for collection in shapes:
        collection.clear()
    tick = 1.6 * size
    pin_width = max(0.3, size / 12)
    for name, layer, x, y in pins:
        group = pin_group(name)
        if y <= die.bottom + 0.5:
            box = db.DBox(x - pin_width / 2, die.bottom - tick, x + pin_width / 2, die.bottom)
        elif y >= die.top - 0.5:
            box = db.DBox(x - pin_width / 2, die.top, x + pin_width / 2, die.top + tick)
        elif x <= die.left + 0.5:
            box = db.DBox(die.left - tick, y - pin_width / 2, die.left, y + pin_width / 2)
        else:
            box = db.DBox(die.right, y - pin_width / 2, die.right + tick, y + pin_width / 2)
        top.shapes(pin_layers[group]).insert(box)

    # pin groups along their edges
    gap = 0.6 * size
    for group, _, _ in PIN_GROUPS:
        spots = [(x, y, layer) for name, layer, x, y in pins if pin_group(name) == group]
        if not spots:
            continue
        layer = spots[0][2]
        label = f"{group} ({layer})"
        xs = [spot[0] for spot in spots]
        ys = [spot[1] for spot in spots]
        middle = (min(xs) + max(xs)) / 2
        if min(ys) >= die.top - 0.5:
            top.shapes(text_layer).insert(text(label, middle - text_width(label, size) / 2, die.top + tick + gap, size))
        elif max(ys) <= die.bottom + 0.5:
            # the two south groups meet in the middle, so each label keeps to its own half
            if middle < die.center().x:
                x = max(die.left, max(xs) - text_width(label, size))
            else:
                x = min(xs)
            top.shapes(text_layer).insert(text(label, x, die.bottom - tick - gap - size, size))
        else:
            middle = (min(ys) + max(ys)) / 2
            top.shapes(text_layer).insert(text(label, die.left - tick - gap - size * 1.2, middle - text_width(label, size) / 2, size, rotate=True))

    # title and legend under the die
    left = die.left
    top_of_title = die.top + tick + 2 * gap + size
    top.shapes(text_layer).insert(text(title, left, top_of_title + gap, size * 1.2))
    entries = [(name, name) for name in UNIT_NAMES]
    entries.append(("macro", "SRAM macro"))
    entries.append(("stripe", "M7 bus reservation"))
    column_width = max(text_width(label, size) for _, label in entries) + 4.5 * size
    columns = max(1, min(len(entries), int(die.width() // column_width)))
    column_width = die.width() / columns
    row_height = 1.8 * size
    first_row = die.bottom - tick - 3 * gap - 2.2 * size
    for index, (key, label) in enumerate(entries):
        column, row = index % columns, index // columns
        x = left + column * column_width
        y = first_row - row * row_height
        swatch = db.DBox(x, y, x + 1.6 * size, y + size)
        if key == "macro":
            frame = db.Region(swatch.to_itype(layout.dbu)) - db.Region(swatch.enlarged(-size / 6, -size / 6).to_itype(layout.dbu))
            top.shapes(legend_layers[key]).insert(frame)
        else:
            top.shapes(legend_layers[key]).insert(swatch)
        top.shapes(text_layer).insert(text(label, x + 2.2 * size, y, size))
    bottom = first_row - ((len(entries) - 1) // columns) * row_height - gap
    return db.DBox(die.left - tick - 2 * gap - 1.5 * size, bottom, die.right + tick + gap, top_of_title + 2 * gap + 1.2 * size)


# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, colour, frame=None, pattern=0):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int((frame or colour)[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


show(stripe_layer, "#d0d8e0", frame="#a0aab4", pattern=5)
show(legend_layers["stripe"], "#d0d8e0", frame="#a0aab4", pattern=5)
for name, colour, _ in UNITS:
    show(layer_of[name], colour)
    show(legend_layers[name], colour)
show(macro_layer, "#404040")
show(legend_layers["macro"], "#404040")
show(die_layer, "#404040")
for group, colour, _ in PIN_GROUPS:
    show(pin_layers[group], colour)
show(text_layer, "#000000")

for name, width in outputs:
    # text about 12 pixels high in the small picture, and smaller in relation in a large one
    size = max(8.0 * 1.2 * die.width() / width, 3.0)
    box = draw(size)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(name, width, height, 0, 2, 0, box, False)
    print(f"{name}: {width} x {height} px")
print("units: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in UNIT_NAMES))
