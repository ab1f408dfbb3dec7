#!/usr/bin/env python3
"""Mutant equivalence proofs"""

import argparse
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tests/cases/mutants"


def apply_mutation(case, gate_dir):
    """Copy the sources and change the mutated file, which must hold the text exactly once."""
    for source in case["sources"] + case.get("boxes", []):
        target = gate_dir / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)
    mutated = gate_dir / case["file"]
    text = mutated.read_text()
    found = text.count(case["text"])
    if found != 1:
        raise RuntimeError(f"{case['file']} holds the mutated text {found} times, expected once")
    mutated.write_text(text.replace(case["text"], case["change"]))


def read_side(case, side, source_dir):
    """Yosys commands that read one side and leave it stashed under its name."""
    scope = case["scope"]
    asynchronous = case.get("clocks", "single") == "async"
    lines = ["design -reset"]
    if asynchronous:
        lines.append(f"read_verilog -formal {MODELS / 'global_clock.v'}")
    for box in case.get("boxes", []):
        lines.append(f"read_verilog -sv -lib {source_dir / box}")
    files = [str(MODELS / "clock_gate_cell.v")] + [str(source_dir / source) for source in case["sources"]]
    overrides = "".join(f"-G {name}={value} " for name, value in case.get("parameters", {}).items())
    lines += [
        f"read_slang {overrides}--top {scope} {' '.join(files)}",
        f"hierarchy -top {scope}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "chformal -lower",
    ]

    # Turn clock gates into enables, or keep every clock edge on the global clock
    if asynchronous:
        lines.append("clk2fflogic")
    else:
        lines += ["formalff -declockgate", "opt_clean", "select -assert-none t:$dlatch"]

    # Cut out the boxes, so that their pins are compared and their outputs are shared inputs
    if case.get("boxes"):
        modules = " ".join(f"t:{Path(box).stem}" for box in case["boxes"])
        lines.append(f"expose -evert {modules}")

    # Check that every ignored signal exists and is not a port
    for name in case.get("ignore", []):
        pattern = re.sub(r"[\[\]]", "?", name)
        lines.append(f"select -assert-any w:{pattern}")
        lines.append(f"select -assert-none x:{pattern}")

    lines += [f"rename {scope} {side}", f"design -stash {side}"]
    return lines


def proof_script(case, work, gate_dir):
    blacklist = work / "ignore.txt"
    blacklist.write_text("".join(f"{name}\n" for name in case.get("ignore", [])))
    lines = read_side(case, "gold", ROOT) + read_side(case, "gate", gate_dir)
    lines += [
        "design -reset",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "design -stash pair",
        "design -load pair",
    ]

    # Match the signals of both sides, prove and merge the easy ones, then induct over the full depth on the rest
    # A PDR case is proved on the bounded problem alone.
    if case.get("engine", "induction") != "pdr":
        lines += [
            f"equiv_make -blacklist {blacklist} gold gate equiv",
            "hierarchy -top equiv",
            "select -assert-any t:$equiv",
            "equiv_status",
            "equiv_simple -seq 2 -set-assumes",
            "equiv_remove",
            "equiv_induct -seq 2 -set-assumes",
            "equiv_remove",
            "select -set cone t:$equiv %ci* t:$assume %ci* %u",
            f"equiv_induct -seq {case['steps']} -set-assumes @cone",
            "equiv_status -assert",
        ]

    return "\n".join(lines + bounded_problem(case, blacklist, work)) + "\n"


# Passes that map a design to AIGER with every register at 0, shared by the formal proofs
AIGER_PASSES = ["setundef -zero -init", "opt -fast", "techmap", "opt -fast", "dffunmap", "aigmap", "setundef -zero",
                "opt_clean"]


def bounded_problem(case, blacklist, work):
    """Yosys commands that write the sides as one AIGER problem from the zero state, each matched signal a property."""
    lines = [
        "design -load pair",
        f"equiv_make -make_assert -blacklist {blacklist} gold gate base",
        "hierarchy -top base",
        "delete -output o:*",
    ]
    if case.get("clocks", "single") != "async":
        lines.append("formalff -clk2ff")
    lines += AIGER_PASSES + [
        "select -assert-any t:$assert",
        f"write_aiger -zinit {work / 'base.aig'}",
    ]
    return lines


def prove(case, out_dir):
    name = case["name"]
    work = out_dir / re.sub(r"[^A-Za-z0-9_]+", "_", name)
    shutil.rmtree(work, ignore_errors=True)
    gate_dir = work / "gate"
    gate_dir.mkdir(parents=True)

    apply_mutation(case, gate_dir)
    script = work / "proof.ys"
    script.write_text(proof_script(case, work, gate_dir))

    # Run the induction and write the bounded problem
    started = time.time()
    limit = case.get("limit", 3600)
    with open(work / "yosys.log", "w") as log:
        try:
            returncode = subprocess.run(["yosys", "-q", "-l", str(work / "proof.log"), str(script)], cwd=work,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return False, f"yosys stopped after {limit} s"
    proof_log = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""
    if returncode != 0:
        unproven = re.findall(r"Unproven \$equiv \S+ (\S+)", proof_log)
        errors = re.findall(r"ERROR: .*", proof_log + (work / "yosys.log").read_text())
        detail = f"unproven {', '.join(sorted(set(unproven))[:6])}" if unproven else (errors[-1] if errors else "yosys failed")
        return False, f"yosys failed after {time.time() - started:.0f} s: {detail}"
    matched = re.search(r"Found (\d+) \$equiv cells in equiv", proof_log)

    # Prove the whole problem from the zero state, after merging the registers that scorr shows equal
    if case.get("engine", "induction") == "pdr":
        seconds = case.get("seconds", 1200)
        commands = f"read_aiger {work / 'base.aig'}; fold; strash; print_stats; &get; &scorr; &put; pdr -T {seconds}"
        abc_log = run_abc(commands, work / "pdr.log", limit)
        if "Property proved" not in abc_log or "Verification of invariant" not in abc_log:
            failing = re.search(r"Output \d+ .* asserted in frame (\d+)", abc_log)
            detail = f"diverges in frame {failing.group(1)}" if failing else "no proof within the time limit"
            return False, f"PDR failed: {detail}"
        invariant = re.search(r"Invariant F\[\d+\] : (\d+) clauses", abc_log)
        return True, (f"PDR proof from the zero state, invariant of {invariant.group(1) if invariant else '?'} clauses, "
                      f"{time.time() - started:.0f} s")

    # Check the first frames from the zero state
    frames = case["steps"] + 1
    commands = f"read_aiger {work / 'base.aig'}; fold; strash; print_stats; bmc3 -F {frames}"
    abc_log = run_abc(commands, work / "bmc.log", limit)
    clean = re.search(r"No output asserted in (\d+) frames", abc_log)
    if not clean or int(clean.group(1)) < frames:
        failing = re.search(r"Output \d+ .* asserted in frame (\d+)", abc_log)
        detail = f"diverges in frame {failing.group(1)}" if failing else "no result"
        return False, f"bounded check from the zero state failed: {detail}"
    return True, (f"{matched.group(1) if matched else '?'} signal bits equal, induction over {case['steps']} steps, "
                  f"{frames} frames from the zero state, {time.time() - started:.0f} s")


def run_abc(commands, log_path, limit):
    with open(log_path, "w") as log:
        try:
            subprocess.run(["yosys-abc", "-c", commands], cwd=log_path.parent, stdout=log, stderr=subprocess.STDOUT,
                           timeout=limit)
        except subprocess.TimeoutExpired:
            log.write(f"stopped after {limit} s\n")
    return log_path.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=[str(MODELS / "equivalent.toml")],
                        help="TOML files of mutations")
    parser.add_argument("--only", help="prove only the mutation of this name")
    parser.add_argument("--out", default=str(ROOT / "build/mutant_equivalence"))
    parser.add_argument("--expect-divergence", action="store_true",
                        help="the mutations change an output: each must fail with a trace, and a proof or time-out fails")
    arguments = parser.parse_args()

    # Collect the mutations
    cases = []
    for path in arguments.cases:
        with open(path, "rb") as handle:
            cases += tomllib.load(handle)["mutant"]
    if arguments.only:
        cases = [case for case in cases if case["name"] == arguments.only]
    if not cases:
        sys.exit("mutant equivalence: no mutation to prove")

    # Expect a trace for each mutation that changes an output
    out_dir = Path(arguments.out).resolve()
    if arguments.expect_divergence:
        unexpected = 0
        for case in cases:
            print(f"mutant equivalence: {case['name']} ({case['file']}, scope {case['scope']}), expected to diverge",
                  flush=True)
            try:
                ok, detail = prove(case, out_dir)
            except (RuntimeError, OSError) as error:
                ok, detail = False, str(error)
            diverged = not ok and "diverges in frame" in detail
            print(f"  {'NOT PROVEN, as expected' if diverged else 'UNEXPECTED'}: {detail}", flush=True)
            unexpected += not diverged
        if unexpected:
            print(f"mutant equivalence: FAIL, {unexpected} of {len(cases)} without the expected trace")
            sys.exit(1)
        print(f"mutant equivalence: PASS, {len(cases)} of {len(cases)} diverge as expected")
        return

    # Prove each mutation against the original
    failed = 0
    for case in cases:
        print(f"mutant equivalence: {case['name']} ({case['file']}, scope {case['scope']})", flush=True)
        try:
            ok, detail = prove(case, out_dir)
        except (RuntimeError, OSError) as error:
            ok, detail = False, str(error)
        print(f"  {'PROVEN' if ok else 'NOT PROVEN'}: {detail}", flush=True)
        failed += not ok

    if failed:
        print(f"mutant equivalence: FAIL, {failed} of {len(cases)} not proven")
        sys.exit(1)
    print(f"mutant equivalence: PASS, {len(cases)} proven")


if __name__ == "__main__":
    main()
