#!/usr/bin/env python3
"""The workload's steady window, found again in the simulator and compared
with the window that the peak power configurations take.

usage: tests/power/peak_window.py --simulator COMMAND --out DIR [--grade 1g0] [--window FROM TO]

Runs sign-off's power workload (the cluster testbench's +test=workload, at
the grade's period) with a probe on the spine's performance counters, reads
the times of the two snapshots that bound the steady window, and fails
unless they are the window that scripts/grade_constraints.py writes into the
grade's peak configurations (within 1 ns). --window replaces that window, for
the check's fault case.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import cluster_sources  # noqa: E402
import grade_constraints  # noqa: E402

PROBE = os.path.join(ROOT, "tests", "power", "peak_window.sv")
MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx2_ASAP7_75t_R.sv", "fakeram_256x64.sv")]
BENCH = [os.path.join(ROOT, "tb", name) for name in ("mti_tb_pkg.sv", "mti_tb.sv")]
PERIOD_NS = {"": 1.0667, "1g0": 1.0}
TIME_LIMIT_S = 600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulation command; the file list is appended to it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", default="", choices=sorted(PERIOD_NS))
    parser.add_argument("--window", nargs=2, type=float, help="the window to compare with, in ns")
    args = parser.parse_args()

    expected = tuple(args.window) if args.window else grade_constraints.PEAK_WINDOW_NS[args.grade]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    files = cluster_sources.rtl_files(out, None) + MODELS + BENCH + [PROBE]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(out, "sim.log")
    command = shlex.split(args.simulator) + [f"+period_ns={PERIOD_NS[args.grade]}", "-f", file_list]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        print(f"PEAK WINDOW FAIL: the simulator ran past {TIME_LIMIT_S} s")
        return 1
    text = open(log_path, errors="replace").read()
    if result.returncode or "BENCH PASS" not in text:
        print(f"PEAK WINDOW FAIL: the workload did not pass (exit {result.returncode}), see {log_path}")
        return 1
    snapshots = [int(ps) / 1000.0 for ps in re.findall(r"PEAK WINDOW snapshot \d+ at (\d+) ps", text)]
    window = re.search(r"window: (\d+) cycles, (\d+) steps", text)
    if len(snapshots) != 3 or not window:
        print(f"PEAK WINDOW FAIL: {len(snapshots)} snapshots and no window line understood in {log_path}")
        return 1
    found = (snapshots[1], snapshots[2])
    cycles, steps = int(window.group(1)), int(window.group(2))
    print(f"steady window at {PERIOD_NS[args.grade]} ns: {found[0]:.1f} to {found[1]:.1f} ns, {cycles} cycles, "
          f"{steps} steps of eight cores ({steps / (8 * cycles):.3f} a core and cycle)")
    if any(abs(a - b) > 1.0 for a, b in zip(found, expected)):
        print(f"PEAK WINDOW FAIL: the peak configurations take {expected[0]} to {expected[1]} ns")
        return 1
    print(f"PEAK WINDOW PASS: the peak configurations take {expected[0]} to {expected[1]} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
