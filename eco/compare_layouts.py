#!/usr/bin/env python3
"""Compare the ECO's final DEF with the base's: cells, fill, pins, grid and
every net's wiring must be the base's, but for the changed nets."""
import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS",
            "BLOCKAGES", "REGIONS", "GROUPS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Header statements and each section's entries by name."""
    header = []
    sections = {}
    current = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    sections[current] = {}
                elif words[0] != "END":
                    header.append(" ".join(words))
                continue
            if words[:2] == ["END", current]:
                if entry:
                    sys.exit(f"compare: {path}: unfinished entry in {current}")
                current = None
                continue
            entry.extend(words)
            if words[-1] == ";":
                if entry[0] != "-":
                    sys.exit(f"compare: {path}: cannot read {' '.join(entry[:6])} in {current}")
                name = entry[1]
                if name in sections[current]:
                    sys.exit(f"compare: {path}: {name} twice in {current}")
                sections[current][name] = entry[2:]
                entry = []
    if current is not None:
        sys.exit(f"compare: {path}: {current} never ends")
    for name in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
        if name not in sections:
            sys.exit(f"compare: {path}: no {name} section")
    return header, sections


def via_layers(tech_lef, sections):
    """Layers of each via: the technology's fixed vias and the DEF's own."""
    layers = {}
    with open(tech_lef) as stream:
        via = None
        for line in stream:
            words = line.split()
            if words[:1] == ["VIA"]:
                via = words[1]
                layers[via] = set()
            elif via and words[:1] == ["LAYER"]:
                layers[via].add(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    for name, words in sections.get("VIAS", {}).items():
        found = set()
        for i, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[i + 1:i + 4])
            elif word == "RECT":
                found.add(words[i + 1])
        layers[name] = found
    return layers


def split_net(words):
    """Connections and the wiring, each wire or via as one tuple."""
    pins = []
    i = 0
    while i < len(words) and words[i] == "(":
        end = words.index(")", i)
        pins.append(" ".join(words[i + 1:end]))
        i = end + 1
    rest = words[i:]
    shapes = []
    if "ROUTED" in rest or "FIXED" in rest or "COVER" in rest:
        start = next(k for k, w in enumerate(rest) if w in ("ROUTED", "FIXED", "COVER"))
        text = " ".join(rest[start:-1])
        for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", text)[1:]:
            tokens = path.split()
            if not tokens:
                continue
            layer = tokens[0]
            body = " ".join(tokens[1:])
            body = re.sub(r"\+\s*\S+.*$", "", body) if body.startswith("+") else body
            x = y = None
            points = []
            for match in POINT.finditer(body):
                x = match.group(1) if match.group(1) != "*" else x
                y = match.group(2) if match.group(2) != "*" else y
                points.append((x, y))
            tail = POINT.sub(" ", body).split()
            shapes.append((layer, tuple(points), tuple(tail)))
    return sorted(pins), shapes


def shape_layers(shape, vias):
    layer, _, tail = shape
    found = {layer}
    for word in tail:
        if word in vias:
            found |= vias[word]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("eco", help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", help="file that gets the report as well")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    base_header, base = read_def(args.base)
    eco_header, eco = read_def(args.eco)
    vias = via_layers(args.tech_lef, base)
    faults = []
    lines = [f"base {args.base}", f"eco  {args.eco}", ""]

    # DESIGN, OUTLINE, ROWS AND TRACKS
    # The count of nets may grow by the changed nets that the ECO creates.
    if [h for h in base_header] != [h for h in eco_header]:
        faults.append("the header, outline, rows or tracks differ")

    # CELLS AND FILL
    base_cells = base["COMPONENTS"]
    eco_cells = eco["COMPONENTS"]
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in set(base_cells) & set(eco_cells):
        before, after = base_cells[name], eco_cells[name]
        if before[0] != after[0]:
            resized.append(f"{name} {before[0]} -> {after[0]}")
        elif before != after:
            moved.append(f"{name}: {' '.join(before[1:])} -> {' '.join(after[1:])}")
    fill = sum(1 for words in base_cells.values() if re.match(r"(FILLER|DECAP|TAPCELL)", words[0]))
    lines.append(f"cells {len(base_cells)} in the base ({fill} fill, decap and tap), {len(eco_cells)} in the ECO")
    for label, items in (("added", added), ("removed", removed), ("resized", sorted(resized)),
                         ("moved", sorted(moved))):
        lines.append(f"cells {label}: {len(items)}")
        for item in items[:20]:
            lines.append(f"  {item}")
        if items:
            faults.append(f"{len(items)} cells {label}")

    # PINS, GRID AND THE OTHER SECTIONS
    for section in SECTIONS:
        if section in ("COMPONENTS", "NETS"):
            continue
        if base.get(section, {}) != eco.get(section, {}):
            different = sorted(name for name in set(base.get(section, {})) | set(eco.get(section, {}))
                               if base.get(section, {}).get(name) != eco.get(section, {}).get(name))
            faults.append(f"{section} differ: {' '.join(different[:10])}")
        lines.append(f"{section.lower()}: {len(base.get(section, {}))} entries, "
                     f"{'same' if base.get(section, {}) == eco.get(section, {}) else 'DIFFERENT'}")

    # NETS
    base_nets = base["NETS"]
    eco_nets = eco["NETS"]
    held_same = 0
    unexpected = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name in changed:
            continue
        if base_nets.get(name) == eco_nets.get(name):
            held_same += 1
        else:
            unexpected.append(name)
    lines.append(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO; "
                 f"{held_same} held nets with the base's connections and wiring")
    if unexpected:
        faults.append(f"{len(unexpected)} nets outside the changed ones differ: {' '.join(unexpected[:10])}")
    missing = sorted(name for name in changed if name not in eco_nets)
    if missing:
        faults.append(f"changed nets missing from the ECO: {' '.join(missing)}")

    # CHANGED NETS AND THEIR LAYERS
    layers = set()
    lines.append("")
    lines.append(f"{'changed net':44} {'pins':>9} {'shapes':>13}  layers")
    for name in sorted(changed):
        before_pins, before_shapes = split_net(base_nets.get(name, []))
        after_pins, after_shapes = split_net(eco_nets.get(name, []))
        gone = [s for s in before_shapes if s not in after_shapes]
        new = [s for s in after_shapes if s not in before_shapes]
        net_layers = set()
        for shape in gone + new:
            net_layers |= shape_layers(shape, vias)
        layers |= net_layers
        lines.append(f"{name:44} {len(before_pins):>4}>{len(after_pins):<4} "
                     f"{len(before_shapes):>6}>{len(after_shapes):<6}  {' '.join(sorted(net_layers))}")
        for pin in sorted(set(before_pins) - set(after_pins)):
            lines.append(f"    - ( {pin} )")
        for pin in sorted(set(after_pins) - set(before_pins)):
            lines.append(f"    + ( {pin} )")
    lines.append("")
    order = {f"{kind}{n}": 2 * n + (kind == "V") for kind in "MV" for n in range(10)}
    lines.append(f"layers changed: {' '.join(sorted(layers, key=lambda name: order.get(name, 99)))}")
    lines.append("")
    if faults:
        lines.extend(f"FAULT {fault}" for fault in faults)
        lines.append("LAYOUT COMPARISON FAIL")
    else:
        lines.append("LAYOUT COMPARISON PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
