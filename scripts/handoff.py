#!/usr/bin/env python3
"""Hand-off views of both levels"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEW_ORDER = ["layout", "abstract", "timing", "netlist", "parasitics", "constraints"]


def log(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


class HandOff:
    def __init__(self, staging):
        self.staging = staging
        self.rows = []
        self.errors = []
        self.sources = {}

    def error(self, message):
        print(f"handoff: error: {message}", flush=True)
        self.errors.append(message)

    def add(self, view, level, source, name, pattern, head=None):
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            self.error(f"{level} {view}: {shown(source)} is missing or empty")
            return
        with open(source, errors="replace") as text:
            content = text.read(head) if head else text.read()
        if not re.search(pattern, content, re.MULTILINE):
            self.error(f"{level} {view}: {shown(source)} does not hold {level}")
            return
        target = self.staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.record(view, level, name, source)

    def record(self, view, level, name, source):
        self.rows.append((view, level, name, sha256(self.staging / name), shown(source)))
        self.sources[Path(source).resolve()] = level
        log(f"{level} {view}: {name}")


def merge_gds(handoff, level, results, partitions):
    # Merge the SRAMs, and the partitions already collected, into the level's final GDS
    macro_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "gds"
    name = f"{level}.gds"
    command = [sys.executable, str(ROOT / "scripts" / "merge_gds.py"), str(results / "6_final.gds"),
               "--def", str(results / "6_final.def"), "--macro-dir", str(macro_dir), "--out", str(handoff.staging / name)]
    for partition in partitions:
        command += ["--partition", str(handoff.staging / f"{partition}.gds")]
    if subprocess.run(command).returncode != 0:
        handoff.error(f"{level} layout: the merge of {shown(results / '6_final.gds')} failed")
        return
    handoff.record("layout", level, name, results / "6_final.gds")


def collect(handoff, level, results, build, name):
    views = build / level / "views"
    handoff.add("abstract", level, views / f"{level}.lef", f"{level}.lef", rf"^MACRO {level}\s*$")
    for corner in ["slow", "typ", "fast"]:
        handoff.add("timing", level, views / f"{level}_{corner}.lib", f"{level}_{corner}.lib", rf'^\s*cell\s*\(\s*"?{level}"?\s*\)')
    # Take the netlist and the parasitics that sign-off wrote from the final database
    # The flow's own netlist leaves out the antenna diodes, which the extraction names, so the two would not annotate.
    handoff.add("netlist", level, build / "signoff" / name / "layout" / "final.v", f"{level}.v", rf"^module {level}\b")
    parasitics = build / "signoff" / name / "parasitics"
    for corner in ["slow", "fast"]:
        found = sorted(parasitics.glob(f"{corner}_*.spef"))
        if len(found) != 1:
            handoff.error(f"{level} parasitics: {len(found)} files match {shown(parasitics)}/{corner}_*.spef")
            continue
        handoff.add("parasitics", level, found[0], f"{level}_{corner}.spef", rf'^\*DESIGN "{level}"', head=4096)

    # Take every mode's constraints from the sign-off configuration
    with open(ROOT / "signoff" / f"{name}.toml", "rb") as configuration:
        modes = tomllib.load(configuration).get("mode", [])
    if not modes:
        handoff.error(f"{level} constraints: signoff/{name}.toml names no mode")
    for mode in modes:
        for sdc in mode.get("sdc", []):
            handoff.add("constraints", level, ROOT / sdc, f"constraints/{Path(sdc).name}", r"create_clock")


def check_signoff(handoff, level, results, build, name):
    # Hold the handed-off files to the hashes that the last sign-off run of the level read
    report_path = build / "signoff" / name / "report.json"
    if not report_path.is_file():
        handoff.error(f"{level}: no sign-off report at {shown(report_path)}, so its parasitics cannot be traced")
        return "none"
    with open(report_path) as report_file:
        report = json.load(report_file)
    inputs = {(ROOT / name).resolve(): digest for name, digest in report.get("inputs", {}).items()}
    database = (results / "6_final.odb").resolve()
    if database not in inputs:
        handoff.error(f"{level}: sign-off did not read {shown(results / '6_final.odb')}, so its parasitics belong to another database")
    for path, digest in inputs.items():
        if (path == database or path in handoff.sources) and path.is_file() and sha256(path) != digest:
            handoff.error(f"{level}: {shown(path)} changed after the sign-off run that extracted the parasitics")
    return report.get("verdict", "unknown")


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: error: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=RESULTS", help="a partition and its final results folder")
    parser.add_argument("--top", required=True, metavar="LEVEL=RESULTS", help="the top and its final results folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=NAME", help="a level judged under another sign-off configuration")
    arguments = parser.parse_args()
    levels = []
    for entry in arguments.partition + [arguments.top]:
        if "=" not in entry:
            parser.error(f"{entry} is not LEVEL=RESULTS")
        level, results = entry.split("=", 1)
        levels.append((level, Path(results)))
    partitions = [level for level, _ in levels[:-1]]
    names = {}
    for entry in arguments.signoff:
        level, separator, name = entry.partition("=")
        if not separator or level not in [known for known, _ in levels]:
            parser.error(f"--signoff {entry} is not LEVEL=NAME for a level that is handed off")
        names[level] = name
    if "PDK_ROOT" not in os.environ:
        sys.exit("handoff: error: PDK_ROOT is not set")

    # Record the commit and any local changes
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    # Build in a fresh folder, and put it in place only when every view is there
    staging = arguments.out.with_name(arguments.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    handoff = HandOff(staging)

    # Collect each level, partitions first
    verdicts = {}
    for index, (level, results) in enumerate(levels):
        log(f"collecting {level} from {shown(results)}")
        merge_gds(handoff, level, results, partitions if index == len(levels) - 1 else [])
        name = names.get(level, level)
        collect(handoff, level, results, arguments.build, name)
        verdicts[level] = check_signoff(handoff, level, results, arguments.build, name)
    if handoff.errors:
        shutil.rmtree(staging)
        sys.exit(f"handoff: {len(handoff.errors)} views missing or out of date, {shown(arguments.out)} left as it was")

    # Write the manifest
    level_order = [level for level, _ in reversed(levels)]
    rows = sorted(handoff.rows, key=lambda row: (level_order.index(row[1]), VIEW_ORDER.index(row[0])))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    with open(staging / "manifest.txt", "w") as manifest:
        manifest.write(f"# Hand-off of {levels[-1][0]}\n")
        manifest.write(f"# commit {commit}\n")
        manifest.write(f"# local changes: {' '.join(changed) if changed else 'none'}\n")
        manifest.write(f"# sign-off verdict: {', '.join(f'{level} {verdict}' for level, verdict in verdicts.items())}\n")
        manifest.write("# view, level, file, sha256, source\n")
        for row in rows:
            manifest.write("  ".join(value.ljust(widths[column]) if column < 3 else value for column, value in enumerate(row)).rstrip() + "\n")
    if changed:
        log(f"the working tree differs from {commit[:12]} in {len(changed)} files, listed in the manifest")

    # Replace the previous hand-off
    shutil.rmtree(arguments.out, ignore_errors=True)
    staging.rename(arguments.out)
    log(f"wrote {len(rows)} views and the manifest to {shown(arguments.out)}")


if __name__ == "__main__":
    main()
