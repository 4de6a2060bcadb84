#!/usr/bin/env python3
"""Reference and netlist cut at the registers of each group."""
import argparse
import multiprocessing
import re
import sys

MACRO_OUTPUT = "rd_out"
FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram\w*$")
STORAGE = re.compile(r"^(SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^[ \t]+(\S+)[ \t]+(\\\S+|[\w$]+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
WORD_CELL = re.compile(r"^[ \t]+(\\\$dffe?|fakeram\w*)[ \t]+(?:#\((?:[^;]*?)\)[ \t\n]+)?(\\\S+|[\w$]+)[ \t]*\((.*?)\);[ \t]*$",
                       re.M | re.S)
WIRE = re.compile(r"^[ \t]+(?:wire|input|output)[ \t]+(?:\[(-?\d+):(-?\d+)\][ \t]+)?(\\\S+|[\w$]+)[ \t]*;", re.M)
HEADER = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);", re.M | re.S)

# The designs as read, which the worker processes share by fork
DESIGNS = None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def port_name(kind, name):
    return kind + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def pins(text):
    found = {}
    for match in re.finditer(r"(?:^|(?<=[\s,(]))\.(\w+)\s*\(", text):
        depth, start = 1, match.end()
        position = start
        while depth:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        found[match.group(1)] = text[start:position - 1].strip()
    return found


def terms(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return re.findall(r"\\\S+(?:\s*\[[^\]]*\])?|[^\s,]+(?:\s*\[[^\]]*\])?", inner)
    return [expression]


def group_of(name, groups):
    best = "top"
    for group in groups:
        if name == group or name.startswith((group + ".", group + "[")):
            if best == "top" or len(group) > len(best):
                best = group
    return best


def replace_spans(text, spans):
    pieces, last = [], 0
    for start, end, new in sorted(spans):
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def add_ports(text, top, inputs, outputs, drop_outputs):
    header = None
    for match in HEADER.finditer(text):
        if plain(match.group(1)) == top:
            header = match
    if not header:
        sys.exit("cut_registers: no module %s" % top)
    ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
    ports = [port for port in ports if plain(port) not in drop_outputs]
    ports += inputs + outputs
    declarations = "".join("\n  input %s;" % port for port in inputs)
    declarations += "".join("\n  output %s;" % port for port in outputs)
    new_header = "module %s(%s);%s" % (header.group(1), ", ".join(ports), declarations)
    return text[:header.start()] + new_header + text[header.end():]


def demote_outputs(text, names):
    for name in names:
        declared = r"([ \t]+(?:\[[^\]]*\][ \t]+)?%s[ \t]*;)" % re.escape(escaped(name).strip())
        wired = re.search(r"^[ \t]+wire" + declared, text, re.M)
        text, count = re.subn(r"^([ \t]+)output" + declared + ("\n" if wired else ""), "" if wired else r"\1wire\2",
                              text, flags=re.M)
        if count != 1:
            sys.exit("cut_registers: output %s declared %d times" % (name, count))
    return text


def top_outputs(text):
    return [plain(match.group(1)) for match in re.finditer(r"^[ \t]+output[ \t]+(?:\[[^\]]*\][ \t]+)?(\\\S+|\w+)[ \t]*;",
                                                           text, re.M)]


def read_netlist(text):
    flops, macros = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if FLOP.match(cell):
            connections = pins(match.group(3))
            if "QN" not in connections or "Q" in connections:
                sys.exit("cut_registers: flip-flop %s has no lone QN pin" % name)
            register = name.split("$_", 1)[0] if "$_" in name else name
            if register in flops:
                sys.exit("cut_registers: register %s stands twice in the netlist" % register)
            flops[register] = (match.start(), match.end(), connections["QN"])
        elif STORAGE.match(cell):
            sys.exit("cut_registers: %s is a %s, which the cut does not take" % (name, cell))
        elif MACRO.match(cell):
            macros[name] = (match.start(), match.end(), terms(pins(match.group(3))[MACRO_OUTPUT]))
    return flops, macros


def read_reference(text):
    ranges = {}
    for match in WIRE.finditer(text):
        name = plain(match.group(3))
        if match.group(1) is not None:
            ranges[name] = (int(match.group(1)), int(match.group(2)))
        else:
            ranges.setdefault(name, None)
    registers, macros = [], {}
    for match in WORD_CELL.finditer(text):
        connections = pins(match.group(3))
        if match.group(1).startswith("\\$dff"):
            registers.append((match.start(), match.end(), connections["Q"]))
        else:
            macros[plain(match.group(2))] = (match.start(), match.end(), connections[MACRO_OUTPUT])
    return ranges, registers, macros


def bit_names(expression, ranges):
    """Bits of a reference expression, least significant first, by netlist register name."""
    bits = []
    for term in reversed(terms(expression)):
        match = re.fullmatch(r"(\\\S+|[\w$]+)\s*(?:\[(-?\d+)(?::(-?\d+))?\])?", term.strip())
        if not match:
            sys.exit("cut_registers: cannot read %s" % term)
        name = plain(match.group(1))
        if name not in ranges:
            sys.exit("cut_registers: %s is not declared" % name)
        declared = ranges[name]
        if match.group(2) is None:
            high, low = declared if declared else (0, 0)
        elif match.group(3) is None:
            high = low = int(match.group(2))
        else:
            high, low = int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        for index in range(low, high + step, step):
            target = "%s [%d]" % (escaped(name).strip(), index) if declared else escaped(name).strip()
            bits.append(("%s[%d]" % (name, index) if declared else name, target))
    return bits


def cut(group, groups, netlist, reference, flops, net_macros, ranges, registers, ref_macros, spare, cells):
    """Both designs with the registers of other groups as inputs and those of this group as outputs."""
    inverter, buffer = cells

    # Cut the netlist: other groups' flip-flops and macros become inputs, this group's flip-flops outputs
    spans, inputs, outputs, count = [], [], [], 0
    for register, (start, end, qn) in flops.items():
        count += 1
        if group_of(register, groups) == group:
            port = port_name("keep", register)
            outputs.append(port)
            spans.append((end, end, "\n  %s cut_keep_%d (\n    .A(%s ),\n    .Y(%s)\n  );" % (inverter, count, qn, port)))
        else:
            port = port_name("cut", register)
            inputs.append(port)
            spans.append((start, end, "  %s cut_flop_%d (\n    .A(%s),\n    .Y(%s )\n  );" % (inverter, count, port, qn)))
    macro_inputs = []
    for macro, (start, end, bits) in net_macros.items():
        if group_of(macro, groups) == group:
            continue
        pieces = []
        for index, bit in enumerate(reversed(bits)):
            count += 1
            port = port_name("cut", "%s.%s[%d]" % (macro, MACRO_OUTPUT, index))
            macro_inputs.append(port)
            pieces.append("  %s cut_macro_%d (\n    .A(%s),\n    .Y(%s )\n  );" % (buffer, count, port, bit))
        spans.append((start, end, "\n".join(pieces)))
    netlist = replace_spans(netlist, spans)
    dropped = [] if group == "top" else top_outputs(netlist)
    netlist = demote_outputs(netlist, dropped)

    # Cut the reference the same way
    # Bits that synthesis removed as unread become inputs of their own, which the netlist leaves
    # unconnected, so the proof holds whatever they carry.
    spans, assigns, ref_inputs, ref_outputs, spare_inputs = [], [], [], [], []
    for number, (start, end, q) in enumerate(registers):
        bits = bit_names(q, ranges)
        own = [group_of(name, groups) == group for name, _ in bits]
        if any(own) and not all(own):
            sys.exit("cut_registers: the word %s spans groups" % q)
        if all(own) and all(name in flops for name, _ in bits):
            for name, target in bits:
                port = port_name("keep", name)
                ref_outputs.append(port)
                assigns.append("  assign %s = %s ;" % (port, target))
            continue
        if all(own):
            wire = "cut_word_%d" % number
            cell = re.sub(r"\.Q\(\s*%s\s*\)" % re.escape(q), ".Q(%s)" % wire, reference[start:end], count=1)
            spans.append((start, end, "  wire [%d:0] %s;\n%s" % (len(bits) - 1, wire, cell)))
        else:
            spans.append((start, end, ""))
        for index, (name, target) in enumerate(bits):
            if name not in flops:
                port = port_name("spare", name)
                spare_inputs.append(port)
            elif all(own):
                port = port_name("keep", name)
                ref_outputs.append(port)
                assigns.append("  assign %s = %s [%d];" % (port, wire, index))
                port = "%s [%d]" % (wire, index)
            else:
                port = port_name("cut", name)
                ref_inputs.append(port)
            assigns.append("  assign %s = %s;" % (target, port))
    for macro, (start, end, q) in ref_macros.items():
        if group_of(macro, groups) == group:
            continue
        spans.append((start, end, ""))
        for index, (name, target) in enumerate(bit_names(q, ranges)):
            port = port_name("cut", "%s.%s[%d]" % (macro, MACRO_OUTPUT, index))
            ref_inputs.append(port)
            assigns.append("  assign %s = %s;" % (target, port))

    # Check that both designs have the same cut ports
    if sorted(ref_inputs) != sorted(inputs + macro_inputs) or sorted(ref_outputs) != sorted(outputs):
        sys.exit("cut_registers: the cut ports of the two designs differ in %s" % group)
    if len(set(spare_inputs)) != len(spare_inputs) or len(spare_inputs) != len(spare):
        sys.exit("cut_registers: the unread bits of the reference do not pair with their inputs")
    reference = replace_spans(reference, spans)
    end = reference.rindex("endmodule")
    reference = reference[:end] + "\n".join(assigns) + "\n" + reference[end:]
    reference = demote_outputs(reference, dropped)
    reference = add_ports(reference, "mdet", ref_inputs + spare_inputs, ref_outputs, dropped)
    netlist = add_ports(netlist, "mdet", inputs + macro_inputs + spare_inputs, outputs, dropped)
    own_macros = sum(group_of(macro, groups) == group for macro in net_macros)
    print("cut_registers: %s keeps %d register bits and %d macros, cuts %d register bits and %d macro outputs%s" %
          (group, len(outputs), own_macros, len(inputs), len(macro_inputs),
           ", with the outputs of the top" if group == "top" else ""))
    return reference, netlist, len(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("reference_folder")
    parser.add_argument("netlist_folder")
    args = parser.parse_args()
    groups = [group for group in args.groups.split() if group != "top"]

    # Read both designs
    netlist = open(args.netlist).read()
    reference = open(args.reference).read()
    flops, net_macros = read_netlist(netlist)
    ranges, registers, ref_macros = read_reference(reference)
    if sorted(net_macros) != sorted(ref_macros):
        sys.exit("cut_registers: the macros differ: %s" % " ".join(sorted(set(net_macros) ^ set(ref_macros))))

    # Pair every flip-flop of the netlist with a register bit of the reference by name
    ref_bits = set()
    for start, end, q in registers:
        for name, target in bit_names(q, ranges):
            if name in ref_bits:
                sys.exit("cut_registers: register bit %s stands twice in the reference" % name)
            ref_bits.add(name)
    unpaired = sorted(set(flops) - ref_bits)
    if unpaired:
        sys.exit("cut_registers: %d flip-flops of the netlist have no register in the reference: %s" %
                 (len(unpaired), " ".join(unpaired[:8])))
    spare = sorted(ref_bits - set(flops))

    # Check that no two bits share a port name, which would tie them together
    names = [port_name("cut", name) for name in ref_bits]
    names += [port_name("cut", "%s.%s[%d]" % (macro, MACRO_OUTPUT, index))
              for macro, (_, _, bits) in net_macros.items() for index in range(len(bits))]
    if len(set(names)) != len(names):
        sys.exit("cut_registers: two register bits would share a port name")
    print("cut_registers: %d flip-flops paired by name, %d unread register bits of the reference without one, "
          "%d macros" % (len(flops), len(spare), len(net_macros)))

    # Write one pair of designs for each group, several groups at once
    owned = {group: 0 for group in ["top"] + groups}
    for name in flops:
        owned[group_of(name, groups)] += 1
    empty = [group for group in groups if not owned[group]]
    if empty:
        sys.exit("cut_registers: the groups %s hold no flip-flop" % " ".join(empty))
    global DESIGNS
    DESIGNS = (args, groups, netlist, reference, flops, net_macros, ranges, registers, ref_macros, spare)
    try:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            compared = sum(pool.map(write_group, ["top"] + groups))
    except RuntimeError as error:
        sys.exit(str(error))

    # Check that every flip-flop is compared in exactly one proof
    if compared != len(flops):
        sys.exit("cut_registers: %d of %d flip-flops compared" % (compared, len(flops)))


def write_group(group):
    args, groups, netlist, reference, flops, net_macros, ranges, registers, ref_macros, spare = DESIGNS
    # Pass a stop on as an error, since a worker that exits would leave the pool waiting.
    try:
        cut_reference, cut_netlist, count = cut(group, groups, netlist, reference, flops, net_macros, ranges,
                                                registers, ref_macros, spare, (args.inverter, args.buffer))
    except SystemExit as stop:
        raise RuntimeError(str(stop))
    name = port_name("group", group)[len("group_"):]
    open("%s/%s.v" % (args.reference_folder, name), "w").write(cut_reference)
    open("%s/%s.v" % (args.netlist_folder, name), "w").write(cut_netlist)
    return count


if __name__ == "__main__":
    main()
