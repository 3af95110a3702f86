#!/usr/bin/env python3
"""Stops the hand-off unless the level's sign-off run judged this layout and left its parasitics and IR tables."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, as the configuration names it")
    parser.add_argument("--needs", nargs="+", required=True, help="files of the run, relative to its folder")
    parser.add_argument("--target", required=True, help="the make target that runs the sign-off")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    if not os.path.isfile(report):
        return f"handoff: no finished sign-off run of {args.level} in {args.run}: run make {args.target} first"
    with open(report) as file:
        judged = json.load(file).get("inputs", {}).get(args.def_file)
    with open(args.def_file, "rb") as file:
        built = hashlib.sha256(file.read()).hexdigest()
    if judged != built:
        return (f"handoff: the sign-off run in {args.run} judged another {args.def_file} than the one built now:"
                f" run make {args.target} again")
    missing = [name for name in args.needs if not os.path.isfile(os.path.join(args.run, name))]
    if missing:
        return f"handoff: the sign-off run in {args.run} left no {', '.join(missing)}: run make {args.target} again"
    return 0


if __name__ == "__main__":
    sys.exit(main())
