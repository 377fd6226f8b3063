#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict


class CannotRun(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def liberty_groups(tokens):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "\n":
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CannotRun(f"Liberty: unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            value = []
            position += 2
            # a simple attribute ends at a semicolon or at the end of its line
            while position < count and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            stack[-1][2][token] = " ".join(value).strip('"')
            if position < count and tokens[position] != "}":
                position += 1
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            elif position < count and tokens[position] == ";":
                position += 1
            continue
        raise CannotRun(f"Liberty: unexpected '{token}' at token {position}")
    if len(stack) != 1:
        raise CannotRun("Liberty: a group is not closed")
    return root


class Cell:
    def __init__(self, name):
        self.name        = name
        self.directions  = {}
        self.functions   = {}
        self.sequential  = False
        self.clock_pin   = None
        self.clock_gate  = None
        self.scan        = None
        self.constant    = None
        self.transparent = None

    def classify(self):
        inputs  = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(outputs) == 1 and not inputs and not self.sequential:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in ("0", "1"):
                self.constant = (outputs[0], function)
        if len(outputs) == 1 and len(inputs) == 1 and not self.sequential:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            pin = inputs[0]
            if function == pin:
                self.transparent = (pin, outputs[0], 0)
            elif function in ("!" + pin, pin + "'"):
                self.transparent = (pin, outputs[0], 1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        root = liberty_groups(liberty_tokens(text))
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise CannotRun(f"{path} holds no library group")
        for group in libraries[0][3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1])
            if "clock_gating_integrated_cell" in group[2]:
                cell.clock_gate = {}
            test_roles = {}
            for child in group[3]:
                kind, name, attributes, grandchildren = child
                if kind in ("pin", "bus"):
                    direction = attributes.get("direction", "").strip('"')
                    cell.directions[name] = direction
                    if "function" in attributes:
                        cell.functions[name] = attributes["function"]
                    if cell.clock_gate is not None:
                        for role in ("clock", "enable", "test", "out"):
                            if attributes.get(f"clock_gate_{role}_pin", "").strip('"') == "true":
                                cell.clock_gate[role] = name
                elif kind in ("ff", "ff_bank"):
                    cell.sequential = True
                    clocked_on = attributes.get("clocked_on", "").replace(" ", "")
                    cell.clock_pin = clocked_on
                elif kind in ("latch", "latch_bank", "statetable"):
                    cell.sequential = True
                elif kind == "test_cell":
                    for pin in grandchildren:
                        if pin[0] == "pin" and "signal_type" in pin[2]:
                            test_roles[pin[2]["signal_type"].strip('"')] = pin[1]
            if {"test_scan_in", "test_scan_enable"} <= test_roles.keys():
                out = test_roles.get("test_scan_out")
                inverted = 0
                if out is None:
                    out = test_roles.get("test_scan_out_inverted")
                    inverted = 1
                if out is not None:
                    cell.scan = {
                        "scan_in":     test_roles["test_scan_in"],
                        "scan_enable": test_roles["test_scan_enable"],
                        "scan_out":    out,
                        "inverted":    inverted,
                    }
            cell.classify()
            cells[cell.name] = cell
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;=:#]|(\S)"
)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"netlist: unexpected '{match.group(1)}' on line {line}")
        tokens.append(match.group(0))
    return tokens


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = match.group(2).lower()
    if any(character in "xz?" for character in digits):
        return ["const_x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        self.tokens    = verilog_tokens(text)
        self.position  = 0
        self.ranges    = {}
        self.ports     = {}
        self.instances = {}
        self.assigns   = []
        self.top       = top
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CannotRun(f"netlist: expected '{expected}', found '{token}' "
                            f"near token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        found = False
        while self.peek() is not None:
            if self.take() == "module":
                name = self.take()
                if name == self.top:
                    found = True
                    self.parse_module()
                else:
                    while self.take() != "endmodule":
                        pass
        if not found:
            raise CannotRun(f"netlist: module {self.top} not found")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def parse_module(self):
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                bits = self.parse_range()
                while True:
                    name = self.take()
                    self.ranges[name] = bits
                    if token in ("input", "output", "inout"):
                        self.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.parse_instance(token)

    def parse_instance(self, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def parse_expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        bits = self.ranges.get(token)
        if bits is None:
            return [token]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]

    def port_bits(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    """Drivers and loads of every net bit; ports and assigns take part as pseudo-pins."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells   = cells
        self.drivers = defaultdict(list)
        self.loads   = defaultdict(list)
        self.pins    = {}
        unknown = set()

        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drivers[bit].append(("port", bit, None))
                else:
                    self.loads[bit].append(("port", bit, None))

        for index, (left, right) in enumerate(netlist.assigns):
            self.loads[right].append(("assign", index, None))
            self.drivers[left].append(("assign", index, None))

        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                for key, net in zip(keys, bits):
                    connections[key] = net
                    direction = cell.directions.get(pin, cell.directions.get(key, ""))
                    if direction == "output":
                        self.drivers[net].append(("pin", name, key))
                    elif direction == "input":
                        self.loads[net].append(("pin", name, key))
            self.pins[name] = (cell, connections)
        if unknown:
            raise CannotRun(f"cells not in the Liberty files: {', '.join(sorted(unknown))}")

    def net(self, instance, pin):
        return self.pins[instance][1].get(pin)

    def source(self, net, through_gates=False, limit=10000):
        """The port or cell behind a net, through buffers, inverters and assigns.

        Returns (kind, name, inverted, gates): kind is port, constant, open or
        a cell pin ('cell'); gates lists the clock gates passed."""
        inverted = 0
        gates = []
        for _ in range(limit):
            if net.startswith("const"):
                return ("constant", net[5:], inverted, gates)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("open", net, inverted, gates)
            if len(drivers) > 1:
                return ("multiple", net, inverted, gates)
            kind, name, pin = drivers[0]
            if kind == "port":
                return ("port", name, inverted, gates)
            if kind == "assign":
                net = self.netlist.assigns[name][1]
                continue
            cell, connections = self.pins[name]
            if cell.constant is not None:
                return ("constant", cell.constant[1], inverted, gates)
            if cell.transparent is not None:
                input_pin, _, flip = cell.transparent
                inverted ^= flip
                net = connections.get(input_pin, "open")
                continue
            if through_gates and cell.clock_gate and pin == cell.clock_gate.get("out"):
                gates.append(name)
                net = connections.get(cell.clock_gate["clock"], "open")
                continue
            return ("cell", f"{name}/{pin}", inverted, gates)
        return ("loop", net, inverted, gates)

    def sinks(self, net, limit=100000):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                break
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    found.append(("port", name, inverted))
                elif kind == "assign":
                    pending.append((self.netlist.assigns[name][0], inverted))
                else:
                    cell, connections = self.pins[name]
                    if cell.transparent is not None and pin == cell.transparent[0]:
                        output = connections.get(cell.transparent[1])
                        if output is not None:
                            pending.append((output, inverted ^ cell.transparent[2]))
                    elif cell.scan is not None and pin == cell.scan["scan_in"]:
                        found.append(("flop", name, inverted))
        return found


# ============================================================================
# Chains
# ============================================================================

def trace_chain(graph, index, scan_in, scan_out, misses):
    start = f"{scan_in}[{index}]"
    end   = f"{scan_out}[{index}]"
    if start not in graph.drivers:
        misses.append(f"chain {index}: port {start} not found")
        return {"index": index, "length": 0, "complete": False, "flops": [], "inverted": 0}

    flops = []
    inverted = 0
    net = start
    visited = set()
    while True:
        sinks = graph.sinks(net)
        next_flops = [sink for sink in sinks if sink[0] == "flop"]
        ports = [sink for sink in sinks if sink[0] == "port" and sink[1].startswith(scan_out + "[")]
        if len(next_flops) > 1:
            names = ", ".join(sink[1] for sink in next_flops[:4])
            misses.append(f"chain {index}: after {len(flops)} flops the chain forks into "
                          f"{len(next_flops)} scan inputs ({names})")
            return {"index": index, "length": len(flops), "complete": False,
                    "flops": flops, "inverted": inverted}
        if next_flops:
            if ports:
                taps = ", ".join(port[1] for port in ports)
                misses.append(f"chain {index}: output port {taps} taps the chain after "
                              f"{len(flops)} flops")
            _, name, flip = next_flops[0]
            if name in visited:
                misses.append(f"chain {index}: loops back to {name}")
                return {"index": index, "length": len(flops), "complete": False,
                        "flops": flops, "inverted": inverted}
            visited.add(name)
            cell, connections = graph.pins[name]
            inverted ^= flip ^ cell.scan["inverted"]
            flops.append(name)
            net = connections.get(cell.scan["scan_out"])
            if net is None:
                misses.append(f"chain {index}: scan output of {name} is open")
                return {"index": index, "length": len(flops), "complete": False,
                        "flops": flops, "inverted": inverted}
            continue
        matching = [port for port in ports if port[1] == end]
        if matching:
            inverted ^= matching[0][2]
            if not flops:
                misses.append(f"chain {index}: {start} reaches {end} through no flop")
            return {"index": index, "length": len(flops), "complete": bool(flops),
                    "flops": flops, "inverted": inverted}
        where = f"after {flops[-1]}" if flops else f"at {start}"
        reached = ", ".join(port[1] for port in ports) or "no scan input or port"
        misses.append(f"chain {index}: broken {where} (flop {len(flops)}), reaching {reached}")
        return {"index": index, "length": len(flops), "complete": False,
                "flops": flops, "inverted": inverted}


def clock_of(graph, instance, misses):
    cell, connections = graph.pins[instance]
    pin = cell.clock_pin or ""
    falling = pin.startswith("!")
    pin = pin.lstrip("!")
    net = connections.get(pin)
    if net is None:
        misses.append(f"{instance}: clock pin {pin} is open")
        return None, []
    kind, name, inverted, gates = graph.source(net, through_gates=True)
    if kind != "port":
        misses.append(f"{instance}: clock comes from {kind} {name}, not a port")
        return None, gates
    if inverted ^ falling:
        misses.append(f"{instance}: clocked on the falling edge of {name}")
    return name, gates


# ============================================================================
# Main
# ============================================================================

def write_header(path, chains, domains):
    clock_index = {clock: index for index, clock in enumerate(sorted(set(domains), key=domains.index))}
    lengths  = ", ".join(str(chain["length"] if chain["complete"] else 0) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    clocks   = ", ".join(str(clock_index[domain]) for domain in domains)
    names    = ", ".join(f'"{clock}"' for clock in clock_index)
    with open(path, "w") as header:
        header.write("// scan chains traced from the netlist; an incomplete chain has length 0\n")
        header.write(f"localparam int    CHAIN_COUNT = {len(chains)};\n")
        header.write(f"localparam int    CHAIN_LENGTH   [CHAIN_COUNT] = '{{{lengths}}};\n")
        header.write(f"localparam bit    CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        header.write(f"localparam int    CHAIN_CLOCK    [CHAIN_COUNT] = '{{{clocks}}};\n")
        header.write(f"localparam string CLOCK_NAME     [{len(clock_index)}] = '{{{names}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domains", required=True,
                        help="clock of each chain in order, comma-separated")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare flops, which stay off the chains with every input tied")
    parser.add_argument("--used-spares", default="",
                        help="list of spare cells that a change has put to use, one instance a line "
                             "first; used spare flops are held to the rules of every other scan flop")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    used = set()
    if arguments.used_spares:
        try:
            with open(arguments.used_spares) as listing:
                for line in listing:
                    fields = line.split()
                    if fields and not fields[0].startswith("#"):
                        used.add(fields[0])
        except OSError as error:
            print(f"scan trace: cannot run: {error}")
            return 2
        if not used:
            print(f"scan trace: cannot run: {arguments.used_spares} lists no spare cell")
            return 2

    domains = arguments.domains.split(",")
    misses = []
    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top)
        graph = Graph(netlist, cells)
    except CannotRun as error:
        print(f"scan trace: cannot run: {error}")
        return 2
    except (IndexError, ValueError) as error:
        print(f"scan trace: cannot run: the netlist or a Liberty file did not parse ({error})")
        return 2

    # chains from port to port
    chains = [trace_chain(graph, index, arguments.scan_in, arguments.scan_out, misses)
              for index in range(len(domains))]
    ports = len(netlist.port_bits(arguments.scan_in)) if arguments.scan_in in netlist.ports else 0
    if ports != len(domains):
        misses.append(f"{ports} scan input ports for {len(domains)} chains")

    # clock of every flop on a chain
    gates_seen = set()
    for chain, domain in zip(chains, domains):
        chain["clock"] = domain
        foreign = defaultdict(int)
        for flop in chain["flops"]:
            clock, gates = clock_of(graph, flop, misses)
            gates_seen.update(gates)
            if clock is not None and clock != domain:
                foreign[clock] += 1
        for clock, count in foreign.items():
            misses.append(f"chain {chain['index']}: {count} flops on {clock}, expected {domain}")

    # scan flops on no chain, and sequential cells without scan
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    loose = []
    plain = defaultdict(int)
    spares = 0
    used_flops = set()
    for name, (cell, connections) in graph.pins.items():
        if cell.scan is not None and name in used:
            used_flops.add(name)
        elif cell.scan is not None and arguments.spare_prefix and name.startswith(arguments.spare_prefix):
            # A spare flop: on no chain, its scan enable and clock tied low.
            spares += 1
            if name in on_chain:
                misses.append(f"{name}: spare flop on a chain")
            for role, pin in (("scan enable", cell.scan["scan_enable"]), ("clock", cell.clock_pin)):
                kind, source, inverted, _ = graph.source(connections.get(pin, "open"))
                if kind != "constant" or (source == "1") == (not inverted):
                    misses.append(f"{name}: spare flop's {role} comes from {kind} {source}"
                                  f"{' inverted' if inverted else ''}, not a tie low")
            continue
        if cell.scan is not None:
            if name not in on_chain:
                loose.append(name)
            kind, source, inverted, _ = graph.source(connections.get(cell.scan["scan_enable"], "open"))
            if kind != "port" or source != arguments.scan_enable or inverted:
                misses.append(f"{name}: scan enable comes from {kind} {source}"
                              f"{' inverted' if inverted else ''}")
        elif cell.sequential and cell.clock_gate is None:
            plain[cell.name] += 1
    if loose:
        misses.append(f"{len(loose)} scan flops on no chain, such as {', '.join(sorted(loose)[:4])}")

    # clock gates must open in shift
    gates = [name for name, (cell, _) in graph.pins.items() if cell.clock_gate is not None]
    for name in gates:
        cell, connections = graph.pins[name]
        test_pin = cell.clock_gate.get("test")
        if test_pin is None:
            misses.append(f"{name}: clock gate {cell.name} has no test enable")
            continue
        kind, source, inverted, _ = graph.source(connections.get(test_pin, "open"))
        if kind != "port" or source != arguments.scan_enable or inverted:
            misses.append(f"{name}: test enable {test_pin} comes from {kind} {source}"
                          f"{' inverted' if inverted else ''}, not {arguments.scan_enable}")

    # report
    print(f"{'chain':<6} {'clock':<9} {'length':>6} {'inv':>3}  {'first':<48} last")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        state = "" if chain["complete"] else "  (incomplete)"
        print(f"{chain['index']:<6} {chain['clock']:<9} {chain['length']:>6} "
              f"{chain['inverted']:>3}  {first:<48} {last}{state}")
    total = sum(chain["length"] for chain in chains)
    scan_total = sum(1 for cell, _ in graph.pins.values() if cell.scan is not None)
    for name in sorted(used):
        if name not in graph.pins:
            misses.append(f"{name}: used spare of {arguments.used_spares} is not in the netlist")
    print(f"scan flops: {scan_total} in the netlist, {total} on chains, {spares} spare flops off the chains, "
          f"{len(used_flops)} used spare flops held as the others; "
          f"clock gates: {len(gates)}, {len(gates_seen)} on chain clocks")
    for cell_name, count in sorted(plain.items()):
        misses.append(f"{count} sequential cells without scan ({cell_name})")

    with open(arguments.json, "w") as output:
        json.dump({"netlist": arguments.netlist, "chains": chains, "clock_gates": gates,
                   "misses": misses}, output, indent=1)
    write_header(arguments.header, chains, domains)

    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"MISS ... {len(misses) - 40} more")
    print(f"scan trace: {len(chains)} chains, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
