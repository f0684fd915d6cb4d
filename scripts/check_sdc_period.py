#!/usr/bin/env python3
"""A copy of an SDC at another clock period must differ from it only in its title line and
in the numbers that follow the period: the period itself and the port delays given as a
share of it."""

import argparse
import re
import sys

NUMBER = re.compile(r"(?<![\w.\[])\d+(?:\.\d+)?(?![\w.\]])")


def text(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def scaled(line, old, new, shares):
    mapping = {text(old): text(new)}
    for share in shares:
        mapping[text(old * share / 100)] = text(new * share / 100)
    return NUMBER.sub(lambda match: mapping.get(match.group(0), match.group(0)), line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("copy")
    parser.add_argument("--period", nargs=2, type=float, metavar=("OLD", "NEW"), required=True)
    parser.add_argument("--share", type=float, action="append", default=[], help="port delay as a percentage of the period")
    args = parser.parse_args()
    old, new = args.period

    with open(args.base) as handle:
        base = handle.read().splitlines()
    with open(args.copy) as handle:
        copy = handle.read().splitlines()

    failures = []
    if len(base) != len(copy):
        failures.append("lines: %s has %d, %s has %d" % (args.base, len(base), args.copy, len(copy)))
    derived = 0
    for number, (line, other) in enumerate(zip(base, copy), start=1):
        if line == other:
            continue
        if number == 1 and line.startswith("#") and other.startswith("#"):
            continue
        if other == scaled(line, old, new, args.share) and NUMBER.search(line):
            derived += 1
            continue
        failures.append("line %d: '%s' against '%s'" % (number, other.strip(), line.strip()))

    clocks = [line for line in copy if line.startswith("create_clock")]
    if not clocks or any("-period %s " % text(new) not in line for line in clocks):
        failures.append("period: no create_clock with -period %s in %s" % (text(new), args.copy))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("check_sdc_period: %d differences beyond the period" % len(failures))
        return 1
    print("check_sdc_period: all %d lines match, %d follow the period from %s to %s ps" % (len(copy), derived, text(old), text(new)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
