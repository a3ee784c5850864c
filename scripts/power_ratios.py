#!/usr/bin/env python3
"""Standard-cell power of the three workloads at the slow and typical corners, with the
sign-off extraction, the idle and partial-load shares of full load, and the shares of the
clock tree, the slot table and the SRAM interfaces.

    python3 scripts/power_ratios.py [--odb DATABASE.odb] [--parasitics SIGNOFF_RUN/parasitics]
        [--table TABLE.txt]
"""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/vse/base")
SIGNOFF = os.path.join(ROOT, "build/signoff/vse")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
WRAPPERS = ["u_score0", "u_score1", "u_model0", "u_model1", "u_list0a", "u_list0b", "u_list1a", "u_list1b",
            "u_tree0", "u_tree1", "u_bigram", "u_words", "u_trace"]
WORKLOADS = ["full_load", "partial_load", "idle"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C"]
LIMITS = {"idle": 0.15, "partial_load": 0.35}
INTERVAL_TOLERANCE = 0.05
MIN_ANNOTATED = 0.95
TOP = "vse_power_top"
SCOPE = TOP + "/bench/dut"
PARTS = ["clock", "slot", "sram", "other"]
PART_NAMES = {"clock": "clock tree", "slot": "slot table", "sram": "SRAM interfaces", "other": "rest"}


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


def quiet_internals(source, target):
    """Copy of the cell models whose internal nets are not traced: only the
    cells' pins are read for power, and tracing the rest doubles the build."""
    ports = set()
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                ports = set()
            declared = re.match(r"(input|output|inout)\b(\s*\[[^\]]*\])?\s*([^;]*);$", text)
            if declared:
                ports.update(name.strip() for name in declared.group(3).split(","))
            internal = re.match(r"(wire|reg)\b(\s*\[[^\]]*\])?\s*(\S+);$", text)
            if internal and internal.group(3) not in ports:
                line = "/*verilator tracing_off*/%s/*verilator tracing_on*/\n" % line.rstrip("\n")
            out.write(line)


def figure(text, name):
    found = re.findall(r"^FIGURE %s (\S+)" % name, text, re.M)
    return float(found[-1]) if found else None


def slot_patterns():
    """The slot registers as flow/config.mk names them. Synthesis names the pend_* flops
    after the top-level nets that they drive, so those match without the unit's prefix too."""
    with open(os.path.join(ROOT, "flow/config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    found = re.search(r"^export VSE_SLOT_REGISTERS \??= (.*)$", text, re.M)
    if not found:
        fail("flow/config.mk sets no VSE_SLOT_REGISTERS")
    patterns = found.group(1).split()
    return patterns + [p.split(".", 1)[1] for p in patterns if p.startswith("u_word_end.pend_")]


def part_of(name, structural, slots):
    kind = structural.get(name)
    if kind == "clock":
        return "clock"
    if kind == "macro":
        return "macro"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in slots):
        return "slot"
    if kind == "sram" or any(name.startswith(wrapper + ".") for wrapper in WRAPPERS):
        return "sram"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="final database")
    parser.add_argument("--parasitics", default=os.path.join(SIGNOFF, "parasitics"),
                        help="folder of the signoff command's extraction of that database, CORNER.spef each")
    parser.add_argument("--table", help="file for the table of figures")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    start = time.time()

    # Inputs
    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    if not os.path.isfile(args.odb):
        fail("no database at %s" % args.odb)
    odb = os.path.abspath(args.odb)
    spefs = {corner: os.path.abspath(os.path.join(args.parasitics, corner + ".spef")) for corner in CORNERS}
    for corner, spef in spefs.items():
        if not os.path.isfile(spef):
            fail("no extraction for %s at %s" % (corner, spef))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    slots = slot_patterns()
    scratch = os.environ.get("VSE_CHECK_WORK", "/var/cache/vse-work/checks")
    work = os.path.join(scratch, "power", os.path.splitext(os.path.basename(odb))[0])
    os.makedirs(work, exist_ok=True)
    print("database %s" % odb)
    for corner in CORNERS:
        print("parasitics %s" % spefs[corner])

    # Netlist of the database, so that activity names match its instances
    environment = dict(os.environ, ODB=odb, OUT=work)
    if run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/write_netlist.tcl")],
           os.path.join(work, "netlist.log"), env=environment, cwd=ROOT):
        fail("cannot write the netlist of %s, see %s/netlist.log" % (odb, work))
    cells = os.path.join(work, "cells.v")
    if subprocess.run([os.path.join(ROOT, "scripts/cell_models.sh"), cells]).returncode:
        fail("no cell models")
    quiet_internals(cells, os.path.join(work, "cells_traced.v"))
    cells = os.path.join(work, "cells_traced.v")

    # Build
    binary = os.path.join(work, "obj", TOP)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", TOP, "-Mdir", os.path.join(work, "obj"), "-o", TOP, "--build-jobs", "4"]
    command += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    command += [os.path.join(ROOT, "tb/checks/vse_power_top.sv"), os.path.join(work, "vse.v"), cells]
    command += [os.path.join(SRAM, name + ".v") for name in SRAM_MODELS]
    if run(command, os.path.join(work, "build.log")):
        fail("Verilator build failed, see %s/build.log" % work)
    print("build %.0f s" % (time.time() - start))

    # First pass: each run to its end, for the window, the frame interval and the verdict
    def plain_run(workload):
        log = os.path.join(work, workload + ".log")
        run([binary, "+test=" + workload, "+period_ns=%g" % period_ns], log, cwd=ROOT, timeout=1800)
        with open(log) as handle:
            return workload, handle.read()

    windows = {}
    intervals = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for workload, text in pool.map(plain_run, WORKLOADS):
            verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
            if not verdicts or verdicts[-1] != "PASS" or len(verdicts) != 1:
                fail("run %s does not pass on the netlist, see %s/%s.log" % (workload, work, workload))
            window = (figure(text, "window_start_ns"), figure(text, "window_end_ns"))
            if None in window or window[1] <= window[0]:
                fail("run %s prints no power window" % workload)
            windows[workload] = window
            intervals[workload] = figure(text, "mean_frame_interval_ns")

    # Partial load must start its frames at full load's measured rate
    full, partial = intervals["full_load"], intervals["partial_load"]
    if not full or not partial:
        fail("full_load or partial_load prints no mean frame interval")
    print("FIGURE mean_frame_interval_ns full_load %.1f, partial_load %.1f (%+.1f%%)"
          % (full, partial, 100 * (partial / full - 1)))
    if abs(partial / full - 1) > INTERVAL_TOLERANCE:
        fail("partial_load starts frames every %.1f ns, more than %.0f%% from full_load's %.1f ns"
             % (partial, 100 * INTERVAL_TOLERANCE, full))

    # Second pass: activity over the window. The file's duration counts from
    # time 0, so it is set to the window's length before OpenROAD reads it.
    def traced_run(workload):
        first, last = windows[workload]
        saif = os.path.join(work, workload + ".saif")
        log = os.path.join(work, workload + "_activity.log")
        run([binary, "+test=" + workload, "+period_ns=%g" % period_ns, "+activity_file=" + saif,
             "+activity_from_ns=%.0f" % first, "+activity_to_ns=%.0f" % last], log, cwd=ROOT, timeout=3600)
        with open(log) as handle:
            text = handle.read()
        if "activity to" not in text or not os.path.isfile(saif):
            return workload, "no activity saved, see %s" % log
        window = os.path.join(work, workload + "_window.saif")
        replaced = False
        with open(saif) as source, open(window, "w") as target:
            for line in source:
                if not replaced and line.startswith("(DURATION"):
                    line = "(DURATION %d)\n" % round((last - first) * 1000)
                    replaced = True
                target.write(line)
        if not replaced or "(TIMESCALE 1ps)" not in open(window).read(4096):
            return workload, "unexpected header in %s" % saif
        os.remove(saif)
        return workload, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for workload, problem in pool.map(traced_run, WORKLOADS):
            if problem:
                fail("%s: %s" % (workload, problem))
    print("activity %.0f s" % (time.time() - start))

    # Power, one session a corner for all three workloads
    def corner_power(corner):
        prefix = os.path.join(work, corner)
        activity = " ".join("%s=%s" % (w, os.path.join(work, w + "_window.saif")) for w in WORKLOADS)
        environment = dict(os.environ, ODB=odb, CORNER=corner, SPEF=spefs[corner], SCOPE=SCOPE, OUT=prefix,
                           WORKLOADS=activity)
        if run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/power_report.tcl")],
               prefix + ".log", env=environment, cwd=ROOT, timeout=3600):
            return corner, "OpenROAD failed, see %s.log" % prefix
        with open(prefix + ".log") as handle:
            text = handle.read()
        missing = [w for w in WORKLOADS if "workload %s from" % w not in text]
        if missing or re.search(r"^(\[ERROR|Error)", text, re.M):
            return corner, "OpenROAD did not finish %s, see %s.log" % (", ".join(missing) or "cleanly", prefix)
        # A warning on the SPEF means an extraction of another database
        mismatched = [line for line in text.splitlines()
                      if "WARNING" in line and os.path.basename(spefs[corner]) in line]
        if mismatched:
            return corner, "%d warnings on %s, the first: %s" % (len(mismatched), spefs[corner], mismatched[0])
        return corner, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(CORNERS))) as pool:
        for corner, problem in pool.map(corner_power, CORNERS):
            if problem:
                fail("%s: %s" % (corner, problem))

    # Figures
    power = {}
    for corner in CORNERS:
        prefix = os.path.join(work, corner)
        structural = {}
        with open(prefix + ".groups") as handle:
            for line in handle:
                name, kind = line.rstrip("\n").split("\t")
                structural[name] = kind
        if list(structural.values()).count("macro") != len(WRAPPERS):
            fail("%s.groups holds %d macros, expected %d" % (prefix, list(structural.values()).count("macro"),
                                                            len(WRAPPERS)))
        for workload in WORKLOADS:
            stem = "%s_%s" % (prefix, workload)
            with open(stem + ".json") as handle:
                groups = json.load(handle)
            for group in ("Total", "Macro", "Pad"):
                if group not in groups or "total" not in groups[group]:
                    fail("%s.json has no %s total" % (stem, group))
            counts = {}
            with open(stem + ".annotation") as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and fields[1].isdigit():
                        counts[fields[0]] = int(fields[1])
            pins = sum(counts.values())
            if not pins or "saif" not in counts:
                fail("%s.annotation holds no pin counts" % stem)
            if counts["saif"] / pins < MIN_ANNOTATED:
                fail("%s %s: only %.1f%% of pins have activity from the run"
                     % (corner, workload, 100 * counts["saif"] / pins))
            parts = dict.fromkeys(PARTS + ["macro"], 0.0)
            instances = 0
            with open(stem + ".tsv") as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6:
                        fail("%s.tsv: unparsed line %r" % (stem, line[:80]))
                    parts[part_of(fields[0], structural, slots)] += float(fields[5])
                    instances += 1
            cells_w = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
            summed = sum(parts[part] for part in PARTS)
            if cells_w <= 0 or abs(summed - cells_w) > 0.005 * cells_w:
                fail("%s %s: instances add up to %.4f mW, the report to %.4f mW"
                     % (corner, workload, 1e3 * summed, 1e3 * cells_w))
            power[corner, workload] = {"cells": 1e3 * cells_w, "macros": 1e3 * groups["Macro"]["total"],
                                       "pins": pins, "annotated": counts["saif"] / pins,
                                       "instances": instances,
                                       **{part: 1e3 * parts[part] for part in PARTS}}

    # Table
    target = CORNERS[0]
    lines = ["Standard-cell power of %s" % odb, ""]
    for corner in CORNERS:
        lines.append("%s corner%s, parasitics %s" % (corner, " (targets)" if corner == target else "",
                                                     spefs[corner]))
    lines.append("")
    header = "%-13s %-15s %-17s %9s %7s" % ("workload", "corner", "window ns", "cells mW", "of full")
    header += "".join(" %16s" % PART_NAMES[part] for part in PARTS) + " %21s" % "macros mW (estimate)"
    lines += [header, "-" * len(header)]
    for workload in WORKLOADS:
        for corner in CORNERS:
            entry = power[corner, workload]
            first, last = windows[workload]
            ratio = entry["cells"] / power[corner, "full_load"]["cells"]
            row = "%-13s %-15s %-17s %9.3f %6.1f%%" % (workload, corner, "%.0f-%.0f" % (first, last),
                                                       entry["cells"], 100 * ratio)
            row += "".join(" %8.3f (%4.1f%%)" % (entry[part], 100 * entry[part] / entry["cells"]) for part in PARTS)
            row += " %21.3f" % entry["macros"]
            lines.append(row)
    lines.append("")
    for corner in CORNERS:
        full_mw = power[corner, "full_load"]["cells"]
        lines.append("%s: idle %.1f%% of full load (limit %.0f%%), partial load %.1f%% (limit %.0f%%)"
                     % (corner, 100 * power[corner, "idle"]["cells"] / full_mw, 100 * LIMITS["idle"],
                        100 * power[corner, "partial_load"]["cells"] / full_mw, 100 * LIMITS["partial_load"]))
    lines += [
        "",
        "Activity: gate-level simulation of the database's netlist without cell delays (no glitch power),",
        "over the bench's window of each run; partial_load starts frames every %.1f ns, full_load's mean"
        % partial,
        "interval is %.1f ns. Pins annotated from the runs: %s." % (full, ", ".join(
            "%.1f%%" % (100 * min(power[c, w]["annotated"] for c in CORNERS)) for w in WORKLOADS)),
        "Parts: clock tree = every cell that drives a clock net (buffers, gates, delay cells); slot table =",
        "the flops named by VSE_SLOT_REGISTERS; SRAM interfaces = the cells at the macro pins (buffers, delay",
        "cells, ties, capture flops) and the wrappers' own cells; rest = everything else. The flops' own",
        "clock-pin power stays with the flops.",
        "Macros: from the kit's abstract Liberty views, which give no leakage (estimate); outside the figures.",
    ]
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("Written by scripts/power_ratios.py\n\n" + table)
        print("table in %s" % args.table)

    for corner in CORNERS:
        suffix = "" if corner == target else "_typ"
        for workload in WORKLOADS:
            print("FIGURE %s_cell_power%s_mw %.3f" % (workload, suffix, power[corner, workload]["cells"]))
    failed = []
    for workload, limit in LIMITS.items():
        ratio = power[target, workload]["cells"] / power[target, "full_load"]["cells"]
        typical = power[CORNERS[1], workload]["cells"] / power[CORNERS[1], "full_load"]["cells"]
        print("FIGURE %s_to_full_pct %.1f  (limit %.0f%%; %.1f%% at the typical corner)"
              % (workload, 100 * ratio, 100 * limit, 100 * typical))
        if ratio > limit:
            failed.append("%s is %.1f%% of full load at %s, over %.0f%%" % (workload, 100 * ratio, target,
                                                                            100 * limit))
    print("run time %.0f s, logs in %s" % (time.time() - start, work))
    for problem in failed:
        print("FAIL %s" % problem)
    if failed:
        return 1
    print("PASS idle and partial load within their shares of full load at %s" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
