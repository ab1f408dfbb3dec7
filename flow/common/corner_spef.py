"""Corner parasitics from the nominal extraction"""

import re
import sys

# Sign-off extracts with the flow's rules and scales every capacitance by these factors
FACTORS = {"slow": 1.12, "fast": 0.88}


def scale(source, target, factor):
    found = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if not found and line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{source}: unparsed unit line: {line.strip()}")
                line = f"*C_UNIT {float(fields[1]) * factor:g} {fields[2]}\n"
                found = True
            out.write(line)
    if not found:
        sys.exit(f"{source}: no *C_UNIT line")


def main():
    if len(sys.argv) != 2 or not sys.argv[1].endswith(".spef"):
        sys.exit("usage: corner_spef.py NOMINAL.spef")
    source = sys.argv[1]
    for corner, factor in FACTORS.items():
        target = re.sub(r"\.spef$", f"_{corner}.spef", source)
        scale(source, target, factor)
        print(f"Wrote {target} with capacitance x {factor}")


if __name__ == "__main__":
    main()
