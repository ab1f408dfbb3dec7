"""Partition floorplan and scan check"""

import argparse
import re
import sys

import odb

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LANE_PORTS = re.compile(r"adc_(clk|ovr|data\[\d+\])$")
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
HALO = 10.0
CHANNEL = (95.0, 110.0)
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failures += 1


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan database (start utilization)")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", nargs="+", required=True, help="flow settings of the partition")
    arguments = parser.parse_args()
    check = Checker()

    # Start utilization on the floorplan
    print(f"reading {arguments.floorplan}")
    start = utilization(load(arguments.floorplan))
    check.expect("start utilization", abs(start - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{start:.1f}% (target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f})")

    print(f"reading {arguments.placed}")
    block = load(arguments.placed)
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"note  placed utilization: {utilization(block):.1f}%")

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
            check.expect(f"{inst.getName()} fixed", inst.isFixed(), inst.getPlacementStatus())
        channel = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        check.expect("pin channel", CHANNEL[0] <= channel <= CHANNEL[1], f"{channel:.1f} um between the pin edges")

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
        if term.getSigType() in ("POWER", "GROUND"):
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
    print(f"note  scan chains: {stitched} flops have scan_en on their SCE pin; the chains are not stitched yet, so their count is not checked")

    # Routing layers
    settings = read_settings(arguments.config)
    check.expect("signal layers", settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    check.expect("scan before the grid", "scan_replace" in settings.get("POST_FLOORPLAN_TCL", ""),
                 f"POST_FLOORPLAN_TCL = {settings.get('POST_FLOORPLAN_TCL')}")
    check.expect("placement not timing driven", settings.get("GPL_TIMING_DRIVEN") == "0",
                 f"GPL_TIMING_DRIVEN = {settings.get('GPL_TIMING_DRIVEN')}")
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  if term.getSigType() not in ("POWER", "GROUND") for pin in term.getBPins() for box in pin.getBoxes()}
    highest = max(order.index(name) for name in pin_layers)
    check.expect("signal pin layers", highest <= order.index(TOP_SIGNAL_LAYER), f"highest signal pin on {order[highest]}")
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        layers = {box.getTechLayer().getName() for pin in (term.getBPins() if term else []) for box in pin.getBoxes()}
        check.expect(f"{net_name} pins", layers == {SUPPLY_PIN_LAYER}, f"on {sorted(layers)}")

    print(f"{check.failures} failures")
    sys.exit(1 if check.failures else 0)


main()
