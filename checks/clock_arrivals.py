#!/usr/bin/env python3
"""Clock tap arrivals, root-to-register latency, flat skew and the hub's port-register window."""

import argparse
import os
import sys

from flat_session import Unreadable, add_design_arguments, need, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
CORNERS = ("SS", "FF")

TAP_SPREAD_LIMIT = 15.0
LATENCY_LIMIT = 595.0
SKEW_LIMIT = 100.0
PORT_WINDOW_LIMIT = 20.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--tap", action="append", required=True, help="a partition instance")
    parser.add_argument("--hub", default="u_hub")
    parser.add_argument("--port-inputs", default="rst_n in_valid in_data* out_ready")
    parser.add_argument("--port-outputs", default="in_ready out_valid out_data*")
    args = parser.parse_args()

    note = " (estimate)" if args.estimate else ""
    failed = False

    def item(text, passed):
        nonlocal failed
        failed |= not passed
        print(f"{text}{note} {'pass' if passed else 'FAIL'}")

    try:
        extra = (f"set tap_instances [list {' '.join(args.tap)}]\n"
                 f"set hub_instance {args.hub}\n"
                 f"set port_inputs [list {args.port_inputs}]\n"
                 f"set port_outputs [list {args.port_outputs}]\n")
        sessions = {f"func_{corner}": session_settings(args, corner, "func", args.sdc) + extra
                    for corner in CORNERS}
        results = run_sessions(args, SCRIPT, sessions)

        for name, (figures, lines) in results.items():
            corner = name.split("_")[1]
            on_port = int(need(figures, name, "registers_on_port_net"))
            taps_on_port = [tap for tap in args.tap if need(figures, name, f"tap_on_port_net_{tap}")]
            item(f"tree {corner} {on_port} register clock pins and {len(taps_on_port)} taps "
                 f"({' '.join(taps_on_port) or 'none'}) hang on the clk port's own net, limit 0",
                 on_port == 0 and not taps_on_port)
            for tap in args.tap:
                print(f"tap {corner} {tap} {need(figures, name, f'tap_{tap}'):.1f} ps{note}")
            item(f"tap_spread {corner} {need(figures, name, 'tap_spread'):.1f} ps limit <= {TAP_SPREAD_LIMIT}",
                 need(figures, name, "tap_spread") <= TAP_SPREAD_LIMIT)
            registers = int(need(figures, name, "registers"))
            unclocked = int(need(figures, name, "unclocked"))
            first = next((line.split()[-1] for line in lines if line.startswith("unclocked first ")), "")
            print(f"unclocked {corner} {unclocked} registers get no clock in the functional mode"
                  f"{' (first: ' + first + ')' if first else ''}")
            item(f"latency_max {corner} {need(figures, name, 'latency_max'):.1f} ps over {registers} registers "
                 f"limit <= {LATENCY_LIMIT}", need(figures, name, "latency_max") <= LATENCY_LIMIT)
            item(f"flat_skew {corner} {need(figures, name, 'skew'):.1f} ps "
                 f"({need(figures, name, 'latency_min'):.1f} to {need(figures, name, 'latency_max'):.1f}) "
                 f"limit <= {SKEW_LIMIT}", need(figures, name, "skew") <= SKEW_LIMIT)
            outside = int(need(figures, name, "port_registers_outside_hub"))
            item(f"port_registers {corner} {int(need(figures, name, 'port_registers'))} registers, "
                 f"{outside} outside {args.hub}, limit 0", outside == 0)
            item(f"port_window {corner} {need(figures, name, 'port_window'):.1f} ps from the mean of "
                 f"{need(figures, name, 'port_mean'):.1f} ps limit <= {PORT_WINDOW_LIMIT}",
                 need(figures, name, "port_window") <= PORT_WINDOW_LIMIT)
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
