#!/usr/bin/env python3
# ============================================================================
# moved_nets.py : wiring and cells of the ECO against the base layout
# ============================================================================
"""Compare the ECO's routed DEF with the base layout's.

    moved_nets.py --base BASE.def --eco ECO.def --patched NAMES.txt
                  --released NAMES.txt --report REPORT.txt

Every component must keep its master, place and orientation, and the
special nets their wiring. A net whose wiring or pins differ is counted in
nets_rerouted; it must be one of the patched nets, or one released for the
router's pin access, which the report names with that reason. Any other
net that differs fails the check, as does a file that cannot be read.
"""

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def section(text, title, path):
    match = re.search(rf"^{title}\s+\d+\s*;(.*?)^END {title}", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no {title} section")
    return match.group(1)


def entries(body):
    found = {}
    for chunk in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        found[name] = " ".join(chunk.split())
    return found


def read(path):
    text = open(path, encoding="utf-8").read()
    return {title: entries(section(text, title, path)) for title in ("COMPONENTS", "SPECIALNETS", "NETS")}


def names(path):
    return {line.strip() for line in open(path, encoding="utf-8") if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        base = read(arguments.base)
        eco = read(arguments.eco)
        patched = names(arguments.patched)
        released = names(arguments.released)
    except (CannotRun, OSError) as error:
        print(f"moved-nets: {error}")
        print("moved-nets: FAIL")
        return 1

    misses = []
    lines = []
    for title in ("COMPONENTS", "SPECIALNETS"):
        changed = sorted(name for name in set(base[title]) | set(eco[title])
                         if base[title].get(name) != eco[title].get(name))
        lines.append(f"{title.lower():12s} {len(base[title]):7d} in the base, {len(changed)} changed")
        misses += [f"{title.lower()} entry {name} differs" for name in changed[:20]]

    rerouted = sorted(name for name in set(base["NETS"]) | set(eco["NETS"])
                      if base["NETS"].get(name) != eco["NETS"].get(name))
    new_nets = [name for name in rerouted if name not in base["NETS"]]
    lines.append(f"nets         {len(base['NETS']):7d} in the base, {len(eco['NETS'])} in the ECO, "
                 f"{len(new_nets)} new")
    lines.append(f"nets_rerouted {len(rerouted)}: "
                 f"{len([n for n in rerouted if n in patched])} patched, "
                 f"{len([n for n in rerouted if n in released])} released for pin access")
    for name in rerouted:
        if name in released:
            lines.append(f"moved {name}: wire over a spare output pin, released for the router's pin access")
        elif name not in patched:
            misses.append(f"untouched net {name} differs")
    unchanged = sorted((patched | released) - set(rerouted))
    if unchanged:
        lines.append(f"listed but unchanged: {' '.join(unchanged)}")

    verdict = "PASS" if not misses else "FAIL"
    with open(arguments.report, "w", encoding="utf-8") as stream:
        for line in lines + [f"MISS {miss}" for miss in misses] + [f"moved-nets: {verdict}"]:
            print(line)
            stream.write(line + "\n")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
