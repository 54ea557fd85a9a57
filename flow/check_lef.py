#!/usr/bin/env python3
"""Hold the hand-off LEF views to their outlines and supply pin layers."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.shapes = []
        self.supply_pins = set()


def numbers(text, path, number, errors):
    try:
        return [Decimal(value) for value in text.split()]
    except InvalidOperation:
        errors.append(f"{path}:{number}: unparsed numbers: {text.strip()}")
        return None


def read_lef(path, errors):
    """Macros of a LEF with every geometry of their pins and obstructions."""
    with open(path) as source:
        lines = source.readlines()

    macros = []
    macro = None
    pin = None
    use = None
    section = None
    layer = None
    pending = ""
    pending_number = 0

    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if pending:
            text = f"{pending} {text}"
            number = pending_number
            pending = ""
        if not text:
            continue
        words = text.split()
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = Macro(words[1], number)
                macros.append(macro)
            continue

        if section in ("PORT", "OBS"):
            if keyword == "END" and len(words) == 1:
                section = None
                layer = None
                continue
            if not text.endswith(";"):
                pending = text
                pending_number = number
                continue
            body = text[:-1].strip()
            match = re.fullmatch(r"LAYER\s+(\S+)(?:\s+.*)?", body)
            if match:
                layer = match.group(1)
                continue
            geometry = re.fullmatch(rf"(RECT|POLYGON)(?:\s+MASK\s+\d+)?((?:\s+{NUMBER})+)", body)
            if geometry is None or layer is None:
                errors.append(f"{path}:{number}: unparsed geometry: {text}")
                continue
            values = numbers(geometry.group(2), path, number, errors)
            if values is None:
                continue
            kind = geometry.group(1)
            if kind == "RECT" and len(values) != 4:
                errors.append(f"{path}:{number}: RECT with {len(values)} numbers: {text}")
                continue
            if kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
                errors.append(f"{path}:{number}: POLYGON with {len(values)} numbers: {text}")
                continue
            xs = values[0::2]
            ys = values[1::2]
            owner = "OBS" if section == "OBS" else f"PIN {pin}"
            macro.shapes.append({"line": number, "owner": owner, "layer": layer,
                                 "box": (min(xs), min(ys), max(xs), max(ys)),
                                 "supply": section == "PORT" and use in ("POWER", "GROUND"),
                                 "text": text})
            continue

        if keyword == "SIZE":
            match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", text)
            if match is None:
                errors.append(f"{path}:{number}: unparsed SIZE: {text}")
            else:
                macro.size = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif keyword == "ORIGIN":
            match = re.fullmatch(rf"ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;", text)
            if match is None:
                errors.append(f"{path}:{number}: unparsed ORIGIN: {text}")
            else:
                macro.origin = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif keyword == "PIN" and pin is None:
            pin = words[1]
            use = None
        elif keyword == "USE" and pin is not None:
            use = words[1].rstrip(";")
            if use in ("POWER", "GROUND"):
                macro.supply_pins.add(pin)
        elif keyword == "PORT" and pin is not None:
            section = "PORT"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro.name:
                macro = None
        elif keyword in ("VIA", "PATH", "POLYGON", "RECT", "LAYER"):
            errors.append(f"{path}:{number}: geometry outside a PORT or OBS: {text}")

    if pending:
        errors.append(f"{path}:{pending_number}: statement without its closing semicolon")
    if macro is not None:
        errors.append(f"{path}:{macro.line}: MACRO {macro.name} has no END")
    return macros


def format_box(box):
    return " ".join(f"{value:g}" for value in box)


def signal_pins(macro):
    """Each signal pin's shapes as a set of (layer, box)."""
    pins = {}
    for shape in macro.shapes:
        if shape["owner"].startswith("PIN ") and not shape["supply"]:
            pins.setdefault(shape["owner"][4:], set()).add((shape["layer"], shape["box"]))
    return pins


def compare_pin_maps(reference, paths, problems, errors):
    """SIZE and signal pin shapes of every macro against the same macro of an earlier view."""
    try:
        earlier = {macro.name: macro for macro in read_lef(reference, errors)}
    except OSError as error:
        errors.append(f"{reference}: {error.strerror}")
        return 0
    compared = 0
    for path in paths:
        for macro in read_lef(path, []):
            old = earlier.get(macro.name)
            if old is None:
                errors.append(f"{reference}: no MACRO {macro.name} to compare with")
                continue
            if macro.size != old.size:
                problems.append(f"{path}: {macro.name} SIZE {format_box(macro.size)}, "
                                f"was {format_box(old.size)}")
            now, before = signal_pins(macro), signal_pins(old)
            for name in sorted(set(now) | set(before)):
                compared += 1
                if name not in before:
                    problems.append(f"{path}: {macro.name} PIN {name} is new")
                elif name not in now:
                    problems.append(f"{path}: {macro.name} PIN {name} is gone")
                elif now[name] != before[name]:
                    moved = ", ".join(f"{layer} {format_box(box)}" for layer, box in sorted(now[name]))
                    was = ", ".join(f"{layer} {format_box(box)}" for layer, box in sorted(before[name]))
                    problems.append(f"{path}: {macro.name} PIN {name} moved to {moved}, was {was}")
    return compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--supply-layers", action="append", default=[], metavar="MACRO=LAYER[,LAYER]",
                        help="layers that the supply pins of MACRO may use; other macros are not held to any")
    parser.add_argument("--pin-map", metavar="LEF",
                        help="an earlier view whose macros must keep their SIZE and every signal pin's shapes")
    args = parser.parse_args()

    supply_layers = {}
    for setting in args.supply_layers:
        name, _, layers = setting.partition("=")
        if not name or not layers:
            parser.error(f"--supply-layers {setting}: expected MACRO=LAYER[,LAYER]")
        supply_layers[name] = set(layers.split(","))

    errors = []
    problems = []
    shapes = 0
    macros_seen = set()
    for path in args.lefs:
        try:
            macros = read_lef(path, errors)
        except OSError as error:
            errors.append(f"{path}: {error.strerror}")
            continue
        if not macros:
            errors.append(f"{path}: no MACRO")

        for macro in macros:
            macros_seen.add(macro.name)
            if macro.size is None:
                errors.append(f"{path}:{macro.line}: MACRO {macro.name} has no SIZE")
                continue
            if macro.origin != (0, 0):
                problems.append(f"{path}:{macro.line}: MACRO {macro.name} has ORIGIN "
                                f"{format_box(macro.origin)}, not 0 0")
            width, height = macro.size
            allowed = supply_layers.get(macro.name)
            supply_shapes = 0

            for shape in macro.shapes:
                shapes += 1
                x1, y1, x2, y2 = shape["box"]
                where = f"{path}:{shape['line']}: {macro.name} {shape['owner']} {shape['layer']}"
                if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                    problems.append(f"{where} {format_box(shape['box'])} lies outside SIZE "
                                    f"{width:g} BY {height:g}")
                if shape["supply"]:
                    supply_shapes += 1
                    if allowed is not None and shape["layer"] not in allowed:
                        problems.append(f"{where} {format_box(shape['box'])} is a supply pin "
                                        f"off {','.join(sorted(allowed))}")

            if allowed is not None and supply_shapes == 0:
                problems.append(f"{path}:{macro.line}: MACRO {macro.name} has no supply pin shape")

    for name in sorted(set(supply_layers) - macros_seen):
        errors.append(f"--supply-layers names {name}, which no LEF given holds")

    if args.pin_map:
        compared = compare_pin_maps(args.pin_map, args.lefs, problems, errors)
        print(f"pin map against {args.pin_map}: {compared} signal pins of "
              f"{len(macros_seen)} macros compared")

    for line in errors + problems:
        print(line)
    verdict = "FAIL" if errors or problems else "PASS"
    print(f"check_lef: {len(args.lefs)} files, {len(macros_seen)} macros, {shapes} shapes, "
          f"{len(problems)} problems, {len(errors)} unreadable: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
