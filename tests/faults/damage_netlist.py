#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py : deliberate cut in a scan chain of a netlist
# ============================================================================

import argparse
import re
import sys

# A flop in the middle of the bypass chain
CUT_FLOP = "u_bypass.stage2_valid$_DFF_PP0_"


def main():
    parser = argparse.ArgumentParser(description="Ties the scan input of one flop low, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--flop", default=CUT_FLOP)
    arguments = parser.parse_args()

    lines = open(arguments.netlist).readlines()
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(arguments.flop) + r"\s+\(")
    start = next((index for index, line in enumerate(lines) if head.match(line)), None)
    if start is None:
        print(f"damage_netlist: no instance {arguments.flop}")
        return 1

    for index in range(start, len(lines)):
        match = re.search(r"\.SCD\(([^()]*)\)", lines[index])
        if match:
            lines[index] = lines[index][:match.start(1)] + "1'b0" + lines[index][match.end(1):]
            with open(arguments.netlist, "w") as stream:
                stream.writelines(lines)
            print(f"damage_netlist: SCD of {arguments.flop} moved from {match.group(1).strip()} to 1'b0")
            return 0
        if lines[index].rstrip().endswith(";"):
            break
    print(f"damage_netlist: {arguments.flop} has no SCD pin")
    return 1


if __name__ == "__main__":
    sys.exit(main())
