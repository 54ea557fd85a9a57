#!/usr/bin/env python3
"""Judge the gate lines of the bench runs of make bench-gates.

Each bound check prints one line per gate at the end of a run, such as
"SRAM GATE path: 12 enabled edges checked, 0 missed". A run passes when every group
has its expected number of lines and no gate missed an edge. Every SRAM gate must see
an enabled edge in every run, and every other gate a needed edge in one run at least.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LINE = re.compile(r"^([A-Z]+) GATE (\S+): (\d+) \w+ edges checked, (\d+) missed$")
EVERY_RUN = {"SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path, help="one log per bench run")
    parser.add_argument("--expect", nargs="+", required=True, metavar="GROUP=COUNT",
                        help="number of gate lines of each group in every run")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        group, _, count = item.partition("=")
        expected[group] = int(count)

    failed = False
    totals = defaultdict(int)
    for log in args.logs:
        lines = defaultdict(list)
        for text in log.read_text(errors="replace").splitlines():
            match = LINE.match(text)
            if match:
                group, path, edges, missed = match.groups()
                lines[group].append((path, int(edges), int(missed)))
            elif " GATE " in text and text.split(" GATE ")[0].isupper():
                print(f"{log.stem}: unread gate line: {text}")
                failed = True

        notes = []
        for group in sorted(set(expected) | set(lines)):
            gates = lines.get(group, [])
            edges = sum(edge for _, edge, _ in gates)
            missed = [path for path, _, miss in gates if miss]
            idle = [path for path, edge, _ in gates if edge == 0]
            notes.append(f"{group} {len(gates)} gates {edges} edges")
            if len(gates) != expected.get(group, -1):
                print(f"{log.stem}: {len(gates)} {group} gate lines, expected {expected.get(group, 'none')}")
                failed = True
            if missed:
                print(f"{log.stem}: {group} gates shut at needed edges: {', '.join(missed[:4])}")
                failed = True
            if group in EVERY_RUN and idle:
                print(f"{log.stem}: {group} gates with no enabled edge: {', '.join(idle[:4])}")
                failed = True
            for path, edge, _ in gates:
                totals[(group, path)] += edge
        print(f"{log.stem}: {', '.join(notes)}")

    never = [f"{group} {path}" for (group, path), edges in sorted(totals.items()) if edges == 0]
    if never:
        print(f"gates with no needed edge in any run ({len(never)}): {', '.join(never[:4])}")
        failed = True

    print("gate lines: FAIL" if failed else "gate lines: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
