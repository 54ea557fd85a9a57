#!/usr/bin/env python3
"""Write the [power] section of the top's sign-off configurations: the bumps as feed points.

The bumps follow "Guayas-HES plan", Power grid. The bump rows
stand 20 um apart and alternate between the rails, so that each rail has a bump
every 40 um along each of its nine M9 straps: VDD at y = 22, 62, ... 302 um and
VSS at y = 42, 82, ... 322 um (72 bumps each). An M9 strap ends at the
outermost M8 strap of its rail (VDD from 5.8 to 340.0 um, VSS from 3.2 to 337.4
um), and eight rows a rail is the most whose pads lie whole on the straps; the
rows are centred on the die's height. A bump's pad is 16 um across
and lands on its own strap by a via array along 16 um of it, so each bump is fed
at ten points 1.6 um apart (one strap width) along that length.

    python3 flow/guayas_hes/bumps.py            rewrite the section in place
    python3 flow/guayas_hes/bumps.py --check    fail if the section differs

The ECO trial's configuration judges the same top, so it carries the same section.
"""

import argparse
import pathlib
import sys

SIGNOFF = pathlib.Path(__file__).resolve().parents[2] / "signoff"
# Both grades' configurations take the section from the shared part (flow/grades.py).
TOMLS = [SIGNOFF / "guayas_hes.common.toml", SIGNOFF / "guayas_hes.eco_trial.toml"]
BEGIN = "# begin of the section written by flow/guayas_hes/bumps.py; do not edit by hand"
END = "# end of the section written by flow/guayas_hes/bumps.py"

# M9 straps of the top's grid (flow/guayas_hes/pdn.tcl): 1.6 um wide, a pair every
# 20.16 um, the VSS strap centred at x = 4.0 um and the VDD strap 2.6 um east of it.
STRAP_PITCH = 20.16
STRAPS = {"VSS": 4.0, "VDD": 6.6}
COLUMNS = 9
# bump rows of each rail, um: the first, the number and the pitch along the strap
FIRST_ROW = {"VDD": 22.0, "VSS": 42.0}
ROWS = {"VDD": 8, "VSS": 8}
ROW_PITCH = 40.0
# pad landing: ten points one strap width apart over 16 um
POINTS = 10
POINT_STEP = 1.6


def points(net):
    for column in range(COLUMNS):
        x = round(STRAPS[net] + column * STRAP_PITCH, 3)
        for row in range(ROWS[net]):
            centre = FIRST_ROW[net] + row * ROW_PITCH
            for k in range(POINTS):
                y = round(centre + (k - (POINTS - 1) / 2) * POINT_STEP, 3)
                yield x, y


def section():
    lines = [BEGIN,
             "# Bumps of the plan's power grid section: rows 20 um apart, alternating between the",
             "# rails, on each of nine strap pairs (VDD at y = 22 to 302 um, VSS at 42 to 322 um);",
             "# a 16 um pad feeds its strap at ten points 1.6 um apart.",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points(net):
            row.append(f'["M9", {x:g}, {y:g}]')
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    for toml in TOMLS:
        text = toml.read_text()
        if BEGIN not in text or END not in text:
            sys.exit(f"{toml}: the generated section's markers are missing")
        head, rest = text.split(BEGIN, 1)
        _, tail = rest.split(END + "\n", 1)
        new = head + section() + tail
        if args.check:
            if new != text:
                sys.exit(f"{toml}: the [power] section differs from what bumps.py writes")
            print(f"bump section up to date in {toml.name}")
        else:
            toml.write_text(new)


if __name__ == "__main__":
    main()
