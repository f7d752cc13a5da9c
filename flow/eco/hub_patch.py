"""Functional patch of a routed partition from a resynthesised netlist.

The registers whose fan-in cone changed between the old and the new
synthesis, and the registers that are new, get their cones from the new
netlist. A net of a cone that the routed netlist already has is taken from
it: the same word on every random input (cones.py) and either the same
registers and ports in its fan-in or equality on every assignment of them;
every other cell of the cone is added. Old cones that then drive
nothing are swept. New registers become scan flops of the same drive,
clocked from the clock net of the nearest register on the ungated clock,
and are threaded into the existing scan chains where that adds the least
wire. New cells start at the mean place of what they connect to.

Writes a Tcl script of database edits for the layout stage, the new scan
chain list and a report. The layout stage legalises, routes and checks.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(100000)

import cones
from netlist import Netlist, kit_lefs, read_lef_pins

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_def_places(path):
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def tcl_quote(name):
    """A name as the database holds it: brackets escaped, as the layout
    tool stores the escaped names of the netlist."""
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="synthesised netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--chains", required=True, help="scan chain list of the routed database")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--exhaustive-leaves", type=int, default=16,
                        help="largest support proved by trying every assignment")
    parser.add_argument("--leaf-limit", type=int, default=12, help="new registers on one new clock leaf, at most")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pins = read_lef_pins(kit_lefs(flow_home))
    functions = cones.read_functions(flow_home)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    layout = Netlist(args.layout, pins)
    places = read_def_places(args.def_file)
    report = []

    added, removed, changed = cones.compare(old, new, functions)
    bad = [k for k in added + removed + changed if k.startswith(("ICG:", "PORT:"))]
    if removed or bad:
        raise SystemExit("hub_patch: only registers may change or be added; removed %s, others %s"
                         % (removed[:5], bad[:5]))
    for name in changed:
        if name not in layout.cells:
            raise SystemExit("hub_patch: changed register %s is not in the routed netlist" % name)
    for name in added:
        if name in layout.cells:
            raise SystemExit("hub_patch: new register %s is already in the routed netlist" % name)
    report.append("changed registers: %d" % len(changed))
    report.append("new registers: %d" % len(added))

    # words of every routed net, for reuse
    evaluator = cones.Evaluator(layout, functions)
    new_evaluator = cones.Evaluator(new, functions)
    layout_support = cones.supports(layout)
    new_support = cones.supports(new)
    reuse = {}
    for net, driver in layout.driver.items():
        inst, pin = driver
        if inst == "PORT":
            continue
        cell = layout.cells[inst]
        if cell.startswith(("TIE", "ICG")) or net.startswith("clknet"):
            continue
        rank = 0 if layout.is_sequential(inst) or not re.match(r"(BUF|HB)", cell) else 1
        word = evaluator.net(net)
        if word in (0, cones.MASK):
            continue
        reuse.setdefault(word, []).append((rank, net))
    for candidates in reuse.values():
        candidates.sort()
    proofs = {"same leaves": 0, "exhaustive": 0, "refused": 0}

    def reusable(net):
        """A routed net equal to the new netlist's net: equal words, and
        either the same leaves in both fan-ins or equality on every
        assignment of their leaves."""
        for _, routed in reuse.get(new_evaluator.net(net), ()):
            mine, theirs = new_support(net), layout_support(routed)
            if mine == theirs:
                proofs["same leaves"] += 1
                return routed
            union = mine | theirs
            if len(union) <= args.exhaustive_leaves and \
                    cones.exhaustive_equal(new, net, layout, routed, functions, union):
                proofs["exhaustive"] += 1
                return routed
            proofs["refused"] += 1
        return None

    edits = []
    created = {}       # new-netlist net -> routed net name
    new_cells = []     # (name, master)
    new_nets = []
    connections = []   # (inst, pin, net)
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s%s_%d" % (args.prefix, kind, counter[0])

    # new registers first: their outputs are leaves of the cones
    register_names = {}
    for name in added:
        cell = new.cells[name]
        base = cones.base_name(cell)
        if base not in SCAN_TWIN:
            raise SystemExit("hub_patch: no scan twin for %s (%s)" % (name, cell))
        master = SCAN_TWIN[base] + cell[len(base):]
        new_cells.append((name, master))
        register_names[name] = master
        for pin, net in new.outputs(name):
            routed = new_name("net")
            new_nets.append(routed)
            created[net] = routed
            connections.append((name, pin, routed))

    def resolve(net):
        if net in created:
            return created[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit("hub_patch: constant %s in a cone; not handled" % net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("hub_patch: undriven net %s in the new netlist" % net)
        inst, pin = driver
        if inst != "PORT" and new.is_sequential(inst) and inst not in added:
            if inst not in layout.cells:
                raise SystemExit("hub_patch: register %s is not in the routed netlist" % inst)
            routed = layout.conns[inst].get(pin)
            if routed is None:
                raise SystemExit("hub_patch: %s/%s is unconnected in the routed netlist" % (inst, pin))
            created[net] = routed
            return routed
        routed = reusable(net)
        if routed is not None:
            created[net] = routed
            return routed
        if inst == "PORT":
            raise SystemExit("hub_patch: port %s feeds a cone but its net has no match" % pin)
        # copy the cell
        name = new_name("cell")
        new_cells.append((name, new.cells[inst]))
        for out_pin, out_net in new.outputs(inst):
            routed = new_name("net")
            new_nets.append(routed)
            created[out_net] = routed
            connections.append((name, out_pin, routed))
        for in_pin, in_net in new.inputs(inst):
            connections.append((name, in_pin, resolve(in_net)))
        return created[net]

    disconnect = []
    for name in changed + added:
        for pin, net in new.inputs(name):
            if pin in ("CLK", "clk"):
                continue
            routed = resolve(net)
            if name in changed:
                old_net = layout.conns[name].get(pin)
                if old_net == routed:
                    continue
                disconnect.append((name, pin, old_net))
            connections.append((name, pin, routed))

    # sweep: routed cells left without loads
    loads = {net: list(items) for net, items in layout.loads.items()}
    for name, pin, net in disconnect:
        loads[net] = [l for l in loads.get(net, []) if l != (name, pin)]
    for name, pin, net in connections:
        loads.setdefault(net, []).append((name, pin))
    swept = []
    queue = [net for _, _, net in disconnect]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        inst = driver[0]
        if inst in swept or layout.is_sequential(inst):
            continue
        if any(loads.get(out) for _, out in layout.outputs(inst)):
            continue
        swept.append(inst)
        for pin, in_net in layout.inputs(inst):
            loads[in_net] = [l for l in loads.get(in_net, []) if l != (inst, pin)]
            queue.append(in_net)

    # start places: existing cells fixed, new ones at the mean of their
    # neighbours, a few rounds
    neighbours = {}
    net_members = {}
    for name, pin, net in connections:
        net_members.setdefault(net, set()).add(name)
    for net, members in net_members.items():
        others = set(members)
        driver = layout.driver.get(net)
        if driver and driver[0] != "PORT":
            others.add(driver[0])
        for load in layout.loads.get(net, []):
            if load[0] != "PORT" and load[0] not in swept:
                others.add(load[0])
        for member in members:
            neighbours.setdefault(member, set()).update(others - {member})
    new_names = [name for name, _ in new_cells]
    core_center = (sum(p[0] for p in places.values()) / len(places), sum(p[1] for p in places.values()) / len(places))
    estimate = {name: core_center for name in new_names}
    for _ in range(30):
        for name in new_names:
            points = [places.get(n) or estimate.get(n) for n in neighbours.get(name, ())]
            points = [p for p in points if p]
            if points:
                estimate[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # clock and scan enable of each new register from the nearest register
    # on the ungated clock
    ungated = [inst for inst in new.cells if new.is_sequential(inst) and not new.cells[inst].startswith("ICG")
               and new.conns[inst].get("CLK") == args.clock_port and inst in layout.cells and inst in places]
    if not ungated:
        raise SystemExit("hub_patch: no routed register on the ungated clock")

    def nearest(point, candidates):
        return min(candidates, key=lambda n: abs(places[n][0] - point[0]) + abs(places[n][1] - point[1]))

    # Each group of new registers near one clock leaf gets a leaf buffer of
    # its own, of the same master and on the same parent net as that leaf's
    # and beside it, so that the released registers on the leaf keep their
    # load and nearly their arrival; at most --leaf-limit registers a group.
    groups = {}
    for name in added:
        free = [n for n in ungated if len(groups.get(layout.conns[n]["CLK"], [])) < args.leaf_limit]
        source = nearest(estimate[name], free)
        groups.setdefault(layout.conns[source]["CLK"], []).append(name)
    clock_nets = []
    for leaf, members in sorted(groups.items()):
        driver = layout.driver.get(leaf)
        if driver is None or driver[0] == "PORT" or not re.match(r"BUF", layout.cells[driver[0]]):
            raise SystemExit("hub_patch: clock leaf %s has no buffer driving it" % leaf)
        leaf_buffer = driver[0]
        parent = layout.inputs(leaf_buffer)[0][1]
        buffer_name = new_name("clkbuf")
        net = new_name("clknet")
        new_nets.append(net)
        clock_nets.append(net)
        new_cells.append((buffer_name, layout.cells[leaf_buffer]))
        # beside the released leaf buffer, so that the parent net gains a
        # pin and hardly any wire; the new leaf net carries the distance
        estimate[buffer_name] = places[leaf_buffer]
        connections.append((buffer_name, layout.inputs(leaf_buffer)[0][0], parent))
        connections.append((buffer_name, driver[1], net))
        for name in members:
            connections.append((name, "CLK", net))
            report.append("register %s on new leaf %s, beside %s (%s)" % (name, net, leaf_buffer, leaf))
    for name in added:
        nearest_register = nearest(estimate[name], ungated)
        connections.append((name, "SE", layout.conns[nearest_register]["SE"]))

    # scan chains
    chains = read_chains(args.chains)
    rise_links = []
    for chain in chains:
        members = chain["members"]
        for index in range(len(members) - 1):
            a, b = members[index], members[index + 1]
            if a["edge"] == "rise" and b["edge"] == "rise" and a["name"] in places and b["name"] in places:
                rise_links.append((chain["index"], index))
    groups = split_groups(sorted(added, key=lambda n: (estimate[n][0], estimate[n][1])), len(chains))
    used = set()
    for group in groups:
        if not group:
            continue
        first, last = estimate[group[0]], estimate[group[-1]]
        best = None
        for chain_index, index in rise_links:
            if chain_index in used and len(used) < len(chains):
                continue
            members = chains[chain_index]["members"]
            a, b = places[members[index]["name"]], places[members[index + 1]["name"]]
            cost = dist(a, first) + dist(last, b) - dist(a, b)
            if best is None or cost < best[0]:
                best = (cost, chain_index, index)
        _, chain_index, index = best
        used.add(chain_index)
        members = chains[chain_index]["members"]
        a, b = members[index]["name"], members[index + 1]["name"]
        link_net = layout.conns[b]["SI"]
        disconnect.append((b, "SI", link_net))
        previous = link_net
        for name in group:
            connections.append((name, "SI", previous))
            previous = [c[2] for c in connections if c[0] == name and c[1] == "QN"][0]
        connections.append((b, "SI", previous))
        inserted = [{"name": n, "cell": register_names[n], "edge": "rise"} for n in group]
        chains[chain_index]["members"][index + 1:index + 1] = inserted
        report.append("scan chain %d: %d new flops between %s and %s" % (chain_index, len(group), a, b))

    write_chains(args.chains_out, chains)

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/eco/hub_patch.py from %s and %s; do not edit\n"
                  % (os.path.basename(args.old), os.path.basename(args.new)))
        for name, pin, net in disconnect:
            out.write("eco_disconnect %s %s\n" % (tcl_quote(name), pin))
        for name in swept:
            out.write("eco_remove %s\n" % tcl_quote(name))
        for net in new_nets:
            out.write("eco_net %s\n" % tcl_quote(net))
        for net in clock_nets:
            out.write("eco_clock_net %s\n" % tcl_quote(net))
        for name, master in new_cells:
            x, y = estimate[name]
            out.write("eco_cell %s %s %d %d\n" % (tcl_quote(name), master, x, y))
        for name, pin, net in connections:
            out.write("eco_connect %s %s %s\n" % (tcl_quote(name), pin, tcl_quote(net)))

    report.append("cells added: %d (%d registers)" % (len(new_cells), len(added)))
    report.append("cells removed: %d" % len(swept))
    report.append("routed nets reused in cones: %d" % len(set(net for _, _, net in connections) - set(new_nets)))
    report.append("reuse: %d with the same leaves, %d proved on every assignment, %d refused"
                  % (proofs["same leaves"], proofs["exhaustive"], proofs["refused"]))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        for name, master in new_cells:
            out.write("added %s %s\n" % (name, master))
        for name in swept:
            out.write("removed %s %s\n" % (name, layout.cells[name]))
        for name in changed:
            out.write("changed %s\n" % name)
    print("\n".join(report))


def dist(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def split_groups(items, count):
    size = int(math.ceil(len(items) / float(count))) if items else 0
    return [items[i * size:(i + 1) * size] for i in range(count)]


def read_chains(path):
    chains = []
    header = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                header.append(line.rstrip("\n"))
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "members": []})
                continue
            chain, position, name, cell, edge = words
            chains[int(chain)]["members"].append({"name": name.replace("\\", ""), "cell": cell, "edge": edge})
    chains[0]["header"] = header
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        for line in chains[0].get("header", []):
            out.write(line + "\n")
        for chain in chains:
            out.write("chain %d %s %s %d\n" % (chain["index"], chain["in"], chain["out"], len(chain["members"])))
            for position, member in enumerate(chain["members"]):
                out.write("%d %d %s %s %s\n" % (chain["index"], position, escape(member["name"]),
                                               member["cell"], member["edge"]))


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    main()
