#!/usr/bin/env python3
"""A release's RTL taken from git, with its package and modules renamed so that it
elaborates beside another release, and the file lists of both for the proofs."""

import argparse
import pathlib
import re
import subprocess
import sys
import tarfile
import io

DECLARATION = re.compile(r"^\s*(module|package)\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)


def extract(commit, paths, out):
    archive = subprocess.run(["git", "archive", "--format=tar", commit, *paths],
                             check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(out, filter="data")


def rename(root, suffix, keep):
    files = sorted(root.rglob("*.sv"))
    names = set()
    for file in files:
        names.update(name for _, name in DECLARATION.findall(file.read_text()))
    names -= set(keep)
    if not names:
        sys.exit(f"{root}: no module or package to rename")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for file in files:
        file.write_text(pattern.sub(lambda match: match.group(1) + suffix, file.read_text()))
    return sorted(names)


# Package first, then every file of the folders in name order, as the sign-off's
# file lists do.
def file_list(root, folders, extra):
    files = [root / "rtl" / "hes_pkg.sv"]
    for folder in folders:
        found = sorted((root / "rtl" / folder).glob("*.sv"))
        if not found:
            sys.exit(f"{root}/rtl/{folder}: no sources")
        files += found
    return files + [root / name for name in extra]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", help="take the RTL from this commit, renamed")
    parser.add_argument("--tree", help="take the RTL from this checkout as it stands")
    parser.add_argument("--suffix", default="_reference")
    parser.add_argument("--keep", action="append", default=[], help="a module that keeps its name")
    parser.add_argument("--folders", nargs="+", required=True, help="folders of rtl/ in the list")
    parser.add_argument("--leave-out", action="append", default=[], help="a file of rtl/ left out of the list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="file list written, paths relative to --relative-to")
    parser.add_argument("--relative-to", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        subprocess.run(["rm", "-rf", str(out)], check=True)
    out.mkdir(parents=True)
    if args.commit:
        extract(args.commit, ["rtl"], out)
        renamed = rename(out, args.suffix, args.keep)
        print(f"{args.commit}: {len(renamed)} modules and packages renamed with {args.suffix}")
    elif args.tree:
        subprocess.run(["cp", "-r", str(pathlib.Path(args.tree) / "rtl"), str(out)], check=True)
    else:
        sys.exit("give --commit or --tree")

    base = pathlib.Path(args.relative_to).resolve()
    left_out = {(out / "rtl" / name).resolve() for name in args.leave_out}
    missing = [name for name in args.leave_out if not (out / "rtl" / name).exists()]
    if missing:
        sys.exit(f"{out}: nothing to leave out at {' '.join(missing)}")
    files = [file for file in file_list(out, args.folders, []) if file.resolve() not in left_out]
    pathlib.Path(args.list).write_text("".join(f"{file.resolve().relative_to(base)}\n" for file in files))


if __name__ == "__main__":
    main()
