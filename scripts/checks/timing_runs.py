#!/usr/bin/env python3
"""Runs a timing check once for each mode and corner, one sta session each, and sums up."""

import argparse
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["flat", "clock_slew"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, top level first")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC[,SDC...]")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY[,LIBERTY...]")
    parser.add_argument("--spef", action="append", required=True,
                        help="CORNER=FILE for the top's nets, CORNER=INSTANCE=FILE for a partition")
    parser.add_argument("--log", required=True, help="folder for the session logs")
    parser.add_argument("--tool", default="sta -threads 4")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    script = os.path.join(here, "flat_timing.tcl" if args.check == "flat" else "clock_slew.tcl")
    name = "flat_slack_ns" if args.check == "flat" else "clock_slew_slack_ns"
    os.makedirs(args.log, exist_ok=True)
    corners = [item.split("=", 1) for item in args.corner]
    modes = [item.split("=", 1) for item in args.mode]

    results = []
    problems = []
    for mode, sdc in modes:
        for corner, liberty in corners:
            spefs = [item.split("=", 1)[1] for item in args.spef if item.split("=", 1)[0] == corner]
            if not spefs:
                problems.append(f"no parasitics for corner {corner}")
                continue
            environment = dict(os.environ, CHECK_TOP=args.top, CHECK_NETLISTS=" ".join(args.netlist),
                               CHECK_SDC=sdc.replace(",", " "), CHECK_LIBERTY=liberty.replace(",", " "),
                               CHECK_SPEFS=" ".join(spefs), CHECK_MODE=mode, CHECK_CORNER=corner,
                               SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner)
            log = os.path.join(args.log, f"{args.check}_{mode}_{corner}.log")
            with open(log, "w") as out:
                status = subprocess.run([*shlex.split(args.tool), "-no_init", "-no_splash", "-exit", script], env=environment,
                                        stdout=out, stderr=subprocess.STDOUT).returncode
            lines = open(log).read().splitlines()
            found = [line.split() for line in lines if line.startswith("RESULT ")]
            failed = [line for line in lines if line.startswith("CHECK ") and "FAIL" in line]
            if status != 0 or len(found) != 1 or failed:
                problems.append(f"{mode} {corner}: " + (failed[0] if failed else f"exit {status}, see {log}"))
                continue
            results.append(found[0][1:])
            print(" ".join(found[0][1:]))

    if args.check == "flat":
        worst = None
        for mode, corner, _, setup, _, hold in results:
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                if worst is None or value < worst[0]:
                    worst = (value, f"{kind} {mode} {corner}")
        runs = f"{len(results)} of {len(modes) * len(corners)} mode and corner runs"
    else:
        limited = [result for result in results if result[2] != "none"]
        worst = None
        for mode, corner, slack, pins, over, *where in limited:
            if worst is None or float(slack) < worst[0]:
                worst = (float(slack), f"{mode} {corner} {' '.join(where)}")
        if results and not limited and not problems:
            print(f"CHECK {name} none PASS (no set_max_transition -clock_path in any mode)")
            return 0
        runs = f"{len(limited)} limited of {len(modes) * len(corners)} mode and corner runs"
    for problem in problems:
        print("miss:", problem)
    if worst is None:
        print(f"CHECK {name} - FAIL (could not run: {problems[0] if problems else 'no result'})")
        return 1
    verdict = "PASS" if worst[0] >= 0 and not problems else "FAIL"
    print(f"CHECK {name} {worst[0]:.4f} {verdict} (limit >= 0; worst {worst[1]}; {runs})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK timing - FAIL (could not run: {error})")
        sys.exit(1)
