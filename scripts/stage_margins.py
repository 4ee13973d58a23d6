#!/usr/bin/env python3
# Setup slack of each flow stage against its margin

import argparse
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "ihp-sg13g2"
SECTION = "Setup margins by stage"

# Where the flow leaves each stage
# Synthesis and floorplan are estimated on their databases, with the log that
# names the flow's Liberty files. Later stages give their final database, the
# log whose last "worst slack max" line is the figure after the project's own
# repair, and the ORFS metric and report read when no such line is printed.
STAGES = {
    "synthesis": {"result": "1_synth.odb", "estimate": "1_synth.log"},
    "floorplan": {"result": "2_floorplan.odb", "estimate": "2_1_floorplan.log"},
    "global placement": {"result": "3_place.odb", "metrics": ("3_5_place_dp.json", "detailedplace"),
                         "report": "3_detailed_place.rpt"},
    "clock tree": {"result": "4_cts.odb", "log": "4_1_cts.log", "metrics": ("4_1_cts.json", "cts"),
                   "report": "4_cts_final.rpt"},
    "global route": {"result": "5_1_grt.odb", "log": "5_1_grt.log", "metrics": ("5_1_grt.json", "globalroute"),
                     "report": "5_global_route.rpt"},
    "detailed route": {"result": "6_final.odb", "extracted": "6_report.log", "spef": "6_final.spef"},
}

# Capacitance scale of the slow corner's extraction, as sign-off reads it
# (flow/tech/rc_corners.tcl). The flow's final report reads its nominal
# extraction once for every corner: on release-5c's top it gave +0.082 ns
# where sign-off gave -0.338 ns (top-signoff-7). The detailed-route figure is
# therefore timed here on the final database and its extraction, with the
# slow corner alone loaded and its capacitance unit scaled.
SLOW_C_SCALE = 1.12

SLACK_LINE = re.compile(r"^worst slack max (\S+)\s*$")


def say(text):
    print(f"stage_margins: {text}", flush=True)


def relative(path):
    return os.path.relpath(path, PROJECT) if path.startswith(PROJECT) else path


def read_margins(plan):
    """Stage and least setup slack from the simple table under SECTION."""
    with open(plan) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise ValueError(f"no section '{SECTION}' in {relative(plan)}")

    borders = [number for number in range(start, len(lines))
               if re.fullmatch(r"=+( +=+)+", lines[number].rstrip())]
    if len(borders) < 3:
        raise ValueError(f"no complete table under '{SECTION}' in {relative(plan)}")
    border = lines[borders[0]]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

    # Cut each row at the column edges; a row with an empty first cell continues the one above
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[left:right if index < len(columns) - 1 else len(line)].strip()
                 for index, (left, right) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]

    margins = {}
    for cells in rows:
        stage = cells[0].lower()
        match = re.match(r"^([+-]?\d+(?:\.\d+)?)\s*ns\b", cells[1].replace("\u2212", "-"))
        if not match:
            raise ValueError(f"margin '{cells[1]}' of stage '{cells[0]}' is not a figure in ns")
        if stage not in STAGES:
            raise ValueError(f"stage '{cells[0]}' of the plan's table is not one the flow has")
        margins[stage] = float(match.group(1))
    absent = [stage for stage in STAGES if stage not in margins]
    if absent:
        raise ValueError(f"the plan's table gives no margin for {', '.join(absent)}")
    return margins


def figure(text):
    """A printed slack, as a number and its text."""
    return float(text), text


def last_slack_line(path):
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = SLACK_LINE.match(line)
            if match:
                found = match.group(1)
    return found


def flow_dont_use(block, scratch):
    """The flow's dont-use cells, as ORFS resolves them for the block."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None, "FLOW_HOME is not set, so the flow's dont-use cells are unknown"
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    command = ["make", "--no-print-directory", "-C", flow_home,
               f"DESIGN_CONFIG={PROJECT}/flow/{block}/config.mk", f"WORK_HOME={scratch}",
               f"PLATFORM_DIR={PROJECT}/build/platform", "print-DONT_USE_CELLS"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"ORFS did not print its dont-use cells: {error}"
    for line in run.stdout.splitlines():
        if line.startswith("DONT_USE_CELLS:"):
            return line.split(":", 1)[1].split(), None
    return None, f"ORFS exited with {run.returncode} and printed no DONT_USE_CELLS"


def worst_paths(path):
    """Worst path of each group in a full report_checks listing."""
    with open(path, errors="replace") as handle:
        blocks = re.split(r"^(?=Startpoint: )", handle.read(), flags=re.MULTILINE)
    found = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+?)\s*$", block, re.MULTILINE)
        slack = re.search(r"^\s*(\S+)\s+slack \(", block, re.MULTILINE)
        if not (start and end and group and slack):
            continue

        # Depth counts the cells between the start and end instances
        arrival = block.split("data arrival time")[0]
        instances = []
        for match in re.finditer(r"^\s+\S+\s+\S+ [v^] (\S+) \((\S+)\)", arrival, re.MULTILINE):
            if match.group(2) in ("in", "out"):
                continue
            instance = match.group(1).rsplit("/", 1)[0]
            if not instances or instances[-1] != instance:
                instances.append(instance)
        inner = [name for name in instances if name not in (start.group(1), end.group(1))]
        found.append({"group": group.group(1), "slack": float(slack.group(1)), "start": start.group(1),
                      "end": end.group(1), "depth": len(inner)})
    return found


def removes_abc_buffers(block):
    """Whether the block's flow settings remove the synthesis buffers at the floorplan."""
    config = os.path.join(PROJECT, "flow", block, "config.mk")
    with open(config) as handle:
        return any(re.match(r"^export\s+REMOVE_ABC_BUFFERS\s*=\s*1\s*$", line) for line in handle)


def estimated_slack(block, stage, where, results, logs, sdc, scratch, dont_use):
    """Worst setup slack of an early stage's database once its nets are buffered, without wires."""
    database = os.path.join(results, where["result"])
    log = os.path.join(logs, where["estimate"])
    if not os.path.exists(database):
        return None, None, f"{relative(database)} is not there; the stage was not run or did not finish"
    if not os.path.exists(log):
        return None, None, f"{relative(log)} is not there, which names the Liberty files"
    if not os.path.exists(sdc):
        return None, None, f"{relative(sdc)} is not there"

    # Take the slow corner's Liberty files from the lines that the flow logged
    libraries = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^read_liberty\s+(?:-corner\s+(\S+)\s+)?(\S+)\s*$", line)
            if match and match.group(1) in (None, "slow"):
                libraries.append(match.group(2))
    if not libraries:
        return None, None, f"{relative(log)} names no slow-corner Liberty file"

    os.makedirs(scratch, exist_ok=True)
    if "cells" not in dont_use:
        say(f"{stage}: asking ORFS for the flow's dont-use cells")
        dont_use["cells"], dont_use["problem"] = flow_dont_use(block, os.path.dirname(scratch))
    if dont_use["cells"] is None:
        return None, None, dont_use["problem"]

    name = stage.replace(" ", "_")
    paths = os.path.join(scratch, f"{name}_paths.txt")
    script = os.path.join(scratch, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"# Estimated {stage} slack of {block}, written by scripts/stage_margins.py\n")
        for library in libraries:
            handle.write(f"read_liberty {library}\n")
        handle.write(f"read_db {database}\n")
        handle.write(f"read_sdc {sdc}\n")
        if dont_use["cells"]:
            handle.write(f"set_dont_use {{{' '.join(dont_use['cells'])}}}\n")
        handle.write("report_worst_slack -max -digits 3\n")

        # Strip the synthesis buffers, as the flow's floorplan does with REMOVE_ABC_BUFFERS
        if stage == "synthesis" and removes_abc_buffers(block):
            handle.write("remove_buffers\n")

        # The flow buffers high-fanout nets at placement. Plain repair_design
        # builds its buffer trees on pin locations, which unplaced cells lack,
        # and leaves such nets as they are, so the estimate buffers them by gain.
        handle.write("repair_design -pre_placement\n")
        handle.write("report_worst_slack -max -digits 3\n")
        handle.write(f"report_checks -path_delay max -group_path_count 1 -format full -digits 3 > {paths}\n")
    say(f"{stage}: repairing and timing {relative(database)} with {relative(sdc)} and "
        f"{len(libraries)} slow Liberty files, in {relative(scratch)}")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                             capture_output=True, text=True, timeout=1200,
                             env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, None, f"openroad did not run: {error}"
    session = os.path.join(scratch, f"{name}.log")
    with open(session, "w") as handle:
        handle.write(run.stdout + run.stderr)
    found = [SLACK_LINE.match(line) for line in run.stdout.splitlines()]
    found = [match.group(1) for match in found if match]
    if run.returncode != 0 or len(found) != 2:
        return None, None, (f"openroad exited with {run.returncode} and printed {len(found)} of 2 slack "
                            f"lines; see {relative(session)}")
    before, after = found
    inserted = re.search(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", run.stdout)
    buffers = f"{inserted.group(1)} buffers in {inserted.group(2)} nets" if inserted else "no buffers"
    say(f"{stage}: {float(before):+.3f} ns as the flow left it, {float(after):+.3f} ns after repair_design "
        f"inserted {buffers}")

    # Name the worst path of each group, since the figure counts recovery checks too
    if not os.path.exists(paths):
        return None, None, f"{relative(paths)} was not written; see {relative(session)}"
    groups = worst_paths(paths)
    if not groups:
        return None, None, f"{relative(paths)} holds no path that reads"
    for path in groups:
        say(f"{stage}:   group {path['group']}: {path['slack']:+.3f} ns, {path['start']} to {path['end']}, "
            f"{path['depth']} cells deep")
    worst = min(groups, key=lambda path: path["slack"])
    return figure(after), database, (f"estimated on {relative(database)} after repair_design, worst path in group "
                                     f"{worst['group']} from {worst['start']} to {worst['end']}, "
                                     f"{worst['depth']} cells deep, paths in {relative(paths)}")


def slow_libraries(log):
    """The slow corner's Liberty files, from the lines that the flow logged."""
    libraries = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^read_liberty\s+(?:-corner\s+(\S+)\s+)?(\S+)\s*$", line)
            if match and match.group(1) in (None, "slow"):
                libraries.append(match.group(2))
    return libraries


def extracted_slack(block, stage, where, results, logs, sdc, scratch):
    """Worst setup slack of the final database on its extraction, at the slow corner as sign-off scales it."""
    database = os.path.join(results, where["result"])
    spef = os.path.join(results, where["spef"])
    log = os.path.join(logs, where["extracted"])
    for path in (database, log, sdc):
        if not os.path.exists(path):
            return None, None, f"{relative(path)} is not there"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if "Falling back to global route-based estimates" in text or not re.search(r"\[INFO RCX-\d+\]", text):
        return None, None, f"{relative(log)} shows no extraction"
    if not os.path.exists(spef):
        return None, None, f"{relative(spef)} is not there"
    libraries = slow_libraries(log)
    if not libraries:
        return None, None, f"{relative(log)} names no slow-corner Liberty file"

    # The extraction with its capacitance unit scaled to the slow corner's
    os.makedirs(scratch, exist_ok=True)
    scaled = os.path.join(scratch, "slow.spef")
    with open(spef, errors="replace") as source, open(scaled, "w") as target:
        units = 0
        for line in source:
            if line.strip() == "*C_UNIT 1 PF":
                line = f"*C_UNIT {SLOW_C_SCALE} PF\n"
                units += 1
            target.write(line)
    if units != 1:
        return None, None, f"{relative(spef)} has {units} '*C_UNIT 1 PF' lines, not one"

    name = stage.replace(" ", "_")
    paths = os.path.join(scratch, f"{name}_paths.txt")
    script = os.path.join(scratch, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"# Extracted {stage} slack of {block} at the slow corner, written by scripts/stage_margins.py\n")
        for library in libraries:
            handle.write(f"read_liberty {library}\n")
        handle.write(f"read_db {database}\n")
        # The constraints take their port budgets from the built tree, as the flow's do after it
        handle.write("set ::clock_tree_built 1\n")
        handle.write(f"read_sdc {sdc}\n")
        handle.write("set_propagated_clock [all_clocks]\n")
        handle.write(f"read_spef {scaled}\n")
        handle.write("report_worst_slack -max -digits 3\n")
        handle.write(f"report_checks -path_delay max -group_path_count 1 -format full -digits 3 > {paths}\n")
    say(f"{stage}: timing {relative(database)} on {relative(spef)} with its capacitance scaled by {SLOW_C_SCALE}, "
        f"{len(libraries)} slow Liberty files and {relative(sdc)}, in {relative(scratch)}")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                             capture_output=True, text=True, timeout=1800,
                             env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, None, f"openroad did not run: {error}"
    session = os.path.join(scratch, f"{name}.log")
    with open(session, "w") as handle:
        handle.write(run.stdout + run.stderr)
    os.remove(scaled)
    found = [SLACK_LINE.match(line) for line in run.stdout.splitlines()]
    found = [match.group(1) for match in found if match]
    if run.returncode != 0 or len(found) != 1:
        return None, None, (f"openroad exited with {run.returncode} and printed {len(found)} of 1 slack "
                            f"lines; see {relative(session)}")
    if not os.path.exists(paths):
        return None, None, f"{relative(paths)} was not written; see {relative(session)}"
    groups = worst_paths(paths)
    if not groups:
        return None, None, f"{relative(paths)} holds no path that reads"
    for path in groups:
        say(f"{stage}:   group {path['group']}: {path['slack']:+.3f} ns, {path['start']} to {path['end']}, "
            f"{path['depth']} cells deep")
    worst = min(groups, key=lambda path: path["slack"])
    return figure(found[0]), spef, (f"{relative(database)} on {relative(spef)} at the slow corner's capacitance "
                                    f"(x{SLOW_C_SCALE}), worst path in group {worst['group']} from {worst['start']} "
                                    f"to {worst['end']}, paths in {relative(paths)}")


def stage_slack(stage, where, logs, reports):
    """The stage's figure, from the project's repair lines, else ORFS's metric or report."""
    if "log" in where:
        path = os.path.join(logs, where["log"])
        if os.path.exists(path):
            text = last_slack_line(path)
            if text is not None:
                return figure(text), path, f"{relative(path)}, after the project's repair"
    name, prefix = where["metrics"]
    path = os.path.join(logs, name)
    if os.path.exists(path):
        try:
            with open(path) as handle:
                metrics = json.load(handle)
        except ValueError as error:
            return None, None, f"{relative(path)} does not read: {error}"
        key = f"{prefix}__timing__setup__ws"
        if key in metrics:
            return figure(str(metrics[key])), path, f"{relative(path)}, {key}"
    path = os.path.join(reports, where["report"])
    if os.path.exists(path):
        text = last_slack_line(path)
        if text is not None:
            return figure(text), path, relative(path)
    return None, None, f"no setup slack for {stage} in {relative(logs)} or {relative(reports)}"


def main():
    parser = argparse.ArgumentParser(description="Setup slack of each flow stage against the plan's margins")
    parser.add_argument("block", help="cov_partition or chlorite_btp")
    parser.add_argument("--flow", help="the block's flow folder (default build/flow/BLOCK)")
    parser.add_argument("--plan", default=os.path.join(PROJECT, "doc", "plan.rst"))
    parser.add_argument("--sdc", help="functional constraints (default constraints/BLOCK.func.sdc)")
    parser.add_argument("--out", help="output folder (default build/margins/BLOCK)")
    options = parser.parse_args()
    block = options.block
    flow = os.path.abspath(options.flow or os.path.join(PROJECT, "build", "flow", block))
    sdc = os.path.abspath(options.sdc or os.path.join(PROJECT, "constraints", f"{block}.func.sdc"))
    out = os.path.abspath(options.out or os.path.join(PROJECT, "build", "margins", block))
    logs = os.path.join(flow, "logs", PLATFORM, block, "base")
    reports = os.path.join(flow, "reports", PLATFORM, block, "base")
    results = os.path.join(flow, "results", PLATFORM, block, "base")
    os.makedirs(out, exist_ok=True)

    say(f"{block}: margins from '{SECTION}' in {relative(options.plan)}, figures from {relative(flow)}")
    try:
        margins = read_margins(options.plan)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    rows = []
    previous = None
    dont_use = {}
    for stage, where in STAGES.items():
        result = os.path.join(results, where["result"])
        if "estimate" in where:
            found, path, source = estimated_slack(block, stage, where, results, logs, sdc,
                                                  os.path.join(out, stage.replace(" ", "_")), dont_use)
        elif not os.path.exists(result):
            found, path, source = None, None, f"{relative(result)} is not there; the stage was not run or did not finish"
        elif "spef" in where:
            found, path, source = extracted_slack(block, stage, where, results, logs, sdc,
                                                  os.path.join(out, stage.replace(" ", "_")))
        else:
            found, path, source = stage_slack(stage, where, logs, reports)

        # A figure older than the stage before it is left over from an earlier run
        if found and previous and os.path.exists(previous) and os.path.getmtime(path) < os.path.getmtime(previous):
            found, source = None, f"{relative(path)} is older than {relative(previous)}, left from an earlier run"

        # Figures are printed to 10 ps, so -0.00 against a margin of zero is a miss
        margin = margins[stage]
        if found is None:
            verdict = "missing"
            slack = "-"
        else:
            value, text = found
            below = value < margin or (value == margin == 0 and text.startswith("-"))
            verdict = "MISSED" if below else "met"
            slack = f"{value:+.3f}"
        rows.append((stage, slack, f"{margin:+.2f}", verdict, source))
        say(f"{stage}: {slack} ns against {margin:+.2f} ns, {verdict} ({source})")
        previous = result

    # Table, printed and kept
    table = os.path.join(out, "stage_margins.tsv")
    with open(table, "w") as handle:
        handle.write("stage\tslack_ns\tmargin_ns\tverdict\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"\n{'stage':<18} {'slack (ns)':>10} {'margin (ns)':>11}  verdict")
    for stage, slack, margin, verdict, _ in rows:
        print(f"{stage:<18} {slack:>10} {margin:>11}  {verdict}")
    print()
    failed = [row[0] for row in rows if row[3] != "met"]
    say(f"table written to {relative(table)}")
    if failed:
        say(f"FAIL {block}: {len(failed)} of {len(rows)} stages miss their margin or have no figure: {', '.join(failed)}")
        return 1
    say(f"PASS {block}: every stage meets its margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
