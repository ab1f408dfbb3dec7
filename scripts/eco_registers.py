#!/usr/bin/env python3
"""ECO register comparison"""

import argparse
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)")
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+ \\?(\S+?)_gold(?: \[(\d+)\])?\s")


def design_files(path):
    return [name for name in json.load(open(path))["files"] if not name.endswith("/grc_range.sv")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-design", default="design.json")
    parser.add_argument("--eco-design", required=True)
    parser.add_argument("--eco-netlist", required=True, help="yosys JSON of the synthesized ECO netlist")
    parser.add_argument("--partition-lib", required=True)
    parser.add_argument("--script", default="flow/pecten_grc/eco_compare.tcl")
    parser.add_argument("--report", required=True, help="equivalence status written by yosys")
    parser.add_argument("--out", required=True, help="changed registers, one name a line")
    args = parser.parse_args()

    # Compare the elaborated designs
    environment = dict(os.environ, PARTITION_LIB=args.partition_lib, OUT=args.report,
                       RELEASE_FILES=" ".join(design_files(args.release_design)),
                       ECO_FILES=" ".join(design_files(args.eco_design)))
    print("eco registers: proving release 1.0 and the ECO equal signal by signal")
    result = subprocess.run(["yosys", "-q", "-c", args.script], env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:], file=sys.stderr)
        sys.exit("eco registers: yosys failed")
    lines = open(args.report).read().splitlines()
    summary = [line.strip() for line in lines if "proven and" in line]
    if len(summary) != 1:
        sys.exit(f"eco registers: no summary line in {args.report}")
    print(f"eco registers: {summary[0]}")

    # Keep the unproven signals that are registers of the synthesized ECO
    netlist = json.load(open(args.eco_netlist))
    module = next(module for module in netlist["modules"].values() if module.get("attributes", {}).get("top"))
    registers = {name.split("$_")[0] for name, cell in module["cells"].items() if SEQUENTIAL.match(cell["type"])}
    unproven = set()
    for line in lines:
        if "Unproven" not in line:
            continue
        match = UNPROVEN.match(line)
        if not match:
            sys.exit(f"eco registers: unparsed line: {line}")
        unproven.add(match.group(1) + (f"[{match.group(2)}]" if match.group(2) else ""))
    changed = sorted(unproven & registers)
    print(f"eco registers: {len(unproven)} signals not proven equal, {len(changed)} of them registers")
    for name in changed:
        print(f"  {name}")
    if not changed:
        sys.exit("eco registers: no register changed, so the ECO has nothing to do")
    with open(args.out, "w") as out:
        out.write("".join(name + "\n" for name in changed))


if __name__ == "__main__":
    main()
