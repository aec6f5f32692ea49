#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of the placed block
# ============================================================================
# Usage: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb [--flow flow] [--pending FILE]

import argparse
import math
import re
import sys
from pathlib import Path

import odb

from pending import PENDING, Listed

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
TRACK_PITCH_UM = (0.48, 0.42)
DIE_STEP_TRACKS = (21, 16)
SCAN_CHAINS = 8
MIN_ROUTING_LAYER = "Metal2"
MAX_ROUTING_LAYER = "TopMetal1"
PIN_LAYER = "Metal3"
RESERVED_LAYER = "Metal5"
RESERVED_PITCH_UM = 0.42
RESERVED_EVERY = 4

WEST_PORTS = ["in_*", "clk", "rst_n", "test_mode", "scan_en", "scan_in*"]
EAST_PORTS = ["eg_*", "uc_clk", "uc_rst_n", "scan_out*"]

# Orientation and row of each macro; pins face the middle band
TOP_ROW = ["u_cellframe0", "u_symbol_dab0", "u_symbol_drm0"]
BOTTOM_ROW = ["u_cellframe1", "u_symbol_dab1", "u_symbol_drm1"]
ORIENTATION = {name: "R0" for name in TOP_ROW + ["u_window"]}
ORIENTATION.update({name: "MX" for name in BOTTOM_ROW + ["u_kernel"]})
PINS_DOWN = TOP_ROW + ["u_window"]
PINS_UP = BOTTOM_ROW + ["u_kernel"]
MACROS = TOP_ROW + BOTTOM_ROW + ["u_dabcell", "u_twiddle", "u_window", "u_kernel"]


class Verdict:
    def __init__(self, listed):
        self.listed = listed
        self.failed = 0
        self.open = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1

    def target(self, name, passed, detail, key, figure):
        """An item whose miss may stand in signoff/pending with its figure."""
        state, reason = self.listed.judge(key, passed, figure)
        print(f"{state}  {name:<22} {detail}{', ' + reason if reason else ''}")
        self.failed += state == "FAIL"
        self.open += state == "OPEN"

    def note(self, name, detail):
        print(f"NOTE  {name:<22} {detail}")


def matches(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    """Plain assignments of a make file, continuation lines joined, not expanded."""
    settings = {}
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        found = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not found:
            continue
        name, operator, value = found.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            settings[name] = f"{settings[name]} {value}"
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings


def chain_counts(flow):
    """Scan chain counts stated in the flow's scripts and settings."""
    counts = []
    for path in sorted(flow.glob("*")):
        if path.suffix not in (".tcl", ".mk", ".py") or not path.is_file():
            continue
        text = path.read_text(errors="replace")
        counts += [(path.name, int(value)) for value in re.findall(r"-max_chains\s+(\d+)", text)]
        counts += [(path.name, int(value)) for value in re.findall(r"^\s*(?:export\s+)?\w*SCAN_CHAINS\s*\??:?=\s*(\d+)", text, re.M)]
    return counts


def check_settings(verdict, flow):
    config = flow / "config.mk"
    if not config.is_file():
        verdict.item("settings", False, f"{config} does not exist")
        return
    settings = read_settings(config)

    stated = settings.get("CORE_UTILIZATION")
    verdict.item("setting_utilization", stated is not None and abs(float(stated) - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"CORE_UTILIZATION = {stated}, target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}")

    stated = settings.get("CORE_ASPECT_RATIO")
    ratio = 1.0 / float(stated) if stated else None
    verdict.item("setting_aspect", ratio is not None and abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                 f"CORE_ASPECT_RATIO = {stated} (height over width), width over height {ratio and round(ratio, 4)}, target {ASPECT_RATIO}")

    for name, target in (("MIN_ROUTING_LAYER", MIN_ROUTING_LAYER), ("MAX_ROUTING_LAYER", MAX_ROUTING_LAYER)):
        verdict.item(f"setting_{name.split('_')[0].lower()}_layer", settings.get(name) == target, f"{name} = {settings.get(name)}, target {target}")

    counts = chain_counts(flow)
    verdict.item("setting_chains", bool(counts) and all(count == SCAN_CHAINS for _, count in counts),
                 ", ".join(f"{count} chains in {name}" for name, count in counts) or f"no scan chain count found under {flow}")


# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
def macro_of(block, name):
    found = [inst for inst in block.getInsts() if inst.isBlock() and re.split(r"[./]", inst.getName())[0] == name]
    return found[0] if len(found) == 1 else None


def signal_pin_centre(inst):
    """Mean centre of the signal pin shapes, in the database's placed frame."""
    transform = inst.getTransform()
    points = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                point = odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                transform.apply(point)
                points.append((point.getX(), point.getY()))
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def check_area(verdict, block, microns, freeze_cells):
    core, die = block.getCoreArea(), block.getDieArea()
    width, height = core.dx() / microns, core.dy() / microns
    verdict.item("aspect", height > 0 and abs(width / height / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, ratio {width / height:.4f}, target {ASPECT_RATIO}")

    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / microns ** 2
        if master.isBlock():
            macros += area
        elif not (inst.isPhysicalOnly() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")):
            cells += area
    utilization = 100.0 * (cells + macros) / (width * height)
    verdict.target("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.2f}% ({cells / 1e6:.3f} mm2 cells, {macros / 1e6:.3f} mm2 macros, {width * height / 1e6:.3f} mm2 core), "
                   f"target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}", "utilization", f"{utilization:.2f}%")

    # The outline of the freeze: the 3:2 core of 56% rounded up to sites and
    # rows, in the smallest exact 3:2 die on the track grids with at least
    # one die step of margin, the core centred. The figures are computed from
    # the freeze's cell area stated in the flow settings; one site or row
    # either way of them stands.
    site = block.getRows()[0].getSite() if block.getRows() else None
    if site is None:
        verdict.item("core_size", False, "no rows in the database")
        return
    site_width, row_height = site.getWidth(), site.getHeight()
    if freeze_cells is None:
        verdict.item("core_size", False, "FREEZE_CELL_AREA_UM2 is not set in the flow settings")
        return
    target = (freeze_cells + macros) / (UTILIZATION_PCT / 100.0)
    target_width = math.sqrt(1.5 * target)
    sites = math.ceil(target_width * microns / site_width)
    rows = math.ceil(target_width / 1.5 * microns / row_height)
    built_sites, built_rows = core.dx() / site_width, core.dy() / row_height
    verdict.item("core_size", built_sites.is_integer() and built_rows.is_integer()
                 and abs(built_sites - sites) <= 1 and abs(built_rows - rows) <= 1,
                 f"core {width:.2f} x {height:.2f} um ({built_sites:g} sites, {built_rows:g} rows), "
                 f"formula from the freeze's {freeze_cells / 1e6:.4f} mm2 of cells {sites * site_width / microns:.2f} x {rows * row_height / microns:.2f} um ({sites} sites, {rows} rows), one either way allowed")

    track_x, track_y = (round(pitch * microns) for pitch in TRACK_PITCH_UM)
    step_x, step_y = DIE_STEP_TRACKS[0] * track_x, DIE_STEP_TRACKS[1] * track_y
    steps = max(math.ceil((core.dx() + 2 * step_x) / step_x), math.ceil((core.dy() + 2 * step_y) / step_y))
    die_size = (die.dx(), die.dy())
    verdict.item("die_size", die.xMin() == 0 and die.yMin() == 0 and die_size == (steps * step_x, steps * step_y),
                 f"die {die.dx() / microns:.2f} x {die.dy() / microns:.2f} um, formula for this core "
                 f"{steps * step_x / microns:.2f} x {steps * step_y / microns:.2f} um ({steps} steps of "
                 f"{step_x / microns:.2f} x {step_y / microns:.2f} um)")

    near = (core.xMin() - die.xMin(), core.yMin() - die.yMin())
    far = (die.xMax() - core.xMax(), die.yMax() - core.yMax())
    on_grid = near[0] % track_x == 0 and near[1] % track_y == 0
    margins = min(near[0], far[0]) >= step_x and min(near[1], far[1]) >= step_y
    centred = abs(near[0] - far[0]) < 2 * track_x and abs(near[1] - far[1]) < 2 * track_y
    verdict.item("core_offset", on_grid and margins and centred,
                 f"core at ({near[0] / microns:.2f}, {near[1] / microns:.2f}) um, far margins "
                 f"({far[0] / microns:.2f}, {far[1] / microns:.2f}) um; on the track grids {on_grid}, "
                 f"at least one die step {margins}, centred {centred}")
    verdict.item("die_aspect", die.dy() > 0 and die.dx() * 2 == die.dy() * 3,
                 f"die {die.dx() / microns:.2f} x {die.dy() / microns:.2f} um, ratio {die.dx() / max(die.dy(), 1):.4f}, target exactly 1.5")


def check_macros(verdict, block, microns):
    core = block.getCoreArea()
    row_height = max((row.getBBox().dy() for row in block.getRows()), default=0)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    found = {name: macro_of(block, name) for name in MACROS}
    verdict.item("macros_found", all(found.values()),
                 f"{sum(map(bool, found.values()))} of {len(MACROS)} planned macros, "
                 f"{sum(1 for inst in block.getInsts() if inst.isBlock())} in the database")

    for name, inst in found.items():
        if inst is None:
            continue
        box = inst.getBBox()
        if name in ORIENTATION:
            verdict.item(f"orient/{name}", inst.getOrient() == ORIENTATION[name], f"{inst.getOrient()}, planned {ORIENTATION[name]}")
        centre = signal_pin_centre(inst)
        if name in PINS_DOWN + PINS_UP and centre:
            faces_down = centre[1] < (box.yMin() + box.yMax()) / 2
            verdict.item(f"pins/{name}", faces_down == (name in PINS_DOWN),
                         f"pin edge faces {'down' if faces_down else 'up'}, toward the middle band {'below' if name in PINS_DOWN else 'above'}")
        if name in TOP_ROW:
            gap = (core.yMax() - box.yMax()) / microns
            verdict.item(f"row/{name}", 0 <= gap * microns <= row_height, f"{gap:.2f} um below the core's top edge")
        if name in BOTTOM_ROW:
            gap = (box.yMin() - core.yMin()) / microns
            verdict.item(f"row/{name}", 0 <= gap * microns <= row_height, f"{gap:.2f} um above the core's bottom edge")

        halo = inst.getHalo()
        margins = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else []
        touching = [one for one in blockages if one.xMin() <= box.xMax() and one.xMax() >= box.xMin()
                    and one.yMin() <= box.yMax() and one.yMax() >= box.yMin()]
        verdict.item(f"keepout/{name}", any(margin > 0 for margin in margins) or bool(touching),
                     (f"halo {' '.join(f'{margin / microns:g}' for margin in margins)} um" if margins else "no halo")
                     + f", {len(touching)} placement blockages at its edges")

    columns = [[found[name] for name in row] for row in (TOP_ROW, BOTTOM_ROW)]
    for row in columns:
        if all(row):
            centres = [inst.getBBox().xMin() + inst.getBBox().getDX() // 2 for inst in row]
            verdict.item(f"columns/{row[0].getName().split('.')[0]}", centres == sorted(centres),
                         "west to east: " + ", ".join(re.split(r"[./]", inst.getName())[0] for inst in row))
    if found["u_window"] and found["u_kernel"]:
        window, kernel = found["u_window"].getBBox(), found["u_kernel"].getBBox()
        verdict.item("window_over_kernel", window.yMin() >= kernel.yMax(),
                     f"u_window at y {window.yMin() / microns:.1f} um, u_kernel top at {kernel.yMax() / microns:.1f} um")


def check_pins(verdict, block, microns):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if matches(WEST_PORTS, name):
            side = "west"
        elif matches(EAST_PORTS, name):
            side = "east"
        else:
            wrong.append(f"{name} (no side planned)")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} (not placed)")
            continue
        for box in boxes:
            edge = "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "north or south"
            layer = box.getTechLayer().getName()
            if edge != side or layer != PIN_LAYER:
                wrong.append(f"{name} ({edge} on {layer})")
    verdict.item("pin_sides", not wrong, f"{len(wrong)} pins off their planned edge or layer {PIN_LAYER}" + (": " + ", ".join(wrong[:8]) if wrong else ""))


def check_chains(verdict, block):
    """Stitched chains: each scan_in reaches a scan input pin and each scan_out has a driver."""
    stitched = []
    for index in range(SCAN_CHAINS):
        start, end = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None:
            verdict.item("chains", False, f"scan_in[{index}] or scan_out[{index}] is not a port")
            return
        loads = [iterm for iterm in start.getNet().getITerms()] if start.getNet() else []
        drivers = [iterm for iterm in end.getNet().getITerms() if iterm.isOutputSignal()] if end.getNet() else []
        tied = all(re.search(r"tie", iterm.getInst().getMaster().getName()) for iterm in drivers)
        stitched.append(bool(loads) and bool(drivers) and not tied)
    if not any(stitched):
        verdict.note("chains", "not stitched in this database, so only the flow settings were checked")
    else:
        verdict.item("chains", all(stitched), f"{sum(stitched)} of {SCAN_CHAINS} chains run from scan_in to scan_out")


def check_reserved_tracks(verdict, block, microns):
    tech = block.getDb().getTech()
    layer = tech.findLayer(RESERVED_LAYER)
    die = block.getDieArea()
    pitch = round(RESERVED_PITCH_UM * microns)

    grid = block.findTrackGrid(layer)
    steps = sorted({grid.getGridPatternY(index)[2] for index in range(grid.getNumGridPatternsY())}) if grid else []
    verdict.item("metal5_tracks", steps == [pitch], f"{RESERVED_LAYER} track pitch {[step / microns for step in steps]} um, target {RESERVED_PITCH_UM}")
    origin = grid.getGridPatternY(0)[0] if steps else 0

    strips = {}
    other = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != RESERVED_LAYER:
            continue
        centre = (box.yMin() + box.yMax()) // 2
        if box.getDY() != layer.getWidth() or (centre - origin) % pitch:
            other += 1
            continue
        strips.setdefault((centre - origin) // pitch, []).append((box.xMin(), box.xMax()))
    if not strips:
        verdict.item("reserved_tracks", False, f"no minimum-width {RESERVED_LAYER} blockage on a track")
        return

    def covers(spans):
        reach = die.xMin()
        for low, high in sorted(spans):
            if low > reach:
                return False
            reach = max(reach, high)
        return reach >= die.xMax()

    first = math.ceil((die.yMin() + layer.getWidth() / 2 - origin) / pitch)
    last = (die.yMax() - layer.getWidth() // 2 - origin) // pitch
    phase = min(strips) % RESERVED_EVERY
    planned = {track for track in range(first, last + 1) if track % RESERVED_EVERY == phase}
    partial = sorted(track for track, spans in strips.items() if track in planned and not covers(spans))
    missing = sorted(planned - strips.keys())
    extra = sorted(strips.keys() - planned)
    verdict.item("reserved_tracks", not (missing or extra or partial or other),
                 f"{len(strips)} blockages of {layer.getWidth() / microns:g} um on every {RESERVED_EVERY}th track, "
                 f"{len(planned)} planned, {len(missing)} missing, {len(partial)} short of the die, "
                 f"{len(extra)} on other tracks, {other} off the track grid or not of minimum width")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--flow", default=Path("flow"), type=Path)
    parser.add_argument("--pending", default=PENDING, type=Path)
    args = parser.parse_args()

    verdict = Verdict(Listed(args.pending))
    check_settings(verdict, args.flow)

    if not args.odb.is_file():
        verdict.item("database", False, f"{args.odb} does not exist")
        return 1
    database = odb.read_db(odb.dbDatabase.create(), str(args.odb))
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    stated = read_settings(args.flow / "config.mk").get("FREEZE_CELL_AREA_UM2") if (args.flow / "config.mk").is_file() else None
    check_area(verdict, block, microns, float(stated) if stated else None)
    check_macros(verdict, block, microns)
    check_pins(verdict, block, microns)
    check_chains(verdict, block)
    check_reserved_tracks(verdict, block, microns)

    if verdict.failed:
        print(f"FLOORPLAN FAIL: {verdict.failed} missed, {verdict.open} more listed in signoff/pending")
        return 1
    if verdict.open:
        print(f"FLOORPLAN OPEN: {verdict.open} missed, each listed in signoff/pending with its figure")
        return 0
    print("FLOORPLAN PASS: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
