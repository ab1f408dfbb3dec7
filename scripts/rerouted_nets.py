#!/usr/bin/env python3
"""Count the signal nets whose routing differs between two DEFs of one level, such as a routed round's input and output.

Each net of the NETS section is split into its pins and the rest of its statement: its use and its routing (the ROUTED
statement with its NEW segments, in order). A net is 'kept' when both are equal in the two files, 'rerouted' when its
pins are equal and its routing is not, 'changed' when its pins differ, and 'new' or 'removed' when only one file has
it. Special nets are not read.

With --max-rerouted SHARE the script fails when the nets that were rerouted or changed are more than SHARE of the nets
of the first file. A round that routes every net again fails it; a round that routes only around its changes passes.
A DEF without a NETS section, or a net statement that does not parse, fails the script.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def read_nets(path):
    """Return {net: (pins, routing)} from the DEF's NETS section."""
    nets = {}
    in_nets = False
    found = False
    current = None
    text = []

    def close():
        if current is None:
            return
        statement = " ".join(text)
        if not statement.rstrip().endswith(";"):
            raise ValueError(f"{path}: net {current} does not end with ';'")
        head, _, routing = statement.partition("+")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        routing = " ".join(routing.split())
        nets[current] = (pins, routing)

    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    in_nets = True
                    found = True
                continue
            if line.startswith("END NETS"):
                close()
                current = None
                in_nets = False
                continue
            match = NET_START.match(line)
            if match:
                close()
                current = match.group(1)
                text = [line.strip()]
            elif current is not None:
                text.append(line.strip())
            elif line.strip():
                raise ValueError(f"{path}: line outside a net in NETS: {line.strip()[:80]}")
    if not found:
        raise ValueError(f"{path}: no NETS section")
    if in_nets:
        raise ValueError(f"{path}: NETS section without END NETS")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="DEF before the round")
    parser.add_argument("after", help="DEF after the round")
    parser.add_argument("--max-rerouted", type=float, help="fail above this share of rerouted and changed nets")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"rerouted_nets: {error}")
        return 1

    counts = {"kept": 0, "rerouted": 0, "changed": 0, "removed": 0}
    for name, (pins, routing) in before.items():
        if name not in after:
            counts["removed"] += 1
        elif after[name][0] != pins:
            counts["changed"] += 1
        elif after[name][1] != routing:
            counts["rerouted"] += 1
        else:
            counts["kept"] += 1
    counts["new"] = sum(1 for name in after if name not in before)

    total = len(before)
    moved = counts["rerouted"] + counts["changed"]
    share = moved / total if total else 0.0
    print(f"nets before {total}, after {len(after)}")
    for key in ("kept", "rerouted", "changed", "removed", "new"):
        print(f"  {key:9s} {counts[key]}")
    print(f"rerouted or changed: {moved} of {total} ({100 * share:.1f}%)")
    if total == 0:
        print("rerouted_nets: FAIL, the first DEF has no nets")
        return 1
    if args.max_rerouted is not None:
        if share > args.max_rerouted:
            print(f"rerouted_nets: FAIL, more than {100 * args.max_rerouted:.1f}% of the nets")
            return 1
        print(f"rerouted_nets: PASS, at most {100 * args.max_rerouted:.1f}% of the nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
