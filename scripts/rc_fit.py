#!/usr/bin/env python3
"""Correlation of the flow's parasitic estimate with an extraction.

Compares, net by net, an estimated SPEF (OpenROAD's estimate_parasitics
-spef_file) with an extracted one (the signoff command's parasitics), in
bins of estimated capacitance: the ratio of total net capacitance, and of
total net resistance (the sum of a net's resistors). With --wires and
--cuts, two estimates written with only wire resistance (cuts at 0) and
only cut resistance (1 ohm a cut, wires at 0), it also fits the
extraction's net resistance as a * wire resistance + b * cuts, by least
squares, for each bin and for all nets over 5 fF. Used for the layer RC in
flow/layer_rc.tcl (doc/correlation.rst).

  python3 scripts/rc_fit.py ESTIMATE.spef EXTRACTED.spef [--wires W.spef --cuts C.spef]
"""
import argparse
import statistics
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
BINS = [(0, 5), (5, 20), (20, 50), (50, 200), (200, 1e9)]  # fF


def parse(path):
    """Net name -> [capacitance in fF, resistance in ohm, resistors]"""
    names, nets = {}, {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in UNITS:
                    sys.exit(f"{path}: unparsed unit line: {line.strip()}")
                value = float(parts[1]) * UNITS[parts[2].upper()]
                if line.startswith("*C_UNIT"):
                    c_unit = value / 1e-15
                else:
                    r_unit = value
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                if c_unit is None or r_unit is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                parts = line.split()
                net = [float(parts[2]) * c_unit, 0.0, 0]
                nets[names.get(parts[1], parts[1]).replace("\\", "")] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res" and net is not None and line.strip():
                parts = line.split()
                if len(parts) < 4:
                    sys.exit(f"{path}: unparsed resistor line: {line.strip()}")
                net[1] += float(parts[3]) * r_unit
                net[2] += 1
    if not nets:
        sys.exit(f"{path}: no *D_NET")
    return nets


def least_squares(rows):
    """y = a * x1 + b * x2, by the normal equations"""
    s11 = sum(x1 * x1 for x1, _, _ in rows)
    s12 = sum(x1 * x2 for x1, x2, _ in rows)
    s22 = sum(x2 * x2 for _, x2, _ in rows)
    t1 = sum(x1 * y for x1, _, y in rows)
    t2 = sum(x2 * y for _, x2, y in rows)
    det = s11 * s22 - s12 * s12
    if det == 0:
        return None
    return (t1 * s22 - t2 * s12) / det, (s11 * t2 - s12 * t1) / det


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--wires")
    parser.add_argument("--cuts")
    args = parser.parse_args()
    estimate, extracted = parse(args.estimate), parse(args.extracted)
    common = [name for name in estimate if name in extracted]
    if len(common) < 0.9 * len(estimate):
        sys.exit(f"only {len(common)} of {len(estimate)} estimated nets are in the extraction")
    print(f"{len(common)} nets in both ({len(estimate)} estimated, {len(extracted)} extracted)")
    print("estimated fF   nets  C extracted/estimate (median, total)  R extracted/estimate (median)")
    for low, high in BINS:
        names = [n for n in common if low <= estimate[n][0] < high and estimate[n][0] > 0]
        if not names:
            continue
        c_ratios = [extracted[n][0] / estimate[n][0] for n in names]
        c_total = sum(extracted[n][0] for n in names) / sum(estimate[n][0] for n in names)
        r_ratios = [extracted[n][1] / estimate[n][1] for n in names if estimate[n][1] > 0]
        r_median = f"{statistics.median(r_ratios):.3f}" if r_ratios else "-"
        print(f"{low:>5g}-{high:<7g} {len(names):6d}  {statistics.median(c_ratios):.3f}, {c_total:.3f}"
              f"                       {r_median}")
    if args.wires and args.cuts:
        wires, cuts = parse(args.wires), parse(args.cuts)
        print("fit of extracted R = a * estimated wire R + b * cuts (b in ohm a cut)")
        for low, high in BINS + [(5, 1e9)]:
            rows = [(wires[n][1], cuts[n][1], extracted[n][1]) for n in common
                    if n in wires and n in cuts and low <= estimate[n][0] < high and extracted[n][1] > 0]
            fit = least_squares(rows) if rows else None
            if fit is None:
                sys.exit(f"no fit for {low}-{high} fF")
            print(f"{low:>5g}-{high:<7g} {len(rows):6d}  a {fit[0]:.3f}  b {fit[1]:.2f}")


if __name__ == "__main__":
    main()
