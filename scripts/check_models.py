#!/usr/bin/env python3
# ============================================================================
# check_models.py : model, netlist and sign-off slack by port group
# ============================================================================
"""Usage: check_models.py --figures DIR --signoff DIR --config TOML --def DEF --models MODE_CORNER...

Reads the port-group figures that check_models.tcl wrote for each mode and
corner: the netlist under the hand-off SDC, and the netlist and the timing
model under the model's constraints (the hand-off SDC without its driving
cells). It reads the per-endpoint slack of the last sign-off run too
(timing/MODE/CORNER_*/sta.tsv beside its report.json). The worst setup and
hold slack of each group must agree between the netlist and sign-off, and
between the model and the netlist, within 10 ps or 1%, whichever is larger.
A missing group, file or figure fails, and so does a sign-off run of
another layout: the run must be one of the configuration given by --config,
the DEF must be the one that configuration times (its files.def), and the
run must list that path among its inputs with the DEF's digest.
"""

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ["lane", "ecbus", "bypass_in", "tmds", "pll", "bypass_out", "scan"]
LABELS = {"lane": "lane", "ecbus": "eCBUS", "bypass_in": "bypass in", "tmds": "TMDS",
          "pll": "PLL word", "bypass_out": "bypass out", "scan": "scan"}
CHECKS = ["setup", "hold"]
ABSOLUTE_NS = 0.010
RELATIVE = 0.01

# Sign-off's rows: slack, side, kind, flag, value, endpoint, startpoint
SIGNOFF_KINDS = {("max", "setup"): "setup", ("max", "output setup"): "setup",
                 ("min", "hold"): "hold", ("min", "output hold"): "hold"}


class CheckError(Exception):
    pass


def pattern_regex(patterns):
    """Port name patterns as the timer reads them: '*' is a wildcard, brackets are literal."""
    parts = ["".join(".*" if char == "*" else re.escape(char) for char in pattern) for pattern in patterns]
    return re.compile("^(?:" + "|".join(parts) + ")$")


def read_figures(path):
    """{group: {"ports": {direction: patterns}, check: (slack or None, start, end)}}"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "ports" and len(fields) >= 5:
            group, direction, count = fields[1], fields[2], fields[3]
            if not count.isdigit() or int(count) == 0:
                raise CheckError(f"{path}:{number}: group {group} matches no port")
            groups.setdefault(group, {"ports": {}})["ports"][direction] = fields[4:]
        elif fields[0] == "slack" and len(fields) in (5, 7) and fields[4] == "none":
            groups.setdefault(fields[1], {"ports": {}}).setdefault((fields[2], fields[3]), None)
        elif fields[0] == "slack" and len(fields) == 7:
            try:
                value = float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: unread slack '{fields[4]}'")
            groups.setdefault(fields[1], {"ports": {}})[(fields[2], fields[3])] = (value, fields[5], fields[6])
        else:
            raise CheckError(f"{path}:{number}: unread line '{line}'")
    figures = {}
    for group in GROUPS:
        if group not in groups or not groups[group]["ports"]:
            raise CheckError(f"{path}: port group {group} is missing")
        entry = {"ports": groups[group]["ports"],
                 "outputs": {check: groups[group].get(("to", check)) for check in CHECKS}}
        for check in CHECKS:
            found = [groups[group].get((direction, check)) for direction in groups[group]["ports"]]
            if any((direction, check) not in groups[group] for direction in groups[group]["ports"]):
                raise CheckError(f"{path}: group {group} has no {check} figure")
            paths = [item for item in found if item is not None]
            entry[check] = min(paths) if paths else None
        figures[group] = entry
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_config(config):
    try:
        with open(config, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{config} is unread: {error}")
    timed = data.get("files", {}).get("def")
    if not timed:
        raise CheckError(f"{config} names no files.def")
    return data.get("name", pathlib.PurePath(config).stem), pathlib.PurePath(timed).as_posix()


def read_signoff_run(folder, def_file, config):
    report = folder / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing: no sign-off run to compare with")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report} is unread: {error}")
    # The configuration decides which layout the run timed: a frozen check
    # lists its start layout among the inputs too, often under the same file
    # name, so neither the inputs nor the file name can.
    name, timed = read_config(config)
    if data.get("name") != name:
        raise CheckError(f"the sign-off run in {folder} is of {data.get('name')}, not of {config} ({name})")
    wanted = pathlib.PurePath(def_file).as_posix()
    if wanted != timed:
        raise CheckError(f"{config} times {timed}, not {def_file}")
    inputs = data.get("inputs", {})
    recorded = [value for name, value in inputs.items()
                if pathlib.PurePath(name).as_posix() == wanted
                or pathlib.PurePath(name).as_posix().endswith("/" + wanted)]
    if not recorded:
        raise CheckError(f"{report} does not list {def_file} among its inputs")
    if len(set(recorded)) > 1:
        raise CheckError(f"{report} lists several layouts that could be {def_file}")
    if recorded[0] != sha256(def_file):
        raise CheckError(f"the sign-off run in {folder} timed another layout than {def_file}")
    return data.get("verdict", "?")


def read_signoff(folder, mode, corner, groups):
    """Worst slack of each group from sign-off's per-endpoint rows."""
    runs = sorted((folder / "timing" / mode).glob(f"{corner}_*/sta.tsv"))
    if len(runs) != 1:
        raise CheckError(f"{folder}/timing/{mode} holds {len(runs)} runs of corner {corner}; one is expected")
    matchers = {group: {direction: pattern_regex(patterns) for direction, patterns in entry["ports"].items()}
                for group, entry in groups.items()}
    worst = {}
    rows = 0
    for number, line in enumerate(runs[0].read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CheckError(f"{runs[0]}:{number}: unread slack row")
        check = SIGNOFF_KINDS.get((fields[1], fields[2]))
        if check is None:
            continue
        rows += 1
        try:
            value = float(fields[4])
        except ValueError:
            raise CheckError(f"{runs[0]}:{number}: unread slack '{fields[4]}'")
        end, start = fields[5], fields[6]
        for group, directions in matchers.items():
            for direction, matcher in directions.items():
                port = start if direction == "from" else end
                if matcher.match(port):
                    key = (group, check)
                    if key not in worst or value < worst[key][0]:
                        worst[key] = (value, start, end)
    if rows == 0:
        raise CheckError(f"{runs[0]} holds no setup or hold rows")
    return runs[0], {group: {check: worst.get((group, check)) for check in CHECKS} for group in GROUPS}


def agree(first, second):
    if first is None or second is None:
        return first is None and second is None
    return abs(first[0] - second[0]) <= max(ABSOLUTE_NS, RELATIVE * max(abs(first[0]), abs(second[0])))


def show(item):
    return "-" if item is None else f"{item[0]:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--figures", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run in --signoff")
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--signoff-detail", choices=["groups", "none"], default="groups",
                        help="groups: held to sign-off's per-endpoint tables; none: the model and netlist alone")
    arguments = parser.parse_args()

    lines = []
    faults = {"model": 0, "sign-off": 0}
    try:
        if arguments.signoff_detail == "groups":
            verdict = read_signoff_run(arguments.signoff, arguments.def_file, arguments.config)
            lines.append(f"Sign-off run {arguments.signoff} ({verdict}), same layout as {arguments.def_file}.")
        else:
            lines.append("The netlist is not held to a sign-off run (--signoff-detail none).")
        for model in arguments.models:
            mode, corner = model.rsplit("_", 1)
            netlist = read_figures(arguments.figures / f"{model}_netlist.tsv")
            undriven = read_figures(arguments.figures / f"{model}_netlist_undriven.tsv")
            timing_model = read_figures(arguments.figures / f"{model}_model.tsv")
            if arguments.signoff_detail == "groups":
                source, signoff = read_signoff(arguments.signoff, mode, corner, netlist)
                origin = source.parent.name
            else:
                signoff = {group: {check: None for check in CHECKS} for group in GROUPS}
                origin = "not compared"
            lines.append("")
            lines.append(f"Mode {mode}, corner {corner} (sign-off: {origin}), slack in ns")
            lines.append(f"{'':<18} {'hand-off SDC':>17}  {'without drivers':>17}")
            lines.append(f"{'group':<11} {'check':<6} {'netlist':>8} {'sign-off':>8}  {'netlist':>8} {'model':>8}  result")
            for group in GROUPS:
                for check in CHECKS:
                    ours, reference = netlist[group][check], signoff[group][check]
                    plain, theirs = undriven[group][check], timing_model[group][check]
                    problems = []
                    if ours is None or plain is None:
                        problems.append("no netlist path")
                    if arguments.signoff_detail == "groups" and not agree(ours, reference):
                        problems.append("sign-off differs")
                        faults["sign-off"] += 1
                    if not agree(plain, theirs):
                        problems.append("model differs")
                        faults["model"] += 1
                    result = ", ".join(problems) if problems else "agree"
                    lines.append(f"{LABELS[group]:<11} {check:<6} {show(ours):>8} {show(reference):>8}"
                                 f"  {show(plain):>8} {show(theirs):>8}  {result}")
    except CheckError as error:
        print("\n".join(lines))
        sys.exit(f"check_models: FAIL: {error}")

    print("\n".join(lines))
    if faults["model"] or faults["sign-off"]:
        sys.exit(f"check_models: FAIL: {faults['model']} figures where the model and the netlist disagree,"
                 f" {faults['sign-off']} where the netlist and sign-off disagree"
                 f" (allowed: {ABSOLUTE_NS * 1000:.0f} ps or {RELATIVE:.0%})")
    compared = "model with netlist and netlist with sign-off" if arguments.signoff_detail == "groups" \
        else "model with netlist"
    print(f"check_models: PASS: {len(arguments.models)} modes and corners, {len(GROUPS)} port groups,"
          f" {compared} within {ABSOLUTE_NS * 1000:.0f} ps or {RELATIVE:.0%}")


if __name__ == "__main__":
    main()
