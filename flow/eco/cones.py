"""Functional comparison of two flat netlists, register by register.

Every register output, input port and macro output gets the same random
word in both netlists, by name; the combinational cells are evaluated on
those words with their Liberty functions; a register, clock gate or output
port whose inputs then differ has a changed fan-in cone. Cell sizes, Vt,
buffers and restructuring leave the words as they are, so only a change of
function shows. Equal words are a hint, not a proof: a wide OR is 1 on
nearly every random input, and rare combinations (a delta of zero in a
beat that is packed) may never be drawn, so words are drawn at several
densities. A caller that reuses one net for another should prove it
(exhaustive_equal, for small supports) or ask for the same leaves in both
fan-ins (supports). The equivalence check of the patched netlist is the
proof of the whole.
"""

import glob
import gzip
import hashlib
import re
import sys

# Four segments of 256 patterns: the leaves are 1 with probability 1/2,
# 1/16, 15/16 and 1/64, so that wide ORs and ANDs, such as a test of a
# 16-bit delta against zero, see both values in some of them.
SEGMENT = 256
SEGMENTS = ((1, "and"), (4, "and"), (4, "or"), (6, "and"))
WIDTH = SEGMENT * len(SEGMENTS)
MASK = (1 << WIDTH) - 1


def read_functions(flow_home):
    """{cell base name: {output pin: python expression}} from the kit's TT Liberty."""
    functions = {}
    pattern = flow_home + "/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"
    files = [f for f in glob.glob(pattern) if "FAKE" not in f]
    if not files:
        raise SystemExit("cones: no Liberty under " + pattern)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = base_name(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def python_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z(~]", re.sub(r"\s*([&|^])\s*", r"\1", text)):
        raise SystemExit("cones: implicit product in Liberty function %r" % text)
    return compile(text.strip(), "<liberty>", "eval")


def _random(key, count):
    digest = b""
    counter = 0
    while len(digest) * 8 < count:
        digest += hashlib.sha256(("%s#%d" % (key, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest, "big") & ((1 << count) - 1)


def leaf_word(key):
    word = 0
    for index, (draws, kind) in enumerate(SEGMENTS):
        value = _random("%s/%d/0" % (key, index), SEGMENT)
        for draw in range(1, draws):
            other = _random("%s/%d/%d" % (key, index, draw), SEGMENT)
            value = value & other if kind == "and" else value | other
        word |= value << (index * SEGMENT)
    return word


def leaf_key(netlist, net):
    """The name of a leaf, the same in every netlist: an undriven net, a
    port or a register's output pin; None for a net that logic drives."""
    driver = netlist.driver.get(net)
    if driver is None:
        return "UNDRIVEN:" + net
    if driver[0] == "PORT":
        return "P:" + driver[1]
    if netlist.is_sequential(driver[0]):
        return "S:%s/%s" % driver
    return None


class Evaluator:
    """Words of nets. By default every leaf gets its random word; given
    `leaves` (leaf key to word) and `mask`, those words instead."""

    def __init__(self, netlist, functions, leaves=None, mask=None):
        self.nl = netlist
        self.functions = functions
        self.memo = {}
        self.leaves = leaves
        self.mask = MASK if mask is None else mask

    def leaf(self, key):
        if self.leaves is None:
            return leaf_word(key)
        return self.leaves[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self._try(current)
            if pending:
                stack.extend(pending)
            else:
                self.memo[current] = value
                stack.pop()
        return self.memo[net]

    def _try(self, net):
        if net == "1'b0":
            return 0, None
        if net == "1'b1":
            return self.mask, None
        key = leaf_key(self.nl, net)
        if key is not None:
            return self.leaf(key), None
        inst, pin = self.nl.driver[net]
        cell = base_name(self.nl.cells[inst])
        try:
            code = self.functions[cell][pin]
        except KeyError:
            raise SystemExit("cones: no function for %s/%s (%s)" % (inst, pin, cell))
        inputs = self.nl.inputs(inst)
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        values = {p: self.memo[n] for p, n in inputs}
        return eval(code, {}, values) & self.mask, None


def supports(netlist):
    """A function giving the leaves (register outputs, ports, undriven nets)
    in a net's fan-in, as a frozenset, memoised."""
    memo = {}

    def support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = frozenset()
                stack.pop()
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                memo[current] = frozenset([key])
                stack.pop()
                continue
            inputs = [n for _, n in netlist.inputs(netlist.driver[current][0])]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs])
            stack.pop()
        return memo[net]

    return support


def exhaustive_equal(first, first_net, second, second_net, functions, keys):
    """Whether two nets are equal on every assignment of the given leaves
    (which must hold both nets' supports): a proof, for small supports."""
    keys = sorted(keys)
    count = 1 << len(keys)
    mask = (1 << count) - 1
    leaves = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, count, period):
            pattern |= block << start
        leaves[key] = pattern & mask
    one = Evaluator(first, functions, leaves, mask).net(first_net)
    two = Evaluator(second, functions, leaves, mask).net(second_net)
    return one == two


def sink_words(netlist, functions):
    """{sink key: tuple of its input words}; clock pins left out. A clock
    gate is keyed by the registers it clocks, since synthesis numbers
    gates anew."""
    evaluator = Evaluator(netlist, functions)
    sinks = {}
    for inst in netlist.cells:
        if not netlist.is_sequential(inst):
            continue
        key = inst
        if netlist.cells[inst].startswith("ICG"):
            gclk = netlist.conns[inst]["GCLK"]
            key = "ICG:" + ",".join(sorted(load[0] for load in netlist.loads.get(gclk, [])))
        sinks[key] = tuple((pin, evaluator.net(net)) for pin, net in netlist.inputs(inst)
                           if pin not in ("CLK", "clk", "SE", "SI"))
    for port, direction in netlist.ports.items():
        if direction == "output":
            sinks["PORT:" + port] = evaluator.net(port)
    return sinks


def compare(old, new, functions):
    old_words = sink_words(old, functions)
    new_words = sink_words(new, functions)
    added = sorted(k for k in new_words if k not in old_words)
    removed = sorted(k for k in old_words if k not in new_words)
    changed = sorted(k for k in new_words if k in old_words and old_words[k] != new_words[k])
    return added, removed, changed
