#!/usr/bin/env python3
"""Memory BIST in gate-level simulation of a database's netlist, each macro by name, and
the same run with a stuck data bit in one macro at a time, which must fail on that macro.

    python3 scripts/bist_check.py [--odb DATABASE.odb] [--macros u_tree1 u_score0 ...] [--score-port A_DOUT]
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
BEHAVIOURAL = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

# Instances in the order of the status word's bist_fail bits, with the port BIST reads through
MACROS = [
    ("u_score0", "RM_IHPSG13_2P_512x32_c2_bm_bist", "B_DOUT"),
    ("u_score1", "RM_IHPSG13_2P_512x32_c2_bm_bist", "B_DOUT"),
    ("u_model0", "RM_IHPSG13_1P_512x32_c2_bm_bist", "A_DOUT"),
    ("u_model1", "RM_IHPSG13_1P_512x32_c2_bm_bist", "A_DOUT"),
    ("u_list0a", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_list0b", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_list1a", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_list1b", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_tree0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_tree1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_bigram", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
    ("u_words", "RM_IHPSG13_1P_256x32_c2_bm_bist", "A_DOUT"),
    ("u_trace", "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_DOUT"),
]
NAMES = [name for name, _, _ in MACROS]
KINDS = sorted({kind for _, kind, _ in MACROS})


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


def faulty_model(kind, port, target):
    """Copy of a kit model, renamed, whose read port can hold one bit stuck. The
    instance whose INDEX parameter equals +stuck_macro holds bit +stuck_bit at
    +stuck_value; every other instance reads as the kit's model does."""
    with open(os.path.join(SRAM, kind + ".v")) as handle:
        text = handle.read()
    width = re.search(r"output\s*\[(\d+):0\]\s*%s\s*;" % port, text)
    if not width or text.count(".%s(%s)" % (port, port)) != 2:
        fail("the model of %s does not drive %s as expected" % (kind, port))
    width = int(width.group(1)) + 1
    text = text.replace("module %s (" % kind, "module %s_stuck #(parameter int INDEX = -1) (" % kind, 1)
    text = text.replace(".%s(%s)" % (port, port), ".%s(stuck_%s)" % (port, port))
    insertion = """
    wire [{top}:0] stuck_{port};
    int stuck_macro = -1;
    int stuck_bit = 0;
    int stuck_value = 0;
    initial begin
        void'($value$plusargs("stuck_macro=%d", stuck_macro));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
    end
    wire [{top}:0] stuck_mask = (stuck_macro == INDEX) ? ({width}'(1) << stuck_bit) : '0;
    assign {port} = stuck_value != 0 ? (stuck_{port} | stuck_mask) : (stuck_{port} & ~stuck_mask);
""".format(top=width - 1, width=width, port=port)
    text = text.replace("`ifdef FUNCTIONAL", insertion + "\n`ifdef FUNCTIONAL", 1)
    with open(target, "w") as out:
        out.write(text)
    return width


def faulty_netlist(source, target):
    """Copy of the netlist in which the 13 macros take the faulty models, each with its
    bit index in the status word."""
    with open(source) as handle:
        text = handle.read()
    for index, (name, kind, _) in enumerate(MACROS):
        pattern = r"^(\s*)%s(\s+\\%s\.u_mem\s)" % (kind, re.escape(name))
        text, count = re.subn(pattern, r"\g<1>%s_stuck #(.INDEX(%d))\g<2>" % (kind, index), text, flags=re.M)
        if count != 1:
            fail("%s: %d instances of %s named %s.u_mem, expected 1" % (source, count, kind, name))
    with open(target, "w") as out:
        out.write(text)


def bist_lines(text):
    return dict(re.findall(r"^BIST (\S+) (PASS|FAIL)\b", text, re.M))


def verdict(text):
    found = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    return found[-1] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="final database")
    parser.add_argument("--macros", nargs="+", default=NAMES, choices=NAMES, metavar="INSTANCE",
                        help="instances to break one at a time (default: all 13)")
    parser.add_argument("--score-port", choices=["A_DOUT", "B_DOUT"], default="B_DOUT",
                        help="score-buffer port that takes the stuck bit; A_DOUT, which nothing reads, "
                             "shows this check failing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    macros = [(name, kind, args.score_port if kind.startswith("RM_IHPSG13_2P") else port)
              for name, kind, port in MACROS]
    start = time.time()

    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    if not os.path.isfile(args.odb):
        fail("no database at %s" % args.odb)
    odb = os.path.abspath(args.odb)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    scratch = os.environ.get("VSE_CHECK_WORK", "/var/cache/vse-work/checks")
    work = os.path.join(scratch, "bist", os.path.splitext(os.path.basename(odb))[0])
    if args.score_port != "B_DOUT":
        work += "_" + args.score_port
    os.makedirs(work, exist_ok=True)
    print("database %s" % odb)

    # Netlist and cell models
    environment = dict(os.environ, ODB=odb, OUT=work)
    if run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts/write_netlist.tcl")],
           os.path.join(work, "netlist.log"), env=environment, cwd=ROOT):
        fail("cannot write the netlist of %s, see %s/netlist.log" % (odb, work))
    netlist = os.path.join(work, "vse.v")
    cells = os.path.join(work, "cells.v")
    if subprocess.run([os.path.join(ROOT, "scripts/cell_models.sh"), cells]).returncode:
        fail("no cell models")

    # Throw-away copies with the stuck bit, kept in the work folder only
    faulty = os.path.join(work, "faulty")
    os.makedirs(faulty, exist_ok=True)
    widths = {}
    for name, kind, port in macros:
        if kind not in widths:
            widths[kind] = faulty_model(kind, port, os.path.join(faulty, kind + "_stuck.v"))
    faulty_netlist(netlist, os.path.join(faulty, "vse.v"))

    # Two builds: the kit's models, and the copies
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    behavioural = [os.path.join(SRAM, name + ".v") for name in BEHAVIOURAL]
    builds = {
        "kit": [netlist] + [os.path.join(SRAM, kind + ".v") for kind in KINDS],
        "faulty": [os.path.join(faulty, "vse.v")] + [os.path.join(faulty, kind + "_stuck.v") for kind in KINDS],
    }

    def build(label):
        folder = os.path.join(work, "obj_" + label)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"], "-Mdir", folder,
                   "-o", "bench", "--build-jobs", str(max(1, args.jobs // 2))]
        command += bench + builds[label] + [cells] + behavioural
        if run(command, os.path.join(work, "build_%s.log" % label)):
            return label, "Verilator build failed, see %s/build_%s.log" % (work, label)
        return label, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for label, problem in pool.map(build, builds):
            if problem:
                fail(problem)
    print("build %.0f s" % (time.time() - start))

    def simulate(label, log, extra=()):
        command = [os.path.join(work, "obj_" + label, "bench"), "+test=bist"] + list(extra)
        command.append("+period_ns=%g" % period_ns)
        try:
            run(command, log, cwd=ROOT, timeout=1800)
        except subprocess.TimeoutExpired:
            return "time-out"
        with open(log) as handle:
            return handle.read()

    # Runs: the kit's models, the copies with no bit stuck, then one broken macro each
    cases = [("kit", None), ("faulty", None)]
    for name in args.macros:
        cases.append(("faulty", name))

    def one(case):
        label, broken = case
        if broken is None:
            return case, simulate(label, os.path.join(work, "bist_%s.log" % label)), None
        index = NAMES.index(broken)
        width = widths[MACROS[index][1]]
        bit = (7 * index + 3) % width
        value = index % 2
        extra = ["+stuck_macro=%d" % index, "+stuck_bit=%d" % bit, "+stuck_value=%d" % value]
        return case, simulate(label, os.path.join(work, "bist_stuck_%s.log" % broken), extra), (bit, value)

    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (label, broken), text, stuck in pool.map(one, cases):
            if text == "time-out":
                problems.append("%s run%s timed out" % (label, " with %s broken" % broken if broken else ""))
                continue
            lines = bist_lines(text)
            result = verdict(text)
            if broken is None:
                title = "kit models" if label == "kit" else "faulty copies, no bit stuck"
                if label == "kit":
                    for name in NAMES:
                        print("BIST %s %s" % (name, lines.get(name, "not reported")))
                passed = sum(1 for name in NAMES if lines.get(name) == "PASS")
                print("%s: %d of 13 macros pass, bench %s" % (title, passed, result or "gave no verdict"))
                if passed != 13 or result != "PASS":
                    problems.append("BIST on the %s: %d of 13 macros pass, bench %s" % (title, passed, result))
                continue
            bit, value = stuck
            flagged = [name for name in NAMES if lines.get(name) == "FAIL"]
            missing = [name for name in NAMES if name not in lines]
            print("%s bit %d stuck at %d: bench %s, BIST fails on %s"
                  % (broken, bit, value, result or "gave no verdict", ", ".join(flagged) or "no macro"))
            if result != "FAIL" or flagged != [broken] or missing:
                problems.append("%s with bit %d stuck at %d not caught by name (bench %s, failing %s%s)"
                                % (broken, bit, value, result, flagged or "none",
                                   ", unreported %s" % missing if missing else ""))

    print("run time %.0f s, logs in %s" % (time.time() - start, work))
    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        return 1
    print("PASS BIST passes on all 13 macros of the netlist, and a stuck bit fails it on the broken "
          "macro alone (%d of %d)" % (len(args.macros), len(args.macros)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
