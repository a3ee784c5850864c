#!/usr/bin/env python3
"""Resistance and capacitance of the routed clock nets, per um of routed wire.

Reads the routed DEF (its nets with USE CLOCK and their wires) and an
extraction of the same database (SPEF, such as the signoff command's
parasitics/slow_1p08V_125C.spef), and prints, by routed length, the clock
nets' capacitance and resistance (the sum of each net's resistors, cuts
included) per um of routed wire, and the longest nets with their length
on each layer. Used for the clock estimate in flow/layer_rc.tcl
(doc/correlation.rst, Clock nets).

  python3 scripts/clock_rc.py 6_final.def slow_1p08V_125C.spef [--top N]

Exits 1 when the DEF has no routed clock net or no clock net is found in
the SPEF.
"""
import argparse
import re
import sys

BINS = [(50, 200), (200, 500), (500, 1000), (1000, float("inf"))]
UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def clock_wires(path):
    """Clock net name -> {layer: routed length in DEF units}"""
    nets = {}
    units = None
    name = None
    clock = False
    lengths = {}
    in_nets = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                clock = False
                lengths = {}
            if "USE CLOCK" in text:
                clock = True
            wire = re.match(r"(?:\+ ROUTED|NEW) (\w+)\s+(?:\d+\s+)?(.*)", text)
            if wire and name:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire.group(2))
                last = None
                for x, y in points:
                    if last is None:
                        last = (int(x), int(y))
                        continue
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    layer = wire.group(1)
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point
            if text.endswith(";") and name:
                if clock and lengths:
                    nets[name] = lengths
                name = None
    if units is None:
        sys.exit(f"clock_rc: no UNITS DISTANCE MICRONS in {path}")
    return nets, units


def extraction(path, wanted):
    """Net name -> (capacitance in fF, resistance in ohm) for the wanted nets"""
    names = {}
    figures = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit.upper()] / 1e-15
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = names.get(key, key)
                net = name if name in wanted else None
                if net:
                    figures[net] = [float(total) * c_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) >= 4:
                    figures[net][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"clock_rc: no *C_UNIT or *R_UNIT in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    wires, units = clock_wires(args.def_file)
    if not wires:
        sys.exit(f"clock_rc: no routed clock net in {args.def_file}")
    figures = extraction(args.spef, set(wires))
    if not figures:
        sys.exit(f"clock_rc: none of the {len(wires)} clock nets is in {args.spef}")
    rows = []
    for name, (cap, res) in figures.items():
        length = sum(wires[name].values()) / units
        if length >= BINS[0][0]:
            rows.append((name, length, cap, res, wires[name]))
    print(f"{len(wires)} routed clock nets, {len(figures)} in the extraction, {len(rows)} of {BINS[0][0]} um or more")
    print(f"{'routed length':>16}  {'nets':>5}  {'length um':>10}  {'fF/um':>6}  {'ohm/um':>7}  {'median ohm/um':>13}")
    for low, high in BINS:
        group = [row for row in rows if low <= row[1] < high]
        if not group:
            continue
        length = sum(row[1] for row in group)
        ratios = sorted(row[3] / row[1] for row in group)
        span = f"{low}-{high:.0f} um" if high != float("inf") else f"over {low} um"
        print(f"{span:>16}  {len(group):5d}  {length:10.0f}  {sum(row[2] for row in group) / length:6.3f}  "
              f"{sum(row[3] for row in group) / length:7.3f}  {ratios[len(ratios) // 2]:13.3f}")
    for name, length, cap, res, layers in sorted(rows, key=lambda row: -row[1])[:args.top]:
        by_layer = ", ".join(f"{layer} {value / units:.0f}" for layer, value in sorted(layers.items()))
        print(f"  {name}: {length:.0f} um ({by_layer}), {cap:.1f} fF, {res:.0f} ohm")


if __name__ == "__main__":
    main()
