#!/usr/bin/env python3
# ============================================================================
# ci_flow_check.py : judges the placed design's checks and the flow's logs
# ============================================================================
"""Usage: ci_flow_check.py --checks CHECKS.log --flow-logs FOLDER

CHECKS.log is the output of scripts/ci_placed_checks.tcl, and FOLDER holds
the flow's stage logs, in which the timer names what the SDC did not find.
"""

import argparse
import pathlib
import re
import sys

SECTIONS = ["constraints", "macros", "supplies"]

# Timer messages of a name that matches nothing, or of a constraint left empty
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|no valid objects)")
ERROR = re.compile(r"^\[ERROR|^Error:|^ERROR:")
# check_setup: "Warning: There are 3 unconstrained endpoints." and its kin
SETUP = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")
FINDING = re.compile(r"^FINDING (\w+): (.*)$")
# Spare flops have their clock pins tied low by design (doc/spec.rst, spare
# cells): only their clock pins may be unclocked.
UNCLOCKED = "unclocked register/latch pins"
SPARE_CLOCK_PIN = re.compile(r"^spare_\w+_sdfrbpq_\d+/CLK$")

# Stage logs that must exist once the flow has placed the design
STAGE_LOGS = ["2_1_floorplan.log", "3_3_place_gp.log"]


def read_checks(path, misses):
    if not path.is_file():
        misses.append(f"{path}: missing, so the placed design was not checked")
        return
    seen = set()
    done = False
    section = None
    lines = path.read_text(errors="replace").splitlines()
    listed = set()
    for number, line in enumerate(lines, 1):
        place = f"{path.name}:{number}"
        if number in listed:
            continue
        if line.startswith("SECTION "):
            section = line.split()[1]
            seen.add(section)
        elif line.strip() == "CHECKS DONE":
            done = True
        elif UNMATCHED.search(line):
            misses.append(f"{place}: constraint names nothing: {line.strip()}")
        elif ERROR.search(line):
            misses.append(f"{place}: {line.strip()}")
        elif (match := SETUP.match(line)) and section == "constraints" and match.group(2) == UNCLOCKED:
            # The pins follow, indented, one a line.
            count = int(match.group(1))
            pins = []
            for index in range(number, min(number + count, len(lines))):
                if not lines[index].startswith("  "):
                    break
                pins.append(lines[index].strip())
                listed.add(index + 1)
            others = [pin for pin in pins if not SPARE_CLOCK_PIN.match(pin)]
            if len(pins) != count:
                misses.append(f"{place}: check_setup: {count} {UNCLOCKED}, but {len(pins)} listed")
            for pin in others[:10]:
                misses.append(f"{place}: check_setup: unclocked pin {pin}, not a spare flop's clock")
            if len(others) > 10:
                misses.append(f"{place}: check_setup: {len(others) - 10} more unclocked pins")
            print(f"FLOW CHECK NOTE {place}: {len(pins) - len(others)} spare flops' clock pins, tied low, "
                  f"are unclocked")
        elif (match := SETUP.match(line)) and section == "constraints":
            misses.append(f"{place}: check_setup: {match.group(1)} {match.group(2)}")
        elif match := FINDING.match(line):
            misses.append(f"{place}: {match.group(1)}: {match.group(2)}")
    for section in SECTIONS:
        if section not in seen:
            misses.append(f"{path}: section {section} is missing, so it was not checked")
    if not done:
        misses.append(f"{path}: the checks did not run to their end")


def read_flow_logs(folder, misses):
    if not folder.is_dir():
        misses.append(f"{folder}: missing, so the flow's logs were not read")
        return
    for name in STAGE_LOGS:
        if not (folder / name).is_file():
            misses.append(f"{folder / name}: missing, so the flow did not reach this stage")
    for path in sorted(folder.glob("*.log")):
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                misses.append(f"{path.name}:{number}: constraint names nothing: {line.strip()}")
            elif line.startswith("[ERROR"):
                misses.append(f"{path.name}:{number}: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, type=pathlib.Path)
    parser.add_argument("--flow-logs", required=True, type=pathlib.Path)
    args = parser.parse_args()

    misses = []
    read_checks(args.checks, misses)
    read_flow_logs(args.flow_logs, misses)

    for miss in misses:
        print(f"FLOW CHECK MISS {miss}")
    if misses:
        print(f"FLOW CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print("FLOW CHECK PASS: constraints, macros and supplies of the placed design")


if __name__ == "__main__":
    main()
