#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import cluster_sources  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROBES = os.path.join(ROOT, "tests", "power", "bank_activity.sv")
MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx2_ASAP7_75t_R.sv", "fakeram_256x64.sv")]
BENCH = [os.path.join(ROOT, "tb", name) for name in ("mti_tb_pkg.sv", "mti_tb.sv")]
SRAM_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                            "fakeram_256x64.lib")
CORES = 8
BANKS = 8
LANES = 4
PERIOD_NS = 1.0667
TIME_LIMIT_S = 600


class RunError(Exception):
    pass


def clock_energy_pj():
    """Energy of one rising and one falling edge at the SRAM model's clock pin, from its Liberty."""
    with open(SRAM_LIBERTY) as handle:
        text = handle.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        raise RunError(f"no clk pin in {SRAM_LIBERTY}")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if not table:
            raise RunError(f"no {edge} table at the SRAM's clk pin")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            raise RunError(f"{edge} at the SRAM's clk pin depends on slew: {sorted(values)}")
        energies[edge] = values.pop()
    unit = re.search(r"leakage_power_unit\s*:\s*\"1uW\"", text)
    if not unit:
        raise RunError("the SRAM Liberty's power unit is not 1uW, so its energies are not in pJ")
    return energies["rise_power"], energies["fall_power"]


def read_log(log_path):
    cores = {}
    banks = {}
    lanes = {}
    passed = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() == "BENCH PASS":
                passed = True
            lane = re.search(r"LANE ACTIVITY lane \S*\.u_core(\d)\.g_lane\[(\d)\]\.u_lane\.u_lane_activity steps (\d+)$",
                             line)
            if lane:
                key = (int(lane.group(1)), int(lane.group(2)))
                if key in lanes:
                    raise RunError(f"core {key[0]} lane {key[1]} printed twice")
                lanes[key] = int(lane.group(3))
                continue
            if "LANE ACTIVITY" in line:
                raise RunError(f"unparsed line: {line}")
            at = line.find("BANK ACTIVITY")
            if at < 0:
                continue
            text = line[at:]
            core = re.fullmatch(r"BANK ACTIVITY core \S*\.u_core(\d)\.u_bank_activity "
                                r"cycles (\d+) reset (\d+) last_reset_ps (\d+)", text)
            bank = re.fullmatch(r"BANK ACTIVITY bank \S*\.u_core(\d)\.u_banks\.g_bank\[(\d)\]\.\S*u_bank_activity "
                                r"edges (\d+) reads (\d+) writes (\d+) last_idle_ps (\d+)", text)
            if core:
                key = int(core.group(1))
                if key in cores:
                    raise RunError(f"core {key} printed twice")
                cores[key] = tuple(int(core.group(n)) for n in (2, 3, 4))
            elif bank:
                key = (int(bank.group(1)), int(bank.group(2)))
                if key in banks:
                    raise RunError(f"core {key[0]} bank {key[1]} printed twice")
                banks[key] = tuple(int(bank.group(n)) for n in (3, 4, 5, 6))
            else:
                raise RunError(f"unparsed line: {text}")
    if not passed:
        raise RunError("the workload did not end with BENCH PASS")
    if sorted(cores) != list(range(CORES)):
        raise RunError(f"counters of cores {sorted(cores)}, not 0 to {CORES - 1}")
    if sorted(banks) != [(c, b) for c in range(CORES) for b in range(BANKS)]:
        raise RunError(f"{len(banks)} bank counters, not {CORES * BANKS}")
    if sorted(lanes) != [(c, l) for c in range(CORES) for l in range(LANES)]:
        raise RunError(f"{len(lanes)} lane counters, not {CORES * LANES}")
    return cores, banks, lanes


def main():
    parser = argparse.ArgumentParser(description="bank clock activity on the power workload")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulator", required=True, help="simulation command; the file list is appended to it")
    parser.add_argument("--patch", help="RTL change applied to a copy in the build folder")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the run finishes and some bank's clock runs outside its accesses")
    arguments = parser.parse_args()

    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        files = cluster_sources.rtl_files(out, arguments.patch) + MODELS + BENCH + [PROBES]
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        log_path = os.path.join(out, "sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(arguments.simulator) + [file_list], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        if result.returncode:
            raise RunError(f"the simulator exited {result.returncode}: see {log_path}")
        cores, banks, lanes = read_log(log_path)
        rise_pj, fall_pj = clock_energy_pj()
    except (RunError, cluster_sources.PatchError, OSError, subprocess.TimeoutExpired) as error:
        print(f"BANK ACTIVITY FAIL: {error}")
        return 1

    # A bank's clock may pass an edge outside an access only before its core's
    # reset has ended, while the issue registers are still unknown.
    rows = ["core\tbank\tcycles\treset_cycles\tedges\treads\twrites\tidle_edges\tlast_idle_ps\treset_end_ps\t"
            "clock_mw"]
    misses = []
    totals = {}
    for core in range(CORES):
        cycles, reset_cycles, last_reset_ps = cores[core]
        window_ns = cycles * PERIOD_NS
        core_edges = core_accesses = 0
        for bank in range(BANKS):
            edges, reads, writes, last_idle_ps = banks[(core, bank)]
            idle = edges - reads - writes
            clock_mw = edges * (rise_pj + fall_pj) / window_ns
            rows.append(f"{core}\t{bank}\t{cycles}\t{reset_cycles}\t{edges}\t{reads}\t{writes}\t{idle}\t"
                        f"{last_idle_ps}\t{last_reset_ps}\t{clock_mw:.3f}")
            if last_idle_ps > last_reset_ps:
                misses.append(f"core {core} bank {bank}: idle edge at {last_idle_ps} ps, after the core's reset "
                              f"ended at {last_reset_ps} ps ({idle} idle edges in all)")
            core_edges += edges
            core_accesses += reads + writes
        free_mw = BANKS * cycles * (rise_pj + fall_pj) / window_ns
        totals[core] = (cycles, core_accesses, core_edges, core_edges * (rise_pj + fall_pj) / window_ns, free_mw)
    with open(os.path.join(out, "bank_activity.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    lines = [f"bank activity on the workload, SRAM clock energy {rise_pj} + {fall_pj} pJ a cycle "
             f"(the SRAM model's Liberty), period {PERIOD_NS} ns",
             "core  cycles  accesses  bank-cycles  edges  SRAM clock mW  free-running mW  lane steps  lane-cycles"]
    for core in range(CORES):
        cycles, accesses, edges, clock_mw, free_mw = totals[core]
        steps = sum(lanes[(core, lane)] for lane in range(LANES))
        lines.append(f"{core}     {cycles}  {accesses}  {BANKS * cycles}  {edges}  {clock_mw:.2f}  {free_mw:.2f}  "
                     f"{steps}  {LANES * cycles}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses[:16]:
        print(f"  {miss}")
    if len(misses) > 16:
        print(f"  ... {len(misses) - 16} more")
    seconds = time.time() - start
    if arguments.expect_fail:
        if misses:
            print(f"BANK ACTIVITY PASS: the check failed on the patched RTL as it must ({len(misses)} banks), "
                  f"{seconds:.0f} s")
            return 0
        print(f"BANK ACTIVITY FAIL: every bank's clock stopped outside its accesses on the patched RTL, "
              f"{seconds:.0f} s")
        return 1
    if misses:
        print(f"BANK ACTIVITY FAIL: {len(misses)} of {CORES * BANKS} banks clocked outside their accesses after "
              f"reset, {seconds:.0f} s")
        return 1
    print(f"BANK ACTIVITY PASS: all {CORES * BANKS} banks clocked only in their accesses once reset ended, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
