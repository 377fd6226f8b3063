#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files.

make eco-src copies design.json, rtl/, tb/, model/ and tests/cases/ into a
folder under build/, applies the patches of eco/ there, and then runs this
script on the folder. Sign-off reads every path from the project's root, so
each file that the copy holds is renamed to its path inside the copy. The
specification stays the project's own document, which describes the patched
release. A path that names a missing file fails the script.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py COPY_FOLDER")
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def local(name):
        copied = os.path.join(folder, name)
        if not os.path.isfile(copied):
            sys.exit(f"eco_design: {name} is not in the copy {folder}")
        return copied

    design["files"] = [local(name) for name in design["files"]]
    design["inc"] = [local(name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [local(name) for name in bench[key]]
    design["model"] = local(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {path} names {len(design['files'])} RTL and "
          f"{len(bench['files'])} bench files of the copy")


if __name__ == "__main__":
    main()
