#!/usr/bin/env python3
"""Timing views against the flat routed design at the ports"""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("register port in", "input", r"^(reg_req|reg_we|reg_addr|reg_wdata)\b"),
    ("periph_irq, pwr_iso_req", "input", r"^(periph_irq|pwr_iso_req)\b"),
    ("register port out", "output", r"^(reg_ack|reg_rdata|reg_status)\b"),
    ("pwr_iso_ack, pwr_wake_req", "output", r"^pwr_"),
    ("core_irq", "output", r"^core_irq\b"),
]

# With port delays of 0, an input's setup constraint is the period less its setup slack, its hold constraint the
# negated hold slack, and an output's arrival its clock-to-output delay, or its delay from an input through the
# register port's combinational arcs where that is later or earlier. The last field tells which end is worst.
FIGURES = {
    "input": [("setup", "max", lambda value, period: period - value, max),
              ("hold", "min", lambda value, period: -value, max)],
    "output": [("output arrival, late", "max", lambda value, period: value, max),
               ("output arrival, early", "min", lambda value, period: value, min)],
}


def read_table(path):
    with open(path, newline="") as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


def number(text):
    return float(text) if text not in ("", None) else None


def compare(corner, work, tolerance):
    flat = read_table(work / f"flat_{corner}.tsv")
    view = read_table(work / f"view_{corner}.tsv")
    faults = []
    rows = []
    for group, kind, pattern in GROUPS:
        ports = sorted(port for port in flat if re.match(pattern, port) and flat[port]["kind"] == kind)
        if not ports:
            faults.append(f"{corner}: no {group} ports in the flat timing")
            continue
        for figure, column, convert, pick in FIGURES[kind]:
            worst = None
            figures = {}
            untimed = []
            for port in ports:
                if port not in view:
                    faults.append(f"{corner}: {port} is missing from the view")
                    continue
                flat_value = number(flat[port][column])
                view_value = number(view[port][column])
                if flat_value is None and view_value is None:
                    untimed.append(port)
                    continue
                if flat_value is None or view_value is None:
                    faults.append(f"{corner}: {port} {figure} is timed in one model only "
                                  f"(flat {flat_value}, view {view_value})")
                    continue
                period = float(flat[port]["period"])
                flat_figure = convert(flat_value, period)
                view_figure = convert(view_value, period)
                difference = view_figure - flat_figure
                figures[port] = (flat_figure, view_figure)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, port, flat_figure, view_figure)
            if worst is None:
                rows.append((corner, group, figure, "untimed", "", "", "", "", ""))
                continue
            difference, port, flat_figure, view_figure = worst
            if abs(difference) > tolerance:
                faults.append(f"{corner}: {port} {figure} differs by {difference:+.1f} ps")
            limit = pick(figures, key=lambda name: figures[name][0])
            rows.append((corner, group, figure, limit, f"{figures[limit][0]:.1f}", f"{figures[limit][1]:.1f}",
                         f"{difference:+.1f}", port, f"{len(untimed)} untimed" if untimed else ""))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    header = ("corner", "ports", "figure", "worst port", "flat ps", "view ps", "largest view - flat", "at port", "note")
    lines = ["\t".join(header)]
    faults = []
    for corner in args.corners:
        print(f"compare: {corner}")
        rows, corner_faults = compare(corner, args.work, args.tolerance)
        faults += corner_faults
        for row in rows:
            lines.append("\t".join(row))
            print("  {:<4} {:<26} {:<23} {:<15} {:>7} {:>7} {:>6}  {} {}".format(*row))
    args.report.write_text("\n".join(lines) + "\n")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL compare: {len(faults)} differences over {args.tolerance:g} ps or missing figures")
        return 1
    print(f"PASS compare: every port figure of the views within {args.tolerance:g} ps of the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
