#!/usr/bin/env python3
# Scan chain tracing on a flat netlist

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINVDC)")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s*(?:\[\d+\])?|\S+)\s*=\s*(\\\S+\s*(?:\[\d+\])?|\S+)\s*$")


def net_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


def log(message):
    print(f"scan-shift: {message}", flush=True)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.alias = {}

        # Split the module into statements, skipping escaped names
        position = 0
        for match in re.finditer(r"(\\\S+\s)|;", self.text):
            if match.group(0) != ";":
                continue
            statement = self.text[position:match.start()]
            start = position
            position = match.end()
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                name = net_name(instance.group(2))
                self.cells[name] = instance.group(1)
                connections = {}
                for pin in PIN.finditer(instance.group(3)):
                    connections[pin.group(1)] = net_name(pin.group(2))
                self.pins[name] = connections
                self.spans[name] = (start, position)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))

        # Index the loads of every net, with assigned names merged into their drivers
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if pin in ("Y", "QN", "H", "L", "GCLK", "rdata_out"):
                    continue
                self.loads.setdefault(self.resolve(net), []).append((name, pin))
        self.port_of = {}
        for port, net in self.alias.items():
            self.port_of.setdefault(self.resolve(net), []).append(port)

    # Follow assignments back to the driven net
    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    # Follow buffers and inverters to the scan inputs and ports that a net reaches
    def next_stops(self, net):
        stops = []
        pending = [(self.resolve(net), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.port_of.get(net, []):
                stops.append(("port", port, inversions))
            if net.startswith("scan_out["):
                stops.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.resolve(self.pins[name].get("Y", "")), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.resolve(self.pins[name].get("Y", "")), inversions + 1))
        return stops


# Trace each chain from its scan_in port, one flop at a time
def walk(netlist, chains):
    results = []
    reached = set()
    for chain in range(chains):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        problem = ""
        while True:
            stops = netlist.next_stops(net)
            if not stops:
                problem = f"stops after {len(flops)} flops at net {net}"
                break
            if len(stops) > 1:
                problem = f"branches after {len(flops)} flops into " + ", ".join(stop[1] for stop in stops[:4])
                break
            kind, name, count = stops[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"ends on {name} after {len(flops)} flops"
                break
            if name in reached:
                problem = f"meets {name} a second time"
                break
            reached.add(name)
            flops.append(name)
            net = netlist.pins[name].get("QN", "")
        results.append({
            "chain": chain,
            "length": len(flops),
            "inversions": inversions,
            "complete": not problem,
            "problem": problem,
            "flops": flops,
        })
    return results, reached


def command_cells(arguments):
    netlist = Netlist(arguments.netlist)
    for cell in sorted(set(netlist.cells.values())):
        print(cell)


def command_walk(arguments):
    log(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    log(f"{len(netlist.cells)} instances")
    results, reached = walk(netlist, arguments.chains)
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    unreached = [name for name in scan_flops if name not in reached]
    for result in results:
        state = "complete" if result["complete"] else result["problem"]
        log(f"chain {result['chain']}: {result['length']} flops, {result['inversions']} inverters, {state}")
    log(f"{len(scan_flops)} scan flops, {len(reached)} on the chains, {len(unreached)} unreached")
    for name in unreached[:5]:
        log(f"unreached {name} (SI on {netlist.pins[name].get('SI', 'nothing')})")
    with open(arguments.output, "w") as handle:
        json.dump({
            "netlist": arguments.netlist,
            "scan_flops": len(scan_flops),
            "unreached": unreached,
            "chains": results,
        }, handle)


def command_cut(arguments):
    netlist = Netlist(arguments.netlist)
    results, _ = walk(netlist, arguments.chains)
    flops = results[arguments.chain]["flops"]
    if not flops:
        sys.exit(f"scan-shift: chain {arguments.chain} has no flops to cut")
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    pattern = r"\." + arguments.pin + r"\s*\((\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)"
    cut = re.sub(pattern, f".{arguments.pin}(1'b0)", statement, count=1)
    if cut == statement:
        sys.exit(f"scan-shift: no {arguments.pin} connection found on {victim}")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:start] + cut + netlist.text[end:])
    log(f"tied {arguments.pin} of {victim} low, flop {len(flops) // 2 + 1} of {len(flops)} on chain {arguments.chain}")


def command_judge(arguments):
    with open(arguments.chains_file) as handle:
        design = json.load(handle)
    traces = {"core": ([], []), "csr": ([], [])}
    with open(arguments.trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] in traces:
                traces[fields[0]][0].append(fields[1][::-1])
                traces[fields[0]][1].append(fields[2][::-1])

    failures = 0
    for result in design["chains"]:
        chain = result["chain"]
        domain = "csr" if chain == arguments.chains - 1 else "core"
        bit = chain if domain == "core" else 0
        inputs = "".join(sample[bit] for sample in traces[domain][0])
        outputs = "".join(sample[bit] for sample in traces[domain][1])
        length = result["length"]
        invert = (length + result["inversions"]) % 2 == 1
        compared = len(outputs) - length
        verdict = "PASS"
        detail = ""
        if not result["complete"]:
            verdict = "FAIL"
            detail = f"netlist: chain {result['problem']}"
        elif compared < arguments.margin:
            verdict = "FAIL"
            detail = f"only {max(compared, 0)} bits compared"
        else:
            expected = inputs[:len(inputs) - length]
            if invert:
                expected = expected.translate(str.maketrans("01", "10"))
            seen = outputs[length:]
            mismatches = [index for index in range(compared) if seen[index] != expected[index]]
            if mismatches:
                verdict = "FAIL"
                first = mismatches[0]
                detail = f"{len(mismatches)} of {compared} bits differ, first at cycle {first + length} (saw {seen[first]}, expected {expected[first]})"
            else:
                detail = f"{compared} bits compared"
        if verdict == "FAIL":
            failures += 1
            detail += diagnose(inputs, outputs, arguments.margin)
        polarity = ("inverted" if invert else "true") if result["complete"] else "broken"
        print(f"scan-shift: chain {chain:2d} {domain:4s} length {length:5d} {polarity:8s} {verdict}  {detail}", flush=True)

    unreached = design["unreached"]
    total = sum(result["length"] for result in design["chains"])
    print(f"scan-shift: {design['scan_flops']} scan flops in the netlist, {total} on the chains", flush=True)
    if unreached or total != design["scan_flops"]:
        failures += 1
        print(f"scan-shift: {len(unreached)} scan flops are on no chain, for example {', '.join(unreached[:3])}", flush=True)
    return 1 if failures else 0


# Name the delay that a failing output does follow, if any
def diagnose(inputs, outputs, margin):
    if set(outputs[-margin:]) <= {"0"} or set(outputs[-margin:]) <= {"1"}:
        return f", output stuck at {outputs[-1]}"
    if "x" in outputs[-margin:] or "z" in outputs[-margin:]:
        return ", output unknown"
    for delay in range(len(outputs) - margin):
        tail = outputs[delay:]
        head = inputs[:len(inputs) - delay]
        if tail == head:
            return f", output follows the input after {delay} cycles, true"
        if tail == head.translate(str.maketrans("01", "10")):
            return f", output follows the input after {delay} cycles, inverted"
    return ", output follows the input at no delay"


def main():
    parser = argparse.ArgumentParser(prog="scan_chains.py")
    parser.add_argument("--chains", type=int, default=17)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("netlist")
    cells.set_defaults(run=command_cells)

    chains = commands.add_parser("walk")
    chains.add_argument("netlist")
    chains.add_argument("output")
    chains.set_defaults(run=command_walk)

    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("chain", type=int)
    cut.add_argument("output")
    cut.add_argument("--pin", choices=("SI", "SE"), default="SI")
    cut.set_defaults(run=command_cut)

    judge = commands.add_parser("judge")
    judge.add_argument("chains_file")
    judge.add_argument("trace")
    judge.add_argument("--margin", type=int, default=64)
    judge.set_defaults(run=command_judge)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
