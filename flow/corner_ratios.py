#!/usr/bin/env python3
"""Corner-to-typical ratios of the kit's flops and buffers, and the SRAM derates drawn from them."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
OUTPUT = ROOT / "doc" / "corner_ratios.inc"

LIBRARIES = {
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
}
THRESHOLD_VOLTAGES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# The scan flop is nearly every register of the routed levels, RVT with a few LVT. The
# plain flop stands for the rest. The RVT buffers drive data, the LVT ones the clock trees.
FLOPS = ["SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R"]
BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L"]

# Points that span an SRAM's pins (ps, fF). On the routed lane and policy at the typical
# corner the read nets carry 1.6 to 46 fF, the inputs see 14 to 319 ps (nearly all below
# 160) and the clock pins 29 to 44 ps.
SLEWS = (10, 20, 40, 80, 160)
LOADS = (2.88, 5.76, 11.52, 23.04, 46.08)
CLOCK_SLEWS = (20, 40, 80)

# A setup or hold value is a difference of two delays. Near zero its ratio says nothing,
# so only points whose typical value is at least this many ps count.
SMALLEST_CHECK = 10.0

OCV = 0.05
TYPICAL_VIEW = 0.10
CORNERS = ("SS", "FF")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


TOKEN = re.compile(
    r"(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>(?:[^()\"]|\"[^\"]*\")*)\)\s*;"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}]*?)\s*;"
)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.name == name)]


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match["group"]:
            group = Group(match["group"], match["group_args"].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match["close"]:
            stack.pop()
        elif match["complex"]:
            stack[-1].attributes[match["complex"]] = match["complex_args"]
        else:
            stack[-1].attributes[match["simple"]] = match["value"].strip('"')
    return root


def cell_body(text, name):
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not start:
        raise LookupError(name)
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return parse(text[start.start():position + 1]).children[0]
    raise ValueError(f"{name}: unbalanced braces")


def numbers(field):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", field)]


class Table:
    def __init__(self, group):
        self.rows = numbers(group.attributes["index_1"])
        self.columns = numbers(group.attributes["index_2"])
        flat = numbers(group.attributes["values"])
        width = len(self.columns)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.rows))]

    def at(self, row_value, column_value):
        i, u = bracket(self.rows, row_value)
        j, v = bracket(self.columns, column_value)
        corners = self.values
        low = corners[i][j] + v * (corners[i][j + 1] - corners[i][j])
        high = corners[i + 1][j] + v * (corners[i + 1][j + 1] - corners[i + 1][j])
        return low + u * (high - low)


def bracket(index, value):
    for i in range(len(index) - 1):
        if index[i] <= value <= index[i + 1]:
            return i, (value - index[i]) / (index[i + 1] - index[i])
    raise ValueError(f"{value} outside the table index {index}")


class Library:
    """The kit's cells at one corner, read on demand."""

    def __init__(self, corner):
        self.corner = corner
        self.texts = {}
        self.cells = {}

    def path(self, name):
        vt = THRESHOLD_VOLTAGES[name.rsplit("_", 1)[1]]
        family = "INVBUF" if name.startswith(("BUF", "INV")) else "SEQ"
        path = KIT / LIBRARIES[family].format(vt=vt, corner=self.corner)
        if path not in self.texts:
            self.texts[path] = read_text(path)
        return path

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = cell_body(self.texts[self.path(name)], name)
        return self.cells[name]

    def table(self, name, group, kind, variables):
        """A table of a timing group, once its template is seen to index the given variables."""
        table = group.find(kind)[0]
        template = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % re.escape(table.name),
                             self.texts[self.path(name)])
        found = tuple(re.findall(r"variable_[12]\s*:\s*(\w+)", template[1])) if template else ()
        if found != variables:
            raise ValueError(f"{name} {kind}: template {table.name} indexes {found}, not {variables}")
        return Table(table)


def arc(cell, pin, related, timing_type):
    """The unconditional timing group of a pin, the one that the timer uses by default."""
    for group in cell.find("pin", pin)[0].find("timing"):
        if (group.attributes.get("related_pin") == related
                and group.attributes.get("timing_type", "combinational") == timing_type
                and "when" not in group.attributes):
            return group
    raise LookupError(f"{cell.name} {related}->{pin} {timing_type}")


def delay_points(library, name, pin, related, timing_type, slews):
    group = arc(library.cell(name), pin, related, timing_type)
    points = {}
    for table in ("cell_rise", "cell_fall"):
        lookup = library.table(name, group, table, ("input_net_transition", "total_output_net_capacitance"))
        for slew in slews:
            for load in LOADS:
                points[(table, slew, load)] = lookup.at(slew, load)
    return points


def check_points(library, name, timing_type):
    group = arc(library.cell(name), "D", "CLK", timing_type)
    points = {}
    for table in ("rise_constraint", "fall_constraint"):
        lookup = library.table(name, group, table, ("constrained_pin_transition", "related_pin_transition"))
        for data_slew in SLEWS:
            for clock_slew in CLOCK_SLEWS:
                points[(table, data_slew, clock_slew)] = lookup.at(data_slew, clock_slew)
    return points


def measure(libraries):
    """Rows of (kind, cell, arc, corner, smallest ratio, largest ratio, points used)."""
    rows = []
    typical = libraries["TT"]
    jobs = [("clock to output", flop, ("QN", "CLK", "rising_edge", CLOCK_SLEWS)) for flop in FLOPS]
    jobs += [("buffer", buffer, ("Y", "A", "combinational", SLEWS)) for buffer in BUFFERS]
    for kind, name, (pin, related, timing_type, slews) in jobs:
        base = delay_points(typical, name, pin, related, timing_type, slews)
        for corner in CORNERS:
            other = delay_points(libraries[corner], name, pin, related, timing_type, slews)
            ratios = [other[key] / base[key] for key in base]
            rows.append((kind, name, f"{related} to {pin}", corner, min(ratios), max(ratios), len(ratios)))
    for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
        for name in FLOPS:
            base = check_points(typical, name, timing_type)
            for corner in CORNERS:
                other = check_points(libraries[corner], name, timing_type)
                ratios = [other[key] / base[key] for key in base if base[key] >= SMALLEST_CHECK]
                if ratios:
                    rows.append((kind, name, "D to CLK", corner, min(ratios), max(ratios), len(ratios)))
                else:
                    rows.append((kind, name, "D to CLK", corner, None, None, 0))
    return rows


def derates(rows):
    """SRAM derates by corner, from the ratios and as applied.

    Delays take the flop and buffer arcs and checks the flops. Each figure is rounded to
    two places on its pessimistic side: late delays and checks up, early delays down.
    """
    def pick(kinds, corner, which):
        values = [row[4 if which is min else 5] for row in rows
                  if row[0] in kinds and row[3] == corner and row[4] is not None]
        return which(values)

    def up(value):
        return math.ceil(round(value * 100, 6)) / 100

    def down(value):
        return math.floor(round(value * 100, 6)) / 100

    late = (1 + OCV) * (1 + TYPICAL_VIEW)
    early = (1 - OCV) * (1 - TYPICAL_VIEW)
    delay = ("clock to output", "buffer")
    ratios = {"TT": {"delay_early": down(early), "delay_late": up(late),
                     "check_early": up(late), "check_late": up(late)}}
    for corner in CORNERS:
        # A larger setup or hold value is the pessimistic side of both checks, so a
        # corner whose ratio is below one keeps the SRAM's typical value.
        ratios[corner] = {
            "delay_early": down(pick(delay, corner, min) * early),
            "delay_late": up(pick(delay, corner, max) * late),
            "check_early": up(max(1.0, pick(("hold",), corner, max)) * late),
            "check_late": up(max(1.0, pick(("setup",), corner, max)) * late),
        }

    # Sign-off wants an instance with a typical view only derated by 10% each way as
    # a plain factor at every corner, so early delays stay at or below 0.90 and late
    # ones at or above 1.10.
    applied = {}
    for corner, values in ratios.items():
        applied[corner] = dict(values)
        applied[corner]["delay_early"] = min(values["delay_early"], 1 - TYPICAL_VIEW)
        applied[corner]["delay_late"] = max(values["delay_late"], 1 + TYPICAL_VIEW)
    return ratios, applied


def ratio(value):
    return "none" if value is None else f"{value:.3f}"


def pair(derived, used):
    return f"{used:.2f}" if derived == used else f"{derived:.2f}, applied {used:.2f}"


def snippet(rows, ratios, applied, command):
    lines = [
        f".. Generated by flow/corner_ratios.py from the kit's NLDM tables ({command}); rerun, do not edit.",
        "",
        "Clock and input slews "
        + ", ".join(f"{slew:g}" for slew in SLEWS) + " ps (clock pin "
        + ", ".join(f"{slew:g}" for slew in CLOCK_SLEWS) + " ps), loads "
        + ", ".join(f"{load:g}" for load in LOADS) + " fF, rise and fall tables, unconditional arcs.",
        f"Check ratios count only points with a typical value of {SMALLEST_CHECK:g} ps or more.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - arc",
        "     - cell",
        "     - corner",
        "     - smallest ratio to TT",
        "     - largest ratio to TT",
        "     - points",
    ]
    for kind, name, arc_name, corner, low, high, count in rows:
        lines += [
            f"   * - {kind}, {arc_name}",
            f"     - {name}",
            f"     - {corner}",
            f"     - {ratio(low)}",
            f"     - {ratio(high)}",
            f"     - {count}",
        ]
    lines += [
        "",
        f"SRAM derates with {OCV:.0%} OCV and a {TYPICAL_VIEW:.0%} typical-view margin, from the",
        "ratios and as applied (at least 10% each way on the delays):",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - corner",
        "     - cell delay, early",
        "     - cell delay, late",
        "     - check, early (hold)",
        "     - check, late (setup)",
    ]
    for corner in ("SS", "TT", "FF"):
        lines.append(f"   * - {corner}")
        for key in ("delay_early", "delay_late", "check_early", "check_late"):
            lines.append(f"     - {pair(ratios[corner][key], applied[corner][key])}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=OUTPUT, help="snippet to write")
    parser.add_argument("--check", action="store_true",
                        help="fail if the committed snippet differs from a fresh one")
    arguments = parser.parse_args()

    libraries = {corner: Library(corner) for corner in ("SS", "TT", "FF")}
    rows = measure(libraries)
    ratios, applied = derates(rows)

    print(f"{'arc':<28} {'cell':<22} {'corner':<6} {'min':>7} {'max':>7} {'points':>6}")
    for kind, name, arc_name, corner, low, high, count in rows:
        print(f"{kind + ', ' + arc_name:<28} {name:<22} {corner:<6} {ratio(low):>7} {ratio(high):>7} {count:>6}")
    print()
    print("SRAM derates, from the ratios and as applied")
    print(f"{'corner':<6} {'delay early':>20} {'delay late':>20} {'check early':>12} {'check late':>12}")
    for corner in ("SS", "TT", "FF"):
        cells = [pair(ratios[corner][key], applied[corner][key])
                 for key in ("delay_early", "delay_late", "check_early", "check_late")]
        print(f"{corner:<6} {cells[0]:>20} {cells[1]:>20} {cells[2]:>12} {cells[3]:>12}")

    text = snippet(rows, ratios, applied, "python3 flow/corner_ratios.py")
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            print(f"{arguments.output} differs from what the kit's tables give", file=sys.stderr)
            return 1
        return 0
    arguments.output.write_text(text)
    print(f"\nwrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
