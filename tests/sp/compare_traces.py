#!/usr/bin/env python3
# ============================================================================
# compare_traces.py : port traces of two mhb_core runs, differences by rule
# ============================================================================
"""Compare the port traces of two runs of sp_compare_tb."""

import argparse
import re
import sys

CONTROL_CODES = (0b1101010100, 0b0010101011, 0b0101010100, 0b1010101011)
WINDOW_GAP = 4
FULL = 1024


# ============================================================================
# Trace reading
# ============================================================================
class Trace:
    def __init__(self, path):
        self.path = path
        self.scenario = None
        self.label = None
        self.depth = None
        self.clocks = {}
        self.ports = {"T": [], "P": [], "B": [], "S": []}
        self.events = []
        self.info = []
        self.writes = {}
        self.full_changes = []
        self.round_trips = []
        self.end = None
        self.problems = []
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            self.problems.append(f"cannot read {self.path}: {error}")
            return
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line:
                    continue
                try:
                    self.parse(line)
                except (ValueError, IndexError):
                    self.problems.append(f"{self.path}:{number}: unparsed line: {line[:80]}")
        if self.end is None:
            self.problems.append(f"{self.path}: no END line, the run did not finish")

    def parse(self, line):
        kind, _, rest = line.partition(" ")
        fields = rest.split()
        if kind == "#":
            match = re.match(r"scenario (\S+) label (\S+) D (\d+)", rest)
            if not match:
                raise ValueError(line)
            self.scenario, self.label, self.depth = match.group(1), match.group(2), int(match.group(3))
        elif kind == "C":
            self.clocks[fields[0]] = (int(fields[1]), int(fields[2]))
        elif kind == "T":
            self.ports["T"].append((int(fields[0]), tuple(fields[1:4])))
            if len(fields) != 4:
                raise ValueError(line)
        elif kind == "P":
            self.ports["P"].append((int(fields[0]), (fields[1], fields[2])))
        elif kind == "B":
            self.ports["B"].append((int(fields[0]), (fields[1], fields[2])))
        elif kind == "S":
            self.ports["S"].append((int(fields[0]), (fields[1],)))
        elif kind == "E":
            self.events.append({"name": fields[0], "link": int(fields[1]), "pix": int(fields[2]),
                                "byp": int(fields[3]), "ps": int(fields[4]), "detail": " ".join(fields[5:])})
        elif kind == "I":
            self.info.append(rest)
        elif kind == "W":
            self.writes[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]), fields[4] == "1")
        elif kind == "Q":
            self.full_changes.append((int(fields[0]), fields[1] == "1", int(fields[2])))
        elif kind == "R":
            self.round_trips.append((int(fields[0]), int(fields[1]), int(fields[2])))
        elif kind == "END":
            self.end = {"link": int(fields[0]), "pix": int(fields[1]), "byp": int(fields[2])}
        elif kind == "ABORT":
            self.problems.append(f"{self.path}: run aborted: {rest}")
        else:
            raise ValueError(line)

    def time_ps(self, clock, cycle):
        first, period = self.clocks[clock]
        return first + (cycle - 1) * period

    def info_value(self, key):
        values = []
        for text in self.info:
            fields = text.split()
            if fields and fields[0] == key:
                values.append(fields[1:])
        return values

    def event_list(self, suffix):
        return [event for event in self.events if event["name"].endswith(suffix)]


# ============================================================================
# Port comparison
# ============================================================================
def expand(changes, last):
    """Value of a port at every cycle from 1 to last, None before the first record."""
    values = [None] * (last + 1)
    current = None
    position = 0
    for cycle in range(1, last + 1):
        while position < len(changes) and changes[position][0] <= cycle:
            current = changes[position][1]
            position += 1
        values[cycle] = current
    return values


def differing_windows(reference, other, lag, last):
    """Windows of reference cycles c where reference[c] != other[c + lag]."""
    windows = []
    start = None
    previous = None
    for cycle in range(1, last - lag + 1):
        if reference[cycle] != other[cycle + lag]:
            if start is None or cycle - previous > WINDOW_GAP:
                if start is not None:
                    windows.append((start, previous))
                start = cycle
            previous = cycle
    if start is not None:
        windows.append((start, previous))
    return windows


# ============================================================================
# TMDS characters
# ============================================================================
def characters(value):
    """Four 10-bit characters of one channel, character 0 first, or None if unknown."""
    try:
        number = int(value, 16)
    except (TypeError, ValueError):
        return None
    return [(number >> (10 * i)) & 0x3FF for i in range(4)]


def tmds_decode(code):
    data = code & 0xFF
    if code & 0x200:
        data ^= 0xFF
    out = data & 1
    for i in range(1, 8):
        bit = ((data >> i) ^ (data >> (i - 1))) & 1
        if not code & 0x100:
            bit ^= 1
        out |= bit << i
    return out


def classify(reference, other, fills):
    """Kinds of the characters that differ in one clock: fill, ripple or other."""
    kinds = {"fill": 0, "fill_ref": 0, "ripple": 0, "control": 0, "other": 0}
    for channel in range(3):
        mine = characters(reference[channel]) if reference else None
        theirs = characters(other[channel]) if other else None
        if mine is None or theirs is None:
            kinds["other"] += 1
            continue
        for a, b in zip(mine, theirs):
            if a == b:
                continue
            fill_bytes = {(fill >> (8 * channel)) & 0xFF for fill in fills}
            if b in CONTROL_CODES:
                kinds["control"] += 1
            elif tmds_decode(b) in fill_bytes and b not in CONTROL_CODES:
                kinds["fill"] += 1
            elif tmds_decode(a) == tmds_decode(b) and a not in CONTROL_CODES and b not in CONTROL_CODES:
                kinds["ripple"] += 1
            elif tmds_decode(a) in fill_bytes and a not in CONTROL_CODES:
                kinds["fill_ref"] += 1
            else:
                kinds["other"] += 1
    return kinds


def window_kinds(reference, other, lag, window, fills):
    totals = {"fill": 0, "fill_ref": 0, "ripple": 0, "control": 0, "other": 0}
    fill_clocks = 0
    fill_ref_clocks = 0
    for cycle in range(window[0], window[1] + 1):
        if reference[cycle] == other[cycle + lag]:
            continue
        kinds = classify(reference[cycle], other[cycle + lag], fills)
        for key, count in kinds.items():
            totals[key] += count
        fill_clocks += kinds["fill"] > 0
        fill_ref_clocks += kinds["fill_ref"] > 0
    return totals, fill_clocks, fill_ref_clocks


# ============================================================================
# Writer divergence, the evidence of rule R2
# ============================================================================
def writer_divergence(reference, other, depth):
    """Link clocks where one writer wrote a word and the other dropped it."""
    notes = []
    problems = []
    taken_ref = set(reference.writes)
    taken_other = set(other.writes)
    if taken_ref != taken_other:
        first = min(taken_ref ^ taken_other)
        problems.append(f"the writers took different words, first at link clock {first}")
    divergent = []
    for cycle in sorted(taken_ref & taken_other):
        mine = reference.writes[cycle]
        theirs = other.writes[cycle]
        if mine[0] != theirs[0]:
            divergent.append((cycle, mine, theirs))
    groups = []
    for cycle, mine, theirs in divergent:
        if groups and not mine[3] and not theirs[3] and cycle - groups[-1][-1][0] < 64:
            groups[-1].append((cycle, mine, theirs))
        else:
            groups.append([(cycle, mine, theirs)])
    valid = []
    pointer_moved = False
    for group in groups:
        cycle, mine, theirs = group[0]
        writer_fill = mine[2] if mine[0] == "w" else theirs[2]
        dropper = "reference" if mine[0] == "d" else "comparison"
        near = writer_fill >= FULL - depth - 3
        text = (f"link clock {cycle}: {dropper} dropped {len(group)} word(s) that the other wrote, "
                f"the writing run's fill {writer_fill} of {FULL}")
        if near and (dropper == "comparison" or pointer_moved):
            notes.append(text + f", within D + 3 = {depth + 3} words of full")
            valid.append(group)
        elif pointer_moved:
            notes.append(text + ", the write pointers already apart after an earlier divergence")
            valid.append(group)
        elif near:
            problems.append(text + ", but the reference dropped first, which R2 does not explain")
        else:
            problems.append(text + ", not within D + 3 words of full as R2 requires")
        pointer_moved = True
    return valid, notes, problems


# ============================================================================
# Attribution
# ============================================================================
def attribute(port, window, reference, context):
    """Rule and evidence for one window, or (None, reason)."""
    depth = context["depth"]
    lag = context["lag"]
    start, end = window

    if port == "T":
        totals, fill_clocks, fill_ref_clocks = window_kinds(context["tmds_ref"], context["tmds_other"], lag,
                                                            window, context["fills"])
        content = (f"{totals['fill']} FILL_COLOR, {totals['fill_ref']} FILL_COLOR in the reference, "
                   f"{totals['ripple']} same data with another disparity, {totals['control']} control, "
                   f"{totals['other']} other characters")

        for event in context["link_resets"]:
            assert_cycle = event["pix"]
            if (assert_cycle - depth <= start <= assert_cycle + depth + 12 and totals["other"] == 0
                    and totals["control"] == 0 and totals["fill_ref"] == 0 and 0 < fill_clocks <= depth + 4):
                return "R1", (f"starts {start - assert_cycle:+d} pixel clocks from the link reset at pixel clock "
                              f"{assert_cycle}; {fill_clocks} clocks of FILL_COLOR (at most D + 4 = {depth + 4}); "
                              + content)

        for event in context["pixel_resets"]:
            assert_cycle = event["pix"]
            if (assert_cycle - lag - 1 <= start and end <= assert_cycle + 2 and totals["other"] == 0
                    and totals["fill"] == 0 and totals["fill_ref"] == 0 and totals["ripple"] == 0
                    and end - start + 1 <= max(lag, 1)):
                return "R3", (f"{end - start + 1} clocks ending {end - assert_cycle:+d} from the pixel reset at "
                              f"pixel clock {assert_cycle}: the compared run shows the reset's control "
                              f"characters where the reference still sent its last {lag} clocks; " + content)

        if context["r2_span"] and totals["other"] == 0 and totals["control"] == 0:
            first_ps, last_ps, hold_ps = context["r2_span"]
            start_ps = reference.time_ps("pix", start)
            if first_ps <= start_ps <= last_ps + hold_ps:
                return "R2", (f"starts {(start_ps - first_ps) / 1e6:.2f} us after the first writer divergence "
                              f"near full; " + content)
        return None, content

    if port == "P" and context["r2_span"]:
        first_ps, last_ps, hold_ps = context["r2_span"]
        start_ps = reference.time_ps("pix", start)
        if first_ps <= start_ps <= last_ps + hold_ps:
            return "R2", (f"PLL word from a fill sample {(start_ps - first_ps) / 1e6:.2f} us after the first "
                          f"writer divergence near full")
    return None, "no rule covers this port"


# ============================================================================
# Scenario conditions
# ============================================================================
def scenario_conditions(reference, other, context):
    """(condition, status, text) for what the scenario must have exercised."""
    rows = []
    scenario = reference.scenario
    derivative = context["derivative"]
    depth = context["depth"]

    def add(name, ok, text):
        rows.append((name, "held" if ok else "MISSED", text))

    def not_applicable(name, text):
        rows.append((name, "n/a", text))

    for trace in (reference, other):
        whole = trace.info_value("monitor")
        count = int(whole[-1][1]) if whole else 0
        add(f"video shown ({trace.label})", count > 0, f"{count} active lines shown whole")

    if scenario in ("link_reset", "short_reset_inflight"):
        issued = reference.info_value("reset")
        count = int(issued[0][1]) if issued else 0
        add("words issued before the link reset", count > 0,
            f"{count} words issued in the last D + 3 pixel clocks (reference)")
        if scenario == "link_reset":
            asserted = reference.event_list("_link_assert")
            released = reference.event_list("_link_release")
            ok = asserted and released and asserted[0]["link"] == released[0]["link"]
            add("pulse between two link edges", bool(ok),
                f"{(released[0]['ps'] - asserted[0]['ps']) / 1000:.1f} ns" if ok else "no pulse")
            ended = reference.event_list("reset_link_end")
            cycle = ended[0]["link"] + 1 if ended else None
            access = [text for text in reference.info if text.startswith("ecbus_first")]
            first = int(access[0].split()[1]) if access else None
            add("eCBUS character in the first clock after the reset ends", cycle is not None and first == cycle,
                f"first eCBUS character at link clock {first}, reset ended at {cycle - 1 if cycle else None}")
        if scenario == "short_reset_inflight":
            if derivative:
                detail = other.event_list("_link_assert")
                counts = dict(re.findall(r"(\w+)=(\d+)", detail[0]["detail"])) if detail else {}
                ok = all(int(counts.get(key, 0)) > 0 for key in ("request", "return", "pipeline"))
                add("both FIFOs and the pipeline hold words", ok, detail[0]["detail"] if detail else "no probe")
            else:
                not_applicable("both FIFOs and the pipeline hold words", "no derivative in this comparison")

    if scenario == "pixel_reset":
        released = reference.event_list("_pix_release")
        if released:
            cycle = released[0]["link"] + 2
            wrote = reference.writes.get(cycle, ("-",))[0] == "w"
            add("writer hands a word on in the first clock after the reset ends", wrote,
                f"word written at link clock {cycle}, taken in clock {cycle + 1}")
            if derivative:
                firsts = [text.split() for text in other.info if text.startswith("port_first_clock")]
                after = [fields for fields in firsts if int(fields[1]) > released[0]["link"]]
                ok = bool(after) and after[0][3] == "1"
                add("port engine takes a word in its first clock after the reset", ok,
                    " ".join(after[0][1:]) if after else "no port reset seen")
        else:
            add("writer hands a word on in the first clock after the reset ends", False, "no pixel reset")

    if scenario in ("near_full", "odd_lines", "lockloss_400", "lag0"):
        fills = [entry[2] for trace in (reference, other) for entry in trace.writes.values() if entry[0] == "w"]
        highest = max(fills) if fills else 0
        if scenario == "near_full":
            add("buffer within D words of full", highest >= FULL - depth, f"highest fill {highest}")

    if scenario == "odd_lines":
        odd = sum(1 for entry in reference.writes.values() if entry[3] and entry[0] == "w" and entry[1] % 2)
        add("lines that start on an odd word", odd > 0, f"{odd} line starts at an odd write pointer")

    if scenario == "lockloss_400":
        breaks = reference.event_list("lockloss")
        marks = reference.info_value("lockloss_fill")
        fill = int(marks[0][0]) if marks else -1
        add("fill of about 400 words at the lock loss", 300 <= fill <= 500, f"writer fill {fill} words")
        if not breaks:
            add("lock lost in the line", False, "no loss of the link side seen")
        else:
            for trace in (reference, other):
                after = [change for change in trace.full_changes if change[1] and change[0] >= breaks[0]["link"]]
                add(f"buffer never full after the lock loss ({trace.label})", not after,
                    f"full at link clock {after[0][0]}" if after else "u_lb_wr.buffer_full never set")

    if derivative:
        late = [text for text in other.info if text.startswith(("late", "orphan"))]
        add("every word back before its take", not late,
            f"{len(late)} words late or without a request, first: {late[0]}" if late else "no word late")
        trips = other.round_trips
        if trips:
            worst = max(trips, key=lambda row: row[2])
            add("round trip below D - 1", worst[2] < depth - 1,
                f"worst {worst[2]} pixel clocks (word issued at pixel clock {worst[0]}), "
                f"{len(trips)} words, D = {depth}")
        elif scenario == "round_trip":
            add("round trip below D - 1", False, "no round trip measured")
        if scenario == "round_trip":
            counts = other.info_value("blocked")
            fields = dict(zip(counts[0][0::2], counts[0][1::2])) if counts else {}
            ok = all(int(fields.get(key, 0)) > 0 for key in ("lone_even", "lone_odd", "both"))
            add("requests held by lone words' masked writes", ok,
                ", ".join(f"{key} {value}" for key, value in fields.items()) if fields else "no count")
    elif scenario == "round_trip":
        not_applicable("round trip below D - 1", "no derivative in this comparison")
    return rows


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--tmds-lag", type=int, required=True)
    parser.add_argument("--derivative", action="store_true",
                        help="the second trace comes from the derivative and holds its probes")
    parser.add_argument("--summary", help="append one result row to this file")
    args = parser.parse_args()

    reference = Trace(args.reference)
    other = Trace(args.other)
    problems = reference.problems + other.problems
    if not problems and reference.scenario != other.scenario:
        problems.append(f"scenarios differ: {reference.scenario} and {other.scenario}")
    if problems:
        for text in problems:
            print(f"FAILURE {text}")
        finish(args, reference, other, [], [], ["trace"], False)
        return 1

    depth = reference.depth
    lag = args.tmds_lag
    print(f"compare {reference.scenario}: {reference.label} ({args.reference}) against {other.label} "
          f"({args.other}), TMDS lag {lag}, D = {depth}")

    valid_groups, divergence_notes, divergence_problems = writer_divergence(reference, other, depth)
    for text in divergence_notes:
        print(f"  writer: {text}")
    r2_span = None
    if valid_groups:
        first_ps = reference.time_ps("link", valid_groups[0][0][0])
        last_ps = reference.time_ps("link", valid_groups[-1][-1][0])
        line_ps = max([int(e["detail"].split()[2]) for e in reference.events if e["name"] == "source"] or [0])
        hold_ps = (FULL + 2 * depth) * reference.clocks["pix"][1] + 2 * line_ps
        r2_span = (first_ps, last_ps, hold_ps)

    fills = {int(values[0], 16) for values in reference.info_value("fill")}
    last_pix = min(reference.end["pix"], other.end["pix"])
    last_byp = min(reference.end["byp"], other.end["byp"])
    last_link = min(reference.end["link"], other.end["link"])
    context = {
        "depth": depth, "lag": lag, "fills": fills, "r2_span": r2_span, "derivative": args.derivative,
        "link_resets": reference.event_list("_link_assert"),
        "pixel_resets": reference.event_list("_pix_assert"),
    }

    results = []
    failures = list(f"writer: {text}" for text in divergence_problems)
    for port, clock, last, port_lag in (("T", "pix", last_pix, lag), ("P", "pix", last_pix, 0),
                                        ("B", "byp", last_byp, 0), ("S", "link", last_link, 0)):
        mine = expand(reference.ports[port], last)
        theirs = expand(other.ports[port], last)
        if port == "T":
            context["tmds_ref"], context["tmds_other"] = mine, theirs
        for window in differing_windows(mine, theirs, port_lag, last):
            rule, evidence = attribute(port, window, reference, context)
            name = {"T": "tmds", "P": "pll", "B": "bypass", "S": "scan_out"}[port]
            row = (name, window, rule, evidence)
            results.append(row)
            where = f"{clock} clocks {window[0]} to {window[1]}"
            if rule:
                print(f"  {name} {where}: {rule}, {evidence}")
            else:
                print(f"  {name} {where}: FAILURE, {evidence}")
                failures.append(f"{name} {where}")

    conditions = scenario_conditions(reference, other, context)
    for name, status, text in conditions:
        print(f"  condition {name}: {status}, {text}")
        if status == "MISSED":
            failures.append(f"condition {name}")

    for text in failures:
        print(f"FAILURE {reference.scenario}: {text}")
    ok = not failures
    finish(args, reference, other, results, conditions, failures, ok)
    return 0 if ok else 1


def finish(args, reference, other, results, conditions, failures, ok):
    rules = {}
    for _, _, rule, _ in results:
        key = rule or "FAILURE"
        rules[key] = rules.get(key, 0) + 1
    counted = ", ".join(f"{key} {count}" for key, count in sorted(rules.items())) or "none"
    verdict = "PASS" if ok else "FAIL"
    scenario = reference.scenario or other.scenario or "unknown"
    print(f"COMPARE {verdict} {scenario}: {len(results)} difference windows ({counted}), {len(failures)} failures")
    if args.summary:
        trips = [row[2] for row in other.round_trips]
        worst = str(max(trips)) if trips else "-"
        held = sum(1 for row in conditions if row[1] == "held")
        checked = sum(1 for row in conditions if row[1] != "n/a")
        skipped = len(conditions) - checked
        text = f"{held} of {checked}" + (f", {skipped} n/a" if skipped else "")
        with open(args.summary, "a") as handle:
            handle.write(f"{scenario}\t{reference.label}\t{other.label}\t{len(results)}\t{counted}\t"
                         f"{text}\t{worst}\t{verdict}\n")


if __name__ == "__main__":
    sys.exit(main())
