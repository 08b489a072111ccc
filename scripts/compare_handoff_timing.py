#!/usr/bin/env python3
# Timing views against the block's own timing

import argparse
import sys

# Allowed difference, view less block (ps). The view's arcs are the block's
# own, written through a delay file with four decimals and read back, and the
# slacks add the reference arrivals, which the view's constraints give to a
# tenth of a ps.
TOLERANCE = (-0.2, 0.2)

# The view gives one clock-to-output delay for each edge, the latest, so the
# earliest and the hold slack at the outputs are recorded, not compared.
RECORDED = ("clock_to_output_early", "output_hold_slack")

# Arcs of the record, a few of each port, at the corners of the record
RECORD = [
    ("host_req_valid", "setup"), ("host_req_valid", "hold"),
    ("host_rsp_ready", "setup"), ("host_rsp_ready", "hold"),
    ("host_req_ready", "clock_to_output"), ("host_req_ready", "clock_to_output_early"),
    ("media_cmd_credit", "setup"), ("media_cmd_credit", "hold"),
    ("media_rd_data[448]", "hold"),
    ("media_cmd_valid", "clock_to_output"), ("media_cmd_valid", "clock_to_output_early"),
    ("csr_req", "setup"), ("csr_req", "hold"),
    ("csr_ack", "clock_to_output"),
]
RECORD_CORNERS = ("ss", "ff")


def log(message):
    print(f"compare_handoff_timing: {message}", flush=True)


def read(path):
    figures = {}
    with open(path) as reader:
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"compare_handoff_timing: cannot read '{line.strip()}' in {path}")
            port, clock, kind, edge, value = fields
            figures[(port, clock, kind, edge)] = float(value)
    if not figures:
        sys.exit(f"compare_handoff_timing: {path} holds no figure")
    return figures


def bounds(key):
    """Return the allowed range of view less block for an arc, or None when
    the arc is only recorded."""
    return None if key[2] in RECORDED else TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="reStructuredText table of the recorded arcs")
    parser.add_argument("corners", nargs="+", help="CORNER:BLOCK.tsv:VIEW.tsv")
    args = parser.parse_args()

    rows = []
    failures = 0
    for item in args.corners:
        corner, block_path, view_path = item.split(":")
        block = read(block_path)
        view = read(view_path)

        # Compare every arc that both sides give
        compared = 0
        worst = {}
        for key in sorted(set(block) | set(view)):
            port, clock, kind, edge = key
            if kind in RECORDED:
                continue
            if key not in view or key not in block:
                failures += 1
                side = "view" if key not in view else "block"
                log(f"{corner}: {port} {kind} {edge} to {clock} is missing from the {side}")
                continue
            low, high = bounds(key)
            difference = view[key] - block[key]
            compared += 1
            if abs(difference) > abs(worst.get(kind, 0.0)):
                worst[kind] = difference
            if not low <= difference <= high:
                failures += 1
                if failures <= 40:
                    log(f"{corner}: {port} {kind} {edge}: view {view[key]:.2f}, block {block[key]:.2f} ps, "
                        f"{difference:+.2f} outside {low:+.2f} to {high:+.2f}")
        summary = ", ".join(f"{kind} {value:+.2f}" for kind, value in sorted(worst.items()))
        log(f"{corner}: {compared} arcs compared, largest differences {summary} ps")

        # Keep the recorded arcs for the table
        for port, kind in RECORD if corner in RECORD_CORNERS else []:
            for edge in ("rise", "fall"):
                for key in sorted(key for key in block if key[0] == port and key[2] == kind and key[3] == edge):
                    rows.append((corner, key, block[key], view.get(key), bounds(key)))

    if args.table:
        with open(args.table, "w") as writer:
            writer.write(".. Written by scripts/compare_handoff_timing.py\n\n")
            writer.write(".. csv-table::\n")
            writer.write("   :header: Corner, Port, Arc, Edge, Block (ps), View (ps), View less block (ps), Allowed (ps)\n\n")
            for corner, (port, clock, kind, edge), block_value, view_value, allowed in rows:
                cells = [corner.upper(), f"``{port}``", kind.replace("_", " "), edge, f"{block_value:.2f}",
                         "missing" if view_value is None else f"{view_value:.2f}",
                         "" if view_value is None else f"{view_value - block_value:+.2f}",
                         "recorded" if allowed is None else f"{allowed[0]:+.2f} to {allowed[1]:+.2f}"]
                writer.write("   " + ", ".join(cells) + "\n")
        log(f"wrote {args.table}")

    if failures:
        log(f"FAIL, {failures} arcs disagree or are missing")
        sys.exit(1)
    log("PASS")


main()
