#!/usr/bin/env python3
"""Judge one direction of make equiv-release from eqcheck's JSON report against the
points that differ by design (equiv_release_by_design.txt)."""

import argparse
import json
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"(\$_DFF_\w+_)?(:\w+)?$")
UNNAMED = re.compile(r"^_\d+_(\[\d+\])?(:\w+)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("level")
    parser.add_argument("golden", choices=["release", "current"])
    parser.add_argument("--by-design", type=Path, default=Path(__file__).with_name("equiv_release_by_design.txt"))
    args = parser.parse_args()

    counts = {}
    patterns = []
    for line in args.by_design.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "count" and len(words) == 4:
            counts[words[1]] = {"release": int(words[2]), "current": int(words[3])}
        elif words[0] == "point" and len(words) == 3:
            if words[1] == args.level:
                patterns.append(re.compile(words[2] + "$"))
        else:
            sys.exit(f"equiv_release_judge: {args.by_design}: line not understood: {line}")

    report = json.loads(args.report.read_text())
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        print("equivalent")
        return
    diagnosis = report.get("diagnosis") or {}
    found = diagnosis.get("failing_found")
    expected = counts.get(args.level, {}).get(args.golden)
    problems = []
    if verdict != "NOT-EQUIVALENT":
        problems.append(f"verdict {verdict}")
    listed = len(diagnosis.get("failing", []))
    if found is None or found > listed and (expected is None or found > expected):
        problems.append(f"{found} points differ, {listed} of them named, at most {expected} by design")
    strange = set()
    for point in diagnosis.get("failing", []):
        for name in (point.get("golden", ""), point.get("candidate", "")):
            if UNNAMED.match(name):
                continue
            bare = SUFFIX.sub("", name)
            if not any(pattern.match(bare) for pattern in patterns):
                strange.add(name)
    if strange:
        problems.append(f"points not listed by design: {', '.join(sorted(strange)[:4])}")
    if problems:
        print("; ".join(problems))
        sys.exit(1)
    print(f"different by design only, {found} points, {listed} of them named and listed")


if __name__ == "__main__":
    main()
