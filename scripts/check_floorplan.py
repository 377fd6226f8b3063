#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

UTILIZATION_TOLERANCE = 3.0     # percentage points
ROW_TOLERANCE         = 8.0     # um, a macro row's shift from the plan
CENTRE_TOLERANCE      = 5.0     # um, a clock pin from the edge's centre
PLANNED_HEIGHT        = 2085.0  # um, core height of the plan's table

# Instance, column, lower edge in the planned core (um), orientation
MACRO_PLAN = [
    ("u_lb_mem_0", "west", 1345, "N"),
    ("u_lb_mem_3", "east", 1345, "N"),
    ("u_lb_mem_1", "west", 1055, "FS"),
    ("u_lb_mem_4", "east", 1055, "FS"),
    ("u_lb_mem_2", "west", 815, "N"),
    ("u_lb_mem_5", "east", 815, "N"),
    ("u_pkt_mem", "west", 525, "FS"),
]

# Edge and layer of each port, by pattern
PIN_SIDES = [
    (r"lane[01]_word\[\d+\]|ecbus_.*|link_clk|byp_in_.*|byp_clk", "north", "Metal4"),
    (r"tmds_ch[012]\[\d+\]|pix_clk|byp_out_.*", "south", "Metal4"),
    (r"pll_freq_.*|link_rst_n|pix_rst_n|byp_rst_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\]",
     "west", "Metal3"),
]

# Pins a clock path passes through, in order of preference
CLOCK_THROUGH = ("CLK", "A", "I")
# Buffers and inverters a scan path may pass between two chain members: a
# chain's last flop can also drive a wide select through a buffer tree.
SCAN_PATH_CELLS = 16
SPARE_PREFIX = "spare_"         # spare cells, flow/spare_cells.tcl


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

class Settings:
    """Variables of a flow config.mk; $(NAME) is resolved from it and the environment when read."""

    def __init__(self, path):
        self.path = path
        self.raw = {}
        self.read(path)
        # Paths that make derives from the file's own place
        self.raw["FLOW_DIR"] = os.path.dirname(os.path.abspath(path))
        self.raw["PROJECT_ROOT"] = os.path.dirname(self.raw["FLOW_DIR"])

    def read(self, path):
        """A file's assignments in order; an include names a settings file beside it."""
        if not os.path.isfile(path):
            raise CannotRun(f"no flow settings at {path}")
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            included = re.match(r"-?include\s+(\S+)$", line)
            if included:
                self.read(os.path.join(os.path.dirname(path), os.path.basename(included.group(1))))
                continue
            match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
            if match and not (match.group(2) == "?=" and match.group(1) in self.raw):
                self.raw[match.group(1)] = match.group(3).strip()

    def resolve(self, text, depth=0):
        if depth > 10:
            raise CannotRun(f"settings refer to themselves: {text}")

        def replace(match):
            name = match.group(1)
            if name in self.raw:
                return self.resolve(self.raw[name], depth + 1)
            if name in os.environ:
                return os.environ[name]
            raise CannotRun(f"setting $({name}) is neither in {self.path} nor in the environment")
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, text)

    def optional(self, name, default=""):
        return self[name] if self.raw.get(name, "") != "" else default

    def __getitem__(self, name):
        if name not in self.raw or self.raw[name] == "":
            raise CannotRun(f"flow setting {name} is missing")
        return self.resolve(self.raw[name])


def setting(settings, name):
    return settings[name]


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF at {path}")
        name = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no placed DEF at {path}")
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {},
              "groups": {}, "rows": [], "tracks": {}, "special_layers": set()}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun("the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][(match.group(5), match.group(1))] = (
            int(match.group(2)) / scale, int(match.group(3)), int(match.group(4)) / scale)

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for item in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            design["components"][match.group(1)] = {
                "master": match.group(2), "x": int(match.group(4)) / scale,
                "y": int(match.group(5)) / scale, "orient": match.group(6)}
        elif item.strip().startswith("-"):
            raise CannotRun(f"an unplaced or unread component: {item.strip()[:80]}")

    for item in section("PINS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None}

    for item in section("NETS").split(";\n"):
        name = re.match(r"\s*- (\S+)", item)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item)

    for item in section("BLOCKAGES").split(";"):
        match = re.search(r"- PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match and not match.group(1):
            design["blockages"].append(tuple(int(value) / scale for value in match.groups()[1:]))

    for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE (\S+)", section("REGIONS")):
        design["regions"][match.group(1)] = {
            "box": tuple(int(value) / scale for value in match.groups()[1:5]), "type": match.group(6)}
    for item in section("GROUPS").split(";"):
        words = item.split()
        if len(words) >= 2 and words[0] == "-":
            members = [word for word in words[2:] if not word.startswith("+")]
            design["groups"][words[1]] = {"members": set(members), "region": None}
            region = re.search(r"\+ REGION (\S+)", item)
            if region:
                design["groups"][words[1]]["region"] = region.group(1)

    for match in re.finditer(r"(?:NEW|ROUTED|FIXED|COVER|SHAPE \S+)?\s*(Metal\d|TopMetal\d) \d+", section("SPECIALNETS")):
        design["special_layers"].add(match.group(1))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.rows = []

    def record(self, name, passed, figure):
        self.rows.append((name, "pass" if passed else "MISS", figure))

    def missed(self):
        return any(row[1] == "MISS" for row in self.rows)

    def print(self):
        width = max(len(row[0]) for row in self.rows)
        for name, verdict, figure in self.rows:
            print(f"{name:<{width}}  {verdict:<4}  {figure}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def run(def_path, config_path):
    settings = Settings(config_path)
    platform_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                setting(settings, "PLATFORM"), "lef")
    lefs = [os.path.join(platform_lef, "sg13g2_tech.lef"), os.path.join(platform_lef, "sg13g2_stdcell.lef")]
    lefs += setting(settings, "ADDITIONAL_LEFS").split()
    masters = read_lef(lefs)
    design = read_def(def_path)
    checks = Checks()

    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters or masters[component["master"]]["size"] is None:
            raise CannotRun(f"no LEF size for {component['master']} of {name}")

    die_lx, die_ly, die_ux, die_uy = design["die"]
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    row_height = masters["sg13g2_inv_1"]["size"][1]
    core_uy = max(row[1] for row in design["rows"]) + row_height
    core_width, core_height = core_ux - core_lx, core_uy - core_ly
    core = (core_lx, core_ly, core_ux, core_uy)

    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    sram = setting(settings, "SRAM_MASTER")
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if masters[c["master"]]["class"] != "BLOCK"}

    # Utilization
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(setting(settings, "TARGET_UTILIZATION"))
    checks.record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% (target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}), "
                  f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.1f} x {core_height:.1f} um"
                  + ("" if abs(utilization - target) <= UTILIZATION_TOLERANCE
                     else f", {abs(utilization - target):.1f} points off the target"))
    aspect = core_height / core_width
    planned_aspect = float(setting(settings, "CORE_ASPECT_RATIO"))
    die_width, die_height = die_ux - die_lx, die_uy - die_ly
    die_aspect = die_height / die_width
    die_area = die_width * die_height
    area_max = float(settings.optional("DIE_AREA_MAX", "inf"))
    checks.record("outline", abs(aspect - planned_aspect) <= 0.02 and abs(die_aspect - planned_aspect) <= 0.02
                  and die_area <= area_max,
                  f"core height/width {aspect:.3f}, die {die_width:.2f} x {die_height:.2f} um, height/width "
                  f"{die_aspect:.3f} (plan {planned_aspect}), die area {die_area:,.0f} um2"
                  + ("" if area_max == float("inf") else f" (at most {area_max:,.0f})" if die_area <= area_max
                     else f", over the {area_max:,.0f} um2 that the outline allows")
                  + ("" if abs(aspect - planned_aspect) <= 0.02 and abs(die_aspect - planned_aspect) <= 0.02
                     else ", off the planned width to height"))

    # Macros: rows, columns and orientations
    corridor = float(setting(settings, "BYPASS_CORRIDOR_WIDTH"))
    if settings.optional("MACRO_ROWS"):
        checks_column(checks, settings, components, macros, core, corridor, box, row_height)
    else:
        checks_two_columns(checks, settings, components, macros, core, corridor, box, core_height)

    macro_boxes = [box(c) for c in macros.values()]
    west_edge = [b for b in macro_boxes if abs(b[0] - core_lx) < 0.01]
    east_edge = [b for b in macro_boxes if b not in west_edge]
    if west_edge and east_edge:
        channel = min(b[0] for b in east_edge) - max(b[2] for b in west_edge)
        track = design["tracks"].get(("Metal4", "X"))
        if track is None:
            raise CannotRun("the DEF has no vertical Metal4 tracks")
        checks.record("centre channel", channel >= float(setting(settings, "CENTER_CHANNEL_MIN")),
                      f"{channel:.1f} um, {int(channel / track[2])} Metal4 tracks")

    # Keep-outs: no cell within the keep-out of a macro
    keepout = float(setting(settings, "MACRO_KEEPOUT"))
    rings = [(b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for b in macro_boxes]
    intruders = [name for name, c in cells.items() if any(overlap(box(c), ring) for ring in rings)]
    covered = all(any(block[0] <= max(core_lx, r[0]) + 0.01 and block[1] <= max(core_ly, r[1]) + 0.01 and
                      block[2] >= min(core_ux, r[2]) - 0.01 and block[3] >= min(core_uy, r[3]) - 0.01
                      for block in design["blockages"]) for r in rings)
    checks.record("keep-outs", not intruders and covered,
                  f"{len(intruders)} cells within {keepout:g} um of a macro"
                  + ("" if covered else ", a macro without its placement blockage")
                  + (f", such as {plain(intruders[0])}" if intruders else ""))

    # Pins: edge, layer and order marks
    misses = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = [(side, layer) for pattern, side, layer in PIN_SIDES if re.fullmatch(pattern, name)]
        if not expected:
            misses.append(f"{name} has no planned side")
            continue
        side, layer = expected[0]
        if pin["x"] is None:
            misses.append(f"{name} unplaced")
            continue
        edge = {"north": abs(pin["y"] - die_uy) < 2, "south": abs(pin["y"] - die_ly) < 2,
                "west": abs(pin["x"] - die_lx) < 2}[side]
        if not edge or pin["layer"] != layer:
            misses.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f}) on {pin['layer']}, planned {side} on {layer}")
        if re.match(r"byp_(in|out|clk)", name) and pin["x"] < core_ux - corridor - 10:
            misses.append(f"{name} at x {pin['x']:.1f}, west of the corridor")
    for clock in ("link_clk", "pix_clk"):
        # LINK_CLOCK_PIN_X or PIX_CLOCK_PIN_X where the clocks enter apart
        clock_x = float(settings.optional(f"{clock.split('_')[0].upper()}_CLOCK_PIN_X",
                                          settings.optional("CLOCK_PIN_X", (die_lx + die_ux) / 2)))
        pin = design["pins"].get(clock)
        if pin is None or pin["x"] is None or abs(pin["x"] - clock_x) > CENTRE_TOLERANCE:
            misses.append(f"{clock} not within {CENTRE_TOLERANCE:g} um of x {clock_x:.1f}")
    checks.record("pin sides", not misses, "; ".join(misses[:5]) + (f" (and {len(misses) - 5} more)" if len(misses) > 5 else "")
                  if misses else f"{len(design['pins']) - 2} ports on their planned edges and layers")

    # Routing layers
    misses = []
    if setting(settings, "MAX_ROUTING_LAYER") != "Metal5":
        misses.append(f"MAX_ROUTING_LAYER is {setting(settings, 'MAX_ROUTING_LAYER')}")
    if setting(settings, "MIN_ROUTING_LAYER") not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        misses.append(f"MIN_ROUTING_LAYER is {setting(settings, 'MIN_ROUTING_LAYER')}")
    if "TopMetal2" in design["special_layers"]:
        misses.append("the grid uses TopMetal2")
    upper = [name for name, pin in design["pins"].items() if name not in ("VDD", "VSS") and
             pin["layer"] not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]
    if upper:
        misses.append(f"signal pins above Metal5: {upper[:3]}")
    checks.record("routing layers", not misses, "; ".join(misses) or
                  f"signals Metal{setting(settings, 'MIN_ROUTING_LAYER')[-1]} to Metal5, grid without TopMetal2")

    # Bypass corridor
    misses = []
    depth = float(setting(settings, "BYPASS_STAGE_DEPTH"))
    planned = {"bypass_stage1": ((core_ux - corridor, core_uy - depth, core_ux, core_uy), "BYPASS_STAGE1_CELLS"),
               "bypass_stage2": ((core_ux - corridor, core_ly, core_ux, core_ly + depth), "BYPASS_STAGE2_CELLS")}
    for region, (expected, patterns) in planned.items():
        found_region = design["regions"].get(region)
        if not found_region:
            misses.append(f"no region {region}")
            continue
        if found_region["type"] != "FENCE" or any(abs(a - b) > 0.5 for a, b in zip(found_region["box"], expected)):
            misses.append(f"{region} is {found_region['type']} {found_region['box']}")
        group = design["groups"].get(region, {"members": set()})
        regexes = [re.compile(fnmatch_to_regex(p)) for p in setting(settings, patterns).split()]
        stage = [name for name in cells if any(r.fullmatch(plain(name)) for r in regexes)]
        if not stage:
            misses.append(f"no cell matches {patterns}")
        outside = [name for name in stage if name not in group["members"] or
                   not overlap(box(cells[name]), found_region["box"]) or
                   box(cells[name])[0] < found_region["box"][0] - 0.01 or box(cells[name])[2] > found_region["box"][2] + 0.01 or
                   box(cells[name])[1] < found_region["box"][1] - 0.01 or box(cells[name])[3] > found_region["box"][3] + 0.01]
        if outside:
            misses.append(f"{len(outside)} of {len(stage)} {region} cells outside it, such as {plain(outside[0])}")
    corridor_box = (core_ux - corridor, core_ly, core_ux, core_uy)
    if any(overlap(b, corridor_box) for b in macro_boxes):
        misses.append("a macro enters the corridor")
    checks.record("bypass corridor", not misses, "; ".join(misses) or
                  f"{corridor:g} um corridor, both stages fenced in its {depth:g} um ends")

    # Scan chains
    checks_scan(checks, settings, design, masters)
    return checks


def checks_two_columns(checks, settings, components, macros, core, corridor, box, core_height):
    """Release 1.2's two columns against the plan's table."""
    core_lx, core_ly, core_ux, core_uy = core
    sram = setting(settings, "SRAM_MASTER")
    y_shift = (core_height - PLANNED_HEIGHT) / 2.0
    found = {}
    for name, component in macros.items():
        if component["master"] != sram:
            continue
        for key, column, plan_y, orient in MACRO_PLAN:
            if key in re.split(r"[/.]", plain(name)):
                found.setdefault(key, []).append(name)
    misses = []
    for key, column, plan_y, orient in MACRO_PLAN:
        names = found.get(key, [])
        if len(names) != 1:
            misses.append(f"{key}: {len(names)} instances")
            continue
        component = components[names[0]]
        lx, ly, ux, uy = box(component)
        if component["orient"] != orient:
            misses.append(f"{key} is {component['orient']}, not {orient}")
        if abs(ly - (core_ly + plan_y + y_shift)) > ROW_TOLERANCE:
            misses.append(f"{key} at y {ly - core_ly:.1f}, plan {plan_y + y_shift:.1f}")
        if column == "west" and abs(lx - core_lx) > 0.01:
            misses.append(f"{key} {lx - core_lx:.2f} um off the west edge")
        if column == "east" and not (core_ux - corridor - 0.5 <= ux <= core_ux - corridor + 0.01):
            misses.append(f"{key} ends at {ux:.2f}, corridor from {core_ux - corridor:.2f}")
    if len(macros) != len(MACRO_PLAN):
        misses.append(f"{len(macros)} macros, plan {len(MACRO_PLAN)}")
    checks.record("macro rows and orientation", not misses, "; ".join(misses) or
                  f"{len(MACRO_PLAN)} macros in their rows, R0 or MX as planned")


def checks_column(checks, settings, components, macros, core, corridor, box, row_height):
    """One column from north to south as MACRO_ROWS lists it, at the edge that MACRO_COLUMN names."""
    core_lx, core_ly, core_ux, core_uy = core
    srams = setting(settings, "SRAM_MASTER").split()
    plan = setting(settings, "MACRO_ROWS").split()
    rows = list(zip(plan[0::2], [{"R0": "N", "MX": "FS"}[orient] for orient in plan[1::2]]))
    side = setting(settings, "MACRO_COLUMN")
    # One depth for each channel from north to south; the last one repeats.
    channel_plan = [float(depth) for depth in setting(settings, "MACRO_CHANNEL").split()]
    keepout = float(setting(settings, "MACRO_KEEPOUT"))
    misses = []
    boxes = []
    for key, orient in rows:
        names = [name for name, c in macros.items() if c["master"] in srams and key in re.split(r"[/.]", plain(name))]
        if len(names) != 1:
            misses.append(f"{key}: {len(names)} instances")
            continue
        component = components[names[0]]
        lx, ly, ux, uy = box(component)
        boxes.append((key, component["orient"], ly, uy))
        if component["orient"] != orient:
            misses.append(f"{key} is {component['orient']}, not {orient}")
        if side == "west" and abs(lx - core_lx) > 0.01:
            misses.append(f"{key} {lx - core_lx:.2f} um off the west edge")
        if side == "east" and not (core_ux - corridor - 0.5 <= ux <= core_ux - corridor + 0.01):
            misses.append(f"{key} ends at {ux:.2f}, corridor from {core_ux - corridor:.2f}")
    if len(macros) != len(rows):
        misses.append(f"{len(macros)} macros, plan {len(rows)}")
    # The column's top stands MACRO_TOP_GAP below the core, rounded down to
    # the four-row step of the macro rows.
    top_gap = settings.optional("MACRO_TOP_GAP")
    if top_gap and boxes:
        gap = core_uy - boxes[0][3]
        if not float(top_gap) - 0.01 <= gap < float(top_gap) + 4 * row_height + 0.01:
            misses.append(f"{boxes[0][0]} stands {gap:.1f} um below the core's top, plan {float(top_gap):g}")

    # A channel opens wherever pins face the gap: under an R0 macro or over
    # an MX one.
    channels = []
    for (key, orient, ly, uy), (next_key, next_orient, next_ly, next_uy) in zip(boxes, boxes[1:]):
        gap = ly - next_uy
        if gap < 0:
            misses.append(f"{next_key} is not below {key}")
        elif orient == "N" or next_orient == "FS":
            channel = channel_plan[min(len(channels), len(channel_plan) - 1)]
            channels.append(gap)
            if abs(gap - channel) > ROW_TOLERANCE:
                misses.append(f"channel between {key} and {next_key} is {gap:.1f} um, plan {channel:g}")
        elif gap < 2 * keepout - 0.01:
            misses.append(f"{key} and {next_key} stand {gap:.1f} um apart, under two keep-outs")
    checks.record("macro rows and orientation", not misses, "; ".join(misses) or
                  f"{len(rows)} macros in one {side} column from north to south, R0 or MX as planned, "
                  f"channels {', '.join(f'{gap:.1f}' for gap in channels)} um")


def fnmatch_to_regex(pattern):
    return "".join(".*" if ch == "*" else "." if ch == "?" else re.escape(ch) for ch in pattern)


def checks_scan(checks, settings, design, masters):
    components = design["components"]
    pins_of_net = design["nets"]
    net_of = {}
    for net, connections in pins_of_net.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction")

    def driver(net):
        for owner, pin in pins_of_net.get(net, []):
            if owner == "PIN" or direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def inputs_of(owner):
        pins = masters[components[owner]["master"]]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def clock_root(owner, depth=0):
        net = net_of.get((owner, "CLK"))
        while net is not None and depth < 64:
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return plain(source[1])
            through = [pin for pin in CLOCK_THROUGH if pin in inputs_of(source[0])]
            if not through:
                return None
            net = net_of.get((source[0], through[0]))
            depth += 1
        return None

    scan_masters = {name for name, master in masters.items() if "SCD" in master["pins"] and "SCE" in master["pins"]}
    all_scan_flops = {name for name, c in components.items() if c["master"] in scan_masters}
    # Spare flops (names from SPARE_PREFIX, put in after the chains are
    # stitched) are counted apart and must stay in no chain.
    spare_prefix = SPARE_PREFIX
    spare_flops = {name for name in all_scan_flops if plain(name).startswith(spare_prefix)}
    scan_flops = all_scan_flops - spare_flops

    plan = setting(settings, "SCAN_CHAINS").split()
    chain_clock = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        chain_clock += [clock] * int(count)
    sync_patterns = [re.compile(fnmatch_to_regex(p)) for p in setting(settings, "SCAN_SYNC_FIRST_STAGE").split()]

    def follow(net):
        """Scan inputs and scan-out ports behind a net, through buffers and inverters."""
        frontier, seen = [net], {net}
        for _ in range(SCAN_PATH_CELLS):
            found, ahead = [], []
            for current in frontier:
                for owner, pin in pins_of_net.get(current, []):
                    if owner == "PIN" and pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    elif owner in all_scan_flops and pin == "SCD":
                        found.append((owner, pin))
                    elif owner != "PIN" and direction(owner, pin) == "INPUT" and inputs_of(owner) == [pin]:
                        for output, info in masters[components[owner]["master"]]["pins"].items():
                            if info["direction"] == "OUTPUT" and net_of.get((owner, output)) not in seen:
                                seen.add(net_of.get((owner, output)))
                                ahead.append(net_of.get((owner, output)))
            if found:
                return found
            frontier = [n for n in ahead if n is not None]
        return []

    misses = []
    lengths = {}
    visited = set()
    for chain, clock in enumerate(chain_clock):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        reached = False
        while net is not None and len(flops) <= len(scan_flops):
            found = follow(net)
            if len(found) != 1:
                misses.append(f"chain {chain} after {len(flops)} flops leads to {len(found)} scan inputs or ports")
                break
            owner, pin = found[0]
            if owner == "PIN":
                reached = pin == f"scan_out[{chain}]"
                if not reached:
                    misses.append(f"chain {chain} ends at {pin}")
                break
            if owner in visited:
                misses.append(f"chain {chain} revisits {plain(owner)}")
                break
            if owner in spare_flops:
                misses.append(f"chain {chain} holds the spare flop {plain(owner)}")
            visited.add(owner)
            flops.append(owner)
            net = net_of.get((owner, "Q"))
        if not reached:
            misses.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths[chain] = len(flops)
        clocks = {clock_root(flop) for flop in flops}
        if clocks != {clock}:
            misses.append(f"chain {chain} clocked by {sorted(str(c) for c in clocks)}, planned {clock}")
        if flops and any(p.fullmatch(plain(flops[-1])) for p in sync_patterns):
            misses.append(f"chain {chain} ends on a synchronizer's first stage, {plain(flops[-1])}")

    if scan_flops - visited:
        misses.append(f"{len(scan_flops - visited)} scan flops in no chain")
    plain_flops = [name for name, c in components.items()
                   if {"D", "CLK"} <= set(masters[c["master"]]["pins"]) and c["master"] not in scan_masters]
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops not swapped to scan, such as {plain(plain_flops[0])}")
    for clock in set(chain_clock):
        domain = [lengths[c] for c, k in enumerate(chain_clock) if k == clock]
        if max(domain) - min(domain) > 1:
            misses.append(f"{clock} chains unbalanced: {domain}")
    figure = ", ".join(f"{c}:{chain_clock[c]}:{lengths[c]}" for c in sorted(lengths))
    checks.record("scan chains", not misses and len(chain_clock) == 8,
                  "; ".join(misses[:6]) if misses
                  else f"8 chains (chain:clock:flops) {figure}; {len(spare_flops)} spare flops in none")


def main():
    parser = argparse.ArgumentParser(description="Checks the placed design against the floorplan and scan targets.",
                                     epilog="Exit status: 0 pass, 1 a miss, 2 a check that could not run.")
    parser.add_argument("placed_def")
    parser.add_argument("config", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                  "..", "flow", "config.mk"))
    arguments = parser.parse_args()
    try:
        checks = run(arguments.placed_def, arguments.config)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2
    checks.print()
    if checks.missed():
        print("check_floorplan: FAIL")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
