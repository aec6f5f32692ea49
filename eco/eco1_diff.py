#!/usr/bin/env python3
# ============================================================================
# eco1_diff.py : changed registers and cones between two netlists
# ============================================================================

import argparse
import collections
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 256
MASK = (1 << WIDTH) - 1
ROUNDS = 16


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.direction = collections.defaultdict(dict)
        self.function = collections.defaultdict(dict)
        self.sequential = set()
        self.gates = set()
        self.buffers = set()
        self.evaluate = {}
        self.inputs = {}
        self.covers = {}

    def read(self, path):
        cell = None
        depth = 0
        groups = []
        with open(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2).strip()
                    groups.append((depth, match.group(1), match.group(2).strip()))
                elif re.match(r"\s*(ff|latch)\s*\(", text) and cell:
                    self.sequential.add(cell)
                elif "clock_gating_integrated_cell" in text and cell:
                    self.gates.add(cell)
                inside = groups and groups[-1][1] in ("pin", "bus")
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                if match and inside:
                    self.direction[cell].setdefault(groups[-1][2].split("[")[0], match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                if match and inside:
                    self.function[cell][groups[-1][2]] = match.group(1)
                depth += text.count("{") - text.count("}")
                while groups and groups[-1][0] >= depth:
                    groups.pop()

    # Output functions as Python expressions on WIDTH-bit words
    def finish(self):
        for cell, pins in self.direction.items():
            if cell in self.sequential or cell.startswith("RM_"):
                continue
            inputs = sorted(p for p, d in pins.items() if d == "input")
            outputs = sorted(p for p, d in pins.items() if d == "output")
            if cell in self.gates:
                self.evaluate[cell] = {"GCLK": compile("CLK & (GATE | SCE)", cell, "eval")}
                self.inputs[cell] = ["CLK", "GATE", "SCE"]
                continue
            table = {}
            for pin in outputs:
                function = self.function[cell].get(pin)
                if function is None:
                    continue
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                text = "MASK" if text.strip() == "1" else text
                table[pin] = compile("(%s) & MASK" % text, cell, "eval")
            self.evaluate[cell] = table
            self.inputs[cell] = inputs
            if len(inputs) == 1 and len(outputs) == 1 and self.function[cell].get(outputs[0]) == inputs[0]:
                self.buffers.add(cell)


    # Rows of the on-set of one output, for a BLIF cover
    def cover(self, cell, pin):
        if (cell, pin) not in self.covers:
            inputs = self.inputs[cell]
            rows = []
            for values in itertools.product((0, 1), repeat=len(inputs)):
                scope = dict(zip(inputs, values))
                scope["MASK"] = 1
                if eval(self.evaluate[cell][pin], {}, scope) & 1:
                    rows.append("".join(str(v) for v in values))
            self.covers[(cell, pin)] = rows
        return self.covers[(cell, pin)]


# ----------------------------------------------------------------------------
# Flat structural netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.=]")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.parse(path)
        self.connect()
        self.order()

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(re.sub(r"[_xzXZ]", "0", value[1:]), base)
                result.extend("1'b%d" % ((number >> k) & 1) for k in reversed(range(int(size))))
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    result.extend("%s[%d]" % (token, k) for k in range(high, low + step, step))
                    index += 6
                else:
                    result.append("%s[%s]" % (token, tokens[index + 2]))
                    index += 4
                continue
            width = self.widths.get(token)
            if width:
                step = -1 if width[0] >= width[1] else 1
                result.extend("%s[%d]" % (token, k) for k in range(width[0], width[1] + step, step))
            else:
                result.append(token)
            index += 1
        return result

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def statement(self, tokens):
        if not tokens or tokens[0] == "module":
            return
        head = tokens[0]
        if head in ("input", "output", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                self.widths[name] = width
                if head == "input":
                    self.inputs.append(name)
                elif head == "output":
                    self.outputs.append(name)
        elif head == "assign":
            split = tokens.index("=")
            for target, source in zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])):
                self.alias[target] = source
        else:
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] != ".":
                    index += 1
                    continue
                depth = 0
                stop = index + 3
                while tokens[stop] != ")" or depth:
                    depth += {"(": 1, ")": -1}.get(tokens[stop], 0)
                    stop += 1
                pins[tokens[index + 1]] = self.bits(tokens[index + 3:stop])
                index = stop + 1
            self.cells[tokens[1]] = (head, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connect(self):
        library = self.library
        self.driver = {}
        self.cell_inputs = {}
        self.cell_outputs = {}
        self.kind = {}
        for port in self.inputs:
            for bit in self.bits([port]):
                self.driver[self.resolve(bit)] = ("in", bit)
        for name, (cell_type, pins) in self.cells.items():
            directions = library.direction.get(cell_type)
            if directions is None:
                raise SystemExit("FAIL cell type %s of %s is in no Liberty file" % (cell_type, name))
            if cell_type.startswith("RM_"):
                self.kind[name] = "macro"
            elif cell_type in library.sequential and cell_type not in library.gates:
                self.kind[name] = "flop"
            elif cell_type in library.buffers:
                self.kind[name] = "buffer"
            else:
                self.kind[name] = "logic"
            inputs = []
            outputs = []
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit("FAIL pin %s of %s (%s) has no direction" % (pin, name, cell_type))
                for offset, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else "%s[%d]" % (pin, offset)
                    net = self.resolve(net)
                    if direction == "output":
                        outputs.append((label, net))
                        self.driver[net] = ("cell", name, label)
                    else:
                        inputs.append((label, net))
            self.cell_inputs[name] = sorted(inputs)
            self.cell_outputs[name] = sorted(outputs)
        self.port_nets = [(bit, self.resolve(bit)) for port in self.outputs for bit in self.bits([port])]

    # A net seen through buffers
    def source(self, net):
        while True:
            driver = self.driver.get(net)
            if not driver or driver[0] != "cell" or self.kind[driver[1]] != "buffer":
                return net
            net = self.cell_inputs[driver[1]][0][1]

    def logic_driver(self, net):
        driver = self.driver.get(self.source(net))
        if driver and driver[0] == "cell" and self.kind[driver[1]] == "logic":
            return driver[1]
        return None

    def order(self):
        logic = [c for c, k in self.kind.items() if k == "logic"]
        pending = {}
        users = collections.defaultdict(list)
        for cell in logic:
            drivers = {self.logic_driver(n) for _, n in self.cell_inputs[cell]} - {None}
            pending[cell] = len(drivers)
            for driver in drivers:
                users[driver].append(cell)
        ready = collections.deque(c for c in logic if pending[c] == 0)
        self.topological = []
        while ready:
            cell = ready.popleft()
            self.topological.append(cell)
            for user in users[cell]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(self.topological) != len(logic):
            raise SystemExit("FAIL combinational loop, %d cells unordered" % (len(logic) - len(self.topological)))

    # Registers by the RTL name that synthesis gives them, type suffix removed
    def register_names(self):
        names = {}
        for cell, kind in self.kind.items():
            if kind == "flop" and cell.startswith("\\"):
                names[cell[1:].split("$")[0]] = cell
        return names


# ----------------------------------------------------------------------------
# Simulation words
# ----------------------------------------------------------------------------
# Each word of a leaf has its own density of ones, from 1/16 to 15/16, so
# that conditions gated by many terms are still exercised
def word(key, round_number=0):
    generator = random.Random(repr((key, round_number)))
    value = generator.getrandbits(WIDTH)
    for _ in range(generator.choice((0, 0, 1, 2, 3))):
        if generator.getrandbits(1):
            value &= generator.getrandbits(WIDTH)
        else:
            value |= generator.getrandbits(WIDTH)
    return value


def simulate(netlist, register_key, round_number=0):
    values = {}

    def value(net):
        net = netlist.source(net)
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            result = MASK if net == "1'b1" else 0 if net == "1'b0" else word(("open", net), round_number)
        elif driver[0] == "in":
            result = word(("in", driver[1]), round_number)
        elif netlist.kind[driver[1]] == "flop":
            result = word(("register", register_key[driver[1]], driver[2]), round_number)
        elif netlist.kind[driver[1]] == "macro":
            result = word(("macro", driver[1], driver[2]), round_number)
        else:
            raise SystemExit("FAIL net %s read before its driver" % net)
        values[net] = result
        return result

    library = netlist.library
    for cell in netlist.topological:
        scope = {pin: value(net) for pin, net in netlist.cell_inputs[cell]}
        scope["MASK"] = MASK
        table = library.evaluate[netlist.cells[cell][0]]
        for pin, net in netlist.cell_outputs[cell]:
            values[net] = eval(table[pin], {}, scope) if pin in table else word(("opaque", cell, pin), round_number)
    return value


# ----------------------------------------------------------------------------
# Equivalence by ABC
# ----------------------------------------------------------------------------
# Logic of both netlists as BLIF, with one input for each matched register,
# macro pin and port, so that the two sides share their leaves
class Blif:
    def __init__(self, netlists, register_keys):
        self.netlists = netlists
        self.register_keys = register_keys
        self.inputs = {}
        self.names = [{}, {}]
        self.lines = [[], []]

    def leaf(self, side, net):
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        if driver is None:
            key = ("const", net) if net in ("1'b0", "1'b1") else ("open", side, net)
        elif driver[0] == "in":
            key = ("in", driver[1])
        elif netlist.kind[driver[1]] == "flop":
            key = ("register", self.register_keys[side][driver[1]], driver[2])
        elif netlist.kind[driver[1]] == "macro":
            key = ("macro", driver[1], driver[2])
        else:
            return None
        if key not in self.inputs:
            self.inputs[key] = "i%d" % len(self.inputs)
        return self.inputs[key]

    def name(self, side, net):
        net = self.netlists[side].source(net)
        if net not in self.names[side]:
            self.names[side][net] = self.leaf(side, net) or "%s%d" % ("fp"[side], len(self.names[side]))
        return self.names[side][net]

    def gates(self, side, cells):
        netlist = self.netlists[side]
        library = netlist.library
        for cell in cells:
            cell_type = netlist.cells[cell][0]
            nets = dict(netlist.cell_inputs[cell])
            fanins = " ".join(self.name(side, nets[p]) for p in library.inputs[cell_type])
            for pin, net in netlist.cell_outputs[cell]:
                self.lines[side].append(".names %s %s" % (fanins, self.name(side, net)))
                self.lines[side].extend("%s 1" % row if row else "1" for row in library.cover(cell_type, pin))

    def write(self, path, sides, outputs):
        with open(path, "w") as handle:
            handle.write(".model eco1\n")
            handle.write(".inputs %s\n" % " ".join(n for k, n in self.inputs.items() if k[0] != "const"))
            handle.write(".outputs %s\n" % " ".join(o for o, _ in outputs))
            for key, net in self.inputs.items():
                if key == ("const", "1'b0"):
                    handle.write(".names %s\n" % net)
                elif key == ("const", "1'b1"):
                    handle.write(".names %s\n1\n" % net)
            for side in sides:
                handle.write("\n".join(self.lines[side]) + "\n")
            for output, net in outputs:
                handle.write(".names %s %s\n1 1\n" % (net, output))
            handle.write(".end\n")


# Every net of both netlists is an output. ABC's fraig merges the nodes that
# SAT proves equal within its conflict limit, so two nets are equal when
# their outputs reach the same node with the same polarity.
def net_classes(netlists, register_keys, abc):
    blif = Blif(netlists, register_keys)
    for side, netlist in enumerate(netlists):
        blif.gates(side, netlist.topological)
        for net in list(netlist.driver):
            blif.name(side, net)
        for cell, kind in netlist.kind.items():
            if kind in ("flop", "macro"):
                for _, net in netlist.cell_inputs[cell]:
                    blif.name(side, net)
        for _, net in netlist.port_nets:
            blif.name(side, net)
    outputs = sorted(set(blif.names[0].values()) | set(blif.names[1].values()))
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "both.blif")
        result = os.path.join(folder, "fraig.blif")
        blif.write(source, (0, 1), [("o_" + n, n) for n in outputs])
        script = "read_blif %s; strash; fraig -C 2000; write_blif %s" % (source, result)
        run = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise SystemExit("FAIL ABC fraig did not finish: %s" % run.stdout[-2000:])
        drivers = {}
        with open(result) as handle:
            block = None
            for line in handle:
                line = line.strip()
                if line.startswith(".names"):
                    fields = line.split()[1:]
                    block = [fields[:-1], []]
                    drivers[fields[-1]] = block
                elif block is not None and line and not line.startswith("."):
                    block[1].append(line)
                else:
                    block = None

    # Buffers and inverters are followed down to the node they copy
    def base(node):
        polarity = 0
        while node in drivers:
            fanins, rows = drivers[node]
            if len(fanins) == 1 and rows in (["1 1"], ["0 1"]):
                polarity ^= rows == ["0 1"]
                node = fanins[0]
            elif not fanins:
                return ("const", (rows == ["1"]) ^ polarity)
            else:
                break
        return (node, polarity)

    classes = [{net: base("o_" + name) for net, name in blif.names[side].items()} for side in (0, 1)]
    return [lambda net, side=side: classes[side][netlists[side].source(net)] for side in (0, 1)]


# The cones of one endpoint on both sides, checked by ABC's cec with a time
# limit: "equal", "changed" or "open"
def check_pair(netlists, register_keys, nets, abc):
    blif = Blif(netlists, register_keys)
    for side, netlist in enumerate(netlists):
        cells = cone(netlist, [nets[side]])
        blif.gates(side, [c for c in netlist.topological if c in cells])
        blif.name(side, nets[side])
    with tempfile.TemporaryDirectory() as folder:
        paths = [os.path.join(folder, "side%d.blif" % side) for side in (0, 1)]
        for side in (0, 1):
            blif.write(paths[side], (side,), [("o", blif.name(side, nets[side]))])
        run = subprocess.run([abc, "-c", "cec -T 60 %s %s" % tuple(paths)], capture_output=True, text=True)
    if "NOT EQUIVALENT" in run.stdout:
        return "changed"
    if "are equivalent" in run.stdout:
        return "equal"
    return "open"


# ----------------------------------------------------------------------------
# Register correspondence
# ----------------------------------------------------------------------------
# Named registers match by name. The few that synthesis leaves unnamed are
# matched by the words of their inputs, refined until the classes settle.
def correspond(frozen, patched):
    names = [frozen.register_names(), patched.register_names()]
    pairs = {frozen_cell: names[1][name] for name, frozen_cell in names[0].items() if name in names[1]}
    unnamed = [[c for c, k in n.kind.items() if k == "flop" and not c.startswith("\\")] for n in (frozen, patched)]
    keys = [{}, {}]
    for number, (first, second) in enumerate(sorted(pairs.items())):
        keys[0][first] = keys[1][second] = ("pair", number)
    for side, netlist in enumerate((frozen, patched)):
        for cell, kind in netlist.kind.items():
            if kind == "flop" and cell not in keys[side]:
                keys[side][cell] = ("unnamed", netlist.cells[cell][0])
    classes = -1
    while True:
        for side, netlist in enumerate((frozen, patched)):
            value = simulate(netlist, keys[side])
            for cell in unnamed[side]:
                inputs = tuple(value(n) for _, n in netlist.cell_inputs[cell])
                keys[side][cell] = ("unnamed", hash((keys[side][cell], inputs)))
        count = len({keys[s][c] for s in (0, 1) for c in unnamed[s]})
        if count == classes:
            break
        classes = count
    groups = [collections.defaultdict(list), collections.defaultdict(list)]
    for side in (0, 1):
        for cell in unnamed[side]:
            groups[side][keys[side][cell]].append(cell)
    for key, members in groups[0].items():
        if len(members) == len(groups[1].get(key, [])):
            pairs.update(zip(sorted(members), sorted(groups[1][key])))
    return pairs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def cone(netlist, nets, stop=lambda net: False):
    cells = set()
    stack = list(nets)
    while stack:
        net = netlist.source(stack.pop())
        cell = netlist.logic_driver(net)
        if cell is None or cell in cells or stop(net):
            continue
        cells.add(cell)
        stack.extend(n for _, n in netlist.cell_inputs[cell])
    return cells


def endpoints(netlist, register_key):
    result = {}
    for cell, kind in netlist.kind.items():
        if kind == "flop":
            for pin, net in netlist.cell_inputs[cell]:
                result[(register_key[cell], pin)] = (cell, net)
        elif kind == "macro":
            for pin, net in netlist.cell_inputs[cell]:
                result[(cell, pin)] = (cell, net)
    for bit, net in netlist.port_nets:
        result[("port", bit)] = (None, net)
    return result


# A smaller patch than the cone copy: for each group of changed registers,
# look for one function of the frozen cone (one of its largest classes of
# equal nets, or of those that the patched netlist lost) whose nets can be
# driven by one new net of the patched cone so that every endpoint of the
# group matches. The group then needs only that net's cone. Simulation
# checks the match, which is not a proof.
REDRIVE_ROUNDS = 4
REDRIVE_CANDIDATES = 20


def redrive(frozen, patched, keys, roots, olds, exists):
    words = [[simulate(n, keys[s], r) for r in range(REDRIVE_ROUNDS)] for s, n in enumerate((frozen, patched))]

    def signature(side, net):
        return tuple(words[side][r](net) for r in range(REDRIVE_ROUNDS))

    def canonical(word):
        inverse = tuple(w ^ MASK for w in word)
        return min(word, inverse), word > inverse

    known = [set(), set()]
    for side, netlist in enumerate((frozen, patched)):
        for cell in netlist.topological:
            for _, net in netlist.cell_outputs[cell]:
                known[side].add(canonical(signature(side, net))[0])

    result = {}
    for group, new_nets in roots.items():
        old_nets = olds[group]
        if None in old_nets:
            continue
        frozen_cells = cone(frozen, old_nets)
        order = [c for c in frozen.topological if c in frozen_cells]
        cuts = collections.defaultdict(list)
        for cell in order:
            for _, net in frozen.cell_outputs[cell]:
                key, inverted = canonical(signature(0, net))
                cuts[key].append((net, inverted))
        patched_cells = cone(patched, new_nets, stop=exists)
        uses = collections.Counter(patched.source(n) for c in patched_cells for _, n in patched.cell_inputs[c])
        sources = []
        for net, _ in sorted(uses.items(), key=lambda item: (-item[1], item[0])):
            key, inverted = canonical(signature(1, net))
            if key not in known[0]:
                sources.append((net, inverted))
            if len(sources) == REDRIVE_CANDIDATES:
                break
        targets = [signature(1, n) for n in new_nets]
        # The largest classes, and the largest that the patched netlist lost
        ranked = sorted(cuts.items(), key=lambda item: len(item[1]), reverse=True)
        lost = [cut for key, cut in ranked if key not in known[1]][:REDRIVE_CANDIDATES]
        ranked = [cut for _, cut in ranked[:REDRIVE_CANDIDATES]]
        ranked += [cut for cut in lost if cut not in ranked]
        for cut in ranked:
            found = None
            for source, source_inverted in sources:
                if all(substitute(frozen, keys[0], order, r, cut, words[1][r](source), source_inverted, old_nets)
                       == [t[r] for t in targets] for r in range(REDRIVE_ROUNDS)):
                    found = source
                    break
            if found:
                result[group] = (found, [n for n, _ in cut], cone(patched, [found], stop=exists))
                break
    return result


# Endpoint words of a frozen cone whose cut nets take a given word
def substitute(netlist, register_key, order, round_number, cut, word_value, word_inverted, endpoints):
    forced = {net: word_value ^ (MASK if inverted != word_inverted else 0) for net, inverted in cut}
    values = {}

    def value(net):
        net = netlist.source(net)
        if net in forced:
            return forced[net]
        if net not in values:
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = MASK if net == "1'b1" else 0
            elif driver[0] == "in":
                values[net] = word(("in", driver[1]), round_number)
            elif netlist.kind[driver[1]] == "flop":
                values[net] = word(("register", register_key[driver[1]], driver[2]), round_number)
            else:
                values[net] = word(("macro", driver[1], driver[2]), round_number)
        return values[net]

    library = netlist.library
    for cell in order:
        scope = {pin: value(net) for pin, net in netlist.cell_inputs[cell]}
        scope["MASK"] = MASK
        for pin, net in netlist.cell_outputs[cell]:
            values[net] = eval(library.evaluate[netlist.cells[cell][0]][pin], {}, scope)
    return [value(net) for net in endpoints]


def compare(frozen, patched, pairs, abc, revive=False, present=lambda cell: True):
    keys = [{}, {}]
    for number, (first, second) in enumerate(sorted(pairs.items())):
        keys[0][first] = keys[1][second] = ("pair", number)
    for side, netlist in enumerate((frozen, patched)):
        for cell, kind in netlist.kind.items():
            if kind == "flop" and cell not in keys[side]:
                keys[side][cell] = ("only", side, cell)
    points = [endpoints(frozen, keys[0]), endpoints(patched, keys[1])]
    values = net_classes((frozen, patched), keys, abc)

    # An endpoint is unchanged when fraig merges its two nets. Otherwise it is
    # changed when simulation tells them apart or cec finds a difference, and
    # stays open when cec runs out of time.
    common = sorted(set(points[0]) & set(points[1]), key=repr)
    unproven = [k for k in common if values[0](points[0][k][1]) != values[1](points[1][k][1])]
    differing = set()
    for round_number in range(ROUNDS):
        words = [simulate(n, keys[s], round_number) for s, n in enumerate((frozen, patched))]
        differing.update(k for k in unproven if words[0](points[0][k][1]) != words[1](points[1][k][1]))
    open_points = []
    for key in unproven:
        if key in differing:
            continue
        verdict = check_pair((frozen, patched), keys, (points[0][key][1], points[1][key][1]), abc)
        if verdict == "changed":
            differing.add(key)
        elif verdict == "open":
            open_points.append(key)
    changed = {k: (points[0].get(k), points[1].get(k)) for k in set(points[0]) ^ set(points[1])}
    changed.update({k: (points[0][k], points[1][k]) for k in differing})

    partner = {second: first for first, second in pairs.items()}
    registers = {"changed": set(), "added": set(), "removed": set()}
    for key, (old, new) in changed.items():
        if new and new[0] and patched.kind[new[0]] == "flop":
            registers["changed" if new[0] in partner else "added"].add(new[0])
        elif old and old[0] and frozen.kind[old[0]] == "flop" and old[0] not in pairs:
            registers["removed"].add(old[0])

    # Frozen logic that still drives an unchanged endpoint stays, the rest is
    # swept. Its nets are what a patch cone can connect to.
    live = cone(frozen, [v[1] for k, v in points[0].items() if k not in changed])
    swept = set(frozen.topological) - live
    existing = {}
    for cell in live:
        for _, net in frozen.cell_outputs[cell]:
            existing.setdefault(values[0](net), net)
    for cell, kind in frozen.kind.items():
        if kind in ("flop", "macro") and cell not in registers["removed"]:
            for _, net in frozen.cell_outputs[cell]:
                existing.setdefault(values[0](net), net)
    for net, driver in frozen.driver.items():
        if driver[0] == "in":
            existing.setdefault(values[0](net), net)

    # Nets of the swept logic may serve the patch too: a patched net equal to
    # one of them reuses it, and that net's cone is kept. Live nets come
    # first. Only cells that the release's database still holds under their
    # netlist name (present) can be kept.
    if revive:
        for cell in frozen.topological:
            if cell in swept and present(cell):
                for _, net in frozen.cell_outputs[cell]:
                    existing.setdefault(values[0](net), net)

    # Patch cones of the changed and added endpoints. Clock and reset pins
    # always join an existing net when one has the same function.
    exists = lambda net: values[1](net) in existing
    roots = collections.defaultdict(list)
    olds = collections.defaultdict(list)
    for key, (old, new) in changed.items():
        if new is None:
            continue
        if key[1] in ("CLK", "RESET_B") and exists(new[1]):
            continue
        group = re.sub(r"\[\d+\]", "", register_name(new[0])) if new[0] else "ports"
        roots[group].append(new[1])
        olds[group].append(old[1] if old else None)
    every_root = [net for nets in roots.values() for net in nets]
    full = cone(patched, every_root)
    reused = cone(patched, every_root, stop=exists)
    groups = {g: len(cone(patched, nets, stop=exists)) for g, nets in roots.items()}

    # Swept cells that the patch reads stay, with their own cones
    referenced = set()
    for cell in reused | registers["added"]:
        for _, net in patched.cell_inputs[cell]:
            source = patched.source(net)
            if patched.logic_driver(source) not in reused and exists(source):
                referenced.add(existing[values[1](source)])
    for key, (old, new) in changed.items():
        if new is not None and exists(new[1]):
            referenced.add(existing[values[1](new[1])])
    revived = cone(frozen, referenced) & swept
    live |= revived
    swept -= revived

    # Nets of the reduced patch: its new outputs, the existing nets that it
    # reads, and the frozen nets that lose a pin to a swept cell or a rewired
    # endpoint
    new_nets = {n for c in reused for _, n in patched.cell_outputs[c]}
    new_nets |= {n for c in registers["added"] for _, n in patched.cell_outputs[c]}
    deleted = {n for c in swept | registers["removed"] for _, n in frozen.cell_outputs[c]}
    touched = set()
    for cell in reused | registers["added"]:
        for _, net in patched.cell_inputs[cell]:
            source = patched.source(net)
            if patched.logic_driver(source) not in reused and exists(source):
                touched.add(existing[values[1](source)])
    for cell in swept | registers["removed"]:
        touched.update(frozen.source(n) for _, n in frozen.cell_inputs[cell])
    for key, (old, new) in changed.items():
        if old is not None:
            touched.add(frozen.source(old[1]))
    touched -= deleted

    redriven = redrive(frozen, patched, keys, roots, olds, exists)
    return {
        "roots": roots,
        "exists": exists,
        "redriven": redriven,
        "groups": groups,
        "open": [(points[1][k][0], k[1]) for k in open_points],
        "pairs": pairs,
        "registers": registers,
        "changed": changed,
        "full": full,
        "reused": reused,
        "swept": swept,
        "live": live,
        "revived": revived,
        "new_nets": new_nets,
        "touched": touched,
        "deleted": deleted,
    }


# Cells of a placed and routed netlist by name and function: the driver of a
# swept net can be kept only when the database still has it, perhaps in
# another drive strength
def database_cells(path):
    cells = {}
    if path is None:
        return None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", line)
            if match:
                cells[match.group(2)] = re.sub(r"_\d+$", "", match.group(1))
    return cells


def presence(netlist, cells):
    if cells is None:
        return lambda cell: True
    return lambda cell: cells.get(cell) == re.sub(r"_\d+$", "", netlist.cells[cell][0])


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def register_name(cell):
    return cell[1:].split("$")[0] if cell.startswith("\\") else cell


def bus_names(cells):
    buses = collections.Counter(re.sub(r"\[\d+\]", "", register_name(c)) for c in cells)
    return ["%s (%d)" % (name, count) if count > 1 else name for name, count in sorted(buses.items())]


def cell_types(netlist, cells):
    counter = collections.Counter(netlist.cells[c][0].replace("sg13g2_", "") for c in cells)
    ranked = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join("%s %d" % (name, count) for name, count in ranked)


def main():
    parser = argparse.ArgumentParser(description="Changed registers and cones of a patched netlist")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen release")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--abc", default="yosys-abc", help="ABC executable")
    parser.add_argument("--database", help="final netlist of the release; with it, swept cells that the "
                        "patch can read are kept")
    args = parser.parse_args()

    library = Library()
    for path in args.liberty:
        library.read(path)
    library.finish()
    frozen = Netlist(args.frozen, library)
    patched = Netlist(args.patched, library)
    cells = database_cells(args.database)
    result = compare(frozen, patched, correspond(frozen, patched), args.abc,
                     revive=cells is not None, present=presence(frozen, cells))
    registers = result["registers"]
    changed = result["changed"]

    rows = [
        ("Registers", [sum(k == "flop" for k in n.kind.values()) for n in (frozen, patched)]),
        ("Logic cells, buffers not counted", [len(n.topological) for n in (frozen, patched)]),
        ("Buffers", [sum(k == "buffer" for k in n.kind.values()) for n in (frozen, patched)]),
    ]
    print("%-48s %10s %10s" % ("Netlist", "frozen", "patched"))
    for label, (first, second) in rows:
        print("%-48s %10d %10d" % (label, first, second))
    print()
    macro_pins = sorted(k for k in changed if k[0] in frozen.cells or k[0] in patched.cells)
    ports = sorted(k[1] for k in changed if k[0] == "port")
    figures = [
        ("Registers matched", len(result["pairs"])),
        ("Endpoints left open by cec (time limit)", len(result["open"])),
        ("Registers with a changed fan-in cone", len(registers["changed"])),
        ("Registers added", len(registers["added"])),
        ("Registers removed", len(registers["removed"])),
        ("Macro input pins with a changed cone", len(macro_pins)),
        ("Output ports with a changed cone", len(ports)),
        ("Logic cells of the changed cones, copied whole", len(result["full"])),
        ("Logic cells added, existing nets reused", len(result["reused"])),
        ("Logic cells swept", len(result["swept"])),
        ("Logic cells of the changed cones kept for the patch", len(result["revived"])),
        ("New nets", len(result["new_nets"])),
        ("Existing nets that gain or lose a pin", len(result["touched"])),
        ("Nets rerouted (new and touched)", len(result["new_nets"]) + len(result["touched"])),
        ("Nets deleted", len(result["deleted"])),
    ]
    for label, figure in figures:
        print("%-48s %10d" % (label, figure))
    print()
    for kind in ("changed", "added", "removed"):
        print("Registers %s: %s" % (kind, ", ".join(bus_names(registers[kind])) or "none"))
    pins = collections.Counter(k[1] for k, (old, new) in changed.items()
                               if old and new and old[0] and frozen.kind[old[0]] == "flop")
    print("Changed pins of matched registers: %s" % (", ".join("%s %d" % p for p in sorted(pins.items())) or "none"))
    print("Registers left open: %s" % (", ".join(bus_names({c for c, _ in result["open"] if c})) or "none"))
    print("Macro pins changed: %s" % (", ".join("%s %s" % p for p in macro_pins) or "none"))
    print("Ports changed: %s" % (", ".join(ports) or "none"))
    print("Cells added: %s" % (cell_types(patched, result["reused"]) or "none"))
    print("Cells added in the cones of each group (a shared cell counts in each):")
    for group, count in sorted(result["groups"].items(), key=lambda item: (-item[1], item[0])):
        print("  %-46s %6d" % (group, count))
    print("Cells swept: %s" % (cell_types(frozen, result["swept"]) or "none"))
    print()
    print("Groups whose change one re-driven function explains (simulation only):")
    redriven = result["redriven"]
    kept = set()
    for group, (source, cut, cells) in sorted(redriven.items()):
        kept |= cells
        print("  %-46s %3d nets re-driven from %s, %d cells" % (group, len(cut), source, len(cells)))
    others = [g for g in result["groups"] if g not in redriven]
    rest = cone(patched, [n for g in others for n in result["roots"][g]], stop=result["exists"])
    print("%-48s %10d" % ("Logic cells added with the re-driven groups", len(kept | rest)))
    print("%-48s %10d" % ("Nets re-driven", sum(len(cut) for _, cut, _ in redriven.values())))


if __name__ == "__main__":
    sys.exit(main())
