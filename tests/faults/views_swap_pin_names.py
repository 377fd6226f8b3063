#!/usr/bin/env python3
# ============================================================================
# views_swap_pin_names.py : deliberate fault in the LEF abstract
# ============================================================================
"""Usage: views_swap_pin_names.py LEF

Deliberate test bug: two neighbouring pins of a bus trade names, so each
stands where the other should. Every shape stays where it was, so only a
comparison of names along the edge sees it. The file is changed in place,
on a copy of the build only.
"""

import re
import sys

FIRST  = "lane0_word[0]"
SECOND = "lane0_word[1]"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    names = {FIRST: "@FIRST@", SECOND: "@SECOND@"}
    for name, mark in names.items():
        pattern = re.compile(rf"^(\s*(?:PIN|END) ){re.escape(name)}$", re.M)
        text, count = pattern.subn(rf"\g<1>{mark}", text)
        if count != 2:
            sys.exit(f"views_swap_pin_names: pin {name} found {count // 2} times in {path}")
    text = text.replace("@FIRST@", SECOND).replace("@SECOND@", FIRST)
    open(path, "w").write(text)
    print(f"views_swap_pin_names: {FIRST} and {SECOND} trade names in {path}")


if __name__ == "__main__":
    main()
