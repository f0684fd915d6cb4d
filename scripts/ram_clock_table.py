#!/usr/bin/env python3
"""Judge the RAM clock counts of one bench run."""

import re
import sys

COUNT = re.compile(r"^RAM_CLOCK (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)\s*$")
NEED = re.compile(r"^RAM_NEED (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+)\s*$")
BANKS = re.compile(r"localparam int NUM_BANKS = (\d+);")


def expected_pins(banks):
    pins = []
    for bank in range(banks):
        for half in ("lo", "hi"):
            pins.append((f"g_bank[{bank}].u_bank.u_sram_{half}", "clk"))
    for queue in ("u_cmd_queue", "u_cpl_queue"):
        for port in ("wclk", "rclk"):
            pins.append((f"u_egress.{queue}", port))
    return pins


# Exit 0 when every pin rises exactly in its access cycles and those are the cycles in which
# its unit needs the RAM, 1 when one does not, and 2 when the run cannot be judged (no
# finished bench run, a missing or unparsed count).
def main():
    if len(sys.argv) != 3:
        print("usage: ram_clock_table.py LOG PACKAGE")
        return 2
    log_path, package_path = sys.argv[1:]

    with open(package_path) as package:
        found = BANKS.search(package.read())
    if not found:
        print(f"NUM_BANKS not found in {package_path}")
        return 2
    pins = expected_pins(int(found.group(1)))

    with open(log_path) as log:
        lines = log.read().splitlines()

    problems = []
    if "BENCH PASS" not in lines:
        problems.append("the bench run did not finish with BENCH PASS")
    for word in ("BENCH FAIL", "%Error", "Assertion failed"):
        if any(word in line for line in lines):
            problems.append(f"the run log holds '{word}'")

    # instance path below the block, without the bound counter's own name
    counts = {}
    needs = {}
    for line in lines:
        if line.startswith("RAM_NEED"):
            match = NEED.match(line)
            if not match:
                problems.append(f"unparsed need line: {line}")
                continue
            parts = match.group(1).split(".")
            if len(parts) < 4 or parts[1] != "dut":
                problems.append(f"need count outside the block: {line}")
                continue
            key = (".".join(parts[2:-1] + [match.group(2)]), match.group(3))
            if key in needs:
                problems.append(f"{key[0]} {key[1]} need counted twice")
            needs[key] = [int(value) for value in match.groups()[3:]]
            continue
        if not line.startswith("RAM_CLOCK"):
            continue
        match = COUNT.match(line)
        if not match:
            problems.append(f"unparsed count line: {line}")
            continue
        path, port = match.group(1), match.group(2)
        parts = path.split(".")
        if len(parts) < 4 or parts[1] != "dut":
            problems.append(f"count outside the block: {line}")
            continue
        instance = ".".join(parts[2:-1])
        key = (instance, port)
        if key in counts:
            problems.append(f"{instance} {port} counted twice")
        counts[key] = [int(value) for value in match.groups()[2:]]

    for key in counts:
        if key not in pins:
            problems.append(f"{key[0]} {key[1]} counted but not expected")
    for key in needs:
        if key not in pins:
            problems.append(f"{key[0]} {key[1]} need counted but not expected")
    for key in pins:
        if key not in counts:
            problems.append(f"{key[0]} {key[1]}: no count")
        if key not in needs:
            problems.append(f"{key[0]} {key[1]}: no need count")

    header = (f"{'instance':<28} {'pin':<5} {'cycles':>7} {'accesses':>9} {'edges':>7} {'busy':>7} "
              f"{'needed':>7} {'unneeded':>9} {'unmet':>6}  result")
    print(header)
    print("-" * len(header))
    failures = []
    for key in pins:
        if key not in counts or key not in needs:
            continue
        cycles, accesses, edges, idle_edges, missed_edges, unknown = counts[key]
        need_cycles, needed, unneeded, unmet, need_unknown = needs[key]
        reasons = []
        if cycles == 0:
            reasons.append("no cycles")
        if edges != accesses:
            reasons.append(f"{edges} edges for {accesses} accesses")
        if idle_edges:
            reasons.append(f"{idle_edges} edges in cycles without access")
        if missed_edges:
            reasons.append(f"{missed_edges} accesses without an edge")
        if unknown:
            reasons.append(f"{unknown} unknown clock or enable values")
        if need_cycles == 0:
            reasons.append("no cycles judged against need")
        if unneeded:
            reasons.append(f"{unneeded} cycles enabled without need")
        if unmet:
            reasons.append(f"{unmet} cycles needed without enable")
        if need_unknown:
            reasons.append(f"{need_unknown} cycles with unknown need or enable")
        busy = f"{100.0 * accesses / cycles:6.2f}%" if cycles else "-"
        result = "pass" if not reasons else "FAIL"
        print(f"{key[0]:<28} {key[1]:<5} {cycles:>7} {accesses:>9} {edges:>7} {busy:>7} "
              f"{needed:>7} {unneeded:>9} {unmet:>6}  {result}")
        if reasons:
            failures.append(f"FAIL {key[0]} {key[1]}: " + ", ".join(reasons))

    for line in failures:
        print(line)
    for line in problems:
        print(f"CANNOT JUDGE: {line}")

    if problems:
        return 2
    if failures:
        return 1
    print(f"all {len(pins)} RAM clock pins rise exactly in their access cycles, "
          "and every access is needed and every need is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
