#!/usr/bin/env python3
"""Write a copy of a Liberty view whose hold constraint at one input pin is
smaller by a given number of picoseconds, for the fault case of make
views-timing: the damaged view lets that input change earlier after the
clock than the layout does, so the check must fail at that pin alone.

usage: damage_liberty_hold.py IN.lib OUT.lib PIN PS
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().split("\n")
    inside_pin = inside_hold = False
    depth = pin_depth = 0
    changed = 0
    for number, line in enumerate(lines):
        if not inside_pin and re.match(r'\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), line):
            inside_pin, pin_depth = True, depth
        if inside_pin and re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", line):
            inside_hold = True
        if inside_hold and ("values" in line or re.match(r'\s*"[-0-9.,]+"', line)):
            def shifted(match):
                return ",".join(f"{float(value) - shift:g}" for value in match.group(1).split(","))
            new = re.sub(r'"([-0-9.,e]+)"', lambda m: '"' + shifted(m) + '"', line)
            if new != line:
                lines[number] = new
                changed += 1
        depth += line.count("{") - line.count("}")
        if inside_hold and line.strip() == "}" and depth <= pin_depth + 1:
            inside_hold = False
        if inside_pin and depth <= pin_depth:
            inside_pin = inside_hold = False
    if changed == 0:
        sys.exit(f"damage_liberty_hold: no hold table of pin {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"damage_liberty_hold: {changed} table rows of {pin}'s hold constraint lowered by {shift:g} ps")


if __name__ == "__main__":
    main()
