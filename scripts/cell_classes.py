#!/usr/bin/env python3
"""Placed cells of a level by class, from its final DEF and its synthesized netlist.

A cell belongs to the first class whose rule it meets:

  filler        sg13g2_fill_*; counted apart, never in the total
  decap         sg13g2_decap_*
  antenna       sg13g2_antennanp (the partition-edge diodes and the router's repair)
  spare         spare_* (the spare groups)
  tie           sg13g2_tiehi, sg13g2_tielo
  flops         a flop or latch of the synthesized netlist, as scan swapped it
  clock gates   a clock gate of the synthesized netlist
  logic         any other cell of the synthesized netlist, sized as the flow left it
  clock tree    the tree builder's buffers and inverters (clkbuf*, clkload*, *_root*)
  hold          hold repair (hold*)
  port          port buffers (input*, output*)
  setup         timing repair (rebuffer*, split*, remap*, gate clones)
  electrical    slew, capacitance, fanout and length repair (max_cap*, load_slew*, fanout*, max_length*, wire*)
  other         anything else; the script fails if a level has any

Usage: cell_classes.py --def 6_final.def --netlist synth.v --lef A.lef [--lef B.lef ...] [--markdown]
"""
import argparse
import collections
import re
import sys

CLASSES = ["logic", "flops", "clock gates", "clock tree", "setup", "electrical", "hold", "port",
           "antenna", "spare", "decap", "tie", "other"]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS"):
            inside = True
        elif text.startswith("END COMPONENTS"):
            break
        elif inside and text.startswith("- "):
            words = text.split()
            components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        sys.exit(f"cell_classes: no COMPONENTS in {path}")
    return components


def read_netlist(path):
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            names.add(match.group(2).lstrip("\\").replace("\\", ""))
    if not names:
        sys.exit(f"cell_classes: no cells in {path}")
    return names


def classify(name, master, synthesized):
    if master.startswith("sg13g2_fill"):
        return "filler"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if name in synthesized:
        if re.match(r"sg13g2_(s?dfr|dfr|sdf|dll|dlh|dfrbp|sdfrbp)", master):
            return "flops"
        if re.match(r"sg13g2_s?lgcp", master):
            return "clock gates"
        return "logic"
    if name.startswith(("clkbuf", "clkload", "clkinv")) or "_root" in name:
        return "clock tree"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("input", "output")):
        return "port"
    if name.startswith(("rebuffer", "split", "remap", "clone")):
        return "setup"
    if name.startswith(("max_cap", "load_slew", "fanout", "max_length", "wire")):
        return "electrical"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--markdown", action="store_true")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    synthesized = read_netlist(args.netlist)
    count = collections.Counter()
    area = collections.Counter()
    others = []
    for name, master in read_components(args.def_file):
        if master.startswith(("RM_", "rudp_")):
            continue
        if master not in sizes:
            sys.exit(f"cell_classes: no size for {master}")
        kind = classify(name, master, synthesized)
        count[kind] += 1
        area[kind] += sizes[master]
        if kind == "other":
            others.append(f"{name} ({master})")

    total = sum(count[kind] for kind in CLASSES)
    total_area = sum(area[kind] for kind in CLASSES)
    missing = len(synthesized - {name for name, _ in read_components(args.def_file)})
    rows = [(kind, count[kind], area[kind]) for kind in CLASSES]
    if args.markdown:
        print("| class | cells | area um2 | share of cells |")
        print("|---|---:|---:|---:|")
        for kind, cells, cell_area in rows:
            print(f"| {kind} | {cells} | {cell_area:.0f} | {100.0 * cells / total:.1f}% |")
        print(f"| total (filler apart) | {total} | {total_area:.0f} | |")
    else:
        for kind, cells, cell_area in rows:
            print(f"classes: {kind:12s} {cells:7d} cells {cell_area:10.0f} um2 {100.0 * cells / total:5.1f}%")
        print(f"classes: {'total':12s} {total:7d} cells {total_area:10.0f} um2 (filler {count['filler']} apart)")
    print(f"classes: {missing} cells of the synthesized netlist are no longer placed (removed by repair)")
    if others:
        print("classes: FAIL, cells of no class: " + ", ".join(others[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
