#!/usr/bin/env python3
# ============================================================================
# stage_digest.py : content digests of the flow's stages
# ============================================================================
"""Print one NAME=DIGEST word for each stage, in the order given.

    stage_digest.py CONFIG --stage NAME ITEM... [--stage NAME ITEM...]...

An ITEM is a file, or @TITLE for the section of CONFIG under that ruled
title. A stage's digest covers its own items and the digest of the stage
before it, so a change restarts the flow at the first stage that reads it.
Every section of CONFIG must belong to exactly one stage.
"""

import hashlib
import re
import sys

RULE = re.compile(r"^# -{20,}$")


def sections(path):
    """Text of CONFIG by ruled section title; the opening lines under ''."""
    lines = open(path, encoding="utf-8").read().splitlines(keepends=True)
    found = {"": []}
    title = ""
    index = 0
    while index < len(lines):
        if (RULE.match(lines[index].rstrip("\n")) and index + 2 < len(lines)
                and RULE.match(lines[index + 2].rstrip("\n"))):
            title = lines[index + 1].rstrip("\n").lstrip("# ").strip()
            if title in found:
                raise ValueError(f"{path}: section '{title}' appears twice")
            found[title] = []
            index += 3
            continue
        found[title].append(lines[index])
        index += 1
    return {name: "".join(text) for name, text in found.items()}


def parse(arguments):
    if len(arguments) < 3 or arguments[1] != "--stage":
        raise ValueError("usage: stage_digest.py CONFIG --stage NAME [ITEM...] [--stage NAME [ITEM...]]...")
    stages = []
    for word in arguments[1:]:
        if word == "--stage":
            stages.append([None, []])
        elif stages[-1][0] is None:
            stages[-1][0] = word
        else:
            stages[-1][1].append(word)
    for name, items in stages:
        if name is None:
            raise ValueError("every --stage needs a name")
    return arguments[0], stages


def main(arguments):
    try:
        config, stages = parse(arguments)
        text = sections(config)
        claimed = set()
        previous = ""
        words = []
        for name, items in stages:
            digest = hashlib.sha256(f"stage {name}\n{previous}\n".encode())
            for item in items:
                if item.startswith("@"):
                    title = item[1:]
                    if title not in text:
                        raise ValueError(f"{config} has no section '{title}'")
                    if title in claimed:
                        raise ValueError(f"section '{title}' is claimed by two stages")
                    claimed.add(title)
                    digest.update(f"section {title}\n{text[title]}".encode())
                else:
                    with open(item, "rb") as stream:
                        digest.update(f"file {item}\n".encode())
                        digest.update(stream.read())
            previous = digest.hexdigest()[:16]
            words.append(f"{name}={previous}")
        unclaimed = [title or "(opening lines)" for title in text if title not in claimed]
        if unclaimed:
            raise ValueError(f"sections of {config} that no stage reads: {', '.join(unclaimed)}")
    except (OSError, ValueError) as error:
        print(f"stage_digest: {error}", file=sys.stderr)
        return 1
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
