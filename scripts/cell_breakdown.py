#!/usr/bin/env python3
"""Cells that the layout flow added to a level, by kind.

usage: scripts/cell_breakdown.py --synth SYNTH.v --final FINAL.v --def FINAL.def
           [--macro-netlist MACRO.v ...] [--out FILE]

Compares the placed standard cells of the final DEF (tap, fill and decap
cells left out, and the macros) with the synthesized netlist, and sorts every
cell that synthesis did not write by the name that the flow gave it: clock
tree, hold buffers, port budget pads, repair buffers, port buffers, ties and
cells that timing repair remapped. Repair buffers are further sorted by the
net they serve: each buffer's input is traced back through other added
buffers to the first driver that synthesis wrote, and that driver is put
into a group (scan enable, reset tree, a macro's output: a core's at the
cluster or an SRAM's in the core, another input port, a register, other
logic). A name that matches no rule fails.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}   # rd_out: the SRAM's

# kind of an added cell, by its name
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_(port|root|trunk|branch|half|column|spine)|sram_clkbuf_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port budget pads", re.compile(r"^budget_pad\d+$")),
    ("repair buffers", re.compile(r"^(load_slew|rebuffer|wire|max_length|split|gate_clone)\d+")),
    ("port buffers", re.compile(r"^((input|output)\d+|scan_out_\d+_buffer)$")),
    ("remapped by repair", re.compile(r"^remap\d+$")),
    ("ties", re.compile(r"^(u_core\d_\d+|tie\w*\d+)$")),
    ("spare cells", re.compile(r"^spare_[a-z0-9]+_\d+$")),
]


def parse_netlist(path):
    """Instances of a flat gate netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # a bus of a macro's pin, most significant bit first
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def module_outputs(path):
    """Output ports of each module of a netlist."""
    outputs = defaultdict(set)
    text = open(path).read()
    for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        for names in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                outputs[module].add(name.strip())
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-netlist", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    synthesized = set(parse_netlist(args.synth))
    final = parse_netlist(args.final)
    macro_outputs = {}
    for path in args.macro_netlist:
        macro_outputs.update(module_outputs(path))

    text = open(args.def_file).read()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_breakdown: no COMPONENTS in {args.def_file}")
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if PHYSICAL.match(master) or master in macro_outputs or master.startswith("fakeram"):
            continue
        placed[name] = master
    if not placed:
        sys.exit("cell_breakdown: no standard cells placed")

    # drivers: net -> instance or port
    driver = {}
    for name, (cell, pins) in final.items():
        outputs = macro_outputs.get(cell, OUTPUT_PINS)
        for pin, net in pins.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                driver[net] = name

    def kind_of(name):
        for kind, pattern in KINDS:
            if pattern.match(name):
                return kind
        return None

    def port_group(net):
        """The group of a net that no cell drives: an input port of the level."""
        if net.startswith("u_") or net.startswith("_") or net.startswith("net"):
            return "unknown"
        if net == "scan_en":
            return "scan enable"
        if net in ("rst_n", "presetn"):
            return "reset tree"
        return "input port"

    def root_group(name):
        """The group of the first synthesized driver behind an added buffer."""
        seen = set()
        while name not in synthesized:
            if name in seen or name not in final:
                return "unknown"
            seen.add(name)
            cell, pins = final[name]
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                return "logic"
            net = inputs[0]
            if net not in driver:
                return port_group(net)
            name = driver[net]
            if final[name][0] in macro_outputs or final[name][0].startswith("fakeram"):
                return "macro output"
        cell = final[name][0]
        if re.search(r"scan_en", name):
            return "scan enable"
        if "u_reset" in name:
            return "reset tree"
        if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
            return "register"
        return "logic"

    kinds = Counter()
    groups = Counter()
    unknown = []
    synth_kept = 0
    for name, master in placed.items():
        if name in synthesized:
            synth_kept += 1
            continue
        kind = kind_of(name)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        kinds[kind] += 1
        if kind == "repair buffers":
            cell, pins = final.get(name, (None, {}))
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            group = "unknown"
            if len(inputs) == 1:
                net = inputs[0]
                if net not in driver:
                    group = port_group(net)
                else:
                    source = driver[net]
                    macro = final[source][0] in macro_outputs or final[source][0].startswith("fakeram")
                    group = "macro output" if macro else root_group(source)
            groups[group] += 1
    if unknown:
        sys.exit("cell_breakdown: added cells that no rule names: " + ", ".join(unknown[:10]))

    lines = [f"placed standard cells: {len(placed)} (tap, fill and decap cells left out)",
             f"synthesized cells in the netlist: {len(synthesized)}, of them placed under their own name: {synth_kept}",
             f"added by the flow: {len(placed) - synth_kept}"]
    for kind, count in kinds.most_common():
        lines.append(f"  {kind}: {count}")
        if kind == "repair buffers":
            for group, number in groups.most_common():
                lines.append(f"    driving from {group}: {number}")
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
