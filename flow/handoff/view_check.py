#!/usr/bin/env python3
"""Times the engine on the partitions' timing views and flat, and compares
the worst paths of each with the same paths in the other."""

import argparse
import concurrent.futures
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(REPOSITORY, "checks")
sys.path.insert(0, CHECKS)

from flat_session import Unreadable, run_session, tcl_list  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_check.tcl")
CHECK_NAMES = {"max": "setup", "min": "hold"}


def settings(args, kind, corner, mode, sdc, queries):
    netlists = args.netlist if kind == "flat" else args.netlist[:1]
    pairs = []
    for item in args.parasitics:
        instance, _, spef = item.partition("=")
        if kind == "flat" or instance == ".":
            pairs += [instance, spef.replace("{corner}", corner)]
    views = [view.replace("{corner}", corner) for view in args.view] if kind == "views" else []
    for path in netlists + pairs[1::2] + views + [sdc]:
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
    return (f"set checks_dir {{{CHECKS}}}\nset kind {kind}\nset corner {corner}\nset mode {mode}\n"
            f"set top {args.top}\nset netlists [list {tcl_list(netlists)}]\n"
            f"set parasitics [list {tcl_list(pairs)}]\nset views [list {tcl_list(views)}]\n"
            f"set partitions [list {tcl_list(args.partition)}]\n"
            f"set tiles [list {tcl_list(args.tile)}]\n"
            f"set path_count {args.count}\nset queries {{{queries}}}\n"
            f"set sdc {{{sdc}}}\nset report_dir {{{args.out}}}\n")


def parse(lines):
    worst, answers, copies = [], {}, []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "worst":
            check, start, end, through, start_pin, end_pin, at_port, slack = fields[1:]
            worst.append({"key": "\t".join([check, start, end, through]), "check": check,
                          "start": start_pin, "end": end_pin, "through": through.split(),
                          "at_port": at_port == "1", "slack": float(slack)})
        elif fields[0] == "answer":
            answers["\t".join(fields[1:5])] = None if fields[5] == "none" else float(fields[5])
        elif fields[0] == "copy":
            instance, direction, check, slack, start, end = fields[1:]
            copies.append((instance, direction, check, float(slack), start, end))
    return worst, answers, copies


def inside(path):
    # A flat path that neither starts nor ends at the top nor crosses a pin.
    return not path["through"] and path["key"].split("\t")[1:3] == ["-", "-"]


def run_corner(args, mode, sdc, corner):
    name = f"{mode}_{corner}"
    empty = os.path.join(args.out, f"{name}.none.txt")
    open(empty, "w").close()
    views, _, _ = parse(run_session(args, SCRIPT, f"{name}_views",
                                    settings(args, "views", corner, mode, sdc, empty))[1])
    asked = os.path.join(args.out, f"{name}.views_paths.txt")
    with open(asked, "w") as handle:
        handle.writelines(path["key"] + "\n" for path in views)
    flat, flat_answers, copies = parse(run_session(args, SCRIPT, f"{name}_flat",
                                                   settings(args, "flat", corner, mode, sdc, asked))[1])
    asked = os.path.join(args.out, f"{name}.flat_paths.txt")
    with open(asked, "w") as handle:
        handle.writelines(path["key"] + "\n" for path in flat if not inside(path))
    _, views_answers, _ = parse(run_session(args, SCRIPT, f"{name}_views_answers",
                                            settings(args, "views", corner, mode, sdc, asked))[1])
    return views, flat, flat_answers, views_answers, copies


def describe(path):
    through = " ".join(path["through"])
    return f"{path['start']} -> {through + ' -> ' if through else ''}{path['end']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top", default="vue_top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the top's netlist first, then each partition's")
    parser.add_argument("--parasitics", action="append", required=True, metavar="INSTANCE=SPEF",
                        help="SPEF of a level on its instance ('.' for the top); {corner} is replaced")
    parser.add_argument("--view", action="append", required=True, help="a partition's Liberty; {corner} is replaced")
    parser.add_argument("--partition", action="append", required=True, help="a partition instance")
    parser.add_argument("--tile", action="append", default=[], help="a copy of the tile, for the per-copy table")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failed = False
    try:
        runs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for item in args.sdc:
                mode, _, sdc = item.partition("=")
                for corner in args.corner:
                    runs[(mode, corner)] = pool.submit(run_corner, args, mode, sdc, corner)
            results = {key: future.result() for key, future in runs.items()}
    except Unreadable as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    for (mode, corner), (views, flat, flat_answers, views_answers, copies) in results.items():
        for check in ("max", "min"):
            worst_views = min((p["slack"] for p in views if p["check"] == check), default=None)
            worst_flat = min((p["slack"] for p in flat if p["check"] == check), default=None)
            print(f"{CHECK_NAMES[check]} {mode} {corner}: worst {worst_views:.2f} ps on the views, "
                  f"{worst_flat:.2f} ps flat")
            for source, paths, answers in (("views", views, flat_answers), ("flat", flat, views_answers)):
                print(f"  worst {args.count} on the {source}: slack on the views, flat, flat less views")
                for rank, path in enumerate((p for p in paths if p["check"] == check), 1):
                    other = None if inside(path) else answers.get(path["key"])
                    if other is None:
                        note = "inside a partition" if inside(path) else "no such path"
                        print(f"  {rank:2d} {path['slack']:8.2f} {'':8s} {'':8s} {note}: {describe(path)}")
                        continue
                    on_views, on_flat = (path["slack"], other) if source == "views" else (other, path["slack"])
                    difference = on_flat - on_views
                    # The port delays count from the registers' mean clock arrival, which
                    # takes in the partitions' registers only when they are timed flat, so
                    # a path at an engine port is shown but not judged.
                    verdict = "port " if path["at_port"] else ""
                    if abs(difference) > args.tolerance and not path["at_port"]:
                        verdict = "DIFFERS "
                        failed = True
                    print(f"  {rank:2d} {on_views:8.2f} {on_flat:8.2f} {difference:+8.2f} {verdict}{describe(path)}")
        if copies:
            print(f"tile copies {mode} {corner}: worst slack on their port paths, flat")
            for instance, direction, check, slack, start, end in copies:
                print(f"  {instance} {direction:6s} {CHECK_NAMES[check]:5s} {slack:8.2f} {start} -> {end}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
