#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
LAYER_TABLE = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
STREAM_TECH = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
KIT_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
DIE_AREA_LAYER = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

# Cores route on M1 to M5, the cluster on M1 to M7 with M8 and M9 for power.
# Abutting clusters join each east fabric pin to the west pin of the same
# channel and bit: two channels of 32 data, 5 tag, valid and credit.
LEVELS = {
    "core": {"design": "mti_core", "signal_top": 5, "supply_layer": "M5", "blocks": [], "pairs": []},
    "cluster": {"design": "mti_cluster", "signal_top": 7, "supply_layer": "M9", "blocks": ["core"],
                "pairs": [("fout0_", "fin0_"), ("fout1_", "fin1_")], "pair_count": 78},
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# quarter turns and mirror about the x axis, mirror first
DEF_ORIENT = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, level, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {level:8} {name:22} {detail}")

    def note(self, level, text):
        print(f"      {level:8} {text}")


def nanometres(value):
    return int(round(float(value) * 1000))


def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*(value / 1000 for value in box))


def listing(names, most=6):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


def metal_index(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    if not match:
        return None
    # a via reaches the metal above its own number
    return int(match.group(1)) + (1 if layer.startswith("V") else 0)


def merge(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def side(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


# OPENROAD

def openroad_dump(design, **views):
    with tempfile.TemporaryDirectory(prefix="views_") as folder:
        dump = os.path.join(folder, "dump.tsv")
        environment = dict(os.environ, VIEWS_DESIGN=design, VIEWS_DUMP=dump, VIEWS_TECH_LEF=TECH_LEF)
        environment.update({f"VIEWS_{key.upper()}": os.path.abspath(path) for key, path in views.items()})
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   os.path.join(ROOT, "scripts", "check_views.tcl")]
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not os.path.isfile(dump) or "views dump written" not in run.stdout:
            tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
            raise ValueError("openroad could not read {}: {}".format(", ".join(views.values()), " | ".join(tail)))
        with open(dump) as handle:
            return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def read_lef(design, path):
    lef = {"size": None, "pins": {}, "obstructions": []}
    for row in openroad_dump(design, lef=path):
        if row[0] == "size":
            lef["size"] = (nanometres(row[1]), nanometres(row[2]))
        elif row[0] == "pin":
            name, use, direction, layer = row[1:5]
            pin = lef["pins"].setdefault(name, {"use": use, "direction": direction, "shapes": set()})
            pin["shapes"].add((layer, tuple(nanometres(value) for value in row[5:9])))
        elif row[0] == "obs":
            lef["obstructions"].append((row[1], tuple(nanometres(value) for value in row[2:6])))
    if lef["size"] is None:
        raise ValueError(f"{path} gives no SIZE for {design}")
    return lef


def read_liberty(design, path):
    liberty = {"area": None, "ports": {}, "clocks": set()}
    for row in openroad_dump(design, lib=path):
        if row[0] == "cell":
            liberty["area"] = float(row[2])
        elif row[0] == "port" and row[4] == "0":
            liberty["ports"][row[1]] = row[2]
            if row[3] == "1":
                liberty["clocks"].add(row[1])
    with open(path) as handle:
        text = handle.read()
    liberty["point"] = operating_point(text[:4000], path)

    # The timer keeps areas in single precision, so the figure is also read
    # from the file.
    cell = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(design) + r'"?\s*\)\s*\{(.*?)^\s*pin\s*\(', text, re.S | re.M)
    areas = re.findall(r"^\s*area\s*:\s*([-\d.eE+]+)\s*;", cell.group(1), re.M) if cell else []
    if len(areas) != 1:
        raise ValueError(f"{path} gives {len(areas)} area figures for {design} ahead of its pins")
    liberty["written_area"] = float(areas[0])
    return liberty


def operating_point(text, path):
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        raise ValueError(f"{path} gives no nominal voltage and temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def kit_point(corner):
    found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{KIT_CORNER[corner]}_nldm_*.lib*")))
    if not found:
        raise ValueError(f"no {KIT_CORNER[corner]} library of the kit's sequential cells")
    opener = gzip.open if found[0].endswith(".gz") else open
    with opener(found[0], "rt") as handle:
        return operating_point(handle.read(4000), found[0])


# DEF

def def_statements(handle, section):
    statement = []
    for line in handle:
        text = line.strip()
        if text.startswith("END " + section):
            return
        if text:
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []
    raise ValueError(f"section {section} has no END")


def def_pin(text, units):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = set()
    for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not rects or "+ POLYGON" in port:
            raise ValueError(f"unread pin geometry: {text[:100]}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        move = kdb.Trans(*DEF_ORIENT[orient], x, y)
        for layer, *corners in rects:
            box = move * kdb.Box(*(int(value) for value in corners))
            shapes.add((layer, tuple(round(value * 1000 / units) for value in
                                     (box.left, box.bottom, box.right, box.top))))
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_def(path, masters):
    layout = {"units": None, "die": None, "pins": {}, "components": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or layout["units"] is None:
                    raise ValueError(f"unread DIEAREA: {line.strip()}")
                layout["die"] = tuple(round(value * 1000 / layout["units"]) for value in numbers)
            elif words[0] == "COMPONENTS":
                for text in def_statements(handle, "COMPONENTS"):
                    parts = text.split()
                    if parts[2] in masters:
                        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        if not place:
                            raise ValueError(f"unplaced block: {text[:100]}")
                        layout["components"].append((parts[1], parts[2], round(int(place.group(1)) * 1000 / layout["units"]),
                                                     round(int(place.group(2)) * 1000 / layout["units"]), place.group(3)))
            elif words[0] == "PINS":
                for text in def_statements(handle, "PINS"):
                    name, pin = def_pin(text, layout["units"])
                    layout["pins"][name] = pin
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if layout["die"] is None or not layout["pins"]:
        raise ValueError(f"{path} has no DIEAREA or no PINS")
    return layout


# GDS

def kit_layers():
    table = {}
    for properties in ElementTree.parse(LAYER_TABLE).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        named = re.match(r"\d+\s*/\s*\d+\s+(\S+)", name)
        if match and named:
            table[(int(match.group(1)), int(match.group(2)))] = named.group(1)
    if not table:
        raise ValueError(f"no layers in {LAYER_TABLE}")

    # The die area (235/0) is in the kit's LEF and DEF layer map only.
    stream_map = ElementTree.parse(STREAM_TECH).getroot().findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", stream_map)
    if not entries:
        raise ValueError(f"no LEF and DEF layer map in {STREAM_TECH}")
    for name, layer, datatype in entries:
        table.setdefault((int(layer), int(datatype)), name)
    return table


def read_gds(path, design, table):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError(f"{path} has top cells {tops}, not {design}")
    top = layout.top_cell()
    gds = {"layout": layout, "top": top, "extents": {}, "labels": [], "pin_shapes": {}, "die": None}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        extent = top.bbox_per_layer(index)
        if not extent.empty():
            gds["extents"][key] = tuple(nanometres(value) for value in
                                        (extent.left * layout.dbu, extent.bottom * layout.dbu,
                                         extent.right * layout.dbu, extent.top * layout.dbu))
        name = table.get(key)
        for shape in top.shapes(index).each():
            if shape.is_text() and info.datatype == LABEL_DATATYPE and name:
                point = shape.dtext.position()
                gds["labels"].append((shape.text_string, name, nanometres(point.x), nanometres(point.y)))
            elif key == DIE_AREA_LAYER and not shape.is_text():
                gds["die"] = tuple(nanometres(value) for value in
                                   (shape.dbbox().left, shape.dbbox().bottom, shape.dbbox().right, shape.dbbox().top))
            elif info.datatype == PIN_DATATYPE and name and not shape.is_text():
                box = shape.dbbox()
                gds["pin_shapes"].setdefault(name, set()).add(
                    tuple(nanometres(value) for value in (box.left, box.bottom, box.right, box.top)))
    return gds


def cell_contents(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    children = {}
    for instance in cell.each_inst():
        children[instance.cell.name] = children.get(instance.cell.name, 0) + instance.size()
    return counts, children


# CHECKS

def check_outline(report, level, lef, layout, gds):
    width, height = lef["size"]
    outline = (0, 0, width, height)
    report.check(layout["die"] == outline, level, "outline DEF", f"DEF die {box_text(layout['die'])}, LEF SIZE {box_text(outline)}")
    report.check(gds["die"] == outline, level, "outline GDS",
                 f"GDS die area {box_text(gds['die']) if gds['die'] else 'missing'}, LEF SIZE {box_text(outline)}")


def check_layers(report, level, settings, gds, table):
    layout = gds["layout"]
    foreign, above = [], []
    supply_top = metal_index(settings["supply_layer"])
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if not count:
            continue
        if key not in table:
            extent = gds["extents"].get(key)
            foreign.append(f"{key[0]}/{key[1]} ({count} shapes{', ' + box_text(extent) if extent else ''})")
            continue
        index_above = metal_index(table[key])
        if index_above is not None and index_above > supply_top:
            above.append(f"{table[key]} {key[0]}/{key[1]}")
    report.check(not foreign, level, "GDS layer table", "every layer is in the kit's layer table" if not foreign
                 else "not in the kit's layer table: " + "; ".join(foreign))
    report.check(not above, level, "GDS layers", f"nothing above {settings['supply_layer']}" if not above
                 else f"shapes above {settings['supply_layer']}: " + ", ".join(above))


def check_outline_reach(report, level, lef, gds, table):
    # A shape may cross the outline only inside a LEF pin or obstruction
    # rectangle of its own layer. Layers that the LEF does not name (front
    # end, cuts) may use any of its rectangles.
    layout, top = gds["layout"], gds["top"]
    scale = 1000 * layout.dbu
    width, height = lef["size"]
    outline = kdb.Box(0, 0, round(width / scale), round(height / scale))
    rectangles = {}
    for pin in lef["pins"].values():
        for layer, box in pin["shapes"]:
            rectangles.setdefault(layer, kdb.Region()).insert(kdb.Box(*(round(value / scale) for value in box)))
    for layer, box in lef["obstructions"]:
        rectangles.setdefault(layer, kdb.Region()).insert(kdb.Box(*(round(value / scale) for value in box)))
    every = kdb.Region(outline)
    for region in rectangles.values():
        every += region

    frame = kdb.Region(top.bbox().enlarged(1000, 1000) + outline.enlarged(1000, 1000)) - kdb.Region(outline)
    beyond, crossing = [], 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        name = table.get(key)
        allowed = (rectangles[name] + kdb.Region(outline)) if name in rectangles else every
        shapes = kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, frame, True))
        texts = kdb.Texts(kdb.RecursiveShapeIterator(layout, top, index, frame, True))
        outside = shapes - allowed
        stray = texts.not_interacting(allowed)
        if not outside.is_empty() or not stray.is_empty():
            extent = (outside.bbox() + stray.bbox()) if not stray.is_empty() else outside.bbox()
            beyond.append(f"{name + ' ' if name else ''}{key[0]}/{key[1]} {outside.count() + stray.count()} shapes, "
                          + box_text(tuple(round(value * scale) for value in
                                           (extent.left, extent.bottom, extent.right, extent.top))))
        crossed = (shapes - kdb.Region(outline)).bbox()
        if not crossed.empty():
            crossing = max(crossing, outline.left - crossed.left, crossed.right - outline.right,
                           outline.bottom - crossed.bottom, crossed.top - outline.top)
    report.check(not beyond, level, "GDS outline",
                 f"no shape beyond the outline except inside the LEF's rectangles (at most {crossing * scale / 1000:.3f} um)"
                 if not beyond else "beyond the outline: " + "; ".join(beyond[:4]))
    drawn = list(gds["extents"].values())
    report.note(level, f"GDS bounding box {box_text(merge(drawn))}")


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()}


def check_names(report, level, lef, layout, gds, liberties, netlist):
    names = set(signal_pins(lef))
    others = {"DEF": {n for n, p in layout["pins"].items() if p["use"] == "SIGNAL"},
              "GDS": {label for label, *_ in gds["labels"] if label not in SUPPLIES},
              "netlist": set(netlist)}
    others.update({f"Liberty {corner}": set(liberty["ports"]) for corner, liberty in liberties.items()})
    for view, found in others.items():
        missing, extra = names - found, found - names
        detail = f"{len(found)} signal pins"
        if missing:
            detail += f"; missing {listing(missing)}"
        if extra:
            detail += f"; not in the LEF {listing(extra)}"
        report.check(not missing and not extra, level, f"names {view}", detail)


def check_directions(report, level, lef, layout, liberties, netlist):
    for view, directions in [("DEF", {n: p["direction"] for n, p in layout["pins"].items()}), ("netlist", netlist)] + \
            [(f"Liberty {corner}", liberty["ports"]) for corner, liberty in liberties.items()]:
        wrong = [f"{name} LEF {pin['direction'].lower()} {view} {directions[name].lower()}"
                 for name, pin in sorted(signal_pins(lef).items())
                 if name in directions and directions[name] and directions[name].lower() != pin["direction"].lower()]
        report.check(not wrong, level, f"directions {view}", "all agree with the LEF" if not wrong else "; ".join(wrong[:4]))


def check_geometry(report, level, settings, lef, layout, gds):
    width, height = lef["size"]
    pins = signal_pins(lef)
    off_edge, too_high, def_wrong, sides = [], [], [], {}
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            where = side(box, width, height)
            sides.setdefault((where, layer), 0)
            sides[(where, layer)] += 1
            if where == "inside":
                off_edge.append(name)
            if metal_index(layer) is None or metal_index(layer) > settings["signal_top"]:
                too_high.append(f"{name} on {layer}")
        placed = layout["pins"].get(name)
        if placed and placed["shapes"] != pin["shapes"]:
            def_wrong.append(name)
    summary = ", ".join(f"{where} {layer} {count}" for (where, layer), count in sorted(sides.items()))
    report.note(level, f"{len(pins)} signal pins: {summary}")
    report.check(not off_edge, level, "pins on edges", "every signal pin touches the outline" if not off_edge
                 else "away from the edges: " + listing(off_edge))
    report.check(not too_high, level, "pin layers", f"all at or below M{settings['signal_top']}" if not too_high
                 else "; ".join(too_high[:4]))
    report.check(not def_wrong, level, "pin shapes DEF", "layer and rectangle of every pin as in the LEF" if not def_wrong
                 else "differ from the LEF: " + listing(def_wrong))

    # GDS pin shapes and labels
    gds_wrong = []
    labels = {}
    for text, layer, x, y in gds["labels"]:
        labels.setdefault(text, []).append((layer, x, y))
    for name, pin in sorted(pins.items()):
        marks = labels.get(name, [])
        found = [(layer, box) for layer, box in pin["shapes"] for mark_layer, x, y in marks
                 if mark_layer == layer and box in gds["pin_shapes"].get(layer, set())
                 and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not found:
            gds_wrong.append(name)
    report.check(not gds_wrong, level, "pin shapes GDS", "every pin's label sits on its pin shape, on its layer"
                 if not gds_wrong else "no matching label and pin shape: " + listing(gds_wrong))


def check_supplies(report, level, settings, lef, layout, gds):
    supply_layer = settings["supply_layer"]
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            report.check(False, level, f"supply {name}", f"the LEF has no {use.lower()} pin {name}")
            continue
        straps = {box for layer, box in pin["shapes"] if layer == supply_layer}
        layers = sorted({layer for layer, _ in pin["shapes"]})
        placed = layout["pins"].get(name)
        placed_straps = {box for layer, box in placed["shapes"] if layer == supply_layer} if placed else set()
        report.check(bool(straps) and placed_straps == straps, level, f"supply {name} DEF",
                     f"{len(straps)} {supply_layer} straps in the LEF (pin layers {', '.join(layers)}), "
                     f"{len(placed_straps)} in the DEF")
        in_gds = straps & gds["pin_shapes"].get(supply_layer, set())
        report.check(in_gds == straps, level, f"supply {name} GDS",
                     f"{len(in_gds)} of {len(straps)} straps drawn as {supply_layer} pin shapes")
        marks = [(x, y) for text, layer, x, y in gds["labels"] if text == name and layer == supply_layer]
        on_strap = [mark for mark in marks if any(b[0] <= mark[0] <= b[2] and b[1] <= mark[1] <= b[3] for b in straps)]
        report.check(bool(on_strap) and len(on_strap) == len(marks), level, f"supply {name} label",
                     f"{len(on_strap)} of {len(marks)} {supply_layer} labels on a {name} strap")
    lef_shapes = {}
    for pin in lef["pins"].values():
        for layer, box in pin["shapes"]:
            lef_shapes.setdefault(layer, set()).add(box)
    differ = [f"{layer}: {len(lef_shapes.get(layer, set()) - gds['pin_shapes'].get(layer, set()))} only in the LEF, "
              f"{len(gds['pin_shapes'].get(layer, set()) - lef_shapes.get(layer, set()))} only in the GDS"
              for layer in sorted(set(lef_shapes) | set(gds["pin_shapes"]))
              if lef_shapes.get(layer, set()) != gds["pin_shapes"].get(layer, set())]
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(lef_shapes.items()))
    report.check(not differ, level, "GDS pin shapes", f"the LEF's pin rectangles are the GDS pin shapes ({counts})"
                 if not differ else "; ".join(differ))


def check_pairs(report, level, settings, lef):
    if not settings["pairs"]:
        return
    width = lef["size"][0]
    pins = signal_pins(lef)
    faults, count = [], 0
    for east, west in settings["pairs"]:
        senders = {name[len(east):]: pin for name, pin in pins.items() if name.startswith(east)}
        receivers = {name[len(west):]: pin for name, pin in pins.items() if name.startswith(west)}
        for bit in sorted(set(senders) | set(receivers)):
            if bit not in senders or bit not in receivers:
                faults.append(f"{east if bit in senders else west}{bit} has no partner")
                continue
            count += 1
            if len(senders[bit]["shapes"]) != 1 or len(receivers[bit]["shapes"]) != 1:
                faults.append(f"{east}{bit} or {west}{bit} has more than one shape")
                continue
            (east_layer, east_box), = senders[bit]["shapes"]
            (west_layer, west_box), = receivers[bit]["shapes"]
            if east_box[2] != width or west_box[0] != 0:
                faults.append(f"{east}{bit} not on the east edge or {west}{bit} not on the west edge")
            elif east_layer != west_layer or (east_box[1], east_box[3]) != (west_box[1], west_box[3]):
                faults.append(f"{east}{bit} {east_layer} y {east_box[1] / 1000:.3f} to {east_box[3] / 1000:.3f}, "
                              f"{west}{bit} {west_layer} y {west_box[1] / 1000:.3f} to {west_box[3] / 1000:.3f}")
    report.check(not faults and count == settings["pair_count"], level, "fabric pairs",
                 f"{count} pairs ({settings['pair_count']} expected), each east pin at the layer and y of its west "
                 "partner" if not faults else f"{count} pairs; " + "; ".join(faults[:4]))


def check_liberty(report, level, lef, liberties):
    # The views give the outline's area, which a floorplan reserves. The
    # written figure has three decimals.
    width, height = lef["size"]
    footprint = width * height / 1e6
    for corner, liberty in sorted(liberties.items()):
        area, read = liberty["written_area"], liberty["area"]
        agree = read is not None and abs(read - area) <= 1e-6 * area
        report.check(abs(area - footprint) <= 0.001 and agree, level, f"area Liberty {corner}",
                     f"{area:.3f} um2 (timer {read if read is None else format(read, '.3f')}), "
                     f"LEF SIZE {width / 1000:g} x {height / 1000:g} um = {footprint:.3f} um2")
    for corner, liberty in sorted(liberties.items()):
        expected = kit_point(corner)
        report.check(liberty["point"] == expected, level, f"Liberty {corner}",
                     f"{liberty['point'][0]} V, {liberty['point'][1]:g} C (kit {KIT_CORNER[corner]}: {expected[0]} V, "
                     f"{expected[1]:g} C), clocks {', '.join(sorted(liberty['clocks'])) or 'none'}")
    clocks = {frozenset(liberty["clocks"]) for liberty in liberties.values()}
    report.check(len(clocks) == 1 and "clk" in next(iter(clocks)), level, "Liberty clocks",
                 "the same clock pins at every corner, clk among them" if len(clocks) == 1
                 else "clock pins differ between corners")


def check_blocks(report, level, layout, gds, block_views):
    layout_gds = gds["layout"]
    for block, (design, block_gds) in block_views.items():
        placed = [c for c in layout["components"] if c[1] == design]
        cell = layout_gds.cell(design)
        instances = [i for i in gds["top"].each_inst() if i.cell.name == design] if cell else []
        report.check(bool(placed) and len(instances) == len(placed), level, f"{block} instances",
                     f"{len(instances)} in the GDS, {len(placed)} in the DEF")
        if not cell:
            continue
        outline = kdb.Box(0, 0, *(value for value in block_gds["die"][2:]))
        drawn = set()
        for instance in instances:
            trans = instance.dcplx_trans
            box = trans * kdb.DBox(0, 0, outline.right / 1000, outline.top / 1000)
            drawn.add((nanometres(box.left), nanometres(box.bottom), trans.is_mirror(), round(trans.angle)))
        expected = set()
        for name, _, x, y, orient in placed:
            turns, mirror = DEF_ORIENT[orient]
            expected.add((x, y, mirror, turns * 90))
        report.check(drawn == expected, level, f"{block} placement",
                     "every instance at its DEF location and orientation" if drawn == expected
                     else f"GDS and DEF differ: {sorted(drawn ^ expected)[:2]}")
        merged = cell_contents(layout_gds, cell)
        own = cell_contents(block_gds["layout"], block_gds["top"])
        report.check(merged == own, level, f"{block} merged",
                     f"the merged {design} cell holds the {block} view's {sum(own[0].values())} shapes and "
                     f"{sum(own[1].values())} instances" if merged == own
                     else f"the merged {design} cell differs from the {block} view's GDS "
                          f"({sum(merged[0].values())} shapes against {sum(own[0].values())})")


def check_signoff_gds(report, level, view_path, path):
    # The view is the sign-off GDS itself, byte for byte: the flow writes it
    # with the kit's layers only, so nothing is taken out on the way.
    digests = []
    for name in (view_path, path):
        with open(name, "rb") as handle:
            digests.append(hashlib.sha256(handle.read()).hexdigest())
    same = digests[0] == digests[1]
    report.check(same, level, "GDS against sign-off",
                 f"the same file as {path} (sha256 {digests[0][:16]})" if same
                 else f"differs from {path} (sha256 {digests[0][:16]} against {digests[1][:16]})")


def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no module {design}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_timing_views(report, level, views, design, clk_period_ps):
    """The resolved SDC of each mode at the grade's clk period, and a SPEF
    of the design for each corner."""
    periods = {"func": clk_period_ps, "shift": 10000.0}
    for mode, expected in periods.items():
        path = os.path.join(views, f"{design}_{mode}.sdc")
        if not os.path.isfile(path):
            report.check(False, level, f"SDC {mode}", f"no {path}")
            continue
        with open(path) as handle:
            found = re.findall(r"^create_clock -name clk -period ([\d.]+)", handle.read(), re.M)
        ok = len(found) == 1 and abs(float(found[0]) - expected) < 0.05
        report.check(ok, level, f"SDC {mode} period", f"clk {found[0] if found else 'not created'} ps"
                     f" (expected {expected:g} ps)")
    for corner in KIT_CORNER:
        path = os.path.join(views, f"{design}_{corner}.spef")
        name = None
        if os.path.isfile(path):
            with open(path) as handle:
                for _ in range(10):
                    match = re.match(r'\*DESIGN "([^"]+)"', handle.readline())
                    if match:
                        name = match.group(1)
                        break
        report.check(name == design, level, f"SPEF {corner}", f"design {name or 'not found'} in {os.path.basename(path)}")


def check_level(report, level, views, def_path, signoff_gds, table, gds_cache, clk_period_ps):
    settings = LEVELS[level]
    design = settings["design"]
    files = {"lef": f"{design}.lef", "gds": f"{design}.gds", "netlist": f"{design}.v"}
    files.update({corner: f"{design}_{corner}.lib" for corner in KIT_CORNER})
    paths = {key: os.path.join(views, name) for key, name in files.items()}
    missing = [path for path in list(paths.values()) + [def_path, signoff_gds] if not os.path.isfile(path)]
    if missing:
        report.check(False, level, "views present", "cannot read " + ", ".join(missing))
        return
    try:
        lef = read_lef(design, paths["lef"])
        liberties = {corner: read_liberty(design, paths[corner]) for corner in KIT_CORNER}
        layout = read_def(def_path, [LEVELS[block]["design"] for block in settings["blocks"]])
        gds = read_gds(paths["gds"], design, table)
        gds_cache[level] = gds
        netlist = read_netlist(paths["netlist"], design)
    except (ValueError, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        report.check(False, level, "views readable", str(error))
        return
    report.note(level, f"views {views}, layout {def_path}")
    try:
        check_outline(report, level, lef, layout, gds)
        check_layers(report, level, settings, gds, table)
        check_outline_reach(report, level, lef, gds, table)
        check_names(report, level, lef, layout, gds, liberties, netlist)
        check_directions(report, level, lef, layout, liberties, netlist)
        check_geometry(report, level, settings, lef, layout, gds)
        check_supplies(report, level, settings, lef, layout, gds)
        check_liberty(report, level, lef, liberties)
        check_pairs(report, level, settings, lef)
        check_signoff_gds(report, level, paths["gds"], signoff_gds)
        check_timing_views(report, level, views, design, clk_period_ps)
    except (ValueError, OSError, KeyError, RuntimeError) as error:
        report.check(False, level, "checks finished", f"stopped: {error!r}")
        return
    blocks = {}
    for block in settings["blocks"]:
        block_design = LEVELS[block]["design"]
        try:
            if block not in gds_cache:
                gds_cache[block] = read_gds(os.path.join(views, f"{block_design}.gds"), block_design, table)
        except (ValueError, OSError, RuntimeError) as error:
            report.check(False, level, f"{block} view", f"cannot read the {block} GDS: {error}")
            continue
        blocks[block] = (block_design, gds_cache[block])
    check_blocks(report, level, layout, gds, blocks)


def main():
    parser = argparse.ArgumentParser(description="Cross-check the hand-off views of each level.")
    parser.add_argument("views", help="folder that collect_views.sh wrote")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="the level's final DEF, for its die area and pins")
    parser.add_argument("--gds", dest="signoff_gds", action="append", default=[], metavar="LEVEL=GDS",
                        help="the level's sign-off GDS, which the view must equal on the kit's layers")
    parser.add_argument("--level", dest="levels", action="append", choices=sorted(LEVELS),
                        help="check this level only (default: every level)")
    parser.add_argument("--clk-period-ps", type=float, default=1066.7,
                        help="the speed grade's clk period, which the functional SDC views must set")
    arguments = parser.parse_args()
    defs = dict(entry.split("=", 1) for entry in arguments.defs)
    signoff_gds = dict(entry.split("=", 1) for entry in arguments.signoff_gds)
    levels = arguments.levels or list(LEVELS)
    report = Report()
    try:
        table = kit_layers()
    except (OSError, ValueError, ElementTree.ParseError) as error:
        sys.exit(f"check_views: cannot read the kit's layer table: {error}")
    gds_cache = {}
    for level in levels:
        if level not in defs or level not in signoff_gds:
            report.check(False, level, "layout", "no DEF or sign-off GDS given (--def LEVEL=PATH, --gds LEVEL=PATH)")
            continue
        check_level(report, level, arguments.views, defs[level], signoff_gds[level], table, gds_cache,
                    arguments.clk_period_ps)
    print(f"views: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
