#!/usr/bin/env python3
"""Static IR drop of both levels summed at each partition, per rail, at a scaled load."""

import argparse
import csv
import os
import sys


def drops(path, ground, supply):
    """(instance, terminal, drop in V) of every row of a voltage table"""
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        wanted = {"Instance", "Terminal", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {sorted(wanted)}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read voltage {row['Voltage']!r}")
            rows.append((row["Instance"], row["Terminal"], voltage if ground else supply - voltage))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="the top's folder of NET.voltage.csv files")
    parser.add_argument("--partition-ir", required=True, help="the partition's folder of NET.voltage.csv files")
    parser.add_argument("--instances", required=True, help="partition instances at the top, comma separated")
    parser.add_argument("--power", default="VDD", help="power nets, comma separated")
    parser.add_argument("--ground", default="VSS", help="ground nets, comma separated")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply, V")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the analysed workload")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    instances = [name for name in args.instances.split(",") if name]
    nets = [(net, False) for net in args.power.split(",") if net] + [(net, True) for net in args.ground.split(",") if net]
    worst = None
    for net, ground in nets:
        top = drops(os.path.join(args.top_ir, f"{net}.voltage.csv"), ground, args.supply)
        partition = drops(os.path.join(args.partition_ir, f"{net}.voltage.csv"), ground, args.supply)
        inside = max(drop for _, _, drop in partition)
        for instance in instances:
            at_pins = [drop for name, _, drop in top if name == instance]
            if not at_pins:
                raise ValueError(f"{net}: no supply pin of {instance} in the top's table")
            total = args.scale * (max(at_pins) + inside)
            percent = 100.0 * total / args.supply
            print(f"{net} {instance}: top {1e3 * max(at_pins):.3f} mV + partition {1e3 * inside:.3f} mV,"
                  f" times {args.scale}: {1e3 * total:.3f} mV, {percent:.3f}%")
            if worst is None or percent > worst[0]:
                worst = (percent, f"{net} at {instance}")
    verdict = "PASS" if worst[0] <= args.limit_pct else "FAIL"
    print(f"CHECK ir_sum_pct {worst[0]:.3f} {verdict} (limit <= {args.limit_pct} of {args.supply} V at"
          f" {args.scale} times the load; worst {worst[1]})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK ir_sum_pct - FAIL (could not run: {error})")
        sys.exit(1)
