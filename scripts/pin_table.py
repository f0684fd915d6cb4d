#!/usr/bin/env python3
"""Signal pins of a layout's DEF as a table: name, layer, centre and size in um."""

import argparse
import hashlib
import re
import sys

PIN = re.compile(
    r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*"
    r"\+ PORT\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
    r"\+ PLACED \( (-?\d+) (-?\d+) \) N ;",
    re.M,
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="how the DEF was made, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        data = handle.read()
    text = data.decode()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    declared = int(re.search(r"PINS (\d+) ;", section).group(1))

    rows = []
    for match in PIN.finditer(section):
        name, layer = match.group(1), match.group(2)
        x0, y0, x1, y1, x, y = (int(value) for value in match.group(3, 4, 5, 6, 7, 8))
        rows.append((name, layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units,
                     (x1 - x0) / units, (y1 - y0) / units))
    if not rows:
        sys.exit(f"no signal pins in {args.def_file}")

    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.source}\n")
        out.write(f"# (DEF sha256 {hashlib.sha256(data).hexdigest()}, {declared} pins with the supplies),\n")
        out.write("# written by scripts/pin_table.py: name, layer, centre x and y, width and height in um\n")
        for row in rows:
            out.write("%s %s %.3f %.3f %.3f %.3f\n" % row)
    print(f"{len(rows)} signal pins of {declared} written to {args.out}")


if __name__ == "__main__":
    main()
