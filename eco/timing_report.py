#!/usr/bin/env python3
"""Setup and hold of the ECO's new paths at both corners in both modes, and
the clock tree's arrivals against the base's."""
import argparse
import re
import sys
from pathlib import Path

SESSIONS = (("SS", "func"), ("FF", "func"), ("SS", "shift"), ("FF", "shift"))

# A path must be timed in the mode in which it carries data. The crossing's
# hold is a false path of the SDC, since clk samples the held data two
# cycles after its synchronized request.
REQUIRED = {
    "timed": {("func", "max"), ("func", "min")},
    "crossing": {("func", "max")},
    "scan": {("shift", "max"), ("shift", "min")},
    "constant": set(),
}


def read_session(folder, corner, mode):
    path = folder / f"{corner}_{mode}.tsv"
    if not path.exists():
        sys.exit(f"eco timing: {path} is missing (see {path.with_suffix('.log')})")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("label\t"):
        sys.exit(f"eco timing: {path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"eco timing: {path}: cannot read '{line}'")
        label, check, delay, slack, arrival, start = fields
        if slack not in ("untimed", "false"):
            try:
                float(slack)
            except ValueError:
                sys.exit(f"eco timing: {path}: slack '{slack}' in '{line}'")
        rows[(label, delay)] = (check, slack, arrival, start)
    return rows


def clock_taps(path):
    taps = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(tap \S+|insertion delay|skew across the cluster|tap spread)\s+(-?[\d.]+)", line)
        if match:
            taps[match.group(1)] = float(match.group(2))
    if not any(name.startswith("tap u_") for name in taps):
        sys.exit(f"eco timing: no tap arrivals in {path}")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--spef", required=True, help="the extraction that the sessions read")
    parser.add_argument("--clock", nargs=2, required=True, metavar=("BASE", "ECO"),
                        help="the base's and the ECO's clock reports")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    sessions = {key: read_session(folder, *key) for key in SESSIONS}
    labels = []
    for (label, delay), row in sessions[SESSIONS[0]].items():
        if label not in labels:
            labels.append(label)

    # NEW PATHS
    faults = []
    notes = []
    crossed = set()
    lines = [f"parasitics {args.spef}", "", "slack in ps; setup at SS and FF, hold at SS and FF", ""]
    header = f"{'path':58} {'mode':5} {'setup SS':>9} {'setup FF':>9} {'hold SS':>9} {'hold FF':>9}  start"
    lines.append(header)
    for label in labels:
        for mode in ("func", "shift"):
            cells = []
            start = ""
            for delay in ("max", "min"):
                for corner in ("SS", "FF"):
                    row = sessions[(corner, mode)].get((label, delay))
                    if row is None:
                        sys.exit(f"eco timing: {label} is missing from {corner} {mode}")
                    check, slack, _, begin = row
                    cells.append(slack)
                    start = start or begin
                    required = (mode, delay) in REQUIRED[check]
                    if slack == "false":
                        crossed.add(label)
                    elif slack == "untimed":
                        if required:
                            faults.append(f"{label}: {'setup' if delay == 'max' else 'hold'} untimed at {corner} in {mode}")
                    elif float(slack) < 0:
                        faults.append(f"{label}: {'setup' if delay == 'max' else 'hold'} {slack} ps at {corner} in {mode}")
            if all(cell in ("untimed", "false") for cell in cells) and not any((mode, d) in REQUIRED[check] for d in ("max", "min")):
                notes.append(f"{label}: not timed in {mode}")
                continue
            lines.append(f"{label:58} {mode:5} " + " ".join(f"{cell:>9}" for cell in cells) + f"  {start}")
    lines.append("")
    lines.extend(f"note: {note}" for note in notes)
    lines.append(f"note: 'false' is a hold path between pclk and clk, which the SDC makes false "
                 f"({len(crossed)} paths)")

    # CLOCK TREE
    base = clock_taps(args.clock[0])
    eco = clock_taps(args.clock[1])
    moved = []
    lines += ["", f"{'clock, late at SS':28} {'base':>8} {'eco':>8} {'change':>8}"]
    for name in base:
        if name not in eco:
            faults.append(f"{name} is missing from the ECO's clock report")
            continue
        lines.append(f"{name:28} {base[name]:8.1f} {eco[name]:8.1f} {eco[name] - base[name]:8.1f}")
        if abs(eco[name] - base[name]) > 0.05:
            moved.append(f"note: {name} moved by {eco[name] - base[name]:.1f} ps")
    lines.append("")
    lines.extend(moved)
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append("ECO TIMING FAIL" if faults else "ECO TIMING PASS")
    text = "\n".join(lines)
    print(text)
    Path(args.report).write_text(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
