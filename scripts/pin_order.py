#!/usr/bin/env python3
"""West-edge pin order from a DEF"""

import argparse
import re
import sys


def read_pins(path):
    units = 1000
    pins = []
    current = None
    with open(path) as stream:
        in_pins = False
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = re.match(r"\s+- (\S+) \+ NET \S+.*\+ USE (\w+)", line)
            if match:
                current = {"name": match.group(1), "use": match.group(2), "layer": None, "x": None, "y": None}
                pins.append(current)
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                current["direction"] = direction.group(1).lower() if direction else ""
            match = re.search(r"\+ LAYER (\S+)", line)
            if match and current and current["layer"] is None:
                current["layer"] = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and current and current["x"] is None:
                current["x"] = int(match.group(1)) / units
                current["y"] = int(match.group(2)) / units
    return pins


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Join neighbouring bits of one bus on one layer, in the same order, into one row"""
    rows = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        last = rows[-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["layer"] == pin["layer"]
                and last["last"] is not None and abs(bit - last["last"]) == 1
                and (last["step"] is None or bit - last["last"] == last["step"])):
            last["step"] = bit - last["last"]
            last["last"] = bit
            last["y1"] = pin["y"]
            last["count"] += 1
            continue
        rows.append({"base": base, "first": bit, "last": bit, "step": None, "layer": pin["layer"],
                     "direction": pin["direction"], "y0": pin["y"], "y1": pin["y"], "count": 1})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--ports", action="store_true", help="one row a port: its span of the edge and its layers")
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] == "SIGNAL"]
    west = sorted((pin for pin in signals if pin["x"] is not None and pin["x"] < 1.0), key=lambda pin: pin["y"])
    others = [pin["name"] for pin in signals if pin not in west]
    if not west or others:
        print(f"pin_order: {len(west)} west-edge signal pins, {len(others)} elsewhere {others[:5]}", file=sys.stderr)
        return 1
    print(f"pin_order: {len(west)} signal pins on the west edge of {args.def_file}, south to north", file=sys.stderr)
    print(".. list-table::\n   :header-rows: 1\n")
    if args.ports:
        print("   * - Port\n     - Dir\n     - Pins\n     - Lowest y (um)\n     - Highest y (um)\n     - Layers")
        ports = {}
        for pin in west:
            ports.setdefault(split_bit(pin["name"])[0], []).append(pin)
        for base, members in sorted(ports.items(), key=lambda item: min(pin["y"] for pin in item[1])):
            layers = ", ".join(sorted({pin["layer"] for pin in members}))
            print(f"   * - ``{base}``\n     - {members[0]['direction']}\n     - {len(members)}"
                  f"\n     - {min(pin['y'] for pin in members):.3f}\n     - {max(pin['y'] for pin in members):.3f}"
                  f"\n     - {layers}")
        return 0
    print("   * - From y (um)\n     - To y (um)\n     - Pins\n     - Dir\n     - Layer")
    for row in runs(west):
        if row["first"] is None:
            name = row["base"]
        elif row["count"] == 1:
            name = f"{row['base']}[{row['first']}]"
        else:
            name = f"{row['base']}[{row['first']}:{row['last']}]"
        print(f"   * - {row['y0']:.3f}\n     - {row['y1']:.3f}\n     - ``{name}``\n     - {row['direction']}"
              f"\n     - {row['layer']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
