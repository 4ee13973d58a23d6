#!/usr/bin/env python3
"""Join timing views written at several input slews into one Liberty file.

Usage: join_views.py OUT.lib [--derates FILE] SLEW1 VIEW1.lib SLEW2 VIEW2.lib ...

OpenSTA's write_timing_model gives each input's setup and hold constraint as
a scalar, worked out at the input slew set when it ran. The views given here
are one block's, written in one session at one corner, each at the input slew
named before it, in rising order. They must agree line for line except in the
values of scalar constraints. The joined view has each such constraint as a
table over the constrained pin's transition, indexed by the given slews, and
every other line as the views have it. Any other difference is an error, as
is a view whose lines do not match the first.

With --derates, FILE holds lines 'SLEW PIN EDGE SIDE SHIFT': what the SDC's
derates add to the constraint of PIN for its rise or fall EDGE at that
input slew, on the setup (max) or hold (min) side. Each shift is added to
the setup_rising or hold_rising constraint that it names, and a constraint
without its shift, or a shift without its constraint, is an error.
"""

import re
import sys

TEMPLATE = "input_slew_constraint"
CONSTRAINT = re.compile(r'^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
TEMPLATE_1 = re.compile(r'^(\s*)lu_table_template\(')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);')
SIDES = {"setup_rising": "max", "hold_rising": "min"}


def read_shifts(path):
    shifts = {}
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
            fail(f"{path} line {number + 1} is not 'SLEW PIN EDGE SIDE SHIFT': {line}")
        try:
            key = (float(fields[0]), fields[1], fields[2], fields[3])
            shifts[key] = float(fields[4])
        except ValueError:
            fail(f"{path} line {number + 1} has a slew or shift that is not a number: {line}")
    if not shifts:
        fail(f"{path} holds no derate shift")
    return shifts


def fail(message):
    print(f"join_views: FAIL {message}")
    sys.exit(1)


def main(argv):
    argv = list(argv)
    shifts = None
    if len(argv) > 3 and argv[2] == "--derates":
        shifts = read_shifts(argv[3])
        del argv[2:4]
    if len(argv) < 6 or len(argv) % 2 != 0:
        fail("usage: join_views.py OUT.lib [--derates FILE] SLEW VIEW.lib SLEW VIEW.lib ... (two views at least)")
    out = argv[1]
    pairs = list(zip(argv[2::2], argv[3::2]))
    try:
        slews = [float(slew) for slew, _ in pairs]
    except ValueError:
        fail(f"a slew of {[slew for slew, _ in pairs]} is not a number")
    if any(b <= a for a, b in zip(slews, slews[1:])) or slews[0] < 0:
        fail(f"the slews {slews} do not rise from zero or more")
    views = []
    for _, path in pairs:
        try:
            with open(path) as handle:
                views.append(handle.read().split("\n"))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    first = views[0]
    for (_, path), lines in zip(pairs[1:], views[1:]):
        if len(lines) != len(first):
            fail(f"{path} has {len(lines)} lines, {pairs[0][1]} has {len(first)}")
    index = ", ".join(f"{slew:g}" for slew in slews)

    joined = []
    used = set()
    largest = 0.0
    pin = None
    timing_type = None
    tables = 0
    template_written = False
    in_constraint = False
    for number, line in enumerate(first):
        column = [lines[number] for lines in views]
        named = PIN.match(line)
        if named:
            pin = named.group(1)
            timing_type = None
        typed = TIMING_TYPE.match(line)
        if typed:
            timing_type = typed.group(1)
        constraint = CONSTRAINT.match(line)
        if constraint and all(other == line for other in column):
            joined.append(f"{constraint.group(1)}{constraint.group(2)}({TEMPLATE}) {{")
            edge = "rise" if constraint.group(2) == "rise_constraint" else "fall"
            in_constraint = True
            continue
        if in_constraint:
            in_constraint = False
            matches = [VALUES.match(other) for other in column]
            if not all(matches):
                fail(f"line {number + 1}: a scalar constraint without one values line: {line.strip()}")
            try:
                values = [float(match.group(2)) for match in matches]
            except ValueError:
                fail(f"line {number + 1}: a constraint value is not one number: {line.strip()}")
            if shifts is not None:
                side = SIDES.get(timing_type)
                if side is None:
                    fail(f"line {number + 1}: no derate shift for a {timing_type} constraint of {pin}")
                for slot, slew in enumerate(slews):
                    key = (slew, pin, edge, side)
                    if key not in shifts:
                        fail(f"no derate shift for {pin} {edge} {side} at a slew of {slew:g} ns")
                    values[slot] += shifts[key]
                    largest = max(largest, abs(shifts[key]))
                    used.add(key)
            indent = matches[0].group(1)
            joined.append(f'{indent}index_1("{index}");')
            joined.append(f'{indent}values("{", ".join(f"{value:.5f}" for value in values)}");')
            tables += 1
            continue
        if any(other != line for other in column):
            fail(f"line {number + 1} differs between the views outside a scalar constraint: {line.strip()}")
        template = TEMPLATE_1.match(line)
        if template and not template_written:
            indent = template.group(1)
            joined.append(f"{indent}lu_table_template({TEMPLATE}) {{")
            joined.append(f"{indent}  variable_1 : constrained_pin_transition;")
            joined.append(f'{indent}  index_1("{index}");')
            joined.append(f"{indent}}}")
            template_written = True
        joined.append(line)

    if not template_written:
        fail("no lu_table_template in the views, so no place for the constraint template")
    if tables == 0:
        fail("no scalar constraint in the views")
    if shifts is not None:
        unused = sorted(set(shifts) - used)
        if unused:
            slew, pin, edge, side = unused[0]
            fail(f"{len(unused)} derate shifts name no constraint of the views, the first {pin} {edge} {side} at {slew:g} ns")
        print(f"join_views: derate shifts added to every constraint, {largest:.3f} ns at most")
    with open(out, "w") as handle:
        handle.write("\n".join(joined))
    print(f"join_views: {tables} input constraints joined over the slews {index} ns into {out}")


if __name__ == "__main__":
    main(sys.argv)
