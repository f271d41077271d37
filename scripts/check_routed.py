#!/usr/bin/env python3
"""Router violations, unrouted nets and slack of a routed layout."""
import argparse
import re
import sys

MODE_LINE = re.compile(r"^MODE (\S+) (\S+) setup_wns_ns (\S+) setup_tns_ns (\S+) hold_wns_ns (\S+)$")
LATENCY_NOTE = re.compile(r"^MODE \S+ \S+ no latency report for ")


def read_pending(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                keys[key] = reason.strip()
    return keys


def read_counts(path, stage):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[1].isdigit():
                raise SystemExit(f"check_routed: {path}:{number}: unparsed line: {line.strip()}")
            counts[words[0]] = int(words[1])
    for name in ("router_violations", "unrouted_nets"):
        if name not in counts:
            raise SystemExit(f"check_routed: {path}: no {name} for {stage}")
    return counts


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = MODE_LINE.match(line)
            if match:
                mode, corner, setup, _, hold = match.groups()
                try:
                    slacks[(mode, corner)] = (float(setup), float(hold))
                except ValueError:
                    raise SystemExit(f"check_routed: {path}:{number}: unparsed slack: {line}")
            elif LATENCY_NOTE.match(line):
                print(f"note: {line}")
            else:
                raise SystemExit(f"check_routed: {path}:{number}: unparsed line: {line}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="counts of the detailed routing stage")
    parser.add_argument("--eco", required=True, help="counts of the ECO's detailed routing")
    parser.add_argument("--timing", required=True, help="MODE lines of the routed, extracted layout")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    items = []

    # Router results of both routing stages
    for stage, path in (("route", args.route), ("eco", args.eco)):
        counts = read_counts(path, stage)
        items.append(("router-violations", f"{stage}: {counts['router_violations']} router violations",
                      counts["router_violations"] == 0))
        items.append(("unrouted-nets", f"{stage}: {counts['unrouted_nets']} unrouted nets", counts["unrouted_nets"] == 0))

    # Worst setup and hold slack in every mode at every corner
    slacks = read_slacks(args.timing)
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in slacks:
                items.append(("timing", f"{mode} {corner}: no slack reported", False))
                continue
            setup, hold = slacks[(mode, corner)]
            items.append(("setup-slack", f"{mode} {corner}: setup {setup:+.3f} ns", setup >= 0))
            items.append(("hold-slack", f"{mode} {corner}: hold {hold:+.3f} ns", hold >= 0))

    # Verdict, with misses that signoff/pending lists under the item's key
    failed = 0
    for key, text, good in items:
        if good:
            print(f"pass {text}")
        elif key in pending:
            print(f"pending {text} ({key}: {pending[key]})")
        else:
            print(f"FAIL {text}")
            failed += 1
    print(f"routed: {'PASS' if failed == 0 else 'FAIL'} ({len(items)} items, {failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
