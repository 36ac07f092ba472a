#!/usr/bin/env python3
"""Writes two small GDS files for the metal rules check (scripts/metal_rules.py).

    python3 tests/cases/metal_rules_cases.py OUT_DIR

OUT_DIR/legal.gds places each arrangement of the check's rules at its limit, which the check must
pass. OUT_DIR/broken.gds places the same arrangements 1 to 10 nm inside each limit, one rule broken
in each, which the check must fail with exactly the rules of EXPECTED. Shapes are on the flow's
drawing datatype, and the M5 pin of the width case on the pin datatype, as the flow streams them.
"""
import os
import sys

import klayout.db as db

DBU = 0.00025  # um, as the flow streams the GDS
LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN = 251

# every rule that broken.gds breaks, once each
EXPECTED = [
    "M2.S.2", "M2.S.3", "M2.S.4", "M2.S.5", "M3.S.2",
    "M4.S.2", "M4.S.3", "M4.S.4", "M4.S.5", "M5.W.3", "M6.W.3", "M6.S.4", "M7.S.5",
]


def nm(value):
    return int(round(value / 1000 / DBU))


def box(cell, layout, layer, x1, y1, x2, y2, datatype=0):
    """A rectangle in nm."""
    index = layout.layer(LAYER[layer], datatype)
    cell.shapes(index).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)))


def build(broken):
    """broken: nm by which each arrangement lies inside its limit (0 for the legal file)."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("metal_rules_case")
    d = broken

    # each arrangement in its own 5 um square, far from the others
    def at(column, row):
        return column * 5000, row * 5000

    # M1: one wire, so that the layer is read
    x, y = at(0, 0)
    box(top, layout, "M1", x, y, x + 18, y + 1000)

    # M2 (horizontal) S.2: a wire's 18 nm tip facing the long side of a wide shape, 25 nm apart
    x, y = at(1, 0)
    box(top, layout, "M2", x, y, x + 1000, y + 18)
    box(top, layout, "M2", x + 1000 + 25 - d, y - 200, x + 1200, y + 200)
    # M2 S.3: two 28 nm wide tips, 27 nm apart
    x, y = at(2, 0)
    box(top, layout, "M2", x, y, x + 1000, y + 28)
    box(top, layout, "M2", x + 1000 + 27 - d, y, x + 2000, y + 28)
    # M2 S.4: two 18 nm tips, 31 nm apart
    x, y = at(3, 0)
    box(top, layout, "M2", x, y, x + 1000, y + 18)
    box(top, layout, "M2", x + 1000 + 31 - d, y, x + 2000, y + 18)
    # M2 S.5: a 28 nm tip and an 18 nm tip, 31 nm apart
    x, y = at(4, 0)
    box(top, layout, "M2", x, y, x + 1000, y + 28)
    box(top, layout, "M2", x + 1000 + 31 - d, y + 5, x + 2000, y + 23)

    # M3 (vertical) S.2: a supply via pad of 90 x 28 nm beside a wire, the pad's 28 nm side 25 nm
    # from the wire's side
    x, y = at(0, 1)
    box(top, layout, "M3", x, y, x + 18, y + 1000)
    box(top, layout, "M3", x + 18 + 25 - d, y + 500, x + 18 + 25 - d + 90, y + 528)

    # M4 (horizontal, pitch 48, wires 24 nm) S.2: two wires on one track, 40 nm apart
    x, y = at(1, 1)
    box(top, layout, "M4", x, y, x + 1000, y + 24)
    box(top, layout, "M4", x + 1000 + 40 - d, y, x + 2000, y + 24)
    # M4 S.3: wires on adjacent tracks, the upper one starting 40 nm after the lower one ends
    x, y = at(2, 1)
    box(top, layout, "M4", x, y, x + 1000, y + 24)
    box(top, layout, "M4", x + 1000 + 40 - d, y + 48, x + 2000, y + 72)
    # M4 S.4: wires on adjacent tracks in parallel, their left ends 40 nm apart
    x, y = at(3, 1)
    box(top, layout, "M4", x, y, x + 1000, y + 24)
    box(top, layout, "M4", x + 40 - d, y + 48, x + 1500, y + 72)
    # M4 S.5: wires on adjacent tracks with a parallel run of 44 nm
    x, y = at(4, 1)
    box(top, layout, "M4", x, y, x + 1000, y + 24)
    box(top, layout, "M4", x + 1000 - 44 + d, y + 48, x + 2000, y + 72)

    # M5 (vertical) W.3: a pin 24 nm wide (legal) or 48 nm wide (twice the minimum)
    x, y = at(0, 2)
    box(top, layout, "M5", x, y, x + (48 if d else 24), y + 480, PIN)
    # M6 (horizontal, minimum 32 nm) W.3: a strap 96 nm (three times) or 64 nm (twice) wide
    x, y = at(1, 2)
    box(top, layout, "M6", x, y, x + 2000, y + (64 if d else 96))
    # M6 S.4: wires on adjacent tracks in parallel with both ends in line (no gap between the ends,
    # as lines A and C of the manual's figure), or with the right ends 1 nm apart
    x, y = at(3, 2)
    box(top, layout, "M6", x, y, x + 1000, y + 32)
    box(top, layout, "M6", x, y + 64, x + 1000 + (1 if d else 0), y + 96)
    # M7 (vertical, pitch 64, wires 32 nm) S.5: a 40 nm stub beside a wire on the adjacent track,
    # or a 44 nm one
    x, y = at(2, 2)
    box(top, layout, "M7", x, y, x + 32, y + 2000)
    box(top, layout, "M7", x + 64, y + 500, x + 96, y + 500 + (40 if d else 44))
    return layout


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    build(0).write(os.path.join(out, "legal.gds"))
    build(4).write(os.path.join(out, "broken.gds"))
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write(" ".join(EXPECTED) + "\n")
    print(f"wrote {out}/legal.gds, {out}/broken.gds and {out}/expected.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
