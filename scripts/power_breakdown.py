#!/usr/bin/env python3
"""Power and area breakdown"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

RUN = "/var/cache/pecten-grc/r21"
TIMING = "timing/{mode}/fast_1p32V_m40C/sta.tsv"

PARTITION_STAGES = [
    ("1_2_yosys", "base/1_2_yosys.v"),
    ("2_floorplan", "base/2_floorplan.odb"),
    ("3_3_place_gp", "base/3_3_place_gp.odb"),
    ("3_4_place_resized", "base/3_4_place_resized.odb"),
    ("3_6_place_repair_timing", "base/3_6_place_repair_timing.odb"),
    ("3_7_scan", "base/3_7_scan.odb"),
    ("4_1_cts", "base/4_1_cts.odb"),
    ("5_1_grt", "base/5_1_grt.odb"),
    ("5_2_route", "base/5_2_route.odb"),
    ("base", "base/6_final.odb"),
    ("eco", "eco/6_final.odb"),
    ("tap", "tap/6_final.odb"),
]
TOP_STAGES = PARTITION_STAGES[:-2] + [(name, f"{name}/6_final.odb") for name in ("eco", "eco2", "eco3", "eco4", "out_count")]

ORIGINS = [
    # A gated tree's delay buffers take the name of the gate's net (flow/common/clock_groups.tcl, delay_early_trees), and
    # an alignment buffer that of the cell that it feeds (flow/pecten_grc/clock_align.tcl)
    ("clock tree", r"clkbuf_|clkload|delaybuf|channel_tap|sram_clock|lane_capture_clock|core_port_clock|u_range\d_clock|.*_delay\d+(_buffer)?$"),
    ("repair", r"rebuffer|split|wire|input|output|max_cap|max_length|fanout|load_slew"),
    ("hold repair", r"hold\d"),
    ("scan", r"scan_in_buffer|scan_out_buffer|scan_tie"),
    ("ECO", r"eco_edge|eco_weak|eco_drive|eco_out_count"),
    ("antenna", r"ANTENNA|partition_diode"),
]
PREFIX = re.compile(r"[A-Za-z]+(?:_[A-Za-z]+)*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
SINKS = ("flop", "gate", "macro")


def number(value, digits=0):
    return f"{round(value, digits) + 0.0:,.{digits}f}"


def table(title, header, rows):
    print(title)
    print()
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        words = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(words).rstrip()

    print(rule)
    print(line(cells[0]))
    print(rule)
    for row in cells[1:]:
        print(line(row))
    print(rule)
    print()


def progress(text):
    print(f"power breakdown: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def ranked(counter, count=None):
    return sorted(counter.items(), key=lambda item: (-item[1], str(item[0])))[:count]


def majority(votes):
    return ranked(votes)[0][0] if votes else None


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else None


# Database dump inside openroad

def dump(jobs):
    import odb

    for tag, path, detail in jobs:
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
        units = block.getDbUnitsPerMicron()

        def box(shape):
            return "\t".join(str(value / units) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        lines = []
        masters = set()
        fill = [0, 0.0]
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller():
                fill[0] += 1
                fill[1] += master.getWidth() * master.getHeight() / units ** 2
                if detail:
                    lines.append(f"@fill\t{tag}\t{box(inst.getBBox())}")
                continue
            name = plain(inst.getName())
            masters.add(master)
            lines.append(f"@inst\t{tag}\t{name}\t{master.getName()}\t{box(inst.getBBox())}")
            if not detail:
                continue
            for term in inst.getITerms():
                net = term.getNet()
                if net is not None and term.getSigType() not in ("POWER", "GROUND"):
                    lines.append(f"@pin\t{tag}\t{name}\t{term.getMTerm().getName()}\t{term.getIoType()}\t{plain(net.getName())}")
        for master in masters:
            signals = sum(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
            lines.append(f"@master\t{tag}\t{master.getName()}\t{master.getType()}\t{master.getWidth() / units}\t"
                         f"{master.getHeight() / units}\t{signals}")
        lines.append(f"@fills\t{tag}\t{fill[0]}\t{fill[1]}")
        if detail:
            lines.append(f"@core\t{tag}\t{box(block.getCoreArea())}")
            lines += [f"@row\t{tag}\t{box(row.getBBox())}" for row in block.getRows()]
            lines += [f"@blockage\t{tag}\t{box(item.getBBox())}\t{int(item.isSoft())}" for item in block.getBlockages()]
            for term in block.getBTerms():
                if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND"):
                    lines.append(f"@port\t{tag}\t{term.getName()}\t{term.getIoType()}\t{plain(term.getNet().getName())}")
        print("\n".join(lines), flush=True)
        odb.dbDatabase.destroy(database)


class Stage:
    def __init__(self):
        self.instances = {}
        self.boxes = {}
        self.masters = {}
        self.pins = []
        self.ports = []
        self.rows = []
        self.blockages = []
        self.fills = []
        self.fill_count = 0
        self.fill_area = 0.0
        self.core = None


def read_databases(openroad, jobs):
    # Run this file again in openroad's Python, the only one with odb
    command = [openroad, "-no_splash", "-exit", "-python", os.path.abspath(__file__), "--dump"]
    for tag, path, detail in jobs:
        command += [tag, path, "1" if detail else "0"]
    result = subprocess.run(command, capture_output=True, text=True)
    stages = collections.defaultdict(Stage)
    for line in result.stdout.splitlines():
        if not line.startswith("@"):
            continue
        kind, tag, *words = line.split("\t")
        stage = stages[tag]
        if kind == "@inst":
            stage.instances[words[0]] = words[1]
            stage.boxes[words[0]] = tuple(map(float, words[2:6]))
        elif kind == "@pin":
            stage.pins.append(tuple(words))
        elif kind == "@master":
            stage.masters[words[0]] = (words[1], float(words[2]), float(words[3]), int(words[4]))
        elif kind == "@fills":
            stage.fill_count, stage.fill_area = int(words[0]), float(words[1])
        elif kind == "@fill":
            stage.fills.append(tuple(map(float, words)))
        elif kind == "@core":
            stage.core = tuple(map(float, words))
        elif kind == "@row":
            stage.rows.append(tuple(map(float, words)))
        elif kind == "@blockage":
            stage.blockages.append(tuple(map(float, words[:4])) + (words[4] == "1",))
        elif kind == "@port":
            stage.ports.append(tuple(words))
    missing = [tag for tag, _, _ in jobs if not stages[tag].instances]
    if result.returncode or missing:
        sys.exit(f"openroad could not read {', '.join(missing) or 'the databases'}:\n{result.stderr[-2000:]}")
    return stages


def read_synthesis(path):
    with open(path) as netlist:
        text = netlist.read()
    return {match.group(2): match.group(1) for match in re.finditer(r"^\s+(sg13g2_\w+|RM_\w+|grc_range)\s+\\?(\S+)\s*\(", text, re.M)}


def read_timing(signoff):
    arrivals = {}
    slacks = {}
    for mode in ("func", "shift"):
        with open(os.path.join(signoff, TIMING.format(mode=mode))) as facts:
            for line in facts:
                words = line.rstrip("\n").split("\t")
                if words[0] == "sink" and len(words) == 4 and mode == "func":
                    arrivals[words[2].rsplit("/", 1)[0]] = float(words[3])
                elif words[:2] == ["slack", "min"]:
                    slacks[words[5]] = min(slacks.get(words[5], float("inf")), float(words[4]))
    return arrivals, slacks


# Netlist of one level

class Level:
    def __init__(self, name, stage, signoff, partition_mw):
        self.name = name
        self.stage = stage
        with open(os.path.join(signoff, "report.json")) as report:
            self.report = json.load(report)["figures"]
        self.master_of = stage.instances
        self.masters = stage.masters
        self.kind = {inst: self.classify(master) for inst, master in self.master_of.items()}

        # Read the power of every instance
        self.power = {}
        self.parts = {}
        with open(os.path.join(signoff, "power/instances.tsv")) as power:
            for line in power.read().splitlines()[1:]:
                words = line.split("\t")
                self.parts[words[0]] = tuple(float(value) for value in words[2:5])
                self.power[words[0]] = float(words[5])

        # Count each partition with the power of its own run, as sign-off does
        for inst, master in self.master_of.items():
            if master == "grc_range":
                self.power[inst] += partition_mw / 1e3

        # Take sign-off's groups and clock roots
        with open(os.path.join(signoff, "power/clocks.log")) as clocks:
            log = clocks.read()
        self.group = dict((inst, group) for group, inst in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M))
        self.group |= {inst: "macro" for inst, kind in self.kind.items() if kind == "macro"}
        self.clock_roots = re.findall(r"^CLOCK (\S+) ", log, re.M)

        # Index drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for inst, pin, direction, net in stage.pins:
            if direction == "OUTPUT":
                self.driver[net] = (inst, pin)
                self.outputs[inst].append((pin, net))
            else:
                self.loads[net].append((inst, pin))
                self.inputs[inst].append((pin, net))
        self.port_direction = {}
        self.port_net = {}
        for port, direction, net in stage.ports:
            self.port_direction[port] = direction
            self.port_net[port] = net
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def classify(self, master):
        kind = self.masters[master][0]
        if kind == "BLOCK":
            return "macro"
        if kind == "CORE_ANTENNACELL":
            return "antenna"
        if re.match(r"sg13g2_s?lgcp", master):
            return "gate"
        if re.match(r"sg13g2_(s?df|dl[lh])", master):
            return "flop"
        if re.match(r"sg13g2_tie(hi|lo)", master):
            return "tie"
        return "logic"

    def area(self, inst):
        kind, width, height, signals = self.masters[self.master_of[inst]]
        return width * height if kind.startswith("CORE") and signals else 0.0

    def placed(self, inst):
        return self.area(inst) > 0

    def branch(self, inst):
        return ", ".join(sorted(name.split()[-1] for name in self.clock_of.get((inst, "CLK"), ()))) or "none"


def unit_of_name(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        return f"({level})"
    if parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def trace_clocks(level):
    network = set()
    clock_of = collections.defaultdict(set)
    for root in level.clock_roots:
        nets = [(level.port_net[root], "")]
        seen = set()
        while nets:
            net, gate = nets.pop()
            if (net, gate) in seen:
                continue
            seen.add((net, gate))
            for inst, pin in level.loads[net]:
                kind = level.kind.get(inst)
                if kind == "logic":
                    network.add(inst)
                    nets += [(out, gate) for _, out in level.outputs[inst]]
                elif kind == "gate" and pin == "CLK":
                    network.add(inst)
                    nets += [(out, re.sub(r"\.u_cell$", "", inst)) for _, out in level.outputs[inst]]
                elif kind in SINKS:
                    clock_of[(inst, pin)].add(f"{root} {gate}".strip())
    level.network = network
    level.clock_of = clock_of


def reach(level, net, memo, forward):
    stack = [(net, False)]
    visiting = set()
    while stack:
        current, done = stack.pop()
        if current in memo or (not done and current in visiting):
            continue
        if forward:
            steps = [inst for inst, _ in level.loads[current] if level.kind.get(inst) == "logic" and inst not in level.network]
            following = [out for inst in steps for _, out in level.outputs[inst]]
        else:
            inst = level.driver.get(current, ("", ""))[0]
            steps = [inst] if level.kind.get(inst) == "logic" and inst not in level.network else []
            following = [into for inst in steps for _, into in level.inputs[inst]]
        if not done:
            visiting.add(current)
            stack.append((current, True))
            stack += [(other, False) for other in following if other not in memo and other not in visiting]
            continue
        found = set()
        for other in following:
            found |= memo.get(other, set())
        ends = level.loads[current] if forward else [level.driver.get(current, ("", ""))]
        for inst, pin in ends:
            if inst == "":
                found.add(("port", pin))
            elif inst in level.network or level.kind[inst] in SINKS:
                found.add(inst)
        memo[current] = found
    return memo[net]


def attribute(level):
    trace_clocks(level)
    unit = {}
    rule = {}
    for inst, kind in level.kind.items():
        if kind in SINKS:
            unit[inst] = inst if level.master_of[inst] == "grc_range" else unit_of_name(inst, level.name)
            rule[inst] = "name"

    # Give clock cells the unit of the sinks they drive
    sinks = {}
    for start in level.network:
        stack = [(start, False)]
        visiting = set()
        while stack:
            cell, done = stack.pop()
            if cell in sinks or (not done and cell in visiting):
                continue
            loads = [load for _, net in level.outputs[cell] for load, _ in level.loads[net] if load]
            if not done:
                visiting.add(cell)
                stack.append((cell, True))
                stack += [(load, False) for load in loads if load in level.network and load not in sinks]
                continue
            found = set()
            for load in loads:
                if load in level.network:
                    found |= sinks.get(load, set())
                elif level.kind[load] in SINKS:
                    found.add(load)
            sinks[cell] = found
    level.mixed_clock = set()
    for inst in level.network:
        votes = collections.Counter(unit[sink] for sink in sinks[inst])
        if level.kind[inst] == "logic" and votes:
            unit[inst], rule[inst] = majority(votes), "clock sinks"
            if len(votes) > 1:
                level.mixed_clock.add(inst)

    # Give logic the unit of the first registers after it, or else before it
    level.ends, level.starts = {}, {}

    def vote(found):
        return majority(collections.Counter(unit[item] for item in found if isinstance(item, str) and item in unit))

    for inst, kind in level.kind.items():
        if kind != "logic" or inst in unit:
            continue
        found = set().union(*[reach(level, net, level.ends, True) for _, net in level.outputs[inst]])
        if vote(found):
            unit[inst], rule[inst] = vote(found), "first registers after"
            continue
        found = set().union(*[reach(level, net, level.starts, False) for _, net in level.inputs[inst]])
        if vote(found):
            unit[inst], rule[inst] = vote(found), "first registers before"

    # Give ties and diodes the unit of what they serve
    for inst, kind in level.kind.items():
        if kind == "tie":
            loads = [load for _, net in level.outputs[inst] for load, _ in level.loads[net] if load in unit]
            if loads:
                unit[inst], rule[inst] = vote(loads), "tied cell"
        elif kind == "antenna" and level.inputs[inst]:
            net = level.inputs[inst][0][1]
            driver = level.driver.get(net, ("", ""))[0]
            neighbours = [driver] if driver in unit else [load for load, _ in level.loads[net] if load in unit]
            if neighbours:
                unit[inst], rule[inst] = vote(neighbours), "driver of the diode's net"
    level.unit, level.rule = unit, rule


def port_clocks(level):
    clocks = {inst: {name.split()[0] for name in names} for (inst, pin), names in level.clock_of.items() if pin == "CLK"}
    found = {}
    for port, direction in level.port_direction.items():
        inward = direction == "INPUT"
        items = reach(level, level.port_net[port], level.ends if inward else level.starts, inward)
        found[port] = ", ".join(sorted(set().union(*[clocks.get(item, set()) for item in items if isinstance(item, str)]))) or "none"
    return found


# Power by group

def power_groups(level):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst in level.master_of:
        group = "partitions" if level.master_of[inst] == "grc_range" else level.group.get(inst, "combinational")
        row = groups[group]
        row[0] += 1
        for index, value in enumerate(level.parts[inst]):
            row[1 + index] += value * 1e3
        row[4] += level.power[inst] * 1e3
    names = {"clock": ("clock network", "clock_power_mw"), "sequential": ("registers", "sequential_power_mw"),
             "combinational": ("combinational", "combinational_power_mw"), "macro": ("SRAM macros", "macro_power_mw"),
             "partitions": ("partitions", "macro_power_mw")}
    body = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group, (name, figure) in names.items():
        if group not in groups:
            continue
        row = groups[group]
        total = [a + b for a, b in zip(total, row)]
        reference = level.report[figure]
        body.append([name, number(row[0]), number(row[1], 3), number(row[2], 3), number(row[3], 4), number(row[4], 3),
                     number(100 * row[4] / level.report["power_mw"], 1), number(reference, 3), f"{round(row[4] - reference, 6) + 0.0:+.6f}"])
    reference = level.report["power_mw"]
    body.append(["total", number(total[0]), number(total[1], 3), number(total[2], 3), number(total[3], 4), number(total[4], 3), "100.0",
                 number(reference, 3), f"{round(total[4] - reference, 6) + 0.0:+.6f}"])
    table(f"Power by group, {level.name}, typical corner, workload activity",
          ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%", "report mW", "difference"], body)

    # Compare sign-off's clock group with the traced network
    clock = {inst for inst, group in level.group.items() if group == "clock"}
    kinds = collections.Counter(level.master_of[inst] for inst in clock)
    print(f"Clock group of {level.name}: {len(clock)} cells ({', '.join(f'{count} {name}' for name, count in ranked(kinds))}). "
          f"Traced forward from the clock ports {', '.join(level.clock_roots)}: {len(level.network)} cells, "
          f"{len(clock - level.network)} only in sign-off's group, {len(level.network - clock)} only in the trace.")
    print()


# Units

def units_table(level):
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
    for inst, kind in level.kind.items():
        row = rows[level.unit.get(inst, "unattributed")]
        row[0] += kind == "flop"
        row[8] += kind == "flop" and " " in " ".join(level.clock_of.get((inst, "CLK"), ()))
        row[1] += level.placed(inst)
        row[2] += level.area(inst)
        watts = level.power[inst] * 1e3
        column = 6 if kind == "macro" else {"clock": 3, "sequential": 4}.get(level.group.get(inst), 5)
        row[column] += watts
        row[7] += watts
    order = sorted(rows, key=lambda name: (name == "unattributed", name.startswith("u_range"), -rows[name][7], name))
    total = [sum(row[index] for row in rows.values()) for index in range(9)]
    body = []
    for name in order + ["total"]:
        row = total if name == "total" else rows[name]
        per_flop = number(1e3 * (row[3] + row[4]) / row[0], 1) if row[0] else "-"
        body.append([name, number(row[0]), number(row[8]), number(row[1]), number(row[2], 1), number(row[3], 3), number(row[4], 3),
                     number(row[5], 3), number(row[6], 3), number(row[7], 3), number(100 * row[7] / total[7], 1), per_flop])
    table(f"Power, cell area and flops by unit, {level.name}",
          ["unit", "flops", "gated flops", "cells", "cell area um2", "clock mW", "registers mW", "combinational mW", "macros mW",
           "total mW", "%", "clock and registers uW per flop"], body)
    print(f"Reference: placed_cells {number(level.report['placed_cells'])}, cell_area_um2 {number(level.report['cell_area_um2'], 1)} "
          f"(difference {total[2] - level.report['cell_area_um2']:+.4f} um2), registers {number(level.report['registers'])}, "
          f"power_mw {number(level.report['power_mw'], 3)}. Cell area counts every row cell with a signal pin (logic, flops, ties, "
          f"antenna diodes) and leaves out the macros and the fill ({number(level.stage.fill_count)} cells, {number(level.stage.fill_area, 1)} um2).")
    rules = collections.Counter(level.rule.get(inst, "none") for inst in level.kind if level.placed(inst))
    print("Attribution of the placed cells: " + ", ".join(f"{rule} {number(count)}" for rule, count in ranked(rules)) + ".")
    mixed = sum(level.power[inst] for inst in level.mixed_clock) * 1e3
    print(f"Clock cells whose sinks lie in more than one unit: {len(level.mixed_clock)}, {mixed:.3f} mW, counted in the majority unit.")
    left = [inst for inst in level.kind if level.placed(inst) and inst not in level.unit]
    if left:
        masters = collections.Counter(level.master_of[inst] for inst in left)
        dead = sorted(inst for inst in left if inst in level.network)
        print("Unattributed: " + ", ".join(f"{count} {name}" for name, count in ranked(masters, 8))
              + (f", of which {len(dead)} clock cells reach no sink ({', '.join(dead)})" if dead else "") + ".")
    print()


# Cell types

def cell_types(level, count=14):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for inst, master in level.master_of.items():
        row = rows[master]
        row[0] += 1
        row[1] += level.area(inst)
        row[2] += level.power[inst] * 1e3
        row[3] += inst in level.network
    flops = sum(kind == "flop" for kind in level.kind.values())
    area = sum(row[1] for row in rows.values())
    power = sum(row[2] for row in rows.values())
    chosen = set(sorted(rows, key=lambda name: -rows[name][2])[:count]) | set(sorted(rows, key=lambda name: -rows[name][1])[:count])
    chosen |= {name for name in ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_dlygate4sd3_1", "sg13g2_antennanp") if name in rows}
    rest = [row for name, row in rows.items() if name not in chosen]
    listed = [(name, rows[name]) for name in sorted(chosen, key=lambda name: (-rows[name][2], -rows[name][1], name))]
    listed.append((f"other ({len(rest)} types)", [sum(row[index] for row in rest) for index in range(4)]))
    listed.append(("total", [sum(row[index] for row in rows.values()) for index in range(4)]))
    body = [[name, number(row[0]), number(row[0] / flops, 3), number(row[3]), number(row[1], 1), number(100 * row[1] / area, 1),
             number(row[2], 3), number(100 * row[2] / power, 1)] for name, row in listed]
    table(f"Cell types, {level.name} (macros and partitions at zero cell area)",
          ["cell", "count", "per flop", "on clock network", "area um2", "area %", "power mW", "power %"], body)


# Buffer origins

def load_kind(level, inst, pin):
    if inst == "":
        return "port"
    if level.master_of[inst] == "grc_range":
        return "partition pin"
    if level.kind[inst] == "macro":
        return "SRAM pin"
    if level.kind[inst] in ("flop", "gate"):
        return f"{level.kind[inst]} {pin}"
    if inst in level.network:
        return "clock cell"
    return "buffer" if BUFFER.match(level.master_of[inst]) else "logic"


def origin(name, master):
    if master.startswith("sg13g2_tie"):
        return "tie"
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    if name.startswith("_") or "." in name or "$" in name or master == "grc_range" or master.startswith("RM_"):
        return "synthesis"
    return "other"


def prefix(name, master):
    label = origin(name, master)
    return PREFIX.match(name).group(0) if label not in ("synthesis", "tie") else label


def buffer_origins(level, stages):
    position = {stage: index for index, (stage, _) in enumerate(stages)}
    first = {}
    for stage, instances in stages:
        for name in instances:
            first.setdefault(name, stage)

    # Sum the final cells by prefix and first stage
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter(), collections.Counter()])
    for inst, master in level.master_of.items():
        row = groups[(origin(inst, master), prefix(inst, master), first.get(inst, "?"))]
        row[0] += 1
        row[1] += level.area(inst)
        row[2] += level.power[inst] * 1e3
        row[3][master.replace("sg13g2_", "")] += 1
        for _, net in level.outputs[inst]:
            for load, pin in level.loads[net]:
                row[4][load_kind(level, load, pin)] += 1
    body = []
    totals = collections.defaultdict(float)
    for (label, name, stage), row in sorted(groups.items(), key=lambda item: (item[0][0] in ("synthesis", "tie"), item[0][0], item[0][1],
                                                                             position.get(item[0][2], 99))):
        totals[label] += row[1]
        cells = ", ".join(f"{master} {number(count)}" for master, count in ranked(row[3], 3))
        loads = ", ".join(f"{kind} {number(count)}" for kind, count in ranked(row[4], 2))
        body.append([label, name if name != label else "-", stage, number(row[0]), number(row[1], 1), number(row[2], 3), cells, loads])
    table(f"Cells of the final {level.name} by name prefix and the stage that added them",
          ["origin", "prefix", "added at", "cells", "area um2", "power mW", "main cell types", "main load pins"], body)
    print(f"Cell area of {level.name} by origin: " + ", ".join(f"{label} {number(area, 1)} um2 ({100 * area / level.report['cell_area_um2']:.1f}%)"
                                                           for label, area in ranked(totals)) + ".")
    print()

    # Compare each stage with the one before
    body = []
    previous = None
    for stage, instances in stages:
        if previous is None:
            body.append([stage, number(len(instances)), "-", "-", "-", "-"])
        else:
            added = set(instances) - set(previous)
            removed = set(previous) - set(instances)
            resized = sum(instances[name] != previous[name] for name in set(instances) & set(previous))
            prefixes = collections.Counter(prefix(name, instances[name]) for name in added)
            body.append([stage, number(len(instances)), number(len(added)), number(len(removed)), number(resized),
                         ", ".join(f"{name} {number(count)}" for name, count in ranked(prefixes, 5))])
        previous = instances
    table(f"Stages of {level.name}: cells without fill, against the stage before",
          ["stage", "cells", "added", "removed", "resized", "added by prefix"], body)
    return first, position


# Hold buffers

def hold_buffers(level, first, position, timing, partition_clocks=None):
    arrivals, slacks = timing
    holds = {inst for inst, master in level.master_of.items() if master == "sg13g2_dlygate4sd3_1"}

    def passes(inst):
        return level.kind.get(inst) == "logic" and BUFFER.match(level.master_of[inst]) and inst not in level.network

    def bus(pin):
        return re.sub(r"\[.*", "", pin)

    def describe(inst, pin, load):
        if inst == "":
            return "port", f"port {bus(pin)}", "-"
        if level.master_of[inst] == "grc_range":
            return "partition pin", f"{inst}.{bus(pin)}", partition_clocks.get(pin, "?") if partition_clocks else "?"
        kind = level.kind[inst]
        if kind == "macro":
            return "SRAM pin", f"{level.unit[inst]} SRAM {bus(pin)}", "SRAM clock"
        if kind == "flop":
            return pin, f"{level.unit[inst]} {'flop' if load else 'Q'}", level.branch(inst)
        if kind == "gate":
            return "clock gate", f"{level.unit[inst]} clock gate", level.branch(inst)
        return "logic", f"{level.unit.get(inst, 'unattributed')} logic", "-"

    def category(kinds):
        for name in ("SRAM pin", "partition pin", "port"):
            if name in kinds:
                return name
        if kinds <= {"SCD"}:
            return "scan"
        if kinds <= {"D", "logic", "clock gate"}:
            return "data"
        if "SCD" in kinds and kinds <= {"SCD", "D", "logic"}:
            return "scan and data"
        return "other"

    # Follow each hold buffer through buffers to its loads and back to its source
    rows = collections.defaultdict(lambda: [collections.Counter(), []])
    categories = collections.defaultdict(lambda: [0, 0, 0.0, [], collections.Counter(), 0])
    heads = 0
    margins = collections.defaultdict(list)
    for inst in holds:
        nets = [net for _, net in level.outputs[inst]]
        ends = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in level.loads[net]:
                if passes(load):
                    nets += [out for _, out in level.outputs[load]]
                else:
                    ends.add((load, pin))
        source = level.driver.get(level.inputs[inst][0][1], ("", "?"))
        heads += source[0] not in holds
        while passes(source[0]):
            source = level.driver.get(level.inputs[source[0]][0][1], ("", "?"))
        loads = [describe(load, pin, True) for load, pin in ends]
        found = [slacks[f"{end}/{pin}"] for end, pin in flop_pins(level, inst) if f"{end}/{pin}" in slacks]
        if found:
            margins[first.get(inst, "?")].append(min(found))
        _, start, start_clock = describe(*source, False)
        kind = category({item[0] for item in loads}) if loads else "nothing"
        load_units = sorted({item[1] for item in loads})
        load_clocks = sorted({item[2] for item in loads} - {"-"})
        late = [arrivals[load] for load, _ in ends if load in arrivals]
        skew = median(late) - arrivals[source[0]] if late and source[0] in arrivals else None
        branches = sorted({level.branch(load) for load, _ in ends if level.kind.get(load) == "flop"})
        entry = categories[kind]
        entry[0] += 1
        if level.kind.get(source[0]) == "flop" and branches:
            entry[1] += branches == [level.branch(source[0])]
            entry[5] += branches != [level.branch(source[0])]
        entry[2] += level.area(inst)
        entry[4][first.get(inst, "?")] += 1
        units = ", ".join(load_units[:2]) + (f" and {len(load_units) - 2} more" if len(load_units) > 2 else "")
        row = rows[(start, start_clock, units, "; ".join(load_clocks) or "-")]
        row[0][kind] += 1
        if skew is not None:
            entry[3].append(skew)
            row[1].append(skew)
    area = sum(level.area(inst) for inst in holds)
    power = sum(level.power[inst] for inst in holds) * 1e3
    print(f"Hold buffers (sg13g2_dlygate4sd3_1) of {level.name}: {number(len(holds))}, {number(area, 1)} um2, {power:.3f} mW, "
          f"in {number(heads)} chains. Skew is the fast-corner clock arrival at the load flops (median) less that at the source flop, "
          f"functional mode. Slack is the least fast-corner hold slack, functional or shift, of the flop pins that the buffer feeds "
          f"through any logic, from sign-off's timing facts.")
    print()

    def skew_text(values):
        return f"{median(values):+.3f}" if values else "-"

    stages = sorted({stage for entry in categories.values() for stage in entry[4]}, key=lambda stage: position.get(stage, 99))
    kinds = sorted(categories, key=lambda name: (-categories[name][0], name))
    body = [[name, number(categories[name][0]), number(100 * categories[name][0] / len(holds), 1), number(categories[name][1]),
             number(categories[name][5]), skew_text(categories[name][3]), number(categories[name][2], 1)]
            + [number(categories[name][4][stage]) for stage in stages] for name in kinds]
    table(f"Hold buffers of {level.name} by the pins they drive through further buffers",
          ["loads", "buffers", "%", "flop to flop, one branch", "flop to flop, across branches", "median skew ns", "area um2"]
          + [f"added {stage}" for stage in stages], body)
    shown = sorted(rows, key=lambda key: (-sum(rows[key][0].values()), key))[:20]
    rest = [key for key in rows if key not in shown]
    body = [list(key) + [number(rows[key][0][kind]) for kind in kinds] + [number(sum(rows[key][0].values())), skew_text(rows[key][1])]
            for key in shown]
    if rest:
        body.append([f"{len(rest)} other pairs", "", "", ""] + [number(sum(rows[key][0][kind] for key in rest)) for kind in kinds]
                    + [number(sum(sum(rows[key][0].values()) for key in rest)), skew_text([value for key in rest for value in rows[key][1]])])
    table(f"Hold buffers of {level.name} by source and load",
          ["source", "source clock", "load", "load clock"] + kinds + ["total", "median skew ns"], body)
    added = collections.Counter(first.get(inst, "?") for inst in holds)
    body = [[stage, number(added[stage]), number(len(margins[stage])), f"{median(margins[stage]):.3f}", f"{min(margins[stage]):.3f}",
             number(sum(value > 0.3 for value in margins[stage]))] for stage in stages if margins[stage]]
    table(f"Hold buffers of {level.name} by the stage that added them, with the final hold slack of the flops they feed",
          ["added at", "buffers", "with timed flops", "median slack ns", "least slack ns", "above 0.3 ns"], body)


def flop_pins(level, inst):
    nets = [net for _, net in level.outputs[inst]]
    found = []
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in level.loads[net]:
            if level.kind.get(load) == "logic" and load not in level.network:
                nets += [out for _, out in level.outputs[load]]
            elif level.kind.get(load) == "flop":
                found.append((load, pin))
    return found


# Top strip

def strip_table(level):
    stage = level.stage
    partitions = {inst: stage.boxes[inst] for inst, master in level.master_of.items() if master == "grc_range"}
    north = max(box[3] for box in partitions.values())
    south = min(box[1] for box in partitions.values())
    core = stage.core
    print("Partitions: " + "; ".join(f"{inst} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
                                      for inst, box in sorted(partitions.items())) + " um.")
    print(f"Core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um. The strip is the core above y = {north:.2f} um, "
          f"{core[3] - north:.2f} um high; report utilisation_pct {level.report['utilisation_pct']:.2f} counts the whole core with the partitions.")
    print()

    # Sum rows, hard blockages, cells and fill by region
    def region(box):
        if box[1] >= north:
            return "strip"
        if box[3] <= south:
            return "south margin"
        return "channels"

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    hard = [blockage for blockage in stage.blockages if not blockage[4]]
    for row in stage.rows:
        entry = rows[region(row)]
        entry[0] += 1
        entry[1] += (row[2] - row[0]) * (row[3] - row[1])
        spans = sorted((max(row[0], blockage[0]), min(row[2], blockage[2])) for blockage in hard
                       if blockage[1] < row[3] and row[1] < blockage[3] and blockage[0] < row[2] and row[0] < blockage[2])
        covered, edge = 0.0, row[0]
        for left, right in spans:
            left = max(left, edge)
            if right > left:
                covered += right - left
                edge = right
        entry[2] += covered * (row[3] - row[1])
    for inst in level.master_of:
        if level.placed(inst):
            entry = rows[region(stage.boxes[inst])]
            entry[3] += 1
            entry[4] += level.area(inst)
    for fill in stage.fills:
        rows[region(fill)][5] += (fill[2] - fill[0]) * (fill[3] - fill[1])
    body = []
    for name in ("strip", "channels", "south margin"):
        entry = rows[name]
        free = entry[1] - entry[2]
        body.append([name, number(entry[0]), number(entry[1], 1), number(entry[2], 1), number(free, 1), number(entry[3]),
                     number(entry[4], 1), number(entry[5], 1), number(100 * entry[4] / free, 1) if free else "-"])
    table(f"Rows of {level.name} outside the partitions",
          ["region", "rows", "row area um2", "under hard blockage", "free um2", "cells", "cell area um2", "fill um2", "utilization %"], body)


# Ties

def ties_table(levels):
    body = []
    for level in levels:
        flops = [inst for inst, kind in level.kind.items() if kind == "flop"]
        own = shared = driven = 0
        for flop in flops:
            net = dict(level.inputs[flop]).get("RESET_B")
            driver = level.driver.get(net, ("", ""))[0]
            if level.master_of.get(driver) != "sg13g2_tiehi":
                driven += 1
            elif len([load for load, _ in level.loads[net] if load]) == 1:
                own += 1
            else:
                shared += 1
        ties = [inst for inst, kind in level.kind.items() if kind == "tie"]
        served = collections.Counter()
        for inst in ties:
            loads = [(load, pin) for _, net in level.outputs[inst] for load, pin in level.loads[net]]
            if all(pin == "RESET_B" and level.kind.get(load) == "flop" for load, pin in loads):
                served[f"{level.master_of[inst][7:]} to RESET_B"] += 1
            elif all(level.kind.get(load) == "macro" for load, _ in loads):
                served[f"{level.master_of[inst][7:]} to SRAM pins"] += 1
            else:
                served[f"{level.master_of[inst][7:]} to other pins"] += 1
        area = sum(level.area(inst) for inst in ties)
        body.append([level.name, number(len(flops)), number(own), number(shared), number(driven), number(len(ties)),
                     ", ".join(f"{name} {number(count)}" for name, count in ranked(served)), number(area, 1),
                     number(100 * area / level.report["cell_area_um2"], 1), f"{sum(level.power[inst] for inst in ties) * 1e3:.4f}"])
    table("Tie cells and flop resets",
          ["level", "flops", "RESET_B on own tiehi", "on a shared tiehi", "driven RESET_B", "tie cells", "tie cells by load",
           "tie area um2", "% of cell area", "tie power mW"], body)


def main():
    if "--dump" in sys.argv:
        words = sys.argv[sys.argv.index("--dump") + 1:]
        dump([(words[index], words[index + 1], words[index + 2] == "1") for index in range(0, len(words), 3)])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default=RUN, help="build folder of the run")
    parser.add_argument("--partition-signoff", help="default RUN/signoff/grc_range")
    parser.add_argument("--top-signoff", help="default RUN/signoff/pecten_grc_eco where the run has release 1.1's ECO sign-off, else RUN/signoff/pecten_grc")
    parser.add_argument("--partition-results", help="default RUN/grc_range/results/ihp-sg13g2/grc_range")
    parser.add_argument("--top-results", help="default RUN/pecten_grc/results/ihp-sg13g2/pecten_grc")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    partition_signoff = arguments.partition_signoff or os.path.join(arguments.run, "signoff/grc_range")
    eco_signoff = os.path.join(arguments.run, "signoff/pecten_grc_eco")
    top_signoff = arguments.top_signoff or (eco_signoff if os.path.isdir(eco_signoff)
                                            else os.path.join(arguments.run, "signoff/pecten_grc"))
    partition_results = arguments.partition_results or os.path.join(arguments.run, "grc_range/results/ihp-sg13g2/grc_range")
    top_results = arguments.top_results or os.path.join(arguments.run, "pecten_grc/results/ihp-sg13g2/pecten_grc")

    # Read the final databases and every stage
    levels = []
    histories = []
    for name, signoff, results, stages in (("grc_range", partition_signoff, partition_results, PARTITION_STAGES),
                                          ("pecten_grc", top_signoff, top_results, TOP_STAGES)):
        # A stage that the run did not build (out_count is release 1.1's) is named and left out
        absent = [stage for stage, path in stages if not os.path.exists(os.path.join(results, path))]
        if absent:
            progress(f"{name}: no {', '.join(absent)} in this run")
            print(f"{name}: stages not in this run, left out: {', '.join(absent)}")
        stages = [(stage, path) for stage, path in stages if stage not in absent]
        jobs = [("final", os.path.join(signoff, "layout/final.odb"), True)]
        jobs += [(stage, os.path.join(results, path), False) for stage, path in stages if path.endswith(".odb")]
        progress(f"reading {len(jobs)} databases of {name} in openroad")
        databases = read_databases(arguments.openroad, jobs)
        history = []
        for stage, path in stages:
            if path.endswith(".v"):
                progress(f"reading {os.path.join(results, path)}")
                history.append((stage, read_synthesis(os.path.join(results, path))))
            else:
                history.append((stage, databases[stage].instances))
        progress(f"reading the power and clock groups of {name}")
        level = Level(name, databases["final"], signoff, levels[0].report["power_mw"] if levels else 0.0)
        progress(f"attributing the cells of {name}")
        attribute(level)
        levels.append(level)
        histories.append(history)
    partition, top = levels

    # Print the tables
    print(f"Read: {partition_signoff}, {top_signoff}, {partition_results}, {top_results}")
    print()
    for level in levels:
        power_groups(level)
    for level in levels:
        units_table(level)
    for level in levels:
        cell_types(level)
    firsts = [buffer_origins(level, history) for level, history in zip(levels, histories)]
    progress("following the hold buffers")
    hold_buffers(partition, *firsts[0], read_timing(partition_signoff))
    hold_buffers(top, *firsts[1], read_timing(top_signoff), port_clocks(partition))
    strip_table(top)
    ties_table(levels)
    progress("done")


if __name__ == "__main__":
    main()
