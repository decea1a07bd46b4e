#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 8
TOP = "hpe"
FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    return re.sub(r"\s+", "", text)


# PARSE
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    # Statements are split at semicolons, which an escaped name could hold.
    odd = re.search(r"\\\S*[;(),{}]", text)
    if odd:
        raise NetlistError(f"escaped name with a delimiter: {odd.group(0)}")

    start = re.search(rf"\bmodule\s+{TOP}\b", text)
    if not start:
        raise NetlistError(f"no module {TOP} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"module {TOP} has no endmodule")
    statements = text[start.end():end].split(";")
    statements.pop(0)

    cells = {}
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((net_name(match.group(2)), net_name(match.group(1))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection:
                raise NetlistError(f"unparsed connection of {name}: {body[position:position + 80]}")
            pins[connection.group(1)] = net_name(connection.group(2))
            position = connection.end()
            while position < len(body) and body[position].isspace():
                position += 1
        if name in cells:
            raise NetlistError(f"instance {name} declared twice")
        cells[name] = (master, pins)
    return cells, assigns


# GRAPH
class Netlist:
    def __init__(self, cells, assigns):
        self.cells = cells
        self.flops = sorted(name for name, (master, _) in cells.items() if FLOP.match(master))
        self.enables = sorted(name for name, (master, _) in cells.items()
                              if FLOP.match(master) or CLOCK_GATE.match(master))
        self.steps = defaultdict(list)
        self.scan_inputs = defaultdict(list)
        self.enable_pins = defaultdict(list)
        for name, (master, pins) in cells.items():
            if FLOP.match(master):
                for pin in ("SI", "SE", "QN"):
                    if not pins.get(pin):
                        raise NetlistError(f"scan flop {name} has no {pin} connection")
                self.scan_inputs[pins["SI"]].append(name)
            if "SE" in pins and (FLOP.match(master) or CLOCK_GATE.match(master)):
                self.enable_pins[pins["SE"]].append(name)
            inverts = 1 if INVERTER.match(master) else 0 if BUFFER.match(master) else None
            if inverts is not None and pins.get("A") and pins.get("Y"):
                self.steps[pins["A"]].append((pins["Y"], inverts))
        for source, target in assigns:
            self.steps[source].append((target, 0))

    # Every scan input and scan_out port behind a net, through buffers and
    # inverters, with the buffers and inverters on the way.
    def reach(self, net):
        found = []
        pending = [(net, 0, 0)]
        seen = {net}
        while pending:
            current, buffers, inverters = pending.pop()
            for flop in self.scan_inputs.get(current, []):
                found.append((flop, buffers, inverters))
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append((int(port.group(1)), buffers, inverters))
            for target, inverts in self.steps.get(current, []):
                if target not in seen:
                    seen.add(target)
                    pending.append((target, buffers + 1 - inverts, inverters + inverts))
        return found

    def enable_tree(self):
        reached = {}
        pending = [("scan_en", 0)]
        seen = {"scan_en"}
        while pending:
            current, parity = pending.pop()
            for name in self.enable_pins.get(current, []):
                reached[name] = parity
            for target, inverts in self.steps.get(current, []):
                if target not in seen:
                    seen.add(target)
                    pending.append((target, parity ^ inverts))
        return reached


# TRACE
def trace(netlist, chain, owner):
    net = f"scan_in[{chain}]"
    parity = 0
    flops = buffers = inverters = 0
    while True:
        found = netlist.reach(net)
        where = f"after {flops} flops at net {net}" if flops else f"at {net}"
        if not found:
            raise NetlistError(f"chain {chain} stops {where}: no scan input or scan_out behind it")
        if len(found) > 1:
            names = ", ".join(str(end) if isinstance(end, str) else f"scan_out[{end}]" for end, _, _ in found[:4])
            raise NetlistError(f"chain {chain} forks {where}: {names}")
        end, more_buffers, more_inverters = found[0]
        buffers += more_buffers
        inverters += more_inverters
        parity ^= more_inverters & 1
        if isinstance(end, int):
            if end != chain:
                raise NetlistError(f"chain {chain} ends at scan_out[{end}] after {flops} flops")
            if not flops:
                raise NetlistError(f"chain {chain} reaches scan_out[{chain}] with no flop on it")
            return flops, parity, buffers, inverters
        if end in owner:
            first_chain, first_stage = owner[end]
            raise NetlistError(f"flop {end} reached twice: chain {first_chain} stage {first_stage},"
                               f" chain {chain} stage {flops + 1}")
        flops += 1
        owner[end] = (chain, flops)
        parity ^= 1
        net = netlist.cells[end][1]["QN"]


def write_package(path, lengths, parities):
    with open(path, "w") as out:
        out.write("// Scan chains traced in the netlist by scripts/scan_chains.py.\n")
        out.write("package hpe_scan_chains_pkg;\n\n")
        out.write(f"  localparam int CHAINS = {len(lengths)};\n")
        out.write("  localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("  localparam bit CHAIN_INVERTS [CHAINS] = '{"
                  + ", ".join(f"1'b{parity}" for parity in parities) + "};\n\n")
        out.write("endpackage\n")


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: scan_chains.py NETLIST [PACKAGE]")
        return 2
    try:
        netlist = Netlist(*read_netlist(arguments[0]))
        if not netlist.flops:
            raise NetlistError("no scan flops in the netlist")

        enables = netlist.enable_tree()
        loose = [name for name in netlist.enables if enables.get(name) != 0]
        if loose:
            raise NetlistError(f"{len(loose)} of {len(netlist.enables)} SE pins not driven true by scan_en,"
                               f" first {loose[0]}")

        owner = {}
        lengths = []
        parities = []
        for chain in range(CHAINS):
            flops, parity, buffers, inverters = trace(netlist, chain, owner)
            print(f"chain {chain}: {flops} flops, {buffers} buffers, {inverters} inverters,"
                  f" scan_out {'inverted' if parity else 'true'}")
            lengths.append(flops)
            parities.append(parity)

        missed = [name for name in netlist.flops if name not in owner]
        if missed:
            raise NetlistError(f"{len(missed)} scan flops on no chain, first {missed[0]}")
    except NetlistError as error:
        print(f"FAIL scan chains: {error}")
        return 1

    if len(arguments) == 2:
        write_package(arguments[1], lengths, parities)
    print(f"PASS scan chains: {CHAINS} chains, {len(owner)} flops, SE of {len(netlist.enables)} cells on scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
