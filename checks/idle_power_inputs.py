#!/usr/bin/env python3
"""Snapshot of the final netlists and parasitics, and the gate-level simulation folder made from it."""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

CLOCK_TO_OUTPUT_NS = 0.1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Every Vt flavour of a cell has the function of the regular one, whose model
# is the only one that the kit ships.
def map_flavours(text):
    return re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)


def hold_enable(text, instance):
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"instance {instance} not found for --hold-on")
    end = text.index(";", start)
    cell, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has no ENA pin")
    return text[:start] + cell + text[end:]


# Every flop and latch switches 100 ps after its clock edge, so that the
# zero-delay clock tree cannot race the data into the next stage.
def write_sdf(path, text, top):
    cells = sorted(set(re.findall(r"^\s*((?:SDF[HL]|DLL)\w+_ASAP7_75t_R)\s", text, re.M)))
    delay = f"({CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS})"
    entries = []
    for cell in cells:
        if cell.startswith("SDFH"):
            paths = f"(IOPATH (posedge CLK) QN {delay})"
        elif cell.startswith("SDFL"):
            paths = f"(IOPATH (negedge CLK) QN {delay})"
        else:
            paths = f"(IOPATH D Q {delay}) (IOPATH (negedge CLK) Q {delay})"
        entries.append(f'  (CELL (CELLTYPE "{cell}") (INSTANCE *) (DELAY (ABSOLUTE {paths})))')
    if not cells:
        sys.exit("no flop or latch in the netlists")
    path.write_text('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "' + top + '")\n  (TIMESCALE 1ns)\n'
                    + "\n".join(entries) + "\n)\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="vue_top")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=NETLIST",
                        help="a level's final netlist, the top's first")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=SPEF",
                        help="a level's extracted parasitics at the power corner")
    parser.add_argument("--source", action="append", default=[],
                        help="a file simulated with the netlists: SRAM models, packages, the bench, the probe")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--hold-on", action="append", default=[],
                        help="a clock gate of the top whose enable is tied high in the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    inputs = out / "inputs"
    sim = out / "sim"
    inputs.mkdir(parents=True, exist_ok=True)
    sim.mkdir(parents=True, exist_ok=True)

    # snapshot
    # The sign-off runs rewrite their folders while they run, so every later
    # step reads these copies, and the record ties the simulation to them.
    record = []
    texts = []
    for item in args.level + args.spef:
        level, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            sys.exit(f"missing input {item}")
        suffix = ".v" if item in args.level else ".spef"
        copy = inputs / f"{level}{suffix}"
        if suffix == ".v":
            text = Path(path).read_text()
            if level == args.top:
                for gate in args.hold_on:
                    text = hold_enable(text, gate)
            copy.write_text(text)
            texts.append(map_flavours(text))
        else:
            shutil.copyfile(path, copy)
        record.append(f"{sha256(copy)}  {copy.name}  {path}")
    (inputs / "record.txt").write_text("\n".join(record) + "\n")
    if not re.search(r"^module\s+" + re.escape(args.top) + r"\b", texts[0], re.M):
        sys.exit(f"the first netlist holds no module {args.top}")

    # simulation folder
    netlist = sim / "netlist.v"
    netlist.write_text("\n".join(texts))
    write_sdf(sim / "delays.sdf", netlist.read_text(), args.top)
    for source in args.source:
        if not Path(source).is_file():
            sys.exit(f"missing source {source}")
    sources = [str(Path(source).resolve()) for source in args.source] + [str(netlist.resolve())]
    (sim / "files.f").write_text("\n".join(sources) + "\n")
    models = sorted(Path(args.cells).glob("asap7sc7p5t_*.v")) + [Path(args.cells) / "empty.v"]
    if not all(model.is_file() for model in models) or len(models) < 2:
        sys.exit(f"no cell models in {args.cells}")
    (sim / "cells.f").write_text("\n".join(str(model) for model in models) + "\n")
    print(f"inputs: {len(args.level)} netlists, {len(args.spef)} parasitics files in {inputs}"
          + "".join(f", {gate} held on" for gate in args.hold_on))


if __name__ == "__main__":
    main()
