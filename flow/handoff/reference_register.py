#!/usr/bin/env python3
"""Names, in the engine's hand-off SDC files, the one top register whose clock arrival lies nearest at SS and at FF
to the registers that the top's sign-off run counted the port budgets from at each corner."""

import argparse
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(REPOSITORY, "checks")
sys.path.insert(0, CHECKS)

from flat_session import Unreadable, run_sessions, tcl_list  # noqa: E402
from port_reference import named_references, signoff_timing  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reference_register.tcl")
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off run")
    parser.add_argument("--view", action="append", required=True, help="a partition's timing view; {corner} is replaced")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="written SDC files, each naming one reference pin")
    args = parser.parse_args()

    try:
        targets = {corner: signoff_timing(args.signoff, "func", corner)[0] for corner in CORNERS}
        netlist = os.path.join(args.signoff, "layout", "final.v")
        sessions = {}
        for corner in CORNERS:
            spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
            views = [view.replace("{corner}", corner) for view in args.view]
            for path in [netlist, spef, args.sdc] + views:
                if not os.path.isfile(path):
                    raise Unreadable(f"missing {path}")
            sessions[corner] = (f"set checks_dir {{{CHECKS}}}\nset corner {corner}\nset top vue_top\n"
                                f"set netlists [list {tcl_list([netlist])}]\nset parasitics [list . {{{spef}}}]\n"
                                f"set views [list {tcl_list(views)}]\nset sdc {{{args.sdc}}}\n")
        arrivals = {}
        for corner, (_, lines) in run_sessions(args, SCRIPT, sessions).items():
            for line in lines:
                if line.startswith("arrival "):
                    _, pin, time = line.split()
                    arrivals.setdefault(pin, {})[corner] = float(time)
        ranked = sorted((max(abs(times[corner] - targets[corner][1]) for corner in CORNERS), pin)
                        for pin, times in arrivals.items() if len(times) == len(CORNERS))
        if not ranked:
            raise Unreadable("no register has a rising clk arrival at both corners")
        off, chosen = ranked[0]
        for corner in CORNERS:
            pin, time = targets[corner]
            print(f"{corner}: sign-off counted from {pin} at {time:.1f} ps; "
                  f"{chosen} at {arrivals[chosen][corner]:.1f} ps")
        print(f"reference {chosen}, at most {off:.1f} ps from sign-off's at either corner")

        for path in args.files:
            named_references([path])
            text = re.sub(r"-reference_pin \[get_pins (?:\{[^}]+\}|[^\s\]]+)\]",
                          lambda match: f"-reference_pin [get_pins {{{chosen}}}]", open(path).read())
            with open(path + ".new", "w") as handle:
                handle.write(text)
            os.replace(path + ".new", path)
    except Unreadable as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
