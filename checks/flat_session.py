"""Runs sessions of static timing on the flat engine and reads their figures."""

import concurrent.futures
import os
import re
import subprocess

SESSION_TIMEOUT_S = 3600


class Unreadable(Exception):
    pass


def add_design_arguments(parser):
    parser.add_argument("--sta", default="sta", help="static timing executable")
    parser.add_argument("--top", default="vue_top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="a level's netlist; every module that the top instantiates")
    parser.add_argument("--parasitics", action="append", required=True, metavar="INSTANCE=SPEF",
                        help="SPEF of a level on its instance ('.' for the top); {corner} is replaced")
    parser.add_argument("--estimate", action="store_true",
                        help="parasitics are estimates from placement, and the figures with them")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def session_settings(args, corner, mode, sdc):
    pairs = []
    for item in args.parasitics:
        instance, _, spef = item.partition("=")
        if not spef:
            raise Unreadable(f"--parasitics {item} is not INSTANCE=SPEF")
        pairs += [instance, spef.replace("{corner}", corner)]
    for path in args.netlist + [sdc] + pairs[1::2]:
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
    return (f"set corner {corner}\nset mode {mode}\nset top {args.top}\n"
            f"set netlists [list {tcl_list(args.netlist)}]\n"
            f"set parasitics [list {tcl_list(pairs)}]\n"
            f"set sdc {{{sdc}}}\nset report_dir {{{args.out}}}\n")


def run_session(args, script, name, settings):
    settings_path = os.path.join(args.out, f"{name}.settings.tcl")
    log_path = os.path.join(args.out, f"{name}.log")
    with open(settings_path, "w") as handle:
        handle.write(settings)
    env = dict(os.environ, CHECK_SETTINGS=settings_path)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([args.sta, "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=log, stderr=subprocess.STDOUT, env=env,
                                    timeout=SESSION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"session {name}: {error}")
    lines = open(log_path).read().splitlines()
    errors = [line for line in lines if re.match(r"(error|Error)\b", line)]
    if result.returncode != 0 or errors:
        raise Unreadable(f"session {name} ended with {result.returncode}: "
                         f"{errors[0] if errors else 'see ' + log_path}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"figure (\S+) (\S+)", line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                raise Unreadable(f"session {name}: unreadable figure line {line!r}")
    return figures, lines


def run_sessions(args, script, sessions):
    """sessions: name -> settings text. Returns name -> (figures, log lines)."""
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(run_session, args, script, name, settings)
                   for name, settings in sessions.items()}
        return {name: future.result() for name, future in futures.items()}


def need(figures, session, name):
    if name not in figures:
        raise Unreadable(f"session {session} gave no figure {name}")
    return figures[name]
