#!/usr/bin/env python3
"""Halo and status latency, from runs of the latency probe around the bench."""

import argparse
import re
import sys

HALO_LIMIT = 6
STATUS_LIMIT = 8

# The RTL's own checks on both latencies, which every bench run exercises.
ASSERTIONS = [
    ("vue_tile_merge.sv", r"assert property .*send_up \|=>"),
    ("vue_tile_merge.sv", r"assert property .*send_down \|=>"),
    ("vue_tile.sv", r"assert \(port_ce\[4 \+ lkx_plane_q\] && port_we\[4 \+ lkx_plane_q\]"),
    ("vue_tile.sv", r"assert \(port_ce\[4 \+ lky_plane_q\] && port_we\[4 \+ lky_plane_q\]"),
    ("vue_top.sv", r"assert \(halo_age <= 4'd8\)"),
]


class Unreadable(Exception):
    pass


def read_run(path):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    status = [line for line in lines if line.startswith("exit status ")]
    if not status:
        raise Unreadable(f"{path} has no exit status")
    figures = {}
    for line in lines:
        halo = re.fullmatch(r"LATENCY halo_words (\d+) worst (-?\d+) unmatched (\d+)", line)
        if halo:
            figures["halo_words"], figures["halo"], figures["unmatched"] = map(int, halo.groups())
        status_line = re.fullmatch(r"LATENCY statuses (\d+) worst (-?\d+)", line)
        if status_line:
            figures["statuses"], figures["status"] = map(int, status_line.groups())
    if "halo" not in figures or "status" not in figures:
        raise Unreadable(f"{path} has no LATENCY lines")
    figures["exit"] = int(status[-1].split()[-1])
    figures["bench_pass"] = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("logs", nargs="+", help="one log for each bench run")
    args = parser.parse_args()

    failed = False
    try:
        for name, pattern in ASSERTIONS:
            try:
                text = open(f"{args.rtl}/{name}").read()
            except OSError as error:
                raise Unreadable(f"cannot read {name}: {error}")
            found = re.search(pattern, text) is not None
            failed |= not found
            print(f"assertion {name} /{pattern}/ {'present' if found else 'MISSING'}")

        halo_worst = -1
        status_worst = -1
        for path in args.logs:
            run = read_run(path)
            ok = run["exit"] == 0 and run["bench_pass"] and run["unmatched"] == 0
            failed |= not ok
            print(f"run {path} exit {run['exit']} bench {'pass' if run['bench_pass'] else 'FAIL'} "
                  f"halo words {run['halo_words']} worst {run['halo']} unmatched {run['unmatched']} "
                  f"statuses {run['statuses']} worst {run['status']} {'pass' if ok else 'FAIL'}")
            halo_worst = max(halo_worst, run["halo"])
            status_worst = max(status_worst, run["status"])

        if halo_worst < 0 or status_worst < 0:
            raise Unreadable("no run measured a halo word or a status beat")
        halo_ok = halo_worst <= HALO_LIMIT
        status_ok = status_worst <= STATUS_LIMIT
        failed |= not (halo_ok and status_ok)
        print(f"halo_latency {halo_worst} cycles limit <= {HALO_LIMIT} {'pass' if halo_ok else 'FAIL'}")
        print(f"status_latency {status_worst} cycles limit <= {STATUS_LIMIT} {'pass' if status_ok else 'FAIL'}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
