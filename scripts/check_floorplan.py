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


def check_partition_layout(check, block, routed):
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
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check.expect("scan flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops {plain[:3]}")
    stitched = sum(1 for inst in flops if inst.findITerm("SCE") and inst.findITerm("SCE").getNet()
                   and inst.findITerm("SCE").getNet().getName() == "scan_en")
    print(f"note  scan chains: {stitched} flops have scan_en on their SCE pin; the chains are not checked here")

    check_layers(check, block, PARTITION, routed)


def check_top_layout(check, block, routed):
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

    check_layers(check, block, TOP, routed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=PARTITION, choices=sorted(HIGHEST_SIGNAL_LAYER), help="partition or top")
    parser.add_argument("--floorplan", required=True, help="floorplan database")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--final", help="routed database")
    parser.add_argument("--config", nargs="+", required=True, help="flow settings of the level")
    arguments = parser.parse_args()
    check = Checker()

    if arguments.level == PARTITION:
        # Start utilization on the floorplan
        start = utilization(load(arguments.floorplan))
        check.expect("start utilization", abs(start - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                     f"{start:.1f}% (target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f})")

        # Placed and routed partition
        if arguments.placed:
            check_partition_layout(check, load(arguments.placed), routed=False)
        if arguments.final:
            check_partition_layout(check, load(arguments.final), routed=True)
    else:
        # Top floorplan and routed top
        check_top_layout(check, load(arguments.floorplan), routed=False)
        if arguments.placed:
            check_top_layout(check, load(arguments.placed), routed=False)
        if arguments.final:
            check_top_layout(check, load(arguments.final), routed=True)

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
