#!/usr/bin/env python3
# Scan shift simulation through every chain
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAINS = 4
PARTITION = "cov_partition"
PARTITION_INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
}

# Yosys leaves the clock gates out of the Liberty models, so they are written here
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def say(text):
    print(f"scan_flush: {text}", flush=True)


class NetlistError(Exception):
    pass


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.X)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def constant_bits(value):
    if "'" not in value:
        width, digits = 32, bin(int(value))[2:]
    else:
        width_text, rest = value.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "").lower()
        width = int(width_text) if width_text else 32
        if base == 10:
            digits = bin(int(digits))[2:]
        elif base != 2:
            per_digit = {8: 3, 16: 4}[base]
            digits = "".join(d * per_digit if d in "xz?" else bin(int(d, base))[2:].zfill(per_digit)
                             for d in digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def root(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.aliases[first] = second

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", 0)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, reason):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {reason}")

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    self.fail("module headers with declarations in the port list are not read")
                if token[1] != ",":
                    module.ports.setdefault(token[1], None)
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment between different widths")
                for first, second in zip(left, right):
                    module.join(first, second)
            elif self.peek()[0] in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected {keyword!r}")

    def declaration(self, module):
        kind = self.take()[1]
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                bits = self.expression(module)
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        if token[0] not in ("name", "escaped"):
            self.fail(f"unexpected {token[1]!r} in a connection")
        self.take()
        name = token[1]
        if self.peek()[1] == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.port_bits(name)

    def instance(self, module):
        cell = self.take()[1]
        name = self.take()[1].lstrip("\\")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_module(path, top):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as handle:
        modules = Parser(tokenize(handle.read(), path), path).modules()
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    if top != PARTITION and PARTITION in modules:
        raise NetlistError(f"{path} defines {PARTITION} itself, which the partition's netlist defines")
    return flatten(modules, top)


def flatten(modules, top):
    # Inline every module that the file defines, so the chains are traced cell to cell
    flat = Module(top)
    flat.ports = dict(modules[top].ports)
    flat.ranges = dict(modules[top].ranges)

    def inline(module, prefix, outer, depth):
        if depth > 20:
            raise NetlistError(f"the hierarchy under {top} is too deep")

        def outside(net):
            if net.startswith("1'b"):
                return net
            return outer.get(net, prefix + net)

        for net in module.aliases:
            flat.join(outside(net), outside(module.root(net)))
        for cell, name, pins in module.instances:
            connected = {pin: outside(net) for pin, net in pins.items()}
            if cell in modules and cell != PARTITION:
                inline(modules[cell], f"{prefix}{name}.", connected, depth + 1)
            else:
                flat.instances.append((cell, prefix + name, connected))

    inline(modules[top], "", {}, 0)
    return flat


# Chain tracing

def cell_kind(cell):
    if cell == PARTITION:
        return "partition"
    if cell.startswith("sg13g2_sdf"):
        return "scan flop"
    if cell.startswith("sg13g2_df"):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", cell):
        return "latch"
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if cell.startswith("sg13g2_inv_"):
        return "inverter"
    return "other"


# Scan chains of one flat module, from scan_in[k] to scan_out[k]
class Chains:
    def __init__(self, module, partition_chains=None):
        self.module = module
        self.partition_chains = partition_chains
        self.loads = {}
        self.outputs = {}
        self.kinds = {}
        for cell, name, pins in module.instances:
            kind = cell_kind(cell)
            self.kinds[name] = kind
            self.outputs[name] = {pin: module.root(net) for pin, net in pins.items()}
            for pin, net in pins.items():
                if (kind == "buffer" and pin == "A") or (kind == "inverter" and pin == "A") \
                        or (kind == "scan flop" and pin == "SCD") or (kind in ("flop", "latch") and pin == "D") \
                        or (kind == "partition" and pin.startswith("scan_in[")):
                    self.loads.setdefault(module.root(net), []).append((name, pin))
        self.scan_out = {module.root(f"scan_out[{k}]"): k for k in range(CHAINS)}

    def reach(self, net, parity):
        # Scan inputs that a net reaches through buffers and inverters
        # A plain flop's data input counts only where no scan input is reached,
        # because the top ends each chain in a plain flop beside its port.
        found = []
        plain = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                found.append(("port", self.scan_out[net], parity))
            for name, pin in self.loads.get(net, ()):
                kind = self.kinds[name]
                if kind == "buffer":
                    out = self.outputs[name].get("X")
                    if out is not None:
                        stack.append((out, parity))
                elif kind == "inverter":
                    out = self.outputs[name].get("Y")
                    if out is not None:
                        stack.append((out, parity ^ 1))
                elif kind == "flop":
                    plain.append((kind, name, pin, parity))
                else:
                    found.append((kind, name, pin, parity))
        return found or plain

    def trace(self, k):
        # Follow chain k, returning its segments, inversion and a fault if any
        segments = []
        visited = set()
        start = self.module.root(f"scan_in[{k}]")
        endpoints = self.reach(start, 0)
        while True:
            if len(endpoints) == 0:
                where = segments[-1][1] if segments else f"scan_in[{k}]"
                return segments, None, f"the chain stops after {where}: it reaches no scan input"
            if len(endpoints) > 1:
                where = segments[-1][1] if segments else f"scan_in[{k}]"
                names = ", ".join(str(endpoint[1]) for endpoint in endpoints[:4])
                return segments, None, f"{where} feeds {len(endpoints)} scan inputs ({names})"
            endpoint = endpoints[0]
            if endpoint[0] == "port":
                _, index, parity = endpoint
                if index != k:
                    return segments, parity, f"the chain ends at scan_out[{index}]"
                return segments, parity, None
            kind, name, pin, parity = endpoint
            if (name, pin) in visited:
                return segments, None, f"the chain loops at {name}"
            visited.add((name, pin))
            outputs = self.outputs[name]
            if kind in ("scan flop", "flop", "latch"):
                segments.append((kind, name, 0 if kind == "latch" else 1))
                endpoints = []
                if "Q" in outputs:
                    endpoints += self.reach(outputs["Q"], parity)
                if "Q_N" in outputs:
                    endpoints += self.reach(outputs["Q_N"], parity ^ 1)
            else:
                index = int(pin[len("scan_in["):-1])
                inner = self.partition_chains[index] if self.partition_chains else None
                if inner is None or inner["fault"]:
                    return segments, None, f"{name} chain {index} is not a whole chain"
                segments.append(("partition", f"{name} chain {index}", inner["length"]))
                out = outputs.get(f"scan_out[{index}]")
                if out is None:
                    return segments, None, f"{name} scan_out[{index}] is unconnected"
                endpoints = self.reach(out, parity ^ inner["parity"])

    def all(self, level):
        results = []
        chained = set()
        for k in range(CHAINS):
            segments, parity, fault = self.trace(k)
            chained.update(name for kind, name, _ in segments if kind in ("scan flop", "flop"))
            if fault is None and parity:
                fault = "the chain inverts its data"
            if fault is None:
                fault = self.structure_fault(level, k, segments)
            results.append({
                "segments": segments,
                "length": sum(length for _, _, length in segments),
                "parity": parity,
                "fault": fault,
            })
        scan_flops = [name for name, kind in self.kinds.items() if kind == "scan flop"]
        plain_flops = [name for name, kind in self.kinds.items() if kind == "flop"]
        off_chain = sorted(set(scan_flops) - chained)
        return results, off_chain, sorted(set(plain_flops) - chained)

    @staticmethod
    def structure_fault(level, k, segments):
        if not segments:
            return "the chain holds no flop"
        if level == PARTITION:
            if segments[-1][0] != "latch":
                return "the chain does not end in a lockup latch"
            return None
        crossed = [name for kind, name, _ in segments if kind == "partition"]
        wanted = [f"{instance} chain {k}" for instance in PARTITION_INSTANCES]
        if crossed != wanted:
            return f"the chain crosses {crossed or 'no partition'}, not {wanted}"
        if segments[-1][0] not in ("scan flop", "flop"):
            return "the chain does not end in a top-level flop"
        return None


def describe(result):
    segments = result["segments"]
    parts = []
    run = 0
    for kind, name, length in segments:
        if kind in ("scan flop", "flop"):
            run += 1
            continue
        if run:
            parts.append(flops(run))
            run = 0
        parts.append(f"{name} ({flops(length)})" if kind == "partition" else f"latch {name}")
    if run:
        parts.append(flops(run))
    return ", ".join(parts)


def flops(count):
    return f"{count} flop" if count == 1 else f"{count} flops"


# Simulation

def run(command, log_path, what):
    say(f"{what}: {' '.join(command[:3])} ... (log {os.path.relpath(log_path, PROJECT_DIR)})")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT_DIR,
                                     timeout=3600, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            say(f"{what} timed out")
            return False
    say(f"{what} finished with code {process.returncode} in {time.time() - start:.0f} s")
    if process.returncode != 0:
        with open(log_path) as log:
            for line in log.readlines()[-15:]:
                print("    " + line.rstrip())
    return process.returncode == 0


def cell_library(out_dir):
    path = os.path.join(out_dir, "cells.v")
    script = f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {path}"
    if not run(["yosys", "-q", "-p", script], os.path.join(out_dir, "cells.log"), "cell models from Liberty"):
        return None
    with open(path, "a") as handle:
        handle.write("\n// Clock gates, which read_liberty leaves out\n" + CLOCK_GATE_MODELS)
    return path


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a final netlist")
    parser.add_argument("--level", required=True, choices=[PARTITION, "chlorite_btp"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    problems = []

    # Check the tools and kit files
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            problems.append(f"{tool} is not on PATH")
    for path in [CELL_LIBERTY] + [os.path.join(SRAM_DIR, f"{name}.v") for name in SRAM_MODELS] \
            + [os.path.join(SRAM_DIR, core) for core in SRAM_MODELS.values()]:
        if not os.path.isfile(path):
            problems.append(f"kit file {path} is missing")
    if args.level != PARTITION and not args.partition_netlist:
        problems.append("the top level needs --partition-netlist")
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1

    # Trace the chains in the netlists
    try:
        partition_chains = None
        netlists = [os.path.abspath(args.netlist)]
        if args.level != PARTITION:
            netlists.insert(0, os.path.abspath(args.partition_netlist))
            say(f"reading {args.partition_netlist}")
            partition = read_module(netlists[0], PARTITION)
            partition_chains, _, _ = Chains(partition).all(PARTITION)
            for k, result in enumerate(partition_chains):
                say(f"{PARTITION} chain {k}: {flops(result['length'])}"
                    + (f", fault: {result['fault']}" if result["fault"] else ""))
        say(f"reading {args.netlist}")
        module = read_module(netlists[-1], args.level)
    except NetlistError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{args.level}: {len(module.instances)} instances")
    chains = Chains(module, partition_chains)
    results, off_chain, plain_flops = chains.all(args.level)
    for k, result in enumerate(results):
        say(f"chain {k} in the netlist: {describe(result) or 'no flop'}")
        if result["fault"]:
            problems.append(f"chain {k}: {result['fault']}")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    if plain_flops:
        say(f"{len(plain_flops)} flops without scan on no chain, for example {plain_flops[0]}")

    # Shift through every chain in a simulation of the netlist
    cells = cell_library(out_dir)
    if cells is None:
        problems.append("the cell models could not be written")
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1
    srams = []
    for name, core in SRAM_MODELS.items():
        srams += [os.path.join(SRAM_DIR, f"{name}.v"), os.path.join(SRAM_DIR, core)]
    object_dir = os.path.join(out_dir, "obj")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--top-module", "scan_flush_tb", "-Mdir", object_dir,
               "-j", str(args.threads), "--build-jobs", str(args.threads)]
    if args.level != PARTITION:
        command.append("-DTOP")
    command += [os.path.join(PROJECT_DIR, "tb", "scan_flush_tb.sv"), cells] + srams + netlists
    if not run(command, os.path.join(out_dir, "build.log"), "Verilator build"):
        problems.append("the simulation could not be built")
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1

    known = [result["length"] for result in results if not result["fault"]]
    flop_count = sum(1 for kind in chains.kinds.values() if kind in ("scan flop", "flop"))
    if partition_chains:
        flop_count += len(PARTITION_INSTANCES) * sum(result["length"] for result in partition_chains)
    cycles = (max(known) if len(known) == CHAINS else flop_count) + 256
    command = [os.path.join(object_dir, "Vscan_flush_tb"), f"+cycles={cycles}",
               "+verilator+seed+7", "+verilator+rand+reset+2"]
    command += [f"+expect{k}={result['length'] if not result['fault'] else 0}" for k, result in enumerate(results)]
    simulation_log = os.path.join(out_dir, "simulation.log")
    ran = run(command, simulation_log, "simulation")
    measured = {}
    fits = {}
    with open(simulation_log) as log:
        for line in log:
            match = re.match(r"scan_flush: chain (\d+) measured (none|\d+)(?:.*lags that fit (\d+))?", line)
            if match:
                measured[int(match.group(1))] = None if match.group(2) == "none" else int(match.group(2))
                fits[int(match.group(1))] = int(match.group(3) or 0)
            if line.startswith("scan_flush:"):
                print("    " + line.rstrip())
    if not ran:
        problems.append("the simulation did not finish")

    # Compare each chain
    for k, result in enumerate(results):
        if k not in measured:
            problems.append(f"chain {k}: the simulation reported no length")
            continue
        if measured[k] is None:
            problems.append(f"chain {k}: the pattern never came out on scan_out[{k}]")
        elif result["fault"] or measured[k] != result["length"]:
            problems.append(f"chain {k}: measured {measured[k]}, the netlist gives {result['length']}")
        elif fits[k] != 1:
            problems.append(f"chain {k}: {fits[k]} lags fit the shifted pattern, not one")
        say(f"chain {k}: netlist {result['length']}, measured {measured[k] if measured[k] is not None else 'none'}")

    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        say(f"FAIL, {len(problems)} problems")
        return 1
    say(f"PASS, {CHAINS} chains of {', '.join(str(result['length']) for result in results)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
