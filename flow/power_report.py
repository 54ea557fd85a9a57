#!/usr/bin/env python3
"""Power of each level at both grades and three loads, by kind of cell and by unit, from power-only sign-off runs.

Each run is build/signoff/power.CONFIGURATION.LOAD, written by
`signoff run signoff/CONFIGURATION.toml --only power -D load=LOAD` (make power-report).
"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import power_units
from power_units import level_of

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("hes_lane", "hes_policy", "guayas_hes")
GRADES = {"": "1.0 GHz", "_g1100": "1.1 GHz"}
LOADS = ("workload", "half_load", "idle")
GROUPS = ("locked", "macro", "clock", "register", "combinational", "leakage")
HEADINGS = {"locked": "locked", "macro": "macros", "clock": "clock", "register": "registers",
            "combinational": "comb.", "leakage": "leakage"}
TOLERANCE_MW = 0.0005
IDLE_SHARE = 0.5
# the block's power on the workload, plan "Power recovery"
BLOCK_TARGET_MW = {"": 75.0, "_g1100": 82.0}
# The sign-off's note gives the window's start to six digits.
START_TOLERANCE_NS = 0.1

DEFINITIONS = """\
Every figure is in mW at the typical corner, from the per-instance powers of the run
(power/instances.tsv) with the activity of the case simulated on the final netlist and
counted over the traffic window that the case prints.
  locked     the locked macro power of the limits (power.macro_mw), which sign-off adds
             to each SRAM macro in every load
  macros     internal and switching power of the SRAM macros from their Liberty
  clock      internal and switching power of the clock buffers, inverters and gates
             (every cell with a clock on an output, as power/clocks.log lists
             them), so the switching of the clock nets that they drive is here
  registers  internal power of the flip-flops and latches, clock pins included, and
             the switching of their outputs
  comb.      internal and switching power of every other cell
  leakage    leakage of every cell and macro, kept out of the groups above
  total      their sum. At the top, the partitions are left out: they count in their
             own levels' rows, and the run's power_mw holds them at their own sign-off
             runs' figures."""

WINDOWS = """\
Each run counts its activity from the clk edge of traffic_start_ns to that of
traffic_end_ns, which its case prints. The workload's window runs from its first
descriptor taken to its last rewrite beat, and half_load and idle keep theirs open for
as many cycles. A run fails the report where it printed no window, where the power check
did not count that window, where the window does not hold the traffic that it names
(from its first descriptor taken to its last beat 1), or where the loads of one
configuration differ in length by more than a cycle."""

UNITS = """\
Each cell's power is given to a unit of its level. A cell named in the RTL's hierarchy
(registers, clock gates, macros) takes the unit of its name, and the macros' locked
power goes with them. The synthesis flattens the rest (_12345_, rebuffer*, hold*,
remap*, input*, output*), so each such cell takes the unit of the named cells that its
output reaches first, through other unnamed cells, shared evenly where one cell reaches
several units at once. Clock buffers take the units of the clock pins behind them, in
proportion to their count (registers, macros and clock gates count one pin each). In a
partition, a cell whose output reaches only a port takes the unit of the named cells
that drive its input cone. At the top, a cell that reaches only a partition's pin or a
port stands in a row of buses of its own, since the stations and partitions at both ends
share it. Combinational logic is so given to the unit that registers its result, so an
arbiter without registers of its own shows only in the units that it grants (the
policy's arbiters row holds only header_granted). The policy's corrected header
registers (decoded_*) count with the header banks, whose ECC decoder feeds them. The
check below gives every named clock gate the unit of its sinks, as an unnamed clock
buffer would get, and compares it with the unit of its name."""

GATES = """\
Every pin's activity is set from the simulation of the case (activity/activity.tcl of
the run). The timer takes its own activity only for the pins listed in
power/unannotated.txt, so a gate output listed there did not get its activity from the
simulation and fails the report. Each column gives the gate output's toggle rate in the
simulation over its clock pin's, the share of clock edges that the gate passes."""


def milliwatts(watts):
    return watts * 1e3


def read_configuration(name):
    path = ROOT / "signoff" / f"{name}.toml"
    config = tomllib.loads(path.read_text())
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    for included in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        limits = tomllib.loads((ROOT / included).read_text())
        macro_mw |= limits.get("power", {}).get("macro_mw", {})
    macros = {entry["name"] for entry in config.get("macro", []) if "report" not in entry}
    partitions = {entry["name"]: entry["report"] for entry in config.get("macro", []) if "report" in entry}
    return {"macro_mw": macro_mw, "macros": macros | set(macro_mw), "partitions": partitions}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            activity[unescape(match[1])] = (float(match[2]), float(match[3]))
    return activity


def read_netlist(path):
    """Each instance's cell and single-bit pin connections, with every net's pins."""
    cells, pins, loads = {}, {}, {}
    text = path.read_text()
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell == "module":
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            # A bus is joined most significant bit first.
            bits = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for index, bit in enumerate(bits):
                bit = bit.lstrip("\\").strip()
                if not bit or re.match(r"\d+'", bit):
                    continue
                pin_name = f"{pin}[{len(bits) - 1 - index}]" if net.startswith("{") else pin
                pins[name][pin_name] = bit
                loads.setdefault(bit, []).append((name, pin_name))
    return cells, pins, loads


def read_figures(path):
    """The FIGURE lines that the case printed in the power check's simulation."""
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", path.read_text(), re.M):
        figures[name] = float(value)
    return figures


class Run:
    def __init__(self, config, load, folder, settings, failures):
        self.config, self.load, self.folder = config, load, folder
        self.macro_cells = settings["macros"]
        self.ok = False
        self.name = f"power.{config}.{load}"
        try:
            self.report = json.loads((folder / "report.json").read_text())
            check = self.report["checks"]["power"]
            if check["status"] != "pass":
                failures.append(f"{self.name}: the sign-off power check did not pass ({check['status']})")
                return
            self.power_mw = self.report["figures"]["power_mw"]
            self.length_ns = self.report["figures"]["workload_ns"]
            self.notes = check.get("notes", [])
            self.ir = self.report["checks"].get("ir")
            # The run's plusargs come before its name's, so their first +test= is the case.
            total = next(item["text"] for item in check["items"] if item["name"] == "total")
            words = re.search(r" on the run (.*), mode ", total)[1].split()
            cases = [word.removeprefix("+test=") for word in words if word.startswith("+test=")]
            cases += [word.removeprefix("test=") for word in words[:1] if word.startswith("test=")]
            if not cases or cases[0] != load:
                failures.append(f"{self.name}: the run is not of the case {load}: {total}")
                return
            self.case = " ".join(words)
            self.rows = []
            for number, line in enumerate((folder / "power" / "instances.tsv").read_text().splitlines()[1:], 2):
                fields = line.split("\t")
                if len(fields) != 6:
                    failures.append(f"{self.name}: instances.tsv line {number} is not six fields")
                    return
                self.rows.append((fields[0], fields[1], *map(float, fields[2:])))
            log = (folder / "power" / "clocks.log").read_text()
            self.clock_cells = set(re.findall(r"^GROUP clock (\S+)$", log, re.M))
            self.registers = set(re.findall(r"^GROUP sequential (\S+)$", log, re.M))
            if not self.clock_cells or not self.registers:
                failures.append(f"{self.name}: clocks.log lists no clock cells or no registers")
                return
            self.unannotated = {unescape(pin).replace("/", ".")
                                for pin in (folder / "power" / "unannotated.txt").read_text().split()}
            self.activity = read_activity(folder / "activity" / "activity.tcl")
            self.cells, self.pins, self.loads = read_netlist(folder / "layout" / "final.v")
            self.figures = read_figures(folder / "activity" / "run.log")
        except (OSError, KeyError, ValueError, TypeError, StopIteration) as error:
            failures.append(f"{self.name}: can't read the run in {folder}: {error}")
            return
        self.ok = True

    def split(self, config, failures, partitions):
        """The level's figures by group, with the partitions left out."""
        groups = dict.fromkeys(GROUPS, 0.0)
        counts = {}
        self.parts = []
        for instance, cell, internal, switching, leakage, total in self.rows:
            if cell in config["partitions"]:
                counts[cell] = counts.get(cell, 0) + 1
                continue
            locked = 0.0
            if cell in config["macros"]:
                group = "macro"
                locked = config["macro_mw"].get(cell, 0.0)
                groups["locked"] += locked
                counts[cell] = counts.get(cell, 0) + 1
            elif instance in self.clock_cells:
                group = "clock"
            elif instance in self.registers:
                group = "register"
            else:
                group = "combinational"
            groups[group] += milliwatts(internal + switching)
            groups["leakage"] += milliwatts(leakage)
            self.parts.append((instance, group, milliwatts(internal + switching), milliwatts(leakage), locked))
        self.groups = groups
        self.total = sum(groups.values())
        self.counts = counts

        # the partitions at the figures that the run counted them with
        outside = 0.0
        inputs = self.report.get("inputs", {})
        for cell, path in config["partitions"].items():
            if cell not in counts:
                continue
            report = ROOT / path if partitions is None else Path(partitions) / Path(path).parent.name / "report.json"
            try:
                data = report.read_bytes()
                figure = json.loads(data)["figures"]["power_mw"]
            except (OSError, KeyError, ValueError) as error:
                failures.append(f"{self.name}: can't read the figure of {cell} in {report}: {error}")
                return
            if path in inputs and hashlib.sha256(data).hexdigest() != inputs[path]:
                failures.append(f"{self.name}: {path} has changed since the run read it")
                return
            outside += counts[cell] * figure
        if abs(self.total + outside - self.power_mw) > TOLERANCE_MW:
            failures.append(f"{self.name}: the groups add up to {self.total + outside:.4f} mW, "
                            f"the run's power_mw is {self.power_mw:.4f} mW")

    def window(self, failures):
        """The window's figures, or None where the run fails the window checks."""
        figures = self.figures
        if "traffic_start_ns" not in figures or "traffic_end_ns" not in figures:
            failures.append(f"{self.name}: the run printed no window (FIGURE traffic_start_ns and traffic_end_ns)")
            return None
        start, end = figures["traffic_start_ns"], figures["traffic_end_ns"]
        counted = next((re.match(r"activity is counted from (\S+) to (\S+) ns", note) for note in self.notes
                        if note.startswith("activity is counted from")), None)
        if counted is None or abs(float(counted[1]) - start) > START_TOLERANCE_NS \
                or abs(self.length_ns - (end - start)) > 1e-6:
            failures.append(f"{self.name}: the power check did not count the window {start:.3f} to {end:.3f} ns "
                            f"that the run printed ({counted[0] if counted else 'it counted the whole run'})")
            return None
        if "traffic_window_cycles" not in figures or "traffic_descriptors" not in figures:
            failures.append(f"{self.name}: the run printed no window length or descriptor count")
            return None
        descriptors = int(figures["traffic_descriptors"])
        first, last = figures.get("traffic_first_take_ns"), figures.get("traffic_last_beat_ns")
        if descriptors and (first is None or last is None):
            failures.append(f"{self.name}: {descriptors} descriptors in the window, but no traffic span printed")
            return None
        if descriptors and (first < start or last > end):
            failures.append(f"{self.name}: the window, {start:.3f} to {end:.3f} ns, is shorter than the traffic "
                            f"it names, {first:.3f} to {last:.3f} ns")
            return None
        return {"start": start, "end": end, "cycles": int(figures["traffic_window_cycles"]),
                "descriptors": descriptors, "first": first, "last": last}

    def drops(self, failures):
        """{net: (percent, limit in percent, mV)} of the run's IR check, or None where it has none."""
        if self.ir is None:
            return None
        if self.ir.get("status") != "pass":
            failures.append(f"{self.name}: the IR check did not pass ({self.ir.get('status')})")
            return None
        drops = {}
        for item in self.ir["items"]:
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
            if not item["name"].startswith("drop/") or not match:
                failures.append(f"{self.name}: unread IR item {item['name']}: {item['text']}")
                return None
            drops[item["name"].removeprefix("drop/")] = (float(match[1]), float(match[2]), float(match[3]))
        return drops

    # The kit's integrated clock gates are its ICG cells, with the output GCLK.
    def gates(self):
        """{gate: output net} of every clock gate whose output is connected."""
        return {instance: self.pins[instance]["GCLK"] for instance, cell in self.cells.items()
                if cell.startswith("ICG") and "GCLK" in self.pins[instance]}

    def spares(self):
        return sum(1 for instance, cell in self.cells.items()
                   if cell.startswith("ICG") and "GCLK" not in self.pins[instance])

    def behind(self, net):
        """Clock pins that a gate output reaches through the clock tree, and the macros among them."""
        pins, macros, registers, seen, nets = [], [], 0, set(), [net]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if self.pins[instance].get("GCLK") == net or self.pins[instance].get("Y") == net:
                    continue
                pins.append(f"{instance}.{pin}")
                if instance in self.clock_cells and "Y" in self.pins[instance]:
                    nets.append(self.pins[instance]["Y"])
                elif self.cells[instance] in self.macro_cells:
                    macros.append(instance)
                elif instance in self.registers:
                    registers += 1
        return pins, macros, registers


def find_run(config, load, folders):
    for folder in folders:
        path = Path(folder) / f"power.{config}.{load}"
        if path.is_dir():
            return path
    return None


def is_figure(text):
    try:
        float(text)
    except ValueError:
        return text in ("", "-")
    return True


def table(header, rows):
    """A reStructuredText simple table, figures aligned right."""
    widths = [max(len(str(row[k])) for row in [header, *rows]) for k in range(len(header))]
    right = [all(is_figure(str(row[k])) for row in rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).rjust(width) if aligned else str(cell).ljust(width)
                         for cell, width, aligned in zip(row, widths, right)).rstrip()

    return [rule, line(header), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", action="append", help="folder of the runs, searched in order (build/signoff)")
    parser.add_argument("--partitions", help="folder of the partitions' own sign-off runs (build/signoff)")
    parser.add_argument("--configs", nargs="+", default=[level + grade for level in LEVELS for grade in GRADES])
    parser.add_argument("--loads", nargs="+", default=list(LOADS))
    parser.add_argument("--out", help="file for the report, which is printed too")
    parser.add_argument("--before", help="unit table of an earlier release to print beside this run's")
    parser.add_argument("--write-units", help="file for this run's unit table, as --before reads it")
    parser.add_argument("--units-title", default="Power by unit and group",
                        help="first line of the file that --write-units writes")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="list of open items, where a missed target may stand (signoff/pending)")
    args = parser.parse_args()
    folders = args.runs or [str(ROOT / "build" / "signoff")]
    failures = []

    pending = set()
    pending_file = Path(args.pending)
    pending_name = pending_file.resolve().relative_to(ROOT) if pending_file.resolve().is_relative_to(ROOT) else pending_file
    if pending_file.exists():
        for line in pending_file.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    def judge(key, missed, text):
        """A missed target fails unless signoff/pending lists it, and a met one fails if it does."""
        if missed and key not in pending:
            failures.append(f"{text}, and {key} is not in {pending_name}")
        elif not missed and key in pending:
            failures.append(f"{key} stands in {pending_name}, but the target is met: remove the row")
        return ("missed, pending" if key in pending else "missed") if missed else "met"

    # runs
    runs = {}
    for config in args.configs:
        settings = read_configuration(config)
        for load in args.loads:
            folder = find_run(config, load, folders)
            if folder is None:
                failures.append(f"power.{config}.{load}: no run in {', '.join(folders)}")
                continue
            run = Run(config, load, folder, settings, failures)
            if run.ok:
                run.split(settings, failures, args.partitions)
                run.units, run.attribution = power_units.units_of(run, settings, settings["partitions"])
                run.accesses = power_units.macro_accesses(run, settings["macros"])
                runs[config, load] = run
    before = power_units.read_before(args.before, failures) if args.before else None
    if before is not None:
        for key in runs:
            if key not in before:
                failures.append(f"unit table {args.before}: no rows of power.{key[0]}.{key[1]}")

    lines = ["Guayas-HES power report", "=======================", "", DEFINITIONS, ""]

    # windows
    rows = []
    for config in args.configs:
        lengths = {}
        for load in args.loads:
            run = runs.get((config, load))
            window = run.window(failures) if run else None
            if window is None:
                rows.append([config, load, *["-"] * 7])
                continue
            lengths[load] = window["cycles"]
            rate = 1000 * window["descriptors"] / window["cycles"] if window["cycles"] else 0.0
            rows.append([config, load, f"{window['start']:.3f}", f"{window['end']:.3f}", str(window["cycles"]),
                         str(window["descriptors"]), f"{rate:.0f}",
                         "-" if window["first"] is None else f"{window['first']:.3f}",
                         "-" if window["last"] is None else f"{window['last']:.3f}"])
        if lengths and max(lengths.values()) - min(lengths.values()) > 1:
            failures.append(f"{config}: the loads' windows differ by more than a cycle: "
                            + ", ".join(f"{load} {cycles}" for load, cycles in lengths.items()))
    lines += ["Traffic windows", "---------------", "", WINDOWS, ""]
    lines += table(["configuration", "load", "start ns", "end ns", "cycles", "descriptors", "per 1,000 cycles",
                    "first taken ns", "last beat ns"], rows)
    lines.append("")

    # figures by grade
    blocks = []
    for grade, title in GRADES.items():
        configs = [level + grade for level in LEVELS if level + grade in args.configs]
        if not configs:
            continue
        rows = []
        for config in configs:
            for load in args.loads:
                run = runs.get((config, load))
                if run is None:
                    rows.append([config.removesuffix(grade), load, *["-"] * (len(GROUPS) + 2)])
                    continue
                rows.append([config.removesuffix(grade), load, *(f"{run.groups[group]:.3f}" for group in GROUPS),
                             f"{run.total:.3f}", f"{run.power_mw:.3f}"])

        # the block, four lanes, the policy and the top's own cells
        top = "guayas_hes" + grade
        for load in args.loads:
            run = runs.get((top, load))
            parts = {cell: runs.get((cell + grade, load)) for cell in (run.counts if run else {})
                     if cell in LEVELS}
            if run is None or not parts or None in parts.values():
                continue
            block = {group: run.groups[group] + sum(run.counts[cell] * part.groups[group] for cell, part in parts.items())
                     for group in GROUPS}
            rows.append(["block", load, *(f"{block[group]:.3f}" for group in GROUPS), f"{sum(block.values()):.3f}", ""])
            if load == "workload":
                blocks.append([title, f"{sum(block.values()):.3f}", f"{BLOCK_TARGET_MW[grade]:.0f}",
                               judge(f"{top}_power_block", sum(block.values()) > BLOCK_TARGET_MW[grade],
                                     f"{top}: block power {sum(block.values()):.3f} mW over {BLOCK_TARGET_MW[grade]} mW")])
        header = ["level", "load", *(HEADINGS[group] for group in GROUPS), "total", "power_mw"]
        lines += [f"Power at {title}", "-" * len(f"Power at {title}"), ""]
        lines += table(header, rows)
        lines += ["", "power_mw is the run's own figure. The block is the sum of four lanes, the",
                  "policy and the top's own cells, each at the same load.", ""]

    # block target
    if blocks:
        lines += ["Block target", "------------", "",
                  "The block's power on the workload, the sum of four lanes, the policy and the top's",
                  "own cells, must be at most the plan's target at each grade. A miss fails the report",
                  "unless signoff/pending lists guayas_hes_power_block (guayas_hes_g1100_power_block).", ""]
        lines += table(["grade", "block", "target", "verdict"], blocks)
        lines.append("")

    # idle target
    if "idle" in args.loads and "workload" in args.loads:
        rows = []
        for config in args.configs:
            idle, busy = runs.get((config, "idle")), runs.get((config, "workload"))
            if idle is None or busy is None:
                continue
            spare = idle.total - idle.groups["locked"]
            full = busy.total - busy.groups["locked"]
            share = spare / full if full > 0 else float("inf")
            verdict = judge(f"{config}_power_idle_share", share > IDLE_SHARE,
                            f"{config}: idle share {share:.2f} over {IDLE_SHARE}")
            rows.append([config, f"{idle.groups['locked']:.3f}", f"{spare:.3f}", f"{full:.3f}",
                         f"{share:.2f}", verdict])
        lines += ["Idle target", "-----------", "",
                  "Each level's idle figure less its locked macro power must be at most half of",
                  "its workload figure less the same. A miss fails the report unless",
                  "signoff/pending lists CONFIGURATION_power_idle_share.", ""]
        lines += table(["configuration", "locked", "idle less locked", "workload less locked", "share", "target"], rows)
        lines.append("")

    # static drop at the window's power
    rows = []
    for config in args.configs:
        for load in args.loads:
            run = runs.get((config, load))
            drops = run.drops(failures) if run else None
            if drops:
                rows.append([config, load, *(f"{drops[net][0]:.3f} ({drops[net][2]:.2f} mV)" if net in drops else "-"
                                             for net in ("VDD", "VSS")), f"{max(drop[1] for drop in drops.values()):g}"])
    if rows:
        lines += ["Static drop", "-----------", "",
                  "The IR check of the runs that have one, in % of the supply, at the power of the window.",
                  "The top's runs count each partition at the power of its own sign-off run.", ""]
        lines += table(["configuration", "load", "VDD %", "VSS %", "limit %"], rows)
        lines.append("")

    # units
    lines += ["Power by unit", "-------------", "", UNITS, ""]
    for grade, title in GRADES.items():
        for level in LEVELS:
            config = level + grade
            run = runs.get((config, "workload"))
            if run is None:
                continue
            header = ["unit", *(HEADINGS[group] for group in GROUPS), "total", "share %"]
            if before is not None:
                header += ["before", "change"]
            rows = []
            for unit in power_units.unit_order(level, run.units):
                row = run.units[unit]
                total = sum(row.values())
                if total < 5e-4 and (before is None or before.get((config, "workload"), {}).get(unit, {}).get("total", 0) < 5e-4):
                    continue
                rows.append([unit, *(f"{row[group]:.3f}" for group in GROUPS), f"{total:.3f}",
                             f"{100 * total / run.total:.1f}"])
                if before is not None:
                    old = before.get((config, "workload"), {}).get(unit)
                    rows[-1] += ["-", "-"] if old is None else [f"{old['total']:.3f}", f"{round(total - old['total'], 3) + 0.0:+.3f}"]
            rows.append(["level", *(f"{run.groups[group]:.3f}" for group in GROUPS), f"{run.total:.3f}", "100.0"])
            if before is not None:
                old = sum(row["total"] for row in before.get((config, "workload"), {}).values())
                rows[-1] += [f"{old:.3f}", f"{round(run.total - old, 3) + 0.0:+.3f}"]
            heading = f"{level} at {title}, full load"
            lines += [heading, "~" * len(heading), ""] + table(header, rows) + [""]

    # units at each load
    for grade, title in GRADES.items():
        for level in LEVELS:
            config = level + grade
            present = [load for load in args.loads if (config, load) in runs]
            if not present:
                continue
            units = list(dict.fromkeys(unit for load in present for unit in runs[config, load].units))
            header = ["unit"]
            for load in present:
                header += [f"{load} before", load] if before is not None else [load]
            rows = []
            for unit in power_units.unit_order(level, units):
                row = [unit]
                for load in present:
                    total = sum(runs[config, load].units.get(unit, {}).values())
                    if before is not None:
                        old = before.get((config, load), {}).get(unit)
                        row.append("-" if old is None else f"{old['total']:.3f}")
                    row.append(f"{total:.3f}")
                if any(cell not in ("-", "0.000") for cell in row[1:]):
                    rows.append(row)
            heading = f"{level} at {title}, by load"
            lines += [heading, "~" * len(heading), ""] + table(header, rows) + [""]

    # attribution check
    rows = []
    for (config, load), run in runs.items():
        if load != "workload":
            continue
        named = sum(dynamic + leakage + locked for instance, _, dynamic, leakage, locked in run.parts
                    if instance in run.attribution.unit)
        unassigned = sum(run.units.get(power_units.UNASSIGNED, {}).values())
        agreed, gates, misses = run.attribution.check_gates()
        if agreed != gates:
            failures.append(f"{run.name}: {gates - agreed} clock gates take another unit from their sinks: "
                            + ", ".join(misses[:3]))
        rows.append([config, f"{run.total:.3f}", f"{100 * named / run.total:.1f}",
                     f"{100 * (run.total - named - unassigned) / run.total:.1f}",
                     f"{100 * unassigned / run.total:.2f}", f"{agreed} of {gates}"])
    if rows:
        lines += ["Every level's power at full load by how its unit was found, in % of the level, and the",
                  "named clock gates whose sinks give them the unit of their name.", ""]
        lines += table(["configuration", "mW", "by name %", "by connectivity %", "unassigned %",
                        "gates agreeing"], rows) + [""]

    # macro accesses
    for level in LEVELS:
        columns = [(config, load) for config in args.configs if level_of(config) == level
                   for load in args.loads if (config, load) in runs]
        if not columns:
            continue
        macros = list(dict.fromkeys(macro for key in columns for macro in runs[key].accesses))
        if not macros:
            continue
        rows = []
        for macro in macros:
            row = [macro]
            for key in columns:
                figures = runs[key].accesses.get(macro)
                if figures is None:
                    failures.append(f"{runs[key].name}: no simulated activity of {macro}.ce_in, {macro}.clk or clk")
                    row.append("-")
                    continue
                row.append(f"{figures[0]:.3f} {figures[1]:.3f}")
            window = runs[columns[0]].window([])
            rows.append(row + ["-" if window is None or runs[columns[0]].accesses.get(macro) is None
                               else f"{runs[columns[0]].accesses[macro][0] * window['cycles']:.0f}"])
        if level == LEVELS[0]:
            lines += ["Macro accesses", "--------------", "",
                      "Accesses per clk cycle over the window of each run: the duty of the macro's ce_in,",
                      "then the rising edges of its gated clock over those of clk. The last column gives",
                      "the accesses that the first column's duty makes over its window.", ""]
        header = ["macro", *(f"{GRADES[config.removeprefix(level)].split()[0]} {load}" for config, load in columns),
                  "accesses"]
        lines += table(header, rows) + [""]

    # registers clocked in every cycle
    lines += ["Registers clocked in every cycle", "--------------------------------", "",
              "The flip-flops whose clock passes no clock gate, by RTL register, at 1.0 GHz and full",
              "load, with their own power (registers group and leakage). An enable register holds",
              "through a multiplexer, a load register takes its input in every cycle.", ""]
    for level in LEVELS:
        run = runs.get((level, "workload"))
        if run is None:
            continue
        registers = power_units.ungated_registers(run, run.attribution)
        top = sorted(registers.items(), key=lambda item: -item[1][1])[:12]
        total = sum(row[1] for row in registers.values())
        lines += [f"{level}: {sum(row[0] for row in registers.values())} flops in "
                  f"{len(registers)} registers, {total:.3f} mW", ""]
        lines += table(["register", "flops", "mW", "kind"],
                       [[name, str(row[0]), f"{row[1]:.3f}", row[2]] for name, row in top]) + [""]

    if args.write_units and not failures:
        power_units.write_before(args.write_units, runs, args.units_title)

    # gated clock nets
    lines += ["Gated clock nets", "----------------", "", GATES, ""]
    for level in LEVELS:
        columns = [(config, load) for config in args.configs if config.removesuffix("_g1100") == level
                   for load in args.loads if (config, load) in runs]
        if not columns:
            continue
        # Both grades sign off one layout of each level, so every run has the same gates.
        first = runs[columns[0]]
        gates = first.gates()
        rows = []
        for gate, net in sorted(gates.items()):
            pins, macros, registers = first.behind(net)
            drives = ", ".join(macros) if macros else f"{registers} registers"
            row = [gate, net, drives]
            for key in columns:
                run = runs[key]
                output, source = f"{gate}.GCLK", f"{gate}.CLK"
                if output in run.unannotated or output not in run.activity:
                    failures.append(f"gated net {net} (gate {gate}) in {run.name}: its activity is not from the simulation")
                    row.append("timer")
                    continue
                if lost := [pin for pin in pins if pin in run.unannotated]:
                    failures.append(f"gated net {net} (gate {gate}) in {run.name}: "
                                    f"{len(lost)} clock pins behind it have no simulated activity, {lost[0]} first")
                if source in run.unannotated or source not in run.activity:
                    failures.append(f"gate {gate} in {run.name}: its clock pin has no simulated activity")
                    row.append("timer")
                    continue
                toggles, reference = run.activity[output][0], run.activity[source][0]
                row.append(f"{toggles / reference:.3f}" if reference else "stopped")
            rows.append(row)
        lines += [f"{level}: {len(gates)} clock gates drive a net, {first.spares()} spare ones none", ""]
        header = ["gate", "output net", "drives",
                  *(f"{GRADES[config.removeprefix(level)].split()[0]} {load}" for config, load in columns)]
        lines += table(header, rows) + [""]

    # runs
    lines += ["Runs", "----", ""]
    for (config, load), run in runs.items():
        lines.append(f"{run.folder}: {run.case}, {run.length_ns:.1f} ns counted, "
                     f"{len(run.unannotated)} pins without simulated activity")
    lines.append("")

    if failures:
        lines += [f"FAIL {text}" for text in failures]
        lines.append(f"POWER REPORT FAIL: {len(failures)} failures")
    else:
        lines.append("POWER REPORT PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
