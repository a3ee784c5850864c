#!/usr/bin/env python3
"""Current at each supply feed point of a signoff run's static IR analysis,
as a reStructuredText table, from the run's ir/NET.tcl (the feed points) and
ir/NET.current.csv (current in each grid segment, in amperes).

    python3 scripts/feed_points.py build/signoff/vse/ir
"""
import csv
import re
import sys
from pathlib import Path

DBU = 1000


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def feed_points(script):
    text = script.read_text()
    found = re.search(r'set ::so::sources \[list (.*)\]\s*$', text, re.M)
    if not found:
        fail(f"{script}: no feed points")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))
    if not boxes:
        fail(f"{script}: feed points not read")
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    if not volts:
        fail(f"{script}: no supply voltage")
    return [(layer, *(int(value) / DBU for value in box)) for layer, *box in boxes], float(volts.group(1))


def currents(table, points):
    """Current leaving each feed point: every segment with one end inside its box on its layer."""
    found = [0.0] * len(points)
    touched = [0] * len(points)
    with table.open() as file:
        for row in csv.DictReader(file):
            ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                    (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
            for index, (layer, left, bottom, right, top) in enumerate(points):
                inside = [end[0] == layer and left <= end[1] <= right and bottom <= end[2] <= top for end in ends]
                if inside[0] != inside[1]:
                    found[index] += abs(float(row["Current"]))
                    touched[index] += 1
    for index, count in enumerate(touched):
        if not count:
            fail(f"{table}: no grid segment leaves feed point {index + 1}")
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: feed_points.py RUN/ir")
    folder = Path(sys.argv[1])
    rows = []
    for net in ("VDD", "VSS"):
        script, table = folder / f"{net}.tcl", folder / f"{net}.current.csv"
        if not script.exists() or not table.exists():
            fail(f"no {script} or {table}")
        points, volts = feed_points(script)
        amperes = currents(table, points)
        middle = (min(p[2] for p in points) + max(p[4] for p in points)) / 2
        for (layer, left, bottom, right, top), current in zip(points, amperes):
            edge = "north" if bottom > middle else "south"
            rows.append((net, edge, layer, (left + right) / 2, (bottom + top) / 2, current * 1e3))
        rows.append((net, "all", "", None, None, sum(amperes) * 1e3))
    rule = "=====  =====  =========  ========  ========  ============"
    print(rule)
    print("rail   edge   layer      x (um)    y (um)    current (mA)")
    print(rule)
    for net, edge, layer, x, y, milliamperes in rows:
        if x is None:
            print(f"{net:<5}  {'total':<5}  {'':<9}  {'':>8}  {'':>8}  {milliamperes:12.2f}")
        else:
            print(f"{net:<5}  {edge:<5}  {layer:<9}  {x:8.2f}  {y:8.2f}  {milliamperes:12.2f}")
    print(rule)


if __name__ == "__main__":
    main()
