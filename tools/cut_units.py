#!/usr/bin/env python3
"""Netlist copy with the units left as black boxes."""
import re
import sys


def read_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def instances(body, modules):
    found = []
    for match in re.finditer(r"^\s+(\S+)\s+(\S+)\s*\(", body, re.M):
        if match.group(1) in modules:
            found.append((match.group(1), match.group(2)))
    return found


def main():
    source, target, top = sys.argv[1:4]
    units = sys.argv[4:]
    modules = read_modules(open(source).read())
    if top not in modules:
        sys.exit("cut_units: no module %s in %s" % (top, source))

    # Check that each unit stands once in the top, under its own name
    placed = instances(modules[top], modules)
    for unit in units:
        count = sum(1 for module, _ in placed if module == unit)
        if count != 1:
            sys.exit("cut_units: %s stands %d times in %s, not once" % (unit, count, top))
    variants = [module for module, _ in placed if module.split("$")[0] in units and module not in units]
    if variants:
        sys.exit("cut_units: the top holds unit variants %s" % " ".join(sorted(set(variants))))

    # Keep the modules that the top reaches without entering a unit
    kept = []
    waiting = [top]
    while waiting:
        name = waiting.pop()
        if name in kept or name in units:
            continue
        kept.append(name)
        waiting.extend(module for module, _ in instances(modules[name], modules))

    with open(target, "w") as out:
        for name in modules:
            if name in kept:
                out.write(modules[name] + "\n")
    print("cut_units: %d units left as boxes, %d modules kept, %d dropped" %
          (len(units), len(kept), len(modules) - len(kept)))


if __name__ == "__main__":
    main()
