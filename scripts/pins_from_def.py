#!/usr/bin/env python3
"""Signal pins of a DEF as a Tcl list"""

import argparse
import re
import sys

PIN = re.compile(
    r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")


def read_pins(text):
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pins_from_def: no PINS section")
    pins = []
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1), match.group(3)
        if "+ SPECIAL" in body or "USE SIGNAL" not in body:
            continue
        shapes = SHAPE.findall(body)
        placed = PLACED.findall(body)
        if len(shapes) != 1 or len(placed) != 1:
            sys.exit(f"pins_from_def: {name} has {len(shapes)} shapes and {len(placed)} placements, expected one of each")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = map(int, placed[0])
        pins.append((name, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    if not pins:
        sys.exit("pins_from_def: no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        pins = read_pins(handle.read())

    # Write the list, one pin a line
    lines = [
        "# Signal pins: name, layer, lower left and upper right corner in database units",
        f"# Written by scripts/pins_from_def.py from {args.def_file}, which gives {len(pins)} pins. Do not edit.",
        "set fixed_pins {",
    ]
    lines += [f"  {{{name}}} {layer} {x0} {y0} {x1} {y1}" for name, layer, x0, y0, x1, y1 in sorted(pins)]
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins_from_def: {len(pins)} signal pins from {args.def_file} in {args.out}")


if __name__ == "__main__":
    main()
