"""Floorplan and scan check"""

import argparse
import collections
import os
import re
import sys

import odb

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PARTITION = "grc_range"
TOP = "pecten_grc"
PARTITION_COUNT = 4
LANE_PORTS = re.compile(r"adc_(clk|ovr|data\[\d+\])$")
TOP_LANE_PORTS = re.compile(r"adc_(?:clk|ovr|data)(\d+)(?:\[\d+\])?$")
LANE_PINS = 16
NORTH_GROUPS = (
    ("output", re.compile(r"out_(data\[\d+\]|valid)$")),
    ("reset", re.compile(r"(core|ring)_rst_n$")),
    ("clock", re.compile(r"(core|ring)_clk$")),
    ("ring", re.compile(r"ring_")),
    ("scan and test", re.compile(r"scan_|test_mode$")),
)
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
HALO = 10.0
PIN_CHANNEL = (95.0, 110.0)
OUTLINE_RATIO = (2.45, 2.55)
PARTITION_CHANNEL = 50.0
HIGHEST_SIGNAL_LAYER = {PARTITION: "Metal5", TOP: "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = "sg13g2_sdf"
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
CHAIN_BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
RESET_PINS = ("RESET_B", "SET_B")
CHAIN_SETTING = re.compile(r"(\w+):(\d+(?:,\d+)*)$")
REPORT_HEADER = re.compile(r"chain\s+clock\s+flops\s+wire, um\s+first and last flop$")
REPORT_ROW = re.compile(r"(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$")
REPORT_KEPT = re.compile(r"kept out:\s*(.*)$")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failures += 1


def load(path):
    print(f"reading {path}")
    if not os.path.isfile(path):
        print(f"FAIL  database: {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_supply(net_or_term):
    return net_or_term.getSigType() in ("POWER", "GROUND")


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * cell_area / core_area


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def routing_layers(block):
    return [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def signal_shape_layers(block):
    layers = collections.Counter()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if is_supply(net):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechVia().getTopLayer() if box.isVia() and box.getTechVia() else box.getTechLayer()
                layers[layer.getName()] += 1
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.TECH_VIA:
                layers[decoder.getTechVia().getTopLayer().getName()] += 1
            elif opcode == odb.dbWireDecoder.VIA:
                layers[decoder.getVia().getTopLayer().getName()] += 1
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
                layers[decoder.getLayer().getName()] += 1
            opcode = decoder.next()
    return layers


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def is_tie(iterm, master_name):
    return isinstance(iterm, odb.dbITerm) and iterm.getInst().getMaster().getName() == master_name


def is_port(term, name):
    return isinstance(term, odb.dbBTerm) and term.getName() == name


# Follow a clock pin back through the tree and the clock gates to its port
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver_of(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source.getName() if source else None
        inputs = [pin for pin in source.getInst().getITerms() if pin.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Follow a net back through buffers and delay cells to the pin that drives it
def source_through_buffers(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver_of(net)
        if not isinstance(source, odb.dbITerm) or not source.getInst().getMaster().getName().startswith(CHAIN_BUFFERS):
            return source
        net = source.getInst().findITerm("A").getNet()
    return None


# Return the sequential cells behind a net, through any logic or through buffers only
def sequential_fanin(net, buffers_only=False):
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver_of(net)
        if not isinstance(source, odb.dbITerm):
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock() or SEQUENTIAL.match(master.getName()):
            found.append(inst)
            continue
        if buffers_only and not master.getName().startswith(CHAIN_BUFFERS):
            continue
        queue.extend(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
    return found


# Find the flops that carry a reset
# These reach an asynchronous reset pin or the named reset pins of a partition, or feed such a flop. Hold repair's
# delay cells (sg13g2_dlygate) count as buffers here, although the stitch step's latch pattern sg13g2_dl* takes them in.
def reset_carriers(block, flops, reset_pins):
    pending = []
    for inst in flops:
        for pin in RESET_PINS:
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm else None
            source = driver_of(net) if net else None
            if source is not None and not (isinstance(source, odb.dbITerm)
                                           and source.getInst().getMaster().getName().startswith("sg13g2_tie")):
                pending.extend(sequential_fanin(net))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for pin in reset_pins:
            iterm = inst.findITerm(pin)
            if iterm and iterm.getNet():
                pending.extend(sequential_fanin(iterm.getNet(), buffers_only=True))
    carriers = {}
    while pending:
        inst = pending.pop()
        if inst.getName() in carriers or not inst.getMaster().getName().startswith(SCAN_FLOP):
            continue
        carriers[inst.getName()] = inst
        pending.extend(sequential_fanin(inst.findITerm("D").getNet()))
    return carriers


def read_chain_plan(check, path):
    print(f"reading {path}")
    if not os.path.isfile(path):
        check.expect("scan settings", False, f"{path} does not exist")
        return None
    settings = read_settings([path])
    plan = []
    for entry in settings.get("SCAN_CHAINS", "").split():
        match = CHAIN_SETTING.match(entry)
        if not match:
            check.expect("scan settings", False, f"SCAN_CHAINS entry {entry!r} is not clock:index,index")
            return None
        plan.append((match.group(1), [int(index) for index in match.group(2).split(",")]))
    indices = [index for _, chain_indices in plan for index in chain_indices]
    check.expect("scan settings", plan and len(indices) == len(set(indices)),
                 f"SCAN_CHAINS = {settings.get('SCAN_CHAINS')}, SCAN_RESET_PINS = {settings.get('SCAN_RESET_PINS', 'none')}")
    if not plan or len(indices) != len(set(indices)):
        return None
    return plan, settings.get("SCAN_RESET_PINS", "").split()


def read_stitch_report(check, path):
    print(f"reading {path}")
    if not os.path.isfile(path):
        check.expect("stitch report", False, f"{path} does not exist")
        return None
    rows = {}
    kept = None
    unparsed = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    if not lines or not REPORT_HEADER.match(lines[0].strip()):
        unparsed.append(1)
    for number, line in enumerate(lines[1:], 2):
        row = REPORT_ROW.match(line.strip())
        kept_line = REPORT_KEPT.match(line.strip())
        if row and int(row.group(1)) not in rows:
            rows[int(row.group(1))] = {"clock": row.group(2), "length": int(row.group(3)),
                                       "first": row.group(5), "last": row.group(6)}
        elif kept_line and kept is None:
            kept = {name for name in kept_line.group(1).split(", ") if name}
        elif line.strip():
            unparsed.append(number)
    problems = [f"unparsed lines {unparsed[:5]}"] if unparsed else []
    if kept is None:
        problems.append("no kept out line")
    check.expect("stitch report", rows and not problems,
                 ", ".join([f"{len(rows)} chains", f"{len(kept or ())} flops kept out"] + problems))
    return (rows, kept) if rows and not problems else None


# Trace a chain from its scan output back to the port that feeds it
# Each flop's SCD leads back to the previous flop's Q through buffers and hold repair's delay cells, and at the top
# through a partition from its scan_out pin to the scan_in pin of the same index.
def trace_chain(block, index):
    members = []
    crossings = []
    seen = set()
    term = block.findBTerm(f"scan_out[{index}]")
    net = term.getNet() if term else None
    problem = None if term else f"no port scan_out[{index}]"
    start = None
    while problem is None:
        if net is None:
            problem = f"an open pin after {len(members)} flops"
            break
        if net.getName() in seen:
            problem = f"a loop at net {net.getName()}"
            break
        seen.add(net.getName())
        source = driver_of(net)
        if source is None:
            problem = f"undriven net {net.getName()}"
            break
        if isinstance(source, odb.dbBTerm):
            start = source.getName()
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if master.startswith(SCAN_FLOP) and pin == "Q":
            members.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif master.startswith(CHAIN_BUFFERS):
            net = inst.findITerm("A").getNet()
        elif master == PARTITION and re.match(r"scan_out\[\d+\]$", pin):
            crossings.append(f"{inst.getName()} {pin}")
            scan_in = inst.findITerm(pin.replace("scan_out", "scan_in"))
            net = scan_in.getNet() if scan_in else None
        else:
            problem = f"{inst.getName()} ({master}) pin {pin} on net {net.getName()}"
    members.reverse()
    crossings.reverse()
    return {"members": members, "crossings": crossings, "start": start, "problem": problem}


def check_chains(check, block, level, settings_path, report_path):
    plan = read_chain_plan(check, settings_path)
    report = read_stitch_report(check, report_path)
    if plan is None or report is None:
        check.expect("chains", False, "not traced without the scan settings and the stitch report")
        return
    plan, reset_pins = plan
    rows, kept = report

    # Trace each flop's clock
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    print(f"tracing the clocks of {len(flops)} flops")
    clocks = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
    untraced = [name for name, clock in clocks.items() if clock is None]
    check.expect("flop clocks", not untraced, f"{len(untraced)} flops without a traced clock port {untraced[:3]}")

    # Hold the reset carriers out
    carriers = reset_carriers(block, flops, reset_pins)
    loose = [name for name, inst in carriers.items()
             if not all(inst.findITerm(pin).getNet() and is_tie(driver_of(inst.findITerm(pin).getNet()), "sg13g2_tielo")
                        for pin in ("SCE", "SCD"))]
    unlisted = sorted(set(carriers) - kept)
    unexplained = sorted(kept - set(carriers))
    check.expect("chain exemptions", not unlisted and not unexplained and not loose,
                 f"{len(carriers)} reset carriers {sorted(carriers)[:5]}, stitch report keeps out {len(kept)}, "
                 f"{len(unlisted)} not in the report {unlisted[:3]}, {len(unexplained)} in the report alone {unexplained[:3]}, "
                 f"{len(loose)} without SCE and SCD tied low {loose[:3]}")

    # Derive each chain's length from the split of its clock's flops
    planned = {}
    chain_clock = {}
    for clock, indices in plan:
        count = sum(1 for name in clocks if clocks[name] == clock and name not in carriers)
        for k, index in enumerate(indices):
            planned[index] = (k + 1) * count // len(indices) - k * count // len(indices)
            chain_clock[index] = clock
        print(f"note  {clock}: {count} chain flops split into chains {', '.join(map(str, indices))}")

    # Number the chains through the partitions by lane
    partition_chains = {}
    for inst in block.getInsts():
        match = re.match(r"u_range(\d+)$", inst.getName())
        if inst.getMaster().getName() != PARTITION or not match:
            continue
        pins = [int(pin.group(1)) for term in inst.getMaster().getMTerms()
                for pin in [re.match(r"scan_in\[(\d+)\]$", term.getName())] if pin]
        for pin in pins:
            partition_chains[int(match.group(1)) * len(pins) + pin] = f"{inst.getName()} scan_out[{pin}]"
    ports = {int(match.group(1)) for term in block.getBTerms()
             for match in [re.match(r"scan_(?:in|out)\[(\d+)\]$", term.getName())] if match}
    expected = set(planned) | set(partition_chains)
    check.expect("chain ports", ports == expected and not set(planned) & set(partition_chains),
                 f"scan ports for chains {min(ports, default=0)} to {max(ports, default=0)}, "
                 f"{len(planned)} chains of {level}'s own flops, {len(partition_chains)} through partitions")

    # Trace every chain
    placed = collections.Counter()
    print(f"tracing {len(expected)} chains from their scan_out ports")
    for index in sorted(expected):
        chain = trace_chain(block, index)
        members = chain["members"]
        placed.update(inst.getName() for inst in members)
        faults = []
        if chain["problem"]:
            faults.append(f"stops at {chain['problem']}")
        elif chain["start"] != f"scan_in[{index}]":
            faults.append(f"starts at {chain['start']}")
        strangers = [inst.getName() for inst in members if clocks.get(inst.getName()) != chain_clock.get(index)]
        if strangers and index in planned:
            faults.append(f"{len(strangers)} flops on another clock {strangers[:2]}")
        held = [inst.getName() for inst in members if inst.getName() in carriers]
        if held:
            faults.append(f"reset carriers on the chain {held[:2]}")
        no_enable = [inst.getName() for inst in members
                     if not is_port(source_through_buffers(inst.findITerm("SCE").getNet()), "scan_en")]
        if no_enable:
            faults.append(f"{len(no_enable)} flops without scan_en on SCE {no_enable[:2]}")
        if index in partition_chains:
            expected_crossing = [partition_chains[index]]
            if chain["crossings"] != expected_crossing or members:
                faults.append(f"passes {chain['crossings']} and {len(members)} top flops, "
                              f"planned {expected_crossing} alone")
            check.expect(f"chain {index}", not faults,
                         f"scan_in[{index}] through {', '.join(chain['crossings']) or 'no partition'} to scan_out[{index}]"
                         f"{', ' + '; '.join(faults) if faults else ''}")
            continue
        row = rows.get(index)
        if row is None:
            faults.append("missing from the stitch report")
        else:
            if row["clock"] != chain_clock[index]:
                faults.append(f"stitch report clock {row['clock']}")
            ends = (members[0].getName(), members[-1].getName()) if members else ("none", "none")
            if ends != (row["first"], row["last"]):
                faults.append(f"first and last flop {' ... '.join(ends)}, stitch report {row['first']} ... {row['last']}")
        if chain["crossings"]:
            faults.append(f"passes {chain['crossings']}")
        if len(members) != planned[index] or (row and row["length"] != planned[index]):
            faults.append("length off the plan")
        check.expect(f"chain {index}", not faults,
                     f"{len(members)} flops on {chain_clock[index]} from {chain['start'] or 'no port'} to scan_out[{index}], "
                     f"planned {planned[index]}, stitch report {row['length'] if row else 'none'}"
                     f"{', ' + '; '.join(faults) if faults else ''}")
    extra = sorted(set(rows) - set(planned))
    if extra:
        check.expect("stitch report chains", False, f"chains {extra} are not in SCAN_CHAINS")

    # Check that every flop is on exactly one chain
    missing = sorted(name for name in clocks if name not in carriers and name not in placed)
    repeated = sorted(name for name, count in placed.items() if count > 1)
    check.expect("chain coverage", not missing and not repeated,
                 f"{len(placed)} of {len(flops) - len(carriers)} flops on the chains, {len(missing)} on none {missing[:3]}, "
                 f"{len(repeated)} on more than one {repeated[:3]}")


def check_layers(check, block, level, routed):
    order = routing_layers(block)
    limit = HIGHEST_SIGNAL_LAYER[level]

    # Signal pins
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  if not is_supply(term) for pin in term.getBPins() for box in pin.getBoxes()}
    highest = max((order.index(name) for name in pin_layers), default=None)
    check.expect("signal pin layers", highest is not None and highest <= order.index(limit),
                 f"highest signal pin on {order[highest] if highest is not None else 'no layer'}, limit {limit}")

    # Signal wires and vias
    if routed:
        layers = signal_shape_layers(block)
        above = {name: count for name, count in layers.items() if order.index(name) > order.index(limit)}
        check.expect("signal wires and vias", layers and not above,
                     f"{sum(layers.values())} wire records on {', '.join(name for name in order if name in layers) or 'no layer'}, "
                     f"{sum(above.values())} above {limit} {above}")

    # Supply pins
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        layers = {box.getTechLayer().getName() for pin in (term.getBPins() if term else []) for box in pin.getBoxes()}
        check.expect(f"{net_name} pins", layers == {SUPPLY_PIN_LAYER}, f"on {sorted(layers)}")


def check_partition_layout(check, block, routed, scan=None):
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"note  utilization: {utilization(block):.1f}%")

    # SRAM strip
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                   key=lambda inst: inst.getBBox().yMin())
    check.expect("SRAM count", len(srams) == 2, f"{len(srams)} macros")
    if len(srams) == 2:
        lower, upper = srams
        check.expect("lower SRAM orientation", lower.getOrient() == "MX", f"{lower.getName()} {lower.getOrient()}")
        check.expect("upper SRAM orientation", upper.getOrient() == "R0", f"{upper.getName()} {upper.getOrient()}")
        for inst in srams:
            check.expect(f"{inst.getName()} west edge", abs(inst.getBBox().xMin() - core.xMin()) <= block.getDbUnitsPerMicron(),
                         f"x = {microns(block, inst.getBBox().xMin()):.2f} um, core at {microns(block, core.xMin()):.2f} um")
            # Check the lock on the placed database only, because the routed one no longer marks the macros fixed.
            if not routed:
                check.expect(f"{inst.getName()} fixed", inst.isFixed(), inst.getPlacementStatus())
        channel = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        check.expect("pin channel", PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1], f"{channel:.1f} um between the pin edges")

    # Keep-outs around the macros
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in srams:
        box = inst.getBBox()
        halo = round(HALO * block.getDbUnitsPerMicron())
        covered = any(area.xMin() <= max(core.xMin(), box.xMin() - halo) and area.yMin() <= box.yMin() - halo
                      and area.xMax() >= box.xMax() + halo and area.yMax() >= box.yMax() + halo for area in blockages)
        check.expect(f"{inst.getName()} keep-out", covered, f"placement blockage of {HALO:.0f} um around the macro")
        intruders = []
        for other in block.getInsts():
            if other.getMaster().isBlock():
                continue
            cell = other.getBBox()
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders.append(other.getName())
        check.expect(f"{inst.getName()} halo", not intruders, f"{len(intruders)} cells inside the halo {intruders[:3]}")

    # Pin sides
    south, north, misplaced = [], [], []
    lane_x = {}
    for term in block.getBTerms():
        if is_supply(term):
            continue
        pins = term.getBPins()
        if not pins:
            misplaced.append(term.getName())
            continue
        box = pins[0].getBBox()
        if LANE_PORTS.match(term.getName()):
            lane_x[term.getName()] = (box.xMin() + box.xMax()) // 2
            (south if box.yMin() == die.yMin() else misplaced).append(term.getName())
        else:
            (north if box.yMax() == die.yMax() else misplaced).append(term.getName())
    check.expect("pin sides", not misplaced, f"{len(south)} lane pins south, {len(north)} north, misplaced {misplaced[:5]}")
    if srams and lane_x:
        strip_edge = max(inst.getBBox().xMax() for inst in srams)
        check.expect("lane in side channel", min(lane_x.values()) > strip_edge,
                     f"lane pins from x = {microns(block, min(lane_x.values())):.1f} um, SRAM strip ends at {microns(block, strip_edge):.1f} um")
        bits = [x for name, x in lane_x.items() if name != "adc_clk"]
        clock = lane_x.get("adc_clk", -1)
        west = sum(1 for x in bits if x < clock)
        check.expect("adc_clk in the middle", abs(2 * west - len(bits)) <= 1,
                     f"adc_clk at x = {microns(block, clock):.1f} um with {west} of {len(bits)} bits to the west")

    # Scan flops
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(SCAN_FLOP)]
    check.expect("scan flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops {plain[:3]}")

    # Scan chains
    if scan:
        check_chains(check, block, PARTITION, *scan)
    else:
        print("note  scan chains: stitched after placement, so they are checked on the final database")

    check_layers(check, block, PARTITION, routed)


def check_top_layout(check, block, routed, scan=None):
    die = block.getDieArea()

    # Outline
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height
    check.expect("outline ratio", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
                 f"{width:,.2f} x {height:,.2f} um is {ratio:.2f}:1 (band {OUTLINE_RATIO[0]:.2f} to {OUTLINE_RATIO[1]:.2f})")

    # Partitions in lane order
    partitions = {}
    strangers = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            match = re.match(r"u_range(\d+)$", inst.getName())
            if match:
                partitions[int(match.group(1))] = inst
            else:
                strangers.append(inst.getName())
    check.expect("partitions", sorted(partitions) == list(range(PARTITION_COUNT)) and not strangers,
                 f"{', '.join(partitions[lane].getName() for lane in sorted(partitions))}, unexpected {strangers}")
    if partitions:
        boxes = [partitions[lane].getBBox() for lane in sorted(partitions)]
        west_to_east = sorted(partitions, key=lambda lane: partitions[lane].getBBox().xMin())
        check.expect("lane order", west_to_east == sorted(partitions),
                     f"west to east {', '.join(partitions[lane].getName() for lane in west_to_east)}")
        rows = {(box.yMin(), box.yMax()) for box in boxes}
        check.expect("one row", len(rows) == 1, f"{len(rows)} distinct y spans")
        south_gap = microns(block, min(box.yMin() for box in boxes) - die.yMin())
        north_gap = microns(block, die.yMax() - max(box.yMax() for box in boxes))
        check.expect("row on the south edge", south_gap < north_gap,
                     f"{south_gap:.2f} um below the row, {north_gap:.2f} um above it")
        orientations = {partitions[lane].getOrient() for lane in partitions}
        check.expect("partition orientation", orientations == {"R0"}, f"{sorted(orientations)}")

        # Channels between partitions
        for west_lane, east_lane in zip(west_to_east, west_to_east[1:]):
            west = partitions[west_lane].getBBox()
            east = partitions[east_lane].getBBox()
            gap = microns(block, east.xMin() - west.xMax())
            crossing = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()
                        and inst.getMaster().getName() != PARTITION
                        and inst.getBBox().xMax() > west.xMax() and inst.getBBox().xMin() < east.xMin()]
            check.expect(f"channel u_range{west_lane} to u_range{east_lane}", 0 < gap <= PARTITION_CHANNEL and not crossing,
                         f"{gap:.2f} um from x = {microns(block, west.xMax()):.2f} um (at most {PARTITION_CHANNEL:.0f}), macros in it {crossing}")

    # Lane pins below their partitions
    lanes = collections.defaultdict(list)
    north = collections.defaultdict(list)
    for term in block.getBTerms():
        if is_supply(term):
            continue
        match = TOP_LANE_PORTS.match(term.getName())
        if match:
            lanes[int(match.group(1))].append(term)
            continue
        group = next((name for name, pattern in NORTH_GROUPS if pattern.match(term.getName())), "other")
        north[group].append(term)
    for lane in range(PARTITION_COUNT):
        terms = lanes.get(lane, [])
        span = partitions[lane].getBBox() if lane in partitions else None
        stray = []
        for term in terms:
            pins = term.getBPins()
            box = pins[0].getBBox() if pins else None
            if (box is None or span is None or box.yMin() != die.yMin()
                    or box.xMin() < span.xMin() or box.xMax() > span.xMax()):
                stray.append(term.getName())
        xs = [microns(block, term.getBPins()[0].getBBox().xCenter()) for term in terms if term.getBPins()]
        extent = f"x = {min(xs):.1f} to {max(xs):.1f} um" if xs else "no placed pin"
        check.expect(f"lane {lane} pins", len(terms) == LANE_PINS and not stray,
                     f"{len(terms)} of {LANE_PINS} pins at {extent} on the south edge under u_range{lane}, misplaced {stray[:5]}")

    # North pins
    for group in [name for name, _ in NORTH_GROUPS] + ["other"]:
        terms = north.get(group, [])
        if group == "other" and not terms:
            continue
        misplaced = [term.getName() for term in terms
                     if not term.getBPins() or term.getBPins()[0].getBBox().yMax() != die.yMax()]
        check.expect(f"{group} pins north", terms and not misplaced,
                     f"{len(terms) - len(misplaced)} of {len(terms)} on the north edge, misplaced {misplaced[:5]}")

    # Scan chains
    if scan:
        check_chains(check, block, TOP, *scan)
    else:
        print("note  scan chains: stitched after placement, so they are checked on the final database")

    check_layers(check, block, TOP, routed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=PARTITION, choices=sorted(HIGHEST_SIGNAL_LAYER), help="partition or top")
    parser.add_argument("--floorplan", required=True, help="floorplan database")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--final", help="routed database")
    parser.add_argument("--config", nargs="+", required=True, help="flow settings of the level")
    parser.add_argument("--scan-settings", help="back-end settings with SCAN_CHAINS, flow/LEVEL/backend.mk by default")
    parser.add_argument("--stitch-report", help="chain report of the stitch step, build/LEVEL/scan/chains.txt by default")
    arguments = parser.parse_args()
    check = Checker()
    scan = (arguments.scan_settings or f"flow/{arguments.level}/backend.mk",
            arguments.stitch_report or f"build/{arguments.level}/scan/chains.txt")

    if arguments.level == PARTITION:
        # Start utilization on the floorplan
        start = utilization(load(arguments.floorplan))
        check.expect("start utilization", abs(start - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                     f"{start:.1f}% (target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f})")

        # Placed and routed partition
        if arguments.placed:
            check_partition_layout(check, load(arguments.placed), routed=False)
        if arguments.final:
            check_partition_layout(check, load(arguments.final), routed=True, scan=scan)
    else:
        # Top floorplan and routed top
        check_top_layout(check, load(arguments.floorplan), routed=False)
        if arguments.placed:
            check_top_layout(check, load(arguments.placed), routed=False)
        if arguments.final:
            check_top_layout(check, load(arguments.final), routed=True, scan=scan)

    # Flow settings
    print(f"reading {' '.join(arguments.config)}")
    settings = read_settings(arguments.config)
    check.expect("signal layers", settings.get("MAX_ROUTING_LAYER") == HIGHEST_SIGNAL_LAYER[arguments.level],
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    check.expect("scan before the grid", "scan_replace" in settings.get("POST_FLOORPLAN_TCL", ""),
                 f"POST_FLOORPLAN_TCL = {settings.get('POST_FLOORPLAN_TCL')}")
    check.expect("placement not timing driven", settings.get("GPL_TIMING_DRIVEN") == "0",
                 f"GPL_TIMING_DRIVEN = {settings.get('GPL_TIMING_DRIVEN')}")

    print(f"{check.failures} failures")
    sys.exit(1 if check.failures else 0)


main()
