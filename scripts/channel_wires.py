"""Signal wires in and across each bank channel of a routed DEF, on M4 to M6.

python3 scripts/channel_wires.py DEF MACRO_LEF...
"""

import re
import sys

def_file = sys.argv[1]
macro_lefs = sys.argv[2:]

RAM_MASTER = "fakeram_256x128"
HALO = 2.16

# Direction of each layer's tracks in ASAP7: M5 runs north to south, M4 and M6 east to west.
VERTICAL = {"M5"}
ALONG_LAYERS = ["M4", "M6"]
ACROSS_LAYERS = ["M5"]
LAYERS = ALONG_LAYERS + ACROSS_LAYERS


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_macros(paths):
    """Size and obstructed layers of every macro in the LEF files."""
    macros = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
            macros[name] = (float(size.group(1)), float(size.group(2)), layers)
    if RAM_MASTER not in macros:
        fail(f"no {RAM_MASTER} in {' '.join(paths)}")
    return macros


def via_rects(line, units):
    """Metal rectangles of one via of the VIAS section, by layer, in microns about its origin."""
    rects = {}
    for layer, x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
        rects.setdefault(layer, []).append(tuple(float(value) / units for value in (x0, y0, x1, y1)))
    layers = re.search(r"\+ LAYERS\s+(\S+)\s+\S+\s+(\S+)", line)
    if layers:
        cut = [float(value) / units for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", line).groups()]
        spacing = [float(value) / units for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", line).groups()]
        enclosure = [float(value) / units for value in re.search(r"ENCLOSURE((?:\s+\d+){4})", line).group(1).split()]
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", line)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        for layer, (enclose_x, enclose_y) in zip(layers.groups(), (enclosure[0:2], enclosure[2:4])):
            half_x = width / 2 + enclose_x
            half_y = height / 2 + enclose_y
            rects.setdefault(layer, []).append((-half_x, -half_y, half_x, half_y))
    return rects


def read_def(path, macros):
    """RAM origins, tracks, blocked shapes and signal wire segments on LAYERS, in microns. Supply
    shapes and macro obstructions count as blocked."""
    units = None
    core = None
    rams = []
    tracks = {}
    vias = {}
    supply = {layer: [] for layer in LAYERS}
    wires = {layer: [] for layer in LAYERS}
    unparsed = []
    section = None
    statement = ""
    net = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW" and section is None:
                x, y = float(words[3]) / units, float(words[4]) / units
                core = (x, y, x, y) if core is None else (min(core[0], x), min(core[1], y), core[2], max(core[3], y))
            elif words[0] == "TRACKS" and words[-2] in LAYERS:
                vertical = words[-2] in VERTICAL
                if (words[1] == "X") == vertical:
                    tracks[words[-2]] = (float(words[2]) / units, int(words[4]), float(words[6]) / units)
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name = statement.split()[1]
                    vias[name] = via_rects(statement, units)
                    statement = ""
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macros:
                placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
                width, height, layers = macros[words[2]]
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                for layer in layers & set(LAYERS):
                    supply[layer].append((x, y, x + width, y + height))
                if words[2] == RAM_MASTER:
                    rams.append((x, y))
            elif section == "SPECIALNETS":
                read_supply(line, units, vias, supply)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] == "+" and len(words) > 1 and words[1] == "ROUTED":
                    words = words[2:]
                elif words[0] == "NEW":
                    words = words[1:]
                else:
                    continue
                if not read_wire(words, units, net, wires):
                    unparsed.append(line.strip())
    return units, core, rams, tracks, supply, wires, unparsed


def points_of(words, units):
    """Points of a routing statement, with * repeating the last coordinate, and the via if any."""
    points = []
    via = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            index += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", ";"):
            index += 1
        elif word == "VIRTUAL":
            return None, None
        else:
            via = word
            index += 1
    return points, via


def read_wire(words, units, net, wires):
    layer = words[0]
    rest = words[1:]
    if layer not in LAYERS:
        return True
    if rest and rest[0] == "RECT":
        return True
    points, via = points_of(rest, units)
    if points is None:
        return False
    for start, end in zip(points, points[1:]):
        if start[0] != end[0] and start[1] != end[1]:
            return False
        wires[layer].append((net, min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    return True


def read_supply(line, units, vias, supply):
    match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
    if not match:
        return
    layer, width, rest = match.group(1), float(match.group(2)) / units, match.group(3)
    rest = re.sub(r"\+\s+SHAPE\s+\S+", "", rest)
    points, via = points_of(rest.replace("(", " ( ").replace(")", " ) ").split(), units)
    if not points:
        return
    if via:
        for via_layer, rects in vias.get(via, {}).items():
            if via_layer in supply:
                x, y = points[-1]
                for x0, y0, x1, y1 in rects:
                    supply[via_layer].append((x + x0, y + y0, x + x1, y + y1))
    elif layer in supply:
        for start, end in zip(points, points[1:]):
            half = width / 2
            supply[layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                  max(start[0], end[0]) + half, max(start[1], end[1]) + half))


macros = read_macros(macro_lefs)
units, core, rams, tracks, supply, wires, unparsed = read_def(def_file, macros)
if units is None or core is None:
    fail(f"{def_file} has no UNITS or no ROW")
if len(rams) < 2 or len(rams) % 2:
    fail(f"{len(rams)} {RAM_MASTER} in {def_file}, not pairs")
if unparsed:
    fail(f"{len(unparsed)} routing statements not understood, first: {unparsed[0]}")
for layer in LAYERS:
    if layer not in tracks:
        fail(f"no {layer} tracks in {def_file}")
    if not wires[layer]:
        fail(f"no routed signal wire on {layer} in {def_file}")

ram_width, ram_height = macros[RAM_MASTER][:2]
rams.sort()
row_y0 = rams[0][1]
row_y1 = row_y0 + ram_height
row_middle = (row_y0 + row_y1) / 2
channels = []
for index in range(0, len(rams), 2):
    west, east = rams[index][0], rams[index + 1][0]
    channels.append({"west": west, "x0": west + ram_width, "x1": east, "east": east + ram_width})
bands = {"south": (core[1], row_y0 - HALO), "row": (row_y0 - HALO, row_y1 + HALO)}


def track_list(layer, low, high):
    origin, count, step = tracks[layer]
    first = max(0, int((low - origin) / step))
    return [origin + step * i for i in range(first, count) if low <= origin + step * i < high]


def free_tracks(layer, low, high, span_low, span_high):
    """Tracks of a layer from low to high that no blocked shape touches between span_low and span_high."""
    vertical = layer in VERTICAL
    blocked = set()
    for x0, y0, x1, y1 in supply[layer]:
        across = (x0, x1) if vertical else (y0, y1)
        along = (y0, y1) if vertical else (x0, x1)
        if along[1] <= span_low or along[0] >= span_high or across[1] <= low or across[0] >= high:
            continue
        for track in track_list(layer, across[0], across[1]):
            blocked.add(round(track, 4))
    all_tracks = track_list(layer, low, high)
    return len(all_tracks), len([track for track in all_tracks if round(track, 4) not in blocked])


def crossing(layer, position, low, high):
    """Nets and tracks of a layer's wires that cross a line at position, between low and high."""
    vertical = layer in VERTICAL
    nets = set()
    used = set()
    for net, x0, y0, x1, y1 in wires[layer]:
        across = x0 if vertical else y0
        along = (y0, y1) if vertical else (x0, x1)
        if low <= across < high and along[0] < position < along[1]:
            nets.add(net)
            used.add(round(across, 4))
    return nets, used


def box_length(layer, x0, y0, x1, y1):
    vertical = layer in VERTICAL
    total = 0.0
    for net, wx0, wy0, wx1, wy1 in wires[layer]:
        if vertical and x0 <= wx0 < x1:
            total += max(0.0, min(wy1, y1) - max(wy0, y0))
        elif not vertical and y0 <= wy0 < y1:
            total += max(0.0, min(wx1, x1) - max(wx0, x0))
    return total


print(f"routed DEF {def_file}")
print(f"RAM row {row_y0:.2f} to {row_y1:.2f} um, middle {row_middle:.2f} um; "
      f"south strip {bands['south'][0]:.2f} to {bands['south'][1]:.2f} um")
print()
print("North to south, M5 at the row's middle: tracks, tracks clear of supply and macros over the row,"
      " and tracks and nets used")
print(f"{'channel':<8} {'x_um':<8} {'channel tracks/clear/used/nets':<32} {'RAM pair tracks/clear/used/nets':<32}")
for index, channel in enumerate(channels):
    line = f"{index:<8} {(channel['x0'] + channel['x1']) / 2:<8.2f} "
    pieces = {"channel": [(channel["x0"], channel["x1"])],
              "pair": [(channel["west"], channel["x0"]), (channel["x1"], channel["east"])]}
    for name, spans in pieces.items():
        total = clear = used = 0
        nets = set()
        for low, high in spans:
            count, free = free_tracks("M5", low, high, row_y0, row_y1)
            total += count
            clear += free
            crossing_nets, crossing_tracks = crossing("M5", row_middle, low, high)
            used += len(crossing_tracks)
            nets |= crossing_nets
        line += f"{f'{total}/{clear}/{used}/{len(nets)}':<32} "
    print(line.rstrip())

print()
print("East to west at each channel's centreline: tracks clear of supply and macros across the channel,"
      " and tracks and nets used")
header = "".join(f"{f'{band} {layer} clear/used/nets':<26}" for band in bands for layer in ALONG_LAYERS)
print(f"{'channel':<8} {'x_um':<8} {header}")
for index, channel in enumerate(channels):
    centre = (channel["x0"] + channel["x1"]) / 2
    line = f"{index:<8} {centre:<8.2f} "
    for band, (low, high) in bands.items():
        for layer in ALONG_LAYERS:
            count, clear = free_tracks(layer, low, high, channel["x0"], channel["x1"])
            nets, used = crossing(layer, centre, low, high)
            line += f"{f'{clear}/{len(used)}/{len(nets)}':<26}"
    print(line.rstrip())

print()
print("Inside each channel over the RAM row: wire length and its share of the clear tracks' length")
print(f"{'channel':<8} {'M5 um':<10} {'M5 share':<10} {'M6 um':<10} {'M6 share':<10}")
for index, channel in enumerate(channels):
    line = f"{index:<8} "
    for layer in ("M5", "M6"):
        length = box_length(layer, channel["x0"], row_y0, channel["x1"], row_y1)
        if layer in VERTICAL:
            count, clear = free_tracks(layer, channel["x0"], channel["x1"], row_y0, row_y1)
            capacity = clear * (row_y1 - row_y0)
        else:
            count, clear = free_tracks(layer, row_y0, row_y1, channel["x0"], channel["x1"])
            capacity = clear * (channel["x1"] - channel["x0"])
        line += f"{length:<10.0f} {f'{100 * length / capacity:.1f}%':<10} "
    print(line.rstrip())
