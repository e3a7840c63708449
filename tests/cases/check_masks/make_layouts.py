#!/usr/bin/env python3
"""Small layouts for the mask comparison's bad case."""

import os
import sys

import klayout.db as db

GATE = (7, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
V1 = (21, 0)
M2 = (20, 0)


def layout(metal_change, base_change):
    """A top with a tile placed turned and mirrored, each holding one cell, and the asked changes."""
    result = db.Layout()
    result.dbu = 0.00025
    layer = {key: result.layer(*key) for key in (GATE, M1, M1_PIN, V1, M2)}

    # draw a cell with a gate, a pin and its label
    cell = result.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layer[GATE]).insert(db.Box(300, 0, 372, 1080))
    cell.shapes(layer[M1]).insert(db.Box(100, 200, 172, 900))
    cell.shapes(layer[M1_PIN]).insert(db.Text("A", db.Trans(136, 500)))

    # place it twice in a tile, with the tile's own wire
    tile = result.create_cell("port_tile")
    tile.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R0, 2000, 1000)))
    tile.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, 4000, 3160)))
    tile.shapes(layer[M2]).insert(db.Box(2000, 480, 6000, 552))

    # place the tile turned and mirrored in the top
    top = result.create_cell("router")
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Trans.R90, 20000, 0)))
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Trans.M45, 30000, 10000)))
    top.shapes(layer[M2]).insert(db.Box(0, 8000, 40000, 8072))

    # add a wire and a via in the top for the metal change
    if metal_change:
        via = result.create_cell("VIA_VIA12")
        via.shapes(layer[M1]).insert(db.Box(-50, -50, 50, 50))
        via.shapes(layer[V1]).insert(db.Box(-36, -36, 36, 36))
        via.shapes(layer[M2]).insert(db.Box(-50, -50, 50, 50))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(12000, 8036)))
        top.shapes(layer[M2]).insert(db.Box(12000, 8000, 16000, 8072))

    # widen one gate in the tile for the base change
    if base_change:
        tile.shapes(layer[GATE]).insert(db.Box(2300, 1000, 2400, 2080))
    return result


folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/cases/masks"
os.makedirs(folder, exist_ok=True)
for name, metal_change, base_change in (("start", False, False), ("metal", True, False), ("base", True, True)):
    path = os.path.join(folder, f"{name}.gds")
    layout(metal_change, base_change).write(path)
    print(f"masks case: wrote {path}")
