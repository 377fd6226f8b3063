#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of the routed block, in reStructuredText
# ============================================================================

import argparse
import os
import re
import sys

ROOT        = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DESIGN      = "mhb_core"
DEFAULT_DEF = "build/final/mhb_core.def"
DEFAULT_SDC = "build/flow/results/ihp-sg13g2/mhb_core/base/6_final.sdc"
DEFAULT_LEF = "build/views/mhb_core.lef"

# LEF order: clockwise from the north-west corner, then the supplies
EDGES = ("north", "east", "south", "west")

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise TableError(f"no file {path}")
    return path


def shown_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return path


# ----------------------------------------------------------------------------
# Routed DEF: die and pins
# ----------------------------------------------------------------------------

def def_statements(path):
    """Header statements up to PINS, then each pin's statement; the rest of the file is not read."""
    header = []
    pins = []
    declared = None
    with open(existing(path)) as stream:
        for line in stream:
            if line.startswith("PINS "):
                declared = int(line.split()[1])
                break
            header.append(line)
        if declared is None:
            raise TableError(f"{path} has no PINS section")
        current = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.append(" ".join(current))
                current = []
        else:
            raise TableError(f"{path} ends inside its PINS section")
        if current:
            raise TableError(f"{path}: unterminated pin statement '{' '.join(current)[:60]}'")
    if len(pins) != declared:
        raise TableError(f"{path} declares {declared} pins and holds {len(pins)}")
    return "".join(header), pins


def read_def(path):
    header, statements = def_statements(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
    if not units or not die:
        raise TableError(f"{path} has no units or rectangular die area")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = []
    for statement in statements:
        pins.append(read_pin(statement, scale))
    return {"scale": scale, "die": die_box, "pins": pins}


def read_pin(statement, scale):
    tokens = statement.replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise TableError(f"unparsed pin statement '{statement[:60]}'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "special": False,
           "shapes": []}
    ports = []
    port = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
            position += 2
        elif token == "USE":
            pin["use"] = tokens[position + 1]
            position += 2
        elif token == "SPECIAL":
            pin["special"] = True
            position += 1
        elif token == "PORT":
            port = {"rects": [], "place": None}
            ports.append(port)
            position += 1
        elif token == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                ports.append(port)
            layer = tokens[position + 1]
            start = tokens.index("(", position)
            numbers = [tokens[start + 1], tokens[start + 2], tokens[start + 5], tokens[start + 6]]
            if tokens[start + 3] != ")" or tokens[start + 4] != "(" or tokens[start + 7] != ")":
                raise TableError(f"pin {pin['name']}: unparsed shape on {layer}")
            port["rects"].append((layer, [int(number) for number in numbers]))
            position = start + 8
        elif token in ("FIXED", "PLACED", "COVER"):
            if port is None or tokens[position + 1] != "(" or tokens[position + 4] != ")":
                raise TableError(f"pin {pin['name']}: unparsed placement")
            port["place"] = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
            position += 6
        elif token in ("POLYGON", "VIA"):
            raise TableError(f"pin {pin['name']}: {token} shapes are not read")
        elif token == "NET":
            position += 2
        else:
            position += 1

    for port in ports:
        if port["place"] is None:
            raise TableError(f"pin {pin['name']} is not placed")
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise TableError(f"pin {pin['name']}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    if not pin["shapes"]:
        raise TableError(f"pin {pin['name']} has no shape")
    pin["supply"] = pin["special"] or pin["use"] in ("POWER", "GROUND")
    return pin


def edge_of(pin, die):
    """The one die edge that the pin's shapes touch."""
    die_lx, die_ly, die_ux, die_uy = die
    touched = set()
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        if y2 == die_uy:
            touched.add("north")
        if x2 == die_ux:
            touched.add("east")
        if y1 == die_ly:
            touched.add("south")
        if x1 == die_lx:
            touched.add("west")
    if len(touched) != 1:
        where = ", ".join(f"{layer} {box}" for layer, box in pin["shapes"])
        reason = "touches no die edge" if not touched else f"touches {' and '.join(sorted(touched))}"
        raise TableError(f"pin {pin['name']} cannot be placed on an edge: it {reason} ({where})")
    return touched.pop()


def centre(pin):
    x1 = min(box[0] for _, box in pin["shapes"])
    y1 = min(box[1] for _, box in pin["shapes"])
    x2 = max(box[2] for _, box in pin["shapes"])
    y2 = max(box[3] for _, box in pin["shapes"])
    return (x1 + x2) / 2, (y1 + y2) / 2


def along(edge, pin):
    """Distance along the edge in LEF order."""
    x, y = centre(pin)
    return {"north": x, "east": -y, "south": -x, "west": y}[edge]


# ----------------------------------------------------------------------------
# Written SDC: the clock of each port
# ----------------------------------------------------------------------------

PORTS = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")


def pattern_regex(pattern):
    """SDC name pattern: * and ? are wildcards, brackets are part of a bus bit's name."""
    text = re.escape(pattern.replace("\\", ""))
    return re.compile(text.replace(r"\*", ".*").replace(r"\?", ".") + "$")


def port_names(text, known):
    names = []
    for braced, bare in PORTS.findall(text):
        for pattern in (braced or bare).split():
            regex = pattern_regex(pattern)
            matched = [name for name in known if regex.match(name)]
            if not matched:
                raise TableError(f"the SDC names port {pattern}, which the DEF does not have")
            names.extend(matched)
    return names


def read_sdc(path, known):
    text = open(existing(path)).read().replace("\\\n", " ")
    clocks = {}
    sources = {}
    asynchronous = set()
    held = {}
    for statement in text.splitlines():
        words = statement.split()
        if not words:
            continue
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", statement)
            for port in port_names(statement, known):
                sources[port] = name.group(1) if name else port
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))", statement)
            if not clock:
                continue
            for port in port_names(statement, known):
                clocks.setdefault(port, set()).add(clock.group(1) or clock.group(2))
        elif command == "set_max_delay":
            start = re.search(r"-from\s", statement)
            if start:
                end = re.search(r"\s-(to|through|rise_to|fall_to)\s", statement[start.end():])
                span = statement[start.end():start.end() + end.start()] if end else statement[start.end():]
                asynchronous.update(port_names(span, known))
        elif command == "set_case_analysis":
            for port in port_names(statement, known):
                held[port] = words[1]
    return clocks, sources, asynchronous, held


def clock_label(name, timing):
    clocks, sources, asynchronous, held = timing
    if name in held:
        return f"none, held at {held[name]}"
    if name in sources:
        return f"{sources[name]} (clock)"
    if name not in clocks:
        raise TableError(f"port {name} has no clock in the SDC")
    label = " / ".join(sorted(clocks[name]))
    return f"{label} (async)" if name in asynchronous else label


# ----------------------------------------------------------------------------
# LEF abstract: pin order
# ----------------------------------------------------------------------------

def read_lef_pins(path):
    text = open(existing(path)).read()
    macro = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise TableError(f"{path} has no MACRO {DESIGN}")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        layer = re.search(r"^\s*LAYER (\S+)", match.group(2), re.M)
        pins.append((match.group(1).replace("\\", ""), layer.group(1) if layer else None))
    if not pins:
        raise TableError(f"{path} holds no pins")
    return pins


def check_lef_order(path, signals, supplies):
    lef_pins = read_lef_pins(path)
    names = [name for name, _ in lef_pins]
    expected = [pin["name"] for pin in signals]
    if sorted(names) != sorted(expected + [pin["name"] for pin in supplies]):
        missing = set(expected + [pin["name"] for pin in supplies]) ^ set(names)
        raise TableError(f"{path} and the DEF differ in pins: {', '.join(sorted(missing)[:6])}")
    if names[:len(expected)] != expected:
        first = next(index for index, (a, b) in enumerate(zip(names, expected)) if a != b)
        raise TableError(f"{path} lists {names[first]} as pin {first + 1}, where the edge order puts {expected[first]}")
    layers = {pin["name"]: pin["shapes"][0][0] for pin in signals}
    for name, layer in lef_pins[:len(expected)]:
        if layer != layers[name]:
            raise TableError(f"{path} gives pin {name} on {layer}, the DEF on {layers[name]}")


# ----------------------------------------------------------------------------
# Rows: runs of one bus along an edge
# ----------------------------------------------------------------------------

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, scale):
    text = f"{value / scale:,.3f}"
    return text[:-1] if text.endswith("0") else text


def signal_rows(edge, pins, timing, scale):
    rows = []
    run = []

    def close():
        if not run:
            return
        base, first_bit = split_bit(run[0]["name"])
        _, last_bit = split_bit(run[-1]["name"])
        name = base if first_bit is None else (
            f"{base}[{first_bit}]" if len(run) == 1 else f"{base}[{first_bit}:{last_bit}]")
        axis = "x" if edge in ("north", "south") else "y"
        places = [centre(pin)[0 if axis == "x" else 1] for pin in run]
        position = f"{axis} {microns(places[0], scale)}"
        if len(run) > 1:
            position += f" to {microns(places[-1], scale)}"
        steps = {abs(b - a) for a, b in zip(places, places[1:])}
        pitch = "-" if not steps else (microns(steps.pop(), scale) if len(steps) == 1 else "varies")
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(run[0]["direction"], "?")
        rows.append([name, edge, direction, run[0]["shapes"][0][0], position, pitch,
                     clock_label(run[0]["name"], timing)])
        run.clear()

    for pin in pins:
        if run:
            base, bit = split_bit(pin["name"])
            last_base, last_bit = split_bit(run[-1]["name"])
            step = None if len(run) < 2 else split_bit(run[1]["name"])[1] - split_bit(run[0]["name"])[1]
            joins = (bit is not None and last_bit is not None and base == last_base and
                     abs(bit - last_bit) == 1 and (step is None or bit - last_bit == step) and
                     pin["shapes"][0][0] == run[-1]["shapes"][0][0] and
                     clock_label(pin["name"], timing) == clock_label(run[-1]["name"], timing))
            if not joins:
                close()
        run.append(pin)
    close()
    return rows


def supply_rows(supplies, scale):
    rows = []
    for pin in supplies:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        widths = {box[2] - box[0] for box in boxes}
        places = [(box[0] + box[2]) / 2 for box in boxes]
        steps = {round(b - a) for a, b in zip(places, places[1:])}
        pitch = microns(steps.pop(), scale) if len(steps) == 1 else ("-" if not steps else "varies")
        width = microns(widths.pop(), scale) if len(widths) == 1 else "varies"
        position = f"x {microns(places[0], scale)} to {microns(places[-1], scale)}, {len(boxes)} x {width} wide"
        rows.append([pin["name"], "area", "inout", "/".join(layers), position, pitch, pin["use"].lower()])
    return rows


def table(rows):
    head = ["Pins", "Edge", "Dir", "Layer", "Position (um)", "Pitch (um)", "Clock"]
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prints the pin table of the routed block in LEF order.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, DEFAULT_DEF))
    parser.add_argument("--sdc", default=os.path.join(ROOT, DEFAULT_SDC),
                        help="an SDC written by the timer, which names every port")
    parser.add_argument("--lef", help=f"abstract whose pin order is checked; {DEFAULT_LEF} if it exists")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_path)
        signals = [pin for pin in design["pins"] if not pin["supply"]]
        supplies = [pin for pin in design["pins"] if pin["supply"]]
        timing = read_sdc(arguments.sdc, [pin["name"] for pin in signals])

        by_edge = {edge: [] for edge in EDGES}
        for pin in signals:
            by_edge[edge_of(pin, design["die"])].append(pin)
        ordered = []
        for edge in EDGES:
            by_edge[edge].sort(key=lambda pin: along(edge, pin))
            ordered.extend(by_edge[edge])

        lef = arguments.lef
        if lef is None and os.path.isfile(os.path.join(ROOT, DEFAULT_LEF)):
            lef = os.path.join(ROOT, DEFAULT_LEF)
        if lef is not None:
            check_lef_order(lef, ordered, supplies)

        rows = []
        for edge in EDGES:
            rows.extend(signal_rows(edge, by_edge[edge], timing, design["scale"]))
        rows.extend(supply_rows(supplies, design["scale"]))
    except (TableError, OSError, ValueError, IndexError) as error:
        print(f"pin_table: error: {error}", file=sys.stderr)
        return 1

    print(f".. Generated by scripts/pin_table.py from {shown_path(arguments.def_path)}")
    print(f"   and {shown_path(arguments.sdc)}.")
    if lef is not None:
        print(f"   Pin order checked against {shown_path(lef)}.")
    else:
        print(f"   No LEF abstract at {DEFAULT_LEF}, so the order was not checked against one.")
    print()
    print("\n".join(table(rows)))
    print(f"pin_table: {len(signals)} signal pins on {sum(1 for edge in EDGES if by_edge[edge])} edges, "
          f"{len(supplies)} supply pins, {len(rows)} rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
