#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's, from simulated activity."""

import argparse
import os
import re
import sys

from flat_session import Unreadable, add_design_arguments, need, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
RATIO_LIMIT_PCT = 15.0
# Below this share of registers matched to the simulation, the figure says
# more about the timer's default activity than about the workload.
MATCHED_FLOOR_PCT = 90.0

REGISTER_NAME = re.compile(r"(.+)\$_[A-Z0-9]+_[A-Z0-9]+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def netlist_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def register_pins(modules, top):
    """Flat name of each register's output pin, keyed by its RTL bit name, with its polarity."""
    found = {}

    def walk(module, prefix):
        for master, name, connections in INSTANCE.findall(modules[module]):
            name = name.lstrip("\\")
            if master in modules:
                walk(master, f"{prefix}{name}/")
                continue
            register = REGISTER_NAME.fullmatch(name)
            if not register:
                continue
            rtl = prefix.replace("/", ".") + register.group(1)
            if ".QN(" in connections:
                found[rtl] = (f"{prefix}{name}/QN", True)
            elif ".Q(" in connections:
                found[rtl] = (f"{prefix}{name}/Q", False)

    if top not in modules:
        raise Unreadable(f"no module {top} in the netlists")
    walk(top, "")
    if not found:
        raise Unreadable("no register found in the netlists")
    return found


def read_window(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {log_path}: {error}")
    match = re.search(r"POWER window (\S+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) cycles", text)
    if not match or "BENCH FAIL" in text:
        raise Unreadable(f"{log_path} has no complete window")
    return float(match.group(2)) * 1000.0, float(match.group(3)) * 1000.0, int(match.group(4))


def vcd_activity(vcd_path, scope, wanted, end_ps, cycles):
    """Toggles per cycle and share of time high of each wanted bit name (relative to scope)."""
    try:
        handle = open(vcd_path)
    except OSError as error:
        raise Unreadable(f"cannot read {vcd_path}: {error}")
    scopes = []
    codes = {}
    timescale_ps = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
            if unit.replace(" ", "") != "1ps":
                raise Unreadable(f"{vcd_path}: timescale {unit}, expected 1 ps")
            timescale_ps = 1.0
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, reference = int(words[2]), words[3], words[4]
            path = ".".join(scopes)
            if not path.startswith(scope):
                continue
            relative = (path[len(scope):].lstrip(".") + "." + reference).lstrip(".")
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if bounds:
                    low = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
            bits = {}
            for offset in range(width):
                name = f"{relative}[{low + offset}]" if width > 1 or len(words) > 6 else relative
                if name in wanted:
                    bits[offset] = name
            if width == 1 and relative in wanted:
                bits[0] = relative
            if bits:
                codes.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        raise Unreadable(f"{vcd_path} has no timescale")
    if not codes:
        raise Unreadable(f"{vcd_path}: no wanted signal under scope {scope}")

    value = {code: 0 for code in codes}
    changed_at = {code: None for code in codes}
    high = {}
    toggles = {}
    start = None
    now = 0.0

    def settle(code, new, time):
        old = value[code]
        if changed_at[code] is not None:
            span = time - changed_at[code]
            for bits in codes[code]:
                for offset, name in bits.items():
                    if (old >> offset) & 1:
                        high[name] = high.get(name, 0.0) + span
                    if (old ^ new) >> offset & 1:
                        toggles[name] = toggles.get(name, 0) + 1
        value[code] = new
        changed_at[code] = time

    def parse_value(text):
        text = text.lower().replace("x", "0").replace("z", "0")
        return int(text, 2) if text else 0

    for line in handle:
        if not line.strip() or line.startswith("$"):
            continue
        head = line[0]
        if head == "#":
            now = float(line[1:])
            if start is None:
                start = now
            continue
        if head in "bB":
            text, code = line[1:].split()
        elif head in "01xXzZ":
            text, code = head, line[1:].strip()
        else:
            continue
        if code in codes:
            new = parse_value(text)
            if changed_at[code] is None:
                value[code] = new
                changed_at[code] = now
            else:
                settle(code, new, now)
    handle.close()
    if start is None or end_ps <= start:
        raise Unreadable(f"{vcd_path}: the window holds no time")
    for code in codes:
        if changed_at[code] is None:
            raise Unreadable(f"{vcd_path}: signal {code} never has a value")
        settle(code, value[code], end_ps)
    length = end_ps - start
    result = {}
    for code, groups in codes.items():
        for bits in groups:
            for name in bits.values():
                result[name] = (toggles.get(name, 0) / cycles, high.get(name, 0.0) / length)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--corner", default="TT", help="power corner, typical as in sign-off")
    parser.add_argument("--busy", nargs=2, required=True, metavar=("VCD", "LOG"))
    parser.add_argument("--idle", nargs=2, required=True, metavar=("VCD", "LOG"))
    parser.add_argument("--scope", default="vue_power_probe.bench.dut")
    parser.add_argument("--inputs", default="rst_n in_valid out_ready in_data scan_en scan_in")
    parser.add_argument("--rtl-activity", action="store_true",
                        help="the activity comes from the RTL, matched to the netlist by register name")
    args = parser.parse_args()

    note = " (estimate)" if args.estimate or args.rtl_activity else ""
    failed = False
    try:
        os.makedirs(args.out, exist_ok=True)
        registers = register_pins(netlist_modules(args.netlist), args.top)
        input_ports = args.inputs.split()
        sessions = {}
        for window, (vcd, log) in (("busy", args.busy), ("idle", args.idle)):
            start_ps, end_ps, cycles = read_window(log)
            wanted = set(registers)
            activity = vcd_activity(vcd, args.scope, wanted | set(input_ports) |
                                    {f"{port}[{bit}]" for port in input_ports for bit in range(256)},
                                    end_ps, cycles)
            matched = [name for name in registers if name in activity]
            share = 100.0 * len(matched) / len(registers)
            print(f"{window} window {cycles} cycles, {len(matched)} of {len(registers)} registers "
                  f"matched to the simulation ({share:.1f} %)")
            if share < MATCHED_FLOOR_PCT:
                raise Unreadable(f"only {share:.1f} % of registers matched in the {window} window")
            path = os.path.join(args.out, f"activity_{window}.txt")
            with open(path, "w") as handle:
                for name in matched:
                    pin, inverted = registers[name]
                    toggle, duty = activity[name]
                    handle.write(f"pin {{{pin}}} {toggle:.6f} {1.0 - duty if inverted else duty:.6f}\n")
                for name, (toggle, duty) in activity.items():
                    port = re.sub(r"\[\d+\]$", "", name)
                    if port in input_ports and "." not in name:
                        handle.write(f"port {{{name}}} {toggle:.6f} {duty:.6f}\n")
            sessions[window] = (session_settings(args, args.corner, "func", args.sdc) +
                                f"set window {window}\nset activity_file {{{path}}}\n")
        results = run_sessions(args, SCRIPT, sessions)

        power = {}
        for window, (figures, lines) in results.items():
            if need(figures, window, "missing") > 0:
                raise Unreadable(f"{window}: {int(figures['missing'])} annotated pins are not in the design")
            rows = {}
            for line in lines:
                words = line.split()
                if words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                    try:
                        rows[words[0]] = float(words[4])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{window}: unreadable power row {line!r}")
            if not {"Total", "Macro", "Pad"} <= rows.keys():
                raise Unreadable(f"{window}: the power report has no total, macro or pad row")
            power[window] = (rows["Total"] - rows["Macro"] - rows["Pad"]) * 1000.0
            print(f"{window} standard_cell_power {power[window]:.3f} mW (sequential "
                  f"{rows.get('Sequential', 0) * 1000:.3f}, combinational {rows.get('Combinational', 0) * 1000:.3f}, "
                  f"clock {rows.get('Clock', 0) * 1000:.3f}; macros {rows['Macro'] * 1000:.3f} left out){note}")
        if power["busy"] <= 0.0:
            raise Unreadable("the busy window has no power")
        ratio = 100.0 * power["idle"] / power["busy"]
        passed = ratio <= RATIO_LIMIT_PCT
        failed |= not passed
        print(f"idle_ratio {ratio:.1f} % limit <= {RATIO_LIMIT_PCT} %{note} {'pass' if passed else 'FAIL'}")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
