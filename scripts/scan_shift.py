#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_MODEL = KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v"
PARTITION = "grc_range"
TOP = "pecten_grc"
SHIFT_PERIOD = 40.0
WARMUP_CYCLES = 4
Q_DELAY = 0.1

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.S | re.X)


def log(text):
    print(f"scan-shift: {text}", flush=True)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Structural netlist reader
# OpenROAD writes one flat module a level, with named connections only.
def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        else:
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                msb, lsb = self.range()
                for name in self.names():
                    module.ports[name] = (word, msb, lsb)
                    module.widths[name] = (msb, lsb)
            elif word == "wire":
                msb, lsb = self.range()
                for name in self.names():
                    module.widths[name] = (msb, lsb)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                for left, right in zip(target, source):
                    if left is None:
                        raise NetlistError(f"{self.path}: assign to a constant in {module.name}")
                    module.aliases[left] = right
            else:
                self.instance(module, word)

    def names(self):
        names = [self.take()]
        while self.take() == ",":
            names.append(self.take())
        return names

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: positional connection on {name}")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (cell, pins)

    # Return the bits of an expression, most significant first, with None for a constant bit
    def expression(self, module):
        kind, value = self.tokens[self.index]
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        self.take()
        if kind == "number":
            match = re.match(r"(\d*)'", value)
            return [None] * (int(match.group(1) or 32) if match else 32)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        msb, lsb = module.widths.get(value, (None, None))
        if msb is None:
            return [value]
        step = -1 if msb >= lsb else 1
        return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules()


# Pin directions of the kit cells and the SRAM
def read_directions(path, only=None):
    directions = {}
    text = Path(path).read_text()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
        if only and match.group(1) != only:
            continue
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
            for name in declaration.group(3).split(","):
                pins[name.strip()] = (declaration.group(1), declaration.group(2))
        directions[match.group(1)] = pins
    return directions


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name in module.ports:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drivers[self.net(bit)] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            if cell not in directions:
                raise NetlistError(f"no model for cell {cell} ({name})")
            cell_pins = directions[cell]
            connected = {}
            for pin, bits in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in cell_pins:
                    raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if base != pin or cell_pins[pin][1] is None:
                        pin_bit = pin
                    else:
                        pin_bit = f"{pin}[{width - 1 - offset}]"
                    if bit is None:
                        continue
                    net = self.net(bit)
                    connected[pin_bit] = net
                    if cell_pins[base][0] == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers ({name})")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = connected

    def net(self, bit):
        seen = 0
        while bit in self.module.aliases and self.module.aliases[bit] is not None:
            bit = self.module.aliases[bit]
            seen += 1
            if seen > 100:
                raise NetlistError(f"assign loop at {bit}")
        return bit

    def cell(self, instance):
        return self.module.instances[instance][0]

    def scan_outputs(self):
        ports = {}
        for bit in self.module.port_bits("scan_out"):
            ports.setdefault(self.net(bit), []).append(bit)
        return ports


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_", cell) is not None


def transparent_output(cell):
    if is_buffer(cell):
        return "X", 0
    if is_inverter(cell):
        return "Y", 1
    return None, None


# Follow a driver back through buffers, inverters and, for clocks, clock gates
def trace_back(netlist, net, through_gates=False):
    parity = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, parity, f"undriven net {net}"
        instance, pin = driver
        if instance == "port":
            return pin, parity, None
        cell = netlist.cell(instance)
        output, inverting = transparent_output(cell)
        if output == pin:
            parity ^= inverting
            net = netlist.pins[instance].get("A")
        elif through_gates and is_clock_gate(cell) and pin == "GCLK":
            net = netlist.pins[instance].get("CLK")
        else:
            return None, parity, f"{net} is driven by {cell} {instance}"
        if net is None:
            return None, parity, f"{cell} {instance} has no input"
    return None, parity, f"more than 64 levels behind {net}"


# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
def trace_forward(netlist, starts, output_ports, blocks):
    ends = []
    queue = deque(starts)
    seen = set()
    while queue:
        net, parity = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, []):
            ends.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            output, inverting = transparent_output(cell)
            if output is not None and pin == "A":
                next_net = netlist.pins[instance].get(output)
                if next_net is not None:
                    queue.append((next_net, parity ^ inverting))
            elif is_scan_flop(cell) and pin == "SCD":
                ends.append(("flop", instance, parity))
            elif cell in blocks and pin.startswith("scan_in["):
                ends.append(("block", instance, int(pin[8:-1]), parity))
    return ends


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.clocks = set()
        self.flops = []
        self.stitched = None
        self.error = None

    @property
    def clock(self):
        return ",".join(sorted(self.clocks)) if self.clocks else "-"


def trace_chains(netlist, blocks):
    output_ports = netlist.scan_outputs()
    clock_roots = {}
    scan_inputs = sorted(int(bit[8:-1]) for bit in netlist.module.port_bits("scan_in"))
    chains = {}
    for index in scan_inputs:
        chain = Chain(index)
        chains[index] = chain
        starts = [(netlist.net(f"scan_in[{index}]"), 0)]
        visited = set()
        while chain.error is None:
            ends = trace_forward(netlist, starts, output_ports, blocks)
            if len(ends) != 1:
                found = ", ".join(f"{end[0]} {end[1]}" for end in ends) or "nothing"
                last = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                chain.error = f"after {last} the chain reaches {found}"
                break
            end = ends[0]
            kind = end[0]
            if kind == "port":
                if end[1] != f"scan_out[{index}]":
                    chain.error = f"ends at {end[1]}"
                chain.parity = end[2]
                break
            if kind == "flop":
                instance, parity = end[1], end[2]
                if instance in visited:
                    chain.error = f"loops at {instance}"
                    break
                visited.add(instance)
                pins = netlist.pins[instance]
                source, enable_parity, problem = trace_back(netlist, pins.get("SCE", ""), False)
                if source != "scan_en" or enable_parity:
                    chain.error = f"SCE of {instance} is not scan_en ({problem or source})"
                    break
                clock_net = pins.get("CLK", "")
                if clock_net not in clock_roots:
                    clock_roots[clock_net] = trace_back(netlist, clock_net, True)
                root, clock_parity, problem = clock_roots[clock_net]
                if root is None:
                    chain.error = f"clock of {instance} has no port ({problem})"
                    break
                chain.clocks.add(root if not clock_parity else f"~{root}")
                chain.flops.append(instance)
                chain.length += 1
                starts = [(pins[output], parity ^ inverting) for output, inverting in (("Q", 0), ("Q_N", 1)) if output in pins]
                continue
            instance, bit, parity = end[1], end[2], end[3]
            block = blocks[netlist.cell(instance)]
            inner = block["chains"].get(bit)
            if inner is None or inner.error:
                chain.error = f"{instance} chain {bit} is broken"
                break
            if (instance, bit) in visited:
                chain.error = f"loops at {instance}"
                break
            visited.add((instance, bit))
            pins = netlist.pins[instance]
            for inner_clock in inner.clocks:
                inverted = inner_clock.startswith("~")
                clock_net = pins.get(inner_clock.lstrip("~"), "")
                root, clock_parity, problem = trace_back(netlist, clock_net, True)
                if root is None:
                    chain.error = f"{inner_clock} of {instance} has no port ({problem})"
                    break
                chain.clocks.add(root if clock_parity == inverted else f"~{root}")
            if chain.error:
                break
            source, enable_parity, problem = trace_back(netlist, pins.get("scan_en", ""), False)
            if source != "scan_en" or enable_parity:
                chain.error = f"scan_en of {instance} is not scan_en ({problem or source})"
                break
            chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
            chain.length += inner.length
            net = pins.get(f"scan_out[{bit}]")
            if net is None:
                chain.error = f"scan_out[{bit}] of {instance} is unconnected"
                break
            starts = [(net, parity ^ inner.parity)]
        if chain.error is None and len(chain.clocks) != 1:
            chain.error = f"flops on {len(chain.clocks)} clocks ({chain.clock})"
    return chains


# Scan flops outside the chains must have SCE tied low
def stray_scan_flops(netlist, chains):
    chained = {flop for chain in chains.values() for flop in chain.flops}
    tied = []
    stray = []
    for instance, (cell, pins) in netlist.module.instances.items():
        if not is_scan_flop(cell) or instance in chained:
            continue
        driver = netlist.drivers.get(netlist.pins[instance].get("SCE"))
        if driver and driver[0] != "port" and netlist.cell(driver[0]) == "sg13g2_tielo":
            tied.append(instance)
        else:
            stray.append(instance)
    return tied, stray


def read_stitch_report(path):
    entries = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise NetlistError(f"{path}: no header line")
    for line in lines[1:]:
        match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$", line)
        if match:
            names = [name.replace("\\", "") for name in match.group(5, 6)]
            entries[int(match.group(1))] = (match.group(2), int(match.group(3)), names)
        elif not line.startswith("kept out:"):
            raise NetlistError(f"{path}: unparsed line {line!r}")
    if not entries:
        raise NetlistError(f"{path}: no chains")
    return entries


# Check each traced chain against the stitching reports
def compare_with_reports(chains, level, reports, partition_report):
    for chain in chains.values():
        if level == PARTITION or chain.index >= 20:
            entry = reports.get(chain.index)
            expected_clock = entry[0] if entry else None
            source = "stitching report"
        else:
            entry = partition_report.get(chain.index % 5)
            expected_clock = None
            if entry:
                expected_clock = entry[0] + (str(chain.index // 5) if entry[0] == "adc_clk" else "")
            source = "partition stitching report"
        if entry is None:
            chain.error = chain.error or f"chain {chain.index} is missing from the {source}"
            continue
        chain.stitched = entry[1]
        if chain.error:
            continue
        if entry[1] != chain.length:
            chain.error = f"{chain.length} flops traced, {entry[1]} in the {source}"
        elif expected_clock != chain.clock:
            chain.error = f"clock {chain.clock} traced, {expected_clock} in the {source}"
        elif level == PARTITION or chain.index >= 20:
            if [chain.flops[0], chain.flops[-1]] != entry[2]:
                chain.error = f"ends {chain.flops[0]} ... {chain.flops[-1]} differ from the {source}"


# Simulation inputs
def write_cell_models(path):
    text = CELL_MODELS.read_text()
    # Delay every flop output, so that a flop behind a deeper zero-delay clock tree
    # still samples its neighbour's old value.
    text, count = re.subn(r"\bbuf\s*\((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #{Q_DELAY} (\1, \2);", text)
    if count == 0:
        raise NetlistError(f"no flop outputs found in {CELL_MODELS}")
    path.write_text(text)
    return count


def write_sram_stub(path):
    pins = read_directions(SRAM_MODEL, SRAM).get(SRAM)
    if not pins:
        raise NetlistError(f"no module {SRAM} in {SRAM_MODEL}")
    lines = [f"module {SRAM} ({', '.join(pins)});"]
    for name, (direction, width) in pins.items():
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for name, (direction, width) in pins.items():
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(arguments, netlists, chain_count, cycles, out):
    generator = random.Random(arguments.seed)
    patterns = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
    pattern_path = out / "patterns.txt"
    pattern_path.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))

    models = out / "sg13g2_stdcell_delayed.v"
    log(f"delaying {write_cell_models(models)} flop outputs by {Q_DELAY} ns in {models.name}")
    # Stub the SRAM with its outputs low, since shifting never reads it
    stub = out / "sram_stub.v"
    write_sram_stub(stub)

    # Compile
    image = out / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
               f"-Pscan_shift_tb.CYCLES={cycles}", f"-Pscan_shift_tb.WARMUP={WARMUP_CYCLES}",
               f"-Pscan_shift_tb.PERIOD={SHIFT_PERIOD}"]
    if arguments.level == TOP:
        command.append("-DPECTEN_GRC")
    command += [str(ROOT / "tb" / "scan_shift_tb.sv"), *map(str, netlists), str(stub), str(models), str(CELL_PRIMITIVES)]
    log(f"compiling {len(netlists)} netlist(s) with iverilog")
    start = time.time()
    with open(out / "compile.log", "w") as compile_log:
        result = subprocess.run(command, stdout=compile_log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    log(f"compiled in {time.time() - start:.0f} s")
    if result.returncode:
        sys.stdout.write((out / "compile.log").read_text()[-4000:])
        raise NetlistError("iverilog failed")

    # Shift
    trace_path = out / "trace.txt"
    if trace_path.exists():
        trace_path.unlink()
    log(f"shifting {cycles} cycles at {SHIFT_PERIOD:.0f} ns")
    start = time.time()
    with open(out / "sim.log", "w") as sim_log:
        result = subprocess.run(["vvp", "-n", str(image), f"+patterns={pattern_path}", f"+trace={trace_path}"],
                                stdout=sim_log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    seconds = time.time() - start
    log(f"simulated in {seconds:.0f} s")
    sim_text = (out / "sim.log").read_text()
    if result.returncode or "scan shift done" not in sim_text:
        sys.stdout.write(sim_text[-4000:])
        raise NetlistError("vvp failed")

    outputs = []
    for number, line in enumerate(trace_path.read_text().splitlines()):
        if not re.fullmatch(rf"[01xXzZ]{{{chain_count}}}", line):
            raise NetlistError(f"{trace_path}:{number + 1}: unparsed line {line!r}")
        outputs.append(line[::-1].lower())
    if len(outputs) != cycles:
        raise NetlistError(f"{trace_path}: {len(outputs)} cycles, {cycles} expected")
    return patterns, outputs, seconds


def mismatches(patterns, outputs, index, delay, parity):
    count = 0
    for cycle in range(delay, len(outputs)):
        if outputs[cycle][index] != str(patterns[cycle - delay][index] ^ parity):
            count += 1
    return count


def find_delay(patterns, outputs, index, parity, longest):
    for delay in range(0, min(longest, len(outputs) - 64)):
        if mismatches(patterns, outputs, index, delay, parity) == 0:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", type=Path, help="final netlist of the level")
    parser.add_argument("--partition-netlist", type=Path, help="final netlist of the partition, for the top")
    parser.add_argument("--stitch-report", type=Path, help="chains.txt of the level")
    parser.add_argument("--partition-stitch-report", type=Path, help="chains.txt of the partition, for the top")
    parser.add_argument("--out", type=Path, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loads", type=int, default=1, help="loads of random data compared on the longest chain")
    parser.add_argument("--length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="expect this length instead of the traced one")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    build = ROOT / "build"
    partition_results = build / PARTITION / "results" / "ihp-sg13g2" / PARTITION / "eco"
    top_results = build / TOP / "results" / "ihp-sg13g2" / TOP / "base"
    netlist_path = arguments.netlist or (partition_results if arguments.level == PARTITION else top_results) / "6_final.v"
    partition_path = arguments.partition_netlist or partition_results / "6_final.v"
    report_path = arguments.stitch_report or build / arguments.level / "scan" / "chains.txt"
    partition_report_path = arguments.partition_stitch_report or build / PARTITION / "scan" / "chains.txt"
    out = arguments.out or build / arguments.level / "scan_shift"
    out.mkdir(parents=True, exist_ok=True)
    overrides = {}
    for entry in arguments.length:
        chain, _, flops = entry.partition("=")
        overrides[int(chain)] = int(flops)

    start = time.time()
    try:
        # Read the netlists
        directions = read_directions(CELL_MODELS)
        directions.update(read_directions(SRAM_MODEL, SRAM))
        netlists = [netlist_path]
        blocks = {}
        if arguments.level == TOP:
            netlists.append(partition_path)
            log(f"reading {partition_path}")
            partition_module = read_netlist(partition_path).get(PARTITION)
            if partition_module is None:
                raise NetlistError(f"{partition_path} holds no module {PARTITION}")
            partition = Connectivity(partition_module, directions)
            partition_chains = trace_chains(partition, {})
            for chain in partition_chains.values():
                log(f"partition chain {chain.index}: {chain.error or f'{chain.length} flops on {chain.clock}'}")
            blocks[PARTITION] = {"chains": partition_chains}
            directions[PARTITION] = {name: (direction, None if msb is None else f"[{msb}:{lsb}]")
                                     for name, (direction, msb, lsb) in partition_module.ports.items()}
        log(f"reading {netlist_path}")
        module = read_netlist(netlist_path).get(arguments.level)
        if module is None:
            raise NetlistError(f"{netlist_path} holds no module {arguments.level}")
        netlist = Connectivity(module, directions)

        # Trace the chains
        log("tracing the chains from scan_in to scan_out")
        chains = trace_chains(netlist, blocks)
        tied, stray = stray_scan_flops(netlist, chains)
        reports = read_stitch_report(report_path)
        partition_report = read_stitch_report(partition_report_path) if arguments.level == TOP else {}
        compare_with_reports(chains, arguments.level, reports, partition_report)
        for chain in chains.values():
            log(f"chain {chain.index}: {chain.error or f'{chain.length} flops on {chain.clock}'}")
        log(f"scan flops outside the chains: {len(tied)} with SCE tied low, {len(stray)} others")

        # Shift random data through every chain, expecting the stitched length where the trace broke
        expected = {}
        for index, chain in chains.items():
            expected[index] = overrides.get(index, chain.stitched if chain.error and chain.stitched else chain.length)
        longest = max(expected.values())
        cycles = longest * (arguments.loads + 1)
        patterns, outputs, sim_seconds = simulate(arguments, netlists, len(chains), cycles, out)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        log(f"FAIL: {error}")
        (out / "report.txt").write_text(f"Scan shift of {arguments.level}\n\nFAIL: {error}\n")
        return 1

    # Compare and report
    failed = bool(stray)
    rows = []
    for index, chain in chains.items():
        length = expected[index]
        compared = cycles - length
        wrong = mismatches(patterns, outputs, index, length, chain.parity)
        notes = [chain.error] if chain.error else []
        if wrong:
            delay = find_delay(patterns, outputs, index, chain.parity, 2 * longest)
            notes.append(f"output follows the input by {delay} cycles" if delay is not None else "output follows the input at no delay")
        note = ", and ".join(notes)
        result = "pass" if not wrong and not chain.error else "FAIL"
        failed |= result == "FAIL"
        stitched = chain.stitched if chain.stitched is not None else "-"
        rows.append(f"{index:<5}  {chain.clock:<9}  {chain.length:>6}  {stitched:>8}  {length:>8}  {cycles:>7}  "
                    f"{compared:>8}  {wrong:>10}  {result}  {note}".rstrip())
    lines = [
        f"Scan shift of {arguments.level}",
        "",
        f"netlist         {netlist_path}",
        *([f"partition       {partition_path}"] if arguments.level == TOP else []),
        f"stitching       {report_path}",
        f"shift           {cycles} cycles at {SHIFT_PERIOD:.0f} ns after {WARMUP_CYCLES} warm-up cycles, seed {arguments.seed}",
        f"run time        {time.time() - start:.0f} s, of which {sim_seconds:.0f} s simulation",
        "",
        "chain  clock      traced  stitched  expected  shifted  compared  mismatches  result",
        *rows,
        "",
        f"scan flops outside the chains with SCE tied low: {len(tied)} ({', '.join(tied)})",
        f"other scan flops outside the chains: {len(stray)}{' (' + ', '.join(stray[:10]) + ')' if stray else ''}",
        "",
        f"SCAN SHIFT {'FAIL' if failed else 'PASS'}",
    ]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
