#!/usr/bin/env python3
# ============================================================================
# assert_summary.py : counts of the line-buffer assertions per scenario
# ============================================================================
"""Read the simulation logs of one copy of the derivative and tabulate, per
scenario and per assertion, how often each assertion was armed and how many
violations it saw.

Without --expect, the copy passes when every run completed, no assertion saw
a violation and every assertion was armed in at least one run. With
--expect NAME (a planted fault), it passes when that assertion saw a
violation in at least one completed run of a scenario in which it saw none
on the unmodified copy (--baseline, the folder of that copy's logs).
"""

import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^SP CHECK COUNT (\S+) (\S+) armed (\d+) violations (\d+)$")
EVENTS = re.compile(r"^SP CHECK EVENTS (\S+) (.*)$")
END = re.compile(r"^SP CHECK END (\S+) ")
DONE = re.compile(r"^sp_\w+_tb: (\S+) done at ")
ASSERT = re.compile(r"SP ASSERT (\S+): (.*)$")


def read_log(path):
    run = {"log": path, "scenario": None, "counts": {}, "events": "", "ended": False, "done": False,
           "first": {}}
    for line in Path(path).read_text(errors="replace").splitlines():
        if m := COUNT.match(line):
            run["scenario"] = m.group(1)
            run["counts"][m.group(2)] = (int(m.group(3)), int(m.group(4)))
        elif m := EVENTS.match(line):
            run["events"] = m.group(2)
        elif m := END.match(line):
            run["ended"] = True
        elif m := DONE.match(line):
            run["done"] = True
        elif m := ASSERT.search(line):
            run["first"].setdefault(m.group(1), m.group(2))
    if run["scenario"] is None:
        run["scenario"] = Path(path).stem
    return run


def table(runs, names):
    width = max(len(name) for name in names)
    columns = [run["scenario"] for run in runs]
    cells = {}
    for run in runs:
        for name in names:
            armed, failed = run["counts"].get(name, (0, 0))
            cells[run["scenario"], name] = f"{armed}/{failed}"
    sizes = [max(len(column), max(len(cells[column, name]) for name in names)) for column in columns]
    print("Armed/violations per scenario:")
    print(f"{'assertion':<{width}}  " + "  ".join(f"{c:>{s}}" for c, s in zip(columns, sizes))
          + "  total armed  total violations")
    for name in names:
        armed = sum(run["counts"].get(name, (0, 0))[0] for run in runs)
        failed = sum(run["counts"].get(name, (0, 0))[1] for run in runs)
        row = "  ".join(f"{cells[c, name]:>{s}}" for c, s in zip(columns, sizes))
        print(f"{name:<{width}}  {row}  {armed:>11}  {failed:>16}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect", help="assertion that a planted fault must fire")
    parser.add_argument("--label", default="", help="name printed with the verdict")
    parser.add_argument("--baseline", help="folder of the unmodified copy's logs, with --expect")
    args = parser.parse_args()

    runs = [read_log(path) for path in args.logs]
    names = []
    for run in runs:
        for name in run["counts"]:
            if name not in names:
                names.append(name)
    label = f"{args.label}: " if args.label else ""

    # A run that stopped early, or that never printed its counts, is a failure.
    broken = [run for run in runs if not (run["ended"] and run["done"])]

    if args.expect:
        clean = {}
        if args.baseline:
            for path in sorted(Path(args.baseline).glob("*.log")):
                run = read_log(path)
                clean[run["scenario"]] = run["counts"].get(args.expect, (0, 0))[1]
        fired = sorted({name for run in runs if run not in broken for name, (_, failed) in run["counts"].items()
                        if failed})
        caught = [run["scenario"] for run in runs if run not in broken
                  and run["counts"].get(args.expect, (0, 0))[1] > 0 and clean.get(run["scenario"], 0) == 0]
        stopped = ", ".join(run["scenario"] for run in broken) or "none"
        total = sum(run["counts"].get(args.expect, (0, 0))[1] for run in runs if run["scenario"] in caught)
        if caught:
            print(f"{label}CAUGHT by {args.expect}, {total} violations in {', '.join(caught)}; fired: {', '.join(fired)}; "
                  f"runs stopped early: {stopped}")
            return 0
        print(f"{label}MISSED: {args.expect} did not fire where it was quiet before; fired: {', '.join(fired) or 'none'}; "
              f"runs stopped early: {stopped}")
        return 1

    if not names:
        print(f"{label}FAIL: no counts in any log")
        return 1
    table(runs, names)
    for run in runs:
        if run["events"]:
            print(f"events {run['scenario']}: {run['events']}")
    status = 0
    for run in broken:
        print(f"{label}FAIL: {run['scenario']} did not complete ({run['log']})")
        status = 1
    for name in names:
        armed = sum(run["counts"].get(name, (0, 0))[0] for run in runs)
        failed = sum(run["counts"].get(name, (0, 0))[1] for run in runs)
        if failed:
            where = [f"{run['scenario']}: {run['first'][name]}" for run in runs if name in run["first"]]
            print(f"{label}FAIL: {name} saw {failed} violations; first: {where[0] if where else 'not printed'}")
            status = 1
        if armed == 0:
            print(f"{label}FAIL: {name} was never armed")
            status = 1
    print(f"{label}{'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
