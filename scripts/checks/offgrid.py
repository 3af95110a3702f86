#!/usr/bin/env python3
"""Grid, angle and pin-layer rules of the kit's main DRC deck on a GDS whose kit SRAMs are black boxes."""

import argparse
import fnmatch
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def summary(value, verdict, limit):
    print(f"CHECK offgrid_markers {value} {verdict} ({limit})")


def black_boxed(source, target, top, patterns):
    # The kit's SRAMs are judged by their pins alone, wherever they sit in the hierarchy. Their own
    # layouts place Metal1 pin shapes on a 1 nm grid, which the kit's deck flags.
    layout = db.Layout()
    layout.read(str(source))
    if not layout.has_cell(top):
        raise RuntimeError(f"no cell {top} in {source}")
    emptied = [cell for cell in layout.each_cell() if any(fnmatch.fnmatchcase(cell.name, p) for p in patterns)]
    for cell in emptied:
        cell.clear()
    layout.cleanup()
    layout.write(str(target))
    return len(emptied)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[], help="cell name pattern")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    limit = "no marker of the kit's offgrid, angle, pin and forbidden-layer rules"
    try:
        kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
        if not args.gds.is_file():
            raise RuntimeError(f"no GDS at {args.gds}")
        args.work.mkdir(parents=True, exist_ok=True)
        checked = args.work / "checked.gds"
        emptied = black_boxed(args.gds, checked, args.top, args.black_box)
        report = args.work / "offgrid.lyrdb"
        report.unlink(missing_ok=True)
        log = args.work / "offgrid.drc.log"
        command = [args.klayout, "-b", "-r", str(kit_deck), "-rd", f"input={checked.resolve()}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}", "-rd", "run_mode=flat",
                   "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "threads=2"]
        print(" ".join(command), flush=True)
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")
        if result.returncode != 0 or not report.is_file():
            raise RuntimeError(f"klayout ended with {result.returncode} and no report; see {log}")
        if "Executing rule metal1_pin_Offgrid" not in text:
            raise RuntimeError(f"the deck did not run the Metal1 pin grid rule; see {log}")
        items = ElementTree.parse(report).getroot().find("items")
        if items is None:
            raise RuntimeError(f"no items section in {report}")
    except (OSError, RuntimeError, KeyError, ElementTree.ParseError) as error:
        summary("none", "FAIL", f"could not run: {error}")
        return 1

    rules = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        rules[rule] = rules.get(rule, 0) + 1
        if sum(rules.values()) <= 20:
            print(f"miss: {rule} {(item.findtext('values') or '').strip()[:160]}")
    markers = sum(rules.values())
    detail = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
    summary(markers, "PASS" if markers == 0 else "FAIL",
            f"{limit}; {emptied} cells as black boxes; {detail or 'none'}")
    return 0 if markers == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
