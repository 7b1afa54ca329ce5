#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from check_floorplan import InputError, SPARE_NAME, read_spare_table

# LIMITS OF THE SPECIFICATION
SLVT_PCT = 28.0          # SLVT cells, each level
HOLD_AREA_PCT = 8.0      # hold buffers, share of cell area, each level (strictly under)
INSERTION_PS = 595.0     # clock insertion delay at SS
SKEW_PS = 100.0          # clock skew across the cluster
TAP_SPREAD_PS = 20.0     # spread of the eight tap arrivals
IR_DROP_PCT = 2.5        # static drop of each rail, both levels added

LEVELS = {
    "core": "build/core/results/asap7/core/base",
    "cluster": "build/cluster/results/asap7/cluster/base",
}
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SLVT_SUFFIX = "_ASAP7_75t_SL"
HOLD_NAME = re.compile(r"hold\d+$")
PAD_NAME = re.compile(r"budget_pad\d+$")    # the cluster's port budget pads
ROOT = Path(__file__).resolve().parent.parent


class Missing(Exception):
    pass


def read_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text()


def cell_sizes():
    sizes = {}
    lefs = sorted(PLATFORM_LEF.glob("asap7sc7p5t_*.lef"))
    if not lefs:
        raise Missing(f"no standard-cell LEF in {PLATFORM_LEF}")
    for lef in lefs:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def components(def_path):
    """(instance, master) of every component in the DEF."""
    text = read_file(def_path)
    block = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise Missing(f"{def_path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block.group(2), re.M)
    if len(found) != int(block.group(1)):
        raise Missing(f"{def_path}: read {len(found)} components of {block.group(1)}")
    return found


def logic_cells(def_path, sizes):
    """Standard cells that carry logic: macros, fill, decap and taps aside."""
    cells = []
    for instance, master in components(def_path):
        if "_ASAP7_75t_" not in master or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            raise Missing(f"{def_path}: no LEF size for {master}")
        cells.append((instance, master))
    if not cells:
        raise Missing(f"{def_path}: no standard cells")
    return cells


def repair_log_count(log_dir):
    """Hold buffers that the repair logs report inserted, or None without logs."""
    logs = sorted(Path(log_dir).glob("*.log"))
    counts = [int(n) for log in logs for n in re.findall(r"Inserted (\d+) hold buffers", log.read_text())]
    return sum(counts) if logs else None


def flat_figures(path):
    figures = {}
    for line in read_file(path).splitlines():
        fields = line.split("\t")
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
        elif len(fields) == 3:
            figures.setdefault(fields[0], {})[fields[1]] = fields[2]
    return figures


def rail_drops(report_path):
    """Static drop in percent of each rail, from the ir check's items."""
    report = json.loads(read_file(report_path))
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise Missing(f"{report_path} has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in ir["items"])
        raise Missing(f"{report_path}: the ir check ended in {ir.get('status')}: {texts[:200]}")
    drops = {}
    for item in ir["items"]:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not match or not value:
            raise Missing(f"{report_path}: ir item not understood: {item}")
        drops[match.group(1)] = float(value.group(1))
    return drops


def newest_report(pattern):
    """The newest sign-off report of a level that holds an ir check."""
    candidates = []
    for path in Path("build/signoff").glob(pattern):
        try:
            if json.loads(path.read_text()).get("checks", {}).get("ir", {}).get("items"):
                candidates.append(path)
        except (OSError, ValueError):
            continue
    if not candidates:
        raise Missing(f"no sign-off report with an ir check matches build/signoff/{pattern}")
    return max(candidates, key=lambda path: path.stat().st_mtime)


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure.")
    parser.add_argument("--build", default="build",
                        help="the speed grade's build folder (build, or build/1g0 for the 1.0 GHz grade)")
    parser.add_argument("--core-def")
    parser.add_argument("--cluster-def")
    parser.add_argument("--core-logs")
    parser.add_argument("--cluster-logs")
    parser.add_argument("--flat", help="figures of the flat run in the functional mode at SS")
    parser.add_argument("--core-report", help="default: newest build/signoff/core*/report.json with an ir check")
    parser.add_argument("--cluster-report", help="default: newest build/signoff/cluster*/report.json with an ir check")
    parser.add_argument("--out", default="build/targets/targets.txt")
    args = parser.parse_args()
    build = args.build
    args.core_def = args.core_def or f"{build}/{LEVELS['core'][6:]}/6_final.def"
    args.cluster_def = args.cluster_def or f"{build}/{LEVELS['cluster'][6:]}/6_final.def"
    args.core_logs = args.core_logs or f"{build}/core/logs/asap7/core/base"
    args.cluster_logs = args.cluster_logs or f"{build}/cluster/logs/asap7/cluster/base"
    args.flat = args.flat or f"{build}/flat/func_SS/figures.tsv"

    lines = []
    misses = []

    def result(name, figure, limit, passed, note=""):
        verdict = "pass" if passed else "MISS"
        lines.append(f"{name:<34} {figure:>12} {limit:>12}  {verdict}  {note}".rstrip())
        if not passed:
            misses.append(name)

    def unmeasured(name, limit, reason):
        lines.append(f"{name:<34} {'-':>12} {limit:>12}  FAIL  {reason}")
        misses.append(name)

    try:
        sizes = cell_sizes()
    except Missing as error:
        sizes = None
        lines.append(f"cell sizes: {error}")

    # SLVT AND HOLD BUFFERS, EACH LEVEL
    for level, def_path, log_dir in (("core", args.core_def, args.core_logs),
                                     ("cluster", args.cluster_def, args.cluster_logs)):
        try:
            if sizes is None:
                raise Missing("no cell sizes")
            cells = logic_cells(def_path, sizes)
        except Missing as error:
            unmeasured(f"{level} SLVT cells", f"{SLVT_PCT:.1f} %", str(error))
            unmeasured(f"{level} hold buffer area", f"< {HOLD_AREA_PCT:.1f} %", str(error))
            continue
        slvt = sum(1 for _, master in cells if master.endswith(SLVT_SUFFIX))
        share = 100.0 * slvt / len(cells)
        result(f"{level} SLVT cells", f"{share:.2f} %", f"{SLVT_PCT:.1f} %", share <= SLVT_PCT,
               f"{slvt} of {len(cells)} cells")

        # Spare cells count among the cells of both shares; their own count
        # must be the level's table.
        area = sum(sizes[master] for _, master in cells)
        try:
            wanted = read_spare_table(ROOT / "flow" / level / "spares.tsv")
        except InputError as error:
            unmeasured(f"{level} spare cells", "table", str(error))
        else:
            spares = [(instance, master) for instance, master in cells if SPARE_NAME.match(instance)]
            kinds = {}
            for instance, master in spares:
                kinds[SPARE_NAME.match(instance).group(1)] = kinds.get(SPARE_NAME.match(instance).group(1), 0) + 1
            spare_area = sum(sizes[master] for _, master in spares)
            result(f"{level} spare cells", f"{len(spares)}", f"{sum(wanted.values())}",
                   kinds == {kind: count for kind, count in wanted.items() if count},
                   f"{100.0 * len(spares) / len(cells):.2f} % of {len(cells)} cells, {spare_area:.1f} um2 "
                   f"({100.0 * spare_area / area:.2f} % of {area:.1f} um2); "
                   + ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in wanted))

        # The flow's hold repair names each buffer it inserts hold<N>. The
        # names are trusted only while they are buffers and no more than the
        # repair logs report inserted, because later steps can remove
        # buffers but never add one under that name.
        hold = [(instance, master) for instance, master in cells if HOLD_NAME.match(instance)]
        strange = sorted({master for _, master in hold if not master.startswith(("BUF", "HB"))})
        logged = repair_log_count(log_dir)
        problem = None
        if strange:
            problem = f"cells named hold<N> that are no buffers: {', '.join(strange)}"
        elif logged is None:
            problem = f"no repair logs in {log_dir}"
        elif len(hold) > logged:
            problem = f"{len(hold)} cells named hold<N>, but the repair logs in {log_dir} inserted {logged}"
        if problem:
            unmeasured(f"{level} hold buffer area", f"< {HOLD_AREA_PCT:.1f} %", problem)
            continue
        # The port budget pads delay data for hold too, so they count here.
        pads = [(instance, master) for instance, master in cells if PAD_NAME.match(instance)]
        if any(not master.startswith("BUF") for _, master in pads):
            unmeasured(f"{level} hold buffer area", f"< {HOLD_AREA_PCT:.1f} %", "a budget pad that is no buffer")
            continue
        hold_area = sum(sizes[master] for _, master in hold + pads)
        hold_share = 100.0 * hold_area / area
        result(f"{level} hold buffer area", f"{hold_share:.2f} %", f"< {HOLD_AREA_PCT:.1f} %",
               hold_share < HOLD_AREA_PCT,
               f"{len(hold)} buffers of {logged} inserted and {len(pads)} budget pads, "
               f"{hold_area:.1f} of {area:.1f} um2")

    # CLOCK, FROM THE FLAT RUN
    try:
        if not (Path(args.flat).parent / "finished").exists():
            raise Missing(f"the flat session of {args.flat} did not finish")
        figures = flat_figures(args.flat)
        if (figures.get("mode"), figures.get("corner")) != ("func", "SS"):
            raise Missing(f"{args.flat} is not the functional mode at SS")
        insertion = float(figures["insertion_ps"])
        skew = float(figures["skew_ps"])
        sram_low = float(figures["sram_late_min_ps"])
        sram_high = float(figures["sram_late_max_ps"])
        sram_spread = float(figures["skew_with_srams_ps"])
        taps = {core: float(value) for core, value in figures["tap_ps"].items()}
        if len(taps) != 8:
            raise Missing(f"{args.flat} has {len(taps)} taps, not 8")
        registers = figures["registers"]
    except (Missing, KeyError, ValueError) as error:
        for name, limit in (("clock insertion delay at SS", f"{INSERTION_PS:.0f} ps"),
                            ("clock skew across the cluster", f"{SKEW_PS:.0f} ps"),
                            ("tap arrival spread", f"{TAP_SPREAD_PS:.0f} ps")):
            unmeasured(name, limit, f"flat figures: {error}")
    else:
        result("clock insertion delay at SS", f"{insertion:.1f} ps", f"{INSERTION_PS:.0f} ps",
               insertion <= INSERTION_PS, f"latest of {registers} register clock pins")
        result("clock skew across the cluster", f"{skew:.1f} ps", f"{SKEW_PS:.0f} ps", skew <= SKEW_PS,
               f"late arrivals at the {registers} registers of both levels, SRAMs and clock gates left out; "
               f"the SRAMs' clock pins {sram_low:.1f} to {sram_high:.1f} ps, {sram_spread:.1f} ps with them")
        spread = max(taps.values()) - min(taps.values())
        earliest = min(taps, key=taps.get)
        latest = max(taps, key=taps.get)
        result("tap arrival spread", f"{spread:.1f} ps", f"{TAP_SPREAD_PS:.0f} ps", spread <= TAP_SPREAD_PS,
               f"{earliest} {taps[earliest]:.1f} to {latest} {taps[latest]:.1f} ps")

    # STATIC IR DROP, BOTH LEVELS ADDED
    drops = {}
    reports = {}
    problems = []
    for level, given in (("core", args.core_report), ("cluster", args.cluster_report)):
        try:
            reports[level] = Path(given) if given else newest_report(f"{level}*/report.json")
            drops[level] = rail_drops(reports[level])
        except Missing as error:
            problems.append(f"{level}: {error}")
    if not problems and set(drops["core"]) != set(drops["cluster"]):
        problems.append(f"rails differ: core {sorted(drops['core'])}, cluster {sorted(drops['cluster'])}")
    if problems:
        unmeasured("static IR drop, core and cluster", f"{IR_DROP_PCT:.1f} %", "; ".join(problems))
    else:
        core_drops, cluster_drops = drops["core"], drops["cluster"]
        core_report, cluster_report = reports["core"], reports["cluster"]
        for rail in sorted(core_drops):
            total = core_drops[rail] + cluster_drops[rail]
            result(f"static IR drop {rail}, both levels", f"{total:.3f} %", f"{IR_DROP_PCT:.1f} %",
                   total <= IR_DROP_PCT,
                   f"core {core_drops[rail]:.3f} ({core_report}), cluster {cluster_drops[rail]:.3f} ({cluster_report})")

    header = f"{'target':<34} {'figure':>12} {'limit':>12}  verdict"
    report = "\n".join([header, *lines, "", "MISS: " + ", ".join(misses) if misses else "PASS"])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(report + "\n")
    print(report)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
