#!/usr/bin/env python3
"""Compare the parent's port timing with the block as its Liberty cell and flat."""

import argparse
import math
import re
import sys

PROPERTIES = ["slack_max_rise", "slack_max_fall", "arrival_max_rise", "arrival_max_fall",
              "slack_min_rise", "slack_min_fall", "arrival_min_rise", "arrival_min_fall"]
UNTIMED = {"INF": math.inf, "-INF": -math.inf}
EDGES = ("rise", "fall")


class CheckError(Exception):
    pass


def number(text, where):
    if text in UNTIMED:
        return UNTIMED[text]
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a time")


def read_timing(path, corner, mode):
    """Port bit -> (direction, {property: value}) from one session's file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines:
        raise CheckError(f"{path}: empty")
    header = f"timing {mode} corner {corner} properties {','.join(PROPERTIES)}"
    if lines[0] != header:
        raise CheckError(f"{path}:1: expected '{header}'")
    if not re.fullmatch(r"end \d+", lines[-1]):
        raise CheckError(f"{path}: no end line, the session stopped early")
    ports = {}
    for number_of_line, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        where = f"{path}:{number_of_line}"
        if len(fields) != 2 + len(PROPERTIES) or fields[0] not in ("input", "output"):
            raise CheckError(f"{where}: cannot parse '{line}'")
        if fields[1] in ports:
            raise CheckError(f"{where}: {fields[1]} appears twice")
        ports[fields[1]] = (fields[0], {name: number(value, where)
                                        for name, value in zip(PROPERTIES, fields[2:])})
    if int(lines[-1].split()[1]) != len(ports):
        raise CheckError(f"{path}: end line counts {lines[-1].split()[1]} ports, the file holds {len(ports)}")
    return ports


def read_clock(sdc):
    """Period and setup and hold uncertainty of the parent's SDC."""
    text = open(sdc).read()
    found = {}
    for key, pattern in (("period", r"create_clock\b[^\n]*-period\s+([\d.]+)"),
                         ("setup", r"set_clock_uncertainty\s+-setup\s+([\d.]+)"),
                         ("hold", r"set_clock_uncertainty\s+-hold\s+([\d.]+)")):
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"{sdc}: no {key} figure for the clock")
        found[key] = float(match.group(1))
    return found


def quantities(direction, values, analysis, clock):
    """The compared figures of one port bit, by kind and edge; None where untimed."""
    figures = {}
    if analysis == "setup":
        slack = {edge: values[f"slack_max_{edge}"] for edge in EDGES}
        arrival = {edge: values[f"arrival_max_{edge}"] for edge in EDGES}
        figures["setup_slack"] = slack
        if direction == "input":
            # latest arrival at the block's pin that meets setup, turned into the arc
            figures["setup_arc"] = {edge: clock["period"] - clock["setup"] - (arrival[edge] + slack[edge])
                                    for edge in EDGES}
        else:
            figures["clock_to_output_max"] = arrival
    else:
        slack = {edge: values[f"slack_min_{edge}"] for edge in EDGES}
        arrival = {edge: values[f"arrival_min_{edge}"] for edge in EDGES}
        figures["hold_slack"] = slack
        if direction == "input":
            figures["hold_arc"] = {edge: arrival[edge] - slack[edge] - clock["hold"] for edge in EDGES}
        else:
            figures["clock_to_output_min"] = arrival
    for kind, by_edge in figures.items():
        for edge, value in by_edge.items():
            if not math.isfinite(value):
                by_edge[edge] = None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="port bits of the block, from the parent's generator")
    parser.add_argument("--sdc", required=True, help="the parent's SDC")
    parser.add_argument("--arc-tolerance", type=float, required=True, help="ps, on setup, hold and clock-to-output")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="ps, on the slack of port paths")
    parser.add_argument("--corner", action="append", nargs=4, metavar=("CORNER", "ANALYSIS", "LIBERTY", "FLAT"),
                        required=True, help="a corner, setup or hold, and the two sessions' files")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    def tolerance(kind):
        return options.slack_tolerance if kind.endswith("_slack") else options.arc_tolerance

    problems = []
    rows = []
    worst = {}
    untimed = {}
    try:
        clock = read_clock(options.sdc)
        expected = {}
        for number_of_line, line in enumerate(open(options.ports).read().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("input", "output"):
                raise CheckError(f"{options.ports}:{number_of_line}: cannot parse '{line}'")
            expected[fields[1]] = fields[0]
        if not expected:
            raise CheckError(f"{options.ports}: no port")
        for corner, analysis, liberty_path, flat_path in options.corner:
            if analysis not in ("setup", "hold"):
                raise CheckError(f"analysis {analysis} is neither setup nor hold")
            sides = {"liberty": read_timing(liberty_path, corner, "liberty"),
                     "flat": read_timing(flat_path, corner, "flat")}
            for side, ports in sides.items():
                for bit in sorted(set(expected) - set(ports)):
                    problems.append(f"{corner} {side}: port {bit} is missing")
                for bit in sorted(set(ports) - set(expected)):
                    problems.append(f"{corner} {side}: port {bit} is not a port of the block")
            for bit, direction in expected.items():
                if bit not in sides["liberty"] or bit not in sides["flat"]:
                    continue
                for side in sides:
                    if sides[side][bit][0] != direction:
                        problems.append(f"{corner} {side}: {bit} is an {sides[side][bit][0]}, not an {direction}")
                liberty = quantities(direction, sides["liberty"][bit][1], analysis, clock)
                flat = quantities(direction, sides["flat"][bit][1], analysis, clock)
                for kind in liberty:
                    for edge in EDGES:
                        left, right = liberty[kind][edge], flat[kind][edge]
                        if left is None and right is None:
                            untimed.setdefault((corner, kind), []).append(f"{bit} {edge}")
                            continue
                        if left is None or right is None:
                            timed_side = "flat" if left is None else "Liberty"
                            problems.append(f"{corner} {kind} {bit} {edge}: timed in the {timed_side} timing only")
                            rows.append((corner, kind, bit, edge, left, right, None))
                            continue
                        difference = left - right
                        rows.append((corner, kind, bit, edge, left, right, difference))
                        key = (corner, kind)
                        if key not in worst or abs(difference) > abs(worst[key][2]):
                            worst[key] = (bit, edge, difference)
                        if abs(difference) > tolerance(kind):
                            problems.append(f"{corner} {kind} {bit} {edge}: Liberty {left:.2f}, flat {right:.2f}, "
                                            f"difference {difference:+.2f} ps")
    except CheckError as error:
        problems.append(f"unreadable: {error}")
    except OSError as error:
        problems.append(f"unreadable: {error.filename}: {error.strerror}")

    with open(options.report, "w") as report:
        report.write(f"Liberty against flat timing, tolerance {options.arc_tolerance:g} ps on arcs and "
                     f"{options.slack_tolerance:g} ps on slack; difference = Liberty - flat, in ps\n\n")
        report.write("worst difference per corner and kind\n")
        for (corner, kind), (bit, edge, difference) in sorted(worst.items()):
            report.write(f"  worst {corner} {kind:<20} {difference:+8.2f}  {bit} {edge}\n")
        for (corner, kind), entries in sorted(untimed.items()):
            report.write(f"  untimed on both sides {corner} {kind}: {len(entries)} ({', '.join(entries)})\n")
        report.write("\ncorner kind port edge liberty flat difference\n")
        for corner, kind, bit, edge, left, right, difference in rows:
            left_text = "untimed" if left is None else f"{left:.2f}"
            right_text = "untimed" if right is None else f"{right:.2f}"
            difference_text = "-" if difference is None else f"{difference:+.2f}"
            report.write(f"{corner} {kind} {bit} {edge} {left_text} {right_text} {difference_text}\n")
        report.write("\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        verdict = "LIBERTY CHECK FAIL" if problems else "LIBERTY CHECK PASS"
        report.write(f"{verdict}: {len(rows)} figures compared\n")

    for (corner, kind), (bit, edge, difference) in sorted(worst.items()):
        print(f"worst {corner} {kind:<20} {difference:+8.2f} ps  {bit} {edge}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL ... {len(problems) - 20} more in {options.report}")
    print(f"{'LIBERTY CHECK FAIL' if problems else 'LIBERTY CHECK PASS'}: tolerance {options.arc_tolerance:g} ps "
          f"on arcs, {options.slack_tolerance:g} ps on slack, report {options.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
