"""Check the block's LEF abstract against the layout it was written from.

python3 scripts/check_lef.py LEF DEF
"""

import re
import sys

lef_file, def_file = sys.argv[1:3]

# pin groups: side and layer
GROUPS = [
    ("member", r"mbr_", "south", "M5"),
    ("egress", r"eg_", "south", "M5"),
    ("host-write", r"hw_", "north", "M5"),
    ("clock and reset", r"(clk|rst_n)$", "west", "M4"),
    ("scan", r"scan_", "west", "M4"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]

failures = 0
items = 0


def report(item, passed, text):
    global failures, items
    items += 1
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def read_def(path):
    """Die, signal pin names and M7 blockages of a DEF, in microns."""
    die = None
    units = 1000.0
    pins = set()
    reserved = []
    section = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "M7"]:
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                reserved.append(tuple(numbers[:4]))
    return die, pins - set(SUPPLIES), reserved


def read_lef(path):
    """Size, pins (direction, use, shapes by layer) and obstructions by layer of the one macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as channel:
        for line in channel:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], {"use": "SIGNAL", "direction": None, "shapes": []})
            elif keyword == "OBS":
                in_obs = True
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "END" and pin is not None and len(words) > 1:
                pin = None
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    return size, pins, obstructions


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def uncovered_width(boxes, x0, x1, y0, y1):
    """Width of the x range [x0, x1] that no box covers over the full height y0 to y1."""
    spans = sorted((max(b[0], x0), min(b[2], x1)) for b in boxes if b[1] <= y0 and b[3] >= y1 and b[2] > x0 and b[0] < x1)
    gap = 0.0
    x = x0
    for start, end in spans:
        if start > x:
            gap += start - x
        x = max(x, end)
    return gap + max(0.0, x1 - x)


die, def_pins, reserved = read_def(def_file)
size, pins, obstructions = read_lef(lef_file)
if die is None or size is None:
    print(f"FAIL input: no die in {def_file} or no SIZE in {lef_file}")
    sys.exit(1)
width, height = die[2] - die[0], die[3] - die[1]
tolerance = 0.001

# Outline
report("outline", abs(size[0] - width) < tolerance and abs(size[1] - height) < tolerance,
       f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

# Signal pins against the layout's ports
signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
missing = sorted(def_pins - signal_pins)
extra = sorted(signal_pins - def_pins)
report("ports", not missing and not extra,
       f"{len(signal_pins)} signal pins for {len(def_pins)} ports"
       + (f", missing {' '.join(missing[:5])}" if missing else "")
       + (f", not in the layout {' '.join(extra[:5])}" if extra else ""))


def side_of(box):
    if box[1] <= tolerance:
        return "south"
    if box[3] >= height - tolerance:
        return "north"
    if box[0] <= tolerance:
        return "west"
    if box[2] >= width - tolerance:
        return "east"
    return "inside"


# Sides and layers by group
grouped = set()
for group, pattern, side, layer in GROUPS:
    names = sorted(name for name in signal_pins if re.match(pattern, name))
    grouped.update(names)
    wrong = [f"{name} ({'/'.join(sorted({shape[0] + ' ' + side_of(shape[1]) for shape in pins[name]['shapes']}) or ['no shape'])})"
             for name in names
             if not pins[name]["shapes"] or any(shape[0] != layer or side_of(shape[1]) != side for shape in pins[name]["shapes"])]
    report(f"pins {group}", names and not wrong,
           f"{len(names)} pins on the {side} edge on {layer}" if names and not wrong
           else f"{len(wrong)} of {len(names)} pins off the {side} edge or {layer}: {', '.join(wrong[:5])}")
stray = sorted(signal_pins - grouped)
report("pins grouped", not stray, "every signal pin belongs to a group" if not stray else f"no group for {' '.join(stray[:5])}")

# Supply pins
for name, use in SUPPLIES.items():
    pin = pins.get(name)
    layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
    report(f"supply {name}", pin is not None and pin["use"] == use and layers == ["M9"],
           f"USE {pin['use'] if pin else 'none'}, {len(pin['shapes']) if pin else 0} shapes on {', '.join(layers) or 'no layer'}")
supply_boxes = [shape[1] for name in SUPPLIES if name in pins for shape in pins[name]["shapes"]]
blocked = [box for box in obstructions.get("M9", []) if any(overlap(box, pin_box) for pin_box in supply_boxes)]
report("supply open", not blocked, f"{len(blocked)} M9 obstructions over the supply pins")

# M7 reservation
report("m7 reservation in layout", bool(reserved), f"{len(reserved)} M7 stripes in {def_file}")
closed = [(stripe, box) for stripe in reserved for box in obstructions.get("M7", []) if overlap(stripe, box)]
reserved_share = 100.0 * sum(stripe[2] - stripe[0] for stripe in reserved) / width
report("m7 stripes open", reserved and not closed,
       f"{len(reserved)} stripes, {reserved_share:.1f}% of the width, no M7 obstruction over them" if not closed
       else f"{len(closed)} M7 obstructions over the stripes, as {closed[0][1]} over {closed[0][0]}")
report("m7 share", reserved_share >= 100.0 / 3, f"{reserved_share:.2f}% of M7 reserved (a third at least)")
open_m7 = uncovered_width(obstructions.get("M7", []) + reserved, die[0], die[2], die[1], die[3])
report("m7 rest covered", open_m7 < tolerance, f"{open_m7:.3f} um of M7 outside the stripes without obstruction")

# Layers that the parent must not route over
for layer in COVERED_LAYERS:
    gap = uncovered_width(obstructions.get(layer, []), die[0], die[2], die[1], die[3])
    report(f"obstruction {layer}", gap < tolerance, f"{gap:.3f} um of the width open")

if failures:
    print(f"check_lef: {failures} of {items} items fail")
    sys.exit(1)
print(f"check_lef: all {items} items pass")
