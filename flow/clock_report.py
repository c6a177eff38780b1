#!/usr/bin/env python3
"""Merge the clock tree reports of every mode and corner into one table for the run record."""
import re
import sys

HEADER = ("clock", "mode", "corner", "registers", "min", "max", "mean", "skew", "port skew")


def tables(path):
    with open(path) as report:
        lines = report.read().splitlines()
    title = re.search(r"mode (\S+), corner (\S+),", lines[0] if lines else "")
    if not title:
        sys.exit(f"{path}: the first line names no mode and corner")
    found = {}
    for number, line in enumerate(lines):
        if line.startswith("clock "):
            rows = found.setdefault(line.split()[1], {})
            for row in lines[number + 1:]:
                if not row.strip():
                    break
                rows[row.split()[0]] = row.split()
    return title.groups(), found.get("registers", {}), found.get("port", {})


def main(paths):
    if not paths:
        sys.exit("usage: clock_report.py REPORT...")
    rows = []
    for path in paths:
        (mode, corner), trees, ports = tables(path)
        if not trees or trees.keys() != ports.keys():
            sys.exit(f"{path}: the register and port register tables are missing or name other clocks")
        for clock, tree in trees.items():
            rows.append((clock, mode, corner, *tree[1:6], ports[clock][2]))
    rows.sort(key=lambda row: (row[1], row[0]))
    widths = [max(len(row[column]) for row in [HEADER, *rows]) for column in range(len(HEADER))]
    for row in [HEADER, *rows]:
        cells = [cell.ljust(width) if column < 3 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells))


if __name__ == "__main__":
    main(sys.argv[1:])
