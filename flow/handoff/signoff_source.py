#!/usr/bin/env python3
"""Checks that a level's sign-off run judged exactly the given layout files,
and prints what the hand-off takes from that run."""

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's whole sign-off run")
    parser.add_argument("files", nargs="+", help="layout files that the run must have read")
    parser.add_argument("--if-read", action="append", default=[], metavar="FILE",
                        help="a layout file that must be unchanged if the run read it")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_source: cannot read the inputs of {args.report}: {error}", file=sys.stderr)
        return 1
    files = {}
    unjudged = [path for path in args.if_read if path not in inputs]
    for path in args.files + [path for path in args.if_read if path in inputs]:
        if path not in inputs:
            print(f"signoff_source: the run of {args.report} did not read {path}", file=sys.stderr)
            return 1
        current = sha256(path)
        if current != inputs[path]:
            print(f"signoff_source: {path} changed since the run of {args.report}; run that level's sign-off again",
                  file=sys.stderr)
            return 1
        files[path] = current
    run = os.path.dirname(args.report)
    for name in ("layout/final.v",) + tuple(f"parasitics/{corner}.spef" for corner in ("SS", "TT", "FF")):
        if not os.path.isfile(os.path.join(run, name)):
            print(f"signoff_source: the run left no {name} in {run}", file=sys.stderr)
            return 1
    figures = report.get("figures", {})
    json.dump({"level": args.level, "run": run, "verdict": report.get("verdict"), "files": files,
               "unjudged": unjudged,
               "figures": {key: figures[key] for key in sorted(figures)}}, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
