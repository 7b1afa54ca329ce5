#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "formal")
sys.path.insert(0, os.path.join(ROOT, "tests", "latency"))
import queue_latency  # noqa: E402, for its patched copy of the RTL
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "ICGx2_ASAP7_75t_R.sv")
SPINE_FILES = [
    "rtl/common/mti_pkg.sv",
    "rtl/common/mti_sync.sv",
    "rtl/common/mti_clock_gate.sv",
    "rtl/cluster/spine_admit.sv",
    "rtl/cluster/spine_apb.sv",
    "rtl/cluster/spine_fifo.sv",
    "rtl/cluster/spine_ingress.sv",
    "rtl/cluster/spine_merge.sv",
    "rtl/cluster/spine_pass_fifo.sv",
    "rtl/cluster/spine_regs.sv",
    "rtl/cluster/spine_relay.sv",
    "rtl/cluster/spine_reset.sv",
    "rtl/cluster/spine_route_table.sv",
    "rtl/cluster/spine_station.sv",
    "rtl/cluster/mti_spine.sv",
]
MUTATED = "u_relay.pass_credit"

# In the clk model every pclk register is a free input shared by both copies,
# and the clk registers that the pclk half reads are compared instead.
CLK_INTO_PCLK = ["u_apb.acknowledge", "u_apb.hold_rdata", "u_apb.hold_slverr"]
PCLK_OUTPUTS = ["apb_rdata", "apb_ready", "apb_slverr"]


class RunError(Exception):
    pass


def run(command, log_path, cwd, limit_s):
    """Run a tool in its own process group, which is ended whole on a time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise RunError(f"{command[0]} ran past {limit_s} s, see {log_path}")


# SOURCES

def spine_sources(out, patch):
    """The spine's files, from a patched copy of the RTL when a patch is given."""
    try:
        files = queue_latency.rtl_files(out, patch)
    except queue_latency.RunError as error:
        raise RunError(str(error))
    spine = [name for name in files if any(name.endswith("/" + path) for path in SPINE_FILES)]
    if len(spine) != len(SPINE_FILES):
        raise RunError("the cluster's file list does not hold every spine file")
    return spine


# COPIES

def read_copy(name, files, whole):
    """Yosys commands that read one copy of the spine, flatten it and rename it."""
    commands = [
        "read_slang " + " ".join(files + [CLOCK_GATE_MODEL]) + " --top mti_spine",
        "hierarchy -top mti_spine",
        "proc",
        "flatten",
        "opt_clean",
    ]
    if not whole:
        # Gated flops become enabled flops on clk, and every enable becomes a
        # mux on the flop output, so that cutting that output also cuts the hold.
        commands += ["formalff -declockgate", "dffunmap", "opt_clean"]
    commands += [f"rename mti_spine {name}", f"design -stash {name}_design"]
    return commands


def build_pair(out, gold_files, gate_files, whole, limit_s):
    expose = "expose -dff gold gate" if whole else "expose -dff -cut gold gate"
    script = read_copy("gold", gold_files, whole) + read_copy("gate", gate_files, whole) + [
        "design -copy-from gold_design -as gold gold",
        "design -copy-from gate_design -as gate gate",
        expose,
        "write_rtlil pair.il",
        "write_json pair.json",
    ]
    with open(os.path.join(out, "pair.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "pair.log", "pair.ys"], os.path.join(out, "pair.stdout"), out, limit_s):
        raise RunError(f"yosys could not build the two copies, see {out}/pair.log")
    with open(os.path.join(out, "pair.json")) as handle:
        return json.load(handle)["modules"]


# GENERATED PART OF THE WRAPPER

FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$aldff", "$dffsr", "$dlatch")


def register_ports(module, clock_bits=None):
    """Output ports that carry flop outputs, of flops on the given clock bits (any when None)."""
    bit_names = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                bit_names.setdefault(bit, []).append(name)
    names = set()
    for cell in module["cells"].values():
        if cell["type"] not in FLOPS:
            continue
        clock = cell["connections"].get("CLK", cell["connections"].get("EN"))
        if clock_bits is not None and not set(clock) <= clock_bits:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in bit_names:
                raise RunError(f"a flop output bit has no port, in {cell['connections']['Q']}")
            names.update(bit_names[bit])
    return names


def check_cut(module):
    """Fail unless every flop is a plain flop whose output feeds nothing but its own port."""
    flop_bits = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] in FLOPS and cell["type"] != "$dff":
            raise RunError(f"flop {cell_name} is a {cell['type']} after the cut")
        if cell["type"] == "$dff":
            flop_bits.update(cell["connections"]["Q"])
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and flop_bits & set(bits):
                raise RunError(f"{cell_name}.{pin} still reads a flop output inside the copy")


def check_pclk_half(module):
    """Fail unless every flop is on clk or pclk, and the pclk flops read nothing of clk but CLK_INTO_PCLK."""
    clk_bits = set(module["ports"]["clk"]["bits"])
    pclk_bits = set(module["ports"]["pclk"]["bits"])
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = cell_name
    input_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                input_bits[bit] = name

    pclk_flops = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        if set(cell["connections"]["CLK"]) <= pclk_bits:
            pclk_flops.append(cell)
        elif not set(cell["connections"]["CLK"]) <= clk_bits:
            raise RunError(f"flop {cell_name} steps on neither clk nor pclk")

    pclk_registers = register_ports({"ports": module["ports"], "cells": {str(i): cell for i, cell in
                                                                        enumerate(pclk_flops)}})
    allowed = {name + ".i" for name in pclk_registers | set(CLK_INTO_PCLK)}
    seen = set()
    pending = [bit for cell in pclk_flops for bit in cell["connections"]["D"]]
    while pending:
        bit = pending.pop()
        if bit in seen or bit in ("0", "1", "x", "z"):
            continue
        seen.add(bit)
        if bit in input_bits:
            name = input_bits[bit]
            if "." in name and name not in allowed:
                raise RunError(f"the pclk half reads {name[:-2]}, which the clk model does not compare")
            continue
        cell = module["cells"][drivers[bit]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                pending.extend(bits)
    return pclk_registers


def width(port):
    return len(port["bits"])


def declare(kind, name, bits, attribute=""):
    vector = "" if bits == 1 else f"[{bits - 1}:0] "
    return f"{attribute}{kind} {vector}{name};"


def escaped(name):
    return f"\\{name} "


def label(prefix, name):
    return prefix + re.sub(r"\W", "_", name)


def generate_pair(modules, whole, outputs_only, path):
    """Shared inputs, both instances, the common start and the compared signals."""
    gold = modules["gold"]
    gate = modules["gate"]
    if set(gold["ports"]) != set(gate["ports"]):
        raise RunError("the two copies do not have the same registers: " +
                       " ".join(sorted(set(gold["ports"]) ^ set(gate["ports"]))))
    ports = gold["ports"]
    wrapper_inputs = ("clk", "rst_n", "pclk", "presetn", "scan_en") if whole else ("clk", "rst_n")

    if whole:
        registers = register_ports(gold)
        injected = set()
    else:
        check_cut(gold)
        check_cut(gate)
        check_pclk_half(gold)
        check_pclk_half(gate)
        registers = register_ports(gold, set(ports["clk"]["bits"]))
        injected = registers
        missing = set(CLK_INTO_PCLK) - registers
        if missing:
            raise RunError("clk registers read by pclk not found: " + " ".join(sorted(missing)))
    if MUTATED not in registers:
        raise RunError(f"mutated register {MUTATED} not found")
    cut_inputs = {name + ".i" for name in ports if name + ".i" in ports}
    spine_inputs = [name for name, port in ports.items() if port["direction"] == "input" and name not in cut_inputs]
    outputs = [name for name, port in ports.items() if port["direction"] == "output" and "." not in name and
               (whole or name not in PCLK_OUTPUTS)]

    lines = ["// Generated by tests/formal/reset_proof.py from the two copies; do not edit.", ""]

    # Inputs of the spine, and in the cut model the pclk registers that the
    # clk side reads, are shared free inputs.
    lines.append("// SHARED INPUTS")
    for name in spine_inputs:
        if name not in wrapper_inputs:
            lines.append(declare("wire", escaped(name), width(ports[name]), "(* anyseq *) "))
    for name in sorted(cut_inputs):
        if name[:-2] not in injected:
            lines.append(declare("wire", escaped(name), width(ports[name]), "(* anyseq *) "))
    lines.append("")

    # A cut register reads one shared value in the first step and its own
    # flop after that, which gives both copies one common start.
    lines.append("// COMMON START")
    for name in sorted(injected):
        lines.append(declare("wire", escaped("start." + name), width(ports[name]), "(* anyseq *) "))
    for side in ("gold", "gate"):
        for name in sorted(injected):
            lines.append(declare("wire", escaped(f"{side}_flop.{name}"), width(ports[name])))
            lines.append(declare("wire", escaped(f"{side}.{name}"), width(ports[name])))
            lines.append(f"assign {escaped(side + '.' + name)} = start ? {escaped('start.' + name)} : "
                         f"{escaped(side + '_flop.' + name)};")
    lines.append("")

    lines.append("// COPIES")
    for side, module in (("gold", gold), ("gate", gate)):
        connections = []
        for name, port in module["ports"].items():
            if name in cut_inputs and name[:-2] in injected:
                connections.append(f"    .{escaped(name)}({escaped(side + '.' + name[:-2])})")
            elif port["direction"] == "input":
                connections.append(f"    .{escaped(name)}({escaped(name)})")
            elif name in injected:
                connections.append(f"    .{escaped(name)}({escaped(side + '_flop.' + name)})")
            elif name in outputs or name in registers:
                lines.append(declare("wire", escaped(f"{side}.{name}"), width(port)))
                connections.append(f"    .{escaped(name)}({escaped(side + '.' + name)})")
        lines.append(f"{side} u_{side} (\n" + ",\n".join(connections) + "\n);")
    lines.append("")

    if whole:
        lines.append("always @($global_clock) begin")
        lines.append("  if (start) begin")
        for name in sorted(registers):
            lines.append(f"    assume ({escaped('gold.' + name)} == {escaped('gate.' + name)});")
        lines.append("  end")
        lines.append("end")
        lines.append("")

    lines.append("// OUTPUTS AND REGISTERS")
    lines.append("always @($global_clock) begin")
    lines.append("  if (compare) begin")
    for name in outputs:
        lines.append(f"    {label('out_', name)}: assert ({escaped('gold.' + name)} == {escaped('gate.' + name)});")
    if not whole and not outputs_only:
        for name in sorted(registers - {MUTATED}):
            lines.append(f"    {label('same_', name)}: assert ({escaped('gold.' + name)} == {escaped('gate.' + name)});")
    lines.append("  end")
    lines.append("end")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return registers, outputs


# MITER

def build_miter(out, wrapper, whole, defines, limit_s):
    define = "".join(f" -D{name}" for name in defines)
    script = [
        "read_rtlil pair.il",
        f"read_verilog -formal -sv{define} -I {out} {wrapper}",
        "hierarchy -top " + os.path.splitext(os.path.basename(wrapper))[0],
        "proc",
        "flatten",
        "opt_clean -purge",
        "write_json miter.json",
    ]
    if not whole:
        # Every flop steps with the global clock from here on, and the clock pin
        # is held low so that the clock gates give their enables.
        script += ["formalff -clk2ff", "setattr -unset replaced_by_gclk w:clk", "connect -set clk 1'b0",
                   "opt_clean"]
    script += ["write_rtlil miter.il"]
    with open(os.path.join(out, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(out, "miter.stdout"), out, limit_s):
        raise RunError(f"yosys could not build the miter, see {out}/miter.log")
    if not whole:
        check_one_clock(out)


def check_one_clock(out):
    """Fail unless every flop that is left steps on the global clock or on the spine's clk pin."""
    with open(os.path.join(out, "miter.json")) as handle:
        module = json.load(handle)["modules"]["reset_miter"]
    clock_bits = set()
    for name, net in module["netnames"].items():
        if name in ("clk", "u_gold.clk", "u_gate.clk"):
            clock_bits.update(net["bits"])
    strays = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("$dlatch", "$adff", "$aldff", "$dffsr", "$adffe", "$aldffe", "$dffsre"):
            strays.append(cell_name)
        elif "CLK" in cell["connections"] and not set(cell["connections"]["CLK"]) <= clock_bits:
            strays.append(cell_name)
    if strays:
        raise RunError(f"{len(strays)} flops or latches outside the clk domain are left, first {strays[0]}")


# PROOF

def sby_depth(task):
    with open(os.path.join(HERE, "reset_proof.sby")) as handle:
        match = re.search(rf"^{task}: depth (\d+)$", handle.read(), re.M)
    if not match:
        raise RunError(f"no depth for task {task} in reset_proof.sby")
    return int(match.group(1))


def run_sby(out, tasks, threads, limit_s):
    """The given tasks of the job in one model folder; gives the verdict, status and seconds of each."""
    started = time.time()
    code = run(["sby", "-f", "-j", str(min(threads, len(tasks))), "reset_proof.sby"] + tasks,
               os.path.join(out, "sby_" + "_".join(tasks) + ".log"), out, limit_s)
    elapsed = time.time() - started
    results = {}
    for task in tasks:
        status_path = os.path.join(out, f"reset_proof_{task}", "status")
        status = open(status_path).read().strip() if os.path.exists(status_path) else f"no status (sby exit {code})"
        verdict = status.split()[0]
        if task == "step":
            # The induction runs alone, and its base is the deeper base task.
            log = open(os.path.join(out, f"reset_proof_{task}", "logfile.txt")).read()
            inductive = "returned pass for induction" in log and verdict == "UNKNOWN"
            verdict = "PASS" if inductive and sby_depth("base") >= sby_depth("step") else "UNKNOWN"
        results[task] = (verdict, status, elapsed)
    return results


def failed_properties(out, task):
    summary = []
    log = os.path.join(out, f"reset_proof_{task}", "logfile.txt")
    if os.path.exists(log):
        for line in open(log):
            match = re.search(r"(failed assertion .*|Assert failed in .*|counterexample trace: .*|"
                              r"DONE .*|engine_\d+ .* returned .*)$", line.strip())
            if match:
                summary.append(match.group(1))
    return summary


def build_model(out, patch, task):
    """The two copies and the miter of one model in its own folder."""
    os.makedirs(out, exist_ok=True)
    whole = task == "power_up"
    outputs_only = task in ("fault", "reach")
    wrapper = os.path.join(HERE, "power_up_miter.sv" if whole else "reset_miter.sv")
    modules = build_pair(out, spine_sources(out, None), spine_sources(out, patch), whole, 600)
    registers, outputs = generate_pair(modules, whole, outputs_only, os.path.join(out, "spine_pair.vh"))
    defines = (["OUTPUTS_ONLY"] if outputs_only else []) + (["REACH"] if task == "reach" else [])
    build_miter(out, wrapper, whole, defines, 600)
    shutil.copy(os.path.join(HERE, "reset_proof.sby"), os.path.join(out, "reset_proof.sby"))
    return len(registers), len(outputs)


def main():
    parser = argparse.ArgumentParser(description="Reset proof of a spine mutant against the design.")
    parser.add_argument("--patch", required=True, help="the mutant, applied to a copy of the RTL")
    parser.add_argument("--task", default="proof", choices=["proof", "fault", "power_up"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each run of the prover")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if a property fails")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    name = os.path.basename(arguments.patch)
    # model, sby task and the verdict that the run needs
    runs = {
        "proof": [("proof", "base", "PASS"), ("proof", "step", "PASS"), ("reach", "reach", "FAIL")],
        "fault": [("fault", "fault", "PASS")],
        "power_up": [("power_up", "power_up", "PASS")],
    }[arguments.task]
    verdict = "PASS"
    try:
        for model in dict.fromkeys(entry[0] for entry in runs):
            registers, outputs = build_model(os.path.join(out, model), arguments.patch, model)
            print(f"reset proof: {name}, model {model}, {outputs} outputs and {registers} registers compared")
        # Each task is one process, and the models run side by side when the
        # threads allow one for every task.
        models = list(dict.fromkeys(entry[0] for entry in runs))
        side_by_side = len(models) if arguments.threads >= len(runs) else 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=side_by_side) as pool:
            futures = {model: pool.submit(run_sby, os.path.join(out, model),
                                          [task for owner, task, wanted in runs if owner == model],
                                          arguments.threads, arguments.limit)
                       for model in models}
            by_task = {}
            for model in models:
                by_task.update(futures[model].result())
        results = [by_task[task] for model, task, wanted in runs]
        for (model, task, wanted), (result, status, elapsed) in zip(runs, results):
            for line in failed_properties(os.path.join(out, model), task):
                print(f"  {task}: {line}")
            print(f"  {task}: {result}, job of {elapsed:.0f} s ({status})")
            if wanted == "FAIL" and result == "FAIL":
                failed = " ".join(failed_properties(os.path.join(out, model), task))
                if f"{task}_" not in failed:
                    result = "FAIL on another property"
            if result != wanted and verdict == "PASS":
                verdict = result if wanted == "PASS" else f"{task} gave {result}, not {wanted}"
    except RunError as error:
        print(f"RESET PROOF ERROR: {name}: {error}")
        return 1

    print(f"RESET PROOF {verdict}: {name}, task {arguments.task}")
    if arguments.expect_fail:
        if verdict.startswith("FAIL"):
            print(f"RESET PROOF FAULT SEEN: {name}")
            return 0
        print(f"RESET PROOF FAULT MISSED: {name} gave {verdict}")
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
