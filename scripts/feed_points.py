#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points of the chip grid
# ============================================================================
# Usage: openroad -python -exit scripts/feed_points.py --odb DB --out signoff/feed_points.toml

import argparse
import sys

import odb

# ----------------------------------------------------------------------------
# Chip grid over the block
# ----------------------------------------------------------------------------
# The chip's TopMetal2 straps run horizontally over the block. VDD and VSS
# alternate every 100 um, VDD first at 100 um from the block's lower edge, so
# each net has a strap every 200 um. Each crossing with a block TopMetal1
# strap of the same net is one feed point.
CHIP_PITCH_UM = 200.0
FIRST_ROW_UM = {"VDD": 100.0, "VSS": 200.0}
EDGE_CLEARANCE_UM = 50.0
LAYER = "TopMetal1"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
height = die.yMax() / dbu

lines = [
    "# " + "=" * 76,
    "# feed_points.toml : chip grid feed points, written by scripts/feed_points.py",
    "# " + "=" * 76,
    "",
    "# Generated from the floorplan of the block; do not edit by hand.",
    f"# Die {die.xMax() / dbu:.2f} x {height:.2f} um. Chip TopMetal2 straps every",
    f"# {CHIP_PITCH_UM:.0f} um per net, VDD from {FIRST_ROW_UM['VDD']:.0f} um and VSS from {FIRST_ROW_UM['VSS']:.0f} um.",
    "[power]",
    'mode = "func"',
]
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"feed_points: no net {name}")
    straps = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != LAYER:
                continue
            if box.getDY() <= box.getDX():
                continue
            straps.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"feed_points: no vertical {LAYER} strap on {name}")
    rows = []
    row = FIRST_ROW_UM[name]
    while row <= height - EDGE_CLEARANCE_UM:
        rows.append(row)
        row += CHIP_PITCH_UM
    points = [(x, y) for x, low, high in sorted(straps) for y in rows if low <= y <= high]
    lines.append(f"sources.{name} = [")
    lines += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
    lines.append("]")
    print(f"{name}: {len(straps)} straps, {len(rows)} rows, {len(points)} feed points")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
