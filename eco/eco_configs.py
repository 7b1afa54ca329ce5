#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

SOURCES = "build/eco/src"

# Every edit: (old text, new text, number of occurrences). {build} is the
# grade's build folder, {design} the base description that the grade reads.

# DESIGN DESCRIPTIONS
# The patched RTL, testbench, cases and model. The specification, flow
# settings and SDC stay the base's.
DESIGN_EDITS = [
    ('"rtl/', f'"{SOURCES}/rtl/', 26),
    ('"tb/', f'"{SOURCES}/tb/', 2),
    ('"tests/cases/', f'"{SOURCES}/tests/cases/', 1),
    ('"model/mti_model.py"', f'"{SOURCES}/model/mti_model.py"', 1),
]

# Where the grade has no description of its own yet, it is derived from the
# 937.5 MHz one by these edits.
GRADE_DESIGN_EDITS = {
    "1g0": [
        ('"period_ns": 1.0667', '"period_ns": 1.0', 1),
        ('"target_ns": 1.0667', '"target_ns": 1.0', 1),
        ('"constraints/cluster_func.sdc"', '"constraints/1g0/cluster_func.sdc"', 1),
    ],
}

# SIGN-OFF CONFIGURATIONS
# The netlist of the patched RTL and the ECO's layout, which the layout step
# writes under {build}/eco. Write data bit 11 is read from revision 2 on.
CONFIG_EDITS = [
    ('design = "{design}"', 'name = "{name}"\ndesign = "designs/{name}.json"', 1),
    ('synth = "{build}/cluster/synth/mti_cluster.v"', 'synth = "{build}/eco/synth/mti_cluster.v"', 1),
    ('def = "{build}/cluster/results/asap7/cluster/base/6_final.def"',
     'def = "{build}/eco/cluster/results/asap7/cluster/base/6_final.def"', 1),
    ('gds = "{build}/cluster/results/asap7/cluster/base/6_final.gds"',
     'gds = "{build}/eco/cluster/results/asap7/cluster/base/6_final.gds"', 1),
    ('"apb_wdata[11]", ', '', 1),
    ("no register of the interface has a writable bit above bit 10",
     "no register of the interface has a writable bit above bit 11", 1),
]

# ECOS
# hold_spare is the spare flip-flop that the layout makes write data bit 11
# of the pclk holding register. It joins the crossing of wdata_q. frozen is
# the [frozen] table against the routed base, and goals the ECO's own
# [[goal]] entries. The layout step supplies all three.
# Cells keep their places, the ports, pins, outline and clock tree stay, and
# the edit reroutes on M1 to M5 only, below the H-tree's M6 and M7 and the
# grid on M8 and M9. Sign-off's layers are those held unchanged, so they
# are the ones above M5.
FROZEN_KEEP = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
FROZEN_LAYERS = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
ECO_GOALS = [{"figure": figure, "max": 0} for figure in
             ("cells_added", "cells_removed", "cells_resized", "cells_moved")]


# The spares that the patch finder takes depend on the base's placement,
# so the reason describes them and the finder's report (eco_patch.rpt) names
# each with its role.
PATCH = ("write data bit 11 on a spare flop of the APB slave's first group, on the slave's gated pclk, with "
         "a spare buffer from apb_wdata[11] and one towards the register file; the BLOCKED flags ORed in the "
         "register-file group nearest the wait counters and repeated halfway; ERROR bit 11 on a spare flop "
         "of the first register-file group, with its next state and the read data bit 11 from that group's "
         "gates; ID bits 0 and 1 by a tie or a gate of the control group nearest their read mux pins")


def frozen_table(build, patch):
    return {
        "start": f"{build}/cluster/results/asap7/cluster/base/6_final.def",
        "keep": FROZEN_KEEP,
        "layers": FROZEN_LAYERS,
        "reason": f"the patch only connects spare cells on M1 to M5: {patch}. No spare moves and both flops "
                  "keep their clock nets and chains, so no kept item changes and none is excepted",
    }


ECOS = {
    "": {
        "name": "cluster_eco",
        "build": "build",
        "config": "signoff/cluster.toml",
        "hold_spare": "spare_dff_16",
        "frozen": frozen_table("build", PATCH),
        "goals": ECO_GOALS,
    },
    "1g0": {
        "name": "cluster_1g0_eco",
        "build": "build/1g0",
        "config": "signoff/cluster_1g0.toml",
        "hold_spare": "spare_dff_16",
        "frozen": frozen_table("build/1g0", PATCH),
        "goals": ECO_GOALS,
    },
}


def edited(source, text, edits, values):
    for old, new, count in edits:
        old = old.format(**values)
        new = new.format(**values)
        found = text.count(old)
        if found != count:
            sys.exit(f"eco_configs: {source}: '{old}' occurs {found} times, not {count}")
        text = text.replace(old, new)
    return text


def toml_table(header, entries):
    return f"\n[{header}]\n" + "".join(f"{key} = {json.dumps(value)}\n" for key, value in entries.items())


def base_design(grade):
    """The base description of the grade, and the edits that derive it where it is missing."""
    own = Path(f"designs/cluster_{grade}.json" if grade else "designs/cluster.json")
    if own.exists():
        return own, own.read_text(), []
    if grade not in GRADE_DESIGN_EDITS:
        sys.exit(f"eco_configs: {own} is missing and the table has no edits to derive it")
    return Path("designs/cluster.json"), Path("designs/cluster.json").read_text(), GRADE_DESIGN_EDITS[grade]


def generate(grade):
    eco = ECOS[grade]
    name = eco["name"]
    design_path, design, grade_edits = base_design(grade)
    design = edited(design_path, design, grade_edits, {})
    design = edited(design_path, design, DESIGN_EDITS, {})
    # the testbench patch's own runs join the base's
    data = json.loads(design)
    data["bench"]["plusargs"] += [line.strip() for line in Path("eco/tb_tests.txt").read_text().splitlines()
                                  if line.strip()]
    design = json.dumps(data, indent=2) + "\n"

    config_path = Path(eco["config"])
    lines = config_path.read_text().splitlines(keepends=True)
    # the grade generator's header belongs to the base configuration
    if lines and lines[0].startswith("# Generated by"):
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        if lines and lines[0] == "\n":
            lines.pop(0)
    values = {"name": name, "build": eco["build"], "design": design_path.as_posix()}
    config = edited(config_path, "".join(lines), CONFIG_EDITS, values)
    if eco["hold_spare"]:
        config = edited(config_path, config, [
            ('"u_spine.u_apb.wdata_q", ', f'"u_spine.u_apb.wdata_q", "{eco["hold_spare"]}", ', 1)], {})
    if eco["frozen"]:
        config += "\n# FROZEN BASE" + toml_table("frozen", eco["frozen"])
    if eco["goals"]:
        config += "\n# ECO GOALS"
        config += "".join(toml_table("[goal]", goal) for goal in eco["goals"])

    header = (f"# Generated by scripts/eco_configs.py from {config_path} for ECO 1\n"
              f"# (register map revision 2); edit the generator's table or the base file,\n"
              f"# not this file.\n\n")
    return {f"designs/{name}.json": design, f"signoff/{name}.toml": header + config}, bool(grade_edits)


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's design descriptions and sign-off configurations.")
    parser.add_argument("--check", action="store_true", help="compare the files with what would be written")
    args = parser.parse_args()
    outputs = {}
    for grade in sorted(ECOS):
        files, derived = generate(grade)
        if derived:
            print(f"eco_configs: designs/cluster_{grade}.json is missing; the {ECOS[grade]['name']} description is derived from designs/cluster.json")
        outputs.update(files)
    failed = False
    for name, text in outputs.items():
        path = Path(name)
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"eco_configs: {path} differs from what the generator writes")
                failed = True
        else:
            path.write_text(text)
    if not failed:
        print(f"eco_configs: {len(outputs)} files {'match' if args.check else 'written'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
