#!/usr/bin/env python3
"""Idle against full-load standard-cell power of the final netlist, from bench run windows."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import models  # noqa: E402
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run_bench(binary, plusargs, log, extra=()):
    with open(log, "w") as out:
        status = subprocess.run([binary, *plusargs.split(), *extra], stdout=out, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    text = open(log).read()
    lines = text.splitlines()
    if status != 0 or not lines or "BENCH PASS" not in lines[-5:] and not any(l.strip() == "BENCH PASS" for l in lines):
        raise ValueError(f"bench run {plusargs} failed (exit {status}), see {log}")
    if "BENCH FAIL" in text:
        raise ValueError(f"bench run {plusargs} printed BENCH FAIL, see {log}")
    return dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))


def window_saif(path, start_ns, end_ns):
    """The recorder counts time from zero, so the file's duration and state times are scaled to the
    window. Toggle counts cover the window already; state times become an average over it."""
    text = open(path).read()
    found = re.search(r"\(DURATION (\d+)\)", text)
    if not found:
        raise ValueError(f"{path}: no DURATION")
    duration = int(found.group(1))
    window = int(round((end_ns - start_ns) * 1000))
    if duration < window or window <= 0:
        raise ValueError(f"{path}: duration {duration} ps is shorter than the window of {window} ps")
    text = text.replace(found.group(0), f"(DURATION {window})", 1)
    text = re.sub(r"\((T0|T1|TZ|TX) (\d+)\)", lambda m: f"({m.group(1)} {int(m.group(2)) * window // duration})", text)
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the design's top module")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", action="append", required=True, help="bench files, package first")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, as SAIF names it (TOP/BENCH/dut)")
    parser.add_argument("--sim-liberty", action="append", required=True, help="Liberty of cells and macros to model")
    parser.add_argument("--sim-model", action="append", default=[], help="Verilog models that replace Liberty's")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--incdir", action="append", default=[])
    parser.add_argument("--load-run", default="+test=full_load")
    parser.add_argument("--load-window", default="load_start_ns,load_end_ns")
    parser.add_argument("--idle-run", default="+test=idle")
    parser.add_argument("--idle-window", default="idle_start_ns,idle_end_ns")
    parser.add_argument("--liberty", required=True, help="power corner Liberty, comma separated")
    parser.add_argument("--spef", action="append", required=True, help="FILE or INSTANCE=FILE, power corner")
    parser.add_argument("--sdc", required=True, help="functional mode SDC, comma separated")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)

    # models of the cells that the netlists use and Liberty describes, unless a model is given
    library = netlist.read_liberties(args.sim_liberty)
    modules = netlist.read_verilog(args.netlist)
    design = netlist.Design(modules, args.top, library)
    given = set()
    for model in args.sim_model:
        given |= set(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    used = {cell for cell, path, pins in design.cells} - given
    missing = used - set(library)
    if missing:
        raise ValueError(f"cells without a model: {', '.join(sorted(missing))}")
    cells = os.path.join(args.work, "cells.v")
    models.write_models(cells, library, used)

    build = os.path.join(args.work, "obj")
    prefix = "V" + args.bench_top
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(args.threads), "--top-module", args.bench_top, "--Mdir", build, "-o", "bench",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               f"-CFLAGS", f"-DVM_HARNESS_HEADER='\"{prefix}.h\"' -DVM_HARNESS_CLASS={prefix}",
               *[f"-D{item}" for item in args.define], *[f"-I{item}" for item in args.incdir],
               os.path.join(HERE, "activity_harness.cpp"), cells, *args.sim_model, *args.netlist, *args.bench]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-3000:], built.stderr[-3000:])
        raise ValueError("the bench did not build on the netlist")
    binary = os.path.join(build, "bench")

    power = {}
    for name, plusargs, window in (("load", args.load_run, args.load_window), ("idle", args.idle_run, args.idle_window)):
        start_name, end_name = window.split(",")
        figures = run_bench(binary, plusargs, os.path.join(args.work, f"{name}_find.log"))
        if start_name not in figures or end_name not in figures:
            raise ValueError(f"run {plusargs} printed no FIGURE {start_name} and {end_name}")
        start, end = float(figures[start_name]), float(figures[end_name])
        if end <= start:
            raise ValueError(f"run {plusargs}: empty window {start} to {end} ns")
        saif = os.path.join(args.work, f"{name}.saif")
        run_bench(binary, plusargs, os.path.join(args.work, f"{name}_record.log"),
                  [f"+activity_from_ns={start}", f"+activity_to_ns={end}", f"+activity_file={saif}"])
        window_saif(saif, start, end)
        environment = dict(os.environ, CHECK_TOP=args.top, CHECK_NETLISTS=" ".join(args.netlist),
                           CHECK_LIBERTY=args.liberty.replace(",", " "), CHECK_SPEFS=" ".join(args.spef),
                           CHECK_SDC=args.sdc.replace(",", " "), CHECK_SAIF=saif, CHECK_SCOPE=args.scope,
                           CHECK_MODE="func", CHECK_CORNER="power")
        log = os.path.join(args.work, f"{name}_power.log")
        with open(log, "w") as out:
            status = subprocess.run(["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                     os.path.join(HERE, "power.tcl")],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
        text = open(log).read()
        result = re.findall(r"^RESULT (\S+)", text, re.M)
        if status != 0 or len(result) != 1:
            raise ValueError(f"power of the {name} window failed, see {log}")
        annotated = re.search(r"^saif\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if not annotated or not unannotated:
            raise ValueError(f"no activity annotation report in {log}")
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        coverage = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
        print(f"{name}: window {start:.0f} to {end:.0f} ns, standard-cell power {float(result[0]):.4f} mW,"
              f" activity of {coverage:.1f}% of {pins} pins")
        if coverage < args.min_annotated_pct:
            raise ValueError(f"{name}: activity of {coverage:.1f}% of the pins, below {args.min_annotated_pct}%")
        power[name] = float(result[0])

    share = 100.0 * power["idle"] / power["load"]
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"CHECK idle_power_pct {share:.2f} {verdict} (limit <= {args.limit_pct} of full load;"
          f" idle {power['idle']:.4f} mW, full load {power['load']:.4f} mW)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK idle_power_pct - FAIL (could not run: {error})")
        sys.exit(1)
