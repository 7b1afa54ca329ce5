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
CLUSTER_RESULTS = os.path.join(ROOT, "build", "cluster", "results", "asap7", "cluster", "base")
CLUSTER_REPORTS = os.path.join(ROOT, "build", "cluster", "reports", "asap7", "cluster", "base")
CHANNEL_MARGIN = 3000  # DEF units west of a channel that a cell may start at and still reach into it


def run_check(layout, config, chains, level="core", options=()):
    result = subprocess.run([sys.executable, CHECK, level, layout, config, chains, *options],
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


def pin_to_east(layout, name="cin_valid"):
    die_x1 = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", layout).group(1))
    return move_pin(layout, name, x=die_x1)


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


def move_component(layout, name, dx=0, orient=None):
    line = re.search(r"^\s+- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \S+ ;$", layout, re.M).group(0)
    place = re.search(r"\( (-?\d+) (-?\d+) \) (\S+) ;$", line)
    moved = line[:place.start()] + f"( {int(place.group(1)) + dx} {place.group(2)} ) {orient or place.group(3)} ;"
    return layout.replace(line, moved, 1)


def widen_channel(layout):
    """Column 1 moved 4.5 um west, which opens the channel to column 2 to 10.5 um."""
    layout = move_component(layout, "u_core1", dx=-4500)
    return move_component(layout, "u_core5", dx=-4500)


def cell_into_core_row(layout):
    line = re.search(r"^\s+- \S+ AO332x1_ASAP7_75t_\w+ \+ PLACED \( \d+ \d+ \) \S+ ;$", layout, re.M).group(0)
    die_y1 = int(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", layout).group(1))
    moved = re.sub(r"PLACED \( (\d+) \d+ \)", lambda m: f"PLACED ( {m.group(1)} {die_y1 - 20000} )", line)
    return layout.replace(line, moved, 1)


def raise_core(layout):
    line = re.search(r"^\s+- u_core6 mti_core \+ FIXED \( \d+ \d+ \) \S+ ;$", layout, re.M).group(0)
    moved = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + 1000} )", line)
    return layout.replace(line, moved, 1)


def pin_offset(layout, name, dy):
    block = re.search(r"^    - " + re.escape(name) + r" .*?;$", layout, re.M | re.S).group(0)
    y = int(re.search(r"\+ (?:FIXED|PLACED) \( \d+ (\d+) \)", block).group(1))
    return move_pin(layout, name, y=y + dy)


def rename_scan_port(layout):
    return layout.replace("- scan_in[27] + NET scan_in[27]", "- scan_in_27 + NET scan_in[27]", 1)


def unplace_cell(layout):
    line = re.search(r"^\s+- \S+ AO332x1_ASAP7_75t_\w+ \+ PLACED \( \d+ \d+ \) \S+ ;$", layout, re.M).group(0)
    return layout.replace(line, re.sub(r"\+ PLACED .*;$", "+ UNPLACED ;", line), 1)


def ground_as_signal(layout):
    start = layout.index("\nSPECIALNETS ")
    end = start + layout[start:].index("+ USE GROUND")
    return layout[:end] + "+ USE SIGNAL" + layout[end + len("+ USE GROUND"):]


def unhook_core_chain(layout):
    return layout.replace(" ( u_core1 scan_in[2] )", "", 1)


def signal_on_m8(layout):
    if "+ ROUTED M2 " in layout:
        return layout.replace("+ ROUTED M2 ", "+ ROUTED M8 ", 1)
    line = re.search(r"^    - \S+ \( PIN \S+ \) .*\+ USE SIGNAL ;$", layout[layout.index("\nNETS "):], re.M).group(0)
    return layout.replace(line, line[:-2] + " + ROUTED M8 ( 10000 110000 ) ( 20000 * ) ;", 1)


# CHAIN REPORT EDITS

def untie_spare(layout):
    """Input A of spare_nand2_0 taken off its tie net."""
    return layout.replace(" ( spare_nand2_0 A )", "", 1)


def renumber_spare(layout):
    """spare_ao22_1 renamed spare_ao22_99, which leaves a gap in the numbers."""
    return re.sub(r"spare_ao22_1(?=[ )])", "spare_ao22_99", layout)


def unclock_spare(layout):
    """spare_dff_0 taken off its clock net and put on its tie net."""
    layout = layout.replace(" ( spare_dff_0 CLK )", "", 1)
    return layout.replace("( spare_dff_0 D )", "( spare_dff_0 D ) ( spare_dff_0 CLK )", 1)


def use_spare_output(layout):
    """The output of spare_inv_0 joined to its group's tie net."""
    return layout.replace("( spare_inv_0 A )", "( spare_inv_0 A ) ( spare_inv_0 Y )", 1)


def tiehi_on_wrong_pin(layout):
    """spare_tiehi_0 moved from B of spare_ao21_0 to its A1, and B put on the group's tie net."""
    layout = layout.replace("( spare_ao21_0 B )", "( spare_ao21_0 held )", 1)
    layout = layout.replace("( spare_ao21_0 A1 )", "( spare_ao21_0 B )", 1)
    return layout.replace("( spare_ao21_0 held )", "( spare_ao21_0 A1 )", 1)


def open_tiehi(layout):
    """spare_tiehi_0 taken off its net, which leaves B of spare_ao21_0 undriven."""
    return layout.replace(" ( spare_tiehi_0 H )", "", 1)


def swap_spare_cell(layout):
    """spare_ao22_0 drawn as an AO21, one input short."""
    line = re.search(r"^\s+- spare_ao22_0 AO22x1_(ASAP7_75t_\w+) .*$", layout, re.M).group(0)
    return layout.replace(line, line.replace("AO22x1_", "AO21x1_"), 1).replace(" ( spare_ao22_0 B2 )", "", 1) \
        .replace(" ( spare_ao22_0 B1 )", " ( spare_ao22_0 B )", 1)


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


def move_flop(report, flop, chain_index, position=None):
    """One flop taken out of its chain and put into another, last unless a position is given."""
    chains = split_report(report)
    for header, members in chains:
        if "  " + flop in members:
            members.remove("  " + flop)
    members = chains[chain_index][1]
    members.insert(len(members) if position is None else position, "  " + flop)
    return join_report(chains)


def swap_neighbours(report):
    chains = split_report(report)
    members = chains[0][1]
    members[100], members[101] = members[101], members[100]
    return join_report(chains)


def drop_last_chain(report):
    return join_report(split_report(report)[:-1])


def synchronizer_last(report):
    flop = next(line.strip() for line in report.splitlines() if re.search(r"\.stage1\$", line))
    return move_flop(report, flop, 2)


def pclk_flop_in_first_chain(report):
    chains = split_report(report)
    return move_flop(report, chains[-1][1][0].strip(), 0, position=0)


# CASES

def core_cases(layout, report, config):
    """The reference is the layout without the cells in its channels, so that
    every check passes on it and each fault below turns exactly one to FAIL."""
    reference = clear_channels(layout)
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
        ("CORE_AREA left out of the settings", "cannot check", reference,
         re.sub(r"(?m)^export CORE_AREA .*$", "", config), None),
        ("spare NAND2 input off its tie", "spare inputs", untie_spare(reference), None, None),
        ("spare AO22 1 numbered 99", "spare cells", renumber_spare(reference), None, None),
        ("spare tiehi on the AO21's A1, not B", "spare inputs", tiehi_on_wrong_pin(reference), None, None),
        ("spare flop clocked from its tie net", "spare flop clocks", unclock_spare(reference), None, None),
    ]
    synchronizer_layout, synchronizer_report = end_on_synchronizer(reference, report)
    cases.append(("chain 2 ends on a synchronizer's stage1", "chain ends",
                  synchronizer_layout, None, synchronizer_report))
    return reference, cases


def cluster_cases(layout, report, config):
    """The layout as built is the reference."""
    cases = [
        ("u_core5 turned to R0", "core orientation", move_component(layout, "u_core5", orient="N"), None, None),
        ("channel 1 to 2 widened to 10.5 um", "core channels", widen_channel(layout), None, None),
        ("fin0_valid on the east edge", "pin sides", pin_to_east(layout, "fin0_valid"), None, None),
        ("spine chain 24 over 2,500 flops", "spine chain length", layout, None, lengthen_chain(report)),
        ("spine chain 26 ends on a synchronizer's stage1", "spine chain ends", layout, None,
         synchronizer_last(report)),
        ("flop left out of spine chain 26", "spine chain membership", layout, None, drop_flop(report)),
        ("pclk flop at the head of chain 24", "spine chain clocks", layout, None, pclk_flop_in_first_chain(report)),
        ("core 1 chain 2 unhooked from scan_in[5]", "core chains", unhook_core_chain(layout), None, None),
        ("spine cell in the north core row", "spine strip", cell_into_core_row(layout), None, None),
        ("MAX_ROUTING_LAYER = M8", "routing layer setting", layout,
         re.sub(r"MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8", config), None),
        ("signal wire on M8", "signal layers used", signal_on_m8(layout), None, None),
        ("u_core6 raised 1 um", "core rows", raise_core(layout), None, None),
        ("clk 5 um off the spine's centre line", "clock pin", pin_offset(layout, "clk", 5000), None, None),
        ("fout0_valid 20 um north of the spine", "pins beside the spine", pin_offset(layout, "fout0_valid", 20000),
         None, None),
        ("scan_in[27] renamed", "scan ports", rename_scan_port(layout), None, None),
        ("a cell unplaced", "placement status", unplace_cell(layout), None, None),
        ("VSS grid marked as a signal", "power layers used", ground_as_signal(layout), None, None),
        ("chain 27 missing from the report", "spine chain count", layout, None, drop_last_chain(report)),
        ("two flops of chain 24 swapped in the report", "spine chain order", layout, None,
         swap_neighbours(report)),
        ("spare inverter output used", "spare inputs", use_spare_output(layout), None, None),
        ("spare tiehi left open", "spare inputs", open_tiehi(layout), None, None),
        ("spare AO22 drawn as an AO21", "spare cells", swap_spare_cell(layout), None, None),
        ("spare flop clocked from its tie net", "spare flop clocks", unclock_spare(layout), None, None),
        ("truncated layout", "cannot check", truncate(layout), None, None),
    ]
    return layout, cases


# MAIN

def main():
    parser = argparse.ArgumentParser(description="check_floorplan.py on layouts with one fault each")
    parser.add_argument("--level", choices=["core", "cluster"], default="core")
    parser.add_argument("--layout")
    parser.add_argument("--config")
    parser.add_argument("--chains")
    parser.add_argument("--core-lef", help="core abstract that the cluster placed")
    arguments = parser.parse_args()
    if arguments.level == "core":
        defaults = (os.path.join(RESULTS, "6_final.def"), os.path.join(ROOT, "flow", "core", "config.mk"),
                    os.path.join(REPORTS, "scan_chains.txt"))
    else:
        defaults = (os.path.join(CLUSTER_RESULTS, "6_final.def"), os.path.join(ROOT, "flow", "cluster", "config.mk"),
                    os.path.join(CLUSTER_REPORTS, "scan_chains.txt"))
    layout_path = arguments.layout or defaults[0]
    config_path = arguments.config or defaults[1]
    chains_path = arguments.chains or defaults[2]
    options = ["--core-lef", arguments.core_lef] if arguments.core_lef else []
    with open(layout_path) as handle:
        layout = handle.read()
    with open(chains_path) as handle:
        report = handle.read()
    with open(config_path) as handle:
        config = handle.read()

    def check(case_layout, case_config, case_chains):
        return run_check(case_layout, case_config, case_chains, arguments.level, options)

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        code, statuses, output = check(layout_path, config_path, chains_path)
        misses = [name for name, status in statuses.items() if status == "FAIL"]
        print(f"layout as built: exit {code}, misses: {', '.join(misses) or 'none'}")

        make_cases = core_cases if arguments.level == "core" else cluster_cases
        reference, cases = make_cases(layout, report, config)
        good_layout = write(folder, "reference.def", reference)
        code, statuses, output = check(good_layout, config_path, chains_path)
        if code == 0 and statuses and all(status == "PASS" for status in statuses.values()):
            passed += 1
            print(f"PASS  reference passes all {len(statuses)} checks")
        else:
            failed += 1
            print(f"FAIL  reference: exit {code}\n{output}")

        for title, name, case_layout, case_config, case_report in cases:
            case_layout_path = write(folder, "case.def", case_layout)
            case_config_path = write(folder, "case.mk", case_config) if case_config else config_path
            case_report_path = write(folder, "case_chains.txt", case_report) if case_report else chains_path
            code, statuses, output = check(case_layout_path, case_config_path, case_report_path)
            hit = statuses.get(name) == "FAIL" or (name == "cannot check" and "FAIL  cannot check" in output)
            others = [other for other, status in statuses.items() if status == "FAIL" and other != name]
            if code == 1 and hit:
                passed += 1
                print(f"PASS  {title}: {name} fails" + (f" (also {', '.join(others)})" if others else ""))
            else:
                failed += 1
                print(f"FAIL  {title}: exit {code}, {name} not failed\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
