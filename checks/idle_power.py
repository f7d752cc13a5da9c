#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's, from simulated activity."""

import argparse
import hashlib
import os
import re
import sys

from flat_session import Unreadable, add_design_arguments, need, run_sessions, session_settings

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
RATIO_LIMIT_PCT = 15.0
# Below this share of registers matched to the simulation, the figure says
# more about the timer's default activity than about the workload.
MATCHED_FLOOR_PCT = 90.0
# With the netlists simulated, nearly every pin has its own toggles, so a
# lower share means that the activity comes from another netlist.
SIMULATED_FLOOR_PCT = 99.0
# A whole group takes at least 900 cycles (1,800 voxels at two lanes).
BUSY_FLOOR_CYCLES = 900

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


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return digest.hexdigest()


def check_record(record_path, paths):
    """The netlists and parasitics to be timed are exactly those that were simulated."""
    try:
        recorded = {line.split()[0]: line.split()[1] for line in open(record_path) if line.strip()}
    except (OSError, IndexError) as error:
        raise Unreadable(f"cannot read the record {record_path}: {error}")
    found = {sha256(path): path for path in paths}
    strays = sorted(path for digest, path in found.items() if digest not in recorded)
    if strays:
        raise Unreadable(f"not the simulated netlist or parasitics: {', '.join(strays)}")
    unused = sorted(name for digest, name in recorded.items() if digest not in found)
    if unused:
        raise Unreadable(f"recorded inputs not given to the timer: {', '.join(unused)}")
    return len(found)


def read_gate_window(log_path, window):
    try:
        text = open(log_path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {log_path}: {error}")
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failure:
        raise Unreadable(f"{log_path}: the bench failed on the netlists: {failure.group(0)}")
    match = re.search(r"POWER window (\S+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) cycles", text)
    if not match:
        raise Unreadable(f"{log_path} has no complete window")
    if match.group(1) != window:
        raise Unreadable(f"{log_path} holds the {match.group(1)} window, not the {window} window")
    status = re.findall(r"^exit status (\d+)$", text, re.M)
    if not status or status[-1] != "0":
        raise Unreadable(f"{log_path}: the simulator ended with {status[-1] if status else 'no status'}")
    return round(float(match.group(2)) * 1000.0), round(float(match.group(3)) * 1000.0), int(match.group(4))


def vcd_span(vcd_path, scope):
    """First and last time (ps) of a VCD, after checking that it holds the scope."""
    try:
        handle = open(vcd_path, "rb")
    except OSError as error:
        raise Unreadable(f"cannot read {vcd_path}: {error}")
    with handle:
        scopes = []
        seen_scope = False
        unit = None
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == b"$timescale":
                unit = b"".join(word for word in words[1:] if word != b"$end").decode()
            elif words[0] == b"$scope":
                scopes.append(words[2].decode())
                seen_scope |= "/".join(scopes) == scope
            elif words[0] == b"$upscope":
                scopes.pop()
            elif words[0] == b"$enddefinitions":
                break
        if unit != "1ps":
            raise Unreadable(f"{vcd_path}: timescale {unit}, expected 1 ps")
        if not seen_scope:
            raise Unreadable(f"{vcd_path} has no scope {scope}")
        first = None
        for raw in handle:
            if raw.startswith(b"#"):
                first = int(raw[1:])
                break
        if first is None:
            raise Unreadable(f"{vcd_path} holds no time")
        size = handle.seek(0, os.SEEK_END)
        position = size
        tail = b""
        while position > 0:
            step = min(1 << 23, position)
            position -= step
            handle.seek(position)
            tail = handle.read(step) + tail
            stamps = re.findall(rb"(?:^|\n)#(\d+)", tail)
            if stamps:
                return first, int(stamps[-1]), size
    raise Unreadable(f"{vcd_path} holds no time")


def clock_period_ps(sdc_path):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {sdc_path}: {error}")
    match = re.search(r"^create_clock\b.*-period\s+([\d.]+)", text, re.M)
    if not match:
        raise Unreadable(f"{sdc_path} creates no clock")
    return float(match.group(1))


def annotation(lines, window):
    """Pins by origin of their activity, from the timer's annotation report."""
    rows = {}
    inside = False
    for line in lines:
        if line == "activity annotation":
            inside = True
        elif line == "end of activity annotation":
            inside = False
        elif inside:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                rows[words[0]] = int(words[1])
    if not rows:
        raise Unreadable(f"{window}: no activity annotation report")
    return rows


def rtl_sessions(args):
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
    return sessions


def gate_sessions(args):
    parasitics = [item.partition("=")[2].replace("{corner}", args.corner) for item in args.parasitics]
    count = check_record(args.record, args.netlist + parasitics)
    print(f"inputs: the {count} netlist and parasitics files are those of {args.record}")
    period = clock_period_ps(args.sdc)
    sessions = {}
    for window, (vcd, log) in (("busy", args.busy), ("idle", args.idle)):
        start_ps, end_ps, cycles = read_gate_window(log, window)
        first, last, size = vcd_span(vcd, args.vcd_scope)
        if abs(first - start_ps) > 1 or abs(last - end_ps) > 1:
            raise Unreadable(f"{vcd} spans {first / 1000:.3f} to {last / 1000:.3f} ns, "
                             f"the {window} window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns")
        if abs((end_ps - start_ps) / cycles - period) > 0.01 * period:
            raise Unreadable(f"the {window} window ran at {(end_ps - start_ps) / cycles:.1f} ps a cycle, "
                             f"the constraints at {period:.1f} ps")
        if window == "busy" and cycles < BUSY_FLOOR_CYCLES:
            raise Unreadable(f"the busy window holds {cycles} cycles, less than a whole group")
        print(f"{window} window {cycles} cycles from {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns, "
              f"{size / 1e9:.2f} GB of gate-level activity")
        sessions[window] = (session_settings(args, args.corner, "func", args.sdc) +
                            f"set window {window}\nset vcd_file {{{os.path.abspath(vcd)}}}\n"
                            f"set vcd_scope {{{args.vcd_scope}}}\n")
    return sessions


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
    parser.add_argument("--netlist-activity", action="store_true",
                        help="the activity comes from the netlists themselves, simulated, and the timer reads it")
    parser.add_argument("--record", help="with --netlist-activity: the record of the simulated inputs")
    parser.add_argument("--vcd-scope", default="vue_power_probe/bench/dut")
    args = parser.parse_args()

    note = " (estimate)" if args.estimate or args.rtl_activity else ""
    failed = False
    try:
        os.makedirs(args.out, exist_ok=True)
        if args.netlist_activity == args.rtl_activity:
            raise Unreadable("give exactly one of --rtl-activity and --netlist-activity")
        if args.netlist_activity and not args.record:
            raise Unreadable("--netlist-activity needs --record")
        sessions = gate_sessions(args) if args.netlist_activity else rtl_sessions(args)
        results = run_sessions(args, SCRIPT, sessions)

        power = {}
        neighbours = {}
        for window, (figures, lines) in results.items():
            if args.netlist_activity:
                rows = annotation(lines, window)
                simulated = rows.get("vcd", 0)
                pins = sum(rows.values())
                share = 100.0 * simulated / pins if pins else 0.0
                passed = share >= SIMULATED_FLOOR_PCT
                failed |= not passed
                print(f"{window} pins with simulated activity {simulated} of {pins} ({share:.2f} %) "
                      f"limit >= {SIMULATED_FLOOR_PCT} % {'pass' if passed else 'FAIL'}")
            elif need(figures, window, "missing") > 0:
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
            if args.netlist_activity:
                if need(figures, window, "macros") <= 0:
                    raise Unreadable(f"{window}: no SRAM macro found in the design")
                neighbours[window] = need(figures, window, "sram_neighbour_mw")
                print(f"{window} cells next to the SRAMs {int(need(figures, window, 'sram_neighbours'))}, "
                      f"{neighbours[window]:.3f} mW of the above (estimate, typical-only SRAM model)")
        if power["busy"] <= 0.0:
            raise Unreadable("the busy window has no power")
        ratio = 100.0 * power["idle"] / power["busy"]
        passed = ratio <= RATIO_LIMIT_PCT
        failed |= not passed
        print(f"idle_ratio {ratio:.1f} % limit <= {RATIO_LIMIT_PCT} %{note} {'pass' if passed else 'FAIL'}")
        if args.netlist_activity:
            rest = {window: power[window] - neighbours[window] for window in power}
            if rest["busy"] > 0.0:
                print(f"idle_ratio without the cells next to the SRAMs {100.0 * rest['idle'] / rest['busy']:.1f} %")
    except Unreadable as error:
        print(f"error: {error}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
