#!/usr/bin/env python3
# ============================================================================
# check_reset_paths.py : reset crossings and reset paths to the SRAM macros
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CLOCKS       = ("clk", "uc_clk")
FOREIGN      = {"clk": "uc_rst_n"}
RESETS       = ("rst_n", "uc_rst_n")
TEST_PORTS   = ("test_mode", "scan_en")
MACRO_PREFIX = "RM_IHPSG13_"
GATE_CELLS   = {"sg13g2_slgcp_1": ("CLK", "GATE", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GATE", "GCLK")}
MACRO_CLOCKS = ("A_CLK", "B_CLK")
MACROS       = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                "RM_IHPSG13_2P_1024x32_c2_bm_bist")


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# The block is read under a wrapper that ties test_mode and scan_en to 0, so
# that the test bypass of the reset synchronizers and the scan enable of the
# clock gates fold away. The kit cells stay black boxes read from Liberty.
def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    files = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [srams / ("%s_typ_1p20V_25C.lib" % macro) for macro in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("RESET PATHS FAIL: Liberty files missing: %s" % missing)
    return files


def top_ports(files, top, work):
    # Port list of the top from a first elaboration of the sources alone
    script = work / "ports.ys"
    script.write_text("\n".join(
        ["read_liberty -lib %s" % path for path in liberty_files()]
        + ["read_slang --top %s %s" % (top, " ".join(str(path) for path in files)),
           "hierarchy -top %s" % top,
           "write_json %s" % (work / "ports.json")]) + "\n")
    run_yosys(script, work / "ports.log")
    module = json.loads((work / "ports.json").read_text())["modules"][top]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def write_wrapper(top, ports, path):
    lines = ["module reset_paths_top ("]
    declarations = []
    for name, (direction, width) in ports.items():
        if name in TEST_PORTS:
            continue
        kind = "input" if direction == "input" else "output"
        declarations.append("    %s logic %s%s" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = []
    for name in ports:
        connections.append("        .%s(%s)" % (name, "1'b0" if name in TEST_PORTS else name))
    lines.append("    %s u_top (\n%s\n    );" % (top, ",\n".join(connections)))
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_yosys(script, log):
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", str(log) + ".full", "-s", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stdout.write(Path(log).read_text()[-3000:])
        sys.exit("RESET PATHS FAIL: yosys ended with status %d (%s)" % (status, log))


def elaborate(files, top, work):
    ports = top_ports(files, top, work)
    for name in CLOCKS + RESETS:
        if name not in ports:
            sys.exit("RESET PATHS FAIL: %s has no port %s" % (top, name))
    wrapper = work / "reset_paths_top.sv"
    write_wrapper(top, ports, wrapper)
    script = work / "netlist.ys"
    script.write_text("\n".join(
        ["read_liberty -lib %s" % path for path in liberty_files()]
        + ["read_slang --top reset_paths_top %s %s" % (" ".join(str(path) for path in files), wrapper),
           "hierarchy -top reset_paths_top",
           "proc",
           "delete t:$check t:$print t:$assert t:$assume t:$cover",
           "flatten",
           "opt_expr",
           "opt_clean",
           "memory_map",
           "techmap",
           "opt_expr",
           "opt_clean",
           "write_json %s" % (work / "netlist.json")]) + "\n")
    run_yosys(script, work / "netlist.log")
    return json.loads((work / "netlist.json").read_text())["modules"]["reset_paths_top"]


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
# Flop pins of the gate-level cells of techmap: C clock, D data, E enable,
# R and S asynchronous clear and set, L and AD asynchronous load. Latches
# (E, D) pass their data and are crossed like logic.
ASYNC_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_|DFFSRE_|ALDFF_|ALDFFE_)")
SYNC_FLOP  = re.compile(r"^\$_(DFF_[NP]_|DFFE_[NP][NP]_|SDFF|SDFFE|SDFFCE)")
LATCH      = re.compile(r"^\$_DLATCH")
ASYNC_PINS = ("R", "S", "L", "AD")


class Netlist:

    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or name.startswith("u_") and "$" not in name):
                    self.names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.ports[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        unknown = [cell["type"] for cell in self.cells.values() if not cell.get("port_directions")]
        if unknown:
            sys.exit("RESET PATHS FAIL: cells without port directions: %s" % sorted(set(unknown))[:10])

    def kind(self, name):
        kind = self.cells[name]["type"]
        if ASYNC_FLOP.match(kind):
            return "async"
        if SYNC_FLOP.match(kind):
            return "flop"
        if LATCH.match(kind):
            return "latch"
        if kind.startswith("$_"):
            return "logic"
        if kind.startswith("$"):
            sys.exit("RESET PATHS FAIL: cell %s of type %s left after techmap" % (name, kind))
        return "box"

    def inputs(self, name, pins=None):
        cell = self.cells[name]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and (pins is None or pin in pins):
                bits += [bit for bit in cell["connections"][pin] if isinstance(bit, int)]
        return bits

    def cone(self, bits, through_async):
        # Sources of the combinational fan-in of bits: input ports, flop
        # outputs and black-box outputs. With through_async, a flop with an
        # asynchronous pin is crossed through that pin, whose path moves its
        # output between clock edges.
        ports, flops, boxes = set(), set(), set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                ports.add(self.ports[bit])
                continue
            if bit not in self.driver:
                continue
            name, _ = self.driver[bit]
            kind = self.kind(name)
            if kind in ("logic", "latch"):
                stack += self.inputs(name)
            elif kind == "async":
                flops.add(name)
                if through_async:
                    stack += self.inputs(name, ASYNC_PINS)
            elif kind == "flop":
                flops.add(name)
            else:
                boxes.add(name)
        return ports, flops, boxes

    def clock_ports(self, bits):
        # Clock ports behind a clock pin, through logic and clock gates
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                found.add(self.ports[bit])
                continue
            if bit not in self.driver:
                continue
            name, _ = self.driver[bit]
            kind = self.kind(name)
            if kind in ("logic", "latch"):
                stack += self.inputs(name)
            elif kind == "box" and self.cells[name]["type"] in GATE_CELLS:
                stack += self.inputs(name, (GATE_CELLS[self.cells[name]["type"]][0],))
        return found & set(CLOCKS)

    def output_name(self, name):
        cell = self.cells[name]
        bits = cell["connections"].get("Q", [])
        if bits and isinstance(bits[0], int) and bits[0] in self.names:
            return self.names[bits[0]]
        return name


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def rule_crossings(netlist):
    # (a) The asynchronous pins of a flop of one clock reach no reset port of
    # the other, also through asynchronously cleared flops, where that reset
    # alone must leave the domain running (FOREIGN). (a2) Within each clock,
    # every asynchronously cleared flop is cleared by the same reset ports,
    # so that no reset clears part of a domain between its edges.
    misses = []
    counted = {clock: 0 for clock in CLOCKS}
    resets = {clock: {} for clock in CLOCKS}
    for name in netlist.cells:
        if netlist.kind(name) != "async":
            continue
        clocks = netlist.clock_ports(netlist.inputs(name, ("C",)))
        if len(clocks) != 1:
            misses.append("flop %s has clocks %s" % (netlist.output_name(name), sorted(clocks) or "none"))
            continue
        clock = clocks.pop()
        counted[clock] += 1
        ports, _, _ = netlist.cone(netlist.inputs(name, ASYNC_PINS), True)
        found = tuple(sorted(ports & set(RESETS)))
        resets[clock].setdefault(found, []).append(netlist.output_name(name))
        foreign = FOREIGN.get(clock)
        if foreign in ports:
            direct, _, _ = netlist.cone(netlist.inputs(name, ASYNC_PINS), False)
            misses.append("%s flop %s: asynchronous pin reaches %s%s"
                          % (clock, netlist.output_name(name), foreign,
                             "" if foreign in direct else " through an asynchronously cleared flop"))
    for clock in CLOCKS:
        if len(resets[clock]) > 1:
            for found, flops in sorted(resets[clock].items()):
                misses.append("%s: %d flops cleared by %s, such as %s"
                              % (clock, len(flops), " and ".join(found) or "no port", ", ".join(sorted(flops)[:3])))
    return misses, counted


def rule_macros(netlist):
    # (b) No macro input and no enable of a clock gate that clocks a macro
    # sees an asynchronously cleared flop or a reset port through logic
    macros = sorted(name for name, cell in netlist.cells.items() if cell["type"].startswith(MACRO_PREFIX))
    misses = []
    checked = 0
    for macro in macros:
        cell = netlist.cells[macro]
        pins = [(pin, netlist.inputs(macro, (pin,))) for pin, direction in sorted(cell["port_directions"].items())
                if direction == "input"]
        for pin in MACRO_CLOCKS:
            if pin not in cell["connections"]:
                continue
            _, _, boxes = netlist.cone(netlist.inputs(macro, (pin,)), False)
            for gate in sorted(boxes):
                kind = netlist.cells[gate]["type"]
                if kind in GATE_CELLS:
                    pins.append(("%s gate %s.%s" % (pin, gate, GATE_CELLS[kind][1]),
                                 netlist.inputs(gate, (GATE_CELLS[kind][1],))))
        for pin, bits in pins:
            checked += 1
            ports, flops, _ = netlist.cone(bits, False)
            sources = ["port " + port for port in sorted(ports & set(RESETS))]
            sources += ["flop " + netlist.output_name(flop) for flop in sorted(flops)
                        if netlist.kind(flop) == "async"]
            if sources:
                shown = ", ".join(sources[:4]) + (" and %d more" % (len(sources) - 4) if len(sources) > 4 else "")
                misses.append("macro %s pin %s: %s" % (macro, pin, shown))
    return misses, macros, checked


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def design_files(design, rtl):
    config = json.loads(Path(design).read_text())
    files = []
    for name in config["files"]:
        path = Path(name)
        if rtl is not None and path.parts[0] == "rtl":
            path = Path(rtl, *path.parts[1:])
        elif not path.is_absolute():
            path = Path(design).parent / path
        files.append(path.resolve())
    return files, config["top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design.json whose files and top are read")
    parser.add_argument("--rtl", help="folder that stands in for rtl/ in the design's files")
    parser.add_argument("--files", nargs="*", default=[], help="sources read instead of a design")
    parser.add_argument("--top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--macros", type=int, help="number of SRAM macros the design must hold")
    arguments = parser.parse_args()

    if arguments.design:
        files, top = design_files(arguments.design, arguments.rtl)
    else:
        files, top = [Path(name).resolve() for name in arguments.files], arguments.top
    if not files or not top:
        sys.exit("RESET PATHS FAIL: no sources or no top")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("RESET PATHS FAIL: missing sources %s" % missing)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(elaborate(files, top, work))
    crossings, counted = rule_crossings(netlist)
    macro_misses, macros, checked = rule_macros(netlist)

    print("design %s: %d asynchronously reset flops on clk, %d on uc_clk, %d SRAM macros, %d macro and gate pins"
          % (top, counted["clk"], counted["uc_clk"], len(macros), checked))
    failed = False
    if counted["clk"] == 0 and counted["uc_clk"] == 0:
        print("FAIL  no asynchronously reset flop found")
        failed = True
    if arguments.macros is not None and len(macros) != arguments.macros:
        print("FAIL  %d SRAM macros found, %d expected" % (len(macros), arguments.macros))
        failed = True
    for line in crossings:
        print("FAIL  reset_crossing  " + line)
    for line in macro_misses:
        print("FAIL  macro_reset  " + line)
    print("reset_crossing %s: %d misses" % ("FAIL" if crossings else "PASS", len(crossings)))
    print("macro_reset %s: %d misses" % ("FAIL" if macro_misses else "PASS", len(macro_misses)))
    failed = failed or bool(crossings) or bool(macro_misses)
    print("RESET PATHS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
