#!/usr/bin/env python3
"""Size, sha256 and source commit of every file of one level's hand-off."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--inputs", nargs="+", required=True, help="the paths whose last commit the views come from")
    parser.add_argument("--title", required=True, help="first line of the manifest")
    parser.add_argument("--note", action="append", default=[], help="a line under the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The last commit of the build's inputs, not HEAD, so that committing the views leaves it unchanged.
    commit = git("log", "-1", "--format=%H", "--", *args.inputs)
    if not commit:
        raise ValueError(f"no commit touches {' '.join(args.inputs)}")
    if git("status", "--porcelain", "--", *args.inputs):
        commit += "-dirty"

    output = os.path.abspath(args.out)
    rows = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if os.path.abspath(path) == output or not os.path.isfile(path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{digest.hexdigest()}  {os.path.getsize(path):>10}  {commit}  {name}")
    if not rows:
        raise ValueError(f"{args.folder}: no files")

    with open(args.out, "w") as out:
        out.write("\n".join([args.title, *args.note, "", f"{'sha256':<64}  {'bytes':>10}  {'commit':<40}  file", *rows]) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"manifest: {error}")
        sys.exit(1)
