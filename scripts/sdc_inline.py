#!/usr/bin/env python3
# ============================================================================
# sdc_inline.py : writes an SDC with its sibling files inlined
# ============================================================================
"""Usage: sdc_inline.py SOURCE.sdc [MORE.sdc...] OUTPUT.sdc

The flow copies its SDC into its own folders, where the constraints' sibling
files are out of reach. Each line 'source [file join $constraints NAME]' is
replaced by the text of NAME from the folder of the file that holds it.
Other source lines, such as the sign-off command's port-budget script, stay
as they are. Further sources follow the first in the order given, as a
derivative's crossings follow the mode's own file.
"""

import pathlib
import re
import sys

SIBLING = re.compile(r"^\s*source\s+\[file join \$constraints (\S+)\]\s*$")


def inline(path, depth=0):
    if depth > 8:
        sys.exit(f"sdc_inline: {path}: sources nest too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = SIBLING.match(line)
        if match is None:
            lines.append(line)
            continue
        sibling = path.parent / match.group(1)
        if not sibling.is_file():
            sys.exit(f"sdc_inline: {path}: {sibling} is missing")
        lines.append(f"# ---- {sibling} ----")
        lines.extend(inline(sibling, depth + 1))
        lines.append(f"# ---- end of {sibling} ----")
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sources = [pathlib.Path(name) for name in sys.argv[1:-1]]
    output = pathlib.Path(sys.argv[-1])
    for source in sources:
        if not source.is_file():
            sys.exit(f"sdc_inline: {source} is missing")
    names = " and ".join(str(source) for source in sources)
    text = [f"# Written by scripts/sdc_inline.py from {names}; edit {'that file' if len(sources) == 1 else 'those files'} instead."]
    for index, source in enumerate(sources):
        if index > 0:
            text.append(f"# ---- {source} ----")
        text.extend(inline(source))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
