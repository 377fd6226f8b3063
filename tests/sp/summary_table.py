#!/usr/bin/env python3
# ============================================================================
# summary_table.py : table of the comparison rows of sp-compare
# ============================================================================
"""Print the rows that compare_traces.py appended as a table."""

import sys

HEADINGS = ("Scenario", "Reference", "Compared", "Windows", "Rules", "Conditions", "Worst trip", "Verdict")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: summary_table.py ROWS")
    try:
        with open(sys.argv[1]) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"summary_table: {error}")
    if not rows or any(len(row) != len(HEADINGS) for row in rows):
        sys.exit("summary_table: no rows, or a row of the wrong width")
    widths = [max(len(HEADINGS[i]), *(len(row[i]) for row in rows)) for i in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    failed = sum(1 for row in rows if row[-1] != "PASS")
    print(f"The comparison ran {len(rows)} scenario pairs, of which {failed} failed.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
