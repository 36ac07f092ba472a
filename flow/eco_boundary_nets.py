# Nets whose routed wire would stop the ECO's detailed route with DRT-1231 (a pin without an access
# point), found before the router runs. Run by flow/eco_route.sh as
#   openroad -no_init -python -exit flow/eco_boundary_nets.py DATABASE OUTPUT
# and writes one net name a line to OUTPUT, then a last line "end COUNT".
#
# Cause, read in layout run 15 from the router's source and the database: the router splits its work
# into workers of 7 x 7 global routing cells, whose grid starts at offset 0 in its first pass, -2 in
# its second and -5 in its third. A net that the route stage left routed keeps its wires in the ECO's
# route, and a worker takes into that net every pin on which one of its wire ends or vias inside the
# worker lands; it then needs an access point of that pin inside the worker, or it stops with
# DRT-1231. The route stage's first pass splits wires at its worker edges, and where such a split
# point lies on a pin of its own net, the pin reaches into the next worker while all its access
# points may lie in the first. In layout runs 14 and 15 the ECO's route stopped on
# ring.table_entry[158]/SE: its net's M2 wire ends at x = 131.670 um on the pin's 1.02 um M2 strip,
# an edge of the first pass's worker grid (33 x 7 x 0.570 um), and the pin's access point lies at
# x = 130.689 um. The nets listed here have such a point on a worker edge of the first three passes;
# flow/eco_route.tcl destroys their wires, so that the router routes them afresh from their access
# points, and keeps their global route's guides.
import sys

import odb

OFFSETS = (0, -2, -5)
SIZE = 7


def edges(grid, count):
    lines = set()
    for offset in OFFSETS:
        index = offset
        while index < count:
            if 0 < index < count:
                lines.add(grid[index])
            index += SIZE
    return lines


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_boundary_nets.py DATABASE OUTPUT")
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    gcells = block.getGCellGrid()
    if gcells is None:
        raise SystemExit("eco_boundary_nets: the database has no global routing cell grid")
    grid_x = gcells.getGridX()
    grid_y = gcells.getGridY()
    if len(grid_x) < 2 or len(grid_y) < 2:
        raise SystemExit("eco_boundary_nets: the global routing cell grid is empty")
    x_edges = edges(grid_x, len(grid_x))
    y_edges = edges(grid_y, len(grid_y))

    found = []
    points = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        on_edge = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()
                if point[0] in x_edges or point[1] in y_edges:
                    on_edge.append((point[0], point[1], decoder.getLayer().getName()))
        if not on_edge:
            continue
        points += len(on_edge)
        # the pin shapes of the net's instance pins, by layer
        shapes = []
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                shapes.append((layer.getName(), rect))
        for x, y, layer in on_edge:
            if any(name == layer and rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()
                   for name, rect in shapes):
                found.append(net.getName())
                break

    with open(output, "w") as handle:
        for name in found:
            handle.write(name + "\n")
        handle.write("end %d\n" % len(found))
    print("eco boundary nets: %d wire points on worker edges of the first three passes, %d nets with one on "
          "a pin of their own" % (points, len(found)))


main()
