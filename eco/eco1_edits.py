#!/usr/bin/env python3
# ============================================================================
# eco1_edits.py : cone copy of ECO 1 as a Tcl edit list
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_diff as diff

# Pins that join a branch of a built tree or a buffered net, chosen in the
# database by place and fanout
TREE_PINS = ("CLK", "RESET_B", "SCE")
TIE = {"1'b0": "0", "1'b1": "1"}


def database_name(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"([\[\]])", r"\\\1", name)


def new_name(name):
    name = name[1:] if name.startswith("\\") else name
    return "eco1_" + re.sub(r"[^A-Za-z0-9_.]", "_", name).strip("_")


def bank(cell):
    return re.sub(r"\[\d+\]", "", diff.register_name(cell))


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


# ----------------------------------------------------------------------------
# Function classes
# ----------------------------------------------------------------------------
# compare() keeps ABC's net classes to itself, so they are taken as the
# function returns them
class Classes:
    def __init__(self):
        self.values = None
        self.original = diff.net_classes

    def __call__(self, *args):
        self.values = self.original(*args)
        return self.values


class Edits:
    def __init__(self, frozen, patched, result, values):
        self.frozen = frozen
        self.patched = patched
        self.result = result
        self.values = values
        self.pairs = result["pairs"]
        self.partner = {second: first for first, second in self.pairs.items()}
        self.registers = result["registers"]
        self.lines = []
        self.names = set()
        self.cell_names = {}
        self.net_names = {}
        self.mapped_gates = {}
        self.frozen_classes()
        self.tree_index()

    # Frozen nets of each function that survive the sweep: live logic,
    # registers, macros and ports, as compare() collects them
    def frozen_classes(self):
        frozen = self.frozen
        keys = {}
        for number, (first, _) in enumerate(sorted(self.pairs.items())):
            keys[first] = ("pair", number)
        for cell, kind in frozen.kind.items():
            if kind == "flop" and cell not in keys:
                keys[cell] = ("only", 0, cell)
        live = self.result["live"]
        self.existing = collections.defaultdict(list)
        for cell in frozen.topological:
            if cell in live:
                for _, net in frozen.cell_outputs[cell]:
                    self.existing[self.values[0](net)].append(net)
        for cell, kind in frozen.kind.items():
            if kind in ("flop", "macro") and cell not in self.registers["removed"]:
                for _, net in frozen.cell_outputs[cell]:
                    self.existing[self.values[0](net)].append(net)
        for net, driver in frozen.driver.items():
            if driver[0] == "in":
                self.existing[self.values[0](net)].append(net)

    # Frozen registers and gates by the source of each tree pin
    def tree_index(self):
        frozen = self.frozen
        self.tree_users = collections.defaultdict(list)
        for cell, kind in frozen.kind.items():
            if kind != "flop" and frozen.cells[cell][0] not in frozen.library.gates:
                continue
            for pin, net in frozen.cell_inputs[cell]:
                if pin in TREE_PINS:
                    self.tree_users[(pin, frozen.source(net))].append(cell)

    def unique(self, name):
        base = name
        count = 1
        while name in self.names:
            name = "%s_%d" % (base, count)
            count += 1
        self.names.add(name)
        return name

    # ------------------------------------------------------------------------
    # Cells of the patch
    # ------------------------------------------------------------------------
    def plan(self):
        patched = self.patched
        library = patched.library
        reused = self.result["reused"]
        self.gates = [c for c in reused if patched.cells[c][0] in library.gates]
        self.logic = [c for c in patched.topological if c in reused and c not in self.gates]
        self.added = sorted(self.registers["added"])

        # A patched gate whose registers all sit under one release gate
        # keeps that gate; only its enable is driven anew
        for gate in self.gates:
            output = dict(patched.cell_outputs[gate])["GCLK"]
            frozen_gates = set()
            new_registers = 0
            for cell, pins in patched.cell_inputs.items():
                if patched.kind.get(cell) != "flop":
                    continue
                for pin, net in pins:
                    if pin == "CLK" and patched.source(net) == output:
                        if cell in self.partner:
                            old = dict(self.frozen.cell_inputs[self.partner[cell]])["CLK"]
                            driver = self.frozen.driver.get(self.frozen.source(old))
                            frozen_gates.add(driver[1] if driver and driver[0] == "cell" else None)
                        else:
                            new_registers += 1
            if len(frozen_gates) == 1 and None not in frozen_gates and not new_registers:
                old_gate = frozen_gates.pop()
                if self.frozen.cells[old_gate][0] in library.gates:
                    self.mapped_gates[gate] = old_gate

        for cell in self.logic + [g for g in self.gates if g not in self.mapped_gates]:
            if cell in self.gates:
                loads = self.gate_registers(cell)
                banks = sorted({bank(c).split(".")[-1] for c in loads})
                name = "eco1_%s_gate" % "_".join(banks) if banks else new_name(cell)
            else:
                name = new_name(cell)
            self.cell_names[cell] = self.unique(name)
        for cell in self.added:
            self.cell_names[cell] = database_name(cell)
            self.names.add(self.cell_names[cell])
        for cell in self.logic + self.added + [g for g in self.gates if g not in self.mapped_gates]:
            for _, net in patched.cell_outputs[cell]:
                self.net_names[net] = self.unique(new_name(net))

    def gate_registers(self, gate):
        patched = self.patched
        output = dict(patched.cell_outputs[gate])["GCLK"]
        return [c for c, pins in patched.cell_inputs.items()
                if patched.kind.get(c) == "flop"
                and any(p == "CLK" and patched.source(n) == output for p, n in pins)]

    # ------------------------------------------------------------------------
    # Net references
    # ------------------------------------------------------------------------
    # net NAME: a net of the patch; pin INST PIN: the net on an output of the
    # database; port NAME; tie 0|1; tree PIN {INST ...}: the branch on that
    # pin of one of the listed cells, chosen in the database
    def reference(self, net, pin, anchor=None):
        patched = self.patched
        source = patched.source(net)
        if source in TIE:
            return "tie %s" % TIE[source]
        if source in self.net_names:
            return "net {%s}" % self.net_names[source]
        driver = patched.driver.get(source)
        if driver and driver[0] == "cell" and driver[1] in self.mapped_gates:
            return self.tree_reference(pin, dict(self.frozen.cell_outputs[self.mapped_gates[driver[1]]])["GCLK"],
                                       anchor)
        if not self.result["exists"](source):
            raise SystemExit("FAIL net %s of the patch has no source in the release" % source)
        candidates = self.existing[self.values[1](source)]
        if not candidates:
            raise SystemExit("FAIL no live release net for %s" % source)
        if pin in TREE_PINS:
            return self.tree_reference(pin, candidates[0], anchor)
        options = []
        for old in candidates:
            old_driver = self.frozen.driver[old]
            if old_driver[0] == "in":
                options.append("port {%s}" % old_driver[1])
            else:
                options.append("pin {%s} %s" % (database_name(old_driver[1]), old_driver[2]))
        return "any {%s}" % "} {".join(options)

    def tree_reference(self, pin, frozen_net, anchor):
        users = self.tree_users.get((pin, self.frozen.source(frozen_net)), [])
        if not users:
            driver = self.frozen.driver[frozen_net]
            if driver[0] == "in":
                return "port {%s}" % driver[1]
            return "pin {%s} %s" % (database_name(driver[1]), driver[2])
        first = [u for u in users if anchor and bank(u) == anchor]
        rest = [u for u in users if u not in first]
        return "tree %s {%s} {%s}" % (pin, tcl_list(database_name(u) for u in first),
                                      tcl_list(database_name(u) for u in rest))

    # ------------------------------------------------------------------------
    # Edit list
    # ------------------------------------------------------------------------
    def write(self, stream):
        patched = self.patched
        emit = self.lines.append

        emit("# Cells")
        for cell in self.logic + [g for g in self.gates if g not in self.mapped_gates] + self.added:
            emit("eco_cell {%s} %s" % (self.cell_names[cell], patched.cells[cell][0]))
        for net, name in sorted(self.net_names.items(), key=lambda item: item[1]):
            emit("eco_net {%s}" % name)

        emit("")
        emit("# Outputs")
        for cell in self.logic + [g for g in self.gates if g not in self.mapped_gates] + self.added:
            for pin, net in patched.cell_outputs[cell]:
                emit("eco_connect {%s} %s net {%s}" % (self.cell_names[cell], pin, self.net_names[net]))

        emit("")
        emit("# Inputs")
        for cell in self.logic + [g for g in self.gates if g not in self.mapped_gates] + self.added:
            anchor = bank(cell) if cell in self.added else None
            if cell in self.gates:
                loads = self.gate_registers(cell)
                old = [self.partner[c] for c in loads if c in self.partner]
                anchor = bank(old[0]) if old else None
            for pin, net in patched.cell_inputs[cell]:
                emit("eco_connect {%s} %s %s" % (self.cell_names[cell], pin, self.reference(net, pin, anchor)))

        emit("")
        emit("# Release gates with a new enable")
        for gate, old in sorted(self.mapped_gates.items(), key=lambda item: item[1]):
            net = dict(patched.cell_inputs[gate])["GATE"]
            emit("eco_gate {%s} %s" % (database_name(old), self.reference(net, "GATE")))

        emit("")
        emit("# Changed endpoints")
        added = set(self.added)
        for key, (old, new) in sorted(self.result["changed"].items(), key=lambda item: repr(item[0])):
            if new is None:
                raise SystemExit("FAIL endpoint %s has no source in the patch" % (key,))
            cell, net = new
            if cell in added:
                continue
            if cell is None:
                emit("eco_port {%s} %s" % (key[1], self.reference(net, "")))
                continue
            pin = key[1]
            if patched.kind[cell] == "flop":
                target = database_name(self.partner[cell])
                source = patched.driver.get(patched.source(net))
                if pin == "CLK" and source and source[0] == "cell" and source[1] in self.mapped_gates:
                    continue
                anchor = bank(self.partner[cell])
            else:
                target = database_name(cell)
                anchor = None
            emit("eco_rewire {%s} {%s} %s" % (target, pin, self.reference(net, pin, anchor)))

        stream.write("# Generated by eco/eco1_edits.py from the release and patched netlists\n")
        stream.write("\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tcl edit list of the ECO 1 cone copy")
    parser.add_argument("--frozen", required=True, help="netlist of the release")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--abc", default="yosys-abc", help="ABC executable")
    parser.add_argument("--out", required=True, help="edit list to write")
    parser.add_argument("--database", help="final netlist of the release; with it, swept cells that the "
                        "patch can read are kept")
    args = parser.parse_args()

    library = diff.Library()
    for path in args.liberty:
        library.read(path)
    library.finish()
    frozen = diff.Netlist(args.frozen, library)
    patched = diff.Netlist(args.patched, library)
    classes = Classes()
    diff.net_classes = classes
    cells = diff.database_cells(args.database)
    result = diff.compare(frozen, patched, diff.correspond(frozen, patched), args.abc,
                          revive=cells is not None, present=diff.presence(frozen, cells))
    if result["open"]:
        raise SystemExit("FAIL %d endpoints left open by cec" % len(result["open"]))
    if result["registers"]["removed"]:
        raise SystemExit("FAIL the patch removes registers, which the edit list does not handle")

    edits = Edits(frozen, patched, result, classes.values)
    edits.plan()
    with open(args.out, "w") as stream:
        edits.write(stream)

    gates = len(edits.gates) - len(edits.mapped_gates)
    print("%-44s %8d" % ("Logic cells copied", len(edits.logic)))
    print("%-44s %8d" % ("Clock gates added", gates))
    print("%-44s %8d" % ("Registers added", len(edits.added)))
    print("%-44s %8d" % ("New nets", len(edits.net_names)))
    print("%-44s %8d" % ("Changed endpoints", len(result["changed"])))
    print("%-44s %8d" % ("Release cells swept", len(result["swept"])))
    print("%-44s %8d" % ("Release cells of changed cones kept", len(result["revived"])))
    print("Release gates with a new enable: %s" % (", ".join(sorted(edits.mapped_gates.values())) or "none"))
    print("Gates added: %s" % (", ".join(edits.cell_names[g] for g in edits.gates if g not in edits.mapped_gates)
                               or "none"))


if __name__ == "__main__":
    sys.exit(main())
