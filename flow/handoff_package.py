#!/usr/bin/env python3
# Model constraints and manifest of the hand-off

import argparse
import hashlib
import os
import sys

VIEWS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "csr_clk")

NOTES = {
    "wpq_channel.gds": "routed block; the nine fakeregfile_64x64 instances reference an empty cell, "
                       "since the kit has no layout for the SRAM",
    "wpq_channel.v": "routed netlist after the repair stage",
    "wpq_channel.spef": "parasitics of the routed block",
    "wpq_channel.lef": "abstract: outline, pins, M1 to M7 obstructions with the reserved M7 tracks open, "
                       "VDD and VSS straps on M8 and M9 as supply pins",
    "wpq_channel_func.sdc": "functional mode",
    "wpq_channel_shift.sdc": "scan shift mode",
    "wpq_channel_model.sdc": "constraints for the timing views at the top",
    "wpq_channel_ss.lib": "timing view at SS, 0.63 V, 100 C",
    "wpq_channel_tt.lib": "timing view at TT",
    "wpq_channel_ff.lib": "timing view at FF",
}


def log(message):
    print(f"handoff_package: {message}", flush=True)


def arrivals(work):
    """Return the early and late arrival of each clock by view, from the view sessions."""
    table = {}
    for view in VIEWS:
        path = os.path.join(work, f"wpq_channel_{view}.arrival")
        if not os.path.isfile(path):
            sys.exit(f"handoff_package: {path} is missing")
        with open(path) as reader:
            for line in reader:
                fields = line.split()
                if len(fields) != 5 or fields[0] not in CLOCKS:
                    sys.exit(f"handoff_package: cannot read '{line.strip()}' in {path}")
                clock, reference, early, late, mean = fields
                table.setdefault(view, {})[clock] = (reference, float(early), float(late), float(mean))
        if set(table.get(view, {})) != set(CLOCKS):
            sys.exit(f"handoff_package: {path} lacks a clock")
    return table


def write_model_sdc(target, body, table, run, commit):
    with open(body) as reader:
        text = reader.read()
    lines = [
        f"# wpq_channel constraints for the timing views, run {run}, commit {commit}",
        "",
        "# Clock arrival at the reference register of each domain, early and late,",
        "# by timing view (ps). Written by make handoff from the view sessions.",
        "set wpq_channel_arrival {",
    ]
    for view in VIEWS:
        entries = " ".join(f"{clock} {{{table[view][clock][1]:.1f} {table[view][clock][2]:.1f}}}" for clock in CLOCKS)
        lines.append(f"    wpq_channel_{view} {{{entries}}}")
    lines += ["}", "", ""]
    with open(target, "w") as writer:
        writer.write("\n".join(lines) + text)
    log(f"wrote {target}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for chunk in iter(lambda: reader.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    # Write the constraints for the timing views
    table = arrivals(args.work)
    write_model_sdc(os.path.join(args.dir, "wpq_channel_model.sdc"), args.model_sdc, table, args.run, args.commit)
    for view in VIEWS:
        figures = ", ".join(f"{clock} mean {table[view][clock][3]:.1f} ps" for clock in CLOCKS)
        log(f"{view}: {figures}")

    # List every view with its size, digest and source
    missing = [name for name in NOTES if not os.path.isfile(os.path.join(args.dir, name))]
    extra = [name for name in os.listdir(args.dir) if name not in NOTES and name != "wpq_channel.manifest"]
    if missing or extra:
        sys.exit(f"handoff_package: missing {missing}, unexpected {extra}")
    manifest = os.path.join(args.dir, "wpq_channel.manifest")
    with open(manifest, "w") as writer:
        writer.write("# file\tbytes\tsha256\tcommit\trun\tcontents\n")
        for name in sorted(NOTES):
            path = os.path.join(args.dir, name)
            writer.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{args.commit}\t{args.run}\t{NOTES[name]}\n")
    log(f"wrote {manifest} with {len(NOTES)} views of run {args.run}, commit {args.commit}")


main()
