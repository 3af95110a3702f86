#!/usr/bin/env python3
"""Proof of the assertions of a composition of RTL units by k-induction (sby), for the properties
that a surviving mutant's proof takes as given. With a mutation, one RTL file is edited first (whole
lines, as in mutant_proof.py), for the check's bad case."""

import argparse
import glob
import os
import re
import shutil
import signal
import string
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_proof import failures, read_mutation  # noqa: E402


def edited(path, mutation):
    """The file with the mutation's lines replaced, each checked against what it was."""
    lines = path.read_text().splitlines(keepends=True)
    for change in sorted(mutation["edits"], key=lambda change: -change["line"]):
        number = change["line"] - 1
        if number >= len(lines) or lines[number].strip() != change["was"]:
            found = lines[number].strip() if number < len(lines) else "nothing"
            raise SystemExit(f"line {change['line']} reads '{found}', not '{change['was']}'")
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number:number + 1] = [f"{indent}{now}\n" for now in change["now"]]
    return "".join(lines)


def induction_failures(log):
    """Assertions that do not follow in the induction step."""
    found, induction = [], False
    for line in log.splitlines():
        if "counterexample trace [induction]: " in line:
            induction = True
        elif "counterexample trace" in line:
            induction = False
        elif induction and "failed assertion " in line:
            match = re.search(r"failed assertion \S+?\.(\S+) at \S+$", line.strip())
            if not match:
                raise SystemExit(f"unparsed sby line: {line.strip()}")
            found.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the check")
    parser.add_argument("--top", required=True, help="module of the composition, with its assertions")
    parser.add_argument("--rtl", required=True, help="RTL files or patterns, comma separated")
    parser.add_argument("--sby", required=True, help="template of the sby job")
    parser.add_argument("--depth", type=int, default=12, help="steps of the base case and of induction")
    parser.add_argument("--timeout", type=int, default=900, help="limit of the proof, seconds")
    parser.add_argument("--mutation", help="edits of one RTL file (at, was, now lines)")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    files = []
    for pattern in args.rtl.split(","):
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise SystemExit(f"no file {pattern}")
        files += [Path(name).resolve() for name in matched]
    names = [path.name for path in files]
    if len(set(names)) != len(names):
        raise SystemExit("two RTL files of one name")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.mutation:
        mutation = read_mutation(args.mutation)
        if "edits" not in mutation:
            raise SystemExit(f"{args.mutation}: a proof's mutation edits whole lines")
        target = Path(mutation["file"]).resolve()
        if target not in files:
            raise SystemExit(f"{mutation['file']} is not one of the RTL files")
        changed = work / "mutated" / target.name
        changed.parent.mkdir()
        changed.write_text(edited(target, mutation))
        subprocess.run(["diff", "-u", str(target), str(changed)])
        files[files.index(target)] = changed.resolve()

    template = string.Template(Path(args.sby).read_text())
    job = work / "proof.sby"
    job.write_text(template.substitute(depth=args.depth, timeout=args.timeout, top=args.top,
                                       rtl=" ".join(names), files="\n".join(str(path) for path in files)))
    for tool in ("sby", "yosys", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            raise SystemExit(f"no {tool} on the path")

    start = time.monotonic()
    run = subprocess.Popen(["sby", "-f", job.name], cwd=work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = run.communicate(timeout=args.timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.communicate()
        raise SystemExit(f"sby still running after {args.timeout + 60} s")
    seconds = time.monotonic() - start
    print(log)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    method = f"k-induction depth {args.depth}, {seconds:.0f} s"

    if status == "PASS" and run.returncode == 0:
        print(f"CHECK property {args.name} PASS (assertions proved, {method})")
        return 0
    if status == "FAIL":
        found = failures(log)
        if not found:
            raise SystemExit("sby failed with no base case trace")
        where = ", ".join(f"{label} at step {step}" for _, label, step in found)
        print(f"CHECK property {args.name} FAIL (assertion fails in the base case: {where})")
        return 1
    if status == "UNKNOWN":
        found = induction_failures(log)
        if not found:
            raise SystemExit("sby ended undecided with no induction trace")
        print(f"CHECK property {args.name} FAIL (not proved: {', '.join(found)} does not follow by induction,"
              f" base case passed, {method})")
        return 1
    reason = "time-out" if status == "TIMEOUT" else f"sby status {status}, exit {run.returncode}"
    print(f"CHECK property {args.name} FAIL (could not run to a verdict: {reason}, {method})")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"CHECK property - FAIL (could not run: {stop.code})")
            sys.exit(1)
        raise
