#!/usr/bin/env python3
# ============================================================================
# deskew_nets.py : marker nets of the deskew lock, found by simulation
# ============================================================================
"""Find the nets of the routed netlist that the lock ECO joins.

    deskew_nets.py --netlist V --liberty LIB --output TCL [--patterns N]

The read registers of u_deskew (current, previous and shift of both lanes)
and the lock registers (locked, settle) take random values, the markers
biased so that every slot sees them often. Every gate in their fan-out is
simulated, and each net is compared with the RTL's terms: the marker of
each lane and output slot, its match across the lanes, the mismatch of the
word and ready. A net matches a term in true or inverted polarity. The
result is a Tcl file that sets the array deskew_net(TERM) to
{net polarity driver master} for every term, with every matching net in
deskew_candidates(TERM). A term that no net gives stops the script.
"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque

K_AM = 0x7C
SLOTS = 5


class CannotRun(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

def liberty_cells(path):
    """Combinational output functions and input pins of every cell."""
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if function:
                    outputs[pin.group(1)] = function.group(1)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    if not cells:
        raise CannotRun(f"{path} holds no cell")
    return cells


def compile_function(function, mask):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()&|^~]", expression):
        raise CannotRun(f"function '{function}' is not read")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(f"({expression}) & {mask}", function, "eval")
    return names, code


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, library):
    text = open(path, encoding="utf-8").read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master not in library:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (master, pins)
    if not instances:
        raise CannotRun(f"{path} holds no cell of the library")
    return instances


# ============================================================================
# The RTL's terms
# ============================================================================

def random_character(generator):
    if generator.random() < 0.5:
        return (1 << 8) | K_AM
    return generator.getrandbits(10)


def realign(current, previous, shift):
    """Characters of the output word, as in mhb_deskew's realign()."""
    if shift == 1:
        return previous[3:4] + current[0:4]
    if shift == 2:
        return previous[2:4] + current[0:3]
    if shift == 3:
        return previous[1:4] + current[0:2]
    if shift == 4:
        return previous[0:4] + current[0:1]
    return current[0:5]


def is_marker(character):
    return (character >> 9) & 1 == 0 and (character >> 8) & 1 == 1 and (character & 0xFF) == K_AM


def simulate(instances, library, patterns, seed):
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    values = {}
    terms = defaultdict(int)

    def set_bit(net, bit, value):
        if value:
            values[net] = values.get(net, 0) | (1 << bit)
        else:
            values.setdefault(net, 0)

    registers = set()
    for lane in (0, 1):
        registers.update(f"u_deskew.current{lane}[{i}]" for i in range(50))
        registers.update(f"u_deskew.previous{lane}[{i}]" for i in range(40))
        registers.update(f"u_deskew.shift{lane}[{i}]" for i in range(3))
    registers.update(["u_deskew.locked", "u_deskew.settle[0]", "u_deskew.settle[1]"])
    for net in registers:
        values[net] = 0

    for bit in range(patterns):
        marks = []
        for lane in (0, 1):
            current = [random_character(generator) for _ in range(SLOTS)]
            previous = [random_character(generator) for _ in range(4)]
            shift = generator.randrange(8)
            for slot, character in enumerate(current):
                for i in range(10):
                    set_bit(f"u_deskew.current{lane}[{10 * slot + i}]", bit, (character >> i) & 1)
            for slot, character in enumerate(previous):
                for i in range(10):
                    set_bit(f"u_deskew.previous{lane}[{10 * slot + i}]", bit, (character >> i) & 1)
            for i in range(3):
                set_bit(f"u_deskew.shift{lane}[{i}]", bit, (shift >> i) & 1)
            word = realign(current, previous, shift)
            marks.append([is_marker(character) for character in word])
        locked = generator.getrandbits(1)
        settle = generator.choice([0, 0, 1, 2, 3])
        set_bit("u_deskew.locked", bit, locked)
        set_bit("u_deskew.settle[0]", bit, settle & 1)
        set_bit("u_deskew.settle[1]", bit, settle >> 1)
        for slot in range(SLOTS):
            if marks[0][slot]:
                terms[f"m0_{slot}"] |= 1 << bit
            if marks[1][slot]:
                terms[f"m1_{slot}"] |= 1 << bit
            if marks[0][slot] == marks[1][slot]:
                terms[f"E_{slot}"] |= 1 << bit
        if any(marks[0][slot] != marks[1][slot] for slot in range(SLOTS)):
            terms["mismatch"] |= 1 << bit
        if locked and settle == 0:
            terms["ready"] |= 1 << bit
    for name in ["mismatch", "ready"] + [f"{kind}_{slot}" for kind in ("m0", "m1", "E") for slot in range(SLOTS)]:
        terms.setdefault(name, 0)

    # Fan-out of the registers, in order of evaluation
    loads = defaultdict(list)
    drivers = {}
    compiled = {}
    for name, (master, pins) in instances.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell["outputs"] and not cell["sequential"]:
                drivers[net] = (name, pin)
            elif pin in cell["inputs"]:
                loads[net].append(name)
    cone = set()
    queue = deque(registers)
    while queue:
        net = queue.popleft()
        for name in loads[net]:
            master, pins = instances[name]
            cell = library[master]
            if name in cone or cell["sequential"] or not cell["outputs"]:
                continue
            cone.add(name)
            for pin in cell["outputs"]:
                if pin in pins:
                    queue.append(pins[pin])
    waiting = {}
    ready_queue = deque()
    for name in cone:
        master, pins = instances[name]
        inputs = [pins[pin] for pin in library[master]["inputs"] if pin in pins]
        count = sum(1 for net in inputs if net in drivers and drivers[net][0] in cone)
        waiting[name] = count
        if count == 0:
            ready_queue.append(name)
    evaluated = 0
    while ready_queue:
        name = ready_queue.popleft()
        evaluated += 1
        master, pins = instances[name]
        cell = library[master]
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, mask)
            names, code = compiled[key]
            scope = {}
            for input_name in names:
                net = pins.get(input_name)
                if net is None:
                    raise CannotRun(f"{name} ({master}) has no net on {input_name}")
                if net not in values:
                    if net in ("1'b0", "1'h0"):
                        values[net] = 0
                    elif net in ("1'b1", "1'h1"):
                        values[net] = mask
                    else:
                        values[net] = generator.getrandbits(patterns)
                scope[input_name] = values[net]
            output = pins[pin]
            values[output] = eval(code, {}, scope)
            for load in loads[output]:
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready_queue.append(load)
    if evaluated != len(cone):
        raise CannotRun(f"the fan-out has a loop: {evaluated} of {len(cone)} gates evaluated")
    return values, terms, drivers, mask


# ============================================================================
# Matching
# ============================================================================

def match_terms(values, terms, drivers, instances, mask):
    by_value = defaultdict(list)
    for net, value in values.items():
        if net in drivers:
            by_value[value].append(net)
    found = {}
    for term, value in terms.items():
        if value in (0, mask):
            raise CannotRun(f"term {term} is constant over the patterns")
        candidates = [(net, "true") for net in by_value.get(value, [])]
        candidates += [(net, "inverted") for net in by_value.get(value ^ mask, [])]
        if not candidates:
            raise CannotRun(f"no net gives {term}")
        rows = []
        for net, polarity in sorted(candidates):
            name, pin = drivers[net]
            rows.append((net, polarity, name, instances[name][0]))
        found[term] = rows
    return found


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, found):
    with open(path, "w", encoding="utf-8") as stream:
        for term in sorted(found):
            rows = found[term]
            net, polarity, driver, master = rows[0]
            stream.write(f"set deskew_net({term}) [list {tcl_word(net)} {polarity} {tcl_word(driver)} {master}]\n")
            listing = " ".join(f"[list {tcl_word(n)} {p} {tcl_word(d)} {m}]" for n, p, d, m in rows)
            stream.write(f"set deskew_candidates({term}) [list {listing}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        library = liberty_cells(arguments.liberty)
        instances = read_netlist(arguments.netlist, library)
        values, terms, drivers, mask = simulate(instances, library, arguments.patterns, arguments.seed)
        found = match_terms(values, terms, drivers, instances, mask)
    except (CannotRun, OSError) as error:
        print(f"deskew-nets: {error}")
        print("deskew-nets: FAIL")
        return 1
    write_tcl(arguments.output, found)
    for term in sorted(found):
        for net, polarity, driver, master in found[term]:
            print(f"{term:9s} {polarity:8s} {net:24s} {driver} ({master})")
    print("deskew-nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
