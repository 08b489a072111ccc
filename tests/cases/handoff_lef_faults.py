#!/usr/bin/env python3
# Abstract faults for the abstract check

import os
import re
import sys

RECT = re.compile(r"RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;")


def log(message):
    print(f"handoff_lef_faults: {message}", flush=True)


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as writer:
        writer.writelines(lines)
    log(f"wrote {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_lef_faults.py wpq_channel.lef FOLDER")
    source, folder = sys.argv[1:]
    with open(source) as reader:
        lines = reader.readlines()

    # Move one pin by one M5 track along its edge
    moved = list(lines)
    start = moved.index("  PIN host_req_data[0]\n")
    for index in range(start, len(moved)):
        found = RECT.search(moved[index])
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            moved[index] = moved[index].replace(found.group(0),
                                                f"RECT {x0 + 0.048:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f} ;")
            log(f"moved host_req_data[0] from x {x0:.3f} to {x0 + 0.048:.3f} um")
            break
    write(folder, "pin_moved.lef", moved)

    # Close the open band between two M7 obstructions near the middle
    covered = list(lines)
    layer = covered.index("    LAYER M7 ;\n")
    rects = [index for index in range(layer + 1, len(covered)) if RECT.search(covered[index])]
    middle = rects[len(rects) // 2]
    x1 = float(RECT.search(covered[middle]).group(3))
    x0_next = float(RECT.search(covered[middle + 1]).group(1))
    y0, y1 = RECT.search(covered[middle]).group(2), RECT.search(covered[middle]).group(4)
    covered.insert(middle + 1, f"      RECT {x1:.3f} {y0} {x0_next:.3f} {y1} ;\n")
    log(f"obstructed the reserved M7 track between x {x1:.3f} and {x0_next:.3f} um")
    write(folder, "track_obstructed.lef", covered)

    # Leave out the first M9 strap of VDD
    dropped = list(lines)
    start = dropped.index("  PIN VDD\n")
    layer = dropped.index("      LAYER M9 ;\n", start)
    log(f"left out the VDD strap {dropped[layer + 1].strip()}")
    del dropped[layer + 1]
    write(folder, "strap_missing.lef", dropped)


main()
