#!/usr/bin/env python3
"""Write a release's RTL from git with every module and package renamed, so that it
can be elaborated beside the current RTL."""

import argparse
import io
import re
import subprocess
import sys
import tarfile
from pathlib import Path

DEFINITION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commit", help="release commit")
    parser.add_argument("out", type=Path, help="folder that gets rtl/ and the file list")
    parser.add_argument("--suffix", required=True, help="added to every module and package name")
    parser.add_argument("--folders", nargs="+", default=["common", "lane", "policy", "top"],
                        help="folders of rtl/ to take, beside rtl/hes_pkg.sv")
    args = parser.parse_args()

    archive = subprocess.run(["git", "archive", "--format=tar", args.commit, "rtl"],
                             check=True, capture_output=True).stdout
    sources = {}
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        for member in tar.getmembers():
            if member.isfile() and member.name.endswith(".sv"):
                sources[member.name] = tar.extractfile(member).read().decode()

    wanted = ["rtl/hes_pkg.sv"] + sorted(
        name for name in sources
        if any(name.startswith(f"rtl/{folder}/") for folder in args.folders))
    missing = [name for name in wanted if name not in sources]
    if missing:
        sys.exit(f"release_rtl: {args.commit} has no {missing[0]}")

    names = sorted({name for text in sources.values() for name in DEFINITION.findall(text)},
                   key=len, reverse=True)
    if not names:
        sys.exit(f"release_rtl: no module in {args.commit}:rtl")
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")

    listed = []
    for name in wanted:
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(pattern.sub(lambda match: match.group(1) + args.suffix, sources[name]))
        listed.append(name)
    (args.out / "files.f").write_text("".join(f"{name}\n" for name in listed))
    print(f"release_rtl: {len(listed)} files of {args.commit}, {len(names)} names renamed with {args.suffix}")


if __name__ == "__main__":
    main()
