#!/usr/bin/env python3
# ============================================================================
# check_rules.py : the three manufacturability rules on a routed DEF
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CannotRun, Settings, plain  # noqa: E402

PAD_MIN_SIGNAL_PINS = 5
PAD_SITES           = 1
RESERVED_LAYER      = "Metal5"
RESERVED_EVERY      = 4
RESERVED_PHASE      = 0
CLOCK_LAYERS        = ("Metal4", "Metal5")
PIN_ACCESS_LENGTH   = 2.0       # um, longest lower-metal wire of a trunk, and its total per pin
STACK_CUTS          = ("Via2", "Via3", "Via4", "TopVia1")
EXAMPLES            = 5


# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

def read_lef(paths):
    layers, vias, masters = {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF at {path}")
        layer = via = master = pin = skipped = None
        via_layer = None
        spacing_table = False
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if skipped:
                if key == "END" and len(words) > 1 and words[1] == skipped:
                    skipped = None
                continue
            if key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 and not (layer or via or master):
                skipped = words[1]
            elif key == "LAYER" and master is None and via is None and len(words) == 2 and not spacing_table:
                layer = words[1]
                layers[layer] = {"width": 0.0, "spacing": [], "prl": []}
            elif layer and key == "WIDTH" and len(words) == 2:
                layers[layer]["width"] = float(words[1])
            elif layer and key == "SPACINGTABLE":
                spacing_table = True
            elif layer and spacing_table and key == "PARALLELRUNLENGTH":
                layers[layer]["prl"] = [float(value) for value in words[1:]]
            elif layer and spacing_table and key == "WIDTH":
                layers[layer]["spacing"].append((float(words[1]), [float(value) for value in words[2:]]))
                spacing_table = not line.rstrip().endswith(";")
            elif layer and key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and key == "LAYER":
                via_layer = words[1]
            elif via and key == "RECT":
                vias[via].append((via_layer,) + tuple(float(value) for value in words[1:5]))
            elif via and key == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif key == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "class": None, "pins": {}}
            elif master and key == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and key == "CLASS" and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(words[1:])
            elif master and key == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif master and pin and key == "DIRECTION":
                masters[master]["pins"][pin]["direction"] = words[1]
            elif master and pin and key == "USE":
                masters[master]["pins"][pin]["use"] = words[1]
            elif master and key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return layers, vias, masters


def spacing(layer, width, length):
    """Least spacing of a shape of this width and run length, from the layer's table."""
    rows = layer["spacing"]
    if not rows:
        raise CannotRun("a layer without a spacing table")
    values = [row for row in rows if row[0] <= width][-1][1]
    column = max(index for index, run in enumerate(layer["prl"]) if run <= length) if layer["prl"] else 0
    return values[column]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def via_boxes_from_rule(text, scale):
    """Layer boxes of a DEF via made from a via rule, centred on the origin."""
    cut = re.search(r"CUTSIZE (\d+) (\d+)", text)
    names = re.search(r"LAYERS (\S+) (\S+) (\S+)", text)
    pitch = re.search(r"CUTSPACING (\d+) (\d+)", text)
    enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
    if not (cut and names and enclosure):
        raise CannotRun(f"a via rule this check cannot read: {text[:60]}")
    cut_x, cut_y = (int(value) for value in cut.groups())
    space_x, space_y = (int(value) for value in pitch.groups()) if pitch else (0, 0)
    rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
    bottom, _, top = names.groups()
    return [(bottom, -(span_x / 2 + bottom_x) / scale, -(span_y / 2 + bottom_y) / scale,
             (span_x / 2 + bottom_x) / scale, (span_y / 2 + bottom_y) / scale),
            (top, -(span_x / 2 + top_x) / scale, -(span_y / 2 + top_y) / scale,
             (span_x / 2 + top_x) / scale, (span_y / 2 + top_y) / scale)]


def read_def(path, layers, lef_vias):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF at {path}")
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / scale for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    vias = {name: list(boxes) for name, boxes in lef_vias.items()}
    for item in section("VIAS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        if not name:
            continue
        if "VIARULE" in item:
            vias[name.group(1)] = via_boxes_from_rule(item, scale)
        else:
            vias[name.group(1)] = [(layer, int(a) / scale, int(b) / scale, int(c) / scale, int(d) / scale)
                                   for layer, a, b, c, d in re.findall(
                                       r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]

    components = {}
    for item in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            components[match.group(1)] = {"master": match.group(2), "x": int(match.group(3)) / scale,
                                          "y": int(match.group(4)) / scale, "orient": match.group(5)}

    blockages = []
    for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        blockages.append((match.group(1),) + tuple(int(value) / scale for value in match.groups()[1:]))

    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(match.group(5), match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)),
                                                     int(match.group(4)) / scale)

    def routing(body, special):
        """Shapes (layer, x1, y1, x2, y2, kind) of a net's wiring."""
        shapes = []
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", body)[1:]:
            words = re.sub(r"\+ SHAPE \S+|\+ STYLE \d+|\+ MASK \d+|\+ VIRTUAL|\+ RECT", " ", statement)
            head = re.match(r"\s*(\S+)(?:\s+(\d+))?", words)
            layer = head.group(1)
            if layer not in layers:
                continue
            width = int(head.group(2)) / scale if special and head.group(2) else layers[layer]["width"]
            points = []
            last = [None, None]
            for token in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|([A-Za-z_]\S*)", words[head.end():]):
                if token.group(3):
                    name = token.group(3)
                    if name in vias and points:
                        x, y = points[-1]
                        for via_layer, a, b, c, d in vias[name]:
                            shapes.append((via_layer, x + a, y + b, x + c, y + d, "via"))
                    continue
                x = last[0] if token.group(1) == "*" else int(token.group(1)) / scale
                y = last[1] if token.group(2) == "*" else int(token.group(2)) / scale
                last = [x, y]
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                               max(y1, y2) + half, "wire"))
        return shapes

    nets = {}
    for item in section("NETS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        if name:
            head = item.split("+", 1)[0]
            nets[name.group(1)] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head),
                                   "clock": "+ USE CLOCK" in item, "shapes": routing(item, False)}
    special = {}
    for item in section("SPECIALNETS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        if name:
            special[name.group(1)] = routing(item, True)

    pins = []
    for item in section("PINS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            if name and place:
                x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                a, b, c, d = (int(value) / scale for value in match.groups()[1:])
                if place.group(3) in ("S", "FN"):
                    a, b, c, d = -c, -d, -a, -b
                elif place.group(3) in ("E", "W", "FE", "FW"):
                    a, b, c, d = -d, a, -b, c
                pins.append((name.group(1), match.group(1), x + a, y + b, x + c, y + d))
    return {"die": die, "components": components, "blockages": blockages, "tracks": tracks,
            "nets": nets, "special": special, "pins": pins}


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Each rule returns its number of misses, a few of them, and what it judged.
def shown(misses):
    return misses[:EXAMPLES]


def check_padding(design, masters):
    padded = {name for name, master in masters.items() if master["class"] == "CORE" and
              sum(1 for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")) >= PAD_MIN_SIGNAL_PINS}
    site = masters["sg13g2_fill_1"]["size"][0]
    rows = defaultdict(list)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']}")
        # Fill may stand in the padding; every other cell counts as a neighbour.
        if (master["class"] or "").startswith("CORE") and master["class"] != "CORE SPACER":
            width = master["size"][0]
            rows[round(component["y"], 3)].append((component["x"], component["x"] + width, name,
                                                   component["master"] in padded))
    misses = []
    pairs = 0
    spare_pairs = 0
    spares = sum(1 for name, component in design["components"].items()
                 if plain(name).startswith("spare_") and component["master"] in padded)
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if left[3] or right[3]:
                pairs += 1
                if any(cell[3] and plain(cell[2]).startswith("spare_") for cell in (left, right)):
                    spare_pairs += 1
                if right[0] - left[1] < PAD_SITES * site - 1e-6:
                    misses.append(f"{plain(left[2])} and {plain(right[2])} {right[0] - left[1]:.2f} um apart")
    return len(misses), shown(misses), (f"{len(padded)} masters padded, {pairs} neighbours of padded cells; "
                                        f"{spares} padded spare cells with {spare_pairs} neighbours")


def reserved_tracks(design):
    track = design["tracks"].get((RESERVED_LAYER, "Y"))
    if track is None:
        raise CannotRun(f"the DEF has no horizontal {RESERVED_LAYER} tracks")
    origin, count, step = track
    return [origin + index * step for index in range(RESERVED_PHASE, count, RESERVED_EVERY)]


def check_reserved(design, layers):
    layer = layers[RESERVED_LAYER]
    reserved = reserved_tracks(design)
    die = design["die"]
    misses = []
    count = 0

    # The flow's final DEF drops the routing blockages; the tracks are then
    # judged by the shapes alone.
    blocked = [b for b in design["blockages"] if b[0] == RESERVED_LAYER]
    uncovered = 0
    for centre in reserved if blocked else []:
        if not any(b[1] <= die[0] + 1e-6 and b[3] >= die[2] - 1e-6 and
                   b[2] <= centre - layer["width"] / 2 + 1e-6 and b[4] >= centre + layer["width"] / 2 - 1e-6
                   for b in blocked):
            uncovered += 1
    if uncovered:
        count += uncovered
        misses.append(f"{uncovered} of {len(reserved)} reserved tracks lack a blockage over the whole die")

    shapes = [(net, shape) for net, body in design["special"].items() for shape in body]
    shapes += [(net, shape) for net, body in design["nets"].items() for shape in body["shapes"]]
    shapes += [(name, (layer_name, a, b, c, d, "pin")) for name, layer_name, a, b, c, d in design["pins"]]
    step = reserved[1] - reserved[0] if len(reserved) > 1 else 1.0
    for net, (layer_name, x1, y1, x2, y2, kind) in shapes:
        if layer_name != RESERVED_LAYER:
            continue
        keep = layer["width"] / 2 + spacing(layer, min(x2 - x1, y2 - y1), x2 - x1)
        index = round((((y1 + y2) / 2) - reserved[0]) / step)
        for near in (index - 1, index, index + 1):
            centre = reserved[0] + near * step
            if y1 < centre + keep - 1e-6 and centre - keep + 1e-6 < y2:
                count += 1
                misses.append(f"{kind} of {plain(net)} at y {y1:.3f} to {y2:.3f} within {keep:.2f} um of "
                              f"the reserved track at {centre:.2f}")
    blockages = f"{len(blocked)} blockages" if blocked else "no blockages in this DEF"
    return count, shown(misses), \
        f"{len(reserved)} reserved tracks every {step:.2f} um, {blockages}, {len(shapes)} shapes judged"


def check_rail_stacks(design):
    """Every Metal1 rail has a Via1 on it whose stack climbs, through every cut, to TopMetal1."""
    misses = []
    rails = 0
    for net in ("VDD", "VSS"):
        shapes = design["special"].get(net, [])
        cuts = defaultdict(set)
        for layer_name, x1, y1, x2, y2, kind in shapes:
            if layer_name in ("Via1",) + STACK_CUTS:
                cuts[layer_name].add((round((x1 + x2) / 2, 2), round((y1 + y2) / 2, 2)))
        # Stack tops, keyed by column, that have every cut from Via2 up
        tops = defaultdict(list)
        for x, y in cuts["TopVia1"]:
            if all((x, y) in cuts[name] for name in STACK_CUTS):
                tops[x].append(y)
        for layer_name, x1, y1, x2, y2, kind in shapes:
            if layer_name != "Metal1" or kind != "wire" or x2 - x1 < y2 - y1:
                continue
            rails += 1
            centre = (y1 + y2) / 2
            reached = any(x1 <= x <= x2 and abs(y - centre) < 0.05 and
                          any(abs(top - centre) <= 0.85 for top in tops.get(x, []))
                          for x, y in cuts["Via1"])
            if not reached:
                misses.append(f"{net} rail at y {centre:.2f} from x {x1:.1f} has no stack to TopMetal1")
    if not rails:
        raise CannotRun("the DEF holds no Metal1 rails")
    return len(misses), shown(misses), f"{rails} rails"


def check_clock_trunks(design, masters):
    """Trunk nets, from the clock port to the inputs of the last buffers, lie on the clock layers.

    A clock net is a trunk if one of its loads drives another clock net, so
    buffers, inverters and clock gates all count as the tree's cells. The
    nets from the last cells to the registers and SRAMs are leaves, and may
    reach their pins from the signal layers. A trunk reaches the Metal1 pins
    of its buffers through a via stack, with a short wire on a lower layer
    where the stack jogs. Each such wire may be PIN_ACCESS_LENGTH long, and
    a net's wire below the clock layers may total that much for each of its
    pins.
    """
    components = design["components"]
    nets = design["nets"]
    clock_nets = {name for name, net in nets.items() if net["clock"]}
    if not clock_nets:
        raise CannotRun("no net is marked as a clock; the DEF has no clock tree")
    if not any(nets[name]["shapes"] for name in clock_nets):
        raise CannotRun("the clock nets have no routing; the DEF is not routed")

    def direction(owner, pin):
        master = masters.get(components[owner]["master"]) if owner in components else None
        if master is None:
            raise CannotRun(f"no LEF for instance {plain(owner)}")
        return master["pins"].get(pin, {}).get("direction")

    tree_cells = set()
    for name in clock_nets:
        for owner, pin in nets[name]["pins"]:
            if owner != "PIN" and direction(owner, pin) == "OUTPUT":
                tree_cells.add(owner)

    misses = []
    count = 0
    trunks = 0
    lower = 0.0
    for name in sorted(clock_nets):
        net = nets[name]
        loads = [owner for owner, pin in net["pins"] if owner != "PIN" and direction(owner, pin) == "INPUT"]
        if not any(owner in tree_cells for owner in loads):
            continue
        trunks += 1
        total = 0.0
        for layer_name, x1, y1, x2, y2, kind in net["shapes"]:
            if kind != "wire" or layer_name in CLOCK_LAYERS or not layer_name.startswith("Metal"):
                continue
            length = max(x2 - x1, y2 - y1)
            total += length
            if length > PIN_ACCESS_LENGTH + 1e-6:
                count += 1
                misses.append(f"{plain(name)} runs {length:.1f} um on {layer_name}")
        lower += total
        allowed = PIN_ACCESS_LENGTH * len(net["pins"])
        if total > allowed + 1e-6:
            count += 1
            misses.append(f"{plain(name)} has {total:.1f} um below the clock layers, over {allowed:.1f} for "
                          f"{len(net['pins'])} pins")
    return count, shown(misses), \
        f"{trunks} trunk nets of {len(clock_nets)} clock nets, {lower:.0f} um of wire below the clock layers"


def main():
    parser = argparse.ArgumentParser(description="Checks the three manufacturability rules on a routed DEF.",
                                     epilog="Exit status: 0 pass, 1 a miss, 2 a check that could not run.")
    parser.add_argument("routed_def")
    parser.add_argument("config", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                  "..", "flow", "config.mk"))
    arguments = parser.parse_args()

    results = []
    cannot = False
    try:
        settings = Settings(arguments.config)
        platform_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                    settings["PLATFORM"], "lef")
        lefs = [os.path.join(platform_lef, "sg13g2_tech.lef"), os.path.join(platform_lef, "sg13g2_stdcell.lef")]
        layers, vias, masters = read_lef(lefs + settings["ADDITIONAL_LEFS"].split())
        design = read_def(arguments.routed_def, layers, vias)
    except (CannotRun, OSError, ValueError, AttributeError) as error:
        print(f"check_rules: cannot run: {error}")
        return 2

    for name, rule in (("padding", lambda: check_padding(design, masters)),
                       ("reserved Metal5 tracks", lambda: check_reserved(design, layers)),
                       ("rails to TopMetal1", lambda: check_rail_stacks(design)),
                       ("clock trunk layers", lambda: check_clock_trunks(design, masters))):
        try:
            count, misses, figure = rule()
            results.append((name, "MISS" if count else "pass", count, figure, misses))
        except (CannotRun, KeyError, IndexError, ValueError) as error:
            cannot = True
            results.append((name, "NOT RUN", "-", str(error), []))

    width = max(len(row[0]) for row in results)
    print(f"{'rule':<{width}}  {'verdict':<7}  {'misses':>6}  judged")
    for name, verdict, count, figure, misses in results:
        print(f"{name:<{width}}  {verdict:<7}  {count:>6}  {figure}")
        for miss in misses:
            print(f"{'':<{width}}    {miss}")
    if any(row[1] == "MISS" for row in results):
        print(f"check_rules: FAIL ({sum(row[2] for row in results if row[1] == 'MISS')} misses)")
        return 1
    if cannot:
        print("check_rules: FAIL (a rule could not be judged)")
        return 2
    print("check_rules: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
