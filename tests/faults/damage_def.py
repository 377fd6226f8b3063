#!/usr/bin/env python3
# ============================================================================
# damage_def.py : deliberate layout faults written into a DEF
# ============================================================================

import argparse
import os
import re
import sys

STDCELL_LEF    = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
RESERVED_EVERY = 4
TRUNK_NET      = "link_clk"
WRONG_LAYER    = "Metal3"
FLIPPED_MACRO  = "u_lb_mem_1"
WIDENED        = 100000

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


class NothingFound(Exception):
    pass


def section(lines, name):
    """First and last line index of a DEF section's items."""
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise NothingFound(f"the DEF has no {name} section")
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start + 1, end


def points(line):
    """Coordinates of a routing statement, with '*' resolved."""
    found = []
    last = (None, None)
    for x, y in POINT.findall(line):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        found.append(last)
    return found


# ============================================================================
# Padding: a padded cell against its left neighbour
# ============================================================================

def read_masters():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), STDCELL_LEF)
    masters = {}
    name = pin = None
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "width": None, "signals": 0}
        elif name and words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE":
            masters[name]["width"] = round(float(words[1]) * 1000)
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name]["signals"] += 1
        elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            masters[name]["signals"] -= 1
        elif name and words[0] == "END" and len(words) > 1:
            pin = None if words[1] == pin else pin
            name = None if words[1] == name else name
    return masters


def padding(lines):
    masters = read_masters()
    site = masters["sg13g2_fill_1"]["width"]
    start, end = section(lines, "COMPONENTS")
    rows = {}
    for index in range(start, end):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", lines[index])
        if not match or match.group(2) not in masters:
            continue
        master = masters[match.group(2)]
        if master["class"] == "CORE SPACER":
            continue
        rows.setdefault(int(match.group(4)), []).append(
            (int(match.group(3)), master["width"], match.group(1), master["signals"] >= 5 and master["class"] == "CORE", index))

    for y in sorted(rows):
        cells = sorted(rows[y])
        for left, right in zip(cells, cells[1:]):
            if right[3] and right[0] - (left[0] + left[1]) == site:
                x = left[0] + left[1]
                lines[right[4]] = re.sub(r"\+ PLACED \( -?\d+ ", f"+ PLACED ( {x} ", lines[right[4]], count=1)
                return f"{right[2]} moved from x {right[0]} to {x}, against {left[2]}"
    raise NothingFound("no padded cell sits exactly one site from its left neighbour")


# ============================================================================
# Reserved track: a signal wire moved onto it
# ============================================================================

def reserved(lines):
    track = next((re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER Metal5\b", line)
                  for line in lines if line.startswith("TRACKS Y") and "LAYER Metal5 " in line), None)
    if track is None:
        raise NothingFound("the DEF has no horizontal Metal5 tracks")
    origin, step = int(track.group(1)), int(track.group(3))
    start, end = section(lines, "NETS")
    net = None
    for index in range(start, end):
        line = lines[index]
        if line.startswith("    - "):
            net = line.split()[1]
            continue
        match = re.match(r"(\s*(?:NEW|\+ ROUTED) Metal5 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \).*)$", line, re.S)
        if match and (int(match.group(2)) - origin) % (RESERVED_EVERY * step) == step:
            y = int(match.group(2)) - step
            lines[index] = f"{match.group(1)}{y}{match.group(3)}"
            return f"Metal5 wire of {net} moved from y {match.group(2)} to the reserved track at {y}"
    raise NothingFound("no horizontal Metal5 wire lies next to a reserved track")


# ============================================================================
# Rail: every via stack of one VDD rail removed
# ============================================================================

def rail(lines):
    start, end = section(lines, "SPECIALNETS")
    net = None
    rails = []
    stacks = []
    for index in range(start, end):
        line = lines[index]
        if line.startswith("    - "):
            net = line.split()[1]
        if net != "VDD":
            continue
        if " Metal1 " in line and "FOLLOWPIN" in line:
            (x1, y), (x2, _) = points(line)
            rails.append((x1, x2, y))
        elif "rail_stack_via" in line or re.search(r"Metal2 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", line):
            stacks.append((points(line)[0], index))
    if not rails:
        raise NothingFound("VDD has no Metal1 rails")

    def on(rail, point):
        x1, x2, y = rail
        return x1 <= point[0] <= x2 and abs(point[1] - y) <= 1000

    x1, x2, y = chosen = min(rails, key=lambda item: (sum(1 for point, _ in stacks if on(item, point)), item[2]))
    removed = sorted(index for point, index in stacks if on(chosen, point))
    if not removed:
        raise NothingFound("the chosen rail has no stack")

    # The first statement of a net's routing opens with '+ ROUTED'.
    for index in removed:
        if "+ ROUTED" in lines[index]:
            after = next(other for other in range(index + 1, end) if other not in removed)
            lines[after] = lines[after].replace("NEW", "+ ROUTED", 1)
    for index in reversed(removed):
        del lines[index]
    return f"VDD rail at y {y} from x {x1} to {x2}: {len(removed)} stack statements removed"


# ============================================================================
# Trunk: the port net's longest clock-layer wire moved down
# ============================================================================

def trunk(lines):
    start, end = section(lines, "NETS")
    net = None
    longest = (0, None)
    for index in range(start, end):
        line = lines[index]
        if line.startswith("    - "):
            net = line.split()[1]
            continue
        if net != TRUNK_NET:
            continue
        match = re.match(r"\s*(?:NEW|\+ ROUTED) (Metal4|Metal5) (?:TAPER )?\(", line)
        found = points(line)
        if match and len(found) == 2:
            length = abs(found[1][0] - found[0][0]) + abs(found[1][1] - found[0][1])
            longest = max(longest, (length, index))
    length, index = longest
    if index is None:
        raise NothingFound(f"{TRUNK_NET} has no wire on Metal4 or Metal5")
    layer = re.search(r"Metal[45]", lines[index]).group(0)
    lines[index] = lines[index].replace(layer, WRONG_LAYER, 1)
    return f"{length / 1000:.1f} um of {TRUNK_NET} moved from {layer} to {WRONG_LAYER}"


# ============================================================================
# Macro: a line-buffer SRAM turned over
# ============================================================================

def macro(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = re.match(rf"(\s*- {FLIPPED_MACRO}\.\S+ \S+ .*\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)$",
                         lines[index], re.S)
        if match:
            turned = "N" if match.group(2) == "FS" else "FS"
            lines[index] = f"{match.group(1)}{turned}{match.group(3)}"
            return f"{FLIPPED_MACRO} turned from {match.group(2)} to {turned}"
    raise NothingFound(f"no component {FLIPPED_MACRO}")


# ============================================================================
# Outline: the die widened past its area
# ============================================================================

def outline(lines):
    for index, line in enumerate(lines):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            lx, ly, ux, uy = (int(value) for value in match.groups())
            lines[index] = f"DIEAREA ( {lx} {ly} ) ( {ux + WIDENED} {uy} ) ;\n"
            return f"die widened from {ux - lx} to {ux + WIDENED - lx} database units"
    raise NothingFound("the DEF has no DIEAREA ( x y ) ( x y ) line")


KINDS = {"padding": padding, "reserved": reserved, "rail": rail, "trunk": trunk, "macro": macro,
         "outline": outline}


def main():
    parser = argparse.ArgumentParser(description="Writes one deliberate fault into a DEF, in place.")
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("def_path")
    arguments = parser.parse_args()

    lines = open(arguments.def_path).readlines()
    try:
        change = KINDS[arguments.kind](lines)
    except (NothingFound, OSError, KeyError) as error:
        print(f"damage_def: {arguments.kind}: {error}")
        return 1
    with open(arguments.def_path, "w") as stream:
        stream.writelines(lines)
    print(f"damage_def: {arguments.kind}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
