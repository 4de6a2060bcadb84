#!/usr/bin/env python3
"""Pin order file from the top's ports."""
import re
import sys


def read_ports(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+mdet\b.*?\)\s*;", text, flags=re.S)
    if not header:
        sys.exit("make_pins: no module mdet in " + path)
    body = header.group(0)
    body = body[body.rfind("(", 0, body.find("input")) + 1:]
    ports = []
    width = None
    for item in body.split(","):
        item = item.strip().rstrip(");").strip()
        if not item:
            continue
        declared = re.match(r"(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)$", item)
        if declared:
            width = declared.group(2)
            name = declared.group(3)
        elif re.match(r"\w+$", item):
            name = item
        else:
            sys.exit("make_pins: cannot read port declaration '%s'" % item)
        ports.append((name, width))
    return ports


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in re.findall(r"\d+", width)[:2])
    step = 1 if high >= low else -1
    first, last = (low, high) if high >= low else (high, low)
    return ["%s[%d]" % (name, bit) for bit in range(first, last + 1)]


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else "rtl/mdet.v"
    target = sys.argv[2] if len(sys.argv) > 2 else "flow/mdet.pins"
    ports = read_ports(source)
    lines = ["# Written by flow/make_pins.py from %s" % source,
             "# South edge, west to east, bus bits LSB first"]
    for name, width in ports:
        lines.extend(expand(name, width))
    open(target, "w").write("\n".join(lines) + "\n")
    print("make_pins: %d ports, %d pins written to %s" % (len(ports), len(lines) - 2, target))


if __name__ == "__main__":
    main()
