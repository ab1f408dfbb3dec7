#!/usr/bin/env python3
"""Synthesis cell count"""

import argparse
import re
import sys

SCAN_FLOP_AREA = {"sg13g2_dfrbpq_1": 63.504, "sg13g2_dfrbp_1": 68.9472}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="Yosys stat report of the first synthesis")
    parser.add_argument("--utilization", type=float, default=0.53)
    arguments = parser.parse_args()

    # Read the cell table
    cells = {}
    with open(arguments.stat) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", line)
            if match:
                if match.group(3) != "cells":
                    cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit(f"no cells found in {arguments.stat}")

    # Split buffers, flops and macros from the logic
    macro_area = sum(area for name, (count, area) in cells.items() if not name.startswith("sg13g2_"))
    buffer_count = sum(count for name, (count, area) in cells.items() if name.startswith("sg13g2_buf_"))
    buffer_area = sum(area for name, (count, area) in cells.items() if name.startswith("sg13g2_buf_"))
    flop_count = sum(count for name, (count, area) in cells.items() if name in SCAN_FLOP_AREA)
    scan_growth = sum(count * SCAN_FLOP_AREA[name] - area for name, (count, area) in cells.items() if name in SCAN_FLOP_AREA)
    standard = {name: value for name, value in cells.items() if name.startswith("sg13g2_")}
    cell_count = sum(count for count, area in standard.values()) - buffer_count
    cell_area = sum(area for count, area in standard.values()) - buffer_area + scan_growth

    # Report the figures for the outline
    print(f"standard cells without ABC buffers: {cell_count}")
    print(f"ABC buffers: {buffer_count} ({buffer_area:.0f} um2)")
    print(f"flops: {flop_count}")
    print(f"standard cell area with scan flops, without buffers: {cell_area:.0f} um2")
    print(f"macro area: {macro_area:.0f} um2")
    core_area = (cell_area + macro_area) / arguments.utilization
    print(f"core area at {arguments.utilization:.0%} start utilization: {core_area:.0f} um2")


if __name__ == "__main__":
    main()
