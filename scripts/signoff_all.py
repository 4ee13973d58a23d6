#!/usr/bin/env python3
# Full rebuild and sign-off of every level

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b")
TAIL_LINES = 25


def say(text):
    print(f"signoff_all: {text}", flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, PROJECT) if path.startswith(PROJECT + os.sep) else path


def final_odb(level):
    return f"build/flow/{level}/results/ihp-sg13g2/{level}/base/6_final.odb"


# Two slots run side by side, one step each: 'main' holds the flow and the
# top's sign-off, which take the flow's threads, and 'side' the partition's
# sign-off and the project checks, which run while the top is still built.
def step(name, kind, command, needs=(), after=(), passes=None, level=None, slot="main", label=None):
    return {"name": name, "kind": kind, "command": command, "needs": list(needs), "after": list(after),
            "passes": passes, "level": level, "slot": slot, "label": label or level or name}


def check(name, needs, passes, *settings, environment=(), after=(), slot="side"):
    command = ["env", *environment] if environment else []
    command += ["make", "--no-print-directory", name, *settings]
    return step(name, "check", command, needs=needs, after=after, passes=passes, slot=slot)


# Steps in the order of the summary; each slot takes the first step that is ready
# A step's needs must have passed, and are listed in full and in run order, so
# the first that did not pass is the cause. Its after steps must only have run.
# Level runs record their figures in runs/signoff.csv, so that the file holds
# both levels' rows from the run. With release, each level is then signed off
# again with the release bars, which compare its figures with that record:
# sign-off refuses --record and --release in one run (release-13 stopped at
# the partition's sign-off on it), so the two are runs of their own.
def plan(threads, release=False):
    jobs = str(threads) if threads else "THREADS"
    partition = ["final-cov_partition"]
    top = ["final-cov_partition", "views-cov_partition", "final-chlorite_btp"]
    levels = ["signoff-cov_partition", "signoff-chlorite_btp"]
    make = ["make", "--no-print-directory"]
    return [
        # Flow of each level to its GDS, the partition's views before the top reads them
        step("final-cov_partition", "flow", make + ["final-cov_partition"]),
        step("views-cov_partition", "flow", make + ["views-cov_partition"], needs=partition),
        step("final-chlorite_btp", "flow", make + ["final-chlorite_btp"], needs=top[:2]),

        # Sign-off of each level, the partition first, since the top's levels check reads its run
        step("signoff-cov_partition", "level",
             ["signoff", "run", "signoff/cov_partition.toml", "-j", jobs, "--record"],
             needs=partition, level="cov_partition", slot="side"),
        # With release, the partition's release run goes in the side slot
        # while the top is still built, and the top's sign-off, whose levels
        # check reads the partition's last run, waits for it
        step("signoff-chlorite_btp", "level",
             ["signoff", "run", "signoff/chlorite_btp.toml", "-j", jobs, "--record"],
             needs=top, after=["signoff-cov_partition"] + (["release-cov_partition"] if release else []),
             level="chlorite_btp"),

        # Project checks on the final netlists
        check("scan-flush-cov_partition", partition, r"^scan_flush: PASS\b"),
        check("scan-flush-chlorite_btp", top, r"^scan_flush: PASS\b"),
        check("four-state-rtl", [], r"^four_state: PASS, chlorite_btp RTL$"),
        check("four-state-cov_partition", partition, r"^four_state: PASS, cov_partition netlist$"),
        check("squarer-spacing", [], r"^squarer_spacing: PASS\b"),
        check("ci-pins-chlorite_btp", top, r"^check_top_pins: PASS$"),

        # Project checks on the flow's databases and reports
        check("margins-cov_partition", partition, r"^stage_margins: PASS cov_partition\b"),
        check("margins-chlorite_btp", top, r"^stage_margins: PASS chlorite_btp\b"),
        check("measure-cov_partition", partition, r"^measure_layout: PASS$", "MEASURE_STAGE=final"),
        check("measure-chlorite_btp", top, r"^measure_layout: PASS$", "MEASURE_STAGE=final"),
        check("rc-correlation", partition, r"^rc_correlation: PASS$"),
        check("rc-correlation-chlorite_btp", top, r"^rc_correlation: PASS$"),
        check("prove-scan-out", top, r"^prove_scan_out: PASS$", environment=[
            f"PROVE_TOP_ODB={final_odb('chlorite_btp')}", f"PROVE_PARTITION_ODB={final_odb('cov_partition')}"]),

        # Flat timing, on the parasitics that each level's sign-off run extracted
        check("flat-timing", top, r"^flat-timing: passed in every mode and corner$", after=levels, slot="main"),

        # Strict antenna check of each level's GDS
        check("strict-antenna-cov_partition", partition, r"^strict_antenna: PASS\b"),
        check("strict-antenna-chlorite_btp", top, r"^strict_antenna: PASS\b"),

        # Nothing of the top inside the notch, on any layer of the merged GDS
        check("notch-clear", top, r"^notch_clear: PASS\b"),

        # Wide-line space rules of each level's GDS, which the sign-off command's DRC missed once
        check("wide-space-cov_partition", partition, r"^wide_space: PASS\b"),
        check("wide-space-chlorite_btp", top, r"^wide_space: PASS\b"),
    ] + ([
        # Release bars on each level. A run empties its level's folder first,
        # so the top's comes after the flat timing, which reads its parasitics.
        step("release-cov_partition", "level",
             ["signoff", "run", "signoff/cov_partition.toml", "-j", jobs, "--release"],
             needs=partition + ["signoff-cov_partition"], level="cov_partition",
             slot="side", label="release-cov_partition"),
        step("release-chlorite_btp", "level",
             ["signoff", "run", "signoff/chlorite_btp.toml", "-j", jobs, "--release"],
             needs=top + ["release-cov_partition", "signoff-chlorite_btp"], after=["flat-timing"],
             level="chlorite_btp", label="release-chlorite_btp"),
    ] if release else [])


def paths(out, name):
    return os.path.join(out, f"{name}.log"), os.path.join(out, f"{name}.status")


def read_status(out, name):
    """A step's status and a reason when there is none to judge."""
    _, status_path = paths(out, name)
    try:
        with open(status_path) as handle:
            status = json.load(handle)
    except FileNotFoundError:
        return None, "no status, so the step did not finish"
    except (OSError, ValueError) as error:
        return None, f"status cannot be read ({error})"
    if not isinstance(status, dict):
        return None, "status is not a table"
    if "not_run" in status:
        return None, f"not run: {status['not_run']}"
    if not isinstance(status.get("exit"), int) or not isinstance(status.get("started"), (int, float)):
        return None, "status holds no exit code or start time"
    return status, None


def judge_level(item, status, lines, reports):
    """Verdict line of a sign-off run, held against its report.json."""
    found = [line for line in lines if VERDICT.match(line)]
    line = found[-1] if found else None
    line_word = VERDICT.match(line).group(1) if line else None

    # Read the verdict of report.json, written by this run only
    report = os.path.join(reports, item["level"], "report.json")
    report_word = None
    problems = []
    try:
        if os.path.getmtime(report) < status["started"] - 2:
            problems.append(f"{relative(report)} is older than this run")
        else:
            with open(report) as handle:
                report_word = json.load(handle).get("verdict")
            if not isinstance(report_word, str):
                report_word = None
                problems.append(f"{relative(report)} holds no verdict")
    except FileNotFoundError:
        problems.append(f"no {relative(report)}")
    except (OSError, ValueError, AttributeError) as error:
        problems.append(f"{relative(report)} cannot be read ({error})")

    if line is None and report_word is None:
        return False, "FAIL, no verdict in the run's output or its report.json" + \
            "".join(f"; {problem}" for problem in problems)
    if line is None:
        problems.insert(0, "no verdict line in the run's output")
        line = f"SIGNOFF {report_word} (from report.json)"
    elif report_word is not None and report_word != line_word:
        problems.append(f"report.json says {report_word}")
    word = line_word or report_word
    if word == "PASS" and status["exit"] != 0:
        problems.append(f"exit {status['exit']}")
    if problems:
        return False, f"FAIL, {line}; " + "; ".join(problems)
    return word == "PASS", line


def judge(item, out, reports):
    """Whether a step passed, and its line for the summary."""
    status, reason = read_status(out, item["name"])
    if status is None:
        return False, f"FAIL, {reason}"
    log, _ = paths(out, item["name"])
    try:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\r\n") for line in handle]
    except OSError as error:
        return False, f"FAIL, log cannot be read ({error})"
    if item["kind"] == "level":
        return judge_level(item, status, lines, reports)
    if status["exit"] != 0:
        return False, f"FAIL, exit {status['exit']}"
    if item["passes"] and not any(re.search(item["passes"], line) for line in lines):
        return False, f"FAIL, exit 0 but no line matching '{item['passes']}'"
    return True, "PASS"


def blocker(item, steps, out, reports):
    """Why a step cannot run yet, with the log that shows it, or None."""
    for name in item["needs"]:
        passed, text = judge(steps[name], out, reports)
        if not passed:
            return f"{name} did not pass ({text.removeprefix('FAIL, ')})", shown_log(steps[name], out)
    for name in item["after"]:
        status, reason = read_status(out, name)
        if status is None:
            return f"{name} did not run ({reason})", shown_log(steps[name], out)
    return None


def shown_log(item, out):
    """The step's own log, or the one that a step not run points to."""
    log, status_path = paths(out, item["name"])
    try:
        with open(status_path) as handle:
            status = json.load(handle)
        if "not_run" in status and isinstance(status.get("log"), str):
            return status["log"]
    except (OSError, ValueError, TypeError):
        pass
    return log


def write_status(out, name, status):
    _, status_path = paths(out, name)
    with open(status_path + ".new", "w") as handle:
        json.dump(status, handle, indent=1)
    os.replace(status_path + ".new", status_path)


def run_step(item, number, total, out, environment):
    """Run one step and write its status."""
    name = item["name"]
    log, _ = paths(out, name)
    label = f"[{number}/{total}] {name}"
    say(f"{label}: {' '.join(item['command'])}, log in {relative(log)}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            exit_code = subprocess.run(item["command"], cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=environment).returncode
        except OSError as error:
            handle.write(f"signoff_all: {item['command'][0]} could not be started: {error}\n")
            exit_code = 127
    write_status(out, name, {"command": item["command"], "started": started, "ended": time.time(),
                             "exit": exit_code})


def run(steps, out, reports):
    os.makedirs(out, exist_ok=True)

    # Clear the last run's logs and statuses, so none of them counts again
    for item in steps:
        for path in paths(out, item["name"]):
            if os.path.exists(path):
                os.remove(path)
    summary = os.path.join(out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)

    # Give each step a make of its own, without the make flags of the caller
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    by_name = {item["name"]: item for item in steps}
    number_of = {item["name"]: number for number, item in enumerate(steps, 1)}
    begun = time.time()
    done = set()
    busy = {}
    changed = threading.Condition()

    def finish(item, started):
        passed, text = judge(item, out, reports)
        say(f"[{number_of[item['name']]}/{len(steps)}] {item['name']}: {(time.time() - started) / 60:.1f} min, {text}")
        if not passed:
            log, _ = paths(out, item["name"])
            with open(log, errors="replace") as handle:
                for line in handle.readlines()[-TAIL_LINES:]:
                    print(f"    {line.rstrip()}", flush=True)

    def worker(item):
        started = time.time()
        try:
            run_step(item, number_of[item["name"]], len(steps), out, environment)
            finish(item, started)
        finally:
            with changed:
                done.add(item["name"])
                del busy[item["slot"]]
                changed.notify_all()

    # Each free slot takes the first waiting step whose needs and after steps are done
    waiting = list(steps)
    with changed:
        while waiting or busy:
            for item in list(waiting):
                if item["slot"] in busy:
                    continue
                if any(name not in done for name in item["needs"] + item["after"]):
                    continue
                waiting.remove(item)
                blocked = blocker(item, by_name, out, reports)
                if blocked:
                    reason, blocking_log = blocked
                    write_status(out, item["name"], {"not_run": reason, "log": blocking_log})
                    say(f"[{number_of[item['name']]}/{len(steps)}] {item['name']}: FAIL, not run: {reason}")
                    done.add(item["name"])
                    changed.notify_all()
                    continue
                busy[item["slot"]] = item["name"]
                threading.Thread(target=worker, args=(item,), daemon=True).start()
            if waiting and not busy and not any(
                    all(name in done for name in item["needs"] + item["after"]) for item in waiting):
                raise RuntimeError("signoff_all: steps wait on steps that never run: "
                                   + ", ".join(item["name"] for item in waiting))
            changed.wait(timeout=60)
    say(f"all steps done in {(time.time() - begun) / 3600:.2f} h")
    return summarize(steps, out, reports)


def summarize(steps, out, reports):
    """One line per level and per check; 0 only when every line passed."""
    lines = []
    failed = 0
    judged = [item for item in steps if item["kind"] in ("level", "check")]
    width = max(len(item["label"]) for item in judged)
    for item in judged:
        passed, text = judge(item, out, reports)
        failed += not passed
        lines.append(f"{item['label']:<{width}}  {text}  ({relative(shown_log(item, out))})")
    lines.append(f"{len(judged) - failed} of {len(judged)} passed")
    text = "\n".join(lines) + "\n"
    try:
        with open(os.path.join(out, "summary.txt"), "w") as handle:
            handle.write(text)
    except OSError as error:
        say(f"summary not written to {relative(out)}: {error}")
    say("summary")
    print(text, end="", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Rebuild every level to GDS, sign it off and run the project's checks")
    parser.add_argument("--threads", type=int, help="cores for each sign-off run")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "signoff_all"),
                        help="folder of the step logs (default build/signoff_all)")
    parser.add_argument("--reports", default=os.path.join(PROJECT, "build", "signoff"),
                        help="folder of the sign-off runs, one per level (default build/signoff)")
    parser.add_argument("--release", action="store_true", help="sign off each level with the release bars")
    parser.add_argument("--list", action="store_true", help="print the steps in order and run nothing")
    parser.add_argument("--summary", action="store_true", help="summarize the logs in --out and run nothing")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    reports = os.path.abspath(options.reports)
    steps = plan(options.threads, options.release)

    if options.list:
        for number, item in enumerate(steps, 1):
            print(f"{number:2}. {item['name']} ({item['kind']}, {item['slot']} slot): {' '.join(item['command'])}")
            if item["needs"]:
                print(f"    needs {', '.join(item['needs'])} to have passed")
            if item["after"]:
                print(f"    needs {', '.join(item['after'])} to have run")
        return 0
    if options.summary:
        return summarize(steps, out, reports)
    if not options.threads or options.threads < 1:
        parser.error("--threads must be given as a positive count")
    say(f"{len(steps)} steps, logs in {relative(out)}")
    return run(steps, out, reports)


if __name__ == "__main__":
    sys.exit(main())
