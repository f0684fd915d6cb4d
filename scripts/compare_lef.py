"""Compare a block's LEF with the LEF of the block whose place on the chip it takes.

python3 scripts/compare_lef.py REFERENCE_LEF LEF [--reference-manifest runs/views_d8.csv]
"""

import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("lef")
parser.add_argument("--reference-manifest", help="manifest that must list the reference LEF's size and SHA-256")
arguments = parser.parse_args()

SHOWN = 20

failures = 0
items = 0


def report(item, passed, text):
    global failures, items
    items += 1
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def read_lef(path):
    """Size, pins in file order (direction, use, shapes) and obstructions by layer of the one macro."""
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
                size = (round(float(words[1]), 3), round(float(words[3]), 3))
            elif keyword == "PIN":
                if words[1] in pins:
                    raise ValueError(f"{path}: pin {words[1]} given twice")
                pin = pins[words[1]] = {"direction": None, "use": "SIGNAL", "shapes": []}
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
                box = tuple(round(float(word), 3) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins, obstructions


def shapes_text(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in box)})" for layer, box in shapes[:3]) \
        + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for path in [arguments.reference, arguments.lef] + ([arguments.reference_manifest] if arguments.reference_manifest else []):
    if not os.path.isfile(path):
        print(f"FAIL input: {path} is missing")
        sys.exit(1)

# The reference must be the released LEF
if arguments.reference_manifest:
    name = os.path.basename(arguments.reference)
    rows = []
    with open(arguments.reference_manifest, newline="") as channel:
        lines = [line for line in channel if not line.startswith("#")]
        rows = [row for row in csv.DictReader(lines) if row.get("file") == name]
    if len(rows) != 1:
        report("reference", False, f"{arguments.reference_manifest} has {len(rows)} rows for {name}")
    else:
        row = rows[0]
        size = os.path.getsize(arguments.reference)
        digest = sha256(arguments.reference)
        report("reference", size == int(row["bytes"]) and digest == row["sha256"],
               f"{arguments.reference}: {size} bytes, sha256 {digest[:16]}; {arguments.reference_manifest}: "
               f"{row['bytes']} bytes, sha256 {row['sha256'][:16]} (run {row.get('run')}, commit {row.get('commit')})")

try:
    reference_size, reference_pins, reference_obstructions = read_lef(arguments.reference)
    size, pins, obstructions = read_lef(arguments.lef)
except (OSError, ValueError) as error:
    print(f"FAIL input: {error}")
    sys.exit(1)

# Outline
report("outline", size == reference_size,
       f"{size[0]:g} x {size[1]:g} um, reference {reference_size[0]:g} x {reference_size[1]:g} um")

# Pin names and their order in the file
missing = [name for name in reference_pins if name not in pins]
extra = [name for name in pins if name not in reference_pins]
report("pin names", not missing and not extra,
       f"{len(pins)} pins, reference {len(reference_pins)}"
       + (f", missing {' '.join(missing[:SHOWN])}" if missing else "")
       + (f", not in the reference {' '.join(extra[:SHOWN])}" if extra else ""))
common = [name for name in reference_pins if name in pins]
order = [name for name in pins if name in reference_pins]
first = next((index for index, (a, b) in enumerate(zip(common, order)) if a != b), None)
report("pin order", first is None,
       f"{len(common)} common pins in the same order" if first is None
       else f"position {first + 1} holds {order[first]}, the reference {common[first]}")

# Direction, use, layers and shapes of each pin
differing = []
for name in common:
    reference, pin = reference_pins[name], pins[name]
    faults = []
    if pin["direction"] != reference["direction"]:
        faults.append(f"direction {pin['direction']}, reference {reference['direction']}")
    if pin["use"] != reference["use"]:
        faults.append(f"use {pin['use']}, reference {reference['use']}")
    if pin["shapes"] != reference["shapes"]:
        faults.append(f"shapes {shapes_text(pin['shapes']) or 'none'}, reference {shapes_text(reference['shapes']) or 'none'}")
    if faults:
        differing.append((name, faults))
for name, faults in differing[:SHOWN]:
    print(f"FAIL pin {name}: {'; '.join(faults)}")
report("pin shapes", not differing,
       f"{len(common)} pins with the same direction, use, layers and shapes" if not differing
       else f"{len(differing)} of {len(common)} pins differ" + (f", the first {SHOWN} listed" if len(differing) > SHOWN else ""))

# M7 obstructions, whose gaps are the bus stripes
m7 = sorted(obstructions.get("M7", []))
reference_m7 = sorted(reference_obstructions.get("M7", []))
lost = [box for box in reference_m7 if box not in m7]
added = [box for box in m7 if box not in reference_m7]
report("m7 obstructions", reference_m7 and not lost and not added,
       f"{len(m7)} M7 obstructions, reference {len(reference_m7)}"
       + (f", missing {lost[:3]}" if lost else "") + (f", not in the reference {added[:3]}" if added else ""))

if failures:
    print(f"compare_lef: {failures} of {items} items fail against {arguments.reference}")
    sys.exit(1)
print(f"compare_lef: all {items} items pass against {arguments.reference}")
