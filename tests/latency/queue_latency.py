#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import cluster_sources  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "latency", "queue_latency_tb.sv")
MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx2_ASAP7_75t_R.sv", "fakeram_256x64.sv")]
TOP = "queue_latency_tb"
CORES = 8
TIME_LIMIT_S = 600


class RunError(Exception):
    pass


# SOURCES

def rtl_files(out, patch):
    try:
        return cluster_sources.rtl_files(out, patch)
    except cluster_sources.PatchError as error:
        raise RunError(str(error))


# RUNS

def run_simulator(command, file_list, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command) + [file_list], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    return result.returncode


def run_verilator(file_list, out, log_path, threads):
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    with open(log_path, "w") as log:
        built = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads), "--top-module", TOP,
                                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", objects, "-o", TOP,
                                "-f", file_list], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                               timeout=TIME_LIMIT_S)
        if built.returncode:
            return built.returncode
        log.flush()
        result = subprocess.run([os.path.join(objects, TOP)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=TIME_LIMIT_S)
    return result.returncode


# LOG

def read_log(log_path):
    """The table and the verdict of the bench; every line of the bench's own must parse."""
    table = {}
    verdict = None
    notes = []
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        at = line.find("QUEUE LATENCY")
        if at < 0:
            continue
        text = line[at:]
        row = re.fullmatch(r"QUEUE LATENCY (\d)\s+(-?\d+) \((\d+)\)\s+(-?\d+) \((\d+)\)", text)
        result = re.fullmatch(r"QUEUE LATENCY (PASS|FAIL): (.*)", text)
        if row:
            core = int(row.group(1))
            if core in table:
                raise RunError(f"core {core} listed twice")
            table[core] = [(int(row.group(2)), int(row.group(3))), (int(row.group(4)), int(row.group(5)))]
        elif result:
            if verdict is not None:
                raise RunError("two verdict lines")
            verdict = (result.group(1), result.group(2))
        elif text.startswith(("QUEUE LATENCY counted", "QUEUE LATENCY to the cycle", "QUEUE LATENCY core ",
                              "QUEUE LATENCY ERROR")):
            notes.append(text)
        else:
            raise RunError(f"unparsed line: {text}")
    return table, verdict, notes


def judge(table, verdict):
    """Misses found again from the table, whatever the verdict line says."""
    if verdict is None:
        raise RunError("the run printed no verdict, so it did not finish")
    if sorted(table) != list(range(CORES)):
        raise RunError(f"table lists cores {sorted(table)}, not 0 to {CORES - 1}")
    limit = re.search(r"limit (\d+)", verdict[1])
    words = re.search(r"(\d+) of (\d+) words", verdict[1])
    if not limit or not words:
        raise RunError(f"verdict without limit or word counts: {verdict[1]}")
    limit = int(limit.group(1))
    misses = []
    for core in range(CORES):
        for channel in range(2):
            worst, count = table[core][channel]
            if count == 0:
                misses.append(f"core {core} channel {channel}: no word arrived")
            elif worst > limit:
                misses.append(f"core {core} channel {channel}: {worst} cycles")
    if words.group(1) != words.group(2):
        misses.append(f"{words.group(1)} of {words.group(2)} words arrived")
    return limit, misses


# MAIN

def main():
    parser = argparse.ArgumentParser(description="latency from the west-edge ports to every core's queue")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulator", help="simulation command; the file list is appended to it")
    parser.add_argument("--verilator", action="store_true", help="build and run in Verilator instead")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--patch", help="RTL change applied to a copy in the build folder")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the run finishes and misses the latency limit")
    arguments = parser.parse_args()
    if bool(arguments.simulator) == arguments.verilator:
        parser.error("give either --simulator or --verilator")

    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, "sim.log")
    try:
        files = rtl_files(out, arguments.patch) + MODELS + [BENCH]
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        if arguments.verilator:
            status = run_verilator(file_list, out, log_path, arguments.threads)
        else:
            status = run_simulator(arguments.simulator, file_list, log_path)
        table, verdict, notes = read_log(log_path)
        limit, misses = judge(table, verdict)
    except (RunError, OSError, subprocess.TimeoutExpired) as error:
        print(f"QUEUE LATENCY CHECK FAIL: cannot judge the run: {error} (log {log_path})")
        return 1

    for line in notes:
        print(line)
    for core in range(CORES):
        print(f"QUEUE LATENCY {core}     {table[core][0][0]:2d} ({table[core][0][1]})      "
              f"{table[core][1][0]:2d} ({table[core][1][1]})")
    print(f"QUEUE LATENCY {verdict[0]}: {verdict[1]}")
    for miss in misses:
        print(f"miss  {miss}")
    print(f"simulator exit {status}, {time.time() - start:.0f} s, log {log_path}")

    errors = [line for line in notes if line.startswith("QUEUE LATENCY ERROR")]
    failed = bool(misses) or bool(errors) or verdict[0] != "PASS" or status != 0
    if failed and (errors or not misses):
        print("QUEUE LATENCY CHECK FAIL: the run failed on something other than the latency, see the log")
        return 1
    if arguments.expect_fail:
        if status != 0 and verdict[0] == "FAIL":
            print(f"QUEUE LATENCY FAULT CAUGHT: {len(misses)} misses against the limit of {limit} cycles")
            return 0
        print("QUEUE LATENCY FAULT MISSED: the changed RTL passed the check")
        return 1
    if failed:
        print(f"QUEUE LATENCY CHECK FAIL: {len(misses)} misses against the limit of {limit} cycles")
        return 1
    print(f"QUEUE LATENCY CHECK PASS: every core and channel within {limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
