#!/usr/bin/env python3
"""Netlist copies with one gate of a unit changed."""
import re
import sys

GATES = {"AND2": "OR2", "OR2": "AND2"}


def swap(text, start, end):
    cell = text[start:end]
    kind, rest = re.match(r"(AND2|OR2)(x\d+_ASAP7_75t_\w+)", cell).groups()
    return text[:start] + GATES[kind] + rest + text[end:], cell, GATES[kind] + rest


def main():
    units_source, units_target, placed_source, placed_target, instance = sys.argv[1:6]
    units_text = open(units_source).read()
    placed_text = open(placed_source).read()

    # Find the unit's cells: in its module where the units stand apart, else by name in the flat netlist
    top = re.search(r"^module\s+mdet\s*\(.*?^endmodule", units_text, re.M | re.S).group(0)
    unit = re.search(r"^\s+(\S+)\s+%s\s*\(" % re.escape(instance), top, re.M)
    if unit:
        body = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(unit.group(1)), units_text, re.M | re.S)
        start, scope = body.start(), body.group(0)
        pattern = r"^\s+((?:AND2|OR2)x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\("
    else:
        start, scope = 0, units_text
        pattern = r"^\s+((?:AND2|OR2)x\d+_ASAP7_75t_\w+)\s+\\%s\.(\S+)\s*\(" % re.escape(instance)

    # Take the first two-input AND or OR of the unit that the placed netlist still holds
    for gate in re.finditer(pattern, scope, re.M):
        name = instance + "." + gate.group(2)
        placed = re.search(r"^\s+((?:AND2|OR2)x\d+_ASAP7_75t_\w+)\s+\\%s\s" % re.escape(name), placed_text, re.M)
        if placed:
            break
    else:
        sys.exit("change_gate: no AND2 or OR2 gate of %s in both netlists" % instance)

    # Change it in both netlists, so that only the comparison with the RTL can see it
    offset = start + gate.start(1)
    units_text, before, after = swap(units_text, offset, offset + len(gate.group(1)))
    placed_text, _, placed_after = swap(placed_text, placed.start(1), placed.end(1))
    open(units_target, "w").write(units_text)
    open(placed_target, "w").write(placed_text)
    print("change_gate: %s changed from %s to %s (%s after placement)" % (name, before, after, placed_after))


if __name__ == "__main__":
    main()
