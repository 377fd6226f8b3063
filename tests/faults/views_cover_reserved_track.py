#!/usr/bin/env python3
# ============================================================================
# views_cover_reserved_track.py : deliberate fault in the LEF abstract
# ============================================================================
"""Usage: views_cover_reserved_track.py LEF

Deliberate test bug: two neighbouring strips of the Metal5 obstruction are
joined, so the reserved track between them is covered. The file is changed
in place, on a copy of the build only.
"""

import sys

LAYER = "Metal5"
STRIP = 100


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as stream:
        lines = stream.read().split("\n")

    start = lines.index("  OBS")
    layer = next(index for index in range(start, len(lines)) if lines[index].strip() == f"LAYER {LAYER} ;")
    rects = []
    for index in range(layer + 1, len(lines)):
        if not lines[index].strip().startswith("RECT"):
            break
        rects.append(index)
    if len(rects) <= STRIP + 1:
        sys.exit(f"views_cover_reserved_track: {path} has only {len(rects)} {LAYER} strips")

    lower = lines[rects[STRIP]].split()
    upper = lines[rects[STRIP + 1]].split()
    lines[rects[STRIP]] = f"     RECT  {lower[1]} {lower[2]} {upper[3]} {upper[4]} ;"
    del lines[rects[STRIP + 1]]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"views_cover_reserved_track: {LAYER} strips {STRIP} and {STRIP + 1} joined in {path}"
          f" (y {lower[2]} to {upper[4]} um)")


if __name__ == "__main__":
    main()
