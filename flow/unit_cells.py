#!/usr/bin/env python3
"""Cells and area per unit of a flat netlist."""
import gzip
import re
import sys


def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            name = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def main():
    netlist, report, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = cell_areas(libraries)
    units = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        found = pattern.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = found.groups()
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        unit = re.sub(r"\[\d+\]$", "", unit) if unit.startswith("g_") else unit
        count, area, registers, macros = units.get(unit, (0, 0.0, 0, 0))
        is_macro = master.startswith("fakeram")
        is_register = master.startswith(("DFF", "SDF"))
        units[unit] = (count + (0 if is_macro else 1),
                       area + (0.0 if is_macro else areas.get(master, 0.0)),
                       registers + int(is_register), macros + int(is_macro))
    lines = ["%-28s %8s %8s %10s %6s" % ("unit", "cells", "flops", "area_um2", "macros")]
    total = [0, 0, 0.0, 0]
    for unit in sorted(units, key=lambda name: -units[name][0]):
        count, area, registers, macros = units[unit]
        lines.append("%-28s %8d %8d %10.1f %6d" % (unit, count, registers, area, macros))
        total = [total[0] + count, total[1] + registers, total[2] + area, total[3] + macros]
    lines.append("%-28s %8d %8d %10.1f %6d" % ("total", *total))
    text = "\n".join(lines) + "\n"
    with open(report, "w") as output:
        output.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
