#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

# Targets of each hardened level. Pin edges are those of the master
# placement; "inside" is the clock tap that the top's H-tree lands on.
TARGETS = {
    "vue_tile": {
        "utilization": 54.0,
        "scan_chains": 3,
        "pin_edges": {
            "bottom": ["feed_*", "dlt_*", "sts_*", "ctl_*", "cfg_*", "lky_*",
                       "tile_index*", "rst_n", "scan_*"],
            "right": ["lkx_*"],
            "inside": ["clk"],
        },
        # pins crowd the south-east corner, which faces the die centre
        "pin_corner": "bottom_right",
    },
    "vue_hub": {
        "utilization": 52.0,
        "scan_chains": 2,
        "pin_edges": {
            "bottom": ["in_*", "out_*", "clk", "rst_n", "scan_*"],
            "top": ["feed_*", "dlt_*", "cfgw_*", "bar_*", "gck_*", "rst_sync_n"],
        },
        "pin_corner": "bottom_middle",
    },
}

# The floorplan (synthesized cells and taps, before scan) must meet the
# target within the outline's snapping. Scan, repair and the tree add area
# later, so the placed design is held only to a ceiling that still routes.
UTILIZATION_TOLERANCE = 1.0
PLACED_CEILING = 70.0
CHANNEL_LIMIT = 12.0
TOP_LAYER = "M5"
GOOD_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SUPPLY_NETS = {"VDD", "VSS"}


class Unreadable(Exception):
    pass


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"unknown layer {name}")
    return int(match.group(1))


def read_settings(path, variant):
    # A derivative's settings stand in a block of their own, which counts
    # only for that variant.
    settings = {}
    block = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            opening = re.fullmatch(r'if\s+\{\$variant eq "(\w+)"\}\s+\{', text)
            if opening and block is None:
                block = opening.group(1)
                continue
            if text == "}" and block is not None:
                block = None
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {text}")
            if block is None or block == variant:
                settings[match.group(1)] = match.group(2).strip("{}")
    if block is not None:
        raise Unreadable(f"{path}: the block of variant {block} is not closed")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = [s.split() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    parts = sections(text)
    for name in ("PINS", "COMPONENTS", "NETS"):
        if name not in parts:
            raise Unreadable(f"{path}: no {name} section")
    design = {
        "die": [int(v) / scale for v in die.groups()],
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "wire_layers": set(),
    }
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for words in parts["COMPONENTS"]:
        if words[0] != "-":
            raise Unreadable(f"unparsed component: {' '.join(words[:6])}")
        name, master = words[1], words[2]
        place = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in parts["PINS"]:
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        design["pins"][name] = {"net": net, "layers": layers, "place": place}

    for words in parts["NETS"]:
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1].startswith("M"):
                design["wire_layers"].add(words[i + 1])
    for words in parts.get("SPECIALNETS", []):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words) \
                    and words[i + 1].startswith("M"):
                design["special_layers"].add(words[i + 1])
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, passed, detail):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def master_box(design, masters, name):
    component = design["components"][name]
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for {component['master']}")
    if component["place"] is None:
        return None
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(report, settings, target):
    top = settings.get("routing_layers", "").split("-")[-1]
    report.line("settings.routing_layers", top != "" and layer_index(top) <= layer_index(TOP_LAYER),
                f"signal layers {settings.get('routing_layers')}, top allowed {TOP_LAYER}")
    utilization = float(settings.get("target_utilization", "nan")) * 100
    report.line("settings.utilization", abs(utilization - target["utilization"]) < 0.01,
                f"flow aims at {utilization:.1f}%, target {target['utilization']:.1f}%")
    chains = int(settings.get("scan_chains", "-1"))
    report.line("settings.scan_chains", chains == target["scan_chains"],
                f"flow stitches {chains}, target {target['scan_chains']}")
    halo = float(settings.get("macro_halo", "0"))
    report.line("settings.macro_halo", halo > 0, f"{halo} um around every SRAM")


def utilization(design, masters, settings):
    die = design["die"]
    margin_x = float(settings["die_margin_x"])
    margin_y = float(settings["die_margin_y"])
    core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']} ({name})")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    return 100.0 * used / core, core


def check_utilization(report, floorplan, design, masters, settings, target):
    value, core = utilization(floorplan, masters, settings)
    scan = [n for n, c in floorplan["components"].items() if c["master"].startswith("SDF")]
    report.line("utilization.floorplan",
                abs(value - target["utilization"]) <= UTILIZATION_TOLERANCE and not scan,
                f"{value:.2f}% of a {core:.1f} um2 core, target {target['utilization']:.1f} "
                f"+- {UTILIZATION_TOLERANCE}" + (f", but {len(scan)} scan flops already in" if scan else ""))
    value, core = utilization(design, masters, settings)
    report.line("utilization.placed", value <= PLACED_CEILING,
                f"{value:.2f}% after scan and repair, ceiling {PLACED_CEILING:.0f}%")


def macros_of(design, masters):
    return sorted(name for name, component in design["components"].items()
                  if masters.get(component["master"], {}).get("class", "") == "BLOCK")


def check_macros(report, design, masters, settings):
    macros = macros_of(design, masters)
    report.line("macros.present", len(macros) > 0, f"{len(macros)} SRAMs")
    bad = [f"{name} {design['components'][name]['place'][2] if design['components'][name]['place'] else 'unplaced'}"
           for name in macros
           if design["components"][name]["place"] is None
           or design["components"][name]["place"][2] not in GOOD_ORIENTATIONS]
    report.line("macros.orientation", not bad,
                "every SRAM upright (R0 or MY)" if not bad else "turned: " + ", ".join(bad[:4]))

    halo = float(settings["macro_halo"])
    boxes = {name: master_box(design, masters, name) for name in macros}
    intruders = []
    cells = []
    for name, component in design["components"].items():
        if name in boxes or component["place"] is None:
            continue
        box = master_box(design, masters, name)
        cells.append(box)
        for macro, outline in boxes.items():
            if box[0] < outline[2] + halo - 1e-3 and box[2] > outline[0] - halo + 1e-3 and \
                    box[1] < outline[3] + halo - 1e-3 and box[3] > outline[1] - halo + 1e-3:
                intruders.append(f"{name} at {macro}")
    report.line("macros.keepout", not intruders,
                f"no cell within {halo} um of an SRAM" if not intruders
                else f"{len(intruders)} cells inside: " + ", ".join(intruders[:3]))

    wide = []
    widest = 0.0
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                left, right = (a, b) if a[axis] < b[axis] else (b, a)
                gap = right[axis] - left[axis + 2]
                if gap <= 0:
                    continue
                channel = [0, 0, 0, 0]
                channel[axis], channel[axis + 2] = left[axis + 2], right[axis]
                channel[other], channel[other + 2] = low, high
                if any(boxes[n][axis] < channel[axis + 2] and boxes[n][axis + 2] > channel[axis]
                       and boxes[n][other] < channel[other + 2] and boxes[n][other + 2] > channel[other]
                       for n in names if n not in (first, second)):
                    continue
                occupied = any(channel[0] <= (c[0] + c[2]) / 2 <= channel[2] and
                               channel[1] <= (c[1] + c[3]) / 2 <= channel[3] for c in cells)
                if not occupied:
                    widest = max(widest, gap)
                    if gap > CHANNEL_LIMIT:
                        wide.append(f"{first}/{second} {gap:.2f} um")
    report.line("macros.channels", not wide,
                f"widest empty channel {widest:.2f} um, limit {CHANNEL_LIMIT}" if not wide
                else "too wide: " + ", ".join(wide[:3]))


def pin_edge(design, name):
    pin = design["pins"][name]
    if pin["place"] is None:
        return None
    x, y = pin["place"]
    x0, y0, x1, y1 = design["die"]
    tolerance = 0.5
    if abs(y - y0) < tolerance:
        return "bottom"
    if abs(y - y1) < tolerance:
        return "top"
    if abs(x - x0) < tolerance:
        return "left"
    if abs(x - x1) < tolerance:
        return "right"
    return "inside"


def check_pins(report, design, target):
    signal_pins = [name for name, pin in design["pins"].items() if pin["net"] not in SUPPLY_NETS]
    misplaced = []
    unlisted = []
    sides = {}
    for name in signal_pins:
        wanted = [edge for edge, patterns in target["pin_edges"].items()
                  if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        edge = pin_edge(design, name)
        sides.setdefault(edge, []).append(name)
        if not wanted:
            unlisted.append(name)
        elif edge != wanted[0]:
            misplaced.append(f"{name} on {edge}, wanted {wanted[0]}")
    report.line("pins.sides", not misplaced and not unlisted and signal_pins,
                f"{len(signal_pins)} pins on their edges" if not misplaced and not unlisted
                else "; ".join((misplaced + [f'{n} has no edge' for n in unlisted])[:4]))

    x0, y0, x1, y1 = design["die"]
    if target["pin_corner"] == "bottom_right":
        south = [design["pins"][n]["place"][0] for n in sides.get("bottom", [])]
        east = [design["pins"][n]["place"][1] for n in sides.get("right", [])]
        passed = south and east and min(south) > (x0 + x1) / 2 and max(east) < (y0 + y1) / 2
        detail = (f"south pins from x {min(south):.1f}, east pins up to y {max(east):.1f}"
                  if south and east else "no south or east pins")
    else:
        ingress = [design["pins"][n]["place"][0] for n in sides.get("bottom", [])
                   if fnmatch.fnmatchcase(n, "in_*")]
        egress = [design["pins"][n]["place"][0] for n in sides.get("bottom", [])
                  if fnmatch.fnmatchcase(n, "out_*")]
        middle = (x0 + x1) / 2
        passed = ingress and egress and max(ingress) < middle < min(egress)
        detail = (f"ingress {min(ingress):.1f}..{max(ingress):.1f}, egress {min(egress):.1f}..{max(egress):.1f}"
                  if ingress and egress else "no ingress or egress pins")
    report.line("pins.corner", bool(passed), detail)


def check_layers(report, design):
    layers = set()
    for pin in design["pins"].values():
        layers.update(pin["layers"])
    high = sorted(layer for layer in layers | design["wire_layers"] | design["special_layers"]
                  if layer_index(layer) > layer_index(TOP_LAYER))
    report.line("layers", not high,
                f"pins, wires and grid on M1 to {TOP_LAYER}" if not high else "above " + TOP_LAYER + ": " + ", ".join(high))


def check_scan(report, design, target):
    components = design["components"]
    pin_nets = {}
    loads = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            loads.setdefault(net, []).append((owner, pin))
    for name, pin in design["pins"].items():
        if pin["net"]:
            pin_nets[("PIN", name)] = pin["net"]

    def master(owner):
        return components[owner]["master"] if owner in components else ""

    # Spare cells (spare_*) stay out of scan, with every input tied low.
    flops = sorted(n for n, c in components.items()
                   if c["master"].startswith("SDF") and not n.startswith("spare_"))
    plain = sorted(n for n, c in components.items()
                   if re.match(r"DFF", c["master"]) and not n.startswith("spare_"))

    def next_elements(net, seen):
        found = []
        for owner, pin in loads.get(net, []):
            kind = master(owner)
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
            elif kind.startswith("SDF") and pin == "SI":
                found.append(("flop", owner))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("latch", owner))
            elif re.match(r"(BUF|(CK)?INV|HB)", kind) and owner not in seen:
                seen.add(owner)
                out = pin_nets.get((owner, "Y"))
                if out:
                    found.extend(next_elements(out, seen))
        return found

    chains = []
    visited = set()
    problems = []
    ports = sorted((n for n in design["pins"] if n.startswith("scan_in")),
                   key=lambda n: int(re.sub(r"\D", "", n) or 0))
    for port in ports:
        net = pin_nets.get(("PIN", port))
        length = 0
        ended = None
        while net:
            steps = [s for s in next_elements(net, set()) if s[1] not in visited]
            if len(steps) != 1:
                problems.append(f"{port} branches or stops after {length} ({len(steps)} ways)")
                break
            kind, owner = steps[0]
            if kind == "port":
                ended = owner
                break
            visited.add(owner)
            if kind == "flop":
                length += 1
            net = pin_nets.get((owner, "QN" if kind == "flop" else "Q"))
        if ended:
            chains.append((port, ended, length))
    report.line("scan.chains", len(chains) == target["scan_chains"] and not problems,
                f"{len(chains)} chains, target {target['scan_chains']}: "
                + ", ".join(f"{a}->{b} {n}" for a, b, n in chains)
                + ("" if not problems else "; " + "; ".join(problems[:3])))
    missing = [f for f in flops if f not in visited]
    report.line("scan.coverage", flops and not missing and not plain,
                f"{len(flops)} scan flops, {len(missing)} off the chains, {len(plain)} without scan"
                + ("" if not missing else ", such as " + missing[0]))

    # nets that scan_en reaches through buffers and inverters, with their
    # polarity; every SE must see it true
    polarity = {}
    frontier = [(pin_nets.get(("PIN", "scan_en")), 0)]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net in polarity:
            continue
        polarity[net] = inverted
        for owner, pin in loads.get(net, []):
            if owner == "PIN" or pin != "A":
                continue
            if re.match(r"(BUF|HB)", master(owner)):
                frontier.append((pin_nets.get((owner, "Y")), inverted))
            elif re.match(r"(CK)?INV", master(owner)):
                frontier.append((pin_nets.get((owner, "Y")), 1 - inverted))

    gates = sorted(n for n, c in components.items() if c["master"].startswith("ICG"))
    unreached = [owner for owner in flops + gates if polarity.get(pin_nets.get((owner, "SE"))) != 0]
    report.line("scan.enable", not unreached,
                "scan_en reaches every SE" if not unreached
                else f"{len(unreached)} SE pins off scan_en, such as {unreached[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="the level's flow setup.tcl")
    parser.add_argument("--variant", default="released", help="the variant whose settings count")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the kit's")
    arguments = parser.parse_args()

    report = Report()
    try:
        lefs = arguments.lef
        if not lefs:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
            lefs += [os.path.join(platform, f"{m}.lef") for m in ("fakeram_256x64", "fakeram_256x128")]
        masters = read_lef(lefs)
        settings = read_settings(arguments.settings, arguments.variant)
        design = read_def(arguments.def_file)
        floorplan = read_def(arguments.floorplan)
        target = TARGETS[arguments.level]
        check_settings(report, settings, target)
        check_utilization(report, floorplan, design, masters, settings, target)
        check_macros(report, design, masters, settings)
        check_pins(report, design, target)
        check_layers(report, design)
        check_scan(report, design, target)
    except (OSError, KeyError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL read: {type(error).__name__}: {error}")
        return 1
    print(f"floorplan check of {arguments.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
