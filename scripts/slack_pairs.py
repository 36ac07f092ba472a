#!/usr/bin/env python3
"""Setup slack of estimated timings against the extraction, endpoint by endpoint."""

import argparse
import math
import re
import statistics
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["endpoint", "slack_ps"]:
            sys.exit(f"{path}: not a slack table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            for key in header:
                if key.endswith(("_ps", "_um")) or key in ("stages", "max_fanout"):
                    row[key] = float(row[key])
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def read_points(path, wanted):
    points = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if wanted is not None and fields[0] not in wanted:
                continue
            triples = fields[1:]
            if len(triples) % 3:
                sys.exit(f"{path}: path of {fields[0]} is not in pin, arrival, net triples")
            points[fields[0]] = [(triples[i], float(triples[i + 1]), triples[i + 2])
                                 for i in range(0, len(triples), 3)]
    return points


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def worst(rows, count):
    return {name for name, _ in sorted(rows.items(), key=lambda item: item[1]["slack_ps"])[:count]}


def endpoint_class(name):
    if name.endswith("/ENA"):
        return "clock gate enable"
    if ".macro/" in name:
        return "SRAM pin"
    if "/" not in name:
        return "output port"
    return "register"


def largest_step(estimate, extracted):
    """The stage whose delay grows most from estimate to extraction, among pins on both paths."""
    arrivals = {pin: arrival for pin, arrival, _ in estimate}
    best = (0.0, "", "")
    previous_pin = None
    previous_delta = None
    for pin, arrival, _ in extracted:
        if pin not in arrivals:
            continue
        delta = arrival - arrivals[pin]
        if previous_delta is not None and delta - previous_delta > best[0]:
            best = (delta - previous_delta, previous_pin, pin)
        previous_pin = pin
        previous_delta = delta
    return best


def wire_segments(points):
    """Wire delay from each driver to the next pin of its path, with the net's fanout and half perimeter."""
    segments = {}
    for (driver, start, facts), (load, end, _) in zip(points, points[1:]):
        if facts == "-":
            continue
        fanout, length = facts.split("/")
        segments[(driver, load)] = (end - start, int(fanout), float(length))
    return segments


def describe(label, values):
    print(f"{label}: n {len(values)}, mean {statistics.fmean(values):.1f}, "
          f"std {statistics.pstdev(values):.1f}, "
          + ", ".join(f"p{share} {percentile(values, share):.1f}" for share in (1, 10, 50, 90, 99))
          + f", max {max(values):.1f}, min {min(values):.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted", help="table of the extracted timing")
    parser.add_argument("estimates", nargs="+", help="tables of estimated timings, the first chooses endpoints")
    parser.add_argument("--count", type=int, default=3000, help="worst endpoints taken from each of two timings")
    parser.add_argument("--worst", type=int, default=50, help="largest optimism listed")
    parser.add_argument("--pairs", help="write the paired slacks here")
    arguments = parser.parse_args()

    extracted = read_table(arguments.extracted)
    estimates = [(path, read_table(path)) for path in arguments.estimates]
    reference = estimates[0][1]
    chosen = worst(extracted, arguments.count) | worst(reference, arguments.count)
    missing = [name for name in chosen if any(name not in table for _, table in estimates) or name not in extracted]
    if missing:
        print(f"endpoints missing from a table: {len(missing)} (first {sorted(missing)[:3]})")
    chosen = sorted(name for name in chosen if name not in missing)
    print(f"endpoints: {len(chosen)} (worst {arguments.count} extracted and worst {arguments.count} of {estimates[0][0]})")
    worst_extracted = min(extracted[name]["slack_ps"] for name in chosen)
    print(f"extracted: worst {worst_extracted:.1f} ps, "
          f"{sum(extracted[name]['slack_ps'] < 0 for name in chosen)} of them under 0")

    for path, table in estimates:
        print(f"\n{path} (optimism is estimate minus extracted slack, positive where the estimate is optimistic)")
        optimism = [table[name]["slack_ps"] - extracted[name]["slack_ps"] for name in chosen]
        describe("optimism", optimism)
        for part, key in (("launch clock and clock-to-output", "launch_ps"), ("required time", "required_ps")):
            change = [extracted[name][key] - table[name][key] for name in chosen]
            describe(f"extracted minus estimate, {part}", change)
        data = [(extracted[name]["arrival_ps"] - extracted[name]["launch_ps"])
                - (table[name]["arrival_ps"] - table[name]["launch_ps"]) for name in chosen]
        describe("extracted minus estimate, data path", data)
        wires = [extracted[name]["wire_delay_ps"] - table[name]["wire_delay_ps"] for name in chosen]
        describe("extracted minus estimate, wires of the data path", wires)
        describe("extracted minus estimate, cells of the data path", [d - w for d, w in zip(data, wires)])
        same = sum(extracted[name]["startpoint"] == table[name]["startpoint"] for name in chosen)
        print(f"same startpoint in both timings: {same} of {len(chosen)}")

        # wires seen on the worst path of any endpoint in both timings
        estimate_points = read_points(path + ".points", None)
        extracted_points = read_points(arguments.extracted + ".points", None)
        estimate_wires = {}
        extracted_wires = {}
        for trace in estimate_points.values():
            estimate_wires.update(wire_segments(trace))
        for trace in extracted_points.values():
            extracted_wires.update(wire_segments(trace))
        common = [key for key in extracted_wires if key in estimate_wires]
        print(f"wire segments: {len(extracted_wires)} extracted, {len(common)} also in the estimate")
        print("wire delay by half perimeter of the net (extracted net), estimate and extracted mean, worst growth")
        for low, high in ((0, 10), (10, 20), (20, 40), (40, 60), (60, 80), (80, 1e9)):
            keys = [key for key in common if low <= extracted_wires[key][2] < high]
            if keys:
                growth = [extracted_wires[key][0] - estimate_wires[key][0] for key in keys]
                print(f"  {low:3.0f} to {min(high, 9999):4.0f} um  n {len(keys):5d}  "
                      f"estimate {statistics.fmean(estimate_wires[key][0] for key in keys):6.1f}  "
                      f"extracted {statistics.fmean(extracted_wires[key][0] for key in keys):6.1f}  "
                      f"ratio {sum(extracted_wires[key][0] for key in keys) / max(sum(estimate_wires[key][0] for key in keys), 1e-9):4.2f}  "
                      f"max growth {max(growth):6.1f} ps")
        print("wire delay by fanout of the net")
        for low, high in ((0, 4), (4, 16), (16, 32), (32, 64), (64, 1e9)):
            keys = [key for key in common if low <= extracted_wires[key][1] < high]
            if keys:
                growth = [extracted_wires[key][0] - estimate_wires[key][0] for key in keys]
                print(f"  {low:3.0f} to {min(high, 9999):4.0f}  n {len(keys):5d}  "
                      f"estimate {statistics.fmean(estimate_wires[key][0] for key in keys):6.1f}  "
                      f"extracted {statistics.fmean(extracted_wires[key][0] for key in keys):6.1f}  "
                      f"ratio {sum(extracted_wires[key][0] for key in keys) / max(sum(estimate_wires[key][0] for key in keys), 1e-9):4.2f}  "
                      f"max growth {max(growth):6.1f} ps")
        print("largest wire growth: extracted minus estimate, estimate, fanout, half perimeter, driver -> load")
        for key in sorted(common, key=lambda key: estimate_wires[key][0] - extracted_wires[key][0])[:15]:
            delay, fanout, length = extracted_wires[key]
            print(f"  {delay - estimate_wires[key][0]:6.1f} {estimate_wires[key][0]:6.1f} {fanout:4d} {length:6.1f}  {key[0]} -> {key[1]}")

        margin = percentile(optimism, 99)
        # An endpoint repaired up to the margin keeps its own optimism, so it misses after extraction
        # when that optimism exceeds both its estimated slack and the margin.
        print("margin on the estimate, over the whole design: endpoints under it on the estimate, "
              "at or over it but under 0 extracted, and under 0 extracted after repair up to it")
        for trial in sorted({0.0, 40.0, 60.0, 80.0, 100.0, 120.0, round(margin, 1)}):
            below = sum(row["slack_ps"] < trial for row in table.values())
            uncovered = 0
            after_repair = 0
            for name, row in table.items():
                if name not in extracted:
                    continue
                excess = row["slack_ps"] - extracted[name]["slack_ps"]
                uncovered += row["slack_ps"] >= trial and extracted[name]["slack_ps"] < 0
                after_repair += excess > max(row["slack_ps"], trial)
            print(f"  {trial:6.1f} ps  under {below:6d}  missed {uncovered:5d}  after repair {after_repair:5d}")

        print("optimism by class of endpoint")
        classes = {}
        for name, value in zip(chosen, optimism):
            classes.setdefault(endpoint_class(name), []).append(value)
        for name, values in sorted(classes.items()):
            print(f"  {name:18s} n {len(values):5d}  mean {statistics.fmean(values):7.1f}  "
                  f"p99 {percentile(values, 99):7.1f}  max {max(values):7.1f}")

        print("optimism by longest net on the extracted path (um of half perimeter)")
        bins = ((0, 20), (20, 40), (40, 60), (60, 80), (80, 120), (120, 1e9))
        for low, high in bins:
            values = [value for name, value in zip(chosen, optimism) if low <= extracted[name]["max_length_um"] < high]
            if values:
                print(f"  {low:4.0f} to {min(high, 9999):4.0f}  n {len(values):5d}  mean {statistics.fmean(values):7.1f}  "
                      f"p99 {percentile(values, 99):7.1f}")
        print("optimism by largest fanout on the extracted path")
        for low, high in ((0, 8), (8, 16), (16, 32), (32, 64), (64, 1e9)):
            values = [value for name, value in zip(chosen, optimism) if low <= extracted[name]["max_fanout"] < high]
            if values:
                print(f"  {low:3.0f} to {min(high, 9999):4.0f}  n {len(values):5d}  mean {statistics.fmean(values):7.1f}  "
                      f"p99 {percentile(values, 99):7.1f}")
        for key in ("length_um", "max_length_um", "max_fanout", "stages"):
            values = [extracted[name][key] for name in chosen]
            if statistics.pstdev(values) > 0:
                print(f"correlation of optimism with extracted {key}: {statistics.correlation(values, optimism):.2f}")

        ranked = sorted(zip(optimism, chosen), reverse=True)[:arguments.worst]
        print(f"largest {arguments.worst} optimism: optimism, slack estimate and extracted, data path, "
              f"required time change, largest stage change, fanout and length of the longest net, endpoint, startpoint")
        for value, name in ranked:
            row = extracted[name]
            data_change = (row["arrival_ps"] - row["launch_ps"]) - (table[name]["arrival_ps"] - table[name]["launch_ps"])
            step = largest_step(estimate_points.get(name, []), extracted_points.get(name, []))
            print(f"  {value:6.1f} {table[name]['slack_ps']:7.1f} {row['slack_ps']:7.1f} {data_change:6.1f} "
                  f"{row['required_ps'] - table[name]['required_ps']:6.1f}  {step[0]:5.1f} {step[1]} -> {step[2]}  "
                  f"{row['max_fanout']:3.0f} {row['max_length_um']:5.1f}  {name}  {row['startpoint']}")

    if arguments.pairs:
        with open(arguments.pairs, "w") as handle:
            handle.write("\t".join(["endpoint", "extracted_ps"] + [path for path, _ in estimates]) + "\n")
            for name in chosen:
                handle.write("\t".join([name, f"{extracted[name]['slack_ps']:.1f}"]
                                       + [f"{table[name]['slack_ps']:.1f}" for _, table in estimates]) + "\n")


if __name__ == "__main__":
    main()
