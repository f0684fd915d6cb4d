#!/usr/bin/env python3
"""ECO lists applied to a flat netlist as fresh spare cells.

usage: eco_apply.py [--registers RECORD CHANGE/SPARE=REGISTER..] NETLIST_IN NETLIST_OUT REPORT LIST..
"""

import re
import sys

KINDS = {
    "flop": ("SDFHx1_ASAP7_75t_L", ["CLK", "D", "SE", "SI"], ["QN"]),
    "nand2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "nor2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "inv": ("INVx1_ASAP7_75t_L", ["A"], ["Y"]),
    "and2": ("AND2x2_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "aoi22": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], ["Y"]),
    "oai22": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], ["Y"]),
    "ao22": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], ["Y"]),
    "xor2": ("XOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "buf": ("BUFx2_ASAP7_75t_L", ["A"], ["Y"]),
}

# output pins of the kit's cells and of the macros
OUTPUT_PINS = re.compile(r"^(Y|QN|Q|L|H|CON|SN|GCLK|rdata_out|rd_out)(\[\d+\])?$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def glob_regex(pattern):
    pattern = pattern.replace("\\", "")
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("^" + "".join(parts) + "$")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, value in CONNECTION.findall(body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = value
            self.instances[plain(name)] = (cell, pins, match.start(), match.end())

    def find(self, pattern):
        regex = glob_regex(pattern)
        found = [name for name in self.instances if regex.match(name)]
        if len(found) != 1:
            fail(f"instance pattern {pattern} matches {len(found)} instances: {found[:4]}")
        return found[0]

    def net_of(self, reference):
        match = re.match(r"^pin:(.+)/([^/]+)$", reference)
        name = self.find(match.group(1))
        cell, pins, _, _ = self.instances[name]
        if match.group(2) not in pins:
            fail(f"{reference}: {name} ({cell}) has no connected pin {match.group(2)}")
        net = pins[match.group(2)]
        if re.match(r"^\d+'[bh]", net):
            fail(f"{reference}: the pin is tied ({net})")
        return name, net

    def drivers(self, net):
        found = []
        for name, (cell, pins, _, _) in self.instances.items():
            for pin, value in pins.items():
                if value == net and OUTPUT_PINS.match(pin):
                    found.append((name, pin))
        return found


def read_list(path):
    statements = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            verb = words[0]
            good = len(words) == 3 and (
                (verb == "spare" and words[2] in KINDS)
                or (verb == "connect" and re.match(r"^[^/]+/[^/]+$", words[1]) and re.match(r"^(new|pin):.+", words[2]))
                or (verb == "redrive" and words[1].startswith("pin:") and re.match(r"^[^/]+/[^/]+$", words[2]))
            )
            if not good:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            statements.append((number, *words))
    return statements


def main():
    arguments = sys.argv[1:]

    # Spare flops take the instance names that synthesis gave the registers they stand
    # for, so that a proof can pair them by name.
    register_names = {}
    if arguments and arguments[0] == "--registers":
        record = {}
        with open(arguments[1]) as channel:
            for line in channel:
                fields = line.rstrip("\n").split("\t")
                if len(fields) > 2 and not line.startswith("#"):
                    record[fields[0]] = fields[2]
        arguments = arguments[2:]
        while arguments and "=" in arguments[0]:
            spare, register = arguments.pop(0).split("=", 1)
            if register not in record or record[register] == "-":
                fail(f"register {register} is not in {sys.argv[2]}")
            register_names[spare] = record[register]
    if len(arguments) < 4:
        fail("usage: eco_apply.py [--registers RECORD CHANGE/SPARE=REGISTER..] NETLIST_IN NETLIST_OUT REPORT LIST..")
    netlist_in, netlist_out, report_path = arguments[:3]
    lists = arguments[3:]
    with open(netlist_in) as channel:
        netlist = Netlist(channel.read())

    wires = []
    cells = []
    edits = []
    report = []
    used_names = set()

    for path in lists:
        statements = read_list(path)
        prefix = re.sub(r"^.*/(change\d+)_.*$", r"\1", path)
        spares = {}
        for number, verb, first, second in statements:
            if verb == "spare":
                if first in spares:
                    fail(f"{path}:{number}: spare {first} is declared twice")
                spares[first] = {"kind": second, "pins": {}}

        def spare_pin(number, object_name):
            name, pin = object_name.split("/")
            if name not in spares:
                fail(f"{path}:{number}: {name} is not a spare of this list")
            master, inputs, outputs = KINDS[spares[name]["kind"]]
            if pin not in inputs + outputs:
                fail(f"{path}:{number}: {master} has no pin {pin}")
            if spares[name]["kind"] == "flop" and pin not in ("D", "QN"):
                fail(f"{path}:{number}: the spare flop keeps its {pin}, only D and QN may be used")
            return spares[name], pin, pin in outputs

        # outputs onto new nets
        labels = {}
        for number, verb, first, second in statements:
            if verb == "connect" and second.startswith("new:"):
                spare, pin, is_output = spare_pin(number, first)
                if is_output:
                    if second in labels:
                        fail(f"{path}:{number}: {second} has two drivers")
                    labels[second] = f"eco_{prefix}_{second[4:]}"
                    wires.append(labels[second])
                    spare["pins"][pin] = labels[second]

        # inputs
        for number, verb, first, second in statements:
            if verb != "connect":
                continue
            spare, pin, is_output = spare_pin(number, first)
            if is_output:
                if second.startswith("pin:"):
                    fail(f"{path}:{number}: {first} would drive an existing net, which needs redrive")
                continue
            if pin in spare["pins"]:
                fail(f"{path}:{number}: {first} is connected twice")
            if second.startswith("pin:"):
                instance, net = netlist.net_of(second)
                report.append(f"{prefix} {first:<16} {second:<58} {instance} net {net}")
                spare["pins"][pin] = net
            elif second in labels:
                spare["pins"][pin] = labels[second]
            else:
                fail(f"{path}:{number}: nothing drives {second}")

        # existing nets driven again, the old driver left open
        for number, verb, first, second in statements:
            if verb != "redrive":
                continue
            instance, net = netlist.net_of(first)
            drivers = netlist.drivers(net)
            if len(drivers) != 1:
                fail(f"{path}:{number}: {first} is on net {net} with {len(drivers)} drivers")
            old_instance, old_pin = drivers[0]
            spare, pin, is_output = spare_pin(number, second)
            if not is_output:
                fail(f"{path}:{number}: {second} is not an output")
            own = spare["pins"].get(pin)
            if own is not None:
                for each in spares.values():
                    for each_pin, value in each["pins"].items():
                        if value == own:
                            each["pins"][each_pin] = net
                wires.remove(own)
            spare["pins"][pin] = net
            open_net = f"eco_{prefix}_open_{len(edits)}"
            wires.append(open_net)
            edits.append((old_instance, old_pin, net, open_net))
            report.append(f"{prefix} redrive {first:<50} net {net}: from {old_instance}/{old_pin}, left open, to {second}")

        for name, spare in spares.items():
            master, inputs, outputs = KINDS[spare["kind"]]
            instance = register_names.pop(f"{prefix}/{name}", f"eco_{prefix}_{name}")
            if instance in used_names or instance in netlist.instances:
                fail(f"instance {instance} exists already")
            used_names.add(instance)
            connections = []
            for pin in inputs + outputs:
                if spare["kind"] == "flop" and pin == "CLK":
                    value = "clk"
                elif pin in spare["pins"]:
                    value = spare["pins"][pin]
                elif pin in inputs:
                    value = "1'b0"
                else:
                    value = ""
                connections.append(f"    .{pin}({value})")
            identifier = instance if re.match(r"^\w+$", instance) else f"\\{instance} "
            cells.append(f"  {master} {identifier} (\n" + ",\n".join(connections) + "\n  );")

    if register_names:
        fail(f"no spare flop for {sorted(register_names)}")

    # the old drivers' outputs go onto open nets
    text = netlist.text
    for old_instance, old_pin, net, open_net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]][2]):
        _, _, start, end = netlist.instances[old_instance]
        body = text[start:end]
        changed = re.sub(r"\." + old_pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", f".{old_pin}({open_net})", body, count=1)
        if changed == body:
            fail(f"cannot disconnect {old_instance}/{old_pin} from {net}")
        text = text[:start] + changed + text[end:]

    # wires ahead of their first use, cells at the end
    header_end = text.index(");", text.index("module ")) + 3
    end = text.rindex("endmodule")
    declared = "".join(f"  wire {wire};\n" for wire in wires)
    with open(netlist_out, "w") as channel:
        channel.write(text[:header_end] + declared + text[header_end:end] + "\n".join(cells) + "\n" + text[end:])
    with open(report_path, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print(f"eco lists applied: {len(cells)} spare cells, nets driven again: {len(edits)}")


if __name__ == "__main__":
    main()
