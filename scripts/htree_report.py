#!/usr/bin/env python3
"""The H-tree step's estimate beside the routed clock report, judged against a bound."""
import argparse
import re
import sys

ROWS = [
    ("port to root", r"port to root\s+(-?[\d.]+)"),
    ("root to taps (mean)", r"root to taps \(mean\)\s+(-?[\d.]+)"),
    ("tap spread", r"tap spread\s+(-?[\d.]+)"),
    ("insertion delay", r"insertion delay\s+(-?[\d.]+)"),
    ("skew across the cluster", r"skew across the cluster\s+(-?[\d.]+)"),
]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"htree report: cannot read {path}: {error}")
    figures = {}
    for name, pattern in ROWS:
        found = re.search(r"^" + pattern, text, re.M)
        if not found:
            sys.exit(f"htree report: no '{name}' in {path}")
        figures[name] = float(found.group(1))
    taps = re.findall(r"^tap (u_core\d/clk)\s+(-?[\d.]+)", text, re.M)
    if len(taps) != 8:
        sys.exit(f"htree report: {len(taps)} taps in {path}, not 8")
    for pin, value in taps:
        figures[f"tap {pin}"] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="the tree step's report (4_htree.rpt)")
    parser.add_argument("routed", help="the final report's routed clock report (6_clock.rpt)")
    parser.add_argument("--bound", type=float, required=True,
                        help="largest difference in ps allowed at a tap and in the insertion delay")
    arguments = parser.parse_args()
    estimate = read(arguments.estimate)
    routed = read(arguments.routed)

    judged = [name for name in estimate if name.startswith("tap u_core")] + ["insertion delay"]
    lines = [f"{'figure (ps, SS, late)':28} {'estimate':>9} {'routed':>9} {'routed - estimate':>18}"]
    over = []
    for name in estimate:
        gap = routed[name] - estimate[name]
        verdict = ""
        if name in judged:
            verdict = "  beyond the bound" if abs(gap) > arguments.bound else ""
            if verdict:
                over.append((name, gap))
        lines.append(f"{name:28} {estimate[name]:9.1f} {routed[name]:9.1f} {gap:+18.1f}{verdict}")
    print("\n".join(lines))
    if over:
        worst = max(over, key=lambda item: abs(item[1]))
        print(f"HTREE REPORT FAIL: {len(over)} of {len(judged)} figures differ from the routed tree by more than "
              f"{arguments.bound:g} ps, most {worst[1]:+.1f} ps at {worst[0]}")
        return 1
    print(f"HTREE REPORT PASS: the tree step's taps and insertion delay lie within {arguments.bound:g} ps "
          f"of the routed tree's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
