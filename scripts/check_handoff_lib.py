#!/usr/bin/env python3
# Timing-view pins against the routed netlist

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
TYPE = re.compile(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', re.S)
GROUP = re.compile(r'\b(cell|bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"\b(direction|bus_type|bit_from|bit_to)\s*:\s*\"?(\w+)\"?\s*;")


def log(message):
    print(f"check_handoff_lib: {message}", flush=True)


def netlist_ports(path):
    """Return each bit of the top module's ports with its direction."""
    ports = {}
    with open(path) as reader:
        for line in reader:
            if line.lstrip().startswith("wire"):
                break
            found = PORT.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def view_pins(path):
    """Return each bit of the view's pins with its direction, and the cell names."""
    with open(path) as reader:
        text = reader.read()
    widths = {}
    for name, body in TYPE.findall(text):
        fields = dict(ATTRIBUTE.findall(body))
        widths[name] = (int(fields["bit_from"]), int(fields["bit_to"]))

    # Walk the groups by brace depth, so that a bus's own direction and each
    # of its bit pins are both seen
    cells = []
    pins = {}
    stack = []
    tokens = re.compile(r'\b(?:cell|bus|pin)\s*\(\s*"?[^")]+"?\s*\)\s*\{|\{|\}|\b(?:direction|bus_type)\s*:\s*"?\w+"?\s*;')
    for token in tokens.finditer(text):
        word = token.group(0)
        group = GROUP.match(word)
        if group:
            kind, name = group.groups()
            stack.append([kind, name, {}])
            if kind == "cell":
                cells.append(name)
        elif word == "{":
            stack.append(["other", None, {}])
        elif word == "}":
            if not stack:
                sys.exit(f"check_handoff_lib: unbalanced braces in {path}")
            kind, name, fields = stack.pop()
            if kind == "pin":
                pins[name] = fields.get("direction")
            elif kind == "bus":
                if fields.get("bus_type") not in widths:
                    sys.exit(f"check_handoff_lib: bus {name} in {path} has no type")
                first, last = widths[fields["bus_type"]]
                for bit in range(min(first, last), max(first, last) + 1):
                    pins.setdefault(f"{name}[{bit}]", fields.get("direction"))
        else:
            attribute = ATTRIBUTE.search(word)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2)
    if stack:
        sys.exit(f"check_handoff_lib: {path} ends inside a group")
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"check_handoff_lib: FAIL, no port found in {args.netlist}")
    log(f"{args.netlist}: {len(ports)} port bits")

    failed = False
    for view in args.views:
        cells, pins = view_pins(view)
        problems = []
        if cells != ["wpq_channel"]:
            problems.append(f"cells {cells}, not wpq_channel alone")
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"netlist port {name} is not a pin")
        for name in sorted(set(pins) - set(ports)):
            problems.append(f"pin {name} is not a netlist port")
        for name in sorted(set(ports) & set(pins)):
            if pins[name] != ports[name]:
                problems.append(f"pin {name} is {pins[name]}, the port is {ports[name]}")
        log(f"{view}: {len(pins)} pin bits, {len(problems)} differences")
        for problem in problems[:20]:
            log(f"  {problem}")
        failed = failed or bool(problems)
    if failed:
        log("FAIL")
        sys.exit(1)
    log("PASS")


main()
