#!/usr/bin/env python3
"""Metal rules of the kit's design rule manual, measured over the whole die of a GDS.

    python3 scripts/metal_rules.py GDS [--report FILE] [--places N]

The command's drc reads the flow's deck in a sample of 10 um windows of a die this large, and
that deck does not measure every gap at a short edge. This check reads every shape of M1 to M7
(drawing and pin datatypes, merged per layer) and measures, from the ASAP7 design rule manual:

  M1-M3 Design Rules (M1 rules, which also hold for M2 and M3), gaps at short edges:
    S.2  tip to side, one edge at most 36 nm and the other longer:        at least 25 nm
    S.3  tip to tip, both edges 24 to 36 nm:                               at least 27 nm
    S.4  tip to tip, both edges under 24 nm:                               at least 31 nm
    S.5  tip to tip, one edge 24 to 36 nm, the other under 24 nm:          at least 31 nm
  M4-M5 and M6-M7 Design Rules (M5 and M7 with the directions turned):
    W.3  width across the routing direction not an even multiple of the
         minimum width (24 nm on M4 and M5, 32 nm on M6 and M7)
    S.2  spacing along the routing direction, between the edges across
         it (the wire ends, whatever their length):                        at least 40 nm
    S.3  tip to tip on adjacent tracks with no parallel run:               at least 40 nm
    S.4  tip to tip on adjacent tracks with a parallel run:                at least 40 nm,
         or ends in line
    S.5  parallel run on adjacent tracks:                                  at least 44 nm

Spacings are measured between facing edges of different shapes or of one shape (a notch), in
projection. On M4 to M7 each merged shape is cut into strips along the routing direction: two
strips are on one track where their spans across the direction overlap, and on adjacent tracks
where the gap between those spans is above zero and under one routing pitch. A short strip beside
a longer one on an adjacent track has a parallel run of its own length. S.4 is the offset between
two ends on the same side of strips that run in parallel on adjacent tracks; ends in line (offset 0)
meet it, because the design rule manual's figure of the M4-M5 rules (Fig. 3.14.2) dimensions S.4
between the staggered ends of lines B and D and draws lines A and C on adjacent tracks with both
ends in line and no rule between them.

Prints each rule's count and the smallest measured value, and the first places of each broken
rule. Exit status 0 when no rule is broken, 1 when one is, 2 when the GDS cannot be read or has
no shape on a layer that the check reads.
"""
import argparse
import bisect
import collections
import sys

import klayout.db as db

DATATYPES = (0, 251)  # drawing and pin shapes, as the flow streams them

LOW_LAYERS = (("M1", 19), ("M2", 20), ("M3", 30))
# name, GDS layer, routing direction, minimum width and routing pitch in nm
HIGH_LAYERS = (
    ("M4", 40, "H", 24, 48),
    ("M5", 50, "V", 24, 48),
    ("M6", 60, "H", 32, 64),
    ("M7", 70, "V", 32, 64),
)
ALL_LAYERS = [name for name, _ in LOW_LAYERS] + [layer[0] for layer in HIGH_LAYERS]
MAX_WIDTH = {"M4": 480, "M5": 480, "M6": 640, "M7": 640}  # W.2 of each layer, nm

REACH = 20         # gaps up to this much over a limit are measured too, for the smallest value
TIP_MAX = 24        # an edge under 24 nm
SHORT_MAX = 36      # an edge of at most 36 nm is short on M1 to M3
LOW_SPACING = {"S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}
END_SPACING = 40    # S.2, S.3 and S.4 of M4 to M7
RUN_LENGTH = 44     # S.5 of M4 to M7


class Result:
    def __init__(self, places):
        self.places = places
        self.rules = collections.OrderedDict()

    def rule(self, name, limit):
        return self.rules.setdefault(name, {"limit": limit, "count": 0, "smallest": None, "at": []})

    def measure(self, name, limit, value_nm, x_um, y_um, broken):
        entry = self.rule(name, limit)
        if entry["smallest"] is None or value_nm < entry["smallest"]:
            entry["smallest"] = value_nm
        if broken:
            entry["count"] += 1
            if len(entry["at"]) < self.places:
                entry["at"].append((value_nm, x_um, y_um))


def layer_region(layout, top, gds_layer):
    region = db.Region()
    found = False
    for datatype in DATATYPES:
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            continue
        found = True
        region += db.Region(db.RecursiveShapeIterator(layout, top, index))
    return region.merged(), found


def nm(value, dbu):
    return round(value * dbu * 1000, 3)


def check_low(result, name, region, dbu):
    one_nm = round(0.001 / dbu)
    edges = region.edges()
    tips = edges.with_length(0, TIP_MAX * one_nm, False)
    middles = edges.with_length(TIP_MAX * one_nm, SHORT_MAX * one_nm + 1, False)
    longs = edges.with_length(SHORT_MAX * one_nm + 1, None, False)
    shorts = tips + middles
    projection = db.Metrics.Projection
    reach = {rule: (limit + REACH) * one_nm for rule, limit in LOW_SPACING.items()}
    checks = (
        ("S.2", shorts.separation_check(longs, reach["S.2"], False, projection)),
        ("S.3", middles.space_check(reach["S.3"], False, projection)),
        ("S.4", tips.space_check(reach["S.4"], False, projection)),
        ("S.5", middles.separation_check(tips, reach["S.5"], False, projection)),
    )
    for rule, pairs in checks:
        full = f"{name}.{rule}"
        limit = LOW_SPACING[rule]
        result.rule(full, limit)
        for pair in pairs.each():
            centre = pair.bbox().center()
            distance = pair.distance()
            result.measure(full, limit, nm(distance, dbu), centre.x * dbu, centre.y * dbu,
                           distance < limit * one_nm)


def check_width(result, name, region, direction, min_width, dbu):
    """W.3: a width across the routing direction that is an even multiple of the minimum."""
    one_nm = round(0.001 / dbu)
    full = f"{name}.W.3"
    result.rule(full, f"not 2N x {min_width}")
    pairs = region.width_check((MAX_WIDTH[name] + 1) * one_nm, False, db.Metrics.Projection)
    step = 2 * min_width * one_nm
    for pair in pairs.each():
        first = pair.first
        # edges along the routing direction measure the width across it
        along = first.dy() == 0 if direction == "H" else first.dx() == 0
        if not along:
            continue
        distance = pair.distance()
        if distance % step == 0:
            centre = pair.bbox().center()
            result.measure(full, f"not 2N x {min_width}", nm(distance, dbu), centre.x * dbu, centre.y * dbu, True)


def strips_of(region, direction):
    """Strips along the routing direction, as (along_lo, along_hi, across_lo, across_hi, shape)."""
    mode = db.Polygon.TD_htrapezoids if direction == "H" else db.Polygon.TD_vtrapezoids
    strips = []
    for shape, polygon in enumerate(region.each()):
        for piece in polygon.decompose_trapezoids(mode):
            box = piece.bbox()
            if not piece.is_box():
                raise RuntimeError(f"not a rectangle after decomposition: {piece}")
            if direction == "H":
                strips.append((box.left, box.right, box.bottom, box.top, shape))
            else:
                strips.append((box.bottom, box.top, box.left, box.right, shape))
    return strips


def check_high(result, name, region, direction, min_width, pitch, dbu):
    one_nm = round(0.001 / dbu)
    end = END_SPACING * one_nm
    end_reach = (END_SPACING + REACH) * one_nm
    run = RUN_LENGTH * one_nm
    run_reach = (RUN_LENGTH + REACH) * one_nm
    pitch_dbu = pitch * one_nm
    for rule, limit in (("S.2", END_SPACING), ("S.3", END_SPACING), ("S.4", END_SPACING), ("S.5", RUN_LENGTH)):
        result.rule(f"{name}.{rule}", limit)

    strips = strips_of(region, direction)
    # strips binned by their span across the routing direction, each bin sorted by the lower and
    # by the upper end along it
    bins = collections.defaultdict(list)
    for index, (lo, hi, across_lo, across_hi, shape) in enumerate(strips):
        for key in range(across_lo // pitch_dbu, across_hi // pitch_dbu + 1):
            bins[key].append(index)
    by_lo, by_hi = {}, {}
    for key, members in bins.items():
        lows = sorted((strips[i][0], i) for i in members)
        highs = sorted((strips[i][1], i) for i in members)
        by_lo[key] = ([v for v, _ in lows], [i for _, i in lows])
        by_hi[key] = ([v for v, _ in highs], [i for _, i in highs])

    def place(along, across):
        x, y = (along, across) if direction == "H" else (across, along)
        return x * dbu, y * dbu

    def report(rule, limit, value, along, across):
        result.measure(f"{name}.{rule}", limit, nm(value, dbu), *place(along, across),
                       value < limit * one_nm)

    def neighbours(index, table, low, high):
        """Strips of other shapes near strip index across the direction, whose end (by the
        table's key) lies in [low, high)."""
        lo, hi, across_lo, across_hi, shape = strips[index]
        seen = set()
        for key in range((across_lo - pitch_dbu) // pitch_dbu, (across_hi + pitch_dbu) // pitch_dbu + 1):
            if key not in table:
                continue
            values, members = table[key]
            for other in members[bisect.bisect_left(values, low):bisect.bisect_left(values, high)]:
                if other == index or other in seen or strips[other][4] == shape:
                    continue
                seen.add(other)
                yield other

    def across_relation(a, b):
        """'track' where the spans across the direction overlap, 'adjacent' where the gap
        between them is above zero and under one pitch, else None; and the middle across."""
        overlap = min(a[3], b[3]) - max(a[2], b[2])
        middle = (max(a[2], b[2]) + min(a[3], b[3])) // 2
        if overlap > 0:
            return "track", middle
        if -overlap < pitch_dbu and overlap < 0:
            return "adjacent", middle
        return None, middle

    for index, strip in enumerate(strips):
        lo, hi = strip[0], strip[1]
        # the other strip starts near this strip's upper end: a gap (S.2, S.3) or a short
        # parallel run with the ends staggered (S.5)
        for other in neighbours(index, by_lo, hi - run_reach, hi + end_reach):
            o = strips[other]
            relation, middle = across_relation(strip, o)
            gap = o[0] - hi
            if relation == "track":
                if gap > 0:
                    report("S.2", END_SPACING, gap, hi + gap // 2, middle)
            elif relation == "adjacent":
                if gap >= 0:
                    report("S.3", END_SPACING, gap, hi + gap // 2, middle)
                elif o[1] > hi and lo < o[0]:
                    report("S.5", RUN_LENGTH, -gap, o[0] - gap // 2, middle)
        # ends on the same side, of strips that run in parallel on adjacent tracks (S.4)
        for table, end_of in ((by_lo, 0), (by_hi, 1)):
            mine = strip[end_of]
            for other in neighbours(index, table, mine, mine + end_reach):
                o = strips[other]
                relation, middle = across_relation(strip, o)
                if relation != "adjacent":
                    continue
                if min(hi, o[1]) - max(lo, o[0]) <= 0:
                    continue
                offset = o[end_of] - mine
                if offset == 0:
                    continue  # ends in line
                report("S.4", END_SPACING, offset, mine + offset // 2, middle)

    # a strip shorter than the run length fully beside a longer one on an adjacent track (S.5)
    for index, strip in enumerate(strips):
        lo, hi = strip[0], strip[1]
        if hi - lo >= run_reach:
            continue
        for other in neighbours(index, by_lo, lo - (1 << 40), lo + 1):
            o = strips[other]
            if o[1] < hi:
                continue
            relation, middle = across_relation(strip, o)
            if relation == "adjacent":
                report("S.5", RUN_LENGTH, hi - lo, (lo + hi) // 2, middle)


def run(gds, places, names):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds}: {len(tops)} top cells, one expected")
    top = tops[0]
    dbu = layout.dbu
    if round(0.001 / dbu) * dbu != 0.001:
        raise RuntimeError(f"{gds}: database unit {dbu} um is not a whole fraction of 1 nm")
    result = Result(places)
    shapes = {}
    for name, gds_layer in LOW_LAYERS:
        if name not in names:
            continue
        region, found = layer_region(layout, top, gds_layer)
        shapes[name] = region.count()
        if not found or region.is_empty():
            raise RuntimeError(f"{gds}: no {name} shapes on {gds_layer}/{DATATYPES}")
        check_low(result, name, region, dbu)
    for name, gds_layer, direction, min_width, pitch in HIGH_LAYERS:
        if name not in names:
            continue
        region, found = layer_region(layout, top, gds_layer)
        shapes[name] = region.count()
        if not found or region.is_empty():
            raise RuntimeError(f"{gds}: no {name} shapes on {gds_layer}/{DATATYPES}")
        check_width(result, name, region, direction, min_width, dbu)
        check_high(result, name, region, direction, min_width, pitch, dbu)
    return top.name, shapes, result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--report", help="also write the lines printed to this file")
    parser.add_argument("--places", type=int, default=10, help="places printed for each broken rule")
    parser.add_argument("--layers", default=",".join(ALL_LAYERS),
                        help="comma-separated layers to read (default: M1 to M7, each of which must have shapes)")
    args = parser.parse_args()
    names = args.layers.split(",")
    unknown = [name for name in names if name not in ALL_LAYERS]
    if unknown:
        print(f"metal rules: ERROR unknown layers {' '.join(unknown)}")
        return 2
    try:
        top, shapes, result = run(args.gds, args.places, names)
    except Exception as error:  # an unread GDS is a failed check, never a pass
        print(f"metal rules: ERROR {error}")
        return 2
    lines = [f"metal rules on {args.gds}, top cell {top}, whole die, layers {' '.join(names)}"]
    lines.append("merged shapes: " + ", ".join(f"{name} {count}" for name, count in shapes.items()))
    lines.append(f"{'rule':8} {'limit nm':>14} {'broken':>8} {'smallest nm':>12}")
    broken = []
    for rule, entry in result.rules.items():
        smallest = "-" if entry["smallest"] is None else f"{entry['smallest']:g}"
        lines.append(f"{rule:8} {str(entry['limit']):>14} {entry['count']:8d} {smallest:>12}")
        if entry["count"]:
            broken.append(rule)
    for rule in broken:
        entry = result.rules[rule]
        for value, x, y in entry["at"]:
            lines.append(f"  {rule} {value:g} nm at ({x:.4f}, {y:.4f}) um")
    if broken:
        lines.append(f"metal rules: FAIL, broken: {' '.join(broken)}")
    else:
        lines.append("metal rules: PASS, no rule broken")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
