#!/usr/bin/env python3
"""Prepare a scan simulation of one level's stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

PATTERN_EXTRA = 97


def read_chains(path, prefix="", first_port=0):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            port_in = re.fullmatch(r"scan_in\[(\d+)\]", words[2])
            port_out = re.fullmatch(r"scan_out\[(\d+)\]", words[3])
            if not port_in or not port_out or port_in.group(1) != port_out.group(1):
                sys.exit(f"unparsed chain line: {line}")
            chains.append({"port": first_port + int(port_in.group(1)), "listed": int(words[4]), "stages": [],
                           "prefix": prefix})
            continue
        if len(words) != 5 or not chains or int(words[0]) != len(chains) - 1:
            sys.exit(f"unparsed stage line: {line}")
        chain = chains[-1]
        if int(words[1]) != len(chain["stages"]) + sum(1 for s in chain.get("latches", [])):
            sys.exit(f"stage out of order: {line}")
        name = words[2].replace("\\", "")
        cell, edge = words[3], words[4]
        if cell.startswith("SDFH") and edge == "rise" or cell.startswith("SDFL") and edge == "fall":
            chain["stages"].append((name, "QN"))
        elif cell.startswith("DLL") and edge == "latch":
            chain.setdefault("latches", []).append(name)
        else:
            sys.exit(f"unexpected scan element: {line}")
    for chain in chains:
        count = len(chain["stages"]) + len(chain.get("latches", []))
        if count != chain["listed"]:
            sys.exit(f"chain on port {chain['port']} lists {chain['listed']} elements, found {count}")
    if not chains:
        sys.exit("no chain found")
    return chains


def read_ports(text, top):
    body = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"module {top} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(0), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


# Every Vt flavour of a cell has the function of the regular one, whose model
# is the only one that the kit ships.
def map_flavours(text):
    return re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)


# Cuts the link into one stage by tying its scan input low.
def cut_link(text, instance):
    escaped = "\\" + instance + " "
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(escaped + "(")
    if start < 0:
        sys.exit(f"instance {instance} not found for the cut")
    end = text.index(";", start)
    cell = text[start:end]
    patched, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if count != 1:
        sys.exit(f"no SI pin on {instance}")
    return text[:start] + patched + text[end:]


def reference(prefix, name, pin):
    return f"dut.{prefix}\\{name} .{pin}"


def write_params(path, chains, ports):
    widths = [w for d, w, n in ports if n == "scan_in"]
    scan_ports = int(re.match(r"\[(\d+):", widths[0]).group(1)) + 1 if widths and widths[0] else 1
    longest = max(len(c["stages"]) for c in chains)
    lines = [
        f"localparam int SCAN_PORTS = {scan_ports};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int PATTERN_LENGTH = {longest + PATTERN_EXTRA};",
        "localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(c["port"]) for c in chains) + "};",
        "localparam int CHAIN_STAGES [CHAINS] = '{" + ", ".join(str(len(c["stages"])) for c in chains) + "};",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_dut(path, chains, ports, top):
    connections = []
    seed = 0x2545F491
    for direction, width, name in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
            continue
        if direction == "output":
            connections.append(f"    .{name}()")
            continue
        bits = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
        if name.startswith("rst"):
            value = "1'b1" if name.endswith("_n") else "1'b0"
        else:
            number = 0
            for _ in range((bits + 31) // 32):
                seed = (seed * 1103515245 + 12345) & 0xFFFFFFFF
                number = number << 32 | seed
            value = f"{bits}'h{number & ((1 << bits) - 1):x}"
        connections.append(f"    .{name}({value})")
    lines = [f"{top} dut (", ",\n".join(connections), ");", ""]
    for index, chain in enumerate(chains):
        for position, (name, pin) in enumerate(chain["stages"]):
            lines.append(f"assign stage_value[{index}][{position}] = {reference(chain['prefix'], name, pin)};")
    path.write_text("\n".join(lines) + "\n")


# A uniform clock-to-output delay on every storage cell keeps the zero-delay
# clock tree from racing the scan path.
def write_sdf(path, text, top):
    cells = sorted(set(re.findall(r"^\s*((?:SDF[HL]|DLL)\w+_ASAP7_75t_R)\s", text, re.M)))
    entries = []
    for cell in cells:
        if cell.startswith("SDFH"):
            path_text = "(IOPATH (posedge CLK) QN (0.1:0.1:0.1))"
        elif cell.startswith("SDFL"):
            path_text = "(IOPATH (negedge CLK) QN (0.1:0.1:0.1))"
        else:
            path_text = "(IOPATH D Q (0.1:0.1:0.1)) (IOPATH (negedge CLK) Q (0.1:0.1:0.1))"
        entries.append(f'  (CELL (CELLTYPE "{cell}") (INSTANCE *) (DELAY (ABSOLUTE {path_text})))')
    path.write_text(
        '(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "' + top + '")\n  (TIMESCALE 1ns)\n'
        + "\n".join(entries) + "\n)\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--model", action="append", default=[], help="a macro's model")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE:FIRST_PORT:CHAINS:NETLIST, a hardened partition inside the top")
    parser.add_argument("--cut", help="CHAIN:POSITION, a stage whose scan input is tied low")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    text = map_flavours(Path(args.netlist).read_text())
    if args.cut:
        chain, position = (int(word) for word in args.cut.split(":"))
        text = cut_link(text, chains[chain]["stages"][position][0])
    ports = read_ports(text, args.top)

    # Partitions: each partition's chains reach the top's scan ports from
    # the given one on, and its netlist is read once for all its instances.
    partition_texts = {}
    for partition in args.partition:
        instance, first_port, chain_file, netlist = partition.split(":")
        chains += read_chains(chain_file, instance + ".", int(first_port))
        if netlist not in partition_texts:
            partition_texts[netlist] = map_flavours(Path(netlist).read_text())
    chains.sort(key=lambda chain: chain["port"])
    text = "\n".join([text] + list(partition_texts.values()))
    (out / "netlist.v").write_text(text)
    write_params(out / "scan_params.svh", chains, ports)
    write_dut(out / "scan_dut.svh", chains, ports, args.top)
    write_sdf(out / "delays.sdf", text, args.top)
    sources = [str(Path(args.harness).resolve()), str((out / "netlist.v").resolve())]
    sources += [str(Path(model).resolve()) for model in args.model]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(sources) + "\n")
    cells = sorted(Path(args.cells).glob("*.v"))
    # dff.v repeats the kit's own flops in a simpler form
    cells = [str(cell) for cell in cells if cell.name != "dff.v"]
    if not cells:
        sys.exit(f"no cell models in {args.cells}")
    (out / "cells.f").write_text("\n".join(cells) + "\n")
    print(f"{args.top}: {len(chains)} chains, " + ", ".join(
        f"port {c['port']} {len(c['stages'])} flops" + (f" and {len(c['latches'])} latch" if c.get("latches") else "")
        for c in chains))


if __name__ == "__main__":
    main()
