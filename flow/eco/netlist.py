"""Flat gate-level netlists for the ECO scripts.

Reads the structural Verilog that synthesis and the layout tool write (one
module, named pin connections, escaped names) and the cells' pin
directions from their LEF, and gives each net its driver and loads.
"""

import re
import sys

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "ASYNC")


def read_lef_pins(paths):
    """Pin directions of every macro: {cell: {pin: 'INPUT'|'OUTPUT'|'INOUT'}}."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[().,;\[\]:{}]")


def bits_fill(bits):
    return "0"


def _name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.cells = {}        # instance -> cell type
        self.conns = {}        # instance -> {pin: net}
        self.ports = {}        # port bit -> 'input' | 'output'
        self.port_buses = {}   # base -> (msb, lsb, direction)
        self.module = None
        self._read(path)
        self._index()

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            body = statement.strip()
            if not body:
                continue
            words = body.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                self.module = body.split()[1].split("(")[0]
                continue
            if keyword in ("endmodule",):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = match.group(3) if match else rest
                for name in [n.strip() for n in names.split(",") if n.strip()]:
                    name = _name(name)
                    if keyword == "wire":
                        continue
                    if match:
                        msb, lsb = int(match.group(1)), int(match.group(2))
                        self.port_buses[name] = (msb, lsb, keyword)
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            self.ports["%s[%d]" % (name, bit)] = keyword
                    else:
                        self.ports[name] = keyword
                continue
            if keyword == "assign":
                raise SystemExit("%s: assign statements are not read: %s" % (path, body[:80]))
            if keyword.startswith("endmodule"):
                continue
            tokens = TOKEN.findall(body)
            if len(tokens) < 3 or tokens[2] != "(":
                raise SystemExit("%s: unread statement: %s" % (path, body[:120]))
            cell, inst = tokens[0], _name(tokens[1])
            conns = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    assert tokens[position + 2] == "(", body[:120]
                    depth = 1
                    position += 3
                    net_tokens = []
                    while depth:
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net_tokens.append(token)
                        position += 1
                    if net_tokens:
                        for bit_pin, net in self._connection(pin, net_tokens, body):
                            conns[bit_pin] = net
                position += 1
            self.cells[inst] = cell
            self.conns[inst] = conns

    def _connection(self, pin, tokens, body):
        """(pin, net) pairs of one connection; a concatenation gives the
        pin's bits, most significant first."""
        if tokens[0] != "{":
            return [(pin, self._net("".join(tokens), body))]
        parts = [t for t in tokens[1:-1] if t != ","]
        nets = []
        for part in parts:
            match = re.match(r"(\d+)'[bB]([01]+)$", part)
            if match:
                width, bits = int(match.group(1)), match.group(2).rjust(int(match.group(1)), bits_fill(match.group(2)))
                nets.extend("1'b" + bit for bit in bits[-width:])
            else:
                nets.append(self._net(_name(part), body))
        count = len(nets)
        return [("%s[%d]" % (pin, count - 1 - index), net) for index, net in enumerate(nets)]

    def _net(self, text, body):
        if "{" in text or ":" in text:
            raise SystemExit("%s: unread connection %s in %s" % (self.path, text, body[:80]))
        match = re.match(r"(\d+)'[bB]([01])$", text)
        if match:
            return "1'b" + match.group(2)
        if text in self.port_buses:
            raise SystemExit("%s: whole bus %s connected in %s" % (self.path, text, body[:80]))
        return text

    def direction(self, inst, pin):
        cell = self.cells[inst]
        try:
            return self.pins[cell][pin]
        except KeyError:
            raise SystemExit("%s: no direction for %s/%s (%s)" % (self.path, inst, pin, cell))

    def _index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        for inst, conns in self.conns.items():
            for pin, net in conns.items():
                if self.direction(inst, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def is_sequential(self, inst):
        return self.cells[inst].startswith(SEQUENTIAL_PREFIXES)

    def inputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.conns[inst].items())
                if self.direction(inst, pin) != "OUTPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.conns[inst].items())
                if self.direction(inst, pin) == "OUTPUT"]


def kit_lefs(flow_home):
    base = flow_home + "/platforms/asap7/lef/"
    return [base + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + \
        [base + "fakeram_256x64.lef", base + "fakeram_256x128.lef"]
