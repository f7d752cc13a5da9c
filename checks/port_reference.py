#!/usr/bin/env python3
"""Clock arrival of the port budgets' reference against the one the integration notes give the projector."""

import argparse
import os
import re
import sys

from flat_session import Unreadable, add_design_arguments, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_reference.tcl")
CORNERS = ("SS", "FF")
TABLE = "Projector clock arrival"
# A session of this check reads what sign-off's session read, so the two
# measure one register alike to well under a picosecond.
SESSION_AGREEMENT = 0.5


def port_group(start, end):
    if re.match(r"(in_valid|in_data)\b", start) or end == "in_ready":
        return "ingress"
    if start == "out_ready" or re.match(r"(out_valid|out_data)\b", end):
        return "egress"
    if start == "rst_n":
        return "reset"
    return None


def signoff_timing(run, mode, corner):
    """Sign-off's reference register and its arrival in ps, and the worst port slacks in ps by (group, check)."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    references = []
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference" and fields[1] == "clk":
            if len(fields) != 4:
                raise Unreadable(f"{path}: unreadable reference line {line!r}")
            references.append((fields[2], float(fields[3]) * 1000.0))
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[2].split()[-1] not in ("setup", "hold"):
                raise Unreadable(f"{path}: unreadable slack line {line!r}")
            group = port_group(fields[6], fields[5])
            if group:
                key = (group, fields[2].split()[-1])
                slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]) * 1000.0)
    if len(references) != 1:
        raise Unreadable(f"{path} gives {len(references)} references for clk, expected one")
    return references[0], slacks


def list_table(path, caption):
    """Rows of the reStructuredText list-table whose caption starts with caption."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.startswith(".. list-table:: " + caption)), None)
    if start is None:
        raise Unreadable(f"{path} has no list-table '{caption}'")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        row = re.match(r"   \* - (.*)", line)
        cell = re.match(r"     - (.*)", line)
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif line.strip() and not line.strip().startswith(":") and rows:
            raise Unreadable(f"{path}: unreadable line in '{caption}': {line!r}")
    return rows


def documented(path, grade):
    """corner -> (register, arrival in ps) for the grade."""
    rows = list_table(path, TABLE)
    if not rows or rows[0] != ["Grade", "Corner", "Reference register", "Arrival"]:
        raise Unreadable(f"'{TABLE}' in {path} does not have the columns Grade, Corner, Reference register, Arrival")
    found = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise Unreadable(f"'{TABLE}' row {row} has {len(row)} cells")
        if row[0] != grade:
            continue
        arrival = re.fullmatch(r"(\d+\.\d) ps", row[3])
        if not arrival:
            raise Unreadable(f"'{TABLE}' arrival {row[3]!r} is not like 480.6 ps")
        found[row[1]] = (row[2].strip("`"), float(arrival.group(1)))
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise Unreadable(f"'{TABLE}' in {path} gives grade {grade!r} no row for {' '.join(missing)}")
    return found


def named_references(paths):
    """Reference pins that written constraint files name, one for each file."""
    names = []
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
        pins = {braced or bare for braced, bare in
                re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", open(path).read())}
        if len(pins) != 1:
            raise Unreadable(f"{path} names {len(pins)} reference pins, expected one")
        names.append(pins.pop())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--signoff", required=True, help="the top's sign-off run")
    parser.add_argument("--view", action="append", required=True,
                        help="a partition's timing view; {corner} is replaced")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--grade", required=True, help="the grade's name in the notes' table")
    parser.add_argument("--named", action="append", default=[],
                        help="a written constraint file whose reference register must also meet the notes")
    parser.add_argument("--bound", type=float, default=1.0, help="ps")
    parser.add_argument("--named-bound", type=float, help="ps, for the registers of --named; default --bound")
    args = parser.parse_args()

    named_bound = args.bound if args.named_bound is None else args.named_bound
    failed = False

    def item(text, passed):
        nonlocal failed
        failed |= not passed
        print(f"{text} {'pass' if passed else 'FAIL'}")

    try:
        given = documented(args.notes, args.grade)
        named = named_references(args.named)
        modes = {}
        for entry in args.sdc:
            mode, _, sdc = entry.partition("=")
            if not sdc:
                raise Unreadable(f"--sdc {entry} is not MODE=SDC")
            modes[mode] = sdc
        timing = {(mode, corner): signoff_timing(args.signoff, mode, corner) for mode in modes for corner in CORNERS}

        # arrivals of the written files' registers, in sessions of this check
        measured = {}
        if named:
            sessions = {}
            for (mode, corner), ((pin, _), _) in timing.items():
                views = [view.replace("{corner}", corner) for view in args.view]
                for view in views:
                    if not os.path.isfile(view):
                        raise Unreadable(f"missing {view}")
                sessions[f"{mode}_{corner}"] = (session_settings(args, corner, mode, modes[mode])
                                                + "set views [list " + " ".join("{" + v + "}" for v in views) + "]\n"
                                                + "set named [list " + " ".join("{" + n + "}" for n in [pin] + named) + "]\n")
            for name, (figures, lines) in run_sessions(args, SCRIPT, sessions).items():
                arrivals = [float(line.split()[2]) for line in lines if line.startswith("figure named_arrival ")]
                if len(arrivals) != 1 + len(named):
                    raise Unreadable(f"session {name} gave {len(arrivals)} arrivals for {1 + len(named)} registers")
                measured[tuple(name.rsplit("_", 1))] = arrivals

        for (mode, corner), ((pin, arrival), slacks) in timing.items():
            register, notes = given[corner]
            print(f"{mode} {corner}: the notes give {notes:.1f} ps ({register})")
            item(f"  sign-off counted from {pin} at {arrival:.1f} ps, {arrival - notes:+.1f} ps from the notes, "
                 f"limit {args.bound:g}", abs(arrival - notes) <= args.bound)
            if named:
                again, *others = measured[(mode, corner)]
                item(f"  this check's session puts it at {again:.1f} ps, limit {SESSION_AGREEMENT:g} from sign-off's",
                     abs(again - arrival) <= SESSION_AGREEMENT)
                for path, other, time in zip(args.named, named, others):
                    item(f"  {os.path.basename(path)} counts from {other} at {time:.1f} ps, "
                         f"{time - notes:+.1f} ps from the notes, limit {named_bound:g}", abs(time - notes) <= named_bound)
            for group in ("ingress", "egress", "reset"):
                checks = ("setup", "hold") if corner == "SS" else ("hold",)
                missing = [check for check in checks if (group, check) not in slacks]
                if missing:
                    raise Unreadable(f"sign-off's {mode} {corner} timing has no {group} {' '.join(missing)} path")
                text = ", ".join(f"{check} {slacks[(group, check)]:+.1f} ps" for check in checks)
                print(f"  worst {group} paths in sign-off's run: {text}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
