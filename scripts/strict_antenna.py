#!/usr/bin/env python3
"""Strict antenna check of a GDS with a copy of the kit's antenna deck.

The kit's antenna deck sets a net's diode flag once for the whole net, so a
diode that only a higher metal joins protects the gate at the lower layers
too, where the wafer has no such path. The sign-off command's DRC reads the
kit's deck and so passes such gates. This check runs a copy of the deck,
made at run time from the installed kit and never stored in the project, in
which a diode counts for a layer's ratio only when the layers up to that one
join it. The copy changes four lines, and the check fails if any of them is
not found exactly once (a changed kit deck).

Every marker is written to OUT/strict_antenna.txt, a cumulative metal or via
ratio (Ant.b, Ant.d) with its ratio against the rule's limit, and any marker
fails the check: the rule's own ratio holds, with no tolerance. The run also
fails on a missing input, a klayout error or time-out, an unread report or a
category that it does not know.

Usage: strict_antenna.py --gds G --top CELL --out DIR [--threads N]
                         [--timeout SECONDS]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit: (pattern, replacement, expected number of matches)
EDITS = [
    # the net-wide diode flag is always 0, so only Ant.b and Ant.d judge
    (re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0", 1),
    # each layer's ratio sees the diodes that the layers up to it join ...
    (re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>', 1),
    # ... and is 0 where one is joined
    (re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})", 1),
    # the rule values are read from the kit's folder
    (re.compile(r"^ *script_dir = .*$", re.M), None, 1),
]

# The ratio that each category judges
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
KNOWN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"strict_antenna: FAIL {message}")
    sys.exit(1)


def make_deck(pdk_root, out):
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement, expected in EDITS:
        if replacement is None:
            replacement = f"  script_dir = '{deck_dir}'"
        text, count = pattern.subn(lambda _m, r=replacement: r, text)
        if count != expected:
            fail(f"the kit's antenna deck has {count} matches of '{pattern.pattern}', "
                 f"not {expected}: the strict copy cannot be made")
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", (category.findtext("description") or "").strip())
        if match:
            limits[name] = float(match.group(1))
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        where = values[0] if values else ""
        props = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                props[match.group(1)] = float(match.group(2))
        markers.append((category, where, props))
    return limits, markers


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
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = make_deck(pdk_root, args.out)
    report = os.path.join(args.out, "strict_antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}"]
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

    limits, markers = read_markers(report)
    lines = []
    for category, where, props in markers:
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_RATIO:
            key = METAL_RATIO[layer]
        elif rule == "Ant.d" and layer in VIA_RATIO:
            key = VIA_RATIO[layer]
        elif rule in KNOWN or rule in ("Ant.e", "Ant.f"):
            key = None
        else:
            fail(f"unknown marker category '{category}'")
        limit = limits.get(category)
        if key is None or key not in props or limit is None:
            lines.append(f"FAIL  {category:18s} no ratio read  {where}")
            continue
        lines.append(f"FAIL  {category:18s} {props[key]:10.1f} / {limit:g}  {where}")
    with open(os.path.join(args.out, "strict_antenna.txt"), "w") as handle:
        handle.write(f"strict antenna markers of {args.gds} ({args.top})\n")
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:40]:
        print(f"strict_antenna: {line}")
    summary = f"{len(markers)} markers over the rule's ratio"
    if markers:
        fail(summary)
    print(f"strict_antenna: PASS {summary}")

if __name__ == "__main__":
    main()
