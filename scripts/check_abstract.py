#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : reserved tracks and pin order of the LEF abstract
# ============================================================================
"""Usage: check_abstract.py --lef LEF --def DEF --rules RULES.tcl --tech-lef TECH.lef

Reads the abstract back from its file. Its obstruction on the reserved layer
must leave exactly one gap on each reserved track of the routed design, of
the wire's half width and the layer's spacing on each side, and no other
gap. The signal pins must stand from the north-west corner clockwise, each
edge in order along it, with the supply pins last.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"check_abstract: FAIL: {message}")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_rules(path):
    rules = {}
    for line in read(path).splitlines():
        match = re.match(r"set\s+rule_(\w+)\s+(.*)$", line)
        if match:
            rules[match.group(1)] = match.group(2).strip().strip("{}")
    for name in ("reserved_layer", "reserved_every", "reserved_phase", "reserved_width", "dbu_per_micron"):
        if name not in rules:
            fail(f"{path} has no rule_{name}")
    return rules


def layer_spacing(path, layer):
    """Least spacing of the layer: its SPACING, or its spacing table's first entry."""
    text = read(path)
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no layer {layer}")
    body = match.group(1)
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if plain:
        return float(plain.group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*WIDTH\s+[\d.]+\s+([\d.]+)", body)
    if table:
        return float(table.group(1))
    fail(f"{path} gives no spacing for {layer}")


def read_tracks(path, layer):
    """Die area and the layer's horizontal track grid from the head of the DEF."""
    units = die = tracks = None
    with open(path) as stream:
        for line in stream:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(rf"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line):
                tracks = tuple(int(value) for value in match.groups())
            elif line.startswith(("COMPONENTS", "NETS")):
                break
    if units is None or die is None or tracks is None:
        fail(f"{path} lacks its units, die area or the {layer} tracks across")
    return units, die, tracks


def parse_lef(text):
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        fail("the abstract has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("the abstract has no SIZE")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        name, pin = match.groups()
        use = re.search(r"USE (\w+) ;", pin)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
        if not rects:
            fail(f"pin {name} has no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", rects[0]))
    obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    if not obstruction:
        fail("the abstract has no OBS")
    layers = {}
    current = None
    for line in obstruction.group(1).splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            current = match.group(1)
            layers.setdefault(current, [])
        elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            if current is None:
                fail("an obstruction shape stands before any layer")
            layers[current].append(tuple(float(value) for value in match.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, layers


def check_tracks(layers, rules, spacing, units, die, tracks):
    layer = rules["reserved_layer"]
    every = int(rules["reserved_every"])
    phase = int(rules["reserved_phase"])
    keep = int(rules["reserved_width"]) // 2 + round(spacing * units)
    origin, count, step = tracks
    shapes = sorted((round(y1 * units), round(y2 * units)) for _, y1, _, y2 in layers.get(layer, []))
    if not shapes:
        fail(f"the abstract has no {layer} obstruction")
    for x1, _, x2, _ in layers[layer]:
        if round(x1 * units) > die[0] or round(x2 * units) < die[2]:
            fail(f"a {layer} obstruction strip does not span the die: x {x1} to {x2} um")

    gaps = []
    top = die[1]
    for low, high in shapes:
        if low > top:
            gaps.append((top, low))
        top = max(top, high)
    if top < die[3]:
        gaps.append((top, die[3]))

    reserved = [origin + track * step for track in range(phase, count, every)]
    expected = [(max(die[1], y - keep), min(die[3], y + keep)) for y in reserved]
    unexpected = sorted(set(gaps) - set(expected))
    missing = sorted(set(expected) - set(gaps))
    if unexpected or missing or len(gaps) != len(expected):
        lines = [f"gap at y {low / units:.3f} to {high / units:.3f} um is not a reserved track's clearance"
                 for low, high in unexpected[:5]]
        lines += [f"reserved track at y {(low + high) / 2 / units:.3f} um has no gap of {(high - low) / units:.3f} um"
                  for low, high in missing[:5]]
        shown = "\n  ".join(lines)
        fail(f"the {layer} obstruction has {len(gaps)} gaps for {len(reserved)} reserved tracks:"
             f" reserved tracks not cleared {len(missing)}, gaps misplaced or narrow {len(unexpected)}\n  {shown}")
    return len(reserved), keep


def check_pin_order(size, pins):
    width, height = size
    supplies = [name for name, use, _ in pins if use in ("POWER", "GROUND")]
    keys = []
    for index, (name, use, (x1, y1, x2, y2)) in enumerate(pins):
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"north": height - y, "east": width - x, "south": y, "west": x}
        edge = min(distances, key=lambda side: (distances[side], ["north", "east", "south", "west"].index(side)))
        if use in ("POWER", "GROUND"):
            key = (4, 0.0)
        else:
            key = {"north": (0, x), "east": (1, -y), "south": (2, -x), "west": (3, y)}[edge]
        keys.append((key, index, name))
    for (key, _, name), (next_key, _, next_name) in zip(keys, keys[1:]):
        if next_key < key:
            fail(f"pin {next_name} stands after {name} but comes before it from the north-west corner clockwise")
    if pins[len(pins) - len(supplies):] != [pin for pin in pins if pin[0] in supplies]:
        fail("the supply pins are not last")
    edges = {}
    for key, _, _ in keys:
        edges[key[0]] = edges.get(key[0], 0) + 1
    return [edges.get(number, 0) for number in range(5)]


def edge_sequences(size, pins):
    """Signal pin names on each edge, from the north-west corner clockwise."""
    width, height = size
    edges = {"north": [], "east": [], "south": [], "west": []}
    for name, use, (x1, y1, x2, y2) in pins:
        if use in ("POWER", "GROUND"):
            continue
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"north": height - y, "east": width - x, "south": y, "west": x}
        edge = min(distances, key=lambda side: (distances[side], ["north", "east", "south", "west"].index(side)))
        key = {"north": x, "east": -y, "south": -x, "west": y}[edge]
        edges[edge].append((key, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def check_same_order(size, pins, reference_path):
    reference_size, reference_pins, _ = parse_lef(read(reference_path))
    ours = edge_sequences(size, pins)
    theirs = edge_sequences(reference_size, reference_pins)
    for edge in ("north", "east", "south", "west"):
        if ours[edge] == theirs[edge]:
            continue
        position = next((index for index, (a, b) in enumerate(zip(ours[edge], theirs[edge])) if a != b),
                        min(len(ours[edge]), len(theirs[edge])))
        found = ours[edge][position] if position < len(ours[edge]) else "nothing"
        expected = theirs[edge][position] if position < len(theirs[edge]) else "nothing"
        fail(f"pin order differs from {reference_path} on the {edge} edge: pin {position + 1} is {found},"
             f" the reference has {expected} ({len(ours[edge])} pins against {len(theirs[edge])})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--order-as", help="an abstract whose pins stand in the same order on each edge")
    arguments = parser.parse_args()

    rules = read_rules(arguments.rules)
    layer = rules["reserved_layer"]
    spacing = layer_spacing(arguments.tech_lef, layer)
    units, die, tracks = read_tracks(arguments.def_file, layer)
    if units != int(rules["dbu_per_micron"]):
        fail(f"the DEF has {units} units per micron, the rules {rules['dbu_per_micron']}")
    size, pins, layers = parse_lef(read(arguments.lef))
    if (round(size[0] * units), round(size[1] * units)) != (die[2] - die[0], die[3] - die[1]):
        fail(f"the abstract is {size[0]} by {size[1]} um; the die is {(die[2] - die[0]) / units} by {(die[3] - die[1]) / units} um")

    reserved, keep = check_tracks(layers, rules, spacing, units, die, tracks)
    north, east, south, west, supply = check_pin_order(size, pins)
    if arguments.order_as:
        check_same_order(size, pins, arguments.order_as)
    print(f"check_abstract: {arguments.lef}: {layer} obstruction open on all {reserved} reserved tracks"
          f" ({2 * keep / units:.2f} um gaps); {len(pins)} pins from the north-west corner clockwise"
          f" (north {north}, east {east}, south {south}, west {west}, supplies {supply})"
          + (f", in the order of {arguments.order_as} on every edge" if arguments.order_as else ""))


if __name__ == "__main__":
    main()
