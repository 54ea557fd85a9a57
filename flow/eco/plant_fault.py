#!/usr/bin/env python3
"""Deliberate test bug: a copy of a DEF with one logic cell moved by a site or given
another master, for the faults of the ECO trial's sign-off."""

import argparse
import re
import sys

SWAPS = {"INVx1_": "INVx2_", "INVx2_": "INVx1_", "BUFx2_": "BUFx3_", "BUFx3_": "BUFx2_"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("output")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--move", action="store_true", help="move the cell right by one site")
fault.add_argument("--swap", action="store_true", help="give the cell another drive strength")
arguments = parser.parse_args()

component = re.compile(r"^(\s*- )(\S+) ((INV|BUF)x\d+_\S+)( .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
site_width = 54
lines = open(arguments.source).read().split("\n")
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    match = component.match(line) if inside else None
    if not match or match.group(2).startswith("spare_"):
        continue
    head, name, master, _, middle, x, y, tail = match.groups()
    prefix = master[:master.index("_") + 1]
    if arguments.swap and prefix not in SWAPS:
        continue
    if arguments.move:
        lines[index] = f"{head}{name} {master}{middle}{int(x) + site_width} {y}{tail}"
        print(f"{name}: moved from x {x} to {int(x) + site_width}")
    else:
        other = SWAPS[prefix] + master[len(prefix):]
        lines[index] = f"{head}{name} {other}{middle}{x} {y}{tail}"
        print(f"{name}: {master} -> {other}")
    open(arguments.output, "w").write("\n".join(lines))
    sys.exit(0)
sys.exit(f"{arguments.source}: no logic inverter or buffer to change")
