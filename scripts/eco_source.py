#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    design = json.loads((root / args.design).read_text())

    # Copy the sources that the design and its bench name
    names = set(design["files"]) | set(design["bench"]["files"]) | {args.design}
    if out.exists():
        shutil.rmtree(out)
    for name in sorted(names):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target)
    print(f"eco source: copied {len(names)} files to {out}")

    # Apply each patch with no fuzz and no offset
    # The patches are made against release 1.0's files, so a hunk that moved means that the sources are not release 1.0's.
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(root / patch)],
            cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or list(out.rglob("*.rej")):
            print(f"eco source: {patch} does not apply cleanly", file=sys.stderr)
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(1)
        print(f"eco source: applied {patch}")

    # Point the copy's design file at the patched sources
    patched = json.loads((out / args.design).read_text())
    prefix = pathlib.Path(os.path.relpath(out.absolute(), root.absolute()))

    def moved(name):
        return str(prefix / name) if (out / name).exists() else name

    patched["files"] = [moved(name) for name in patched["files"]]
    patched["bench"]["files"] = [moved(name) for name in patched["bench"]["files"]]
    (out / args.design).write_text(json.dumps(patched, indent=2) + "\n")
    print(f"eco source: wrote {out / args.design}")


if __name__ == "__main__":
    main()
