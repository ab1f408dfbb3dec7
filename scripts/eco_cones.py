#!/usr/bin/env python3
"""ECO fan-in cones"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)")


def register_base(name):
    return name.split("$_")[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON of the synthesized ECO netlist")
    parser.add_argument("--registers", required=True, help="changed registers, one base name a line")
    parser.add_argument("--out", required=True, help="Tcl file of the cones to copy")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    modules = design["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    module = modules[top]
    cells = module["cells"]
    changed = [line.strip() for line in open(args.registers) if line.strip()]
    print(f"eco cones: {len(changed)} changed registers in {top}, {len(cells)} cells in the netlist")

    # Index each bit's driver
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                driver[bit] = ("cell", name, pin_name)

    def boundary(cell):
        kind = cells[cell]["type"]
        return SEQUENTIAL.match(kind) or not kind.startswith("sg13g2_")

    # Find the changed registers' cells
    by_base = {}
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell["type"]):
            by_base.setdefault(register_base(name), []).append(name)
    registers = []
    for base in changed:
        found = by_base.get(base, [])
        if len(found) != 1:
            sys.exit(f"eco cones: register {base} matches {len(found)} cells of the netlist")
        registers.append(found[0])

    # Walk back from each D pin to registers, partitions, ports and constants
    cone = {}
    references = {}

    def reference(bit):
        if bit in ("0", "1"):
            return f"const {bit}"
        if bit in references:
            return references[bit]
        source = driver.get(bit)
        if source is None:
            sys.exit(f"eco cones: bit {bit} has no driver")
        if source[0] == "port":
            references[bit] = f"port {tcl_word(source[1])}"
        elif boundary(source[1]):
            name = source[1]
            kind = "register" if SEQUENTIAL.match(cells[name]["type"]) else "instance"
            target = register_base(name) if kind == "register" else name
            references[bit] = f"{kind} {tcl_word(target)} {source[2]}"
        else:
            references[bit] = f"net {bit}"
            stack.append(source[1])
        return references[bit]

    stack = []
    sinks = []
    for name in registers:
        bits = cells[name]["connections"]["D"]
        sinks.append((register_base(name), reference(bits[0])))
    while stack:
        name = stack.pop()
        if name in cone:
            continue
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"eco cones: {name} pin {pin} is a bus")
            if cell["port_directions"][pin] == "output":
                pins.append((pin, f"net {bits[0]}"))
            else:
                pins.append((pin, reference(bits[0])))
        cone[name] = (cell["type"], pins)

    # Note the registers that each cell feeds, where the layout script places it
    feeds = {name: set() for name in cone}
    for base, name in zip([base for base, _ in sinks], registers):
        stack = [cells[name]["connections"]["D"][0]]
        seen = set()
        while stack:
            bit = stack.pop()
            source = driver.get(bit)
            if source is None or source[0] != "cell" or source[1] not in cone or source[1] in seen:
                continue
            seen.add(source[1])
            feeds[source[1]].add(base)
            stack.extend(bits[0] for pin, bits in cells[source[1]]["connections"].items()
                         if cells[source[1]]["port_directions"][pin] != "output")

    # Write the cones for the layout script
    kinds = {}
    for kind, _ in cone.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco cones: {len(cone)} cells in the cones of {len(sinks)} registers")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:20s} {count}")
    inputs = sorted({ref for _, pins in cone.values() for _, ref in pins if not ref.startswith("net")}
                    | {ref for _, ref in sinks if not ref.startswith("net")})
    print(f"eco cones: {len(inputs)} inputs from outside the cones")
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the synthesized ECO netlist\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            kind, pins = cone[name]
            connections = " ".join("{" + pin + " {" + ref + "}}" for pin, ref in pins)
            targets = " ".join(tcl_word(base) for base in sorted(feeds[name]))
            out.write(f"  {{{tcl_word(name)} {kind} {{{connections}}} {{{targets}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for base, ref in sinks:
            out.write(f"  {{{tcl_word(base)} {{{ref}}}}}\n")
        out.write("}\n")
    print(f"eco cones: wrote {args.out}")


if __name__ == "__main__":
    main()
