#!/usr/bin/env python3
# Four-channel netlist for the top-level read trial

import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(\[\d+:\d+\])?\s*(\w+)\s*,?")
COMMON = ("core_clk", "csr_clk")
CHANNELS = 4


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_netlist.py rtl/wpq_channel.sv OUT.v")
    source, target = sys.argv[1:]

    # Read the block's ports from its RTL header
    ports = []
    with open(source) as reader:
        for line in reader:
            if line.startswith(");"):
                break
            found = PORT.match(line)
            if found:
                direction, width, name = found.groups()
                ports.append((direction, width or "", name))
    if not ports:
        sys.exit(f"make_netlist: no port found in {source}")

    # Give each channel its own ports, and share the two clocks
    top = [(direction, width, name) for direction, width, name in ports if name in COMMON]
    for channel in range(CHANNELS):
        top += [(direction, width, f"ch{channel}_{name}") for direction, width, name in ports if name not in COMMON]

    lines = [
        "// Four wpq_channel instances for the top-level read trial",
        f"// Written by make_netlist.py from the ports of {source}",
        "",
        "module wpq_top_trial (",
        ",\n".join(f"  {name}" for _, _, name in top),
        ");",
        "",
    ]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in top]
    for channel in range(CHANNELS):
        lines += ["", f"  wpq_channel u_channel{channel} ("]
        connections = [f"    .{name}({name if name in COMMON else f'ch{channel}_{name}'})" for _, _, name in ports]
        lines += [",\n".join(connections), "  );"]
    lines += ["", "endmodule", ""]
    with open(target, "w") as writer:
        writer.write("\n".join(lines))
    print(f"make_netlist: {len(ports)} ports a channel, {len(top)} top-level ports, written to {target}")


main()
