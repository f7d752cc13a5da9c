#!/usr/bin/env python3
"""Clock arrival of the port budgets' reference against the one the integration notes give the projector."""

import argparse
import os
import re
import sys

from flat_session import Unreadable, add_design_arguments, need, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_reference.tcl")
CORNERS = ("SS", "FF")
TABLE = "Projector clock arrival"
GROUPS = (("ingress_in", "from in_valid, in_data"), ("ingress_out", "to in_ready"),
          ("egress_in", "from out_ready"), ("egress_out", "to out_valid, out_data"), ("reset_in", "from rst_n"))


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
    parser.add_argument("--view", action="append", required=True,
                        help="a partition's timing view; {corner} is replaced")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--grade", required=True, help="the grade's name in the notes' table")
    parser.add_argument("--signoff", required=True,
                        help="the top's sign-off run, whose constraints as read name its reference at each corner")
    parser.add_argument("--named", action="append", default=[],
                        help="a written constraint file whose reference pin must also match")
    parser.add_argument("--bound", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    failed = False

    def item(text, passed):
        nonlocal failed
        failed |= not passed
        print(f"{text} {'pass' if passed else 'FAIL'}")

    try:
        given = documented(args.notes, args.grade)
        named = named_references(args.named)
        sessions = {}
        signoff_pins = {}
        for entry in args.sdc:
            mode, _, sdc = entry.partition("=")
            if not sdc:
                raise Unreadable(f"--sdc {entry} is not MODE=SDC")
            for corner in CORNERS:
                views = [view.replace("{corner}", corner) for view in args.view]
                for view in views:
                    if not os.path.isfile(view):
                        raise Unreadable(f"missing {view}")
                signoff_pins[f"{mode}_{corner}"] = named_references(
                    [os.path.join(args.signoff, "timing", mode, corner, "effective.sdc")])[0]
                pins = [signoff_pins[f"{mode}_{corner}"]] + named
                sessions[f"{mode}_{corner}"] = (session_settings(args, corner, mode, sdc)
                                                + "set views [list " + " ".join("{" + v + "}" for v in views) + "]\n"
                                                + "set named [list " + " ".join("{" + n + "}" for n in pins) + "]\n")
        results = run_sessions(args, SCRIPT, sessions)

        for name, (figures, lines) in results.items():
            mode, corner = name.rsplit("_", 1)
            register, arrival = given[corner]
            chosen = [line.split(None, 1)[1] for line in lines if line.startswith("reference ")]
            if len(chosen) != 1:
                raise Unreadable(f"session {name} named {len(chosen)} reference registers")
            signoff_pin = signoff_pins[name]
            print(f"{mode} {corner}: the notes give {arrival:.1f} ps ({register}); "
                  f"registers' mean {need(figures, name, 'register_mean'):.1f} ps")
            arrivals = [float(line.split()[2]) for line in lines if line.startswith("figure named_arrival ")]
            if len(arrivals) != 1 + len(named):
                raise Unreadable(f"session {name} gave {len(arrivals)} arrivals for {1 + len(named)} named registers")
            own = need(figures, name, "reference_arrival")
            item(f"  this session picks {chosen[0]} at {own:.1f} ps, {own - arrivals[0]:+.1f} ps from sign-off's pick, "
                 f"limit {args.bound:g}", abs(own - arrivals[0]) <= args.bound)
            sources = ["sign-off's constraints"] + [os.path.basename(path) for path in args.named]
            for source, pin, time in zip(sources, [signoff_pin] + named, arrivals):
                item(f"  {source} count from {pin} at {time:.1f} ps, {time - arrival:+.1f} ps from the notes, "
                     f"limit {args.bound:g}", abs(time - arrival) <= args.bound)
            for group, label in GROUPS:
                checks = ("max", "min") if corner == "SS" else ("min",)
                text = ", ".join(f"{'setup' if check == 'max' else 'hold'} "
                                 f"{need(figures, name, f'{group}_{check}'):+.1f} ps" for check in checks)
                print(f"  paths {label}: {text}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
