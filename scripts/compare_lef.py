#!/usr/bin/env python3
"""Abstract comparison of two LEF views of a block"""

import argparse
import sys


def sections(path):
    # Split a LEF's macro into its outline lines, one section for each pin and the obstructions.
    parts = {}
    current = "outline"
    inside = False
    for raw in open(path):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "MACRO":
            inside = True
            current = "outline"
            continue
        if not inside:
            continue
        if words[0] == "PIN":
            current = f"pin {words[1]}"
        elif words[0] == "OBS":
            current = "obstructions"
        elif words[0] == "END" and len(words) == 2 and current == f"pin {words[1]}":
            parts.setdefault(current, []).append(line)
            current = "outline"
            continue
        elif words[0] == "END" and len(words) == 1 and current == "obstructions":
            parts.setdefault(current, []).append(line)
            current = "outline"
            continue
        parts.setdefault(current, []).append(line)
    if not parts:
        raise SystemExit(f"compare_lef: FAIL {path} holds no macro")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="LEF of the start")
    parser.add_argument("changed", help="LEF after the change")
    args = parser.parse_args()

    # Compare section by section, and name each that differs.
    start = sections(args.start)
    changed = sections(args.changed)
    failed = 0
    for name in sorted(set(start) | set(changed)):
        if start.get(name) != changed.get(name):
            state = "is missing" if name not in changed else "is new" if name not in start else "differs"
            print(f"compare_lef: FAIL {name} {state}")
            failed += 1
    pins = sum(name.startswith("pin ") for name in start)
    if failed:
        print(f"compare_lef: FAIL {failed} of {len(set(start) | set(changed))} sections differ")
        sys.exit(1)
    print(f"compare_lef: PASS outline, {pins} pins and obstructions are the same in {args.changed}")


if __name__ == "__main__":
    main()
