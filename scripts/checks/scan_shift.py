#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, with the chains traced from the netlist itself."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import models  # noqa: E402
import netlist  # noqa: E402


def classify(library):
    """Scan flops, buffers and inverters of the library, by function"""
    scan, buffers, inverters = {}, {}, {}
    for name, cell in library.items():
        pins = cell["pins"]
        inputs = [pin for pin, values in pins.items() if values[0] == "input"]
        outputs = {pin: values[1] for pin, values in pins.items() if values[0] == "output"}
        ff = cell["ff"]
        if ff and "SCD" in inputs and "SCD" in ff.get("next_state", ""):
            true, complement = [part.strip() for part in ff["names"].split(",")]
            scan[name] = {pin: function.strip() == complement
                          for pin, function in outputs.items() if function and function.strip() in (true, complement)}
        elif not ff and not cell["latch"] and not cell["statetable"] and len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", list(outputs.values())[0] or "")
            if function == inputs[0]:
                buffers[name] = (inputs[0], list(outputs)[0])
            elif function == "!" + inputs[0]:
                inverters[name] = (inputs[0], list(outputs)[0])
    return scan, buffers, inverters


def trace_chains(design, scan_in, scan_out):
    scan, buffers, inverters = classify(design.library)
    loads = design.loads()
    top = design.top
    outputs = {}
    for port, direction in top.directions.items():
        if direction == "output" and re.match(scan_out, port):
            for bit in top.bits(port):
                outputs.setdefault(design.find(bit), []).append(bit)

    def follow(net, parity, seen):
        root = design.find(net)
        if root in seen:
            raise ValueError(f"loop through net {net}")
        seen = seen | {root}
        found = [("port", bit, parity) for bit in outputs.get(root, [])]
        for index, pin in loads.get(root, []):
            cell, path, pins = design.cells[index]
            if cell in buffers and pin == buffers[cell][0]:
                found += follow(pins.get(buffers[cell][1], ""), parity, seen)
            elif cell in inverters and pin == inverters[cell][0]:
                found += follow(pins.get(inverters[cell][1], ""), parity ^ 1, seen)
            elif cell in scan and pin == "SCD":
                found.append(("flop", index, parity))
        return found

    chains = []
    on_chain = set()
    for port, direction in sorted(top.directions.items()):
        if direction != "input" or not re.match(scan_in, port):
            continue
        for bit in top.bits(port):
            flops, parity, net, seen = [], 0, bit, set()
            while True:
                ahead = follow(net, parity, set())
                if len(ahead) != 1:
                    where = design.cells[flops[-1]][1] if flops else bit
                    raise ValueError(f"chain from {bit}: {len(ahead)} successors after {where}")
                kind, target, parity = ahead[0]
                if kind == "port":
                    chains.append({"in": bit, "out": target, "length": len(flops), "parity": parity,
                                   "first": design.cells[flops[0]][1] if flops else "-"})
                    break
                if target in seen:
                    raise ValueError(f"chain from {bit} loops at {design.cells[target][1]}")
                seen.add(target)
                flops.append(target)
                on_chain.add(target)
                cell, path, pins = design.cells[target]
                outputs_of_flop = scan[cell]
                nets = [(pins[pin], inverted) for pin, inverted in outputs_of_flop.items() if pin in pins]
                if not nets:
                    raise ValueError(f"chain from {bit}: {path} drives nothing")
                # the chain goes on from whichever output leads to the next scan input or port
                successors = []
                for out_net, inverted in nets:
                    successors += [(out_net, inverted)] if follow(out_net, 0, set()) else []
                if len(successors) != 1:
                    raise ValueError(f"chain from {bit}: {len(successors)} outputs of {path} lead on")
                net, inverted = successors[0]
                parity ^= inverted
    flops_total = sum(1 for cell, path, pins in design.cells if cell in scan)
    chains.sort(key=lambda chain: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", chain["in"])])
    return chains, flops_total - len(on_chain)


def write_bench(path, top, chains, clocks, settings, cycles, pattern, period):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for port in top.ports:
        direction = top.directions[port]
        msb_lsb = top.ranges.get(port)
        span = f"[{msb_lsb[0]}:{msb_lsb[1]}] " if msb_lsb else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
    lines.append(f"  {top.name} dut ({', '.join(f'.{port}({port})' for port in top.ports)});")
    for clock in clocks:
        lines.append(f"  initial begin {clock} = 1'b0; forever #{period / 2} {clock} = ~{clock}; end")
    lines.append("  initial begin")
    for port in top.ports:
        if top.directions[port] != "input" or port in clocks:
            continue
        value = settings.get(port, 0)
        lines.append(f"    {port} = '{value};")
    # drive after the falling edge, sample just before it
    for t in range(cycles):
        lines.append(f"    #{period};")
        outputs = ", ".join(chain["out"] for chain in reversed(chains))
        lines.append(f'    $display("S {t} %b", {{{outputs}}});')
        for index, chain in enumerate(chains):
            lines.append(f"    {chain['in']} = 1'b{pattern[index][t]};")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog, top level and partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cells and macros")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--scan-in", default=r"^scan_in$")
    parser.add_argument("--scan-out", default=r"^scan_out$")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the ports")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period, ns")
    parser.add_argument("--work", required=True, help="folder for the simulation build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = netlist.read_liberties(args.liberty)
    modules = netlist.read_verilog(args.netlists)
    design = netlist.Design(modules, args.top, library)
    if design.missing:
        raise ValueError(f"cells without Liberty: {', '.join(sorted(design.missing))}")
    chains, unchained = trace_chains(design, args.scan_in, args.scan_out)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['in']} -> {chain['out']}, {chain['length']} flops,"
              f" {'inverting' if chain['parity'] else 'not inverting'}, first {chain['first']}")
    print(f"{len(chains)} chains, {unchained} scan flops on no chain")

    # simulation
    os.makedirs(args.work, exist_ok=True)
    used = {cell for cell, path, pins in design.cells}
    models.write_models(os.path.join(args.work, "cells.v"), library, used)
    longest = max((chain["length"] for chain in chains), default=0)
    cycles = longest + 64
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    settings = dict(item.split("=", 1) for item in args.set)
    bench = os.path.join(args.work, "scan_shift_bench.sv")
    write_bench(bench, design.top, chains, args.clock, settings, cycles, pattern, args.period)
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_bench",
               "--Mdir", build, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "-o", "scan_shift", os.path.join(args.work, "cells.v"), *args.netlists, bench]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:], compiled.stderr[-3000:])
        raise ValueError("the simulation did not build")
    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"], capture_output=True, text=True, timeout=600)
    samples = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "S":
            bits = fields[2]
            samples[int(fields[1])] = bits[::-1]
    if run.returncode != 0 or "DONE" not in run.stdout or len(samples) != cycles:
        print(run.stdout[-2000:], run.stderr[-2000:])
        raise ValueError("the simulation did not finish")

    # The bit driven after sample t comes out at sample t + length, inverted by the chain's parity.
    failures = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        wrong = [t for t in range(cycles - length)
                 if samples[t + length][index] != str(pattern[index][t] ^ chain["parity"])]
        if wrong:
            failures.append(f"{chain['in']}: {len(wrong)} of {cycles - length} bits wrong, first at {wrong[0]}")
        if length > args.max_length:
            failures.append(f"{chain['in']}: {length} flops, over {args.max_length}")
    if len(chains) != args.chains:
        failures.append(f"{len(chains)} chains at the ports, {args.chains} expected")
    if unchained:
        failures.append(f"{unchained} scan flops on no chain")
    for failure in failures:
        print("miss:", failure)
    verdict = "FAIL" if failures else "PASS"
    flushed = len(chains) - sum(1 for failure in failures if failure.split(":")[0] in {c["in"] for c in chains})
    print(f"CHECK scan_chains_flushed {flushed} {verdict} (limit {args.chains} chains of at most"
          f" {args.max_length} flops, longest {longest})")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK scan_chains_flushed - FAIL (could not run: {error})")
        sys.exit(1)
