#!/usr/bin/env python3
"""Static IR drop of the top plus the worst partition, rail by rail, from the sign-off reports."""

import argparse
import json
import re
import sys

# The drops of the two levels add: 1.9% in the top grid and 0.6% inside a
# partition, 2.5% per rail in all.
TOP_LIMIT_PCT = 1.9
PARTITION_LIMIT_PCT = 0.6
TOTAL_LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+) %")


class Unreadable(Exception):
    pass


def drops_of(path):
    """Name of the run and its drop on each rail, in percent."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: cannot read the drop in '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path} has no drop for {', '.join(missing)} (verdict {report.get('verdict', 'none')})")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", action="append", required=True,
                        help="report.json of a partition's sign-off run")
    args = parser.parse_args()

    try:
        top_name, top_drops = drops_of(args.top)
        partitions = [drops_of(path) for path in args.partition]
    except Unreadable as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    passed = True
    for rail in RAILS:
        top_ok = top_drops[rail] <= TOP_LIMIT_PCT
        print(f"{top_name} {rail} {top_drops[rail]:.3f} % share <= {TOP_LIMIT_PCT} % {'pass' if top_ok else 'FAIL'}")
        passed &= top_ok
        for name, drops in partitions:
            ok = drops[rail] <= PARTITION_LIMIT_PCT
            print(f"{name} {rail} {drops[rail]:.3f} % share <= {PARTITION_LIMIT_PCT} % {'pass' if ok else 'FAIL'}")
            passed &= ok
        worst_name, worst = max(((name, drops[rail]) for name, drops in partitions), key=lambda item: item[1])
        total = top_drops[rail] + worst
        ok = total <= TOTAL_LIMIT_PCT
        print(f"stacked {rail} {total:.3f} % ({top_name} plus {worst_name}) <= {TOTAL_LIMIT_PCT} % {'pass' if ok else 'FAIL'}")
        passed &= ok
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
