#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 1.0
CHANNEL_MIN_UM = 12.0
# Repair may buffer a few SRAM pin nets inside a channel. Twelve such cells
# take under 1% of a 12 um by 42 um channel.
CHANNEL_REPAIR_CELLS = 12
CHAIN_LIMIT = 2500
CLOCK_PIN_OFFSET_UM = 2.0
EDGE_TOLERANCE_UM = 0.1
MAX_LAYER = {"core": "M5", "cluster": "M7"}

# The repair and clock tree steps may drop these into a channel.
REPAIR_MASTERS = re.compile(r"^(BUF|INV|CKINV|HB)")

# South pins by prefix, the cascade ports on the side edges
CORE_PIN_SIDES = [
    (re.compile(r"^(clk|rst_n|scan_en|scan_in|scan_out)(\[|$)"), "south"),
    (re.compile(r"^(qin[01]_|qcredit)"), "south"),
    (re.compile(r"^desc_"), "south"),
    (re.compile(r"^res_"), "south"),
    (re.compile(r"^stat_"), "south"),
    (re.compile(r"^cin_"), "west"),
    (re.compile(r"^cout_"), "east"),
]

ORIENT_POINT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
MIRROR_SIDE = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}
WIRE_KEYWORDS = {"(", ")", "+", ";", "NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE",
                 "TAPER", "TAPERRULE", "POLYGON"}
DEF_ORIENT_NAME = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def line(self, ok, name, figure, limit):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<21}  {figure}  (limit: {limit})")


# INPUT READERS

def read_config(path):
    """Plain assignments of a flow config.mk, continuation lines joined."""
    settings = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read flow settings {path}: {error}")
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|=)\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    macros = {}
    vias = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        via = None
        site = None
        definitions = False
        for raw in lines:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and via is None and site is None:
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                elif key == "VIA":
                    via = {"name": words[1], "layers": []}
                elif key == "SITE":
                    site = words[1]
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if via is not None:
                if key == "LAYER":
                    via["layers"].append(words[1])
                elif key == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via["layers"]
                    via = None
                continue
            if key == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": [], "layer": None}
            elif pin is not None:
                if key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    pin["layer"] = words[1]
                elif key == "RECT":
                    numbers = [float(w) for w in words[1:5]]
                    pin["rects"].append((pin["layer"], numbers))
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise InputError(f"LEF macro {macro['name']} in {path} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
    return macros, vias, sites


def def_statements(lines, start, end_word):
    """Statements of one DEF section, each joined up to its semicolon."""
    statement = []
    index = start
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("END " + end_word):
            return index
        if line:
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)
                statement = []
        index += 1
    raise InputError(f"DEF section {end_word} has no END")


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read layout {path}: {error}")
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "via_layers": {}, "wire_layers": set(), "routed": False,
              "special_layers": set(), "sections": set()}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        key = words[0]
        if key == "UNITS":
            layout["units"] = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(w) for w in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise InputError(f"DIEAREA is not a rectangle: {line}")
            layout["die"] = tuple(numbers)
        elif key == "ROW":
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line)
            if not match:
                raise InputError(f"unparsed ROW line: {line}")
            layout["rows"].append(match.groups())
        elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "NETS", "SPECIALNETS"):
            layout["sections"].add(key)
            statements = []
            generator = def_statements(lines, index + 1, key)
            while True:
                try:
                    statements.append(next(generator))
                except StopIteration as stop:
                    index = stop.value
                    break
            parse_section(layout, key, statements)
        index += 1
    for needed in ("units", "die"):
        if layout[needed] is None:
            raise InputError(f"layout {path} has no {needed.upper()} line")
    for needed in ("COMPONENTS", "PINS"):
        if needed not in layout["sections"]:
            raise InputError(f"layout {path} has no {needed} section")
    if not layout["rows"]:
        raise InputError(f"layout {path} has no rows")
    return layout


def parse_section(layout, key, statements):
    if key == "COMPONENTS":
        for text in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
            if not match:
                raise InputError(f"unparsed component: {text[:120]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                layout["components"][name] = (master, status, int(x), int(y), orient)
            else:
                layout["components"][name] = (master, "UNPLACED", None, None, None)
    elif key == "PINS":
        for text in statements:
            match = re.match(r"-\s+(\S+)\s", text)
            if not match:
                raise InputError(f"unparsed pin: {text[:120]}")
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            layout["pins"][match.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "rect": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            }
    elif key == "BLOCKAGES":
        for text in statements:
            if not text.startswith("- PLACEMENT"):
                continue
            soft = "+ SOFT" in text
            partial = "+ PARTIAL" in text
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                layout["blockages"].append(("SOFT" if soft else "PARTIAL" if partial else "HARD",
                                            tuple(int(v) for v in rect)))
    elif key == "VIAS":
        for text in statements:
            match = re.match(r"-\s+(\S+)", text)
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
            if layers:
                layout["via_layers"][match.group(1)] = list(layers.groups())
            else:
                layout["via_layers"][match.group(1)] = re.findall(r"RECT\s+(\S+)", text)
    elif key in ("NETS", "SPECIALNETS"):
        target = layout["wire_layers"] if key == "NETS" else layout["special_layers"]
        for text in statements:
            tokens = text.split()
            for index, token in enumerate(tokens[:-1]):
                opens_wire = token in ("ROUTED", "FIXED", "COVER") and index > 0 and tokens[index - 1] == "+"
                if token == "NEW" or opens_wire:
                    target.add(tokens[index + 1])
                    if key == "NETS":
                        layout["routed"] = True
                elif token == ")" and tokens[index + 1] not in WIRE_KEYWORDS:
                    target.add("via:" + tokens[index + 1])


# GEOMETRY

def component_box(layout, macros, name):
    master, status, x, y, orient = layout["components"][name]
    width, height = macros[master]["size"]
    units = layout["units"]
    width = round(width * units)
    height = round(height * units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def core_area(layout, sites):
    xs0, ys0, xs1, ys1 = [], [], [], []
    units = layout["units"]
    for site, x, y, orient, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        count_x, count_y = int(count_x), int(count_y)
        step_x = int(step_x or 0)
        step_y = int(step_y or 0)
        x, y = int(x), int(y)
        xs0.append(x)
        ys0.append(y)
        xs1.append(x + (count_x - 1) * step_x + width)
        ys1.append(y + (count_y - 1) * step_y + height)
    return (min(xs0), min(ys0), max(xs1), max(ys1))


def macro_pin_side(macro):
    """Edge of the macro, unrotated, that carries all its signal pins."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            near = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            side, distance = min(near.items(), key=lambda item: item[1])
            if distance > EDGE_TOLERANCE_UM:
                return None
            sides.add(side)
    return sides.pop() if len(sides) == 1 else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def um(value, units):
    return value / units


# CHECKS

def check_utilization(results, layout, macros, core):
    units = layout["units"]
    used = 0
    fill = 0
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master not in macros:
            raise InputError(f"component {name} of master {master} is in no LEF")
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if kind.startswith("CORE SPACER"):
            fill += 1
            continue
        if kind.startswith("CORE") or kind.startswith("BLOCK"):
            used += width * height
    unplaced = [name for name, entry in layout["components"].items() if entry[2] is None]
    results.line(not unplaced, "placement status",
                 f"{len(layout['components']) - len(unplaced)} of {len(layout['components'])} components placed"
                 + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""), "every component placed")

    area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
    percent = 100.0 * used / area
    stage = "final" if layout["routed"] else "placement"
    if stage == "final":
        low = UTILIZATION_TARGET - UTILIZATION_BAND
        high = UTILIZATION_TARGET + UTILIZATION_BAND
        ok = low <= percent <= high
        limit = f"{low:.1f}% to {high:.1f}% on the routed design"
    else:
        ok = percent <= UTILIZATION_TARGET
        limit = f"at most {UTILIZATION_TARGET:.1f}% at placement (no routing in the layout)"
    results.line(ok, "utilization",
                 f"{percent:.2f}% ({used:.0f} of {area:.0f} um2, {fill} fill cells left out)", limit)


def find_macros(layout, macros):
    return sorted((name for name, entry in layout["components"].items()
                   if macros[entry[0]]["class"].startswith("BLOCK")),
                  key=lambda name: (layout["components"][name][2] or 0, name))


def check_macros(results, layout, macros, core):
    """Orientation, pin edges and channels of the SRAM row; returns the channels."""
    units = layout["units"]
    names = find_macros(layout, macros)
    channels = []

    # count and orientation
    wrong = [f"{name} {DEF_ORIENT_NAME.get(layout['components'][name][4], layout['components'][name][4])}"
             for name in names if layout["components"][name][4] not in ("N", "FN")]
    unplaced = [name for name in names if layout["components"][name][1] not in ("FIXED", "PLACED", "COVER")]
    expected = ["FN", "N"] * (len(names) // 2)
    order = [layout["components"][name][4] for name in names]
    ok = len(names) == 8 and not wrong and not unplaced and order == expected
    figure = f"{len(names)} SRAMs, west to east {' '.join(DEF_ORIENT_NAME.get(o, str(o)) for o in order)}"
    if wrong:
        figure += f"; wrong: {', '.join(wrong)}"
    if unplaced:
        figure += f"; unplaced: {', '.join(unplaced)}"
    results.line(ok, "macro orientation", figure, "8 SRAMs in four facing pairs, MY then R0")
    if unplaced or len(names) < 2:
        results.line(False, "macro pin edges", "SRAMs missing or unplaced", "pin edges on the channel")
        results.line(False, "SRAM row", "SRAMs missing or unplaced", "one row on the north edge")
        return channels

    # row along the north edge
    boxes = {name: component_box(layout, macros, name) for name in names}
    tops = {box[3] for box in boxes.values()}
    bottoms = {box[1] for box in boxes.values()}
    ok = len(tops) == 1 and len(bottoms) == 1 and tops == {core[3]}
    results.line(ok, "SRAM row",
                 f"tops at y {', '.join(f'{um(t, units):.3f}' for t in sorted(tops))} um",
                 f"one row with its top on the core's north edge (y {um(core[3], units):.3f} um)")

    # pin edges face the channel of each pair
    faults = []
    for index in range(0, len(names) - 1, 2):
        west, east = names[index], names[index + 1]
        sides = []
        for name in (west, east):
            master, status, x, y, orient = layout["components"][name]
            side = macro_pin_side(macros[master])
            if side is None:
                raise InputError(f"{master} has signal pins on more than one edge or off its edges")
            sides.append(MIRROR_SIDE.get(orient, {}).get(side))
        if sides != ["east", "west"]:
            faults.append(f"{west} {sides[0]}, {east} {sides[1]}")
        channels.append((west, east, (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])))
    results.line(not faults, "macro pin edges",
                 "every pair faces its channel" if not faults else "; ".join(faults),
                 "west SRAM pins east, east SRAM pins west")

    # channel widths and soft blockages
    widths = []
    unblocked = []
    for west, east, box in channels:
        width = um(box[2] - box[0], units)
        widths.append(width)
        covered = any(kind == "SOFT" and contains(rect, box) for kind, rect in layout["blockages"])
        if not covered:
            unblocked.append(f"{west}/{east}")
    ok = bool(widths) and min(widths) >= CHANNEL_MIN_UM
    results.line(ok, "channel width", f"{', '.join(f'{w:.2f}' for w in widths)} um",
                 f"at least {CHANNEL_MIN_UM:.0f} um")
    results.line(not unblocked, "channel keep-out",
                 f"{len(channels) - len(unblocked)} of {len(channels)} channels under a soft blockage"
                 + (f"; open: {', '.join(unblocked)}" if unblocked else ""),
                 "a soft placement blockage over each channel")
    return channels


def check_channel_cells(results, layout, macros, channels):
    logic = []
    counts = []
    for west, east, box in channels:
        count = 0
        for name, (master, status, x, y, orient) in layout["components"].items():
            kind = macros[master]["class"]
            if x is None or not kind.startswith("CORE") or kind.startswith(("CORE SPACER", "CORE WELLTAP")):
                continue
            if not overlap(component_box(layout, macros, name), box):
                continue
            if REPAIR_MASTERS.match(master):
                count += 1
            else:
                logic.append(f"{name} ({master})")
        counts.append(count)
    ok = bool(channels) and not logic and all(count <= CHANNEL_REPAIR_CELLS for count in counts)
    figure = f"buffers per channel {', '.join(str(c) for c in counts)}, other cells {len(logic)}"
    if logic:
        figure += f": {', '.join(logic[:5])}" + (" ..." if len(logic) > 5 else "")
    results.line(ok, "channel cells", figure,
                 f"no logic cell, at most {CHANNEL_REPAIR_CELLS} buffers or inverters a channel")


def pin_box(layout, pin):
    x, y, orient = pin["place"]
    x0, y0, x1, y1 = pin["rect"]
    transform = ORIENT_POINT[orient]
    ax, ay = transform(x0, y0)
    bx, by = transform(x1, y1)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def pin_side(layout, box):
    die = layout["die"]
    tolerance = EDGE_TOLERANCE_UM * layout["units"]
    near = {"west": box[0] - die[0], "south": box[1] - die[1],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    side, distance = min(near.items(), key=lambda item: item[1])
    return side if distance <= tolerance else None


def check_pins(results, layout):
    units = layout["units"]
    misplaced = []
    unknown = []
    checked = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in CORE_PIN_SIDES if pattern.search(name)), None)
        if wanted is None:
            unknown.append(name)
            continue
        if pin["place"] is None or pin["rect"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = pin_side(layout, pin_box(layout, pin))
        checked += 1
        if side != wanted:
            misplaced.append(f"{name} on {side or 'no edge'}")
    ok = not misplaced and not unknown and checked > 0
    figure = f"{checked} signal pins"
    if misplaced:
        figure += f", {len(misplaced)} off their edge: {', '.join(misplaced[:6])}" + (" ..." if len(misplaced) > 6 else "")
    if unknown:
        figure += f", {len(unknown)} without a rule: {', '.join(unknown[:6])}"
    results.line(ok, "pin sides", figure, "spine ports south, cin_* west, cout_* east")

    clock = layout["pins"].get("clk")
    if clock is None or clock["place"] is None:
        results.line(False, "clock pin", "no placed clk pin", "on the south edge")
        return
    box = pin_box(layout, clock)
    middle = (layout["die"][0] + layout["die"][2]) / 2
    offset = um((box[0] + box[2]) / 2 - middle, units)
    ok = abs(offset) <= CLOCK_PIN_OFFSET_UM and pin_side(layout, box) == "south"
    results.line(ok, "clock pin", f"{offset:+.3f} um from the middle of the south edge",
                 f"within {CLOCK_PIN_OFFSET_UM:.1f} um")


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chain report {path}: {error}")
    chains = {}
    current = None
    for line in lines:
        if not line.strip() or re.match(r"^chain \d+ is over the limit of \d+ flops$", line):
            continue
        header = re.match(r"^chain (\d+): (\d+) flops, (\S+) to (\S+)$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise InputError(f"chain {current} is listed twice in {path}")
            chains[current] = {"count": int(header.group(2)), "in": header.group(3),
                               "out": header.group(4), "flops": []}
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(line.strip())
        else:
            raise InputError(f"unparsed line in chain report: {line[:120]}")
    if not chains:
        raise InputError(f"chain report {path} lists no chain")
    for number, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise InputError(f"chain {number} says {chain['count']} flops but lists {len(chain['flops'])}")
    return chains


def check_chains(results, layout, chains):
    ports_in = sorted(name for name in layout["pins"] if re.match(r"^scan_in(\[\d+\])?$", name))
    ports_out = sorted(name for name in layout["pins"] if re.match(r"^scan_out(\[\d+\])?$", name))
    ends = {f"{chain['in']}>{chain['out']}" for chain in chains.values()}
    paired = {f"scan_in[{n}]>scan_out[{n}]" for n in range(len(ports_in))}
    ok = len(chains) == len(ports_in) == len(ports_out) and ends == paired
    results.line(ok, "chain count",
                 f"{len(chains)} chains, {len(ports_in)} scan_in and {len(ports_out)} scan_out ports",
                 "one chain from each scan_in[j] to scan_out[j]")

    lengths = [len(chains[n]["flops"]) for n in sorted(chains)]
    results.line(max(lengths) <= CHAIN_LIMIT, "chain length",
                 f"{', '.join(str(length) for length in lengths)} flops", f"at most {CHAIN_LIMIT}")

    first_stage = re.compile(r"(^|\.)stage1(\$|\\|$)")
    bad_ends = [f"chain {n} ends on {chains[n]['flops'][-1]}" for n in sorted(chains)
                if first_stage.search(chains[n]["flops"][-1])]
    results.line(not bad_ends, "chain ends",
                 "; ".join(bad_ends) if bad_ends else "no chain ends on a synchronizer stage1",
                 "never on a synchronizer's first stage")

    scan_flops = {name for name, entry in layout["components"].items() if entry[0].startswith("SDFH")}
    listed = [flop for n in sorted(chains) for flop in chains[n]["flops"]]
    missing = scan_flops - set(listed)
    foreign = set(listed) - scan_flops
    doubled = len(listed) - len(set(listed))
    ok = not missing and not foreign and not doubled and scan_flops
    figure = f"{len(listed)} of {len(scan_flops)} scan flops in the layout"
    if missing:
        figure += f", {len(missing)} in no chain"
    if foreign:
        figure += f", {len(foreign)} listed but not scan flops of the layout"
    if doubled:
        figure += f", {doubled} listed twice"
    results.line(ok, "chain membership", figure, "every scan flop in exactly one chain")


def check_layers(results, level, settings, layout, lef_vias):
    wanted = MAX_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    results.line(setting == wanted, "routing layer setting", f"MAX_ROUTING_LAYER = {setting}", wanted)

    used = set()
    for entry in layout["wire_layers"] | layout["special_layers"]:
        if entry.startswith("via:"):
            via = entry[4:]
            layers = layout["via_layers"].get(via) or lef_vias.get(via)
            if layers is None:
                raise InputError(f"via {via} is defined in neither the layout nor the LEF")
            used.update(layers)
        else:
            used.add(entry)
    for name, pin in layout["pins"].items():
        if pin["layer"] and pin["use"] not in ("POWER", "GROUND"):
            used.add(pin["layer"])
    metals = sorted(number for number in (layer_number(name) for name in used) if number is not None)
    top = metals[-1] if metals else None
    limit = layer_number(wanted)
    if layout["routed"]:
        ok = top is not None and top <= limit
        figure = f"wires, grid and pins up to M{top}"
    else:
        ok = top is None or top <= limit
        figure = f"no routing yet, pins up to M{top}" if top else "no routing and no pin layer yet"
    results.line(ok, "routing layers used", figure, f"up to {wanted}")


# MAIN

def lef_paths(settings, lef_dir):
    if lef_dir is None:
        platform = settings.get("PLATFORM")
        if os.environ.get("PLATFORM_DIR"):
            lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
        elif os.environ.get("FLOW_HOME") and platform:
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", platform, "lef")
        else:
            raise InputError("no LEF folder: give --lef-dir, or set FLOW_HOME or PLATFORM_DIR")
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no LEF file in {lef_dir}")
    return paths


def run(arguments):
    results = Results()
    settings = read_config(arguments.config)
    level = arguments.level
    design = settings.get("DESIGN_NAME")
    wanted_design = {"core": "mti_core", "cluster": "mti_cluster"}[level]
    if design != wanted_design:
        raise InputError(f"flow settings are for {design}, not the {level} ({wanted_design})")

    if level == "cluster":
        # Only the layer setting is held here until the cluster has placed
        # results to read, so the level can never pass.
        setting = settings.get("MAX_ROUTING_LAYER")
        results.line(setting == MAX_LAYER[level], "routing layer setting",
                     f"MAX_ROUTING_LAYER = {setting}", MAX_LAYER[level])
        results.line(False, "cluster floorplan", "no cluster rules in this script yet, layout not read",
                     "core rows R0 and MX, channels at most 10 um, west and east pins")
        return results

    macros, lef_vias, sites = read_lefs(lef_paths(settings, arguments.lef_dir))
    layout = read_def(arguments.layout)
    chains = read_chains(arguments.chains)
    core = core_area(layout, sites)

    print(f"layout {arguments.layout}: {len(layout['components'])} components, "
          f"{'routed' if layout['routed'] else 'placed, not routed'}")
    check_utilization(results, layout, macros, core)
    channels = check_macros(results, layout, macros, core)
    check_channel_cells(results, layout, macros, channels)
    check_pins(results, layout)
    check_chains(results, layout, chains)
    check_layers(results, level, settings, layout, lef_vias)
    return results


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed or routed level")
    parser.add_argument("level", choices=["core", "cluster"])
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("config", help="flow settings (config.mk) of the level")
    parser.add_argument("chains", help="scan chain report of the level")
    parser.add_argument("--lef-dir", help="LEF folder of the platform (default from FLOW_HOME)")
    arguments = parser.parse_args()
    try:
        results = run(arguments)
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {error}")
        return 1
    print(f"{'FLOORPLAN CHECK PASS' if not results.failures else f'FLOORPLAN CHECK FAIL: {results.failures} misses'}")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
