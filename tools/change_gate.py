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

    # Find the module of the unit instance in the top
    top = re.search(r"^module\s+mdet\s*\(.*?^endmodule", units_text, re.M | re.S).group(0)
    module = re.search(r"^\s+(\S+)\s+%s\s*\(" % re.escape(instance), top, re.M).group(1)
    body = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(module), units_text, re.M | re.S)

    # Take the first two-input AND or OR of that module that the placed netlist still holds
    pattern = r"^\s+((?:AND2|OR2)x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\("
    for gate in re.finditer(pattern, body.group(0), re.M):
        name = gate.group(2)
        placed = re.search(r"^\s+((?:AND2|OR2)x\d+_ASAP7_75t_\w+)\s+\\%s\.%s\s" % (re.escape(instance), re.escape(name)),
                           placed_text, re.M)
        if placed:
            break
    else:
        sys.exit("change_gate: no AND2 or OR2 gate of %s in both netlists" % instance)

    # Change it in both netlists, so that only the comparison with the RTL can see it
    offset = body.start() + gate.start(1)
    units_text, before, after = swap(units_text, offset, offset + len(gate.group(1)))
    placed_text, _, placed_after = swap(placed_text, placed.start(1), placed.end(1))
    open(units_target, "w").write(units_text)
    open(placed_target, "w").write(placed_text)
    print("change_gate: %s.%s changed from %s to %s (%s after placement)" %
          (instance, name, before, after, placed_after))


if __name__ == "__main__":
    main()
