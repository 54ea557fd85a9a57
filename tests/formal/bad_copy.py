#!/usr/bin/env python3
"""Copy an RTL folder and make one listed change in it, for a control that must fail."""

import argparse
import shutil
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", type=Path, help="TOML file with one [[bad]] table per change")
    parser.add_argument("name", help="the change's name")
    parser.add_argument("source", type=Path, help="folder that holds rtl/")
    parser.add_argument("out", type=Path, help="folder for the changed copy")
    args = parser.parse_args()

    changes = {bad["name"]: bad for bad in tomllib.loads(args.changes.read_text())["bad"]}
    if args.name not in changes:
        sys.exit(f"bad_copy: {args.changes} has no change {args.name}")
    bad = changes[args.name]

    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.source, args.out, symlinks=True)
    path = args.out / bad["file"]
    text = path.read_text()
    count = text.count(bad["find"])
    if count != 1:
        sys.exit(f"bad_copy: {bad['file']} holds the text of change {args.name} {count} times, not once")
    path.write_text(text.replace(bad["find"], bad["replace"]))
    print(f"bad_copy: {args.name} in {bad['file']}")


if __name__ == "__main__":
    main()
