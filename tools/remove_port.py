#!/usr/bin/env python3
"""Netlist copy without one output port."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    text = re.sub(r"\n\s*output\s+(\[[^\]]*\]\s*)?%s\s*;" % port, "", text)
    text = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % port, "", text)
    header, body = text.split(";", 1)
    header = re.sub(r",\s*%s\b" % port, "", header)
    header = re.sub(r"\b%s\s*,\s*" % port, "", header)
    bits = sorted(set(re.findall(r"\b%s\[(\d+)\]" % port, body)), key=int)
    body = re.sub(r"\b%s\[(\d+)\]" % port, r"%s_removed_\1" % port, body)
    wires = "".join("\n wire %s_removed_%s;" % (port, bit) for bit in bits)
    open(target, "w").write(header + ";" + wires + body)
    print("remove_port: %s taken off, %d bits left as wires" % (port, len(bits)))


if __name__ == "__main__":
    main()
