#!/usr/bin/env python3
"""Times each mode with the project's constraints and with the hand-off SDC, and compares the figures."""

import argparse
import os
import shlex
import subprocess
import sys

def run(args, mode, side, sdc, propagate):
    """{(corner, kind): figures} and {(corner, kind, pin, role): slack} of one session"""
    corners = [item.split("=", 1) for item in args.corner]
    spefs = dict(item.split("=", 1) for item in args.spef)
    environment = dict(os.environ, HANDOFF_TOP=args.top, HANDOFF_NETLISTS=" ".join(args.netlist),
                       HANDOFF_CORNERS=" ".join(name for name, _ in corners), CHECK_SDC=sdc,
                       CHECK_PROPAGATE=str(propagate), CHECK_MODE=mode, SIGNOFF_MODE=mode)
    for name, liberty in corners:
        if name not in spefs:
            raise ValueError(f"no parasitics for corner {name}")
        environment[f"HANDOFF_LIBERTY_{name}"] = liberty.replace(",", " ")
        environment[f"HANDOFF_SPEF_{name}"] = spefs[name]
    log = os.path.join(args.log, f"{mode}_{side}.log")
    endpoints = os.path.join(args.log, f"{mode}_{side}.endpoints")
    environment["CHECK_ENDPOINTS"] = endpoints
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    with open(log, "w") as out:
        status = subprocess.run([*shlex.split(args.tool), "-no_init", "-no_splash", "-exit", script],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    failed = [line for line in lines if line.startswith("CHECK ") and "FAIL" in line]
    if status != 0 or failed:
        raise RuntimeError(f"{mode} with the {side} constraints: " + (failed[0] if failed else f"exit {status}, see {log}"))
    figures = {}
    for line in lines:
        if not line.startswith("RESULT "):
            continue
        words = line.split()
        if len(words) != 10:
            raise ValueError(f"{log}: cannot read {line!r}")
        for at in (2, 6):
            figures[(words[1], words[at])] = (float(words[at + 1]), int(words[at + 2]), int(words[at + 3]))
    if len(figures) != 2 * len(corners):
        raise ValueError(f"{log}: {len(figures)} results for {len(corners)} corners")
    slacks = {}
    with open(endpoints) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{endpoints}:{number}: cannot read {line.strip()!r}")
            slacks[tuple(words[:4])] = float(words[4])
    return figures, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=PROJECT_SDC,HANDOFF_SDC")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY[,LIBERTY...]")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--log", required=True, help="folder for the session logs and endpoint tables")
    parser.add_argument("--tool", default="sta -threads 4")
    args = parser.parse_args()
    os.makedirs(args.log, exist_ok=True)

    differences = 0
    runs = 0
    print(f"{'mode':<13} {'corner':<6} {'check':<6} {'worst ns':>10} {'endpoints':>9} {'failing':>7}  hand-off")
    for item in args.mode:
        mode, files = item.split("=", 1)
        project_sdc, handoff_sdc = files.split(",")
        project, project_slacks = run(args, mode, "project", project_sdc, 1)
        handoff, handoff_slacks = run(args, mode, "handoff", handoff_sdc, 0)
        runs += 1
        for key in [(corner.split("=", 1)[0], kind) for corner in args.corner for kind in ("setup", "hold")]:
            corner, kind = key
            theirs = handoff.get(key)
            same = theirs == project[key]
            differences += not same
            worst, endpoints, failing = project[key]
            verdict = "same" if same else f"differs: {theirs}"
            print(f"{mode:<13} {corner:<6} {kind:<6} {worst:>10.6f} {endpoints:>9} {failing:>7}  {verdict}")
        moved = [key for key in project_slacks if handoff_slacks.get(key) != project_slacks[key]]
        moved += [key for key in handoff_slacks if key not in project_slacks]
        for key in sorted(moved)[:5]:
            print(f"miss: {mode} {' '.join(key)}: slack {project_slacks.get(key)} with the project's constraints,"
                  f" {handoff_slacks.get(key)} with the hand-off SDC")
        if moved:
            print(f"{mode}: {len(moved)} endpoints differ in slack or presence")
        differences += len(moved)

    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"CHECK handoff_sdc_differences {differences} {verdict} (limit 0; worst slack, endpoint counts and every"
          f" endpoint's slack in {runs} modes at {len(args.corner)} corners)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK handoff_sdc_differences - FAIL (could not run: {error})")
        sys.exit(1)
