#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from pathlib import Path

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
POWER_TOP = "M9"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Spare cells, by the kind in their name
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")
SPARE_CELLS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "ao21": "AO21x1", "oa21": "OA21x2",
               "ao22": "AO22x1", "buf": "BUFx2", "dff": "SDFHx1", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
               "tie": "TIELOx1"}
CLOCK_PORTS = {"core": {"clk"}, "cluster": {"clk", "pclk"}}

# Cluster
CORE_MACRO = "mti_core"
CORE_COLUMNS = 4
CHANNEL_MAX_UM = 10.0
CLOCK_LAYER = "M6"
SCAN_PORTS = 28
SPINE_CLK_CHAINS = [24, 25, 26]
SPINE_PCLK_CHAIN = 27
CASCADE_PIN = re.compile(r"^(cin|cout)_")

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

CLUSTER_PIN_SIDES = [
    (re.compile(r"^(clk|pclk|rst_n|presetn|scan_en|scan_in)(\[|$)"), "west"),
    (re.compile(r"^fin[01]_"), "west"),
    (re.compile(r"^apb_"), "west"),
    (re.compile(r"^fout[01]_"), "east"),
    (re.compile(r"^scan_out(\[|$)"), "east"),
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
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": [], "layer": None}
            elif pin is not None:
                if key == "USE":
                    pin["use"] = words[1]
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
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
              "special_layers": set(), "sections": set(), "connections": {}, "special_nets": {}}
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
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                raise InputError(f"unparsed net: {text[:120]}")
            head = text.split(" + ", 1)[0]
            if key == "NETS":
                layout["connections"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            else:
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                layout["special_nets"][match.group(1)] = use.group(1) if use else None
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


def core_area(layout, settings):
    """CORE_AREA of the flow settings in layout units. The rows need not
    reach the SRAM row, so they cannot give it."""
    try:
        values = [float(value) for value in settings.get("CORE_AREA", "").split()]
    except ValueError:
        values = []
    if len(values) != 4:
        raise InputError(f"flow settings give no CORE_AREA of four numbers: {settings.get('CORE_AREA')}")
    box = tuple(round(value * layout["units"]) for value in values)
    if not contains(layout["die"], box):
        raise InputError(f"CORE_AREA {settings['CORE_AREA']} is not inside the layout's DIEAREA")
    return box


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


def check_pin_sides(results, layout, rules, limit):
    """Each signal pin on the edge its rule names; returns the pins checked and their boxes."""
    misplaced = []
    unknown = []
    boxes = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in rules if pattern.search(name)), None)
        if wanted is None:
            unknown.append(name)
            continue
        if pin["place"] is None or pin["rect"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        boxes[name] = pin_box(layout, pin)
        side = pin_side(layout, boxes[name])
        if side != wanted:
            misplaced.append(f"{name} on {side or 'no edge'}")
    ok = not misplaced and not unknown and boxes
    figure = f"{len(boxes)} signal pins"
    if misplaced:
        figure += f", {len(misplaced)} off their edge: {', '.join(misplaced[:6])}" + (" ..." if len(misplaced) > 6 else "")
    if unknown:
        figure += f", {len(unknown)} without a rule: {', '.join(unknown[:6])}"
    results.line(ok, "pin sides", figure, limit)
    return boxes


def check_pins(results, layout):
    units = layout["units"]
    check_pin_sides(results, layout, CORE_PIN_SIDES, "spine ports south, cin_* west, cout_* east")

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
        header = re.match(r"^chain (\d+): (\d+) flops(?:, (\S+) to (\S+))?$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise InputError(f"chain {current} is listed twice in {path}")
            chains[current] = {"count": int(header.group(2)),
                               "in": header.group(3) or f"scan_in[{current}]",
                               "out": header.group(4) or f"scan_out[{current}]", "flops": []}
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

    check_chain_ends(results, "chain ends", chains)
    check_membership(results, "chain membership", layout, chains, "scan flops in the layout")


def check_chain_ends(results, name, chains):
    first_stage = re.compile(r"(^|\.)stage1(\$|\\|$)")
    bad_ends = [f"chain {n} ends on {chains[n]['flops'][-1]}" for n in sorted(chains)
                if chains[n]["flops"] and first_stage.search(chains[n]["flops"][-1])]
    results.line(not bad_ends, name,
                 "; ".join(bad_ends) if bad_ends else "no chain ends on a synchronizer stage1",
                 "never on a synchronizer's first stage")


def check_membership(results, name, layout, chains, kind):
    scan_flops = {flop for flop, entry in layout["components"].items() if entry[0].startswith("SDFH")}
    listed = [flop for n in sorted(chains) for flop in chains[n]["flops"]]
    missing = scan_flops - set(listed)
    foreign = set(listed) - scan_flops
    doubled = len(listed) - len(set(listed))
    ok = not missing and not foreign and not doubled and scan_flops
    figure = f"{len(listed)} of {len(scan_flops)} {kind}"
    if missing:
        figure += f", {len(missing)} in no chain"
    if foreign:
        figure += f", {len(foreign)} listed but not scan flops of the layout"
    if doubled:
        figure += f", {doubled} listed twice"
    results.line(ok, name, figure, "every scan flop in exactly one chain")
    return scan_flops


def metal_numbers(layout, lef_vias, entries):
    """Metal numbers of layers and of the layers of vias ("via:NAME"), sorted."""
    used = set()
    for entry in entries:
        if entry.startswith("via:"):
            via = entry[4:]
            layers = layout["via_layers"].get(via) or lef_vias.get(via)
            if layers is None:
                raise InputError(f"via {via} is defined in neither the layout nor the LEF")
            used.update(layers)
        else:
            used.add(entry)
    return sorted(number for number in (layer_number(name) for name in used) if number is not None)


def check_layers(results, level, settings, layout, lef_vias):
    wanted = MAX_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    results.line(setting == wanted, "routing layer setting", f"MAX_ROUTING_LAYER = {setting}", wanted)

    pins = (pin["layer"] for pin in layout["pins"].values() if pin["layer"] and pin["use"] not in ("POWER", "GROUND"))
    metals = metal_numbers(layout, lef_vias, list(layout["wire_layers"] | layout["special_layers"]) + list(pins))
    top = metals[-1] if metals else None
    limit = layer_number(wanted)
    if layout["routed"]:
        ok = top is not None and top <= limit
        figure = f"wires, grid and pins up to M{top}"
    else:
        ok = top is None or top <= limit
        figure = f"no routing yet, pins up to M{top}" if top else "no routing and no pin layer yet"
    results.line(ok, "routing layers used", figure, f"up to {wanted}")


# CLUSTER

def core_names(layout, macros):
    """Instances of the core macro; any other block is an error."""
    names = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master not in macros:
            raise InputError(f"component {name} of master {master} is in no LEF")
        if macros[master]["class"].startswith("BLOCK"):
            if master != CORE_MACRO:
                raise InputError(f"block {name} of master {master} is not a core")
            names.append(name)
    return names


def oriented_rect(layout, macros, name, rect):
    """A LEF rectangle of an instance's master in layout coordinates."""
    master, status, x, y, orient = layout["components"][name]
    width, height = macros[master]["size"]
    units = layout["units"]
    x0, y0, x1, y1 = (round(v * units) for v in rect)
    width = round(width * units)
    height = round(height * units)
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise InputError(f"{name} is turned to {orient}, which this check does not place pins for")
    return (x + x0, y + y0, x + x1, y + y1)


def instance_pin_box(layout, macros, name, pin):
    master = layout["components"][name][0]
    shapes = macros[master]["pins"].get(pin)
    if not shapes or not shapes["rects"]:
        raise InputError(f"{master} has no pin {pin}")
    boxes = [oriented_rect(layout, macros, name, rect) for layer, rect in shapes["rects"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_core_rows(results, layout, macros, sites):
    """Placement of the eight cores; returns the spine strip as (bottom, top) or None."""
    units = layout["units"]
    names = core_names(layout, macros)
    north = [f"u_core{column}" for column in range(CORE_COLUMNS)]
    south = [f"u_core{column + CORE_COLUMNS}" for column in range(CORE_COLUMNS)]
    missing = [name for name in north + south if name not in names]
    extra = sorted(set(names) - set(north + south))
    unplaced = [name for name in names if layout["components"][name][1] not in ("FIXED", "PLACED", "COVER")]
    if missing or extra or unplaced:
        figure = f"{len(names)} cores"
        for label, group in (("missing", missing), ("not in the plan", extra), ("unplaced", unplaced)):
            if group:
                figure += f", {label}: {', '.join(group)}"
        results.line(False, "core orientation", figure, "u_core0 to u_core3 R0, u_core4 to u_core7 MX")
        for check in ("core rows", "core channels", "spine strip", "spine-facing pins", "cascade pins"):
            results.line(False, check, "cores missing or unplaced", "the cluster floorplan")
        return None

    # orientation
    wrong = [f"{name} {DEF_ORIENT_NAME.get(layout['components'][name][4], layout['components'][name][4])}"
             for row, wanted in ((north, "N"), (south, "FS")) for name in row
             if layout["components"][name][4] != wanted]
    results.line(not wrong, "core orientation",
                 "8 cores, north row R0, south row MX" if not wrong else "wrong: " + ", ".join(wrong),
                 "u_core0 to u_core3 R0, u_core4 to u_core7 MX")

    # rows and columns
    boxes = {name: component_box(layout, macros, name) for name in north + south}
    north_bottoms = {boxes[name][1] for name in north}
    south_tops = {boxes[name][3] for name in south}
    faults = []
    if len(north_bottoms) != 1:
        faults.append("north row not level")
    if len(south_tops) != 1:
        faults.append("south row not level")
    for column in range(CORE_COLUMNS):
        if boxes[north[column]][0] != boxes[south[column]][0]:
            faults.append(f"column {column} offset by {um(boxes[north[column]][0] - boxes[south[column]][0], units):.3f} um")
        if column and boxes[north[column]][0] <= boxes[north[column - 1]][0]:
            faults.append(f"{north[column]} not east of {north[column - 1]}")
        if column and boxes[south[column]][0] <= boxes[south[column - 1]][0]:
            faults.append(f"{south[column]} not east of {south[column - 1]}")
    bottom = max(south_tops)
    top = min(north_bottoms)
    if top <= bottom:
        faults.append("north row not above the south row")
    results.line(not faults, "core rows",
                 "; ".join(faults) if faults else
                 f"north row at y {um(top, units):.3f} um, south row top at y {um(bottom, units):.3f} um, columns aligned",
                 "two rows of four, numbered west to east, column c holding cores c and c + 4")

    # channels
    gaps = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            gaps.append((f"{west}/{east}", um(boxes[east][0] - boxes[west][2], units)))
    bad = [f"{pair} {gap:.3f} um" for pair, gap in gaps if not 0 < gap <= CHANNEL_MAX_UM]
    results.line(not bad, "core channels",
                 f"{min(gap for _, gap in gaps):.3f} to {max(gap for _, gap in gaps):.3f} um"
                 + (f"; out of range: {', '.join(bad)}" if bad else ""),
                 f"above 0 and at most {CHANNEL_MAX_UM:.0f} um")

    # spine strip
    outside = []
    cells = 0
    for name, (master, status, x, y, orient) in layout["components"].items():
        if name in boxes or x is None:
            continue
        cells += 1
        box = component_box(layout, macros, name)
        if box[1] < bottom or box[3] > top:
            outside.append(name)
    rows_outside = 0
    for site, x, y, orient, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        if int(y) < bottom or int(y) + round(sites[site][1] * units) * int(count_y) > top:
            rows_outside += 1
    ok = top > bottom and not outside and not rows_outside
    figure = (f"y {um(bottom, units):.3f} to {um(top, units):.3f} um ({um(top - bottom, units):.3f} um), "
              f"{cells - len(outside)} of {cells} cells and {len(layout['rows']) - rows_outside} of "
              f"{len(layout['rows'])} rows inside")
    if outside:
        figure += f"; outside: {', '.join(outside[:4])}" + (" ..." if len(outside) > 4 else "")
    results.line(ok, "spine strip", figure, "every standard cell and row between the two core rows")

    # spine-facing core pins
    off = []
    checked = 0
    for name in north + south:
        master = layout["components"][name][0]
        edge = top if name in north else bottom
        for pin, shapes in macros[master]["pins"].items():
            if shapes["use"] in ("POWER", "GROUND") or CASCADE_PIN.match(pin):
                continue
            box = instance_pin_box(layout, macros, name, pin)
            checked += 1
            if min(abs(box[1] - edge), abs(box[3] - edge)) > EDGE_TOLERANCE_UM * units:
                off.append(f"{name}/{pin}")
    results.line(checked > 0 and not off, "spine-facing pins",
                 f"{checked - len(off)} of {checked} core pins on the strip"
                 + (f"; off: {', '.join(off[:4])}" + (" ..." if len(off) > 4 else "") if off else ""),
                 "every core's clock, fabric, descriptor, result and scan pins on the spine's edge")

    # cascade pins
    faults = []
    pairs = 0
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            master = layout["components"][west][0]
            for pin in sorted(macros[master]["pins"]):
                match = re.match(r"^cout_(.*)$", pin)
                if not match:
                    continue
                partner = "cin_" + match.group(1)
                sending = instance_pin_box(layout, macros, west, pin)
                receiving = instance_pin_box(layout, macros, east, partner)
                pairs += 1
                facing = (abs(sending[2] - boxes[west][2]) <= EDGE_TOLERANCE_UM * units
                          and abs(receiving[0] - boxes[east][0]) <= EDGE_TOLERANCE_UM * units)
                level = abs((sending[1] + sending[3]) - (receiving[1] + receiving[3])) <= 2
                if not (facing and level):
                    faults.append(f"{west}/{pin} and {east}/{partner}")
    results.line(pairs > 0 and not faults, "cascade pins",
                 f"{pairs - len(faults)} of {pairs} cout and cin pairs face each other"
                 + (f"; apart: {', '.join(faults[:3])}" + (" ..." if len(faults) > 3 else "") if faults else ""),
                 "each core's cout pin on its east edge, level with the east neighbour's cin pin")
    return bottom, top


def check_cluster_pins(results, layout, strip):
    units = layout["units"]
    boxes = check_pin_sides(results, layout, CLUSTER_PIN_SIDES,
                            "fabric in, clocks, resets, APB and scan in west, fabric out and scan out east")
    away = [name for name, box in boxes.items() if strip and (box[1] < strip[0] or box[3] > strip[1])]
    results.line(strip is not None and boxes and not away, "pins beside the spine",
                 f"{len(boxes) - len(away)} of {len(boxes)} pins level with the spine strip"
                 + (f"; outside: {', '.join(away[:6])}" if away else ""),
                 "every signal pin between the two core rows")

    clock = layout["pins"].get("clk")
    if clock is None or clock["place"] is None or strip is None:
        results.line(False, "clock pin", "no placed clk pin or no spine strip", "on the spine's centre line")
        return
    box = pin_box(layout, clock)
    offset = um((box[1] + box[3]) / 2 - (strip[0] + strip[1]) / 2, units)
    ok = abs(offset) <= CLOCK_PIN_OFFSET_UM and pin_side(layout, box) == "west" and clock["layer"] == CLOCK_LAYER
    results.line(ok, "clock pin", f"{clock['layer']}, {offset:+.3f} um from the spine's centre line",
                 f"{CLOCK_LAYER} on the west edge, within {CLOCK_PIN_OFFSET_UM:.1f} um")


class Netlist:
    """Drivers and loads of the layout's nets, seen through buffers and inverters."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        for net, terms in layout["connections"].items():
            for instance, pin in terms:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif instance == "PIN" and layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    self.driver[net] = ("PIN", pin)

    def master(self, instance):
        entry = self.layout["components"].get(instance)
        if entry is None:
            raise InputError(f"net pin on {instance}, which is not a component")
        return entry[0]

    def direction(self, instance, pin):
        shapes = self.macros[self.master(instance)]["pins"].get(pin)
        if shapes is None:
            raise InputError(f"{instance} ({self.master(instance)}) has no pin {pin}")
        return shapes["direction"]

    def repeater(self, instance):
        master = self.master(instance)
        pins = self.macros[master]["pins"]
        return REPAIR_MASTERS.match(master) and "A" in pins and "Y" in pins

    def loads(self, net):
        """Pins reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.layout["connections"].get(current, []):
                if instance == "PIN":
                    if self.driver.get(current) != ("PIN", pin):
                        found.append(("PIN", pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    continue
                elif self.repeater(instance) and pin == "A":
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found

    def clock_source(self, instance, pin):
        """The port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            cell, output = source
            if cell == "PIN":
                return output
            if self.repeater(cell):
                net = self.net_of.get((cell, "A"))
            elif self.master(cell).startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
            else:
                return None
        return None


def check_cluster_chains(results, layout, macros, chains):
    netlist = Netlist(layout, macros)
    cores = sorted(core_names(layout, macros), key=lambda name: int(re.sub(r"\D", "", name) or -1))
    core_chains = len([pin for pin in macros[CORE_MACRO]["pins"] if pin.startswith("scan_in[")])
    ports_in = [name for name in layout["pins"] if re.match(r"^scan_in\[\d+\]$", name)]
    ports_out = [name for name in layout["pins"] if re.match(r"^scan_out\[\d+\]$", name)]
    expected = len(cores) * core_chains + len(SPINE_CLK_CHAINS) + 1
    ok = len(ports_in) == len(ports_out) == expected == SCAN_PORTS
    results.line(ok, "scan ports",
                 f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports, "
                 f"{len(cores)} cores of {core_chains} chains",
                 f"{SCAN_PORTS}: three a core, then the spine's")

    # core chains
    broken = []
    for index, core in enumerate(f"u_core{k}" for k in range(CORE_COLUMNS * 2)):
        for j in range(core_chains):
            bit = core_chains * index + j
            start = netlist.net_of.get(("PIN", f"scan_in[{bit}]"))
            loads = netlist.loads(start) if start else []
            if loads != [(core, f"scan_in[{j}]")]:
                broken.append(f"scan_in[{bit}] reaches {', '.join(f'{i}/{p}' for i, p in loads) or 'nothing'}")
            end = netlist.net_of.get((core, f"scan_out[{j}]"))
            loads = netlist.loads(end) if end else []
            if loads != [("PIN", f"scan_out[{bit}]")]:
                broken.append(f"{core}/scan_out[{j}] reaches {', '.join(f'{i}/{p}' for i, p in loads) or 'nothing'}")
    total = CORE_COLUMNS * 2 * core_chains
    results.line(core_chains > 0 and not broken, "core chains",
                 f"{total} core chains, {len(broken)} joints broken"
                 + (f": {'; '.join(broken[:3])}" if broken else ""),
                 "scan_in[3k+j] to core k's scan_in[j], its scan_out[j] to scan_out[3k+j]")

    # spine chains
    spine = SPINE_CLK_CHAINS + [SPINE_PCLK_CHAIN]
    numbers = sorted(chains)
    results.line(numbers == spine, "spine chain count", f"chains {', '.join(str(n) for n in numbers)} in the report",
                 f"{', '.join(str(n) for n in spine)}")
    lengths = {n: len(chains[n]["flops"]) for n in numbers}
    results.line(all(length <= CHAIN_LIMIT for length in lengths.values()), "spine chain length",
                 f"{', '.join(str(lengths[n]) for n in numbers)} flops", f"at most {CHAIN_LIMIT}")

    check_chain_ends(results, "spine chain ends", chains)
    scan_flops = check_membership(results, "spine chain membership", layout, chains, "spine scan flops")

    # spine chain clocks
    faults = []
    for n in numbers:
        wanted = "pclk" if n == SPINE_PCLK_CHAIN else "clk"
        sources = {}
        for flop in chains[n]["flops"]:
            if flop in scan_flops:
                source = netlist.clock_source(flop, "CLK")
                sources[source] = sources.get(source, 0) + 1
        if set(sources) != {wanted}:
            faults.append(f"chain {n}: " + ", ".join(f"{count} on {source or 'no port'}"
                                                     for source, count in sorted(sources.items(), key=str)))
    results.line(not faults, "spine chain clocks",
                 "; ".join(faults) if faults else
                 f"chains {', '.join(str(n) for n in SPINE_CLK_CHAINS)} on clk, {SPINE_PCLK_CHAIN} on pclk",
                 "three chains on clk and one on pclk, none mixed")

    # spine chain order
    faults = []
    for n in numbers:
        flops = chains[n]["flops"]
        start = netlist.net_of.get(("PIN", f"scan_in[{n}]"))
        step = netlist.loads(start) if start else []
        for index, flop in enumerate(flops + [None]):
            wanted = [(flop, "SI")] if flop else [("PIN", f"scan_out[{n}]")]
            reached = [term for term in step if term[1] == "SI" or (term[0] == "PIN" and term[1].startswith("scan_out"))]
            if reached != wanted:
                where = f"after {flops[index - 1]}" if index else f"from scan_in[{n}]"
                faults.append(f"chain {n} {where}: {', '.join(f'{i}/{p}' for i, p in reached) or 'no scan input'}")
                break
            if flop:
                output = netlist.net_of.get((flop, "QN"))
                step = netlist.loads(output) if output else []
    results.line(not faults, "spine chain order",
                 "; ".join(faults[:2]) if faults else
                 f"{len(numbers)} chains joined in report order from scan_in to scan_out",
                 "each chain wired through its flops in the report's order")


def check_cluster_layers(results, settings, layout, lef_vias):
    wanted = MAX_LAYER["cluster"]
    setting = settings.get("MAX_ROUTING_LAYER")
    results.line(setting == wanted, "routing layer setting", f"MAX_ROUTING_LAYER = {setting}", wanted)

    signal = metal_numbers(layout, lef_vias, layout["wire_layers"])
    pins = metal_numbers(layout, lef_vias, [pin["layer"] for pin in layout["pins"].values()
                                            if pin["layer"] and pin["use"] not in ("POWER", "GROUND")])
    limit = layer_number(wanted)
    top = max(signal + pins) if signal + pins else None
    if layout["routed"]:
        ok = top is not None and top <= limit
        figure = f"signal wires up to M{max(signal)}, pins up to M{max(pins) if pins else None}"
    else:
        ok = top is None or top <= limit
        figure = f"no signal routing yet, pins up to M{top}" if top else "no routing and no pin layer yet"
    results.line(ok, "signal layers used", figure, f"up to {wanted}")

    power = metal_numbers(layout, lef_vias, layout["special_layers"])
    others = sorted(name for name, use in layout["special_nets"].items() if use not in ("POWER", "GROUND"))
    high = [f"M{number}" for number in power if number > limit]
    ok = not others and bool(power) and max(power) <= layer_number(POWER_TOP)
    results.line(ok, "power layers used",
                 f"grid up to M{max(power) if power else None}, {', '.join(high) or 'nothing'} above {wanted}, "
                 f"special nets {', '.join(sorted(layout['special_nets']))}"
                 + (f"; not power: {', '.join(others)}" if others else ""),
                 f"{', '.join(f'M{n}' for n in range(limit + 1, layer_number(POWER_TOP) + 1))} for power nets only")


def run_cluster(results, arguments, settings):
    paths = lef_paths(settings, arguments.lef_dir) + [arguments.core_lef]
    macros, lef_vias, sites = read_lefs(paths)
    if CORE_MACRO not in macros:
        raise InputError(f"{arguments.core_lef} has no MACRO {CORE_MACRO}")
    layout = read_def(arguments.layout)
    chains = read_chains(arguments.chains)
    print(f"layout {arguments.layout}: {len(layout['components'])} components, "
          f"{'routed' if layout['routed'] else 'placed, not routed'}")
    unplaced = [name for name, entry in layout["components"].items() if entry[2] is None]
    results.line(not unplaced, "placement status",
                 f"{len(layout['components']) - len(unplaced)} of {len(layout['components'])} components placed"
                 + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""), "every component placed")
    strip = check_core_rows(results, layout, macros, sites)
    check_cluster_pins(results, layout, strip)
    check_cluster_chains(results, layout, macros, chains)
    check_cluster_layers(results, settings, layout, lef_vias)
    check_spares(results, layout, macros, arguments.spares or os.path.join(ROOT, "flow", "cluster", "spares.tsv"),
                 "cluster", arguments.used_spares)


# SPARE CELLS

def read_spare_rows(path):
    """The table's kinds and, for each row, its number of groups and its count of each kind."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read spare table {path}: {error}")
    if not lines:
        raise InputError(f"spare table {path} is empty")
    header = lines[0].split("\t")
    kinds = header[3:]
    if header[:3] != ["area", "beside", "groups"] or not kinds or set(kinds) - set(SPARE_CELLS):
        raise InputError(f"spare table {path}: header not understood: {lines[0]}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        grid = re.fullmatch(r"(\d+)x(\d+)", fields[2]) if len(fields) == len(header) else None
        if len(fields) != len(header) or not (grid or fields[2].isdigit()) or \
                not all(field.isdigit() for field in fields[3:]):
            raise InputError(f"spare table {path}: row not understood: {line}")
        count = int(grid.group(1)) * int(grid.group(2)) if grid else int(fields[2])
        rows.append((count, dict(zip(kinds, (int(field) for field in fields[3:])))))
    return kinds, rows


def read_spare_table(path):
    """Spares of each kind and the number of groups that the level's table asks for."""
    kinds, rows = read_spare_rows(path)
    totals = {kind: sum(count * counts[kind] for count, counts in rows) for kind in kinds}
    totals["tie"] = sum(count for count, _ in rows)
    return totals


def read_spare_groups(path):
    """Each group's spares by kind, named as the placement stage names them:
    each kind numbered from 0 over the level, group after group."""
    kinds, rows = read_spare_rows(path)
    numbers = {kind: 0 for kind in kinds}
    groups = []
    for count, counts in rows:
        for _ in range(count):
            group = {"tie": [f"spare_tie_{len(groups)}"]}
            for kind in kinds:
                group[kind] = [f"spare_{kind}_{numbers[kind] + index}" for index in range(counts[kind])]
                numbers[kind] += counts[kind]
            groups.append(group)
    return groups


# A group's tie spares hold one gate input each in the base: the tiehi
# spare's H drives B of the first ao21, the tielo spare's L drives A of the
# second inv.
TIE_SPARE_PINS = (("tiehi", "H", "ao21", 0, "B"), ("tielo", "L", "inv", 1, "A"))


def spare_sources(groups):
    """The pin that drives each spare input, and the pins that each tie drives.
    Faults are groups whose tie spares lack their gate."""
    source = {}
    faults = []
    for number, group in enumerate(groups):
        tie = group["tie"][0]
        for kind, names in group.items():
            if kind in ("tie", "tiehi", "tielo"):
                continue
            for name in names:
                source[name] = (tie, "L")
        for tie_kind, output, kind, index, pin in TIE_SPARE_PINS:
            ties = group.get(tie_kind, [])
            if len(ties) > 1 or (ties and len(group.get(kind, [])) <= index):
                faults.append(f"group {number}: {len(ties)} {tie_kind}, {len(group.get(kind, []))} {kind}")
            elif ties:
                source[(group[kind][index], pin)] = (ties[0], output)
    return source, faults


def read_used_spares(path):
    """Spares that a metal revision uses: every instance that its edits
    connect, and every spare that they disconnect."""
    if not path:
        return set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the revision's edits {path}: {error}")
    used = set()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in ("connect", "disconnect") or len(words) != (4 if words[0] == "connect" else 3):
            raise InputError(f"{path}: edit not understood: {line}")
        # A spare input taken off its tie, as an ao21's B freed from the
        # tiehi spare, makes the spare the revision's.
        if words[0] == "connect" or SPARE_NAME.match(words[1]):
            used.add(words[1])
    if not used:
        raise InputError(f"{path}: no edit connects a cell")
    return used


def check_spares(results, layout, macros, table_path, level, used_path=None):
    wanted = read_spare_table(table_path)
    used = read_used_spares(used_path)
    netlist = Netlist(layout, macros)
    base = sorted(name for name in used if not SPARE_NAME.match(name))
    used -= set(base)
    missing = sorted(name for name in used if name not in layout["components"])
    if used or base:
        results.line(bool(used) and not missing, "spares used",
                     f"{len(used)} spares and {len(base)} base cells rewired by the revision"
                     + (f"; spares not in the layout: {', '.join(missing[:4])}" if missing else ""),
                     "the revision's new logic on spare cells of the layout")

    # count, names and cells
    found = {}
    wrong = []
    for name, entry in layout["components"].items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind, number = match.group(1), int(match.group(2))
        found.setdefault(kind, set()).add(number)
        # Repair may resize a spare flop, which is left free for the tree.
        cell = "SDFHx" if kind == "dff" else SPARE_CELLS.get(kind, "") + "_"
        if kind not in SPARE_CELLS or not entry[0].startswith(cell):
            wrong.append(f"{name} ({entry[0]})")
    faults = [f"{kind} {len(found.get(kind, ()))} of {count}" for kind, count in wanted.items()
              if found.get(kind, set()) != set(range(count))]
    faults += [f"{len(found[kind])} {kind} not in the table" for kind in found if kind not in wanted]
    total = sum(len(numbers) for numbers in found.values())
    results.line(not faults and not wrong, "spare cells",
                 f"{total} spares, " + ", ".join(f"{kind} {len(found.get(kind, ()))}" for kind in wanted)
                 + (f"; off the table: {', '.join(faults)}" if faults else "")
                 + (f"; wrong cell: {', '.join(wrong[:4])}" if wrong else ""),
                 f"{sum(wanted.values())} as the spare table gives, numbered from 0, of the named cells")

    # inputs on the group's ties, outputs unused
    groups = read_spare_groups(table_path)
    source, faults = spare_sources(groups)
    rewired = used | set(base)
    owners = {}
    for key, driver in source.items():
        owners.setdefault(driver, set()).add(key if isinstance(key, str) else key[0])

    def expected(instance, pin):
        return source.get((instance, pin)) or source.get(instance)

    held = {}
    for name in sorted(layout["components"]):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in SPARE_CELLS:
            continue
        kind = match.group(1)
        if name in used:
            continue
        pins = macros[layout["components"][name][0]]["pins"]
        for pin, shape in sorted(pins.items()):
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.net_of.get((name, pin))
            if kind == "dff" and pin != "D":
                continue
            if shape["direction"] == "OUTPUT":
                loads = [term for term in layout["connections"].get(net, []) if term != (name, pin)]
                if kind not in ("tie", "tiehi", "tielo"):
                    if loads:
                        faults.append(f"{name}/{pin} drives {', '.join(f'{i}/{p}' for i, p in loads[:2])}")
                    continue
                # A revision may take a tie's net as its constant.
                stray = [term for term in loads if expected(*term) != (name, pin) and term[0] not in rewired]
                waiting = owners.get((name, pin), set()) - used
                if stray or (waiting and not loads):
                    faults.append(f"{name} drives {', '.join(f'{i}/{p}' for i, p in (stray or loads)[:3]) or 'nothing'}")
                elif kind != "tie" and any(expected(*term) == (name, pin) for term in loads):
                    held[kind] = held.get(kind, 0) + 1
                continue
            wanted = expected(name, pin)
            driver = netlist.driver.get(net)
            if wanted is None:
                faults.append(f"{name} is in no group of the spare table")
            elif driver != wanted:
                faults.append(f"{name}/{pin} on {net or 'no net'}" + (f" of {driver[0]}" if driver else "")
                              + f", not {wanted[0]}")
    results.line(not faults, "spare inputs",
                 "; ".join(faults[:4]) + (" ..." if len(faults) > 4 else "") if faults else
                 f"every spare input on its group's tie cell ({len(groups)} groups), but for "
                 f"{held.get('tiehi', 0)} ao21 B on a tiehi and {held.get('tielo', 0)} inv A on a tielo spare; "
                 f"no other spare output used"
                 + (f" ({len(used)} rewired spares left out)" if used else ""),
                 "inputs on the group's tie cell, the first ao21's B on the group's tiehi and the second "
                 "inv's A on its tielo spare, other outputs unconnected")

    # flops on a clock tree and the scan enable
    faults = []
    clocks = {}
    for number in sorted(found.get("dff", ())):
        flop = f"spare_dff_{number}"
        if flop not in layout["components"]:
            continue
        source = netlist.clock_source(flop, "CLK")
        clocks[source] = clocks.get(source, 0) + 1
        if source not in CLOCK_PORTS[level]:
            faults.append(f"{flop} clocked from {source or 'no port'}")
        enable = netlist.net_of.get((flop, "SE"))
        for _ in range(64):
            driver = netlist.driver.get(enable)
            if driver is None or driver[0] == "PIN" or not netlist.repeater(driver[0]):
                break
            enable = netlist.net_of.get((driver[0], "A"))
        if netlist.driver.get(enable) != ("PIN", "scan_en"):
            faults.append(f"{flop} SE not on scan_en")
    results.line(bool(clocks) and not faults, "spare flop clocks",
                 "; ".join(faults[:4]) if faults else
                 ", ".join(f"{count} on {source}" for source, count in sorted(clocks.items(), key=str))
                 + ", SE on scan_en",
                 f"every spare flop on the tree of {' or '.join(sorted(CLOCK_PORTS[level]))}, SE on scan_en")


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
        run_cluster(results, arguments, settings)
        return results

    macros, lef_vias, _ = read_lefs(lef_paths(settings, arguments.lef_dir))
    layout = read_def(arguments.layout)
    chains = read_chains(arguments.chains)
    core = core_area(layout, settings)

    print(f"layout {arguments.layout}: {len(layout['components'])} components, "
          f"{'routed' if layout['routed'] else 'placed, not routed'}")
    check_utilization(results, layout, macros, core)
    channels = check_macros(results, layout, macros, core)
    check_channel_cells(results, layout, macros, channels)
    check_pins(results, layout)
    check_chains(results, layout, chains)
    check_layers(results, level, settings, layout, lef_vias)
    check_spares(results, layout, macros, arguments.spares or os.path.join(ROOT, "flow", "core", "spares.tsv"),
                 "core")
    return results


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed or routed level")
    parser.add_argument("level", choices=["core", "cluster"])
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("config", help="flow settings (config.mk) of the level")
    parser.add_argument("chains", help="scan chain report of the level")
    parser.add_argument("--lef-dir", help="LEF folder of the platform (default from FLOW_HOME)")
    parser.add_argument("--core-lef", default=os.path.join(ROOT, "build", "cluster", "core_views", "mti_core.lef"),
                        help="core abstract that the cluster placed")
    parser.add_argument("--spares", help="spare table of the level (default flow/LEVEL/spares.tsv)")
    parser.add_argument("--used-spares", help="edits of a metal revision, whose rewired spares are left out of "
                        "the check of spare inputs and outputs")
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
