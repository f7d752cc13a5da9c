#!/usr/bin/env python3
"""Setup and hold of the engine timed flat across both levels."""

import argparse
import os
import sys

from flat_session import Unreadable, add_design_arguments, need, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# setup at SS, hold at SS and FF, in every mode
CORNERS = {"SS": ("setup", "hold"), "FF": ("hold",)}


def worst_paths(lines, kind):
    inside = False
    paths = []
    for line in lines:
        if line.startswith("paths "):
            inside = line == f"paths {kind}"
            continue
        if inside and ("(VIOLATED)" in line or "(MET)" in line):
            paths.append(" ".join(line.split()))
    return paths[:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC")
    args = parser.parse_args()

    note = " (estimate)" if args.estimate else ""
    failed = False
    try:
        sessions = {}
        for item in args.sdc:
            mode, _, sdc = item.partition("=")
            if not sdc:
                raise Unreadable(f"--sdc {item} is not MODE=SDC")
            for corner in CORNERS:
                sessions[f"{mode}_{corner}"] = session_settings(args, corner, mode, sdc)
        results = run_sessions(args, SCRIPT, sessions)

        for name, (figures, lines) in results.items():
            mode, corner = name.rsplit("_", 1)
            for kind in CORNERS[corner]:
                wns = need(figures, name, f"{kind}_wns")
                tns = need(figures, name, f"{kind}_tns")
                passed = wns >= 0.0
                failed |= not passed
                print(f"{kind} {mode} {corner} wns {wns:.1f} ps tns {tns:.1f} ps limit wns >= 0{note} "
                      f"{'pass' if passed else 'FAIL'}")
                for path in worst_paths(lines, kind):
                    print(f"  {path}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
