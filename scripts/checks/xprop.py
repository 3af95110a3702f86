#!/usr/bin/env python3
"""Four-state check that no control output is unknown after a reset of minimum length."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def top_ports(files, top):
    """(name, direction, width) of the top's ports, from an ANSI header or a written netlist"""
    for path in files:
        text = open(path, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
        if not found:
            continue
        header = found.group(2)
        if not re.search(r"\b(input|output|inout)\b", header):
            module = netlist.read_verilog([path])[top]
            return [(port, module.directions[port], len(module.bits(port))) for port in module.ports]
        ports = []
        direction, width = None, 1
        for item in header.split(","):
            words = item.strip()
            declared = re.match(r"(input|output|inout)\b", words)
            if declared:
                direction = declared.group(1)
                width = 1
            span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", words)
            if span:
                width = abs(int(span.group(1)) - int(span.group(2))) + 1
            elif declared:
                width = 1
            name = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", " ", words))[-1]
            if direction is None:
                raise ValueError(f"{path}: cannot read the port {words!r}")
            ports.append((name, direction, width))
        return ports
    raise ValueError(f"no module {top} in the files given")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="four-state simulator command; gets -f LIST --top TOP")
    parser.add_argument("--top", required=True)
    parser.add_argument("--file", action="append", required=True, help="design sources or netlists and models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="PORT=CLOCK=CYCLES, active low")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE for an input; others are 0")
    parser.add_argument("--exclude", action="append", default=[], help="outputs not judged, a regular expression of the whole name")
    parser.add_argument("--control", action="append", default=[], help="wide outputs judged, a regular expression of the whole name")
    parser.add_argument("--after", type=int, default=200, help="cycles of the first clock judged after release")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    ports = top_ports(args.file, args.top)
    names = {name for name, _, _ in ports}
    clocks = dict(item.split("=") for item in args.clock)
    resets = [item.split("=") for item in args.reset]
    settings = dict(item.split("=") for item in args.set)
    for name in list(clocks) + [reset for reset, _, _ in resets] + list(settings):
        if name not in names:
            raise ValueError(f"{name} is not a port of {args.top}")

    # Control outputs are the one-bit outputs and any named wider one.
    judged = [(name, width) for name, direction, width in ports if direction == "output"
              and (width == 1 or any(re.fullmatch(pattern, name) for pattern in args.control))
              and not any(re.fullmatch(pattern, name) for pattern in args.exclude)]
    if not judged:
        raise ValueError("no control output to judge")
    print(f"{len(judged)} control outputs: {' '.join(name for name, _ in judged)}")

    first = next(iter(clocks))
    held = max(float(clocks[clock]) * int(cycles) for _, clock, cycles in resets)
    lines = ["`timescale 1ns/1ps", "module xprop_bench;"]
    for name, direction, width in ports:
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {span}{name};")
    lines.append(f"  {args.top} dut ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    for clock, period in clocks.items():
        lines.append(f"  initial begin {clock} = 1'b0; forever #({period} / 2.0) {clock} = ~{clock}; end")
    lines.append("  int unknown = 0;")
    lines.append("  int samples = 0;")
    lines.append("  initial begin")
    for name, direction, width in ports:
        if direction == "input" and name not in clocks:
            value = settings.get(name, "0")
            lines.append(f"    {name} = '{value};")
    for reset, _, _ in resets:
        lines.append(f"    {reset} = 1'b0;")
    lines.append(f"    #({held});")
    lines.append(f"    fork")
    lines.append(f"      begin")
    lines.append(f"        repeat (4) @(negedge {first});")
    for reset, _, _ in resets:
        lines.append(f"        {reset} = 1'b1;")
    lines.append(f"      end")
    lines.append(f"      repeat ({args.after + 4}) begin")
    lines.append(f"        @(negedge {first});")
    lines.append(f"        samples++;")
    for name, width in judged:
        lines.append(f"        if ($isunknown({name})) begin")
        lines.append(f"          unknown++;")
        lines.append(f'          $display("XPROP unknown {name} at %0.1f ns", $realtime);')
        lines.append(f"        end")
    lines.append(f"      end")
    lines.append(f"    join")
    lines.append(f'    $display("XPROP %0d samples, %0d unknown", samples, unknown);')
    lines.append(f'    if (unknown != 0) $error("control outputs unknown after reset");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "xprop_bench.sv")
    with open(bench, "w") as out:
        out.write("\n".join(lines) + "\n")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for define in args.define:
            out.write(f"+define+{define}\n")
        for path in args.file + [bench]:
            out.write(os.path.abspath(path) + "\n")
    if not args.sim.strip():
        raise ValueError("no four-state simulator given (SIM4 is empty)")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "xprop_bench"]
    log = os.path.join(args.work, "sim.log")
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=3600).returncode
    text = open(log).read()
    summary = re.findall(r"XPROP (\d+) samples, (\d+) unknown", text)
    for line in re.findall(r"^.*XPROP unknown.*$", text, re.M)[:20]:
        print(line.strip())
    if len(summary) != 1:
        raise ValueError(f"the simulation gave no summary (exit {status}), see {log}")
    samples, unknown = (int(value) for value in summary[0])
    if samples == 0:
        raise ValueError("no sample taken")
    verdict = "PASS" if unknown == 0 and status == 0 else "FAIL"
    print(f"CHECK xprop_unknown_samples {unknown} {verdict} (limit 0; {len(judged)} control outputs over"
          f" {samples} cycles from {held:g} ns of reset; simulator exit {status})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK xprop_unknown_samples - FAIL (could not run: {error})")
        sys.exit(1)
