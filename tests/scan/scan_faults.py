#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SHIFT = os.path.join(ROOT, "scripts", "scan_shift.py")
RESULTS = os.path.join(ROOT, "build", "core", "results", "asap7", "core", "base")
REPORTS = os.path.join(ROOT, "build", "core", "reports", "asap7", "core", "base")


def chain_members(report, chain):
    members = []
    inside = False
    for line in report.splitlines():
        if line.startswith("chain "):
            inside = line.startswith(f"chain {chain}:")
        elif inside and line.startswith("  "):
            members.append(line.strip())
    return members


def netlist_name(report_name):
    plain = report_name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


def scan_input(netlist, flop):
    """Span of the net on the flop's SI pin."""
    start = netlist.index(f" {netlist_name(flop)} (")
    end = netlist.index(";", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(netlist, start, end)
    return match.start(1), match.end(1)


def cut(netlist, report):
    """The flop in the middle of chain 1 takes its scan input from a constant."""
    flop = chain_members(report, 1)[985]
    start, end = scan_input(netlist, flop)
    return netlist[:start] + "1'b0" + netlist[end:], f"SI of {flop} tied to 0"


def skip(netlist, report):
    """One flop of chain 2 is bypassed, so the chain is one flop short."""
    members = chain_members(report, 2)
    start, end = scan_input(netlist, members[1000])
    source = netlist[start:end]
    start, end = scan_input(netlist, members[1001])
    return netlist[:start] + source + netlist[end:], f"{members[1001]} takes the scan input of {members[1000]}"


def main():
    parser = argparse.ArgumentParser(description="scan_shift.py on netlists with a broken chain")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(REPORTS, "scan_chains.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_faults"))
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(arguments.chains) as handle:
        report = handle.read()

    passed = 0
    failed = 0
    for name, edit, chain in (("cut", cut, 1), ("skip", skip, 2)):
        folder = os.path.join(arguments.build, name)
        os.makedirs(folder, exist_ok=True)
        changed, what = edit(netlist, report)
        path = os.path.join(folder, "6_final.v")
        with open(path, "w") as handle:
            handle.write(changed)
        result = subprocess.run([sys.executable, SHIFT, path, arguments.chains, folder],
                                capture_output=True, text=True, timeout=900)
        lines = result.stdout.splitlines()
        hit = any(line.startswith(f"FAIL  chain {chain}:") for line in lines)
        others = [line for line in lines if line.startswith("FAIL") and not line.startswith(f"FAIL  chain {chain}:")]
        ok = result.returncode == 1 and hit and not others
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {what}")
        for line in lines:
            if line.startswith(("FAIL", "SCAN")):
                print(f"      {line}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
