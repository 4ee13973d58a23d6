# Test case generator

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chlorite_model as model

CONTINUOUS_CASES = {"workload", "span"}
CASE_ORDER = ["workload", "short", "calibration", "zero", "fullscale", "span", "reset", "norms", "last_diagonal"]


def round_half_up(value):
    return math.floor(value + 0.5)


def on_beam(n):
    return 2 * math.pi * n / 256


def between_beams(n):
    return 2 * math.pi * (n + 0.5) / 256


def source_snapshots(rng, count, psi, amplitude, noise, calibration):
    snapshots = []
    for _ in range(count):
        symbol = rng.uniform(0, 2 * math.pi)
        x = []
        for j in range(model.ELEMENTS):
            phase = psi * j + 2 * math.pi * calibration[j] / 4096 + symbol
            x_i = round_half_up(amplitude * math.cos(phase))
            x_q = round_half_up(amplitude * math.sin(phase))
            if noise:
                x_i += round_half_up(rng.gauss(0, noise))
                x_q += round_half_up(rng.gauss(0, noise))
            x.append((model.sat8(x_i), model.sat8(x_q)))
        snapshots.append(x)
    return snapshots


def mixed_snapshots(rng, count, sources, noise):
    snapshots = []
    for _ in range(count):
        symbols = [rng.uniform(0, 2 * math.pi) for _ in sources]
        x = []
        for j in range(model.ELEMENTS):
            x_i = 0.0
            x_q = 0.0
            for (psi, amplitude), symbol in zip(sources, symbols):
                x_i += amplitude * math.cos(psi * j + symbol)
                x_q += amplitude * math.sin(psi * j + symbol)
            if noise:
                x_i += rng.gauss(0, noise)
                x_q += rng.gauss(0, noise)
            x.append((model.sat8(round_half_up(x_i)), model.sat8(round_half_up(x_q))))
        snapshots.append(x)
    return snapshots


def zero_snapshots(count):
    return [[(0, 0)] * model.ELEMENTS for _ in range(count)]


def register_writes(ctrl, dwell_len, iterations, track_beam, norm_floor, calibration):
    writes = [(model.CTRL, ctrl), (model.DWELL_LEN, dwell_len), (model.ITERATIONS, iterations),
              (model.TRACK_BEAM, track_beam), (model.NORM_FLOOR, norm_floor)]
    writes += [(model.CAL_PHASE + j, phase) for j, phase in enumerate(calibration)]
    return writes


# Cases

def case_workload(beams):
    rng = random.Random(101)
    calibration = [0] * model.ELEMENTS
    snapshots = source_snapshots(rng, 128 + 96, on_beam(37), 48, 3, calibration)
    return {"config": register_writes(0x7, 128, 8, 0, 1, calibration), "snapshots": snapshots,
            "sources": [("on", 37)]}


def case_short(beams):
    rng = random.Random(102)
    calibration = [0] * model.ELEMENTS
    snapshots = source_snapshots(rng, 8, between_beams(200), 60, 4, calibration)
    return {"config": register_writes(0x7, 8, 4, 0, 1, calibration), "snapshots": snapshots,
            "sources": [("between", 200)]}


def case_calibration(beams):
    rng = random.Random(103)
    calibration = [rng.randrange(4096) for _ in range(model.ELEMENTS)]
    snapshots = source_snapshots(rng, 8, on_beam(90), 60, 4, calibration)
    snapshots += source_snapshots(rng, 8, between_beams(150), 60, 4, calibration)
    return {"config": register_writes(0x7, 8, 4, 0, 1, calibration), "snapshots": snapshots,
            "sources": [("on", 90), ("between", 150)]}


def case_zero(beams):
    rng = random.Random(104)
    calibration = [0] * model.ELEMENTS
    snapshots = zero_snapshots(8) + source_snapshots(rng, 8, on_beam(12), 60, 4, calibration)
    # Write NORM_FLOOR as 0 so that the floor of 1 it acts as is covered too
    return {"config": register_writes(0x7, 8, 4, 0, 0, calibration), "snapshots": snapshots,
            "sources": [("zero", 0), ("on", 12)]}


def case_fullscale(beams):
    rng = random.Random(105)
    calibration = [0] * model.ELEMENTS
    # Drive every sample into the 8-bit limits with a huge amplitude
    snapshots = source_snapshots(rng, 128, on_beam(220), 1 << 20, 0, calibration)
    return {"config": register_writes(0x7, 128, 2, 0, 1, calibration), "snapshots": snapshots,
            "sources": [("on", 220)]}


def case_span(beams):
    rng = random.Random(106)
    calibration = [0] * model.ELEMENTS
    length = math.ceil(256 / beams)
    # Preset TRACK_BEAM to the source beam so that the dropped run's status
    # carries the same beam whether or not FOLLOW_PEAK has acted before the swap
    snapshots = source_snapshots(rng, 2 * length, on_beam(64), 50, 3, calibration)
    return {"config": register_writes(0x7, length, 2, 64, 1, calibration), "snapshots": snapshots,
            "sources": [("on", 64), ("on", 64)]}


def case_reset(beams):
    rng = random.Random(107)
    calibration = [0] * model.ELEMENTS
    snapshots = source_snapshots(rng, 8, on_beam(171), 60, 4, calibration)
    # Every other register keeps its reset value, which is what the core reset must restore
    return {"config": [(model.DWELL_LEN, 8)], "snapshots": snapshots, "sources": [("on", 171)]}


def floor_snapshots(elements):
    snapshots = zero_snapshots(2)
    for element in elements:
        snapshots[0][element] = (1, 0)
    return snapshots


def two_square_table():
    table = {}
    for a in range(-128, 128):
        for b in range(-128, 128):
            table.setdefault(a * a + b * b, []).append((a, b))
    return table


TWO_SQUARES = two_square_table()


def step_snapshots(rng, element, diagonal):
    # Split the diagonal entry between the element's samples in the two
    # snapshots, over weak noise on the other elements
    firsts = sorted(s for s in TWO_SQUARES if s <= diagonal and diagonal - s in TWO_SQUARES)
    first = rng.choice(firsts)
    snapshots = mixed_snapshots(rng, 2, [], 4)
    snapshots[0][element] = rng.choice(TWO_SQUARES[first])
    snapshots[1][element] = rng.choice(TWO_SQUARES[diagonal - first])
    return snapshots


def exponent_steps():
    # The largest diagonal maximum of each exponent from 0 to 3 and the one
    # above it, then every maximum of exponent 4 that is 15 bits of ones with
    # one bit from 3 up cleared, and the first one of exponent 5. Each bit of
    # the maximum from 3 to 14 then decides the exponent of some dwell.
    steps = []
    for e in range(4):
        top = max(d for d in range(2048 << e) if model.block_exponent(d) == e)
        steps += [(top, e), (top + 1, e + 1)]
    steps += [(0x7FFF & ~(1 << k), 4) for k in range(3, 15)]
    steps.append((0x7FF8, 5))
    return steps


def sample_snapshots(samples):
    snapshots = zero_snapshots(2)
    for element, sample in samples:
        snapshots[0][element] = sample
    return snapshots


def case_norms(beams):
    rng = random.Random(114)
    calibration = [0] * model.ELEMENTS

    # Spread the squared norm from the floor to full scale, so that t, the seed
    # index and F take many values. Each dwell is (kind, sources as (beam,
    # amplitude), noise), and a floor dwell puts one count on the listed
    # elements of its first snapshot, which is about the least input whose norm
    # clears the floor. A sample dwell puts the listed (element, sample) pairs
    # into its first snapshot.
    dwells = [
        ("on", [(40, 60)], 3),
        ("full", [(40, 1 << 20)], 0),
        ("off", [(168, 50)], 4),
        ("off", [(45.5, 12)], 2),
        ("off", [(120, 100)], 20),
        ("two", [(40, 40), (168, 38)], 2),
        ("two", [(90, 40), (100, 25)], 3),
        ("two", [(60, 30), (64, 30)], 1),
        ("two", [(10, 6), (30, 4)], 1),
        ("noise", [], 30),
        ("noise", [], 8),
        ("noise", [], 3),
        ("noise", [], 1.5),
        ("noise", [], 0.7),
        ("noise", [], 0.4),
        ("noise", [], 0.3),
        ("weak", [(20, 1)], 0.5),
        ("weak", [(100, 1.4)], 0.5),
        ("weak", [(200, 2)], 0.5),
        ("weak", [(70, 2.8)], 0.5),
        ("weak", [(150, 4)], 0.5),
        ("floor", [8, 9], 0),
        ("floor", [8, 9, 10], 0),
        # Put N of the first sweep 33,829 above 2^32, so that a wrong sign in
        # one square moves t from 1 to 0
        ("sample", [(0, (1, 2)), (16, (-4, -2))], 0),
    ]
    snapshots = []
    sources = []
    for kind, waves, noise in dwells:
        if kind == "floor":
            snapshots += floor_snapshots(waves)
            sources.append((kind, None))
            continue
        if kind == "sample":
            snapshots += sample_snapshots(waves)
            sources.append((kind, None))
            continue
        snapshots += mixed_snapshots(rng, 2, [(on_beam(n), amplitude) for n, amplitude in waves], noise)
        sources.append((kind, waves[0][0] if waves else None))

    # Put the diagonal maximum at each exponent step, in a partition that moves from dwell to dwell
    for number, (diagonal, e) in enumerate(exponent_steps()):
        snapshots += step_snapshots(rng, (5 + 9 * number) % model.ELEMENTS, diagonal)
        sources.append(("step", e))

    # Track beam 40 with no grid, so that every dwell starts from the same vector
    return {"config": register_writes(0x2, 2, 4, 40, 1, calibration), "snapshots": snapshots,
            "sources": sources}


# Elements whose diagonal entry a partition writes last in a snapshot: element
# 8p + 7 of partition p is written at address 7 * 32 + 8p + 7, so element 31
# (partition 3) at address 255 and element 23 (partition 2) at address 247
LATE_DIAGONALS = [(31, (127, 127), 5), (23, (60, 60), 3), (31, (40, 40), 2)]


def case_last_diagonal(beams):
    rng = random.Random(115)
    calibration = [0] * model.ELEMENTS
    # Each two-snapshot dwell puts its largest diagonal entry, an exponent
    # step above every other one, on an element whose entry is among the last
    # that the partitions write, over weak noise on the other elements; the
    # exponents differ from dwell to dwell. The grid of each dwell starts as
    # soon as its exponent is known, so a group scaled by an exponent taken
    # before the last entries of the dwell gives wrong powers.
    snapshots = []
    sources = []
    for element, sample, e in LATE_DIAGONALS:
        dwell = mixed_snapshots(rng, 2, [], 3)
        for snapshot in dwell:
            snapshot[element] = sample
        snapshots += dwell
        sources.append(("late", (element, e)))
    return {"config": register_writes(0x1, 2, 4, 0, 1, calibration), "snapshots": snapshots,
            "sources": sources}


CASES = {name: globals()["case_" + name] for name in CASE_ORDER}


# Checks on the generated behaviour

def check_case(name, case, result):
    faults = []
    complete = [d for d in result["dwells"] if d["complete"]]
    for dwell, (kind, beam) in zip(complete, case["sources"]):
        if kind == "late":
            faults += check_late_diagonal(case, complete.index(dwell), dwell, *beam)
            continue
        if kind == "step" and dwell["e"] != beam:
            faults.append(f"diagonal maximum {dwell['D']} gives exponent {dwell['e']}, not {beam}")
        if kind not in ("on", "between"):
            continue
        if dwell["e"] < 3:
            faults.append(f"exponent {dwell['e']} is not well above 0")
        if "peak" not in dwell:
            continue
        if kind == "on" and dwell["peak"] != beam:
            faults.append(f"peak {dwell['peak']} is not the source beam {beam}")
        if kind == "between" and dwell["peak"] not in (beam, beam + 1):
            faults.append(f"peak {dwell['peak']} is not next to the source at {beam}.5")

    for record in result["sweeps"]:
        if record["low_norm"]:
            continue
        kind = case["sources"][record["dwell"]][0]
        if kind == "on" and abs(record["error"]) > 64:
            faults.append(f"angle error {record['error']} of an on-beam source is not near 0")
        if kind == "between" and not 0 < abs(record["error"]) < 512:
            faults.append(f"angle error {record['error']} of a between-beam source is 0 or large")

    if name == "zero" and not any(word & 1 for word in result["status"]):
        faults.append("the all-zero dwell gave no low-norm status")
    if name == "span":
        expected = [model.status_word(0, 64, 0, 1, tracking_dropped=True)]
        if result["status"] != expected:
            faults.append(f"span status {[hex(w) for w in result['status']]} is not the dropped run of dwell 0")
    if name == "norms":
        faults += check_norm_spread(result)
    return faults


def check_late_diagonal(case, number, dwell, element, e):
    # The dwell's exponent is the stated one, and the largest diagonal entry
    # of every other element gives a lower one
    faults = []
    chunk = case["snapshots"][2 * number:2 * number + 2]
    diagonals = [sum(x[j][0] ** 2 + x[j][1] ** 2 for x in chunk) for j in range(model.ELEMENTS)]
    others = max(d for j, d in enumerate(diagonals) if j != element)
    if dwell["e"] != e or dwell["D"] != diagonals[element]:
        faults.append(f"late dwell {number}: D {dwell['D']} and exponent {dwell['e']}, "
                      f"not element {element}'s {diagonals[element]} and {e}")
    if model.block_exponent(others) >= e:
        faults.append(f"late dwell {number}: the other elements' largest diagonal {others} "
                      f"gives exponent {model.block_exponent(others)}, not below {e}")
    return faults


def norm_spread(result):
    records = [record for record in result["sweeps"] if not record["low_norm"]]
    shifts = sorted({record["t"] for record in records})
    seeds = {record["m"] >> 26 for record in records}
    factors = {record["F"] for record in records}
    return shifts, seeds, factors


def check_norm_spread(result):
    # A covariance of 8-bit samples keeps N below 2^60, so t stops at 14
    faults = []
    shifts, seeds, factors = norm_spread(result)
    if shifts != list(range(-3, 15)):
        faults.append(f"t takes {shifts}, not every value from -3 to 14")
    if len(seeds) < 36:
        faults.append(f"the seed index takes {len(seeds)} of its 48 values, fewer than 36")
    if len(factors) < 64:
        faults.append(f"F takes {len(factors)} values, fewer than 64")
    if any(record["low_norm"] for record in result["sweeps"]):
        faults.append("a sweep fell below the norm floor")
    return faults


# Output files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, beams, case, result):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "config.hex"), [(index << 32) | data for index, data in case["config"]], 10)
    write_hex(os.path.join(folder, "snap.hex"), [model.pack_snapshot(x) for x in case["snapshots"]], 128)
    write_hex(os.path.join(folder, "dwells.hex"),
              [(len(d["snapshots"]) << 16) | d["words"] for d in result["dwells"]], 8)
    write_hex(os.path.join(folder, "expect.hex"), result["words"], 16)
    write_hex(os.path.join(folder, "status.hex"), result["status"], 16)
    with open(os.path.join(folder, "GENERATED"), "w") as handle:
        handle.write(f"Generated by python3 model/gen_cases.py for BEAMS {beams}. "
                     "Edit the generator, not these files.\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--beams", type=int, help="override BEAMS read from rtl/cov_partition.v")
    parser.add_argument("--out", default=os.path.join(model.REPO, "tests", "cases"), help="output folder")
    parser.add_argument("cases", nargs="*", default=CASE_ORDER, help="cases to write")
    args = parser.parse_args()

    beams = args.beams or model.read_beams()
    print(f"BEAMS {beams}, writing into {args.out}")
    failures = 0
    for name in args.cases:
        started = time.time()
        case = CASES[name](beams)
        block = model.Block(beams)
        for index, data in case["config"]:
            block.write(index, data)
        result = block.run(case["snapshots"], name in CONTINUOUS_CASES)
        write_case(os.path.join(args.out, name), beams, case, result)

        # Report the case
        summary = []
        for k, dwell in enumerate(result["dwells"]):
            if dwell["complete"]:
                summary.append(f"dwell {k} e {dwell['e']} peak {dwell.get('peak', '-')}")
        errors = [r["error"] for r in result["sweeps"] if not r["low_norm"]]
        if name == "norms":
            shifts, seeds, factors = norm_spread(result)
            summary = [f"{len(result['dwells'])} dwells, t {shifts[0]} to {shifts[-1]}, "
                       f"{len(seeds)} seed indices, {len(factors)} values of F"]
            errors = errors[:8] + ["..."]
        print(f"{name}: {len(case['snapshots'])} snapshots, {len(result['words'])} words, "
              f"{len(result['status'])} status, {'; '.join(summary)}, angle errors {errors}, "
              f"{time.time() - started:.1f} s")
        faults = check_case(name, case, result)
        for fault in faults:
            print(f"  FAULT {name}: {fault}")
        failures += len(faults)

    if failures:
        print(f"{failures} faults")
        sys.exit(1)


if __name__ == "__main__":
    main()
