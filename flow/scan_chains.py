#!/usr/bin/env python3
"""Scan chains of a stitched netlist."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = text[: text.rfind("endmodule")] if "endmodule" in text else text

    # Split into statements and keep the cells and assigns
    masters = {}
    pins = {}
    assigns = []
    for statement in text.split(";"):
        found = ASSIGN.match(statement)
        if found:
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = found.groups()
        name = net_name(name)
        masters[name] = master
        pins[name] = {pin: net_name(net) for pin, net in PIN.findall(body) if net and not net.startswith("{")}
    return masters, pins, assigns


class Netlist:
    def __init__(self, path):
        self.masters, self.pins, assigns = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for target, source in assigns:
            self.aliases.setdefault(source, []).append(target)
            self.driver.setdefault(target, ("assign", source))

    def kind(self, name):
        master = self.masters[name]
        for label, pattern in (("flop", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER), ("gate", CLOCK_GATE)):
            if pattern.match(master):
                return label
        return "other"

    # Collect scan inputs and ports reached through buffers, inverters and assigns
    def reach(self, net, ports):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", net, inversions))
            for target in self.aliases.get(net, []):
                pending.append((target, inversions))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions + (kind == "inverter")))
        return found

    # Follow a clock pin back through buffers, inverters and clock gates to a port
    def clock_of(self, name, ports):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in ports:
                return net
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = driver[0]
            kind = self.kind(cell)
            if kind in ("buffer", "inverter"):
                net = self.pins[cell].get("A")
            elif kind == "gate":
                net = self.pins[cell].get("CLK")
            else:
                return None
        return None


def trace(netlist, chains, clocks):
    scan_in = [f"scan_in[{index}]" for index in range(chains)]
    scan_out = [f"scan_out[{index}]" for index in range(chains)]
    ports = set(scan_out)
    flops = [name for name in netlist.masters if netlist.kind(name) == "flop"]
    owner = {}
    results = []
    errors = []

    for index in range(chains):
        net = scan_in[index]
        members = []
        inversions = 0
        try:
            while True:
                found = netlist.reach(net, ports)
                if not found:
                    raise ChainError(f"chain {index}: {net} after {len(members)} flops reaches no scan input or scan_out")
                if len(found) > 1:
                    names = ", ".join(item[1] for item in found[:4])
                    raise ChainError(f"chain {index}: {net} after {len(members)} flops forks to {names}")
                kind, name, steps = found[0]
                inversions += steps
                if kind == "port":
                    if name != scan_out[index]:
                        raise ChainError(f"chain {index}: ends at {name}")
                    break
                if name in owner:
                    raise ChainError(f"chain {index}: flop {name} is already on chain {owner[name]}")
                owner[name] = index
                members.append(name)
                inversions += 1
                net = netlist.pins[name].get("QN")
                if net is None:
                    raise ChainError(f"chain {index}: flop {name} has no QN connection")
        except ChainError as error:
            errors.append(str(error))
            results.append(None)
            continue

        # Require one clock per chain
        sources = {netlist.clock_of(name, clocks) for name in members}
        if len(sources) != 1 or None in sources:
            errors.append(f"chain {index}: flops clocked from {sorted(map(str, sources))}")
            results.append(None)
            continue
        results.append((members, inversions % 2, sources.pop()))

    off = [name for name in flops if name not in owner]
    if off:
        errors.append(f"{len(off)} scan flops are on no chain, such as {off[0]}")
    return results, errors


# Write a copy of the netlist with one chain member's scan input tied low
def break_chain(path, output, name):
    with open(path) as netlist:
        text = netlist.read()
    escaped = "\\" + name + " "
    found = re.search(r"\s" + re.escape(escaped if escaped in text else name) + r"\s*\(", text)
    if not found:
        raise ChainError(f"flop {name} not found in {path}")
    end = text.index(";", found.end())
    pin = re.compile(r"\.SI\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)").search(text, found.end(), end)
    if not pin:
        raise ChainError(f"flop {name} has no SI connection")
    with open(output, "w") as broken:
        broken.write(text[: pin.start()] + ".SI(1'b0)" + text[pin.end():])
    return net_name(pin.group(1))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--table", help="hex table for the shift bench: clock index, inversion, length")
    parser.add_argument("--flops", help="chain, position and flop of every chain member")
    parser.add_argument("--break-chain", nargs=2, metavar=("CHAIN", "OUTPUT"),
                        help="write a copy with the scan input of the middle flop of CHAIN tied low")
    args = parser.parse_args()
    clocks = args.clocks.split(",")

    print(f"scan: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    print(f"scan: {len(netlist.masters)} cells, tracing {args.chains} chains", flush=True)
    results, errors = trace(netlist, args.chains, set(clocks))

    for index, result in enumerate(results):
        if result:
            members, inverted, clock = result
            print(f"scan: chain {index:2d} on {clock:8s} {len(members):5d} flops, {'inverting' if inverted else 'non-inverting'}")
    for error in errors:
        print(f"scan: error: {error}")
    if errors:
        print(f"scan: FAIL, {len(errors)} errors")
        return 1

    # Write the bench table and the member list
    if args.table:
        with open(args.table, "w") as table:
            for members, inverted, clock in results:
                table.write(f"{(clocks.index(clock) << 31) | (inverted << 30) | len(members):08x}\n")
    if args.flops:
        with open(args.flops, "w") as listing:
            listing.write("chain\tposition\tflop\n")
            for index, (members, _, _) in enumerate(results):
                for position, name in enumerate(members):
                    listing.write(f"{index}\t{position}\t{name}\n")
    if args.break_chain:
        chain, output = int(args.break_chain[0]), args.break_chain[1]
        members = results[chain][0]
        position = len(members) // 2
        net = break_chain(args.netlist, output, members[position])
        print(f"scan: wrote {output} with SI of chain {chain} flop {position} ({members[position]}) tied low instead of {net}")
    longest = max(len(result[0]) for result in results)
    print(f"scan: PASS, {sum(len(result[0]) for result in results)} flops on {len(results)} chains, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
