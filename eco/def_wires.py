#!/usr/bin/env python3
# ============================================================================
# def_wires.py : routed wiring of the patched nets, from DEF
# ============================================================================
"""Take the wiring of the patched nets out of a routed DEF.

    def_wires.py --def ROUTED.def --nets NAMES.txt [NAMES.txt...] --fill-config FILL.json --output WIRES.tcl

Every path of a net becomes one list: its layer, then its points (P x y),
vias (V name) and patches (R dx1 dy1 dx2 dy2), with the DEF's '*' resolved.
The Tcl file holds the dict wires, from each net to its paths with wiring,
and lists the nets without wiring in unwired. fill_space gives, for each
layer of the fill settings, the space that fill keeps from other shapes. A
patched net missing from
the DEF, or wiring that this reader does not know, stops it.
"""

import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def net_entries(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise CannotRun("the DEF has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for chunk in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        entries[name] = chunk
    return entries


def parse_wiring(name, chunk):
    tokens = chunk.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    position = 0
    in_wiring = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            in_wiring = keyword in ("ROUTED", "FIXED", "COVER")
            position += 2
            if in_wiring:
                paths.append([tokens[position]])
                position += 1
            continue
        if token == ";":
            break
        if not in_wiring:
            position += 1
            continue
        if token == "NEW":
            paths.append([tokens[position + 1]])
            position += 2
            continue
        path = paths[-1]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) != 2:
                raise CannotRun(f"net {name}: point ( {' '.join(values)} ) is not read")
            last = next((item for item in reversed(path[1:]) if item[0] == "P"), None)
            x = values[0] if values[0] != "*" else last[1]
            y = values[1] if values[1] != "*" else last[2]
            path.append(("P", x, y))
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            values = tokens[position + 2:close]
            if len(values) != 4:
                raise CannotRun(f"net {name}: RECT is not read")
            path.append(("R", *values))
            position = close + 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            raise CannotRun(f"net {name}: {token} in the wiring is not read")
        else:
            path.append(("V", token))
            position += 1
    return paths


def fill_spaces(path):
    layers = json.load(open(path, encoding="utf-8"))["layers"]
    spaces = {}
    for name, layer in layers.items():
        values = [kind["space_to_non_fill"] for kind in layer.values()
                  if isinstance(kind, dict) and "space_to_non_fill" in kind]
        if values:
            spaces[layer.get("name", name)] = max(values)
    if not spaces:
        raise CannotRun(f"{path} gives no fill spacing")
    return spaces


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--fill-config", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        names = [line.strip() for path in arguments.nets for line in open(path, encoding="utf-8") if line.strip()]
        if not names:
            raise CannotRun("the lists name no net")
        spaces = fill_spaces(arguments.fill_config)
        entries = net_entries(open(arguments.def_file, encoding="utf-8").read())
        wired = {}
        unwired = []
        for name in names:
            if name not in entries:
                raise CannotRun(f"net {name} is not in {arguments.def_file}")
            paths = parse_wiring(name, entries[name])
            if paths:
                wired[name] = paths
            else:
                unwired.append(name)
    except (CannotRun, OSError, ValueError, IndexError, KeyError) as error:
        print(f"def-wires: {error}")
        print("def-wires: FAIL")
        return 1
    with open(arguments.output, "w", encoding="utf-8") as stream:
        stream.write("set wires [dict create]\n")
        for name, paths in wired.items():
            listing = " ".join("{" + " ".join([path[0]] + ["{" + " ".join(item) + "}" for item in path[1:]]) + "}"
                               for path in paths)
            stream.write(f"dict set wires {tcl_word(name)} [list {listing}]\n")
        stream.write("set fill_space [dict create " + " ".join(f"{name} {value}" for name, value in spaces.items()) + "]\n")
        stream.write("set unwired [list " + " ".join(tcl_word(name) for name in unwired) + "]\n")
    print(f"def-wires: {len(wired)} nets with wiring, {len(unwired)} without")
    return 0


if __name__ == "__main__":
    sys.exit(main())
