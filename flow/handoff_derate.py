#!/usr/bin/env python3
# Derated delays for the timing views

import re
import sys

TRIPLET = re.compile(r"\((-?[0-9.]*)::(-?[0-9.]*)\)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
DERATE = re.compile(r"^set_timing_derate\s+(-cell_delay\s+)?-(early|late)\s+([0-9.]+)"
                    r"(?:\s+\[get_lib_cells\s+\*/(\w+)\])?\s*$")


def derates_of(sdc):
    """Return the early and late factors, overall and by library cell."""
    overall = {}
    cells = {}
    with open(sdc) as reader:
        for line in reader:
            if not line.startswith("set_timing_derate"):
                continue
            found = DERATE.match(line.strip())
            if not found:
                sys.exit(f"handoff_derate: cannot read '{line.strip()}' in {sdc}")
            cell_only, side, factor, cell = found.groups()
            if cell:
                cells.setdefault(cell, {})[side] = float(factor)
            elif cell_only:
                sys.exit(f"handoff_derate: a cell-delay derate without cells in {sdc}")
            else:
                overall[side] = float(factor)
    if set(overall) != {"early", "late"} or any(set(sides) != {"early", "late"} for sides in cells.values()):
        sys.exit(f"handoff_derate: {sdc} must give early and late derates, overall and for each cell")
    return overall, cells


def scale(match, early, late):
    low, high = match.group(1), match.group(2)
    low = f"{float(low) * early:.4f}" if low else low
    high = f"{float(high) * late:.4f}" if high else high
    return f"({low}::{high})"


def envelope(paths, early, late):
    """Return one IOPATH line for each pin pair, with the least early and the
    greatest late delay of its conditional arcs at each output edge."""
    lines = []
    for (source, target), triples in paths.items():
        merged = []
        for position in range(max(len(values) for values in triples)):
            lows = [values[position][0] for values in triples if position < len(values) and values[position][0] is not None]
            highs = [values[position][1] for values in triples if position < len(values) and values[position][1] is not None]
            if not lows and not highs:
                merged.append("()")
                continue
            low = f"{min(lows) * early:.4f}" if lows else ""
            high = f"{max(highs) * late:.4f}" if highs else ""
            merged.append(f"({low}::{high})")
        lines.append(f"    (IOPATH {source} {target} {' '.join(merged)})\n")
    return lines


def triples_of(text):
    values = []
    for content in re.findall(r"\(([^()]*)\)", text):
        if not content.strip():
            values.append((None, None))
            continue
        low, high = content.split("::")
        values.append((float(low) if low else None, float(high) if high else None))
    return values


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_derate.py CONSTRAINTS.sdc IN.sdf OUT.sdf")
    sdc, source, target = sys.argv[1:]
    overall, cells = derates_of(sdc)
    print(f"handoff_derate: early {overall['early']}, late {overall['late']}, "
          f"by cell {cells}", flush=True)

    # Scale every delay and drop the timing checks, so that the library's own
    # checks stay in force. The reader finds no instance whose flat name holds
    # an escaped divider, so the escape is dropped. It also matches no
    # conditional arc of these libraries and leaves each at the delay of the
    # unconditional line, so the arcs of each pin pair are merged into one
    # line that spans them all, which is what the block's own timing takes
    # from its parallel arcs.
    cell = None
    in_checks = False
    in_delays = False
    paths = {}
    pending = None
    delays = 0
    merged = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            found = CELLTYPE.search(line)
            if found:
                cell = found.group(1)
            stripped = line.strip()
            if stripped == "(TIMINGCHECK":
                in_checks = True
                continue
            if in_checks:
                if stripped == ")":
                    in_checks = False
                continue
            factors = cells.get(cell, overall)
            if stripped == "(ABSOLUTE":
                in_delays = True
                paths = {}
            elif in_delays and stripped == ")":
                lines = envelope(paths, factors["early"], factors["late"])
                writer.writelines(lines)
                delays += len(lines)
                in_delays = False
            elif in_delays and stripped.startswith("(COND"):
                pending = stripped
                merged += 1
                continue
            elif in_delays and stripped.startswith("(IOPATH"):
                fields = stripped.split(None, 3)
                if len(fields) != 4 or (pending is None and not stripped.endswith(")")):
                    sys.exit(f"handoff_derate: cannot read '{stripped}' in {source}")
                paths.setdefault((fields[1], fields[2]), []).append(triples_of(fields[3]))
                pending = None
                continue
            elif pending is not None:
                sys.exit(f"handoff_derate: a condition without its path before '{stripped}' in {source}")
            if "::" in line:
                line, count = TRIPLET.subn(lambda match: scale(match, factors["early"], factors["late"]), line)
                delays += count
            writer.write(line.replace("\\/", "/"))
    if in_checks or in_delays or delays == 0:
        sys.exit(f"handoff_derate: {source} ended inside a group or held no delay")
    print(f"handoff_derate: {delays} delays derated into {target}, {merged} conditional arcs merged", flush=True)


main()
