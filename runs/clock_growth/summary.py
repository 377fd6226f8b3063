#!/usr/bin/env python3
# ============================================================================
# summary.py : figures of the tree step, one entry per log
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tools"))
import clock_growth_messages as lines  # noqa: E402


def summary(path):
    text = pathlib.Path(path).read_text(encoding="utf-8")
    edits = [line[5:] for line in text.splitlines() if line.startswith("EDIT ")]
    sinks = lines.SINKS.findall(text)
    buffers = [int(n) for n in lines.BUFFERS.findall(text)]
    leaves = lines.LEAF_BUFFERS.findall(text)
    latency = ["%.0f-%.0f" % (float(a), float(b)) for a, b in lines.LATENCY.findall(text)]
    slew = lines.REGISTER_SLEW.findall(text)
    wait = lines.WAITS.search(text)
    gate = lines.NAMED_GATE.search(text)
    wall = lines.WALL.search(text)
    if wait:
        decision = "waits %s ps" % wait.group(1)
    elif gate:
        decision = "no wait, names %s" % gate.group(1)
    else:
        decision = "none"
    return "%s: %s\n  sinks %s | buffers %s = %d | leaves %s | latency %s | slew %s | %s | %s s" % (
        pathlib.Path(path).name, "; ".join(edits) or "no edit",
        "/".join(sinks), "/".join(map(str, buffers)), sum(buffers), "/".join(leaves),
        " ".join(latency), "/".join(slew), decision, wall.group(1) if wall else "?")


if __name__ == "__main__":
    for argument in sys.argv[1:]:
        print(summary(argument))
