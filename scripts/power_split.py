"""Split a sign-off power report by unit and by kind, with each RAM's clock-pin charge.

python3 scripts/power_split.py RUN_FOLDER [--netlist FILE] [--out FILE] [--command TEXT] [--commit TEXT]
"""

import argparse
import collections
import gzip
import json
import os
import re
import sys

TOLERANCE_PCT = 0.5

# cells named by hierarchy or by the flow
NAMED_UNITS = [
    (r"g_bank\[(\d+)\]\.", "bank {0}"),
    (r"u_hw_ingress\.", "host ingress"),
    (r"u_mbr_ingress\.", "member ingress"),
    (r"u_cfg_decoder\.", "configuration decoder"),
    (r"u_tracker\.", "stripe tracker"),
    (r"u_alloc\.", "allocator and crossbar"),
    (r"u_egress\.u_crc(_clock_gate)?\.", "CRC"),
    (r"u_egress\.", "egress"),
    (r"(u_reset_sync|u_host_reset_sync)\.", "reset synchronizers"),
    (r"(clkbuf_|clock_(root|feed|spine|tap|north|pad))", "clock tree"),
    (r".*_clock_(buffer|delay\d*)$", "clock tree"),
    (r"spare_\d+_", "spares"),
    (r"(scan_en_gate_buffer|scan_en_buffer|scan_in_buffer_)\d*", "scan"),
    (r"(FILLER_|TAP)", "fillers and taps"),
]
NAMED_UNITS = [(re.compile(pattern), unit) for pattern, unit in NAMED_UNITS]

# cells that the flow or synthesis named without a unit
UNNAMED_CLASSES = [
    (r"_\d+_$", "synthesized gates"),
    (r"rebuffer\d+$", "rebuffer"),
    (r"hold\d+$", "hold"),
    (r"input\d+$", "input"),
    (r"output\d+$", "output"),
    (r"remap\d+$", "remap"),
    (r"load_slew\d+$", "load_slew"),
    (r"port_hold\d+$", "port_hold"),
]
UNNAMED_CLASSES = [(re.compile(pattern), name) for pattern, name in UNNAMED_CLASSES]

UNIT_ORDER = ["host ingress", "member ingress", "configuration decoder", "stripe tracker",
              "allocator and crossbar"] + [f"bank {index}" for index in range(8)] + \
             ["CRC", "egress", "clock tree", "spares", "reset synchronizers", "scan",
              "fillers and taps", "not reached"]

KINDS = ["RAM", "clock network", "registers", "combinational", "leakage"]
GROUP_OF_KIND = {"RAM": "macro_power_mw", "clock network": "clock_power_mw",
                 "registers": "sequential_power_mw", "combinational": "combinational_power_mw"}

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# the enable that says a RAM port acts at this clock edge
ENABLE_OF_CLOCK_PIN = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

THRESHOLDS = [("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")]


class SplitError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise SplitError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        return channel.read()


def within(part, whole):
    return whole != 0 and abs(part - whole) / abs(whole) * 100 <= TOLERANCE_PCT


# sign-off figures
def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise SplitError(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SplitError(f"{path} has no figures")
    values = {}
    for name in REPORT_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise SplitError(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


# per-instance power
def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise SplitError(f"{path}: line 1 is not the header {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError(f"{path}: line {number} cannot be parsed: {line!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise SplitError(f"{path}: line {number} cannot be parsed: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise SplitError(f"{path}: line {number}: its parts do not add to its total")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


# the sign-off's own groups and clock
def read_groups(path):
    sequential, clock, clocks = set(), set(), []
    finished = False
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        if line.startswith("GROUP sequential "):
            sequential.add(line[len("GROUP sequential "):])
        elif line.startswith("GROUP clock "):
            clock.add(line[len("GROUP clock "):])
        elif line.startswith("CLOCK "):
            words = line.split()
            if len(words) != 4:
                raise SplitError(f"{path}: line {number} cannot be parsed: {line!r}")
            clocks.append((words[1], float(words[2])))
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished:
        raise SplitError(f"{path} did not finish")
    if not sequential or not clock or not clocks:
        raise SplitError(f"{path} lacks its GROUP or CLOCK lines")
    if len(clocks) != 1:
        raise SplitError(f"{path} names {len(clocks)} clocks, the split expects one")
    return sequential, clock, clocks[0]


# toggle rate and static probability per pin
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = read_text(path).split("\n")
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        if line == "":
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise SplitError(f"{path}: line {number} cannot be parsed: {line!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise SplitError(f"{path}: line {number} cannot be parsed: {line!r}")
    else:
        raise SplitError(f"{path} ends without the block that applies it")
    return activity


# Liberty: pin directions of every cell
LIBERTY_ITEM = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')


def read_directions(path, directions):
    cell = pin = None
    for match in LIBERTY_ITEM.finditer(read_text(path)):
        group, name, direction = match.groups()
        if group == "cell":
            cell, pin = name, None
            directions[cell] = {}
        elif group in ("pin", "bus"):
            pin = name
        elif group == "pg_pin":
            pin = None
        elif cell is not None and pin is not None:
            directions[cell][pin] = direction


# Liberty: internal energy per rise and fall of each macro clock pin, in joules
def read_clock_energy(path, energy):
    text = read_text(path)
    voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
    if not voltage or not capacitance:
        raise SplitError(f"{path}: no voltage or capacitance unit")
    unit = (1e-3 if voltage.group(1) else 1.0) ** 2 * (1e-12 if capacitance.group(1) == "pf" else 1e-15)
    cell = pin = section = None
    depth = pin_depth = 0
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            cell = match.group(1)
            energy[cell] = {}
        match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match and cell is not None:
            pin, pin_depth = match.group(2), depth
        if pin is not None:
            if re.match(r"clock\s*:\s*true", stripped):
                energy[cell][pin] = []
            match = re.match(r"(rise_power|fall_power)\s*\(", stripped)
            if match:
                section = match.group(1)
            match = re.match(r'values\s*\(\s*"([^"]+)"', stripped)
            if match and section and pin in energy[cell]:
                numbers = [float(word) for word in match.group(1).split(",")]
                energy[cell][pin].append(sum(numbers) / len(numbers) * unit)
                section = None
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if cell is None:
        raise SplitError(f"{path}: no cell")


# flat netlist
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]])")


def tokens_of(text, where):
    position, tokens = 0, []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise SplitError(f"{where}: cannot parse {text[position:position + 60]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def net_names(tokens, where):
    names, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d", token):
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 3 < len(tokens) + 1 and tokens[index + 1:index + 2] == ["["]:
            if index + 3 >= len(tokens) or tokens[index + 3] != "]" or not tokens[index + 2].isdigit():
                raise SplitError(f"{where}: cannot parse the bit select of {name}")
            name += f"[{tokens[index + 2]}]"
            index += 3
        names.append(name)
        index += 1
    return names


def read_netlist(path, directions):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    instances = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    aliases = []
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise SplitError(f"{path} does not end with endmodule")
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("module ") or statement.startswith("wire "):
            continue
        if statement.startswith("input ") or statement.startswith("output "):
            direction, rest = statement.split(None, 1)
            match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)$", rest)
            if not match:
                raise SplitError(f"{path}: cannot parse {statement!r}")
            bits = [""]
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                net = match.group(3) + bit
                (drivers if direction == "input" else loads)[net].append(None)
            continue
        if statement.startswith("assign "):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise SplitError(f"{path}: cannot parse {statement!r}")
            left = net_names(tokens_of(match.group(1), path), path)
            right = net_names(tokens_of(match.group(2), path), path)
            if len(left) != 1 or len(right) != 1:
                raise SplitError(f"{path}: cannot parse {statement!r}")
            aliases.append((left[0], right[0]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SplitError(f"{path}: cannot parse {statement[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell not in directions:
            raise SplitError(f"{path}: cell {cell} of {name} is in no Liberty file the sign-off read")
        tokens = tokens_of(body, f"{path}: {name}")
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                raise SplitError(f"{path}: {name}: cannot parse its connections")
            pin = tokens[index + 1]
            depth, end = 0, index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(tokens):
                    raise SplitError(f"{path}: {name}: unbalanced connection of {pin}")
            pins[pin] = net_names(tokens[index + 3:end], f"{path}: {name}")
            index = end + 1
        outputs, inputs = [], []
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise SplitError(f"{path}: {name}: cell {cell} has no pin {pin}")
            (outputs if direction == "output" else inputs).extend(nets)
        instances[name] = (cell, inputs, outputs)
        for net in outputs:
            drivers[net].append(name)
        for net in inputs:
            loads[net].append(name)

    # an assigned output port is one more load of its source net
    for port, source in aliases:
        loads[source].extend(loads.pop(port, []))
    return instances, drivers, loads


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def unnamed_class(name):
    for pattern, label in UNNAMED_CLASSES:
        if pattern.match(name):
            return label
    return None


def majority(shares):
    counts = collections.Counter()
    for share in shares:
        if share:
            counts.update(share)
    if not counts:
        return None
    top = max(counts.values())
    tied = sorted(unit for unit, count in counts.items() if count >= top - 1e-9)
    return {unit: 1.0 / len(tied) for unit in tied}


# An unnamed cell takes the unit that most of its loads have, counting only loads that
# already have one, level by level back from the named cells, so it joins the nearest
# registers or named cells that it feeds, and a tie splits it evenly between the units.
# A cell whose output reaches none (an output buffer, for instance) then takes the unit
# of its drivers in the same way, forward.
def assign_by_connectivity(unit_of, unnamed, instances, drivers, loads):
    how = {}
    frontier = [name for name in unit_of]
    while frontier:
        candidates = set()
        for name in frontier:
            if name not in instances:
                continue
            for net in instances[name][1]:
                for driver in drivers.get(net, []):
                    if driver in unnamed and driver not in unit_of:
                        candidates.add(driver)
        settled = {}
        for name in candidates:
            unit = majority(unit_of.get(load) for net in instances[name][2] for load in loads.get(net, []))
            if unit:
                settled[name] = unit
        unit_of.update(settled)
        how.update((name, "loads") for name in settled)
        frontier = list(settled)

    frontier = [name for name in unit_of]
    while frontier:
        candidates = set()
        for name in frontier:
            if name not in instances:
                continue
            for net in instances[name][2]:
                for load in loads.get(net, []):
                    if load in unnamed and load not in unit_of:
                        candidates.add(load)
        settled = {}
        for name in candidates:
            unit = majority(unit_of.get(driver) for net in instances[name][1] for driver in drivers.get(net, []))
            if unit:
                settled[name] = unit
        unit_of.update(settled)
        how.update((name, "drivers") for name in settled)
        frontier = list(settled)
    return how


def threshold_of(cell, macros):
    if cell in macros:
        return "RAM"
    for suffix, name in THRESHOLDS:
        if cell.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    parser.add_argument("--command", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--name", default="")
    arguments = parser.parse_args()
    run = arguments.run
    netlist = arguments.netlist or os.path.join(run, "layout", "final.v")
    failures = []

    report = read_report(run)
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    sequential, clock_cells, (clock_name, clock_period) = read_groups(os.path.join(run, "power", "clocks.log"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))

    # Liberty files, as the sign-off's power script lists them
    script = read_text(os.path.join(run, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        raise SplitError(f"{run}/power/power.tcl: no Liberty list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    directions, energy = {}, {}
    for library in libraries:
        read_directions(library, directions)
        if re.match(r"macro\d*\.lib$", os.path.basename(library)):
            read_clock_energy(library, energy)
    macros = set(energy)
    if not macros:
        raise SplitError("no macro Liberty file among the sign-off's libraries")

    instances, drivers, loads = read_netlist(netlist, directions)

    # units by name
    unit_of, unnamed, unknown = {}, {}, []
    for name, (cell, *_) in rows.items():
        unit = named_unit(name)
        if unit:
            unit_of[name] = {unit: 1.0}
            continue
        label = unnamed_class(name)
        if label is None:
            unknown.append(name)
            continue
        if name not in instances:
            failures.append(f"{name} is not in {netlist}")
        unnamed[name] = label
    if unknown:
        raise SplitError(f"{len(unknown)} cells follow no naming rule, for example {unknown[0]}")
    how = assign_by_connectivity(unit_of, unnamed, instances, drivers, loads)
    for name in unnamed:
        if name not in unit_of:
            unit_of[name] = {"not reached": 1.0}
            how[name] = "none"

    # sums by unit and kind
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.Counter()
    group_total = collections.Counter()
    by_threshold = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.defaultdict(lambda: collections.Counter())
    parts = collections.Counter()
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell in macros:
            kind = "RAM"
        elif name in clock_cells:
            kind = "clock network"
        elif name in sequential:
            kind = "registers"
        else:
            kind = "combinational"
        dynamic = (internal + switching) * 1e3
        for unit, share in unit_of[name].items():
            by_unit[unit][kind] += dynamic * share
            by_unit[unit]["leakage"] += leakage * 1e3 * share
            if unit != "fillers and taps":
                by_unit[unit]["cells"] += share
        by_kind[kind] += dynamic
        by_kind["leakage"] += leakage * 1e3
        group_total[kind] += dynamic + leakage * 1e3
        threshold = threshold_of(cell, macros)
        by_threshold[threshold]["leakage"] += leakage * 1e3
        by_threshold[threshold]["cells"] += 0 if "fillers and taps" in unit_of[name] else 1
        parts["internal"] += internal * 1e3
        parts["switching"] += switching * 1e3
        parts["leakage"] += leakage * 1e3
        if name in unnamed:
            by_class[unnamed[name]]["cells"] += 1
            by_class[unnamed[name]]["mW"] += (internal + switching + leakage) * 1e3
            by_class[unnamed[name]][how[name]] += 1

    power = report["power_mw"]
    unit_sum = sum(sum(value for key, value in totals.items() if key != "cells") for totals in by_unit.values())
    kind_sum = sum(by_kind.values())
    if not within(unit_sum, power):
        failures.append(f"the units add up to {unit_sum:.3f} mW, not to power_mw {power:.3f} mW within {TOLERANCE_PCT}%")
    if not within(kind_sum, power):
        failures.append(f"the kinds add up to {kind_sum:.3f} mW, not to power_mw {power:.3f} mW within {TOLERANCE_PCT}%")
    for kind, figure in GROUP_OF_KIND.items():
        if not within(group_total[kind], report[figure]):
            failures.append(f"{kind} with its leakage is {group_total[kind]:.3f} mW, not {figure} {report[figure]:.3f} mW")
    for part in ("internal", "switching", "leakage"):
        figure = report[f"{part}_power_mw"]
        if not within(parts[part], figure):
            failures.append(f"{part} power adds up to {parts[part]:.3f} mW, not {part}_power_mw {figure:.3f} mW")

    # RAMs
    clock_rate = 2.0 / clock_period
    rams = []
    for name, (cell, internal, switching, leakage) in sorted(rows.items()):
        if cell not in macros:
            continue
        pins = energy[cell]
        if not pins:
            failures.append(f"{cell} has no clock pin in its Liberty view")
        for pin, values in sorted(pins.items()):
            if len(values) != 2:
                raise SplitError(f"{cell}.{pin}: expected a rise and a fall energy, found {len(values)}")
            enable = ENABLE_OF_CLOCK_PIN.get(pin)
            if enable is None:
                raise SplitError(f"{cell}.{pin}: no enable is known for this clock pin")
            for needed in (pin, enable):
                if f"{name}.{needed}" not in activity:
                    raise SplitError(f"no activity for {name}.{needed}")
            rate = activity[f"{name}.{pin}"][0]
            busy = activity[f"{name}.{enable}"][1]
            per_cycle = sum(values)
            charge = per_cycle * rate / 2 * 1e3
            duty = rate / clock_rate
            idle = max(0.0, per_cycle * clock_rate / 2 * (duty - busy) * 1e3)
            rams.append((name, "+".join(unit_of[name]), pin, enable, charge, duty, busy, idle))
        pin_charge = sum(row[4] for row in rams if row[0] == name)
        if pin_charge > internal * 1e3 * (1 + TOLERANCE_PCT / 100):
            failures.append(f"{name}: clock-pin charge {pin_charge:.3f} mW exceeds its internal power {internal * 1e3:.3f} mW")
    if not rams:
        failures.append("no RAM in the report")

    # tables
    out = []
    title = f"Power split of {arguments.name}" if arguments.name else "Power split"
    out.append(f"{title}, sign-off power at TT on the workload")
    if arguments.command:
        out.append(f"Written by: {arguments.command}")
    if arguments.commit:
        out.append(f"Commit: {arguments.commit}")
    out.append(f"Sign-off run folder: {os.path.realpath(run)}")
    out.append(f"Netlist: {os.path.realpath(netlist)}")
    out.append(f"Clock: {clock_name} at {clock_period * 1e9:.3f} ns")
    out.append("")

    out.append("By unit (mW)")
    header = f"{'unit':24s} {'cells':>7s} " + " ".join(f"{kind:>13s}" for kind in KINDS) + f" {'total':>9s} {'share':>7s}"
    out.append(header)
    out.append("-" * len(header))
    seen = [unit for unit in UNIT_ORDER if unit in by_unit] + sorted(set(by_unit) - set(UNIT_ORDER))
    for unit in seen:
        totals = by_unit[unit]
        total = sum(totals[kind] for kind in KINDS)
        out.append(f"{unit:24s} {totals['cells']:7.0f} " + " ".join(f"{totals[kind]:13.3f}" for kind in KINDS)
                   + f" {total:9.3f} {total / power * 100:6.1f}%")
    out.append("-" * len(header))
    out.append(f"{'sum':24s} {sum(totals['cells'] for totals in by_unit.values()):7.0f} "
               + " ".join(f"{sum(totals[kind] for totals in by_unit.values()):13.3f}" for kind in KINDS)
               + f" {unit_sum:9.3f} {unit_sum / power * 100:6.1f}%")
    out.append(f"{'sign-off power_mw':24s} {'':7s} " + " ".join(f"{'':13s}" for kind in KINDS) + f" {power:9.3f}")
    out.append("")

    out.append("By kind (mW)")
    header = f"{'kind':16s} {'mW':>9s} {'share':>7s}   {'with leakage':>12s}  sign-off figure"
    out.append(header)
    out.append("-" * len(header))
    for kind in KINDS:
        line = f"{kind:16s} {by_kind[kind]:9.3f} {by_kind[kind] / power * 100:6.1f}%"
        if kind in GROUP_OF_KIND:
            figure = GROUP_OF_KIND[kind]
            line += f"   {group_total[kind]:12.3f}  {figure} {report[figure]:.3f}"
        out.append(line)
    out.append("-" * len(header))
    out.append(f"{'sum':16s} {kind_sum:9.3f} {kind_sum / power * 100:6.1f}%")
    out.append(f"{'sign-off power_mw':16s} {power:9.3f}")
    out.append("")

    out.append("Leakage by threshold voltage (mW)")
    for threshold in ("RAM", "RVT", "LVT", "SLVT", "other"):
        if threshold in by_threshold:
            totals = by_threshold[threshold]
            out.append(f"{threshold:16s} {totals['cells']:7d} cells {totals['leakage']:9.3f}")
    out.append("")

    out.append("RAMs: clock-pin charge from the view's energy and the pin's toggle rate (mW)")
    header = (f"{'instance':36s} {'unit':8s} {'total':>7s} {'pin':>5s} {'charge':>7s} {'clock':>6s}"
              f" {'enable':>7s} {'busy':>6s} {'idle':>7s}")
    out.append(header)
    out.append("-" * len(header))
    for name, unit, pin, enable, charge, duty, busy, idle in rams:
        cell, internal, switching, leakage = rows[name]
        total = (internal + switching + leakage) * 1e3
        out.append(f"{name:36s} {unit:8s} {total:7.3f} {pin:>5s} {charge:7.3f} {duty:6.3f}"
                   f" {enable:>7s} {busy:6.3f} {idle:7.3f}")
    out.append("-" * len(header))
    ram_total = sum(sum(rows[name][1:]) * 1e3 for name in {row[0] for row in rams})
    out.append(f"{'sum':36s} {'':8s} {ram_total:7.3f} {'':5s} {sum(row[4] for row in rams):7.3f}"
               f" {'':6s} {'':7s} {'':6s} {sum(row[7] for row in rams):7.3f}")
    idle_by_unit = collections.Counter()
    for row in rams:
        idle_by_unit[row[1]] += row[7]
    out.append("idle charge by unit: " + ", ".join(f"{unit} {idle:.3f}" for unit, idle in idle_by_unit.items()))
    out.append("clock: the pin's toggle rate over the clock's. busy: static probability of the enable.")
    out.append("idle: charge at edges without access, view energy x clock rate x (clock - busy).")
    out.append("")

    out.append("Cells without a unit in their name, placed by connectivity")
    out.append(f"{'name':18s} {'cells':>7s} {'mW':>8s} {'by loads':>9s} {'by drivers':>11s} {'none':>6s}")
    for label, totals in sorted(by_class.items(), key=lambda item: -item[1]["mW"]):
        out.append(f"{label:18s} {totals['cells']:7d} {totals['mW']:8.3f} {totals['loads']:9d}"
                   f" {totals['drivers']:11d} {totals['none']:6d}")
    out.append("")

    out.append(f"Checks ({TOLERANCE_PCT}%): units {unit_sum:.3f} and kinds {kind_sum:.3f} against power_mw {power:.3f}; "
               + ("all pass" if not failures else f"{len(failures)} fail"))
    text = "\n".join(out) + "\n"

    if arguments.out and not failures:
        with open(arguments.out, "w") as channel:
            channel.write(text)
    sys.stdout.write(text)
    for failure in failures:
        print(f"power-split: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SplitError as error:
        print(f"power-split: FAIL: {error}")
        sys.exit(1)
