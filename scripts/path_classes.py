#!/usr/bin/env python3
"""Setup endpoints by path class, from the paths that scripts/path_classes.tcl wrote."""

import argparse
import json
import re
import sys

PS = 1e12
CLOCK_DERATE = 0.05

# Path classes, first match wins: (name, test on startpoint and endpoint)
CLASSES = [
    ("port mbr_", lambda s, e: is_port(s, "mbr_") or is_port(e, "mbr_")),
    ("port hw_", lambda s, e: is_port(s, "hw_") or is_port(e, "hw_")),
    ("port eg_", lambda s, e: is_port(s, "eg_") or is_port(e, "eg_")),
    ("other ports", lambda s, e: is_port(s, "") or is_port(e, "")),
    ("allocator grant", lambda s, e: e.startswith("u_alloc.") and not re.match(r"u_alloc\.\w+_issue_", s)),
    ("crossbar to the banks", lambda s, e: re.match(r"u_alloc\.\w+_issue_", s) and e.startswith("g_bank[")),
    ("RAM read into the XOR", lambda s, e: ".u_macro/" in s and e.startswith("g_bank[")),
    ("read data into the CRC", lambda s, e: e.startswith("u_egress.u_crc.") and "rd_data_q" in s),
    ("CRC control", lambda s, e: e.startswith("u_egress.u_crc.")),
    ("RAM read into egress", lambda s, e: ".u_macro/" in s),
    ("ingress decode and window", lambda s, e: s.split(".")[0] == e.split(".")[0] and e.startswith(("u_mbr_ingress.", "u_hw_ingress."))),
]


def is_port(pin, prefix):
    return "/" not in pin and pin.startswith(prefix)


def unit(pin):
    if "/" not in pin:
        return "port " + re.sub(r"\[.*", "", pin)
    parts = pin.split("/")[0].split(".")
    kept = []
    for part in parts[:-1]:
        if re.match(r"(u|g)_", part):
            kept.append(part)
        else:
            break
    return ".".join(kept) or "top"


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def tap(clock_path):
    for point in clock_path:
        match = re.match(r"clock_tap_(\w+)_buffer/Y$", point["pin"])
        if match:
            return match.group(1)
    return "trunk"


def figures(check):
    data = check["source_path"]
    start_inst = data[0]["instance"]
    end_inst = data[-1]["instance"]
    cells = {point["instance"] for point in data if point["instance"] and point["instance"] not in (start_inst, end_inst)}
    wire = cell = hold = 0.0
    for before, after in zip(data, data[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] and before["instance"] == after["instance"]:
            cell += step
            # buffers that hold repair inserted
            if re.match(r"(port_)?hold\d+$", before["instance"]):
                hold += step
        else:
            wire += step
    launch = check["source_clock_path"]
    # An output's check has no capture clock path in the report: its reference register is
    # left out of skew, derate and taps.
    capture = check.get("target_clock_path")
    if not capture:
        return {
            "slack": check["slack"] * PS,
            "start": check["startpoint"],
            "end": check["endpoint"],
            "cells": len(cells),
            "wire_pct": 100.0 * wire / (wire + cell) if wire + cell > 0 else 0.0,
            "data_ps": (wire + cell) * PS,
            "hold_ps": hold * PS,
            "skew": None,
            "ocv": None,
            "taps": (tap(launch), "-"),
            "launch_pin": launch[-1]["pin"],
        }
    # Derates on the two clock paths, less the part of them that the common clock path gives back
    launch_total = launch[-1]["arrival"] - launch[0]["arrival"]
    capture_total = capture[-1]["arrival"] - capture[0]["arrival"]
    ocv = launch_total * CLOCK_DERATE / (1 + CLOCK_DERATE) + capture_total * CLOCK_DERATE / (1 - CLOCK_DERATE) - check.get("crpr", 0.0)
    return {
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "cells": len(cells),
        "wire_pct": 100.0 * wire / (wire + cell) if wire + cell > 0 else 0.0,
        "data_ps": (wire + cell) * PS,
        "hold_ps": hold * PS,
        "skew": (capture[-1]["arrival"] - launch[-1]["arrival"] + check.get("crpr", 0.0)) * PS,
        "ocv": ocv * PS,
        "taps": (tap(launch), tap(capture)),
        "launch_pin": launch[-1]["pin"],
    }


def optional(value):
    return "-" if value is None else "%.1f" % value


def excerpt(check, lines):
    data = check["source_path"]
    previous = None
    out = []
    for point in data:
        step = 0.0 if previous is None else (point["arrival"] - previous) * PS
        previous = point["arrival"]
        out.append("  %8.1f %8.1f  %s (%s)" % (step, point["arrival"] * PS, point["pin"], point["cell"]))
    if len(out) > lines:
        keep = lines // 2
        out = out[:keep] + ["  %8s %8s  ... %d pins" % ("", "", len(out) - 2 * keep)] + out[-keep:]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--worst", required=True)
    parser.add_argument("--excerpt-lines", type=int, default=14)
    args = parser.parse_args()

    with open(args.paths) as handle:
        checks = [c for c in json.load(handle)["checks"]
                  if c.get("type") in ("check", "output_delay") and c.get("path_group") == "clk"]

    groups = {}
    for check in checks:
        found = figures(check)
        found["unit"] = unit(found["end"])
        name = classify(found["start"], found["end"])
        groups.setdefault(name, []).append((found, check))

    order = [name for name, _ in CLASSES] + ["other"]
    header = ("class", "failing", "in window", "between taps", "worst ps", "end unit", "cells",
              "wire %", "hold buf ps", "skew ps", "clock OCV ps", "taps")
    rows = []
    for name in order:
        if name not in groups:
            continue
        items = sorted(groups[name], key=lambda item: item[0]["slack"])
        worst = items[0][0]
        rows.append((
            name,
            str(sum(1 for found, _ in items if found["slack"] < 0)),
            str(len(items)),
            str(sum(1 for found, _ in items if "-" not in found["taps"] and found["taps"][0] != found["taps"][1])),
            "%.1f" % worst["slack"],
            worst["unit"],
            str(worst["cells"]),
            "%.0f" % worst["wire_pct"],
            "%.0f" % worst["hold_ps"],
            optional(worst["skew"]),
            optional(worst["ocv"]),
            "%s>%s" % worst["taps"],
        ))
    between = [found for items in groups.values() for found, _ in items if "-" not in found["taps"] and found["taps"][0] != found["taps"][1]]
    widths = [max([len(header[i])] + [len(row[i]) for row in rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.table, "w") as table:
        table.write("Generated by scripts/path_classes.py from %s, window %.1f ps\n\n" % (args.paths, args.window))
        table.write(rule + "\n")
        table.write("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip() + "\n")
        table.write(rule + "\n")
        for row in rows:
            table.write("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip() + "\n")
        table.write(rule + "\n\n")
        table.write("endpoints %d, failing %d, between taps %d (failing %d)\n" % (
            len(checks), sum(1 for c in checks if c["slack"] < 0), len(between),
            sum(1 for found in between if found["slack"] < 0)))

    with open(args.worst, "w") as worst_file:
        worst_file.write("Generated by scripts/path_classes.py from %s\n" % args.paths)
        for name in order:
            if name not in groups:
                continue
            found, check = min(groups[name], key=lambda item: item[0]["slack"])
            worst_file.write("\n%s: slack %.1f ps, %d cells, wire %.0f%%, hold buffers %.1f ps, skew %s ps (capture %s, launch %s), clock OCV %s ps\n" % (
                name, found["slack"], found["cells"], found["wire_pct"], found["hold_ps"], optional(found["skew"]),
                found["taps"][1], found["taps"][0], optional(found["ocv"])))
            worst_file.write("  launch clock at %s\n" % found["launch_pin"])
            worst_file.write("\n".join(excerpt(check, args.excerpt_lines)) + "\n")

    with open(args.table) as table:
        sys.stdout.write(table.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
