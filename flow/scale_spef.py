#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="multiply every capacitance of a SPEF file, keeping its unit")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("scale", type=float)
    arguments = parser.parse_args()

    section = None
    unit_seen = False
    values = 0
    total_before = 0.0
    total_after = 0.0
    with open(arguments.source) as lines, open(arguments.target, "w") as output:
        for number, line in enumerate(lines, 1):
            if line.startswith("*"):
                fields = line.split()
                section = fields[0]
                if section == "*C_UNIT":
                    if fields[1:] != ["1", "PF"]:
                        sys.exit(f"{arguments.source} line {number}: capacitance unit is {' '.join(fields[1:])}, not 1 PF")
                    unit_seen = True
                elif section == "*D_NET":
                    capacitance = float(fields[2])
                    fields[2] = f"{capacitance * arguments.scale:.6g}"
                    line = " ".join(fields) + "\n"
            elif section == "*CAP" and line.strip():
                # ground capacitance "index node value", coupling "index node node value"
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{arguments.source} line {number}: unread capacitance line: {line.strip()}")
                capacitance = float(fields[-1])
                fields[-1] = f"{capacitance * arguments.scale:.6g}"
                total_before += capacitance
                total_after += float(fields[-1])
                values += 1
                line = " ".join(fields) + "\n"
            output.write(line)

    if not unit_seen or not values:
        sys.exit(f"{arguments.source}: no *C_UNIT line or no capacitance values")
    print(f"scaled {values} capacitances by {arguments.scale}: {total_before:.6g} pF to {total_after:.6g} pF")


if __name__ == "__main__":
    main()
