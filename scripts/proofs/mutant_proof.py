#!/usr/bin/env python3
"""Equivalence of an RTL module and one mutant of it, by k-induction on a miter of the two. Given the
module's RTL file instead of a mutation, the second copy is the module unchanged, for a miter that
gives the two copies different inputs."""

import argparse
import os
import re
import shutil
import signal
import string
import subprocess
import sys
import time
from pathlib import Path

CONDITIONS = {"inverted": "!({})", "true": "1'b1", "false": "1'b0"}


def read_mutation(path):
    """Either an if condition of one register's assignment (register, condition), or edits of whole
    lines (at, was, then any number of now lines that replace it, indented past the one space
    after now)."""
    fields, edits = {}, []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.rstrip() if key == "now" else value.strip()
        if key == "at":
            edits.append({"line": int(value), "now": []})
        elif key in ("was", "now"):
            if not edits:
                raise SystemExit(f"{path}: '{key}' before any 'at'")
            if key == "now":
                edits[-1]["now"].append(value)
            else:
                edits[-1]["was"] = value
        else:
            fields[key] = value
    if "file" not in fields:
        raise SystemExit(f"{path}: no file")
    if edits:
        if any("was" not in edit for edit in edits):
            raise SystemExit(f"{path}: an edit without 'was'")
        fields["edits"] = edits
        return fields
    missing = {"line", "statement", "register", "condition"} - fields.keys()
    if missing:
        raise SystemExit(f"{path}: no {', '.join(sorted(missing))}")
    if fields["condition"] not in CONDITIONS:
        raise SystemExit(f"{path}: condition is one of {', '.join(CONDITIONS)}")
    fields["line"] = int(fields["line"])
    return fields


def edit(text, mutation, module):
    """Replaces whole lines, each checked against what it was, keeping its indent."""
    lines = text.splitlines(keepends=True)
    for change in sorted(mutation["edits"], key=lambda change: -change["line"]):
        number = change["line"] - 1
        if number >= len(lines) or lines[number].strip() != change["was"]:
            found = lines[number].strip() if number < len(lines) else "nothing"
            raise SystemExit(f"line {change['line']} reads '{found}', not '{change['was']}'")
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number:number + 1] = [f"{indent}{now}\n" for now in change["now"]]
    return rename("".join(lines), mutation, module)


def rename(text, mutation, module):
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if renamed != 1:
        raise SystemExit(f"no module {module} in {mutation['file']}")
    return text


def mutate(text, mutation, module):
    """Moves the register's assignment out of the block of the if statement into a block of its
    own, under the mutated condition. The other assignments of the block keep the original one."""
    lines = text.splitlines(keepends=True)
    first = mutation["line"] - 1
    statement = lines[first]
    if statement.strip() != mutation["statement"]:
        raise SystemExit(f"line {mutation['line']} reads '{statement.strip()}', not '{mutation['statement']}'")
    match = re.fullmatch(r"(\s*)if \((.*)\) begin\n", statement)
    if not match:
        raise SystemExit(f"line {mutation['line']} opens no if block")
    indent, condition = match.groups()
    closing = next((n for n in range(first + 1, len(lines)) if lines[n] == f"{indent}end\n"), None)
    if closing is None:
        raise SystemExit(f"no end of the block at line {mutation['line']}")
    assignment = re.compile(rf"\s*{re.escape(mutation['register'])}\s*<=.*;\n")
    inside = [n for n in range(first + 1, closing) if assignment.fullmatch(lines[n])]
    if len(inside) != 1:
        raise SystemExit(f"{len(inside)} assignments to {mutation['register']} in the block at line {mutation['line']}")
    mutated = CONDITIONS[mutation["condition"]].format(condition)
    moved = lines[inside[0]]
    block = [f"{indent}if ({mutated}) begin\n", moved, f"{indent}end\n"]
    lines = lines[:inside[0]] + lines[inside[0] + 1:closing + 1] + block + lines[closing + 1:]
    return rename("".join(lines), mutation, module)


# Counterexample
def read_trace(vcd):
    """Values of every signal at each step of a VCD trace, by scope path and name."""
    codes, values, steps = {}, {}, {}
    path = []
    step, step_code = None, None
    for line in Path(vcd).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and words[4] == "smt_step":
            step_code = words[3]
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(path[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if step is not None:
                steps[step] = dict(values)
        else:
            value, code = (words[0][1:], words[1]) if words[0][0] in "bB" else (words[0][0], words[0][1:])
            if code == step_code:
                step = int(value, 2)
            for name in codes.get(code, []):
                values[name] = value
    if step is not None:
        steps[step] = dict(values)
    return [steps[n] for n in sorted(steps)]


def show_value(bits):
    if len(bits) == 1 or any(bit not in "01" for bit in bits):
        return bits
    return f"{int(bits, 2):#x}"


def failures(log):
    """Failed assertions of the base case, as (trace, label, step)."""
    found, trace = [], None
    for line in log.splitlines():
        if "counterexample trace [basecase]: " in line:
            trace = line.split("]: ", 1)[1].strip()
        elif "counterexample trace" in line:
            trace = None
        elif trace and "failed assertion " in line:
            # sby names no step when the assertion fails in step 0
            match = re.search(r"failed assertion \S+?\.(\S+) at \S+(?: step (\d+))?$", line.strip())
            if match:
                found.append((trace, match.group(1), int(match.group(2) or 0)))
            else:
                raise SystemExit(f"unparsed sby line: {line.strip()}")
    return found


def show_counterexample(trace, step, inputs, outputs):
    steps = read_trace(trace)[:step + 1]
    print(f"counterexample from the start state ({trace}), inputs at each step")
    print("step " + " ".join(inputs))
    for number, values in enumerate(steps):
        print(f"{number:4} " + " ".join(show_value(values.get(name, "?")) for name in inputs))
    for name in outputs:
        original, mutant = (steps[-1].get(f"{copy}.{name}", "?") for copy in ("original", "mutant"))
        if original != mutant:
            print(f"step {step}: {name} {show_value(original)} in the original, {show_value(mutant)} in the mutant")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", help="file naming the mutation, or the module's RTL file for a second"
                        " copy that is unchanged")
    parser.add_argument("--name", help="name of the check (default: the mutation file's name)")
    parser.add_argument("--check", default="mutant_equivalence", help="kind of the check, for its CHECK line")
    parser.add_argument("--module", required=True, help="module that the mutation changes")
    parser.add_argument("--miter", required=True, help="miter of module and module_mutant")
    parser.add_argument("--sby", required=True, help="template of the sby job")
    parser.add_argument("--depth", type=int, default=4, help="steps of the base case and of induction")
    parser.add_argument("--timeout", type=int, default=900, help="limit of the proof, seconds")
    parser.add_argument("--inputs", required=True, help="inputs of the miter, comma separated")
    parser.add_argument("--outputs", required=True, help="outputs of the module, comma separated")
    parser.add_argument("--extra", default="", help="other RTL files of the miter, comma separated")
    parser.add_argument("--solver", default="yices", choices=("yices", "z3"), help="SMT solver of smtbmc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = args.name or Path(args.mutation).stem
    if args.mutation.endswith(".sv"):
        # No mutation: the second copy is the module unchanged, and the miter gives it other inputs.
        mutation = {"file": args.mutation}
        change = lambda text, mutation, module: rename(text, mutation, module)
    else:
        mutation = read_mutation(args.mutation)
        change = edit if "edits" in mutation else mutate
    original = Path(mutation["file"]).resolve()
    if not original.is_file():
        raise SystemExit(f"no file {original}")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutant = work / f"{args.module}_mutant.sv"
    mutant.write_text(change(original.read_text(), mutation, args.module))
    subprocess.run(["diff", "-u", str(original), str(mutant)])

    extra = [Path(name).resolve() for name in args.extra.split(",") if name]
    for path in extra:
        if not path.is_file():
            raise SystemExit(f"no file {path}")
    template = string.Template(Path(args.sby).read_text())
    job = work / "equivalence.sby"
    job.write_text(template.substitute(
        depth=args.depth, timeout=args.timeout, top=Path(args.miter).stem, solver=args.solver,
        original=original, mutant=mutant.resolve(), miter=Path(args.miter).resolve(),
        extra_read=" ".join(path.name for path in extra),
        extra_files="\n".join(f"{path.name} {path}" for path in extra)))
    for tool in ("sby", "yosys", "yosys-smtbmc", {"yices": "yices-smt2", "z3": "z3"}[args.solver]):
        if shutil.which(tool) is None:
            raise SystemExit(f"no {tool} on the path")

    start = time.monotonic()
    job_run = subprocess.Popen(["sby", "-f", job.name], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = job_run.communicate(timeout=args.timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(job_run.pid, signal.SIGKILL)
        job_run.communicate()
        raise SystemExit(f"sby still running after {args.timeout + 60} s")
    seconds = time.monotonic() - start
    print(log)
    status_file = work / "equivalence" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    method = f"k-induction depth {args.depth}, {seconds:.0f} s"

    if status == "PASS" and job_run.returncode == 0:
        proved = "outputs and invariants" if args.check == "mutant_equivalence" else "assertions"
        print(f"CHECK {args.check} {name} PASS ({proved} proved, {method})")
        return 0
    if status == "FAIL":
        found = failures(log)
        differ = [(trace, step) for trace, label, step in found if label == "outputs_equal"]
        if differ:
            trace, step = min(differ, key=lambda item: item[1])
            show_counterexample(work / trace, step, args.inputs.split(","), args.outputs.split(","))
            print(f"CHECK {args.check} {name} FAIL (counterexample in the base case, outputs differ at step {step})")
        else:
            where = ", ".join(f"{label} at step {step}" for _, label, step in found) or "no base case trace"
            if args.check == "mutant_equivalence":
                print(f"CHECK {args.check} {name} FAIL (assertion fails in the base case, {where},"
                      f" outputs equal up to depth {args.depth})")
            else:
                print(f"CHECK {args.check} {name} FAIL (assertion fails in the base case: {where})")
        return 1
    reason = "time-out" if status == "TIMEOUT" else f"sby status {status}, exit {job_run.returncode}"
    print(f"CHECK {args.check} {name} FAIL (could not run to a verdict: {reason}, {method})")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"CHECK mutant_equivalence - FAIL (could not run: {stop.code})")
            sys.exit(1)
        raise
