#!/usr/bin/env python3
# Four-state simulation of the control outputs after reset
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_DIR = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Flop and latch outputs get 100 ps in the netlist's cell models
# The kit's models have no delay, so a flop behind a deeper branch of the
# clock tree would take the new value of a flop that clocked a delta earlier.
OUTPUT_DELAY = [
    ("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);"),
    ("buf (Q_N, int_fwire_IQN);", "buf #0.1 (Q_N, int_fwire_IQN);"),
]


def say(text):
    print(f"four_state: {text}", flush=True)


def delayed_cells(out_dir):
    source = os.path.join(CELL_DIR, "sg13g2_stdcell.v")
    with open(source) as handle:
        text = handle.read()
    for old, new in OUTPUT_DELAY:
        count = text.count(old)
        if count == 0:
            raise RuntimeError(f"{source} has no line {old!r}")
        text = text.replace(old, new)
        say(f"cell models: {count} outputs like {old!r} delayed by 100 ps")
    path = os.path.join(out_dir, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(f"// Run-time copy of {source} with flop and latch outputs delayed by 100 ps\n")
        handle.write(text)
    return path


def signature(log_path):
    if not os.path.isfile(log_path):
        return None
    with open(log_path) as log:
        found = re.findall(r"^four_state: .*signature ([0-9a-fx]+)$", log.read(), flags=re.M)
    return found[-1] if found else None


def run(command, log_path, what, timeout):
    say(f"{what}: {' '.join(command[:2])} ... (log {os.path.relpath(log_path, PROJECT_DIR)})")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT_DIR,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            say(f"{what} timed out after {timeout} s")
            return False
    say(f"{what} finished with code {process.returncode} in {time.time() - start:.0f} s")
    if process.returncode != 0:
        with open(log_path) as log:
            for line in log.readlines()[-15:]:
                print("    " + line.rstrip())
    return process.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the control outputs after reset")
    parser.add_argument("--level", required=True, choices=["chlorite_btp", "cov_partition"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design file whose RTL list is simulated")
    source.add_argument("--netlist", nargs="+", help="final netlists, the partition's first at the top level")
    parser.add_argument("--reference", help="simulation log of the RTL run, whose result signature must match")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    problems = []

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            problems.append(f"{tool} is not on PATH")
    kit_files = [os.path.join(CELL_DIR, name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    kit_files += [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    for path in kit_files:
        if not os.path.isfile(path):
            problems.append(f"kit file {path} is missing")
    if args.design:
        design_path = os.path.join(PROJECT_DIR, args.design)
        if not os.path.isfile(design_path):
            problems.append(f"no design file {args.design}")
            sources = []
        else:
            with open(design_path) as handle:
                design = json.load(handle)
            if design.get("top") != args.level:
                problems.append(f"{args.design} has top {design.get('top')}, not {args.level}")
            sources = [os.path.join(PROJECT_DIR, name) for name in design.get("files", [])]
            if not sources:
                problems.append(f"{args.design} lists no files")
    else:
        sources = [os.path.abspath(path) for path in args.netlist]
    for path in sources:
        if not os.path.isfile(path):
            problems.append(f"no file {os.path.relpath(path, PROJECT_DIR)}")
    reference = None
    if args.reference:
        reference = signature(os.path.join(PROJECT_DIR, args.reference))
        if reference is None:
            problems.append(f"no result signature in {args.reference}")
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1

    # Cell models: the kit's as they are for the RTL, with delayed outputs for a netlist
    if args.design:
        cells = os.path.join(CELL_DIR, "sg13g2_stdcell.v")
        say(f"{args.level} RTL from {args.design}, {len(sources)} {'file' if len(sources) == 1 else 'files'}")
    else:
        try:
            cells = delayed_cells(out_dir)
        except (OSError, RuntimeError) as error:
            say(f"FAIL: {error}")
            return 1
        say(f"{args.level} netlist from {', '.join(os.path.relpath(path, PROJECT_DIR) for path in sources)}")

    # Compile and run in Icarus
    program = os.path.join(out_dir, "four_state.vvp")
    if os.path.exists(program):
        os.remove(program)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", program]
    if args.level == "cov_partition":
        command.append("-DPARTITION")
    command += [os.path.join(PROJECT_DIR, "tb", "four_state_tb.v")] + sources
    command += [cells, os.path.join(CELL_DIR, "sg13g2_udp.v")]
    command += [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    if not run(command, os.path.join(out_dir, "compile.log"), "Icarus compile", args.timeout) \
            or not os.path.isfile(program):
        say("FAIL: the simulation could not be compiled")
        return 1

    simulation_log = os.path.join(out_dir, "simulation.log")
    ran = run(["vvp", "-n", program], simulation_log, "simulation", args.timeout)
    verdict = None
    with open(simulation_log) as log:
        for line in log:
            if line.startswith("four_state:"):
                print("    " + line.rstrip())
            match = re.match(r"four_state: (PASS|FAIL)$", line.strip())
            if match:
                verdict = match.group(1)
    if not ran:
        problems.append("the simulation did not finish")
    if reference is not None:
        own = signature(simulation_log)
        say(f"result signature {own}, {reference} in the reference run")
        if own != reference:
            problems.append("the results differ from the reference run")
    if verdict is None:
        problems.append("the simulation gave no verdict")
    elif verdict != "PASS":
        problems.append("a control output was unknown, or an access went unanswered")
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1
    say(f"PASS, {args.level} {'RTL' if args.design else 'netlist'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
