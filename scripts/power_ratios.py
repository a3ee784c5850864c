#!/usr/bin/env python3
"""Standard-cell power of the three workloads, and the idle and partial-load shares of full load.

    python3 scripts/power_ratios.py [--odb DATABASE.odb] [--spef FILE.spef]
"""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/vse/base")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
WORKLOADS = ["full_load", "partial_load", "idle"]
LIMITS = {"idle": 0.15, "partial_load": 0.35}
MIN_ANNOTATED = 0.95
TOP = "vse_power_top"
SCOPE = TOP + "/bench/dut"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", help="placed, clock-tree, routed or final database")
    parser.add_argument("--spef", help="extracted parasitics of that database")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    start = time.time()

    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    odb = args.odb
    if odb is None:
        for stage in ("6_final", "5_route", "4_cts", "3_place"):
            path = os.path.join(RESULTS, stage + ".odb")
            if os.path.isfile(path):
                odb = path
                break
    if odb is None or not os.path.isfile(odb):
        fail("no database (%s)" % (odb or "none found in " + RESULTS))
    odb = os.path.abspath(odb)
    if args.spef and not os.path.isfile(args.spef):
        fail("no parasitics at %s" % args.spef)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    scratch = os.environ.get("VSE_CHECK_WORK", "/var/cache/vse-work/checks")
    work = os.path.join(scratch, "power", os.path.splitext(os.path.basename(odb))[0])
    os.makedirs(work, exist_ok=True)
    print("database %s" % odb)

    # Netlist of the database, so that activity names match its instances
    environment = dict(os.environ, ODB=odb, OUT=work)
    if run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/write_netlist.tcl")],
           os.path.join(work, "netlist.log"), env=environment, cwd=ROOT):
        fail("cannot write the netlist of %s, see %s/netlist.log" % (odb, work))
    cells = os.path.join(work, "cells.v")
    subprocess.run([os.path.join(ROOT, "scripts/cell_models.sh"), cells], check=True)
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

    # First pass: each run to its end, for the window and the verdict
    def plain_run(workload):
        log = os.path.join(work, workload + ".log")
        run([binary, "+test=" + workload, "+period_ns=%g" % period_ns], log, cwd=ROOT, timeout=1800)
        with open(log) as handle:
            return workload, handle.read()

    windows = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for workload, text in pool.map(plain_run, WORKLOADS):
            verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
            if not verdicts or verdicts[-1] != "PASS" or len(verdicts) != 1:
                fail("run %s does not pass on the netlist, see %s/%s.log" % (workload, work, workload))
            window = (figure(text, "window_start_ns"), figure(text, "window_end_ns"))
            if None in window or window[1] <= window[0]:
                fail("run %s prints no power window" % workload)
            windows[workload] = window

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

        prefix = os.path.join(work, workload)
        environment = dict(os.environ, ODB=odb, SAIF=window, SCOPE=SCOPE, OUT=prefix)
        if args.spef:
            environment["SPEF"] = os.path.abspath(args.spef)
        if run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/power_report.tcl")],
               prefix + "_power.log", env=environment, cwd=ROOT):
            return workload, "OpenROAD failed, see %s_power.log" % prefix
        return workload, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for workload, problem in pool.map(traced_run, WORKLOADS):
            if problem:
                fail("%s: %s" % (workload, problem))

    # Figures
    power = {}
    for workload in WORKLOADS:
        prefix = os.path.join(work, workload)
        with open(prefix + ".json") as handle:
            groups = json.load(handle)
        for group in ("Total", "Macro", "Pad", "Sequential", "Combinational", "Clock"):
            if group not in groups or "total" not in groups[group]:
                fail("%s.json has no %s total" % (prefix, group))
        counts = {}
        with open(prefix + ".annotation") as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    counts[fields[0]] = int(fields[1])
        pins = sum(counts.values())
        if not pins or "saif" not in counts:
            fail("%s.annotation holds no pin counts" % prefix)
        share = counts["saif"] / pins
        cells_mw = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
        power[workload] = cells_mw
        first, last = windows[workload]
        print("FIGURE %s_cell_power_mw %.3f  (sequential %.3f, combinational %.3f, clock %.3f; macros %.3f "
              "left out; window %.0f to %.0f ns; %.1f%% of %d pins annotated)"
              % (workload, cells_mw, 1e3 * groups["Sequential"]["total"], 1e3 * groups["Combinational"]["total"],
                 1e3 * groups["Clock"]["total"], 1e3 * groups["Macro"]["total"], first, last, 100 * share, pins))
        if share < MIN_ANNOTATED:
            fail("%s: only %.1f%% of pins have activity from the run" % (workload, 100 * share))

    if power["full_load"] <= 0:
        fail("full-load power is %.3f mW" % power["full_load"])
    failed = []
    for workload, limit in LIMITS.items():
        ratio = power[workload] / power["full_load"]
        print("FIGURE %s_to_full_pct %.1f  (limit %.0f%%)" % (workload, 100 * ratio, 100 * limit))
        if ratio > limit:
            failed.append("%s is %.1f%% of full load, over %.0f%%" % (workload, 100 * ratio, 100 * limit))
    basis = ["typical corner", "SRAMs from typical-only Liberty",
             "parasitics from %s" % args.spef if args.spef else "parasitics estimated from placement"]
    print("note: estimate, as the figures rest on: %s" % ", ".join(basis))
    print("run time %.0f s, logs in %s" % (time.time() - start, work))
    for problem in failed:
        print("FAIL %s" % problem)
    if failed:
        return 1
    print("PASS idle and partial load within their shares of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
