#!/usr/bin/env python3
"""Static IR drop of the top plus the worst partition, from the sign-off reports."""

import argparse
import json
import sys

TOTAL_LIMIT_PCT = 2.5


class Unreadable(Exception):
    pass


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no ir_drop_pct figure (verdict {report.get('verdict', 'none')})")
    return report.get("name", path), float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", action="append", required=True,
                        help="report.json of a partition's sign-off run")
    args = parser.parse_args()

    try:
        top_name, top_drop = drop_of(args.top)
        partitions = [drop_of(path) for path in args.partition]
    except Unreadable as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    print(f"{top_name} ir_drop {top_drop:.3f} %")
    for name, drop in partitions:
        print(f"{name} ir_drop {drop:.3f} %")
    worst_name, worst_drop = max(partitions, key=lambda item: item[1])
    total = top_drop + worst_drop
    passed = total <= TOTAL_LIMIT_PCT
    # Each report gives its worst rail, so the sum bounds every rail's own sum.
    print(f"stacked ir_drop {total:.3f} % ({top_name} plus {worst_name}) limit <= {TOTAL_LIMIT_PCT} % "
          f"{'pass' if passed else 'FAIL'}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
