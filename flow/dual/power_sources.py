#!/usr/bin/env python3
"""Writes the bumps of a placed top (feed_points.txt of its report stage)
as the [power] sources of a sign-off configuration, in place.

Usage: power_sources.py FEED_POINTS CONFIG
"""
import re
import sys


def main():
    points, config = sys.argv[1], sys.argv[2]
    sources = {"VDD": [], "VSS": []}
    with open(points) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in sources:
                sys.exit(f"power_sources: cannot read {line.strip()!r} in {points}")
            sources[fields[0]].append(f'["M9", {float(fields[1]):.3f}, {float(fields[2]):.3f}]')
    if not sources["VDD"] or not sources["VSS"]:
        sys.exit(f"power_sources: {points} lacks VDD or VSS points")

    text = open(config).read()
    block = "[power]\n" + "".join(f"sources.{net} = [{', '.join(items)}]\n" for net, items in sources.items())
    updated, count = re.subn(r"^\[power\]\n(?:sources\.[A-Z]+ = .*\n)*", block, text, flags=re.M)
    if count != 1:
        sys.exit(f"power_sources: {config} needs exactly one [power] table")
    open(config, "w").write(updated)
    print(f"power_sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points into {config}")


if __name__ == "__main__":
    main()
