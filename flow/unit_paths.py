#!/usr/bin/env python3
"""Worst setup endpoints per unit from an endpoint report."""
import re
import sys


def main():
    report, target = sys.argv[1], sys.argv[2]
    units = {}
    for line in open(report):
        found = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((VIOLATED|MET)\)", line)
        if not found:
            found = re.match(r"^(\S+) \((?:input|output) port[^)]*\)\s+\S+\s+\S+\s+(-?[\d.]+)", line)
        if not found:
            continue
        endpoint, slack = found.group(1), float(found.group(2))
        unit = endpoint.split(".")[0] if "." in endpoint else "(ports)"
        unit = unit.split("/")[0]
        worst, count, late, name = units.get(unit, (1e9, 0, 0, ""))
        if slack < worst:
            worst, name = slack, endpoint
        units[unit] = (worst, count + 1, late + int(slack < 0), name)
    lines = ["%-22s %10s %9s %9s  %s" % ("unit", "worst_ps", "ends", "late", "worst endpoint")]
    for unit in sorted(units, key=lambda key: units[key][0]):
        worst, count, late, name = units[unit]
        lines.append("%-22s %10.1f %9d %9d  %s" % (unit, worst, count, late, name))
    open(target, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
