#!/usr/bin/env python3
"""Flow gate of one level, on the reports of the last stage that it reached."""

import argparse
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

STAGES = ["2_floorplan", "3_place", "4_cts", "5_route", "6_final"]
CHECKS = ["unconstrained", "unmatched", "placement", "macros", "supply", "unrouted", "opens", "drc", "setup", "hold"]

# counted checks, in the words that both the gate's findings and the pending rows use
UNITS = {
    "unmatched": "queries that matched nothing",
    "placement": "placement faults",
    "macros": "illegal macros",
    "supply": "supply pins off VDD and VSS",
    "unrouted": "signal nets without wire",
    "opens": "open nets",
    "drc": "router DRC violations",
}


class ReportError(Exception):
    pass


def read_patterns(path):
    patterns = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, expression = line.partition(" ")
            patterns.setdefault(name, []).append(re.compile(expression.strip()))
    for name in ("unmatched", "unconstrained"):
        if name not in patterns:
            raise ReportError(f"{path} gives no pattern for {name}")
    return patterns


def read_pending(path, level):
    # Take the rows of this level's own keys; other rows belong to sign-off or to other scripts.
    rows = {}
    prefix = f"flow-{level}-"
    with open(path) as file:
        for line in file:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith(prefix):
                rows[key[len(prefix):]] = (line.rstrip("\n"), reason.strip())
    return rows


def read_bound(check, reason):
    # A row opens its reason with the figure that it allows, up to the first colon, in the words of the gate's own
    # finding: "WNS -32.4 ps", "3 router DRC violations", "2 unconstrained endpoints, A and B".
    text, colon, _ = reason.partition(":")
    if check in ("setup", "hold"):
        match = re.fullmatch(r"WNS (-?\d+(?:\.\d+)?) ps", text)
        if colon and match:
            return Decimal(match.group(1))
        raise ReportError('it must open with "WNS <slack> ps:"')
    if check == "unconstrained":
        match = re.fullmatch(r"(\d+) unconstrained endpoints?, (\S.*)", text)
        if not (colon and match):
            raise ReportError('it must open with "<count> unconstrained endpoints, <name>, <name> and <name>:"')
        names = re.split(r",? and |, ", match.group(2))
        if int(match.group(1)) != len(set(names)):
            raise ReportError(f"it counts {match.group(1)} unconstrained endpoints and names {len(set(names))}")
        return set(names)
    match = re.fullmatch(rf"(\d+) {re.escape(UNITS[check])}", text)
    if colon and match:
        return int(match.group(1))
    raise ReportError(f'it must open with "<count> {UNITS[check]}:"')


def past_bound(check, figure, bound):
    if check in ("setup", "hold"):
        # Round the slack to the row's own precision first, since a row gives its figure rounded (-32.4 ps stands
        # for -32.43 ps).
        value = Decimal(figure)
        if value.is_finite():
            value = value.quantize(bound, rounding=ROUND_HALF_UP)
        return f"worse than WNS {bound} ps" if value < bound else ""
    if check == "unconstrained":
        unnamed = sorted(set(figure) - bound)
        constrained = sorted(bound - set(figure))
        more = f" and {len(unnamed) - 5} more" if len(unnamed) > 5 else ""
        return ", ".join(([f"{', '.join(unnamed[:5])}{more} not named"] if unnamed else []) +
                         ([f"{', '.join(constrained)} named but constrained now"] if constrained else []))
    return f"more than {bound}" if figure > bound else ""


def read_values(path, required):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            key, _, value = line.strip().partition(" ")
            if not value or key in values:
                raise ReportError(f"{path} line {number} can't be read: {line.strip()}")
            values[key] = value.strip()
    if not values:
        raise ReportError(f"{path} is empty")
    for key in required:
        if key not in values:
            raise ReportError(f"{path} has no {key}")
    return values


def count(values, key, path):
    if not re.fullmatch(r"\d+", values[key]):
        raise ReportError(f"{path} gives {key} as {values[key]!r}, not a count")
    return int(values[key])


def slack(values, key, path):
    try:
        return float(values[key])
    except ValueError:
        raise ReportError(f"{path} gives {key} as {values[key]!r}, not a time") from None


def reached_stages(reports):
    # A stage counts as reached where it wrote its checks after the stage before it did. Older checks are left
    # over from an earlier run of a stage that has since failed or not run.
    stages = []
    for stage in STAGES:
        path = os.path.join(reports, f"{stage}.checks")
        if not os.path.isfile(path):
            continue
        if stages and os.path.getmtime(path) < os.path.getmtime(os.path.join(reports, f"{stages[-1]}.checks")):
            print(f"flow_gate: {stage}.checks is older than {stages[-1]}.checks and is left out", flush=True)
            continue
        stages.append(stage)
    return stages


def check_unconstrained(path, patterns):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    if not lines or not lines[0].startswith("# unconstrained endpoints of"):
        raise ReportError(f"{path} lacks the header of the stage")
    total = 0
    endpoints = []
    for line in lines[1:]:
        if line.startswith((" ", "\t")):
            endpoints.append(line.strip())
            continue
        counts = [match.group(1) for pattern in patterns["unconstrained"] for match in [pattern.search(line)] if match]
        if not counts:
            raise ReportError(f"{path} has a line that can't be read: {line}")
        total += int(counts[0])
    if total != len(endpoints):
        raise ReportError(f"{path} counts {total} unconstrained endpoints and lists {len(endpoints)}")
    return endpoints


def check_unmatched(logs, stages, patterns):
    found = []
    for stage in stages:
        path = os.path.join(logs, f"{stage}.log")
        if not os.path.isfile(path):
            raise ReportError(f"{path} is missing")
        with open(path, errors="replace") as file:
            text = file.read()
        if not text.strip():
            raise ReportError(f"{path} is empty")
        for line in text.splitlines():
            if any(pattern.search(line) for pattern in patterns["unmatched"]):
                found.append(f"{stage}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, as in the pending keys")
    parser.add_argument("--build", required=True, help="the level's build folder, with reports/ and logs/")
    parser.add_argument("--pending", required=True, help="list of open items")
    parser.add_argument("--patterns", required=True, help="messages of the layout tool that the gate reads")
    args = parser.parse_args()

    reports = os.path.join(args.build, "reports")
    logs = os.path.join(args.build, "logs")
    results = {}
    errors = []

    def finding(check, failed, detail, figure):
        results[check] = (failed, detail, figure)

    try:
        patterns = read_patterns(args.patterns)
        pending = read_pending(args.pending, args.level)
    except (OSError, ReportError) as error:
        print(f"flow_gate: FAIL {error}", flush=True)
        return 1

    stages = reached_stages(reports) if os.path.isdir(reports) else []
    if not stages:
        print(f"flow_gate: FAIL {args.level}: no stage has written its checks in {reports}", flush=True)
        return 1
    stage = stages[-1]
    print(f"flow_gate: {args.level} reached {stage}; reading {reports}", flush=True)

    # Run each check apart, so that one unreadable report leaves the others to be judged.
    def guarded(checks, work):
        try:
            work()
        except (OSError, ReportError) as error:
            errors.extend(checks)
            print(f"flow_gate: FAIL {'/'.join(checks)}: {error}", flush=True)

    checks_path = os.path.join(reports, f"{stage}.checks")
    placed = stage != "2_floorplan"
    routed = stage in ("5_route", "6_final")
    required = ["illegal_macros", "unconnected_supply_pins"]
    if placed:
        required.append("placement_faults")
    if routed:
        required += ["unrouted_nets", "open_nets", "route_drc_violations"]
    values = {}

    def read_checks():
        values.update(read_values(checks_path, required))

    guarded(["checks"], read_checks)

    def counted(check, key):
        def work():
            if not values:
                raise ReportError(f"{checks_path} was not read")
            number = count(values, key, checks_path)
            first = values.get(f"{key}_first")
            finding(check, number > 0, f"{number} {UNITS[check]}" + (f", first {first}" if number and first else ""),
                    number)
        guarded([check], work)

    # constraints
    def unconstrained():
        endpoints = check_unconstrained(os.path.join(reports, f"{stage}_unconstrained.rpt"), patterns)
        number = len(endpoints)
        finding("unconstrained", number > 0,
                f"{number} unconstrained endpoints" + (f", such as {', '.join(endpoints[:3])}" if number else ""),
                endpoints)

    def unmatched():
        found = check_unmatched(logs, stages, patterns)
        finding("unmatched", bool(found), f"{len(found)} {UNITS['unmatched']}, in the logs of "
                f"{', '.join(stages)}" + "".join(f"\n    {line}" for line in found[:10]), len(found))

    guarded(["unconstrained"], unconstrained)
    guarded(["unmatched"], unmatched)

    # placement, macros and supplies
    if placed:
        counted("placement", "placement_faults")
    counted("macros", "illegal_macros")
    counted("supply", "unconnected_supply_pins")

    # routing
    if routed:
        counted("unrouted", "unrouted_nets")
        counted("opens", "open_nets")

        # The router writes its DRC report empty when it leaves no violation, so the count comes from the checks.
        def drc():
            if not values:
                raise ReportError(f"{checks_path} was not read")
            number = count(values, "route_drc_violations", checks_path)
            path = os.path.join(reports, f"{stage}_drc.rpt")
            if not os.path.isfile(path):
                raise ReportError(f"{path} is missing")
            if number == 0 and os.path.getsize(path) > 0:
                raise ReportError(f"{path} lists violations where the router counted none")
            finding("drc", number > 0, f"{number} {UNITS['drc']}" + (f", listed in {path}" if number else ""),
                    number)

        guarded(["drc"], drc)

    # timing
    if placed:
        def timing():
            path = os.path.join(reports, f"{stage}.rpt")
            summary = read_values(path, ["setup_wns_ps", "hold_wns_ps"])
            for check, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                value = slack(summary, key, path)
                finding(check, value < 0, f"WNS {summary[key]} ps", summary[key])

        guarded(["setup", "hold"], timing)

    # Excuse a failure only by its own row and within the row's figure, and fail a row that excuses nothing.
    passed = failed = excused = 0
    for check in CHECKS:
        if check not in results:
            continue
        is_failed, detail, figure = results[check]
        summary, _, lines = detail.partition("\n")
        if not is_failed:
            passed += 1
            print(f"flow_gate: PASS {check}: {summary}", flush=True)
        elif check in pending:
            row, reason = pending[check]
            try:
                past = past_bound(check, figure, read_bound(check, reason))
            except ReportError as error:
                past = f"it gives no figure that the gate reads, {error}"
            if past:
                failed += 1
                print(f"flow_gate: FAIL {check}: {summary}, not excused by this row of {args.pending} ({past}):\n"
                      f"    {row}", flush=True)
            else:
                excused += 1
                print(f"flow_gate: PENDING {check}: {summary}, excused by this row of {args.pending}:\n"
                      f"    {row}", flush=True)
        else:
            failed += 1
            print(f"flow_gate: FAIL {check}: {summary}, and {args.pending} has no row flow-{args.level}-{check}",
                  flush=True)
        if is_failed and lines:
            print(lines, flush=True)
    for check, (row, _) in sorted(pending.items()):
        if check not in CHECKS:
            failed += 1
            print(f"flow_gate: FAIL pending row names no check of the gate: {row}", flush=True)
        elif check not in errors and not results.get(check, (False,))[0]:
            failed += 1
            print(f"flow_gate: FAIL stale pending row, nothing fails under it: {row}", flush=True)
    failed += len(errors)

    print(f"flow_gate: {args.level} at {stage}: {passed} passed, {excused} pending, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
