#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
RESULTS = os.path.join(ROOT, "build", "core", "results", "asap7", "core", "base")
REPORTS = os.path.join(ROOT, "build", "core", "reports", "asap7", "core", "base")
CHANNEL_MARGIN = 3000  # DEF units west of a channel that a cell may start at and still reach into it


def run_check(layout, config, chains):
    result = subprocess.run([sys.executable, CHECK, "core", layout, config, chains],
                            capture_output=True, text=True, timeout=300)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)  (\S.*?)  ", line)
        if match:
            lines[match.group(2).strip()] = match.group(1)
    return result.returncode, lines, result.stdout


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def channel_rects(layout):
    return [tuple(int(v) for v in rect) for rect in
            re.findall(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)]


def in_channel(x, y, rects):
    return any(x0 - CHANNEL_MARGIN <= x < x1 and y0 - 270 <= y < y1 for x0, y0, x1, y1 in rects)


# LAYOUT EDITS

def clear_channels(layout):
    """The layout without the cells that placement and repair left in the channels."""
    rects = channel_rects(layout)
    kept = []
    for line in layout.splitlines(keepends=True):
        match = re.match(r"\s+- \S+ (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( (\d+) (\d+) \)", line)
        if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
            if in_channel(int(match.group(2)), int(match.group(3)), rects):
                continue
        kept.append(line)
    return "".join(kept)


def turn_macro(layout):
    line = re.search(r"^.*fakeram_256x64 \+ FIXED \( \d+ \d+ \) N ;$", layout, re.M).group(0)
    return layout.replace(line, line[:-3] + "FN ;", 1)


def move_pin(layout, name, x=None, y=None):
    block = re.search(r"^    - " + re.escape(name) + r" .*?;$", layout, re.M | re.S).group(0)
    place = re.search(r"\+ (FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", block)
    new_x = place.group(2) if x is None else str(x)
    new_y = place.group(3) if y is None else str(y)
    moved = block.replace(place.group(0), f"+ {place.group(1)} ( {new_x} {new_y} ) {place.group(4)}")
    return layout.replace(block, moved, 1)


def pin_to_east(layout):
    die_x1 = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", layout).group(1))
    return move_pin(layout, "cin_valid", x=die_x1)


def clock_off_middle(layout):
    die_x1 = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", layout).group(1))
    return move_pin(layout, "clk", x=die_x1 // 2 + 10000)


def cell_into_channel(layout):
    x0, y0, x1, y1 = channel_rects(layout)[0]
    line = re.search(r"^\s+- \S+ AO332x1_ASAP7_75t_\w+ \+ PLACED \( \d+ \d+ \) \S+ ;$", layout, re.M).group(0)
    moved = re.sub(r"PLACED \( \d+ \d+ \)", f"PLACED ( {(x0 + x1) // 2} {y0 + 10 * 270} )", line)
    return layout.replace(line, moved, 1)


def drop_blockage(layout):
    line = re.search(r"^\s+- PLACEMENT \+ SOFT RECT .*$\n", layout, re.M).group(0)
    return layout.replace(line, "", 1)


def thin_out(layout):
    """Every fourth logic cell taken out, which leaves the final design under its band."""
    kept = []
    count = 0
    for line in layout.splitlines(keepends=True):
        if re.match(r"\s+- \S+ (AO|OA|AND|OR|INV|BUF)\S+ \+", line):
            count += 1
            if count % 4 == 0:
                continue
        kept.append(line)
    return "".join(kept)


def placed_and_crowded(layout):
    """Routing taken out, so the placement rule applies, and every AO and OA cell doubled."""
    start = layout.index("\nNETS ")
    end = layout.index("END NETS")
    layout = layout[:start] + "\nNETS 0 ;\n" + layout[end:]
    copies = re.findall(r"^\s+- (\S+) ((?:AO|OA)\S+ \+ .*)$", layout, re.M)
    extra = "".join(f"    - copy_{name} {rest}\n" for name, rest in copies)
    return layout.replace("END COMPONENTS", extra + "END COMPONENTS", 1)


def wire_on_m6(layout):
    return layout.replace("+ ROUTED M2 ", "+ ROUTED M6 ", 1)


def truncate(layout):
    return layout[:layout.index("END COMPONENTS")]


# CHAIN REPORT EDITS

def split_report(report):
    chains = []
    for line in report.splitlines():
        if line.startswith("chain ") and ":" in line:
            chains.append([line, []])
        elif line.startswith("  "):
            chains[-1][1].append(line)
    return chains


def join_report(chains):
    lines = []
    for header, members in chains:
        lines.append(re.sub(r": \d+ flops", f": {len(members)} flops", header))
        lines += members
    return "\n".join(lines) + "\n"


def lengthen_chain(report):
    chains = split_report(report)
    moved = chains[1][1][:600]
    chains[1][1] = chains[1][1][600:]
    chains[0][1] += moved
    return join_report(chains)


def drop_flop(report):
    chains = split_report(report)
    chains[2][1] = chains[2][1][:-1]
    return join_report(chains)


def end_on_synchronizer(layout, report):
    chains = split_report(report)
    old = chains[2][1][-1].strip()
    new = "u_reset.u_sync.stage1$_DFF_P_"
    chains[2][1][-1] = "  " + new
    return layout.replace(f"- {old} ", f"- {new} ", 1), join_report(chains)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="check_floorplan.py on layouts with one fault each")
    parser.add_argument("--layout", default=os.path.join(RESULTS, "6_final.def"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "core", "config.mk"))
    parser.add_argument("--chains", default=os.path.join(REPORTS, "scan_chains.txt"))
    arguments = parser.parse_args()
    with open(arguments.layout) as handle:
        layout = handle.read()
    with open(arguments.chains) as handle:
        report = handle.read()
    with open(arguments.config) as handle:
        config = handle.read()

    # The reference is the layout without the cells in its channels, so that
    # every check passes on it and each fault below turns exactly one to FAIL.
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        code, statuses, output = run_check(arguments.layout, arguments.config, arguments.chains)
        misses = [name for name, status in statuses.items() if status == "FAIL"]
        print(f"layout as built: exit {code}, misses: {', '.join(misses) or 'none'}")

        reference = clear_channels(layout)
        good_layout = write(folder, "reference.def", reference)
        code, statuses, output = run_check(good_layout, arguments.config, arguments.chains)
        if code == 0 and statuses and all(status == "PASS" for status in statuses.values()):
            passed += 1
            print(f"PASS  reference passes all {len(statuses)} checks")
        else:
            failed += 1
            print(f"FAIL  reference: exit {code}\n{output}")

        cases = [
            ("macro turned to MY", "macro orientation", turn_macro(reference), None, None),
            ("cin_valid on the east edge", "pin sides", pin_to_east(reference), None, None),
            ("clk 10 um off the middle", "clock pin", clock_off_middle(reference), None, None),
            ("logic cell in a channel", "channel cells", cell_into_channel(reference), None, None),
            ("channel blockage removed", "channel keep-out", drop_blockage(reference), None, None),
            ("a quarter of the logic removed", "utilization", thin_out(reference), None, None),
            ("placed layout over 54%", "utilization", placed_and_crowded(reference), None, None),
            ("chain 0 over 2,500 flops", "chain length", reference, None, lengthen_chain(report)),
            ("flop left out of chain 2", "chain membership", reference, None, drop_flop(report)),
            ("MAX_ROUTING_LAYER = M6", "routing layer setting", reference,
             re.sub(r"MAX_ROUTING_LAYER = M5", "MAX_ROUTING_LAYER = M6", config), None),
            ("wire on M6", "routing layers used", wire_on_m6(reference), None, None),
            ("truncated layout", "cannot check", truncate(reference), None, None),
        ]
        synchronizer_layout, synchronizer_report = end_on_synchronizer(reference, report)
        cases.append(("chain 2 ends on a synchronizer's stage1", "chain ends",
                      synchronizer_layout, None, synchronizer_report))

        for title, check, case_layout, case_config, case_report in cases:
            layout_path = write(folder, "case.def", case_layout)
            config_path = write(folder, "case.mk", case_config) if case_config else arguments.config
            report_path = write(folder, "case_chains.txt", case_report) if case_report else arguments.chains
            code, statuses, output = run_check(layout_path, config_path, report_path)
            hit = statuses.get(check) == "FAIL" or (check == "cannot check" and "FAIL  cannot check" in output)
            others = [name for name, status in statuses.items() if status == "FAIL" and name != check]
            if code == 1 and hit:
                passed += 1
                print(f"PASS  {title}: {check} fails" + (f" (also {', '.join(others)})" if others else ""))
            else:
                failed += 1
                print(f"FAIL  {title}: exit {code}, {check} not failed\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
