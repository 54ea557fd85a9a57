#!/usr/bin/env python3
"""Timing view of a partition for the top's layout, with a stand-in clock tree where it
has none, and with the partition's input budget as the setup of its inputs.

The view that write_timing_model gives holds the partition's own paths: an input's setup
is that of the first register behind it, which is often a few tens of ps. The partition
was closed with its inputs arriving by a share of the period after the mean clock
arrival of its registers ("Guayas-HES port budgets", Budget), and with --budget-input the view asks that
of the top: every input's setup is raised to what makes it due at that share. The setup
of an input is counted against the capture clock at the view's earliest tree latency, so
the budget's setup is (1 - share) * period - (latest - earliest) / 2, with the two tree
latencies read at the middle of their tables. Inputs that match --budget-exempt keep
their own setup. Sign-off times the top with the partitions' own views, never these.
"""

import argparse
import fnmatch
import re
import sys

CAPACITANCE = ("capacitance", "rise_capacitance", "fall_capacitance",
               "rise_capacitance_range", "fall_capacitance_range")

# timing types of arcs from the clock pin, and the sign with which the tree's latency
# enters their delay or constraint tables
SHIFTS = {
    "rising_edge": (+1, ("cell_rise", "cell_fall")),
    "setup_rising": (-1, ("rise_constraint", "fall_constraint")),
    "hold_rising": (+1, ("rise_constraint", "fall_constraint")),
    "recovery_rising": (-1, ("rise_constraint", "fall_constraint")),
    "removal_rising": (+1, ("rise_constraint", "fall_constraint")),
}


def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, name):
    """(start, end) of every group of this name, outermost first, in order."""
    found = []
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        found.append((match.start(), group_end(text, match.start())))
    return found


def clock_pin(text):
    """Start and end of the group of the pin marked as a clock, and the pin's name."""
    for start, end in groups(text, "pin"):
        if re.search(r"^\s*clock\s*:\s*true\s*;", text[start:end], re.M):
            return start, end, re.match(r"pin\s*\(\s*\"?(\w+)", text[start:]).group(1)
    return None


def tree_latency(pin, kind):
    """Largest value of the pin's min or max clock_tree_path tables."""
    values = []
    for start, end in groups(pin, "timing"):
        arc = pin[start:end]
        if re.search(kind + r"_clock_tree_path\s*;", arc):
            for numbers in re.findall(r"values\s*\(([^)]*)\)", arc):
                values += [float(value) for value in re.findall(r"[-0-9.e]+", numbers)]
    return max(values) if values else 0.0


def add_to_tables(arc, names, delta):
    """The arc with delta added to every value of the named tables."""
    def shift(match):
        numbers = re.sub(r"[-0-9.]+(?:e[-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + delta:.4f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    for name in names:
        for start, end in reversed(groups(arc, name)):
            table = re.sub(r"(values\s*\()([^)]*)(\))", shift, arc[start:end])
            arc = arc[:start] + table + arc[end:]
    return arc


def middle_value(pin, kind):
    """Value at the middle of the pin's min or max clock_tree_path tables."""
    values = []
    for start, end in groups(pin, "timing"):
        arc = pin[start:end]
        if re.search(kind + r"_clock_tree_path\s*;", arc):
            for numbers in re.findall(r"values\s*\(([^)]*)\)", arc):
                table = [float(value) for value in re.findall(r"[-0-9.e]+", numbers)]
                values.append(table[len(table) // 2])
    return max(values) if values else 0.0


def raise_tables(arc, names, floor):
    """The arc with every value of the named tables raised to at least floor."""
    def lift(match):
        numbers = re.sub(r"[-0-9.]+(?:e[-+]?\d+)?",
                         lambda number: f"{max(float(number.group(0)), floor):.4f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    for name in names:
        for start, end in reversed(groups(arc, name)):
            table = re.sub(r"(values\s*\()([^)]*)(\))", lift, arc[start:end])
            arc = arc[:start] + table + arc[end:]
    return arc


def apply_budget(text, clock, period, share, exempt):
    """The view with every input's setup to the clock raised to the budget's, and a count."""
    start, end, _ = clock_pin(text)
    pin = text[start:end]
    spread = middle_value(pin, "max") - middle_value(pin, "min")
    floor = (1.0 - share) * period - spread / 2
    raised = 0
    for pin_start, pin_end in reversed(groups(text, "pin")):
        block = text[pin_start:pin_end]
        name = re.match(r"pin\s*\(\s*\"?([^\")]+)", block).group(1)
        if not re.search(r"^\s*direction\s*:\s*input\s*;", block, re.M) or name == clock:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt):
            continue
        for arc_start, arc_end in reversed(groups(block, "timing")):
            arc = block[arc_start:arc_end]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if related and related.group(1) == clock and kind and kind.group(1) == "setup_rising":
                block = block[:arc_start] + raise_tables(arc, ("rise_constraint", "fall_constraint"),
                                                         floor) + block[arc_end:]
                raised += 1
        text = text[:pin_start] + block + text[pin_end:]
    return text, floor, raised


def write(text, args, clock, message):
    if args.budget_input is not None:
        text, floor, raised = apply_budget(text, clock, args.budget_period, args.budget_input,
                                           args.budget_exempt)
        message += f"; input budget: setup of {raised} arcs raised to at least {floor:.1f}"
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.output}: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--latency", type=float, required=True,
                        help="partition latency at the slow corner, in the view's time unit")
    parser.add_argument("--reference", nargs=2, metavar=("SLOW", "CORNER"), required=True,
                        help="a routed partition's view at the slow corner and at this one")
    parser.add_argument("--budget-input", type=float,
                        help="share of the period by which an input is due after the mean clock arrival")
    parser.add_argument("--budget-period", type=float, default=1000.0,
                        help="clock period in the view's time unit")
    parser.add_argument("--budget-exempt", nargs="*", default=[],
                        help="patterns of inputs that keep their own setup")
    args = parser.parse_args()

    text = open(args.source).read()
    start, end, clock = clock_pin(text) or sys.exit(f"{args.source}: no clock pin")
    if tree_latency(text[start:end], "max") > 0:
        write(text, args, clock, f"clock tree of the view, {tree_latency(text[start:end], 'max'):.1f}")
        return 0

    # A view written from the placement has an ideal clock: no latency, and a clock pin
    # that loads every register at once. We give it the tree that a routed view would
    # show: the plan's latency, scaled to the corner as the reference's, added to every
    # arc from the clock, and the reference's clock pin, whose tree begins with a root
    # buffer.
    reference = [open(name).read() for name in args.reference]
    pins = [clock_pin(view) for view in reference]
    if None in pins:
        sys.exit(f"{' '.join(args.reference)}: no clock pin")
    slow, corner = (tree_latency(view[begin:finish], "max")
                    for view, (begin, finish, _) in zip(reference, pins))
    if slow <= 0:
        sys.exit(f"{args.reference[0]}: no clock tree latency to scale by")
    latency = args.latency * corner / slow
    reference_pin = reference[1][pins[1][0]:pins[1][1]]

    pulse = {}
    for a, b in groups(reference_pin, "timing"):
        if re.search(r"timing_type\s*:\s*min_pulse_width", reference_pin[a:b]):
            for name in ("rise_constraint", "fall_constraint"):
                for c, d in groups(reference_pin[a:b], name):
                    pulse[name] = max(float(value) for value in
                                      re.findall(r"[-0-9.e]+", re.search(r"values\s*\(([^)]*)\)",
                                                                         reference_pin[a:b][c:d]).group(1)))

    pin = text[start:end]
    for name in CAPACITANCE:
        pattern = rf"^\s*{name}\s*[:(][^;\n]*;?"
        found = re.search(pattern, reference_pin, re.M)
        if found:
            pin = re.sub(pattern, lambda match: found.group(0), pin, count=1, flags=re.M)
    for arc_start, arc_end in reversed(groups(pin, "timing")):
        arc = pin[arc_start:arc_end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
        if kind == "min_pulse_width":
            arc = re.sub(r"(\w+_constraint)\s*\(\s*\w+\s*\)\s*\{[^{}]*\}",
                         lambda match: f'{match.group(1)}(scalar) {{ values("{pulse[match.group(1)]:.2f}"); }}',
                         arc)
        elif kind.endswith("_clock_tree_path"):
            arc = re.sub(r"(values\s*\()[^)]*(\))", rf'\g<1>"{latency:.2f}"\g<2>', arc)
        pin = pin[:arc_start] + arc + pin[arc_end:]
    text = text[:start] + pin + text[end:]

    shifted = 0
    for arc_start, arc_end in reversed(groups(text, "timing")):
        arc = text[arc_start:arc_end]
        related = re.search(r"related_pin\s*:\s*\"?(\w+)", arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not related or related.group(1) != clock or not kind or kind.group(1) not in SHIFTS:
            continue
        sign, names = SHIFTS[kind.group(1)]
        text = text[:arc_start] + add_to_tables(arc, names, sign * latency) + text[arc_end:]
        shifted += 1

    write(text, args, clock, f"stand-in clock tree of {latency:.1f}, {shifted} arcs from {clock} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
