#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : layer-by-layer XOR of two layouts' GDS
# ============================================================================
"""Usage: gds_xor.py --before GDS --after GDS --layers LYP --report FILE [--threads N]

Compares the flattened top cells of two GDS files, one layer and datatype at
a time, in tiles. The report lists each layer with its name from the kit's
layer properties, its shapes in either file, and the polygons and area of
the XOR. Its last line is the verdict for a metal-only mask order: it
passes when every layer that differs is a metal or via layer, and fails
when any other layer differs (the front end above all) or when a file
can't be read.
"""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^(Metal[1-5]|TopMetal[12])$")
VIA = re.compile(r"^(Via[1-4]|TopVia[12])$")
FRONT_END = {"Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "nBuLay", "ThickGateOx",
             "SalBlock", "EXTBlock", "PolyRes", "NLDB", "PLDB", "NExt", "PExt"}
TILE_UM = 250.0


class XorError(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"the layer properties {path} can't be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names.setdefault((int(match.group(1)), int(match.group(2))), entry.findtext("name"))
    if not names:
        raise XorError(f"the layer properties {path} name no layer")
    return names


def layer_class(name):
    base = name.split(".")[0]
    if METAL.match(base):
        return "metal"
    if VIA.match(base):
        return "via"
    if base in FRONT_END:
        return "front end"
    return "other"


def read_layout(path):
    if not pathlib.Path(path).is_file():
        raise XorError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise XorError(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_index(layout, key):
    """Index of a layer, added empty where the layout lacks it."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return layout.layer(db.LayerInfo(*key))


def placements(layout, top):
    """{cell index: times the cell is placed in the flattened top cell}"""
    times = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in times:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            times[child] = times.get(child, 0) + times[index] * instance.size()
    return times


def shape_count(layout, times, index):
    return sum(layout.cell(cell).shapes(index).size() * count for cell, count in times.items())


def compare(before, after, threads):
    """Rows of (layer, datatype, before shapes, after shapes, XOR polygons, XOR area um2)."""
    layout_a, top_a = before
    layout_b, top_b = after
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise XorError(f"the database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    keys = sorted({(info.layer, info.datatype) for info in layout_a.layer_infos()} |
                  {(info.layer, info.datatype) for info in layout_b.layer_infos()})

    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    results = {}
    indexes = {}
    for number, key in enumerate(keys):
        index_a = layer_index(layout_a, key)
        index_b = layer_index(layout_b, key)
        indexes[key] = (index_a, index_b)
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("GDS XOR")

    times_a = placements(layout_a, top_a)
    times_b = placements(layout_b, top_b)
    rows = []
    for key in keys:
        difference = results[key].merged()
        index_a, index_b = indexes[key]
        rows.append((key[0], key[1], shape_count(layout_a, times_a, index_a), shape_count(layout_b, times_b, index_b),
                     difference.count(), difference.area() * layout_a.dbu * layout_a.dbu))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        before = read_layout(arguments.before)
        after = read_layout(arguments.after)
        rows = compare(before, after, arguments.threads)
    except XorError as error:
        print(f"gds-xor: {error}")
        print("gds-xor: FAIL")
        return 1

    lines = [f"# Layer-by-layer XOR of {arguments.before} (before) and {arguments.after} (after)",
             f"# Top cells {before[1].name} and {after[1].name}, flattened; layer names from "
             f"{pathlib.Path(arguments.layers).name}; areas in um2",
             f"{'layer':>5} {'type':>4}  {'name':<22} {'class':<9} {'before':>10} {'after':>10} "
             f"{'xor_polys':>10} {'xor_um2':>14}"]
    changed = {"metal": [], "via": [], "front end": [], "other": []}
    for layer, datatype, count_a, count_b, polygons, area in rows:
        name = names.get((layer, datatype), "unnamed")
        kind = layer_class(name)
        lines.append(f"{layer:>5} {datatype:>4}  {name:<22} {kind:<9} {count_a:>10} {count_b:>10} "
                     f"{polygons:>10} {area:>14.4f}")
        if polygons:
            changed[kind].append(name if name != "unnamed" else f"{layer}/{datatype}")

    masks = changed["metal"] + changed["via"]
    if changed["front end"] or changed["other"]:
        outside = changed["front end"] + changed["other"]
        verdict = f"gds-xor: FAIL, layers outside metal and via changed: {', '.join(outside)}"
    elif masks:
        verdict = f"gds-xor: PASS, only metal and via layers changed: {', '.join(masks)}"
    else:
        verdict = "gds-xor: PASS, no layer changed"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text(text)
    print(text, end="")
    return 0 if verdict.startswith("gds-xor: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
