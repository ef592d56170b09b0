#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by one factor."""
import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOTAL = re.compile(rf"^(\*D_NET\s+\S+\s+)({NUMBER})\s*$")
CAP = re.compile(rf"^(\d+\s+\S+(?:\s+\S+)?\s+)({NUMBER})\s*$")


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    options = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(options.source) as source, open(options.target, "w") as target:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            keyword = text.split(maxsplit=1)[0] if text.strip() else ""
            if keyword == "*C_UNIT" and text.split()[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef: line {number}: unexpected capacitance unit: {text}")
            if keyword == "*D_NET":
                match = TOTAL.match(text)
                if not match:
                    sys.exit(f"scale_spef: line {number}: cannot parse: {text}")
                text = match.group(1) + scaled(match.group(2), options.factor)
                nets += 1
                section = None
            elif keyword in ("*CONN", "*RES", "*END", "*INDUC"):
                section = keyword
            elif keyword == "*CAP":
                section = keyword
            elif section == "*CAP" and text.strip():
                match = CAP.match(text)
                if not match:
                    sys.exit(f"scale_spef: line {number}: cannot parse capacitance: {text}")
                text = match.group(1) + scaled(match.group(2), options.factor)
                caps += 1
            target.write(text + "\n")

    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {options.source} holds no nets or no capacitances")
    print(f"scaled {nets} nets and {caps} capacitances by {options.factor:g} into {options.target}")


if __name__ == "__main__":
    main()
