#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of cell area, per level, from gate netlists."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 10.0

# The timing repair names every buffer that it inserts for hold "hold"
# followed by a number, in every stage that runs it.
HOLD_NAME = re.compile(r"hold\d+")

PHYSICAL_ONLY_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_ONLY_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"{path}: {name} has no CLASS or SIZE")
            masters[name] = {
                "class": " ".join(kind.group(1).split()),
                "area": float(size.group(1)) * float(size.group(2)),
            }
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise Unreadable(f"{master} has no ASAP7 Vt suffix")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]


def module_instances(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    body = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no module {module}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return [(m.group(1), m.group(2).lstrip("\\")) for m in pattern.finditer(body.group(1))
            if m.group(1) not in keywords]


def measure(level, path, masters):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    for master, name in module_instances(path, level):
        if master not in masters:
            raise Unreadable(f"{level}: instance {name} of {master}, which no LEF defines")
        info = masters[master]
        if info["class"].startswith("BLOCK"):
            continue
        if info["class"] in PHYSICAL_ONLY_CLASSES or master.startswith(PHYSICAL_ONLY_PREFIXES):
            continue
        counts[vt_of(master)] += 1
        cell_area += info["area"]
        if HOLD_NAME.fullmatch(name):
            hold_count += 1
            hold_area += info["area"]
    cells = sum(counts.values())
    if cells == 0:
        raise Unreadable(f"{level}: no standard cell in {path}")
    return {
        "cells": cells,
        "slvt": counts["SLVT"],
        "slvt_pct": 100.0 * counts["SLVT"] / cells,
        "cell_area": cell_area,
        "hold": hold_count,
        "hold_area": hold_area,
        "hold_pct": 100.0 * hold_area / cell_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and partition LEF")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    failed = False
    try:
        masters = read_lef_masters(args.lef)
        for item in args.levels:
            level, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"argument {item} is not LEVEL=NETLIST")
            figures = measure(level, path, masters)
            slvt_ok = figures["slvt_pct"] <= SLVT_LIMIT_PCT
            hold_ok = figures["hold_pct"] < HOLD_LIMIT_PCT
            failed |= not (slvt_ok and hold_ok)
            print(f"{level} slvt_share {figures['slvt_pct']:.2f} % limit <= {SLVT_LIMIT_PCT} % "
                  f"({figures['slvt']} of {figures['cells']} cells) {'pass' if slvt_ok else 'FAIL'}")
            print(f"{level} hold_buffer_share {figures['hold_pct']:.2f} % limit < {HOLD_LIMIT_PCT} % "
                  f"({figures['hold']} buffers, {figures['hold_area']:.1f} of {figures['cell_area']:.1f} um2) "
                  f"{'pass' if hold_ok else 'FAIL'}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
