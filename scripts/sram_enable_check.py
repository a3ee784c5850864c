#!/usr/bin/env python3
"""SRAM enable check: every enabled edge of a macro port is a write or a read whose data the unit takes.

    python3 scripts/sram_enable_check.py [--odb DATABASE.odb | --netlist NETLIST.v]
"""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
MACROS = ["u_score0", "u_score1", "u_model0", "u_model1", "u_list0a", "u_list0b", "u_list1a",
          "u_list1b", "u_tree0", "u_tree1", "u_bigram", "u_words", "u_trace"]
PORTS = {(macro, "a") for macro in MACROS} | {("u_score0", "b"), ("u_score1", "b")}
FIELDS = ["edges", "writes", "used_reads", "unused", "stray_uses", "reset_cut", "in_flight", "unknown"]
PORT_LINE = re.compile(r"SRAM_PORT (\S+) " + " ".join(r"%s (\d+)" % field for field in FIELDS))
INSTANCE = re.compile(r"\.(u_[a-z0-9]+)_([ab])$")


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            fail("design.json names %s, which matches nothing" % pattern)
        files.extend(found)
    return files


def run_bench(binary, plusargs, period_ns, log):
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period_ns]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="gate-level netlist of vse, in place of the RTL")
    parser.add_argument("--odb", help="database whose netlist is simulated, in place of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    scratch = os.environ.get("VSE_CHECK_WORK", "/var/cache/vse-work/checks")
    if args.odb:
        odb = os.path.abspath(args.odb)
        if not os.path.isfile(odb):
            fail("no database at %s" % odb)
        work = os.path.join(scratch, "sram_enable", os.path.splitext(os.path.basename(odb))[0])
        os.makedirs(work, exist_ok=True)
        environment = dict(os.environ, ODB=odb, OUT=work)
        with open(os.path.join(work, "netlist.log"), "w") as handle:
            if subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/write_netlist.tcl")],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode:
                fail("cannot write the netlist of %s, see %s/netlist.log" % (odb, work))
        args.netlist = os.path.join(work, "vse.v")
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.getsize(netlist):
            fail("empty netlist %s" % netlist)
        if not args.odb:
            work = os.path.join(scratch, "sram_enable", os.path.splitext(os.path.basename(netlist))[0])
            os.makedirs(work, exist_ok=True)
        cells = os.path.join(work, "cells.v")
        subprocess.run([os.path.join(ROOT, "scripts/cell_models.sh"), cells], check=True)
        sources = [netlist, cells]
        print("design: netlist %s" % (args.odb or args.netlist))
    else:
        work = os.path.join(scratch, "sram_enable", "rtl")
        os.makedirs(work, exist_ok=True)
        sources = expand(design["files"]) + [os.path.join(ROOT, "tb/cells/sg13g2_slgcp_1.v")]
        print("design: RTL")
    models = [os.path.join(SRAM, name + ".v") for name in SRAM_MODELS]
    for path in models:
        if not os.path.isfile(path):
            fail("missing SRAM model %s" % path)

    # Build
    top = "vse_sram_check_top"
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", top,
               "-Mdir", build, "-o", top, "--build-jobs", str(args.jobs),
               os.path.join(ROOT, "tb/checks/vse_sram_monitor.sv")]
    command += expand(bench["files"]) + [os.path.join(ROOT, "tb/checks/vse_sram_check_top.sv")]
    command += sources + models
    if args.netlist:
        command.append("-DVSE_NETLIST")
    with open(os.path.join(work, "build.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail("Verilator build failed, see %s/build.log" % work)
    print("build %.0f s" % (time.time() - start))

    # Runs, a few at a time
    runs = bench["plusargs"]
    logs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for plusargs in runs:
            name = re.sub(r"[^A-Za-z0-9_=,]", "", plusargs.replace(" ", ",").replace("+", ""))
            log = os.path.join(work, name + ".log")
            logs[plusargs] = log
            futures[pool.submit(run_bench, os.path.join(build, top), plusargs, period_ns, log)] = plusargs
        for future in concurrent.futures.as_completed(futures):
            future.result()

    # Counts, summed over the runs
    totals = {port: [0] * len(FIELDS) for port in PORTS}
    problems = []
    for plusargs in runs:
        with open(logs[plusargs]) as handle:
            text = handle.read()
        lines = text.splitlines()
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        if not verdicts or verdicts[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in verdicts):
            problems.append("run %s did not pass (%s)" % (plusargs, logs[plusargs]))
        seen = set()
        for match in PORT_LINE.finditer(text):
            instance = INSTANCE.search(match.group(1))
            if not instance:
                problems.append("unexpected monitor %s" % match.group(1))
                continue
            port = (instance.group(1), instance.group(2))
            if port not in totals or port in seen:
                problems.append("unexpected or repeated monitor %s" % match.group(1))
                continue
            seen.add(port)
            for index in range(len(FIELDS)):
                totals[port][index] += int(match.group(index + 2))
        if seen != PORTS:
            problems.append("run %s reported %d of %d ports" % (plusargs, len(seen), len(PORTS)))
        for line in lines:
            if line.startswith(("SRAM_UNUSED_READ", "SRAM_IDLE_ENABLE", "SRAM_STRAY_USE")):
                print("  %s: %s" % (plusargs, line))

    # Table, summed over the runs
    print("%-9s %-4s" % ("macro", "port") + "".join(" %11s" % field for field in FIELDS))
    sums = dict.fromkeys(FIELDS, 0)
    for macro in MACROS:
        for port in ("a", "b"):
            if (macro, port) in totals:
                counts = totals[(macro, port)]
                print("%-9s %-4s" % (macro, port.upper()) + "".join(" %11d" % count for count in counts))
                for field, count in zip(FIELDS, counts):
                    sums[field] += count
    print("FIGURE sram_unused_enables %d" % sums["unused"])
    print("FIGURE sram_stray_uses %d" % sums["stray_uses"])
    print("FIGURE sram_unknown_enables %d" % sums["unknown"])
    print("runs %d, run time %.0f s, logs in %s" % (len(runs), time.time() - start, work))
    for problem in problems:
        print("  cannot judge: %s" % problem)
    if problems or sums["unused"] or sums["stray_uses"] or sums["unknown"]:
        fail("%d enabled edges without a write or a used read, %d uses without a read, %d unknown, "
             "%d runs that failed or were not fully reported"
             % (sums["unused"], sums["stray_uses"], sums["unknown"], len(problems)))
    print("PASS every enabled SRAM edge is a write or a read whose data is used, over %d runs" % len(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
