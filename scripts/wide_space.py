#!/usr/bin/env python3
"""Wide-line space check of a GDS: rules M1.e, M1.f and Mn.e, Mn.f on Metal1 to Metal5.

The sign-off command's DRC reported no M5.e marker on a top whose Metal5
power straps stood 0.21 um from the Metal5 pads of the rails' via stacks,
where 1099 markers of that rule were found on the same layout. This check
stands in for those rules: scripts/wide_space.drc runs the kit deck's
expressions for them with shielding off, with the values of the kit's rule
table, on the whole layout with no tiles.

Any marker fails the check, and each is written to OUT/wide_space.txt with
its rule, cell and centre. The check also fails on a missing input, a
klayout error or time-out, an unread report, a rule with no category in the
report, a marker of a category that it does not know, or a metal layer with
no shapes.

Usage: wide_space.py --gds G --top CELL --out DIR [--threads N] [--timeout SECONDS]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

RULES_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wide_space.drc")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CATEGORIES = [f"M{n}.{letter}" for n in range(1, 6) for letter in ("e", "f")]
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
EDGE_PAIR = re.compile(r"^edge-pair: \(" + ",".join([NUMBER] * 2) + ";" + ",".join([NUMBER] * 2) +
                       r"\)[|/]\(" + ",".join([NUMBER] * 2) + ";" + ",".join([NUMBER] * 2) + r"\)$")


def fail(message):
    print(f"wide_space: FAIL {message}")
    sys.exit(1)


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
    markers = []
    seen = set()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        match = EDGE_PAIR.match(values[0].strip()) if values else None
        if not match:
            fail(f"marker of {category} in {cell} has no edge pair that can be read: {values[:1]}")
        numbers = [float(v) for v in match.groups()]
        # The check measures each pair both ways (the line against the wide
        # part, and the wide part's line against the other's wide part), so
        # a pair is counted once, whichever edge comes first
        edges = sorted(tuple(sorted([tuple(numbers[i:i + 2]), tuple(numbers[i + 2:i + 4])]))
                       for i in (0, 4))
        key = (category, cell, tuple(edges))
        if key in seen:
            continue
        seen.add(key)
        xs, ys = numbers[0::2], numbers[1::2]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((category, cell, centre))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    rules = os.path.join(pdk_root, RULES_TABLE)
    if not os.path.isfile(rules):
        fail(f"no rule table at {rules}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "wide_space.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"rules={rules}", "-rd", f"threads={args.threads}"]
    log_path = os.path.join(args.out, "klayout.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish in {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, log in {log_path}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log]
    for layer in LAYERS:
        if f"wide_space: layer {layer} has shapes" not in lines:
            fail(f"{layer} holds no shapes in {args.top}, or the deck did not say")
    for category in CATEGORIES:
        if not any(line.startswith(f"wide_space: rule {category} ") for line in lines):
            fail(f"the deck did not run rule {category}")

    categories, markers = read_report(report)
    for category in CATEGORIES:
        if category not in categories:
            fail(f"the report has no category {category}")
    markers.sort(key=lambda marker: (marker[0], marker[1], round(marker[2][1], 3), round(marker[2][0], 3)))
    counts = {category: 0 for category in CATEGORIES}
    for category, _cell, _centre in markers:
        if category not in counts:
            fail(f"unknown marker category '{category}'")
        counts[category] += 1
    with open(os.path.join(args.out, "wide_space.txt"), "w") as handle:
        handle.write(f"wide-line space markers of {args.gds} ({args.top})\n")
        for category, cell, (x, y) in markers:
            handle.write(f"FAIL  {category}  ({x:.2f}, {y:.2f}) in {cell}\n")
    for category in CATEGORIES:
        found = [(cell, centre) for name, cell, centre in markers if name == category]
        if found:
            where = ", ".join(f"({x:.2f}, {y:.2f}) in {cell}" for cell, (x, y) in found[:3])
            more = f" and {len(found) - 3} more" if len(found) > 3 else ""
            print(f"wide_space: FAIL {category}: {len(found)} markers at {where}{more}")
        else:
            print(f"wide_space: {category}: 0 markers")
    summary = f"{len(markers)} markers of rules {', '.join(CATEGORIES)} in {args.top}"
    if markers:
        fail(summary)
    print(f"wide_space: PASS {summary}")


if __name__ == "__main__":
    main()
