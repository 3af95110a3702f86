#!/usr/bin/env python3
"""Static IR drop of one level per rail, from the voltage tables of the sign-off IR run."""

import argparse
import csv
import os
import re
import sys
import tomllib


def voltages(path):
    """[(instance, x, y, volts)] of every supply pin in a voltage table"""
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {sorted(wanted)}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read {row}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def run_settings(path):
    """supply volts, full-load watts and source count of the run's script"""
    volts = watts = None
    sources = []
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::volts "):
                volts = float(line.split('"')[1])
            elif line.startswith("set ::so::watts "):
                watts = sum(float(value) for value in re.findall(r'" "([-+0-9.eE]+)"', line))
            elif line.startswith("set ::so::sources "):
                sources = re.findall(r'\[list "(\w+)" \[list', line)
    if volts is None or watts is None:
        raise ValueError(f"{path}: no supply voltage or instance powers")
    return volts, watts, sources


def logged(path, name):
    """a figure of the run's IR report, in its own unit"""
    with open(path) as log:
        for line in log:
            if line.startswith(name):
                return float(line.split(":", 1)[1].split()[0])
    raise ValueError(f"{path}: no '{name}' line")


def rail(folder, net, ground):
    rows = voltages(os.path.join(folder, f"{net}.voltage.csv"))
    volts, watts, sources = run_settings(os.path.join(folder, f"{net}.tcl"))
    drops = [(volts - v if not ground else v, name.replace("\\", ""), x, y) for name, x, y, v in rows]
    worst = max(drops)
    # The run's own summary rounds to three figures; the table must agree with it.
    reported = logged(os.path.join(folder, f"{net}.log"), "Worstcase IR drop")
    if abs(reported - worst[0]) > 0.01 * reported + 1e-6:
        raise ValueError(f"{net}: worst drop {worst[0]:.6f} V in the table, {reported} V in the run's report")
    return {"volts": volts, "watts": watts, "sources": sources, "drops": drops, "worst": worst,
            "mean": sum(drop for drop, *_ in drops) / len(drops)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the level's sign-off ir folder")
    parser.add_argument("--limits", required=True, help="the level's locked limits, for ir_drop_pct and the workload")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--instances", default="", help="partition instances, comma separated (top only)")
    parser.add_argument("--partition-ir", help="the partition's sign-off ir folder (top only)")
    parser.add_argument("--sources", default="taps", help="what the run's sources are, in the report's words")
    parser.add_argument("--title", required=True, help="first line of the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    limit = limits["limits"]["ir_drop_pct"]
    workload = limits["power"]["workload"]
    instances = [name for name in args.instances.split(",") if name]
    rails = [(net, rail(args.ir, net, ground)) for net, ground in ((args.power, False), (args.ground, True))]

    lines = [args.title,
             f"The sign-off IR run of the final layout at full load ({workload}). The grid is linear, so a drop at",
             f"{args.scale:g} times full load is {args.scale:g} times the drop given. The limit is read at full load.", ""]
    for net, figures in rails:
        volts = figures["volts"]
        drop, name, x, y = figures["worst"]
        layers = sorted(set(figures["sources"]))
        if not layers:
            raise ValueError(f"{net}: the run names no sources")
        fed = f"{len(figures['sources'])} {'/'.join(layers)} {args.sources}"
        lines += [f"{net}: {volts:.2f} V fed at {fed}, {1e3 * figures['watts']:.2f} mW at full load",
                  f"  worst drop        {1e3 * drop:8.3f} mV  {100 * drop / volts:6.3f}%   at {name} ({x:.2f}, {y:.2f})",
                  f"  at {args.scale:g} times     {1e3 * args.scale * drop:8.3f} mV  {100 * args.scale * drop / volts:6.3f}%",
                  f"  limit                          {limit:6.3f}%   at full load ({args.scale * limit:.3f}% at {args.scale:g} times)",
                  f"  mean drop         {1e3 * figures['mean']:8.3f} mV            over {len(figures['drops'])} supply pins", ""]

    if instances:
        inside = {}
        if args.partition_ir:
            for net, ground in ((args.power, False), (args.ground, True)):
                inside[net] = rail(args.partition_ir, net, ground)["worst"][0]
        heading = f"{'partition':<10} {'at':<20}" + "".join(f" {net + ' mV':>9}" for net, _ in rails)
        if inside:
            heading += "".join(f" {net + ' to cells, ' + format(args.scale, 'g') + 'x':>22}" for net, _ in rails)
        lines += ["Drop from the taps to each partition's supply pins" +
                  (", and on to its worst cell with the partition's own run:" if inside else ":"), heading]
        for instance in instances:
            row = []
            for net, figures in rails:
                pins = [(drop, x, y) for drop, name, x, y in figures["drops"] if name == instance]
                if not pins:
                    raise ValueError(f"{net}: no supply pin of {instance} in the top's table")
                row.append(max(pins))
            text = f"{instance:<10} {'(' + format(row[0][1], '.2f') + ', ' + format(row[0][2], '.2f') + ')':<20}"
            text += "".join(f" {1e3 * drop:9.3f}" for drop, _, _ in row)
            for (net, figures), (drop, _, _) in zip(rails, row):
                if inside:
                    total = args.scale * (drop + inside[net])
                    text += f" {1e3 * total:10.3f} mV {100 * total / figures['volts']:6.3f}%"
            lines.append(text)
        lines.append("")

    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ir_report: {error}")
        sys.exit(1)
