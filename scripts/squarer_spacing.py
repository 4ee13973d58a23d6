#!/usr/bin/env python3
# Normalize unit product spacing check
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
UNIT_RTL = [
    "rtl/normalize_unit.v",
    "rtl/complex_squarer.v",
    "rtl/carry_save_tree.v",
    "rtl/prefix_adder.v",
    "rtl/inverse_sqrt.v",
    "rtl/rsqrt_seed_table.v",
    "rtl/booth_products.v",
]
CELL_MODELS = ["tb/clock_gate_cell.sv"]
CHECKER = "tb/squarer_spacing_checker.sv"
BINDING = "tb/squarer_spacing_bind.sv"
SUMMARY = re.compile(r"^squarer spacing: (\d+) cycles watched, (\d+) products in (\d+) sweeps, shortest spacing (\d+|none)(?: cycles)?, "
                     r"(\d+) pairs at the minimum of \d+, shortest between sweeps (\d+|none)(?: cycles)?$", re.M)


def say(text):
    print(f"squarer_spacing: {text}", flush=True)


def run(command, log_path, what, timeout):
    say(f"{what}: {' '.join(command[:3])} ... (log {os.path.relpath(log_path, PROJECT_DIR)})")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT_DIR, timeout=timeout)
        except subprocess.TimeoutExpired:
            say(f"{what} timed out after {timeout} s")
            return None
    say(f"{what} finished with code {process.returncode} in {time.time() - start:.0f} s")
    return process.returncode


def build(top, sources, out_dir, jobs, timeout):
    """Build a Verilator bench as the sign-off command does, and return the program or None."""
    program = os.path.join(out_dir, "obj", "bench")
    if os.path.exists(program):
        os.remove(program)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", os.path.join(out_dir, "obj"),
               "--top-module", top, "-o", "bench", "-j", str(jobs), "-CFLAGS", "-O1"] + sources
    code = run(command, os.path.join(out_dir, "build.log"), f"Verilator build of {top}", timeout)
    if code != 0 or not os.path.isfile(program):
        with open(os.path.join(out_dir, "build.log")) as log:
            for line in log.readlines()[-15:]:
                print("    " + line.rstrip())
        return None
    return program


def clear_logs(out_dir):
    """Remove the logs of an earlier run, so that none is read again after a failed build."""
    for name in os.listdir(out_dir):
        if name.endswith(".log"):
            os.remove(os.path.join(out_dir, name))


def simulate(program, plusargs, log_path, what, timeout):
    """Run one bench and return (passed, log text)."""
    code = run([program, "+verilator+seed+1"] + plusargs, log_path, what, timeout)
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("BENCH FAIL") or line.startswith("squarer spacing:"):
            print("    " + line)
    passed = code == 0 and "\nBENCH PASS\n" in "\n" + text and "BENCH FAIL" not in text
    return passed, text


def check_unit(args, out_dir):
    """Run the unit bench on one case; pass only if the bench passes."""
    case = os.path.join(PROJECT_DIR, args.unit)
    for name in ("products.hex", "results.hex"):
        if not os.path.isfile(os.path.join(case, name)):
            say(f"FAIL: no {os.path.join(args.unit, name)}")
            return 1
    sources = [os.path.join(PROJECT_DIR, name) for name in UNIT_RTL + [CHECKER, "tb/normalize_unit_tb.sv"]]
    program = build("normalize_unit_tb", sources, out_dir, args.jobs, args.timeout)
    if program is None:
        say("FAIL: the unit bench could not be built")
        return 1
    plusargs = [f"+case={args.unit}"]
    if args.spacing_floor:
        plusargs.append(f"+spacing_floor={args.spacing_floor}")
    passed, text = simulate(program, plusargs, os.path.join(out_dir, "simulation.log"),
                            f"unit bench on {args.unit}", args.timeout)
    if not SUMMARY.search(text):
        say("FAIL: the spacing checker reported nothing")
        return 1
    if not passed:
        say(f"FAIL: the unit bench failed on {args.unit}")
        return 1
    say(f"PASS, unit bench on {args.unit}")
    return 0


def check_top(args, out_dir):
    """Run every sign-off bench run with the checker bound into the normalize unit."""
    with open(os.path.join(PROJECT_DIR, args.design)) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    files = design.get("files", []) + bench.get("files", []) + [CHECKER, BINDING]
    sources = [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    sources += [os.path.join(PROJECT_DIR, name) for name in CELL_MODELS + files]
    missing = [path for path in sources if not os.path.isfile(path)]
    runs = bench.get("plusargs") or []
    clocks = design.get("clocks") or []
    if missing or not runs or not clocks:
        for path in missing:
            say(f"FAIL: no file {path}")
        if not runs or not clocks:
            say(f"FAIL: {args.design} lists no bench runs or no clocks")
        return 1
    say(f"{design['top']} RTL and bench from {args.design}, {len(runs)} runs, checker bound into normalize_unit")
    program = build(bench["top"], sources, out_dir, args.jobs, args.timeout)
    if program is None:
        say("FAIL: the bench could not be built")
        return 1

    # Run each with the first clock's period, as the sign-off command does
    period = f"+period_ns={clocks[0]['period_ns']}"
    failures = []
    totals = {"cycles": 0, "products": 0, "sweeps": 0, "at_minimum": 0}
    shortest = {"product": 0, "sweep": 0}
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        passed, text = simulate(program, plusargs.split() + [period], os.path.join(out_dir, f"run.{name}.log"),
                                f"run {name}", args.timeout)
        found = SUMMARY.search(text)
        if not found:
            failures.append(f"{name}: the spacing checker reported nothing")
            continue
        if not passed:
            failures.append(f"{name}: the run failed")
        cycles, products, sweeps, product_spacing, at_minimum, sweep_spacing = (0 if value == "none" else int(value) for value in found.groups())
        totals["cycles"] += cycles
        totals["products"] += products
        totals["sweeps"] += sweeps
        totals["at_minimum"] += at_minimum
        for kind, spacing in (("product", product_spacing), ("sweep", sweep_spacing)):
            if spacing and (shortest[kind] == 0 or spacing < shortest[kind]):
                shortest[kind] = spacing
    shown = {kind: f"{spacing} cycles" if spacing else "none" for kind, spacing in shortest.items()}
    say(f"all runs: {totals['cycles']} cycles watched, {totals['products']} products in {totals['sweeps']} sweeps, "
        f"shortest spacing {shown['product']}, {totals['at_minimum']} pairs at the minimum of 2, "
        f"shortest between sweeps {shown['sweep']}")
    if totals["products"] == 0:
        failures.append("no run fed the normalize unit a product")
    if failures:
        for failure in failures:
            say(f"FAIL: {failure}")
        return 1
    say(f"PASS, {len(runs)} runs of {bench['top']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Normalize unit product spacing check")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--unit", help="case folder for the unit bench")
    target.add_argument("--design", help="design file whose bench runs with the checker bound in")
    parser.add_argument("--spacing-floor", type=int, default=0, help="raise every product's spacing to this many cycles")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # Check the tools
    if shutil.which("verilator") is None:
        say("FAIL: verilator is not on PATH")
        return 1
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    clear_logs(out_dir)
    if args.unit:
        return check_unit(args, out_dir)
    return check_top(args, out_dir)


if __name__ == "__main__":
    sys.exit(main())
