#!/usr/bin/env python3
"""Judge the flat timing summaries of the top with its slices."""

import argparse
import re
import sys

# Time outside a slice, by mode and port group, from the slice port budgets.
BUDGETS_PS = {
    ("func", "interlaken_in"): 620.0,
    ("func", "interlaken_out"): 645.0,
    ("func", "station_in"): 585.0,
    ("func", "station_out"): 640.0,
    ("shift", "interlaken_in"): 2400.0,
    ("shift", "interlaken_out"): 2400.0,
    ("shift", "station_in"): 2000.0,
    ("shift", "station_out"): 2000.0,
    ("shift", "test"): 3000.0,
}
# Least time outside where it is not 0 ps: the Interlaken inputs take 10 ps from the top's wire, and the Interlaken
# outputs give the top 10 ps, which the slice holds them past its mean.
MIN_BUDGETS_PS = {
    ("func", "interlaken_in"): 10.0,
    ("func", "interlaken_out"): -10.0,
    ("shift", "interlaken_in"): 10.0,
    ("shift", "interlaken_out"): -10.0,
}
SKEW_LIMIT_PS = 120.0
NAME = r"(\S+)"
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
LINES = {
    "parasitics": re.compile(r"^parasitics unannotated (\d+) loaded (\d+)$"),
    "reference": re.compile(rf"^reference {NAME} early {NUMBER} late {NUMBER}$"),
    "copy": re.compile(rf"^copy {NAME} registers (\d+) early {NUMBER} late {NUMBER}$"),
    "slack": re.compile(rf"^(setup|hold) wns {NUMBER} tns {NUMBER} failing (\d+)$"),
    "worst": re.compile(rf"^worst (setup|hold) {NUMBER} {NAME} {NAME}$"),
    "crossing": re.compile(rf"^crossing (setup|hold) wns {NUMBER} negative (\d+) {NAME}$"),
    "pins": re.compile(rf"^pins {NAME} (\w+) timed (\d+) unused (\d+) untimed (\d+)$"),
    "budget": re.compile(rf"^budget {NAME} (\w+) (max|min) {NUMBER} {NAME}$"),
    "skew": re.compile(rf"^skew {NAME} {NUMBER} {NAME} {NAME} pairs (\d+)$"),
    "end": re.compile(r"^end$"),
}
HEADER = re.compile(r"^flat: corner (\w+) mode (\w+)$")


class Summary:
    def __init__(self, path):
        self.path = path
        self.corner = None
        self.mode = None
        self.faults = []
        self.parasitics = None
        self.reference = None
        self.copies = {}
        self.slack = {}
        self.worst = []
        self.crossing = {}
        self.pins = {}
        self.budgets = {}
        self.skews = {}
        self.ended = False

    def label(self):
        return f"{self.corner or '?'} {self.mode or '?'}"


def read_summary(path):
    summary = Summary(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        summary.faults.append(f"can't read {path}: {error.strerror}")
        return summary
    if not lines or not HEADER.match(lines[0]):
        summary.faults.append(f"{path} has no header line")
        return summary
    summary.corner, summary.mode = HEADER.match(lines[0]).groups()

    for number, line in enumerate(lines[1:], start=2):
        if summary.ended:
            summary.faults.append(f"line {number} follows the end")
            continue
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items() if pattern.match(line)),
                           (None, None))
        if kind is None:
            summary.faults.append(f"line {number} can't be read: {line!r}")
        elif kind == "parasitics":
            summary.parasitics = (int(match.group(1)), int(match.group(2)))
        elif kind == "reference":
            summary.reference = (match.group(1), float(match.group(2)), float(match.group(3)))
        elif kind == "copy":
            summary.copies[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif kind == "slack":
            summary.slack[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
        elif kind == "worst":
            summary.worst.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
        elif kind == "crossing":
            summary.crossing[match.group(1)] = (float(match.group(2)), int(match.group(3)), match.group(4))
        elif kind == "pins":
            counts = tuple(int(match.group(index)) for index in (3, 4, 5))
            summary.pins[(match.group(1), match.group(2))] = counts
        elif kind == "budget":
            summary.budgets[(match.group(1), match.group(2), match.group(3))] = (float(match.group(4)),
                                                                                 match.group(5))
        elif kind == "skew":
            summary.skews[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4),
                                             int(match.group(5)))
        elif kind == "end":
            summary.ended = True
    if not summary.ended:
        summary.faults.append("ends early, without its end line")
    return summary


def judge(summary, copies):
    """Return the misses of one summary, each as one line."""
    misses = list(summary.faults)
    if summary.faults and not summary.corner:
        return misses

    # parasitics and the reference
    if summary.parasitics is None:
        misses.append("gives no parasitic annotation count")
    elif summary.parasitics[1] > 0:
        misses.append(f"parasitics: {summary.parasitics[1]} loaded drivers have no parasitics")
    if summary.reference is None:
        misses.append("names no reference register for the top's ports")
    if len(summary.copies) != copies:
        misses.append(f"copies: {len(summary.copies)} slice copies, {copies} expected")

    # slack of each side
    for check in ("setup", "hold"):
        if check not in summary.slack:
            misses.append(f"{check}: no slack figure")
            continue
        wns, tns, failing = summary.slack[check]
        if wns < 0:
            start, end = next(((start, end) for side, _, start, end in summary.worst if side == check), ("?", "?"))
            misses.append(f"{check} WNS {wns:.1f} ps (TNS {tns:.1f} ps, {failing} endpoints), "
                          f"worst from {start} to {end}")
        if check not in summary.crossing:
            misses.append(f"{check}: no slack figure for the paths across a slice pin")

    # budgets of each copy and group
    groups = sorted({group for mode, group in BUDGETS_PS if mode == summary.mode})
    for copy, group in sorted(set(summary.pins) | {key[:2] for key in summary.budgets}):
        if group not in groups or copy not in summary.copies:
            misses.append(f"pins: {copy} {group} is no copy and group of {summary.mode}")
    for copy in sorted(summary.copies):
        for group in groups:
            if (copy, group) not in summary.pins:
                misses.append(f"pins: no count for {copy} {group}")
                continue
            timed, unused, untimed = summary.pins[(copy, group)]
            if summary.mode == "func" and untimed:
                misses.append(f"pins: {untimed} {group} pins of {copy} have no constrained path")
            if not timed:
                if summary.mode == "func":
                    misses.append(f"budget {copy} {group}: no pin timed")
                continue
            for side in ("max", "min"):
                if (copy, group, side) not in summary.budgets:
                    misses.append(f"budget {copy} {group} {side}: no figure for {timed} timed pins")
                    continue
                outside, pin = summary.budgets[(copy, group, side)]
                limit = (BUDGETS_PS[(summary.mode, group)] if side == "max"
                         else MIN_BUDGETS_PS.get((summary.mode, group), 0.0))
                if side == "max" and outside > limit:
                    misses.append(f"budget {copy} {group} max {outside:.1f} ps over {limit:.0f} ps at {pin}")
                if side == "min" and outside < limit:
                    misses.append(f"budget {copy} {group} min {outside:.1f} ps under {limit:.0f} ps at {pin}")

    # skew between slice port registers and top registers, measured on the functional paths
    if summary.mode == "func":
        for copy in sorted(summary.copies):
            if copy not in summary.skews:
                misses.append(f"skew {copy}: no register pair measured")
                continue
            skew, launch, capture, pairs = summary.skews[copy]
            if abs(skew) > SKEW_LIMIT_PS:
                misses.append(f"skew {copy} {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps from {launch} to {capture}")
    return misses


def print_table(summaries):
    """Print the figures of every corner and mode, in ps, the outside delays as the worst over the six copies."""
    heads = ("corner", "mode", "setup", "hold", "across setup", "across hold", "interlaken in", "interlaken out",
             "station in", "station out", "test", "skew")
    print("flat_timing: " + " ".join(f"{head:>14}" for head in heads))
    for summary in summaries:
        if not summary.corner:
            continue
        figures = [summary.corner, summary.mode]
        figures += [summary.slack[check][0] if check in summary.slack else None for check in ("setup", "hold")]
        figures += [summary.crossing[check][0] if check in summary.crossing else None for check in ("setup", "hold")]
        for group in ("interlaken_in", "interlaken_out", "station_in", "station_out", "test"):
            values = [value for (_, name, side), (value, _) in summary.budgets.items()
                      if name == group and side == "max"]
            figures.append(max(values) if values else None)
        figures.append(max((abs(value[0]) for value in summary.skews.values()), default=None))
        cells = [f"{figure:>14}" if isinstance(figure, str) else f"{'-':>14}" if figure is None else f"{figure:14.1f}"
                 for figure in figures]
        print("flat_timing: " + " ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="flat.txt of each corner and mode")
    parser.add_argument("--copies", type=int, default=6, help="slice copies in the top")
    parser.add_argument("--corners", default="ss,ff", help="corners that must be present")
    parser.add_argument("--modes", default="func,shift", help="modes that must be present")
    args = parser.parse_args()

    summaries = []
    failures = 0
    for path in args.summaries:
        print(f"flat_timing: reading {path}")
        summary = read_summary(path)
        summaries.append(summary)
        misses = judge(summary, args.copies)
        for miss in misses:
            print(f"flat_timing: FAIL {summary.label()} {miss}")
        failures += len(misses)
        if summary.corner and not misses:
            print(f"flat_timing: {summary.label()} passed")

    # every corner and mode must be there
    present = {(summary.corner, summary.mode) for summary in summaries}
    for corner in args.corners.split(","):
        for mode in args.modes.split(","):
            if (corner, mode) not in present:
                print(f"flat_timing: FAIL {corner} {mode} was not timed")
                failures += 1

    print_table(summaries)
    if failures:
        print(f"flat_timing: FAIL {failures} misses")
        return 1
    print(f"flat_timing: PASS {len(summaries)} corners and modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
