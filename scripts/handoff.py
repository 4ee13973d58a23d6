#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]

# Sign-off's corners, and the kit's cell and SRAM Liberty corners under them
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = {"cov_partition": "RM_IHPSG13_2P_256x32_c2_bm_bist", "chlorite_btp": "RM_IHPSG13_1P_64x64_c2_bm_bist"}

# Views timed from the hand-off and sign-off's figures may differ by rounding alone
TOLERANCE_NS = 0.01


def say(text):
    print(f"handoff: {text}", flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, PROJECT) if path.startswith(PROJECT + os.sep) else path


class Failed(Exception):
    pass


def level_files(level, folder):
    """Every view of a level, relative to its hand-off folder."""
    files = [f"gds/{level}.gds", f"lef/{level}.lef", f"verilog/{level}.v", f"verilog/{level}.pg.v"]
    files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
    files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
    files += [f"sdc/{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    return [os.path.join(folder, name) for name in files]


def liberty(level, corner, platform, handoff):
    """The kit's cells and SRAM at the corner, and the partition's view at the top."""
    files = [f"{platform}/lib/sg13g2_stdcell_{SIGNOFF_CORNERS[corner]}.lib",
             f"{platform}/lib/{SRAMS[level]}_{SRAM_CORNERS[corner]}.lib"]
    if level == "chlorite_btp":
        files.append(f"{handoff}/cov_partition/lib/cov_partition_{corner}.lib")
    return files


def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failed(f"no finished sign-off run: {relative(path)} is missing")
    with open(path) as handle:
        return json.load(handle)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_sessions(sessions, threads):
    """Run (label, command, environment, log) sessions, at most threads at once; returns {label: log text}."""
    results = {}

    def one(session):
        label, command, environment, log = session
        os.makedirs(os.path.dirname(log), exist_ok=True)
        with open(log, "w") as handle:
            status = subprocess.run(command, env=os.environ | environment, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=PROJECT).returncode
        with open(log) as handle:
            return label, status, handle.read(), log

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for label, status, text, log in pool.map(one, sessions):
            if status != 0:
                for line in text.splitlines()[-15:]:
                    print(f"    {line}")
                raise Failed(f"{label} stopped with status {status}, log in {relative(log)}")
            say(f"{label} done, log in {relative(log)}")
            results[label] = text
    return results


# Parasitics of each corner, as the level's last sign-off run extracted them
def spef(args):
    report = signoff_report(args.signoff)
    say(f"sign-off run {relative(args.signoff)}: {report.get('verdict')} for {report.get('name')}")
    key = relative(args.odb)
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise Failed(f"the sign-off run did not read {key}")
    if recorded != sha256(args.odb):
        raise Failed(f"the sign-off run read another {key} than the one in the flow's results now")
    say(f"the sign-off run read this {key}")
    os.makedirs(args.out, exist_ok=True)
    for corner in CORNERS:
        source = os.path.join(args.signoff, "parasitics", f"{SIGNOFF_CORNERS[corner]}.spef")
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise Failed(f"{relative(source)} is missing or empty")
        target = os.path.join(args.out, f"{args.level}_{corner}.spef")
        shutil.copyfile(source, target)
        say(f"copied {relative(source)} to {relative(target)}")


# Constraints of each mode and corner with the port budgets as numbers
def sdc(args):
    folder = os.path.join(args.handoff, args.level)
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            environment = {
                "HANDOFF_ODB": args.odb,
                "HANDOFF_SDC": os.path.join(PROJECT, "constraints", f"{args.level}.{mode}.sdc"),
                "HANDOFF_LIBERTY": " ".join(liberty(args.level, corner, args.platform, args.handoff)),
                "HANDOFF_SPEF": os.path.join(folder, "spef", f"{args.level}_{corner}.spef"),
                "HANDOFF_OUT": os.path.join(folder, "sdc", f"{args.level}.{mode}.{corner}.sdc")}
            command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(PROJECT, "scripts", "handoff_sdc.tcl")]
            sessions.append((f"sdc {mode} {corner}", command, environment,
                             os.path.join(folder, "logs", f"sdc_{mode}_{corner}.log")))
    say(f"resolving the port budgets of {args.level} in {len(sessions)} sessions")
    run_sessions(sessions, args.jobs)


# Timing views, one corner a session, from the functional constraints
def views(args):
    folder = os.path.join(args.handoff, args.level)
    sessions = []
    for corner in CORNERS:
        environment = {
            "HANDOFF_LEVEL": args.level, "HANDOFF_CORNER": corner, "HANDOFF_ODB": args.odb,
            "HANDOFF_SDC": os.path.join(folder, "sdc", f"{args.level}.func.{corner}.sdc"),
            "HANDOFF_LIBERTY": " ".join(liberty(args.level, corner, args.platform, args.handoff)),
            "HANDOFF_SPEF": os.path.join(folder, "spef", f"{args.level}_{corner}.spef"),
            "HANDOFF_OUT": os.path.join(folder, "lib", f"{args.level}_{corner}.lib")}
        command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(PROJECT, "scripts", "handoff_liberty.tcl")]
        sessions.append((f"liberty {corner}", command, environment, os.path.join(folder, "logs", f"liberty_{corner}.log")))
    say(f"writing the timing views of {args.level} in {len(sessions)} sessions")
    run_sessions(sessions, args.jobs)


# Worst slack from the hand-off views beside sign-off's
def timing(args):
    folder = os.path.join(args.handoff, args.level)
    report = signoff_report(args.signoff)
    figures = report.get("figures", {})
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            environment = {
                "HANDOFF_LEVEL": args.level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                "HANDOFF_LIBERTY": " ".join(liberty(args.level, corner, args.platform, args.handoff)),
                "HANDOFF_NETLIST": os.path.join(folder, "verilog", f"{args.level}.v"),
                "HANDOFF_SPEF": os.path.join(folder, "spef", f"{args.level}_{corner}.spef"),
                "HANDOFF_SDC": os.path.join(folder, "sdc", f"{args.level}.{mode}.{corner}.sdc")}
            for name in ("HANDOFF_NETLIST", "HANDOFF_SPEF", "HANDOFF_SDC"):
                if not os.path.isfile(environment[name]) or os.path.getsize(environment[name]) == 0:
                    raise Failed(f"{relative(environment[name])} is missing or empty")
            command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(PROJECT, "scripts", "handoff_timing.tcl")]
            sessions.append((f"timing {mode} {corner}", command, environment,
                             os.path.join(folder, "logs", f"timing_{mode}_{corner}.log")))
    say(f"timing {args.level} from its hand-off views in {len(sessions)} sessions")
    texts = run_sessions(sessions, args.jobs)

    rows = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            found = re.search(rf"^handoff_timing: result {mode} {corner} (\S+) (\S+)$", texts[f"timing {mode} {corner}"], re.M)
            if not found:
                raise Failed(f"timing {mode} {corner} printed no result")
            views_slack = [float(found[1]), float(found[2])]
            signoff_slack = []
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if name not in figures:
                    raise Failed(f"the sign-off run gives no figure {name}")
                signoff_slack.append(float(figures[name]))
            for side, mine, theirs in zip(("setup", "hold"), views_slack, signoff_slack):
                if abs(mine - theirs) > TOLERANCE_NS:
                    misses.append(f"{mode} {corner} {side}: {mine:+.3f} ns from the views, {theirs:+.3f} ns at sign-off")
            rows.append([mode, corner, views_slack[0], signoff_slack[0], views_slack[1], signoff_slack[1]])

    lines = [f"Worst slack of {args.level} in ns, from the hand-off views and at sign-off ({relative(args.signoff)})",
             f"{'mode':6} {'corner':6} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}"]
    for mode, corner, setup, setup_signoff, hold, hold_signoff in rows:
        lines.append(f"{mode:6} {corner:6} {setup:+8.3f} {setup_signoff:+9.3f} {hold:+8.3f} {hold_signoff:+9.3f}")
    for line in lines:
        say(line)
    with open(os.path.join(folder, "timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if misses:
        for miss in misses:
            say(f"FAIL {miss}, over {TOLERANCE_NS} ns apart")
        raise Failed(f"{len(misses)} figures of the views differ from sign-off")
    say(f"PASS every figure within {TOLERANCE_NS} ns of sign-off")


# Every view there and not empty
def check(args):
    misses = 0
    for path in level_files(args.level, args.dir):
        name = os.path.relpath(path, args.dir)
        if not os.path.isfile(path):
            say(f"FAIL {name} is missing")
            misses += 1
            continue
        if os.path.getsize(path) == 0:
            say(f"FAIL {name} is empty")
            misses += 1
            continue
        with open(path, "rb") as handle:
            head = handle.read(1 << 16)
        expected = {".gds": b"\x00\x06\x00\x02", ".lef": f"MACRO {args.level}".encode(), ".lib": b"library (",
                    ".v": f"module {args.level}".encode(), ".spef": b"*SPEF", ".sdc": b"create_clock"}
        kind = os.path.splitext(path)[1]
        if (head[:4] if kind == ".gds" else head).find(expected[kind]) < 0:
            say(f"FAIL {name} does not hold {expected[kind].decode(errors='replace')!r} where expected")
            misses += 1
            continue
        say(f"ok   {name}, {os.path.getsize(path):,} bytes")
    if misses:
        say(f"FAILED: {misses} views of {args.level} missing or wrong in {relative(args.dir)}")
        sys.exit(1)
    say(f"PASS every view of {args.level} in {relative(args.dir)}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one level")
    parser.add_argument("step", choices=["spef", "sdc", "views", "timing", "check"])
    parser.add_argument("--level", required=True, choices=sorted(SRAMS))
    parser.add_argument("--handoff", default=os.path.join(PROJECT, "build", "handoff"))
    parser.add_argument("--dir", help="the level's hand-off folder, for check")
    parser.add_argument("--odb", help="the level's final database")
    parser.add_argument("--signoff", help="the level's sign-off run folder")
    parser.add_argument("--platform", default=os.path.join(PROJECT, "build", "platform"))
    parser.add_argument("--out", help="the SPEF folder, for spef")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    for name in ("odb", "signoff", "handoff", "dir", "platform", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    if args.step == "check" and not args.dir:
        args.dir = os.path.join(args.handoff, args.level)
    if args.step in ("spef", "sdc", "views") and not (args.odb and os.path.isfile(args.odb)):
        say(f"FAIL the final database {args.odb} is missing")
        sys.exit(1)
    if args.step in ("spef", "timing") and not args.signoff:
        say("FAIL --signoff names no sign-off run folder")
        sys.exit(1)
    if args.step == "spef" and not args.out:
        say("FAIL --out names no SPEF folder")
        sys.exit(1)
    try:
        {"spef": spef, "sdc": sdc, "views": views, "timing": timing, "check": check}[args.step](args)
    except Failed as failure:
        say(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
