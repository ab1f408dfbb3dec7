#!/usr/bin/env python3
"""OUT_COUNT proof: grc_regs against the specified count, on every state reachable from the reset.

The harness tests/formal/out_count_check.sv drives grc_regs as the crossing does and checks every answered read of
OUT_COUNT against its own count. ABC's PDR proves the assertions over all reachable states, so the proof includes the
wrap from 2^32 - 1 and a clear in that cycle. With --mutate, the script first changes the register's next state in a
copy of the RTL (a clear that ignores out_valid) and then expects the proof to fail with a trace.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from mutant_equivalence import AIGER_PASSES, run_abc

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/formal/out_count_check.sv"
CLEAR = "      out_count <= {31'd0, out_valid};\n"
BAD_CLEAR = "      out_count <= '0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/grc_regs.sv"), help="grc_regs.sv to prove")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", action="store_true", help="prove a copy whose clear ignores out_valid, which must fail")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()
    if args.mutate:
        text = rtl.read_text()
        if text.count(CLEAR) != 1:
            sys.exit(f"out_count proof: {rtl} holds the clear {text.count(CLEAR)} times, expected once")
        rtl = out / "grc_regs.sv"
        rtl.write_text(text.replace(CLEAR, BAD_CLEAR))

    # Write the problem as AIGER, every register of the harness and of grc_regs starting at 0
    aiger = out / "out_count.aig"
    script = out / "out_count.ys"
    script.write_text("\n".join([
        f"read_slang --top grc_out_count_check {ROOT / 'rtl/grc_pkg.sv'} {rtl} {HARNESS}",
        "hierarchy -top grc_out_count_check",
        "proc", "flatten", "memory", "opt_clean", "chformal -lower", "formalff -clk2ff",
        *AIGER_PASSES,
        "select -assert-count 2 t:$assert",
        "select -assert-count 2 t:$assume",
        f"write_aiger -zinit {aiger}",
    ]) + "\n")
    yosys = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), str(script)], capture_output=True, text=True)
    if yosys.returncode != 0:
        sys.exit(f"out_count proof: FAIL, yosys stopped: {(yosys.stderr or yosys.stdout).strip()[-400:]}")

    # Prove by PDR
    commands = f"read_aiger {aiger}; fold; strash; print_stats; &get; &scorr; &put; pdr -T {args.seconds}"
    log = run_abc(commands, out / "pdr.log", args.seconds + 60)
    proved = "Property proved" in log and "Verification of invariant" in log
    failed = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", log)

    if args.mutate:
        if failed and not proved:
            print(f"out_count proof: PASS, the mutated clear fails in frame {failed.group(1)}")
            return
        sys.exit("out_count proof: FAIL, the mutated clear was not shown to fail")
    if proved and not failed:
        invariant = re.search(r"Invariant F\[\d+\] : (\d+) clauses", log)
        print(f"out_count proof: PASS, every answered read of OUT_COUNT equals the specified count in every reachable "
              f"state (PDR, invariant of {invariant.group(1) if invariant else '?'} clauses)")
        return
    detail = f"a trace fails in frame {failed.group(1)}" if failed else "no proof within the time limit"
    sys.exit(f"out_count proof: FAIL, {detail}; see {out / 'pdr.log'}")


if __name__ == "__main__":
    main()
