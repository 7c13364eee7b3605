#!/usr/bin/env python3
import argparse
import re
import sys


def interpolate(index, values, load):
    position = next((position for position in range(1, len(index) - 1) if load <= index[position]), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def bound(driven, ideal, source):
    """the driven model with each setup and hold value replaced by the larger of the two models' values"""
    if len(driven) != len(ideal):
        sys.exit(f"{source}: the driven and ideal models differ in length ({len(driven)} and {len(ideal)} lines)")
    merged = []
    timing_type = None
    replaced = 0
    for number, (text, other) in enumerate(zip(driven, ideal), 1):
        found = re.match(r"\s*timing_type : (\w+);", text)
        if found:
            timing_type = found.group(1)
        first = re.match(r'(\s*)values\("([^"]+)"\);', text)
        second = re.match(r'(\s*)values\("([^"]+)"\);', other)
        if first and second and timing_type and timing_type.split("_")[0] in ("setup", "hold"):
            values = [max(float(a), float(b)) for a, b in zip(first.group(2).split(","), second.group(2).split(","))]
            text = f'{first.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");\n'
            replaced += 1
        elif text != other:
            sys.exit(f"{source}: the driven and ideal models differ outside setup and hold at line {number}")
        merged.append(text)
    print(f"bounded {replaced} setup and hold tables")
    return merged


def main():
    parser = argparse.ArgumentParser(description="shift the output tables of a timing model by each pin's own wire")
    parser.add_argument("source")
    parser.add_argument("wires", help="lines of output pin and wire capacitance in the model's unit")
    parser.add_argument("target")
    parser.add_argument("--title", required=True, help="first line of the model, as a comment")
    parser.add_argument("--bound", help="the model written with ideal input edges, whose larger setup and hold are kept")
    arguments = parser.parse_args()

    wires = {}
    with open(arguments.wires) as lines:
        for text in lines:
            name, capacitance = text.split()
            wires[name] = float(capacitance)

    shifted = dict.fromkeys(wires, 0)
    pin = None
    index = None
    with open(arguments.source) as lines:
        source = lines.readlines()
    if arguments.bound:
        with open(arguments.bound) as lines:
            source = bound(source, lines.readlines(), arguments.source)
    with open(arguments.target, "w") as output:
        output.write(f"/* {arguments.title} */\n")
        for text in source:
            found = re.match(r'\s*pin\("([^"]+)"\)', text)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*index_1\("([^"]+)"\);', text)
            if found:
                index = [float(value) for value in found.group(1).split(",")]
            found = re.match(r'(\s*)values\("([^"]+)"\);', text)
            if found and index is not None and pin in wires:
                values = [float(value) for value in found.group(2).split(",")]
                if len(values) != len(index):
                    sys.exit(f"{arguments.source}: table of {pin} has {len(values)} values on {len(index)} loads")
                values = [interpolate(index, values, load + wires[pin]) for load in index]
                text = f'{found.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");\n'
                shifted[pin] += 1
            if found:
                index = None
            output.write(text)

    # delay and transition, rising and falling
    missing = [name for name, count in shifted.items() if count != 4]
    if missing:
        sys.exit(f"{arguments.source}: {len(missing)} output pins without four load tables, such as {missing[0]}")
    print(f"shifted the tables of {len(shifted)} output pins by up to {max(wires.values(), default=0):.5f}")


if __name__ == "__main__":
    main()
