# Chlorite-BTP reference model

import argparse
import math
import os
import re
import sys

ELEMENTS = 32
GRID_SIZE = 256
DEFAULT_BEAMS = 4

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Register indices
CTRL = 0x00
DWELL_LEN = 0x01
ITERATIONS = 0x02
TRACK_BEAM = 0x03
NORM_FLOOR = 0x04
BEAMS_REGISTER = 0x05
CAL_PHASE = 0x20

REGISTER_RESET = {CTRL: 0x7, DWELL_LEN: 0x80, ITERATIONS: 0x8, TRACK_BEAM: 0x0, NORM_FLOOR: 0x1}
REGISTER_MASK = {CTRL: 0x7, DWELL_LEN: 0xFF, ITERATIONS: 0x3F, TRACK_BEAM: 0xFF, NORM_FLOOR: 0xFFFFFFFF}

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

# Sequencing bounds in core cycles, used only to decide which work starts
# before a swap. They are ranges, not a schedule: a case whose outcome changes
# anywhere inside them is rejected instead of being given one answer.
TIMING = {
    "snapshot": 256,
    "group": 256,
    "grid_start": (9, 100),
    "peak": (12, 100),
    "run_start": (1, 100),
    "sweep": (257, 330),
    "sweep_word": (256, 700),
    "drop_status": (1, 50),
}


class WidthError(Exception):
    pass


class TimingAmbiguity(Exception):
    pass


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{what} = {value} does not fit in {bits} signed bits")
    return value


def read_beams(repo=REPO):
    path = os.path.join(repo, "rtl", "cov_partition.v")
    if not os.path.exists(path):
        return DEFAULT_BEAMS
    with open(path) as handle:
        match = re.search(r"parameter\s+BEAMS\s*=\s*(\d+)", handle.read())
    if match is None:
        raise ValueError(f"{path} has no 'parameter BEAMS = N' line")
    return int(match.group(1))


# Arithmetic conventions

def round_shift(value, e):
    if e == 0:
        return value
    return (value + (1 << (e - 1))) >> e


def sat12(value):
    return max(-2048, min(2047, value))


def sat8(value):
    return max(-128, min(127, value))


# Covariance

def covariance(snapshots):
    ri = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    rq = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    for x in snapshots:
        for i in range(ELEMENTS):
            xi_i, xq_i = x[i]
            row_i = ri[i]
            row_q = rq[i]
            for j in range(ELEMENTS):
                xi_j, xq_j = x[j]
                row_i[j] += xi_i * xi_j + xq_i * xq_j
                row_q[j] += xq_i * xi_j - xi_i * xq_j

    for i in range(ELEMENTS):
        for j in range(ELEMENTS):
            check_width(ri[i][j], 32, f"RI({i},{j})")
            check_width(rq[i][j], 32, f"RQ({i},{j})")
    return ri, rq


# Block exponent

def diagonal_maximum(ri):
    return min(max(ri[i][i] for i in range(ELEMENTS)), (1 << 24) - 1)


def block_exponent(d):
    e = 0
    while round_shift(d, e) > 2047:
        e += 1
    return e


def scale_covariance(ri, rq, e):
    return [[(sat12(round_shift(ri[i][j], e)), sat12(round_shift(rq[i][j], e)))
             for j in range(ELEMENTS)] for i in range(ELEMENTS)]


# Steering weights

def sine_table():
    return [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


SINE_TABLE = sine_table()


def sinT(p, table=SINE_TABLE):
    q = (p >> 10) & 3
    k = (p >> 2) & 255
    if q == 0:
        return table[k]
    if q == 1:
        return table[255 - k]
    if q == 2:
        return -table[k]
    return -table[255 - k]


def cosT(p, table=SINE_TABLE):
    return sinT((p + 1024) % 4096, table)


def steering_weights(beam, calibration, table=SINE_TABLE):
    weights = []
    for j in range(ELEMENTS):
        theta = (16 * beam * j + calibration[j]) % 4096
        weights.append((cosT(theta, table), sinT(theta, table)))
    return weights


# Beam power

def row_products(s, w):
    y = []
    for i in range(ELEMENTS):
        y_i = 0
        y_q = 0
        for (s_i, s_q), (w_i, w_q) in zip(s[i], w):
            y_i += s_i * w_i - s_q * w_q
            y_q += s_i * w_q + s_q * w_i
        y.append((check_width(y_i, 30, f"yI({i})"), check_width(y_q, 30, f"yQ({i})")))
    return y


def beam_power(w, y):
    power = sum(w_i * y_i + w_q * y_q for (w_i, w_q), (y_i, y_q) in zip(w, y))
    return check_width(power, 48, "P")


# Grid and peak

def grid(s, calibration, table=SINE_TABLE):
    return [beam_power(w, row_products(s, w))
            for w in (steering_weights(n, calibration, table) for n in range(GRID_SIZE))]


def peak(powers):
    best = 0
    for n in range(1, GRID_SIZE):
        if powers[n] > powers[best]:
            best = n
    return best


def beam_groups(beams):
    return [list(range(g, min(g + beams, GRID_SIZE))) for g in range(0, GRID_SIZE, beams)]


# Normalize unit

def seed_table():
    return [math.floor(2 ** 14 / math.sqrt((k + 0.5) / 64) + 0.5) for k in range(64)]


SEED_TABLE = seed_table()


def squared_norm(y):
    return sum(y_i * y_i + y_q * y_q for y_i, y_q in y)


def norm_floor_check(n, norm_floor):
    return (n >> 24) < max(norm_floor, 1)


def norm_exponent(n):
    t = (n.bit_length() - 31) >> 1
    m = n >> (2 * t) if t >= 0 else n << (-2 * t)
    assert (1 << 30) <= m < (1 << 32)
    return t, m


def inverse_sqrt(m, seeds=SEED_TABLE):
    r = seeds[m >> 26]
    M = m >> 16
    steps = [{"R": r}]
    for _ in range(2):
        sq = (r * r) >> 14
        p = (M * sq) >> 16
        h = 49152 - p
        r = (r * h) >> 15
        steps.append({"sq": sq, "p": p, "h": h, "R": r})
    return r, steps


def normalize(y, norm_floor):
    record = {"y": y, "N": squared_norm(y)}
    record["low_norm"] = norm_floor_check(record["N"], norm_floor)
    if record["low_norm"]:
        return record

    t, m = norm_exponent(record["N"])
    r, steps = inverse_sqrt(m)
    f = (r * 46341) >> 16
    sh = 17 + t
    v = [(sat12((y_i * f + (1 << (sh - 1))) >> sh), sat12((y_q * f + (1 << (sh - 1))) >> sh))
         for y_i, y_q in y]
    record.update({"t": t, "m": m, "M": m >> 16, "R_steps": steps, "R": r, "F": f, "sh": sh, "v": v})
    return record


# Angle estimator

def remove_calibration(v, calibration, table=SINE_TABLE):
    u = []
    for (v_i, v_q), c in zip(v, calibration):
        cos_c = cosT(c, table)
        sin_c = sinT(c, table)
        u.append(((v_i * cos_c + v_q * sin_c + 1024) >> 11, (v_q * cos_c - v_i * sin_c + 1024) >> 11))
    return u


def phase_gradient(u):
    g_i = 0
    g_q = 0
    for j in range(ELEMENTS - 1):
        u0_i, u0_q = u[j]
        u1_i, u1_q = u[j + 1]
        g_i += u1_i * u0_i + u1_q * u0_q
        g_q += u1_q * u0_i - u1_i * u0_q
    return g_i, g_q


def cordic(g_i, g_q):
    if g_i < 0:
        x, y, z = -g_i, -g_q, 32768
    else:
        x, y, z = g_i, g_q, 0
    for k in range(16):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + CORDIC_ANGLES[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - CORDIC_ANGLES[k]
        check_width(x, 36, "CORDIC x")
        check_width(y, 36, "CORDIC y")
    return z


def angle_error(z, track_beam):
    error = (z - 256 * track_beam) % 65536
    return error - 65536 if error >= 32768 else error


def angle_estimate(v, calibration, track_beam, table=SINE_TABLE):
    u = remove_calibration(v, calibration, table)
    g = phase_gradient(u)
    z = cordic(*g)
    return {"u": u, "g": g, "z": z, "error": angle_error(z, track_beam)}


# Power iteration

def sweep(s, v, calibration, track_beam, norm_floor):
    record = normalize(row_products(s, v), norm_floor)
    if not record["low_norm"]:
        record.update(angle_estimate(record["v"], calibration, track_beam))
    return record


# Result words

def beam_word(tag, beam, power):
    return ((tag & 63) << 56) | ((beam & 255) << 48) | (power & ((1 << 48) - 1))


def peak_word(tag, beam, power):
    return (1 << 62) | beam_word(tag, beam, power)


def track_word(tag, beam, sweep_number, sh, error):
    return ((2 << 62) | ((tag & 63) << 56) | ((beam & 255) << 48) | ((sweep_number & 255) << 40)
            | ((sh & 255) << 32) | (error & 0xFFFF))


def status_word(tag, beam, sweep_number, drop_count=0, tracking_dropped=False, grid_dropped=False,
                low_norm=False):
    return ((3 << 62) | ((tag & 63) << 56) | ((beam & 255) << 48) | ((sweep_number & 255) << 40)
            | (min(drop_count, 255) << 8) | (int(tracking_dropped) << 2) | (int(grid_dropped) << 1)
            | int(low_norm))


def word_type(word):
    return word >> 62


# Snapshot packing

def pack_snapshot(x):
    value = 0
    for e, (x_i, x_q) in enumerate(x):
        value |= (((x_q & 255) << 8) | (x_i & 255)) << (16 * e)
    return value


def unpack_snapshot(value):
    x = []
    for e in range(ELEMENTS):
        x_i = (value >> (16 * e)) & 255
        x_q = (value >> (16 * e + 8)) & 255
        x.append((x_i - 256 if x_i > 127 else x_i, x_q - 256 if x_q > 127 else x_q))
    return x


# Timing intervals

def shifted(interval, delay):
    low, high = delay if isinstance(delay, tuple) else (delay, delay)
    return interval[0] + low, interval[1] + high


def latest(a, b):
    return max(a[0], b[0]), max(a[1], b[1])


def starts_before(start, swap, what):
    if swap is None or start[1] < swap[0]:
        return True
    if start[0] > swap[1]:
        return False
    raise TimingAmbiguity(f"{what} may start before or after the swap "
                          f"(start {start}, swap {swap})")


# Block

class Block:
    def __init__(self, beams=DEFAULT_BEAMS):
        self.beams = beams
        self.registers = dict(REGISTER_RESET)
        self.calibration = [0] * ELEMENTS

    def write(self, index, data):
        if index in REGISTER_MASK:
            self.registers[index] = data & REGISTER_MASK[index]
        elif CAL_PHASE <= index < CAL_PHASE + ELEMENTS:
            self.calibration[index - CAL_PHASE] = data & 0xFFF

    def grid_enabled(self):
        return bool(self.registers[CTRL] & 1)

    def track_enabled(self):
        return bool(self.registers[CTRL] & 2)

    def follow_peak(self):
        return bool(self.registers[CTRL] & 4)

    def dwell_length(self):
        return max(2, min(128, self.registers[DWELL_LEN]))

    def iterations(self):
        return max(1, self.registers[ITERATIONS])

    def run(self, snapshots, continuous):
        dwells = self.split_dwells(snapshots)
        complete = [d for d in dwells if d["complete"]]
        result = {"words": [], "status": [], "dwells": dwells, "sweeps": []}
        status_times = []

        # Place the swaps of a continuous feed
        swaps = []
        fed = 0
        for dwell in dwells:
            fed += len(dwell["snapshots"])
            if dwell["complete"]:
                swaps.append((TIMING["snapshot"] * fed, TIMING["snapshot"] * fed))

        free = (0, 0)
        for k, dwell in enumerate(complete):
            last = k + 1 == len(complete)
            if continuous:
                outcome = self.process_dwell(k, dwell, swaps[k], None if last else swaps[k + 1], free,
                                             result, status_times)
                free = outcome["free"]
                continue

            # Time each dwell fed on its own from its swap. The next swap comes at
            # the earliest one dwell after the last counted word, and the bench can
            # wait longer, so all of this dwell's work must start and end before it.
            outcome = self.process_dwell(k, dwell, (0, 0), None, (0, 0), result, status_times)
            if not last:
                next_swap = shifted(outcome["release"], (TIMING["snapshot"] * complete[k + 1]["length"],
                                                         math.inf))
                for start, what in outcome["starts"]:
                    starts_before(start, next_swap, f"{what} of dwell {k}")
                if outcome["free"][1] >= next_swap[0]:
                    raise TimingAmbiguity(f"work of dwell {k} can still run at the next swap")
            result["status"] += self.ordered_status(status_times)
            status_times = []

        result["status"] += self.ordered_status(status_times)
        return result

    def ordered_status(self, status_times):
        status_times.sort(key=lambda entry: entry[0][0])
        for before, after in zip(status_times, status_times[1:]):
            if before[0][1] >= after[0][0]:
                raise TimingAmbiguity("two status words can come in either order")
        return [word for _, word in status_times]

    def split_dwells(self, snapshots):
        dwells = []
        position = 0
        while position < len(snapshots):
            length = self.dwell_length()
            chunk = snapshots[position:position + length]
            dwells.append({"snapshots": chunk, "length": length, "complete": len(chunk) == length,
                           "words": 0})
            position += length
        return dwells

    def process_dwell(self, k, dwell, swap, next_swap, free, result, status_times):
        tag = k % 64
        ri, rq = covariance(dwell["snapshots"])
        dwell["D"] = diagonal_maximum(ri)
        dwell["e"] = block_exponent(dwell["D"])
        s = scale_covariance(ri, rq, dwell["e"])
        calibration = list(self.calibration)
        starts = []
        release = swap
        grid_dropped = False
        tracking_dropped = False
        beam_before_peak = self.registers[TRACK_BEAM]
        peak_time = None

        # Grid
        time = latest(free, shifted(swap, TIMING["grid_start"]))
        if self.grid_enabled():
            powers = grid(s, calibration)
            for g, beams in enumerate(beam_groups(self.beams)):
                start = shifted(time, TIMING["group"] * g)
                if not starts_before(start, next_swap, f"group {g} of dwell {k}"):
                    grid_dropped = True
                    break
                starts.append((start, f"group {g}"))
                for n in beams:
                    result["words"].append(beam_word(tag, n, powers[n]))
                    dwell["words"] += 1
                free = shifted(start, TIMING["group"])
            if not grid_dropped:
                best = peak(powers)
                dwell["peak"] = best
                result["words"].append(peak_word(tag, best, powers[best]))
                dwell["words"] += 1
                peak_time = shifted(free, TIMING["peak"])
                release = peak_time
                if self.follow_peak():
                    self.registers[TRACK_BEAM] = best
                time = shifted(peak_time, TIMING["run_start"])

        # Tracking run
        if self.track_enabled() and grid_dropped:
            tracking_dropped = True
        elif self.track_enabled():
            track_beam = self.registers[TRACK_BEAM]
            v = steering_weights(track_beam, calibration)
            for number in range(1, self.iterations() + 1):
                start = shifted(time, tuple(c * (number - 1) for c in TIMING["sweep"]))
                if not starts_before(start, next_swap, f"sweep {number} of dwell {k}"):
                    tracking_dropped = True
                    break
                starts.append((start, f"sweep {number}"))
                record = sweep(s, v, calibration, track_beam, self.registers[NORM_FLOOR])
                record.update({"dwell": k, "sweep": number, "beam": track_beam, "e": dwell["e"]})
                result["sweeps"].append(record)
                free = shifted(start, (TIMING["group"], TIMING["sweep"][1]))
                word_time = shifted(start, TIMING["sweep_word"])
                if record["low_norm"]:
                    status_times.append((word_time, status_word(tag, track_beam, number, low_norm=True)))
                    break
                result["words"].append(track_word(tag, track_beam, number, record["sh"], record["error"]))
                dwell["words"] += 1
                release = word_time
                v = record["v"]

        # Drop status at the next swap
        # Each swap's drops get their own word here, which holds while res_ready
        # is high. The tracked beam is TRACK_BEAM as it stands at that swap.
        if grid_dropped or tracking_dropped:
            beam = self.registers[TRACK_BEAM]
            if peak_time is not None and beam != beam_before_peak:
                if not starts_before(peak_time, next_swap, f"peak word of dwell {k}"):
                    beam = beam_before_peak
            status_times.append((shifted(next_swap, TIMING["drop_status"]),
                                 status_word(tag, beam, 0, 1, tracking_dropped, grid_dropped)))
        return {"free": free, "release": release, "starts": starts}


# Case files

def read_hex(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count line does not match the entries")
    return values[1:]


def run_case(folder, beams, continuous):
    block = Block(beams)
    for entry in read_hex(os.path.join(folder, "config.hex")):
        block.write(entry >> 32, entry & 0xFFFFFFFF)
    snapshots = [unpack_snapshot(value) for value in read_hex(os.path.join(folder, "snap.hex"))]
    return block, block.run(snapshots, continuous)


def format_vector(name, vector):
    lines = []
    for j in range(0, len(vector), 4):
        cells = "  ".join(f"{j + n:2d}:({a:6d},{b:6d})" for n, (a, b) in enumerate(vector[j:j + 4]))
        lines.append(f"    {name} {cells}")
    return "\n".join(lines)


def dump_sweep(record):
    lines = [f"sweep {record['sweep']} dwell {record['dwell']} track beam {record['beam']} exponent {record['e']}"]
    lines.append(format_vector("y", record["y"]))
    lines.append(f"    N {record['N']} (0x{record['N']:x}) low norm {int(record['low_norm'])}")
    if not record["low_norm"]:
        lines.append(f"    t {record['t']} m 0x{record['m']:08x} M 0x{record['M']:04x} seed index {record['m'] >> 26}")
        for step, values in enumerate(record["R_steps"]):
            fields = " ".join(f"{key} {value}" for key, value in values.items())
            lines.append(f"    R step {step}: {fields}")
        lines.append(f"    F {record['F']} sh {record['sh']}")
        lines.append(format_vector("v", record["v"]))
        lines.append(format_vector("u", record["u"]))
        lines.append(f"    g ({record['g'][0]}, {record['g'][1]})")
        lines.append(f"    z {record['z']} angle error {record['error']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the Chlorite-BTP model on a test case.")
    parser.add_argument("--case", required=True, help="case name under tests/cases, or a folder")
    parser.add_argument("--beams", type=int, help="override BEAMS read from rtl/cov_partition.v")
    parser.add_argument("--fed", choices=["continuous", "dwell"], help="override the case's feed mode")
    parser.add_argument("--dump", action="store_true", help="print every sweep of the normalize unit")
    args = parser.parse_args()

    folder = args.case if os.path.isdir(args.case) else os.path.join(REPO, "tests", "cases", args.case)
    name = os.path.basename(os.path.normpath(folder))
    beams = args.beams or read_beams()
    if args.fed:
        continuous = args.fed == "continuous"
    else:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from gen_cases import CONTINUOUS_CASES
        continuous = name in CONTINUOUS_CASES
    print(f"case {name}: BEAMS {beams}, fed {'continuously' if continuous else 'dwell by dwell'}")

    # Run the case
    block, result = run_case(folder, beams, continuous)
    for k, dwell in enumerate(result["dwells"]):
        if dwell["complete"]:
            print(f"dwell {k}: {len(dwell['snapshots'])} snapshots, D {dwell['D']}, exponent {dwell['e']}, "
                  f"peak {dwell.get('peak', '-')}, {dwell['words']} words")
        else:
            print(f"dwell {k}: {len(dwell['snapshots'])} snapshots, incomplete")
    if args.dump:
        for record in result["sweeps"]:
            print(dump_sweep(record))

    # Compare with the committed expectations
    failures = 0
    for file_name, words in (("expect.hex", result["words"]), ("status.hex", result["status"])):
        path = os.path.join(folder, file_name)
        if not os.path.exists(path):
            print(f"{file_name}: missing")
            failures += 1
            continue
        expected = read_hex(path)
        mismatch = next((n for n, (a, b) in enumerate(zip(words, expected)) if a != b), None)
        if len(words) != len(expected) or mismatch is not None:
            print(f"{file_name}: MISMATCH ({len(words)} model words, {len(expected)} in file, first at {mismatch})")
            failures += 1
        else:
            print(f"{file_name}: {len(words)} words match")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
