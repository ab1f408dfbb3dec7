#!/usr/bin/env python3
"""Build repeat check"""

import argparse
import hashlib
import sys
from pathlib import Path

BASE = [
    ("synth", "base/1_2_yosys.v"),
    ("floorplan", "base/2_floorplan.odb"),
    ("place", "base/3_6_place_repair_timing.odb"),
    ("scan", "base/3_place.odb"),
    ("cts", "base/4_1_cts.odb"),
    ("grt", "base/5_1_grt.odb"),
    ("route", "base/5_route.odb"),
    ("finish", "base/6_final.v"),
    ("finish", "base/6_final_slow.spef"),
]
ECO_STAGES = {"grc_range": ["eco", "tap"], "pecten_grc": ["eco", "eco2", "eco3", "eco4"]}


def stages(level):
    outputs = list(BASE)
    for stage in ECO_STAGES[level]:
        outputs += [(stage, f"{stage}/6_final.v"), (stage, f"{stage}/6_final_slow.spef")]
    final = ECO_STAGES[level][-1]
    outputs.append((final, f"{final}/6_final_fast.spef"))
    return outputs


# Netlists and databases must match byte for byte, and parasitics apart from their date line.
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.suffix == ".spef":
            for line in handle:
                if not line.startswith(b"*DATE"):
                    hasher.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="build folder")
    parser.add_argument("second", type=Path, help="build folder")
    parser.add_argument("--level", action="append", choices=sorted(ECO_STAGES), help="default: both levels")
    arguments = parser.parse_args()

    failed = False
    for level in arguments.level or sorted(ECO_STAGES):
        print(f"build repeat: {level}", flush=True)
        first_difference = None
        for stage, name in stages(level):
            paths = [folder / level / "results/ihp-sg13g2" / level / name for folder in (arguments.first, arguments.second)]
            missing = [str(path) for path in paths if not path.exists()]
            if missing:
                print(f"  {stage:10s} {name:32s} MISSING {', '.join(missing)}")
                failed = True
                continue
            same = digest(paths[0]) == digest(paths[1])
            print(f"  {stage:10s} {name:32s} {'equal' if same else 'DIFFERS'}", flush=True)
            if not same and first_difference is None:
                first_difference = stage
        if first_difference:
            print(f"  first difference at stage {first_difference}")
            failed = True

    print(f"build repeat: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
