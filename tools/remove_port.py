#!/usr/bin/env python3
"""Netlist copy without one output port of its top module."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    top = sys.argv[4] if len(sys.argv) > 4 else "mdet"
    text = open(source).read()

    # Find the top module among the others
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("remove_port: no module %s in %s" % (top, source))
    end = text.index("\nendmodule", start.start())
    module = text[start.start():end]

    # Drop the declaration and the assignments of the port
    module = re.sub(r"\n\s*output\s+(\[[^\]]*\]\s*)?%s\s*;" % port, "", module)
    module = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % port, "", module)

    # Take the port off the header and keep its drivers on wires
    header, body = module.split(";", 1)
    header = re.sub(r",\s*%s\b" % port, "", header)
    header = re.sub(r"\b%s\s*,\s*" % port, "", header)
    bits = sorted(set(re.findall(r"\b%s\[(\d+)\]" % port, body)), key=int)
    body = re.sub(r"\b%s\[(\d+)\]" % port, r"%s_removed_\1" % port, body)
    wires = "".join("\n wire %s_removed_%s;" % (port, bit) for bit in bits)

    open(target, "w").write(text[:start.start()] + header + ";" + wires + body + text[end:])
    print("remove_port: %s taken off %s, %d bits left as wires" % (port, top, len(bits)))


if __name__ == "__main__":
    main()
